# =============================================================================
# routed_timing.tcl : one corner's libraries and the routed layout's timing
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256}

# Standard cells at one corner (SS, TT or FF), LVT and SLVT. The SRAMs
# have one typical view, which every corner reads; the SDC derates it.
proc read_corner_libraries {tag} {
    global lib_dir sram_masters
    if {$tag ni {SS TT FF}} {
        error "read_corner_libraries: corner '$tag' is not SS, TT or FF"
    }
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach master $sram_masters {
        read_liberty $lib_dir/$master.lib
    }
}

# The routed database with the values that extraction lacks. M8 and M9
# carry only power, and the platform gives them no resistance.
proc read_routed_layout {db_file} {
    if {![file exists $db_file]} {
        error "read_routed_layout: no database $db_file"
    }
    read_db $db_file
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_via_resistance
}

# Extraction takes each cut layer's resistance from the technology, which
# the kit's LEF leaves at 0 ohm. The platform's RC settings give each via
# layer a resistance in kilohm a cut; the technology takes ohm.
proc set_via_resistance {} {
    global platform_dir
    set handle [open $platform_dir/setRC.tcl]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set count 0
    foreach {match layer kilohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
        [$tech findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "set_via_resistance: no via resistance in $platform_dir/setRC.tcl"
    }
}

# The routed database in the functional mode: scan_en and test_mode held
# at 0, clocks propagated, wires extracted with the platform's rules.
# Extraction goes first, so that the SDC's mean clock arrival, which picks
# the reference register of the port delays, sees the extracted tree.
proc time_routed_layout {db_file} {
    global platform_dir
    read_routed_layout $db_file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set ::scan_controls_free 0
    read_sdc constraints/tenaya_npu.sdc
}

# =============================================================================
# Registers by name
# =============================================================================

# Flat names hold brackets, which get_cells reads as a pattern, so the
# registers are matched by regular expression instead.
proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
    }
    return $pins
}
