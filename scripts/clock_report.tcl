# =============================================================================
# clock_report.tcl : clock latency, skew, slew and port registers
# =============================================================================

# One corner a run, as sign-off times them. CLOCK_REPORT_STAGE names
# the stage (cts, route, final), CLOCK_REPORT_CORNER the corner (SS,
# TT or FF), CLOCK_REPORT_FILE the report. The database is the stage's
# own in FLOW_DIR (build/flow by default), or CLOCK_REPORT_DB.
set stage  $::env(CLOCK_REPORT_STAGE)
set tag    $::env(CLOCK_REPORT_CORNER)
set output $::env(CLOCK_REPORT_FILE)
if {[info exists ::env(CLOCK_REPORT_DB)] && $::env(CLOCK_REPORT_DB) ne ""} {
    set db_file $::env(CLOCK_REPORT_DB)
} elseif {[info exists ::env(FLOW_DIR)]} {
    set db_file $::env(FLOW_DIR)/$stage.odb
} else {
    set db_file build/flow/$stage.odb
}

set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# =============================================================================
# Views and constraints
# =============================================================================

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$master.lib
}
if {![file exists $db_file]} {
    error "clock_report: no database $db_file"
}
read_db $db_file

# Functional mode, scan controls held, clocks propagated
set ::clock_tree_built 1
set ::scan_controls_free 0
read_sdc constraints/tenaya_npu.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# A routed database is extracted; a placed one is estimated.
# The kit's LEF gives vias no resistance: the platform's values go in, as
# sign-off's extraction sets them (ohm a cut).
set routed [expr {[lsearch {route eco final} $stage] >= 0}]
if {$routed} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# =============================================================================
# Clock pins
# =============================================================================

# Clock pins of flops and SRAMs by clock
set flop_pins [all_registers -edge_triggered -clock_pins]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $flop_pins] == 0} {
    error "clock_report: no register clock pins in $stage"
}

proc pins_of_clock {pins clock} {
    set found {}
    foreach pin $pins {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Registers that take an input port or drive an output port, with their
# clock pins. Clocks, the reset and the scan controls have no budget.
proc port_register_pins {} {
    set pins {}
    set unbudgeted {clk ring_clk rst_n scan_en test_mode}
    foreach port [all_inputs] {
        if {[lsearch $unbudgeted [get_name $port]] >= 0} {
            continue
        }
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        }
    }
    return [lsort -unique $pins]
}

# =============================================================================
# Report
# =============================================================================

set slew_limit 60.0
set report [open $output w]
puts $report "# clock report: stage $stage, corner $tag, [expr {$routed ? "extracted" : "estimated"}] wires"
puts $report "# database $db_file"
puts $report "# times in ps; port offsets against the mean arrival at the clock's flops"

set port_pins [port_register_pins]

foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set pins [pins_of_clock $flop_pins $clock]
    set macros [pins_of_clock $sram_pins $clock]
    set mean [mean_arrival $pins]

    set earliest 1e9
    set latest -1e9
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin [concat $pins $macros] {
        set time [arrival $pin]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    set slew_misses 0
    foreach pin [concat $pins $macros] {
        if {[get_property $pin slew_max] > $slew_limit} {
            incr slew_misses
        }
    }

    puts $report ""
    puts $report [format "clock %-8s period %7.1f  flops %6d  srams %2d" $clock $period [llength $pins] [llength $macros]]
    puts $report [format "  insertion  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f" $earliest $mean $latest [expr {$latest - $earliest}]]
    puts $report [format "  clock-pin slew  worst %5.1f at %s; over %.0f ps: %d pins" $worst_slew $worst_slew_pin $slew_limit $slew_misses]

    # SRAMs against the mean
    foreach pin $macros {
        puts $report [format "  sram %-32s arrival %6.1f  offset %+6.1f  slew %5.1f" \
            [get_full_name $pin] [arrival $pin] [expr {[arrival $pin] - $mean}] [get_property $pin slew_max]]
    }

    # Port registers: the larger of 5% of the period and 30 ps
    set offset_limit [expr {max(0.05 * $period, 30.0)}]
    set clock_port_pins [pins_of_clock $port_pins $clock]
    set worst_offset 0.0
    set worst_pin ""
    set misses {}
    foreach pin $clock_port_pins {
        set offset [expr {[arrival $pin] - $mean}]
        if {abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_pin [get_full_name $pin]
        }
        if {abs($offset) > $offset_limit} {
            lappend misses [list [get_full_name $pin] $offset]
        }
    }
    puts $report [format "  port registers %4d  worst offset %+6.1f at %s; over %.1f ps: %d" \
        [llength $clock_port_pins] $worst_offset $worst_pin $offset_limit [llength $misses]]
    foreach miss $misses {
        puts $report [format "  port register over  offset %+6.1f at %s" [lindex $miss 1] [lindex $miss 0]]
    }
}

puts $report ""
puts $report "# skew as the timer reports it"
close $report

report_clock_skew -digits 1 >> $output
