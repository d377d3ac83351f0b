# =============================================================================
# routed.tcl : stage spares_route, the spliced layout read and checked
# =============================================================================

source flow/eco_spares/common.tcl

set start [clock seconds]
spares_read_lefs
read_def $flow_dir/spares_spliced.def
set block [ord::get_db_block]
spares_supply_rules
global_connect

spares_check_base_cells $block [spares_read_cells $flow_dir/base_cells.txt] spares_route

detailed_route -check_only -output_drc $report_dir/spares_route_check.rpt
set markers [spares_count_markers $report_dir/spares_route_check.rpt]
puts "spares_route: router markers on the whole layout: $markers"
set faults [check_wiring]
puts "spares_route: wiring faults: $faults"
if {$markers != 0 || $faults != 0} {
    error "spares_route: $markers markers and $faults wiring faults"
}

spares_save_stage spares_route
spares_stage_time spares_route $start
