# =============================================================================
# synth.tcl : gatesyn synthesis of tenaya_npu
# =============================================================================

proc env_words {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set out_dir [env_words SYNTH_OUT]
file mkdir $out_dir

# =============================================================================
# Libraries
# =============================================================================

set_thread_count [env_words SYNTH_THREADS]

# LVT first: it sets the units and gives the flops and clock gates. The SRAM
# views come last, as the first file read fixes the time unit.
read_liberty {*}[env_words SYNTH_LVT_LIBS]
read_liberty {*}[env_words SYNTH_SLVT_LIBS]
read_liberty {*}[env_words SYNTH_MACRO_LIBS]
read_lef {*}[env_words SYNTH_LEFS]

# Cells kept out
# Every flop must have a scan twin of the same output polarity: DFFHQNx1-3
# become SDFHx1-3 after the floorplan. DFFHQx4 has Q where SDFHx4 has QN,
# and the others have no scan flop at all. Scan flops and clock gates come
# only from the scan swap and the RTL. The small xp cells are the
# platform's own exclusion, against pin crowding.
# Clock gates other than the one named for gating below are kept out too.
set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : ""}]
set barred {
    DFFHQx4_* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}
foreach gate [get_lib_cells ICG*] {
    if {[get_name $gate] ne $clock_gate} {
        lappend barred [get_name $gate]
    }
}
set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Leakage price
# SLVT is limited to a quarter of the cells. A higher price on the leakiest
# twin keeps SLVT to the paths that need it.
set leak_price [env_words SYNTH_LEAK_PRICE]
set_layout_estimate -figures [list leak_price $leak_price]

# =============================================================================
# Sources
# =============================================================================

set rtl_args {}
foreach dir [env_words SYNTH_INCLUDE] {
    lappend rtl_args -include $dir
}
read_rtl -top [env_words SYNTH_TOP] {*}$rtl_args {*}[env_words SYNTH_FILES]

# =============================================================================
# Design rules
# =============================================================================

# Registers keep their names and polarity, for equivalence and for the scan
# swap, which renames each flop's cell only.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay whole so that cells can be counted and placed by unit.
# The instance paths go into the flat netlist's names (u_orf._12_).
set_keep_hierarchy -in_place {
    npu_reset npu_ring npu_lbc npu_mask npu_orf npu_lane
    npu_seq npu_wgt npu_rnq npu_d2s
}

# =============================================================================
# Constraints
# =============================================================================

# scan_en and test_mode stay free here: case analysis must not remove the
# test bypass logic before the scan swap.
set scan_controls_free 1
read_sdc -read_dir /opt/signoff [env_words SYNTH_SDC]

# =============================================================================
# Clock gating
# =============================================================================

# Registers that hold their value under an enable get a clock gate in
# place of the hold multiplexer (SYNTH_CLOCK_GATE names the cell). The
# gate's test enable is tied low here; the scan swap ties it to scan_en
# (flow/scan_swap.tcl says why). Registers behind the RTL's gates get no
# second gate: two gates in series put their registers a gate's delay
# behind the rest of the tree.
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -not_behind_gates \
        -min_bits [env_words SYNTH_CLOCK_GATE_MIN_BITS] \
        -max_bits [env_words SYNTH_CLOCK_GATE_MAX_BITS]
}

# =============================================================================
# Synthesis
# =============================================================================

# The inner stages guide the equivalence checker; they do not change
# the netlist.
synthesize -effort [env_words SYNTH_EFFORT] -stages $out_dir/stages

# With clock gating, the hints tell the equivalence checker which enable
# each gate stands for; they include the stages.
if {$clock_gate ne ""} {
    file delete -force $out_dir/hints
    write_hints $out_dir/hints
}

# =============================================================================
# Results
# =============================================================================

write_netlist -flat -paths $out_dir/tenaya_npu.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
