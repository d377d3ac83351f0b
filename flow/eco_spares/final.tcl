# =============================================================================
# final.tcl : stage spares_final, fill and release 1.3's final files
# =============================================================================

source flow/eco_spares/common.tcl

set start [clock seconds]
read_db $flow_dir/spares_route.odb
set block [ord::get_db_block]
set base_cells [spares_read_cells $flow_dir/base_cells.txt]
spares_check_base_cells $block $base_cells spares_final

# Netlist for equivalence, without fill and taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $flow_dir/final.v

filler_placement $fill_masters
spares_supply_rules
global_connect
check_placement -verbose
spares_check_base_cells $block $base_cells spares_final

spares_save_stage spares_final
spares_save_stage final
spares_stage_time spares_final $start
