# =============================================================================
# cts.tcl : clock trees, timing repair at both corners
# =============================================================================

source flow/common.tcl
source flow/corners.tcl
load_corner_stage place

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder puts macros on a tree of their own, which clocks them
# far from their registers. Their clock pins leave the net for the build
# and go onto the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clock_pins] / 2}]"

# =============================================================================
# Clock gates
# =============================================================================

# The RTL instantiates ICGx1, and synthesis infers ICGx1 for held
# registers (tools/synth.tcl); both kinds are sized here. Driving its gated
# tree's root over a wire of
# up to 40 um, an x1 gate took 30 to 60 ps at SS, which put the lanes'
# gated flops up to 60 ps behind the free branches. An x4 SLVT gate takes
# less and varies less.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates sized to ICGx4_ASAP7_75t_SL: $gates"
detailed_placement

# =============================================================================
# Clock trees
# =============================================================================

# Clock wires are estimated on M5 (common.tcl). The skew bound keeps the
# port registers within 30 ps of the mean arrival; the sink slew aim of
# 60 ps at the slow corner leaves the typical corner well under the
# specification's 60 ps.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 25 \
    -max_sink_slew 60

# =============================================================================
# Leaf buffers into their sinks' regions
# =============================================================================

# The tree builder left 163 leaf buffers of the lanes and the register
# file in a column east of their regions, up to 80 um from their flops
# (80 ps of clock-pin slew). Each leaf buffer moves to the centre of its
# sinks and joins the region that holds most of them; legalizing then
# keeps it inside.
proc sink_group {net} {
    set counts [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
            dict incr counts [$group getName]
        }
    }
    set best ""
    set best_count 0
    dict for {name count} $counts {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    return $best
}

proc move_to_sinks {inst} {
    set net [[$inst findITerm Y] getNet]
    set centre [sink_centre $net]
    if {$centre eq ""} {
        return
    }
    $inst setLocation {*}$centre
    set group_name [sink_group $net]
    if {$group_name ne "" && [$inst getGroup] eq "NULL"} {
        [$::block findGroup $group_name] addInst $inst
    }
}

foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        move_to_sinks $inst
    }
}
detailed_placement

# =============================================================================
# SRAM clock pins onto the register tree
# =============================================================================

proc is_buffer {inst} {
    return [string match {*BUF*} [[$inst getMaster] getName]]
}

proc is_flop_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[$inst getMaster] getName]]}]
}

# Nets of the tree below a root net that reach flop clock pins, through
# buffers only, so that no leaf lies behind a clock gate.
proc register_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop_clock $iterm]} {
                set is_leaf 1
            } elseif {[is_buffer $inst]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance_to {inst x y} {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Each pin gets a buffer of its own beside the macro, fed from the tree
# near the nearest leaf buffer, for a sharp edge: a leaf net stretched to
# the macro gave 116 ps of slew at its pin.
set leaf_nets [register_leaf_nets [$block findNet clk]]
puts "Register leaf nets of clk: [llength $leaf_nets]"

set sram_clock_master BUFx6f_ASAP7_75t_L

# Each SRAM is fed one level above its leaf buffer, so it is clocked
# about one buffer earlier than its flops. Reads then gain that time: at
# the leaf depth, SRAM reads into u_lbc missed setup by 11.5 ps after
# routing. Hold into the SRAMs is met by delay cells instead.
set sram_clock_lead 1
set sram_index 0
foreach {pin net_name} $sram_clock_pins {
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_driver NULL
    set best_distance 1e12
    foreach net $leaf_nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set distance [distance_to $driver $x $y]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_driver $driver
        }
    }
    if {$best_driver eq "NULL"} {
        error "cts: no register leaf buffer for [[$pin getInst] getName]"
    }
    set feed_net [[$best_driver findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set upper [net_driver $feed_net]
        if {$upper eq "NULL" || ![is_buffer $upper]} {
            break
        }
        set feed_net [[$upper findITerm A] getNet]
    }
    $pin connect $feed_net

    # Just outside the macro's pin edge
    set macro_box [[$pin getInst] getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {$x / 1000.0 - 2.0}]
    } else {
        set buffer_x [expr {$x / 1000.0 + 2.0}]
    }
    set buffer_y [expr {$y / 1000.0}]
    insert_buffer -buffer_cell $sram_clock_master -load_pins [list [get_pins [[$pin getInst] getName]/clk]] \
        -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
    puts [format "%-28s fed from %-24s beside leaf buffer %.1f um away" [[$pin getInst] getName] \
        [$feed_net getName] [expr {$best_distance / 1000.0}]]
    incr sram_index
}

# Tree cells
detailed_placement

# Later legalizing pushed leaf buffers out of the full lane and register
# file regions, up to 80 um from their sinks, so the tree is fixed where
# it was built. Repair cells place around it.
set clock_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]} {
        $inst setPlacementStatus FIRM
        incr clock_cells
    }
}
puts "Clock tree cells fixed in place: $clock_cells"

# =============================================================================
# Constraints behind the tree
# =============================================================================

# Port delays count from the mean clock arrival, which the SDC takes from
# the built tree.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

source flow/scan_restitch.tcl
restitch_scan_chains
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.rpt
report_corner_slack $report_dir/cts_slack_before_repair.rpt

# =============================================================================
# Timing repair
# =============================================================================

repair_design

repair_timing -setup -setup_margin 10

# Hold into the SRAMs
# Each SRAM input needs about 50 ps of hold at every corner. The HB delay
# cells carry that in one cell where buffers would take five, so they are
# allowed for hold repair alone.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

# Setup once more, for what the hold cells took
repair_timing -setup -setup_margin 5

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt
report_corner_slack $report_dir/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area > $report_dir/cts_area.rpt

save_stage cts
