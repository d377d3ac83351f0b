# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage route

set report_dir $flow_dir/reports
set rules_file $platform_dir/rcx_patterns.rules

# Signal routing as in the route stage
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_routed
report_corner_slack $report_dir/eco_slack_before.rpt

# =============================================================================
# Repair
# =============================================================================

# Fill goes first to free the rows. Routes of the nets that the repair
# touches are redone when the incremental global route ends.
remove_fillers
global_route -start_incremental

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells

# Port registers
# Sign-off times each corner alone, against a reference register at the
# mean arrival, and found scan_in paths 2.8 ps short of hold at FF and
# 0.4 ps at TT where this two-corner timing saw 5 ps to spare; with a
# 15 ps bound here one path still missed by 0.9 ps. Registers that an
# input port feeds get one delay cell where hold is under 40 ps and setup
# has room for it.
set port_hold_margin  40.0
set port_setup_room   60.0
set unbudgeted_inputs {clk ring_clk rst_n scan_en test_mode}
set port_inputs {}
foreach port [all_inputs] {
    if {[lsearch $unbudgeted_inputs [get_name $port]] < 0} {
        lappend port_inputs $port
    }
}
set port_hold_cells 0
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} {
        continue
    }
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {$hold_slack < $port_hold_margin && $setup_slack > $port_setup_room} {
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
            -buffer_name port_hold -net_name port_hold
        incr port_hold_cells
    }
}
puts "Delay cells at port registers: $port_hold_cells"

repair_timing -hold -hold_margin 2
set_dont_use $delay_cells

# Setup without moving cells that are already routed
repair_timing -setup -setup_margin 0 -skip_cell_moves

detailed_placement
check_placement -verbose
global_route -end_incremental

# =============================================================================
# Detailed route of the changes
# =============================================================================

set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_args \
    -output_drc $report_dir/eco_drc_first.rpt \
    -verbose 1

# =============================================================================
# Closure on extracted wires
# =============================================================================

# Rounds of repair, each routed and extracted again, until setup and hold
# meet their margins. The margin is the residual measured between this
# stage and sign-off on one layout (runs/closure_01.rst, section 1): the
# data path differed by 0.4 ps, and sign-off's timer reads the clock
# tree's latency up to 2.3% higher. On the worst path of layout_03 that
# was 3.5 ps in all (flow +5.3, sign-off +1.8). That path's launch clock
# arrived 26.9 ps after its capture clock; the tree's skew at SS was
# 56.3 ps, and 2.3% of the other 29.4 ps adds 0.7 ps. The margin of 5 ps
# covers 4.2 ps with 0.8 ps to spare. It is no bound for every path: the
# sign-off run of the layout is the judge.
#
# Hold: on the first layout with clock gates, sign-off read the worst
# hold at FF (a direct scan shift path in g_lane[9]) 0.3 ps below this
# stage, at +7.1 ps. A margin of 9 ps keeps every path 1.7 ps above the
# release's +7.3 ps at FF; on that layout it touched three endpoints.
set eco_setup_margin 5
set eco_hold_margin  9
repair_routed_timing \
    -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args $route_args
report_corner_slack $report_dir/eco_slack_rounds.rpt

detailed_route {*}$route_args \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1

# Netlist for equivalence, without fill and taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $flow_dir/final.v

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

# The DEF is written before extraction, which drops the router's patches.
save_stage eco
save_stage final

extract_routed
report_corner_slack $report_dir/eco_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt
report_design_area > $report_dir/eco_area.rpt
