# =============================================================================
# common.tcl : libraries, layers and stage hand-over for the flow
# =============================================================================

set_thread_count 8

# FLOW_DIR moves a stage's databases elsewhere, for a trial beside the main run.
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
} else {
    set flow_dir build/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set sram_masters {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256}

# =============================================================================
# Views
# =============================================================================

proc read_views {} {
    global lib_dir lef_dir sram_masters

    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $sram_masters {
        read_lef $lef_dir/$master.lef
    }

    # Setup at SS, LVT and SLVT
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    }
    foreach master $sram_masters {
        read_liberty $lib_dir/$master.lib
    }
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

# The layout is timed in the functional mode with scan_en and test_mode free,
# so that shift paths are repaired too (see the SDC).
proc read_constraints {} {
    global platform_dir
    set ::scan_controls_free 1
    read_sdc constraints/tenaya_npu.sdc

    source $platform_dir/setRC.tcl
    # Clock nets are planned on M5, 19 ohm/um, not the platform's 51.
    set_wire_rc -clock -layer M5

    # M8 and M9 carry only power. The platform gives them no resistance,
    # which stops the grid analysis, so the extraction rules' values go here.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Extraction takes each cut layer's resistance from the technology, and the
# kit's LEF gives none, so vias would count as 0 ohm. These are the
# platform's via values (setRC.tcl, in ohm a cut), which sign-off's
# extraction also sets.
proc set_cut_resistance {} {
    set ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set tech [ord::get_db_tech]
    dict for {layer value} $ohms {
        [$tech findLayer $layer] setResistance $value
    }
}

# Extracted parasitics, as sign-off extracts them
proc extract_routed {} {
    global platform_dir
    set_cut_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# Cells the flow may not add
# Flops and clock gates come only from synthesis and the scan swap. The
# platform bars the small xp cells against pin crowding.
proc set_flow_dont_use {} {
    set_dont_use {
        DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF* DFFHQN*
        *x1p*_ASAP7* *xp*_ASAP7*
    }
}

# Signals on M2 to M7, clocks from M4; M8 and M9 are for power only.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# =============================================================================
# Netlist walks shared by the stages
# =============================================================================

# The clock port behind a clock pin: its net is followed back through
# clock gates (CLK), buffers and inverters (A) to an input port. Empty if
# the trace ends elsewhere.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 48} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Mean location of the instances whose inputs a net drives, in DBU; empty
# if it drives none
proc sink_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# =============================================================================
# Stages
# =============================================================================

proc load_stage {name} {
    global flow_dir
    read_views
    read_db $flow_dir/$name.odb
    read_constraints
    set_flow_dont_use
    set_layers
    keep_reset_bypass
}

# The reset bypass stays as its kit cells were instantiated: a rebuilt
# select could pass rst_n around the synchronizers with test_mode at 0.
proc keep_reset_bypass {} {
    set cells [get_cells -quiet *u_reset*bypass*]
    if {[llength $cells] != 4} {
        error "keep_reset_bypass: [llength $cells] cells found, 4 expected"
    }
    set_dont_touch $cells
}

# Each stage leaves its database and a DEF for sign-off and pictures.
proc save_stage {name} {
    global flow_dir
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}
