# =============================================================================
# routed.tcl : stage metal_route, the spliced layout read and checked
# =============================================================================

source flow/eco_metal/common.tcl

set start [clock seconds]
metal_read_lefs
read_def $flow_dir/metal_spliced.def
set block [ord::get_db_block]
metal_supply_rules
global_connect
metal_check_cells $block [metal_read_cells $flow_dir/base_cells.txt] metal_route

detailed_route -check_only -output_drc $report_dir/metal_route_check.rpt
set markers [metal_count_markers $report_dir/metal_route_check.rpt]
puts "metal_route: router markers on the whole layout: $markers"
set faults [check_wiring]
puts "metal_route: wiring faults: $faults"
if {$markers != 0 || $faults != 0} {
    error "metal_route: $markers markers and $faults wiring faults"
}

metal_save_stage metal_route
metal_stage_time metal_route $start
