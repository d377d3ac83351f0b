# =============================================================================
# picture_views.tcl : the kit's LEF views that the layout pictures read
# =============================================================================

# Technology, both standard-cell Vt libraries and the four SRAM masters,
# from the platform's folder; the DEF comes after them.
proc read_picture_views {} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
        read_lef $lef_dir/$master.lef
    }
}
