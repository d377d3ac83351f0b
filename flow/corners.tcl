# =============================================================================
# corners.tcl : slow and fast views for stages after placement
# =============================================================================

# Six threads leave the rest of the machine to other runs.
set_thread_count 6

set corner_names {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF

# =============================================================================
# Views
# =============================================================================

# The SRAMs have one typical view, read at both corners; the SDC gives
# them 10% of derate for it.
proc read_corner_views {} {
    global lib_dir sram_masters corner_names corner_tag

    define_corners {*}$corner_names
    foreach corner $corner_names {
        set tag $corner_tag($corner)
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# =============================================================================
# Stage hand-over
# =============================================================================

proc load_corner_stage {name} {
    global flow_dir
    read_corner_views
    read_db $flow_dir/$name.odb
    read_constraints
    set_flow_dont_use
    set_layers
}

# Worst endpoints of each corner, late and early, then the totals
proc report_corner_slack {file} {
    global corner_names
    close [open $file w]
    foreach corner $corner_names {
        foreach side {max min} {
            set report [open $file a]
            puts $report "\n# corner $corner, $side"
            close $report
            report_checks -corner $corner -path_delay $side -format end \
                -group_path_count 5 -digits 1 >> $file
        }
    }
    report_worst_slack -max -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
}
