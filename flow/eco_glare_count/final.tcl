# =============================================================================
# final.tcl : stage eco_final, fill and the ECO's final netlist and DEF
# =============================================================================

# As the end of release 1.1's route and ECO stages: the netlist for
# equivalence and the scan flush first (without fill and taps), then fill
# in the rows' gaps, the supplies connected, and the placement checked.
# Writes final.v, and eco_final and final (.odb, .def) in the ECO's stage
# folder; the make target then streams final.def to final.gds with
# flow/finish.py.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_glare_count/common.tcl

set start [clock seconds]
eco_load_stage eco_repair

set base_cells [eco_read_base_cells]
eco_check_start_cells $base_cells eco_final

# Netlist for equivalence, without fill and taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $flow_dir/final.v

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
eco_check_start_cells $base_cells eco_final

save_stage eco_final
save_stage final
eco_stage_time eco_final $start
