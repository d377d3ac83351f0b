# =============================================================================
# repair.tcl : stage eco_repair, setup and hold repair on extracted wires
# =============================================================================

# As release 1.1's ECO stage (flow/eco.tcl), with its margins, on the
# routed ECO database:
#   1. Every start cell (a cell of release 1.1's final database) is
#      LOCKED: repair may resize one in place, but legalizing moves only
#      the ECO's new cells and the cells that repair adds.
#   2. The clock network (tree buffers, SRAM clock buffers, clock gates,
#      every net up to the flops' clock pins) is dont_touch, and its
#      cells, places and pins must come out as they went in.
#   3. repair_routed_timing repairs setup and hold on extracted wires, in
#      rounds that it routes and extracts again, and undoes bad rounds
#      (its settings are explained where it is called).
#      Margins as in flow/eco.tcl: setup 5 ps, hold 9 ps. The hold margin
#      keeps 1.7 ps above the release's +7.3 ps at FF where sign-off read
#      0.3 ps below the flow on the first layout with clock gates; the
#      setup margin covers the 4.2 ps measured between the flow and
#      sign-off (see flow/eco.tcl for both).
#   4. A last detailed route, then the checks: no start cell moved, the
#      clock network unchanged, no new gcell edge over capacity among the
#      congestion markers that the repair's routes store, zero router
#      markers and wiring faults.
# The stage's timing (report_corner_slack, both corners, scan controls
# free) is written before and after. flow/eco_glare_count/timing.tcl
# gives each corner and mode as sign-off times them.
#
# flow/eco.tcl's delay cells at port registers are left out: the ECO adds
# no port register, and release 1.1's port_hold cells stay.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_glare_count/common.tcl

set start [clock seconds]
eco_load_stage eco_route
set rules_file $platform_dir/rcx_patterns.rules

# Signal routing as in release 1.1's route and ECO stages
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}

set base_cells [eco_read_base_cells]
eco_check_start_cells $base_cells eco_repair

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_routed
report_corner_slack $report_dir/eco_repair_slack_before.rpt
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "Before repair: setup %.1f ps, hold %.1f ps (both corners, scan controls free)" $setup_before $hold_before]

# =============================================================================
# Repair
# =============================================================================

# The repair's incremental routes store the congestion they see as the
# markers of category "Global route" (the port report reads them). Any
# new marker with usage over capacity fails the stage.
set markers_before [eco_congestion_markers]

set saved_status [eco_lock_start_cells $base_cells]
eco_keep_clock_network
set clock_before [eco_clock_signature]
set cells_before [llength [$::block getInsts]]

# Setup repair on the patch's cones. Trials on three placed databases of
# the patch (setup from -244.9 to +16.9 ps at SS before repair, hold to
# -7.2 ps at FF):
#   1. A repair as flow/eco.tcl's (made for a database that met timing),
#      with -skip_cell_moves and -skip_last_gasp, changed no cell at
#      -244.9 ps. Every start cell is locked, so cell moves can only move
#      the new cells, and the clock network is dont_touch and checked
#      below: both stay allowed here.
#   2. Rounds for any gain (-all_gains) and a price of area that lets
#      repair spend on a far miss (-area_per_period 30, as RSZ-9933
#      advises) met the margins: -244.9 to +8.6 ps in three rounds,
#      -27.0 to +7.4 ps in one.
#   3. -level (2% of the period more on the worst paths once setup is
#      met) then took those to +23.6 and +23.5 ps with 36 and 8 cells; but
#      on a database already at +16.9 ps it added 242 buffers for 13 ps,
#      which the ECO's budget of 600 added cells does not allow.
# So the rounds of (2) run first, and those of (3) only where setup stays
# under the release's target of +15 ps at SS. That aim is read in the
# flow: sign-off read release 1.1 5.8 ps better (+26.9 against +21.1).
# The HB delay cells stay barred, as in flow/eco.tcl's rounds: allowed,
# setup repair took 30 of them as buffers in a trial.
set eco_setup_margin 5
set eco_hold_margin  9
set eco_setup_aim    15.0
set repair_args [list \
    -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args $route_args]
set_opt_config -area_per_period 30
repair_routed_timing {*}$repair_args -rounds 4 -all_gains

extract_routed
set setup_after_rounds [worst_slack -max]
puts [format "After the repair rounds: setup %.1f ps, hold %.1f ps" $setup_after_rounds [worst_slack -min]]
if {$setup_after_rounds < $eco_setup_aim} {
    puts [format "Setup under the aim of %.1f ps: rounds with -level" $eco_setup_aim]
    repair_routed_timing {*}$repair_args -rounds 2 -all_gains -level
}
report_corner_slack $report_dir/eco_repair_slack_rounds.rpt

detailed_placement
check_placement -verbose

set drc_file $report_dir/eco_repair_drc.rpt
detailed_route {*}$route_args -output_drc $drc_file -verbose 1

# =============================================================================
# Checks
# =============================================================================

eco_restore_placement_status $saved_status
set clock_after [eco_clock_signature]
eco_release_clock_network
if {$clock_after ne $clock_before} {
    set differences 0
    foreach line $clock_after {
        if {[lsearch -exact -sorted $clock_before $line] < 0} {
            puts "clock network changed: $line"
            incr differences
        }
    }
    error "eco_repair: repair changed the clock network ($differences items)"
}
puts "Clock network unchanged: [llength $clock_before] cells and nets"
lassign [eco_check_start_cells $base_cells eco_repair] gone resized
puts "Cells added by repair: [expr {[llength [$::block getInsts]] - $cells_before}]; start cells resized in place: $resized"

set markers_after [eco_congestion_markers]
lassign [eco_new_overflow $markers_before $markers_after] added overflow
puts "Congestion markers: [dict size $markers_before] before repair, [dict size $markers_after] after, $added new; new gcell edges over capacity: $overflow"
if {$overflow > 0} {
    error "eco_repair: $overflow new gcell edges over capacity"
}

set markers [eco_drc_count $drc_file]
set opens [check_wiring]
puts "Router markers: $markers; wiring faults: $opens"
if {$markers > 0 || $opens > 0} {
    error "eco_repair: $markers router markers and $opens wiring faults left"
}

# The database is written before extraction, which drops the router's
# patches (as in flow/eco.tcl).
save_stage eco_repair

extract_routed
report_corner_slack $report_dir/eco_repair_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_repair_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_repair_hold.rpt
report_design_area > $report_dir/eco_repair_area.rpt
puts [format "After repair: setup %.1f ps, hold %.1f ps (both corners, scan controls free)" [worst_slack -max] [worst_slack -min]]

eco_stage_time eco_repair $start
