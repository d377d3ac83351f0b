# =============================================================================
# route.tcl : global and detailed routing, antennas, fill
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage cts

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# =============================================================================
# Global route
# =============================================================================

# Gcell edges of the congestion file whose usage passes their capacity.
# The file can also list edges at capacity, and is missing when none is.
proc overflow_entries {file} {
    if {![file exists $file]} {
        return {}
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set entries {}
    set pattern {capacity:(\d+) usage:(\d+)[^\n]*\n[^\n]*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    foreach {match capacity usage x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        if {$usage > $capacity} {
            lappend entries $match $x0 $y0 $x1 $y1
        }
    }
    return $entries
}

# Overflowing gcell edges within each unit region (register file, lanes)
proc region_overflow {entries file} {
    set report [open $file w]
    puts $report [format "%-10s %8s" region overflow]
    foreach region [$::block getRegions] {
        set count 0
        foreach box [$region getBoundaries] {
            set x0 [expr {[$box xMin] / 1000.0}]
            set y0 [expr {[$box yMin] / 1000.0}]
            set x1 [expr {[$box xMax] / 1000.0}]
            set y1 [expr {[$box yMax] / 1000.0}]
            foreach {match ex0 ey0 ex1 ey1} $entries {
                if {$ex1 > $x0 && $ex0 < $x1 && $ey1 > $y0 && $ey0 < $y1} {
                    incr count
                }
            }
        }
        puts $report [format "%-10s %8d" [$region getName] $count]
    }
    puts $report [format "%-10s %8d" all [expr {[llength $entries] / 5}]]
    close $report
}

# Capacity kept back for pin access
# The stock 0.25 on every layer left 637 gcell edges over the reduced
# capacity, one track each, all in the channel between the macro rows and
# all with free tracks. Pins are reached on M1 to M3, so only M2 and M3
# keep a reserve; M4 to M7 carry vias alone.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

set congestion_file $report_dir/route_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion

set entries [overflow_entries $congestion_file]
region_overflow $entries $report_dir/route_overflow_first.rpt
puts "Global route overflow before repair: [expr {[llength $entries] / 5}] gcell edges"

# =============================================================================
# Repair on global routes
# =============================================================================

estimate_parasitics -global_routing
report_corner_slack $report_dir/route_slack_global.rpt

repair_design
repair_timing -setup -setup_margin 5

# Delay cells for hold, as in the tree stage. Leaving hold to the ECO
# stage alone, on extracted wires, took one layout from 2,218 to 1,647
# delay cells, but the ECO's 1,600 cells then crowded two gcell edges at
# u_orf's east edge over their capacity, which the register-file port
# report does not allow (runs/release_02.rst, attempt 4). Hold is
# therefore repaired here, before the last full global route.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# A full route again: the incremental one left three times the overflow.
# Without -allow_congestion it stops the stage on any overflow.
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_corner_slack $report_dir/route_slack_repaired.rpt

set entries [overflow_entries $congestion_file]
region_overflow $entries $report_dir/route_overflow.rpt
set overflow [expr {[llength $entries] / 5}]
puts "Global route overflow: $overflow gcell edges"
if {$overflow > 0} {
    error "route: $overflow gcell edges overflow; detailed routing is not started"
}

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF carries no antenna rules, so this check is
# expected to find nothing.
check_antennas -report_file $report_dir/route_antenna.rpt

# =============================================================================
# Detailed route
# =============================================================================

# Signals stay on M2 to M7 (pins on M1); M8 and M9 carry only the grid.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

# =============================================================================
# Fill
# =============================================================================

# Netlist for equivalence, without fill and taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $flow_dir/final.v

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

# The DEF is written before extraction, which drops the router's patches.
save_stage route
save_stage final

extract_routed
report_corner_slack $report_dir/route_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
report_design_area > $report_dir/route_area.rpt
