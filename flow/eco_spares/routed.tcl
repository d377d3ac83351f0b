# =============================================================================
# routed.tcl : stage spares_route, the spliced layout read and checked
# =============================================================================

# Reads spares_spliced.def (the placed layout with the tie nets' wiring
# from the scratch route, scripts/spare_splice.py) into a new database
# and checks it as a whole:
#   1. Every cell of release 1.2 stands as it stood, with its master.
#   2. The router's check of the whole layout (detailed_route -check_only)
#      finds no marker: the tie wires, routed against held copies of the
#      other wires, keep their spacing to the real ones.
#   3. check_wiring finds no open, dead end or ring.
# Saves spares_route (.odb, .def).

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
