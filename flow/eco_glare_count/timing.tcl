# =============================================================================
# timing.tcl : worst setup and hold of a routed database, one corner and mode
# =============================================================================

# One laypnr session a corner and mode, as sign-off times them: the
# corner's libraries alone, wires extracted with the platform's rules,
# and the SDC in the given mode with scan_en and test_mode held by case
# analysis (scripts/routed_timing.tcl). Environment:
#   ECO_TIMING_DB      the routed database
#   ECO_TIMING_CORNER  SS, TT or FF
#   ECO_TIMING_MODE    func or shift
#   ECO_TIMING_FILE    the line of figures to write
# The line: database corner mode, worst setup slack and its total, worst
# hold slack and its total, in ps.

source scripts/routed_timing.tcl

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco timing: $name is not set"
    }
    return $::env($name)
}

set db_file  [required_env ECO_TIMING_DB]
set corner   [required_env ECO_TIMING_CORNER]
set mode     [required_env ECO_TIMING_MODE]
set out_file [required_env ECO_TIMING_FILE]
if {$mode ni {func shift}} {
    error "eco timing: mode '$mode' is not func or shift"
}
if {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne ""} {
    set_thread_count $::env(ECO_THREADS)
} else {
    set_thread_count 8
}

read_corner_libraries $corner
read_routed_layout $db_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::scan_controls_free 0
read_sdc constraints/tenaya_npu.sdc

# worst_slack gives ps; the total comes in seconds.
set setup_worst [worst_slack -max]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_worst  [worst_slack -min]
set hold_total  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set handle [open $out_file w]
puts $handle [format "%-40s %-3s %-6s setup %8.1f tns %8.1f hold %8.1f tns %8.1f" \
    $db_file $corner $mode $setup_worst $setup_total $hold_worst $hold_total]
close $handle
report_checks -path_delay max -digits 1 > [file rootname $out_file]_setup.rpt
report_checks -path_delay min -digits 1 > [file rootname $out_file]_hold.rpt
puts "eco timing: [string trim [exec cat $out_file]]"
