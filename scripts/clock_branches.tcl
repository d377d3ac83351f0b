# =============================================================================
# clock_branches.tcl : clock latency of every flop, with its clock driver
# =============================================================================

# Run on a stage after the tree (FLOW_DIR and CLOCK_BRANCHES_STAGE, default
# cts), timed at SS and FF on the stage's estimates or extraction. Writes
# FLOW_DIR/latency.tsv: clock pin, latest rising arrival at SS (ps), and
# the output pin that drives the pin's clock net. clock_branches.py sums
# it by branch.
source flow/common.tcl
source flow/corners.tcl

set stage cts
if {[info exists ::env(CLOCK_BRANCHES_STAGE)]} {
    set stage $::env(CLOCK_BRANCHES_STAGE)
}
set ::clock_tree_built 1
load_corner_stage $stage
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    extract_routed
}

set out [open $flow_dir/latency.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    puts $out "[get_full_name $pin]\t$arrival\t[get_full_name $driver]"
}
close $out
