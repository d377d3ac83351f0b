# =============================================================================
# handoff.tcl : abstract, timing view, netlist and parasitics
# =============================================================================

# One corner a run: with several corners loaded, the fast view would take
# the slow clock-to-output and hide hold misses at the chip's level.
source flow/common.tcl

set corner   $::env(HANDOFF_CORNER)
set out_dir  build/handoff
file mkdir $out_dir

switch $corner {
    slow    { set library SS }
    fast    { set library FF }
    typical { set library TT }
    default { error "handoff.tcl: unknown corner '$corner'" }
}

# =============================================================================
# Views of the corner
# =============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
foreach vt {LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${library}_nldm_211120.lib*] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${library}_nldm_220122.lib*] 0]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

read_db $flow_dir/final.odb

# =============================================================================
# Timing view
# =============================================================================

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/tenaya_npu.sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set suffix [string tolower $library]
write_timing_model -library_name tenaya_npu_$suffix $out_dir/tenaya_npu_$suffix.lib
write_spef $out_dir/tenaya_npu_$suffix.spef

# =============================================================================
# Abstract and netlist
# =============================================================================

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/tenaya_npu.lef
    write_verilog $out_dir/tenaya_npu.v
    write_sdc $out_dir/tenaya_npu.sdc
}
