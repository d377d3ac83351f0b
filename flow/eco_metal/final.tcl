# =============================================================================
# final.tcl : stage metal_final, the revision's final files
# =============================================================================

# Fill and taps stay as the base placed them: a metal-only revision adds,
# removes and moves no cell, fill included.

source flow/eco_metal/common.tcl

set start [clock seconds]
read_db $flow_dir/metal_route.odb
set block [ord::get_db_block]
metal_check_cells $block [metal_read_cells $flow_dir/base_cells.txt] metal_final
check_placement -verbose

# Netlist for equivalence and simulation, without fill and taps
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_masters] $flow_dir/final.v
metal_save_stage final
metal_stage_time metal_final $start
