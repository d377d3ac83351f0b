# =============================================================================
# tenaya_npu.sdc : timing constraints, functional and scan shift modes
# =============================================================================

# Mode
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "tenaya_npu.sdc: unknown mode '$mode'"
}

# =============================================================================
# Clocks
# =============================================================================

# Times in ps and capacitances in fF, the units of the kit's Liberty.
set core_period   673.4
set ring_period   5000.0
set shift_period  5000.0

if {$mode eq "shift"} {
    set core_period $shift_period
    set ring_period $shift_period
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Scan controls
# =============================================================================

# Case analysis: scan_en and test_mode are held low in operation and high
# through a shift. The layout flow sets scan_controls_free so that shift
# paths get hold repair, and times the two ports as inputs instead.
set scan_controls [get_ports {scan_en test_mode}]
set controls_free [expr {[info exists ::scan_controls_free] && $::scan_controls_free}]
if {$mode eq "shift"} {
    set_case_analysis 1 $scan_controls
} elseif {!$controls_free} {
    set_case_analysis 0 $scan_controls
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set stream_out [get_ports m_axis_*]
set other_out  [get_ports {ring_out_* scan_out*}]

# A timing view for the chip is written without the driver, which would
# otherwise be counted into every arc of the view.
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $stream_out
set_load 4  $other_out

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they carry 10%.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# clk interfaces
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set stream_in [get_ports s_axis_*]

# Chains 0 to 14 shift on clk, chain 15 on ring_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

if {$mode eq "func"} {
    # Streams
    set_input_delay  {*}$core_outside -max 270 $stream_in
    set_input_delay  {*}$core_outside -min 0   $stream_in
    set_output_delay {*}$core_outside -max 340 $stream_out
    set_output_delay {*}$core_outside -min 0   $stream_out

    # Scan ports in operation
    # The chains are clocked in operation too, so their ports keep a delay
    # that the core clock can meet: 200 ps, about 30% of the period.
    set_input_delay  {*}$core_outside -max 200 $core_scan_in
    set_input_delay  {*}$core_outside -min 0   $core_scan_in
    set_output_delay {*}$core_outside -max 200 $core_scan_out
    set_output_delay {*}$core_outside -min 0   $core_scan_out
    # Sign-off holds both controls by case analysis, so their delay in the
    # flow is free: zero leaves their trees the whole core period.
    if {$controls_free} {
        set_input_delay {*}$core_outside -max 0 $scan_controls
        set_input_delay {*}$core_outside -min 0 $scan_controls
    }
} else {
    # Tester budgets
    set core_in  [concat $stream_in $core_scan_in]
    set core_out [concat $stream_out $core_scan_out]
    set_input_delay  {*}$core_outside -max 2000 $core_in
    set_input_delay  {*}$core_outside -min 0    $core_in
    set_output_delay {*}$core_outside -max 2000 $core_out
    set_output_delay {*}$core_outside -min 0    $core_out
}

# =============================================================================
# ring_clk interfaces
# =============================================================================

set ring_in  [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]

if {$mode eq "func"} {
    set ring_scan_delay 200
} else {
    set ring_scan_delay 2000
}

set_input_delay  {*}$ring_outside -max 2000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 2000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

set_input_delay  {*}$ring_outside -max $ring_scan_delay $ring_scan_in
set_input_delay  {*}$ring_outside -min 0                $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_out
set_output_delay {*}$ring_outside -min 0                $ring_scan_out

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================

# One core clock period bounds every crossing, both ways and in both modes.
# A ring write is held in the ring domain until the core's acknowledge
# returns, and is read only after its request has passed two flops, so the
# data must arrive within one cycle of the faster clock. The status bits and
# the acknowledge are two-flop synchronizers, and the same bound keeps their
# first stage a full core cycle to resolve.
set crossing_bound 673.4

# Ring writes and their request: held data, sampled after synchronization
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between clocks that have no phase relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge, status and busy: two-flop synchronizers in the ring domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between clocks that have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# =============================================================================
# Reset
# =============================================================================

set reset_port [get_ports rst_n]

# rst_n is asynchronous in both modes. In operation it enters only the
# first stage of the ring domain's reset synchronizer, and one core period
# keeps that wire short. Through a shift, test_mode passes it round the
# synchronizers to every reset, and the tester holds it; its bound is then
# the shift period less the tester's 2.0 ns input budget. The layout flow
# times those bypass paths too, so it takes the shift bound.
if {$mode eq "shift" || $controls_free} {
    set reset_bound [expr {$shift_period - 2000.0}]
} else {
    set reset_bound $crossing_bound
}
set_max_delay $reset_bound -ignore_clock_latency -from $reset_port
# An asynchronous input has no clock edge to hold against
set_false_path -hold -from $reset_port
