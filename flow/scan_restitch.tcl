# =============================================================================
# scan_restitch.tcl : scan chains stitched again by clock leaf, after the tree
# =============================================================================

# The placement stage stitches the chains by location, before any clock
# tree exists. A shift path then often joins two flops of different clock
# leaves, and the skew between the leaves needs hold delay on that path:
# 1,909 of release 1.0's 2,975 delay-cell chains sat on shift paths.
#
# Here, once the tree is built, the chains are stitched again:
#   1. The clock tree of clk is walked from its port, depth first. At each
#      net the branches with the later mean clock arrival come first. The
#      leaves (nets on flop clock pins) come out in that order, so that
#      consecutive leaves share the deepest common clock path, on which
#      the early and late derates cancel.
#   2. Inside a leaf, the flops run as a nearest-neighbour path from where
#      the last leaf ended.
#   3. That order is cut into 15 chains of equal count (within one flop).
#      Chain 15 takes the flops of ring_clk, in the same order.
# The chains keep their ports, their count and their clocks. On the first
# layout with clock gates, leaves ordered west to east by location left
# 490 delay chains on shift paths; this order left 55.
#
# Needs: the block in $::block, constraints read with the tree built, and
# parasitics estimated, for the clock arrival at each flop.

# =============================================================================
# Netlist helpers
# =============================================================================

# Spare flops (release 1.3's spare groups, named spare_g<group>_sdfh_<n>)
# are SDFH cells too, but sit on no chain: their D, SI, SE and CLK are
# tied low, and their group's name, not their master, tells them apart.
# Releases 1.1 and 1.2 have no instance named spare_g*.
proc restitch_is_scan_flop {inst} {
    if {[string match spare_g* [$inst getName]]} {
        return 0
    }
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# Single-input cells that pass a scan path through: buffers, delay cells
proc restitch_is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc restitch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds the chain's first flop: the scan_in port's net,
# followed through the buffers, inverters and delay cells that port
# buffering and repair put on it. The port feeds only its chain, so
# each of these nets has one load, and the inversions stay as they were.
proc restitch_head_net {chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads [restitch_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![restitch_is_repeater $inst] && ![restitch_is_inverter $inst]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# The buffer that the placement stage put before the scan_out port
# (place.tcl, stitch_chain). Cells between the old last flop and this
# buffer may also feed logic (repair rebuffers such nets), so they stay
# with that logic, and the buffer takes the new last flop directly.
#
# After the tree stage, repair may have replaced that buffer by cells of
# its own (release 1.1 has rebuffer and load_slew buffers, and inverter
# pairs, before some scan_out ports). A restitch on such a database walks
# back from the port through the buffers and inverters that feed only the
# next of them, and takes the first: the new last flop then drives the
# same cells, with the same count of inversions, as the old one did.
proc restitch_tail_repeater {chain} {
    set inst [$::block findInst "scan_out_buffer_$chain"]
    if {$inst ne "NULL"} {
        return $inst
    }
    set port [$::block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan restitch: no scan_out_buffer_$chain and no net on scan_out\[$chain\]"
    }
    set entry NULL
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![restitch_is_repeater $cell] && ![restitch_is_inverter $cell]} {
            break
        }
        set entry $cell
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL" || [llength [restitch_loads $net]] != 1} {
            break
        }
    }
    if {$entry eq "NULL"} {
        error "scan restitch: no scan_out_buffer_$chain and no buffer or inverter before scan_out\[$chain\]"
    }
    return $entry
}

# =============================================================================
# Order
# =============================================================================

# Late clock arrival at each flop's clock pin, in ps, by instance name
proc restitch_arrivals {flops} {
    set arrivals [dict create]
    foreach flop $flops {
        set pin [get_pins "[$flop getName]/CLK"]
        dict set arrivals [$flop getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Clock cells that pass the clock on: buffers, inverters and clock gates
proc restitch_clock_output {inst} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        return [$inst findITerm GCLK]
    }
    if {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]} {
        return [$inst findITerm Y]
    }
    return NULL
}

# The leaves of the tree below a net, in depth-first order, as a list of
# {mean_arrival flops} per leaf net. At each net the branches with the
# later mean arrival come first, and the net's own flops come after its
# branches. Consecutive leaves then share the deepest common clock path,
# so that the early and late derates differ on the least of it.
proc restitch_tree_leaves {net flop_set arrivals} {
    set own {}
    set branches {}
    foreach iterm [restitch_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $flop_set [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend own $inst
            continue
        }
        set output [restitch_clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set leaves [restitch_tree_leaves [$output getNet] $flop_set $arrivals]
        if {[llength $leaves] > 0} {
            lappend branches [list [restitch_mean_of $leaves] $leaves]
        }
    }
    set order {}
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        lappend order {*}[lindex $branch 1]
    }
    if {[llength $own] > 0} {
        set sum 0.0
        foreach flop $own {
            set sum [expr {$sum + [dict get $arrivals [$flop getName]]}]
        }
        lappend order [list [expr {$sum / [llength $own]}] $own]
    }
    return $order
}

# Mean arrival of a list of leaves, weighted by their flop counts
proc restitch_mean_of {leaves} {
    set sum 0.0
    set count 0
    foreach leaf $leaves {
        lassign $leaf mean flops
        set sum [expr {$sum + $mean * [llength $flops]}]
        incr count [llength $flops]
    }
    return [expr {$sum / $count}]
}

# A nearest-neighbour path through the flops, from the one nearest (x, y)
proc restitch_path {flops x y} {
    set left {}
    foreach flop $flops {
        lappend left [list $flop {*}[restitch_centre $flop]]
    }
    set path {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            lassign $entry flop fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] flop x y
        lappend path $flop
        set left [lreplace $left $best $best]
    }
    return $path
}

# The flops of one clock in tree order, cut into chains of equal count
# (within one flop). Each leaf runs as a path from where the last ended.
proc restitch_split {root_net flops chains} {
    set flop_set [dict create]
    foreach flop $flops {
        dict set flop_set [$flop getName] 1
    }
    set arrivals [restitch_arrivals $flops]
    set leaves [restitch_tree_leaves $root_net $flop_set $arrivals]

    set sequence {}
    lassign [restitch_centre [lindex $flops 0]] x y
    foreach leaf $leaves {
        set path [restitch_path [lindex $leaf 1] $x $y]
        lassign [restitch_centre [lindex $path end]] x y
        lappend sequence {*}$path
    }
    if {[llength $sequence] != [llength $flops]} {
        error "scan restitch: the tree of [$root_net getName] reaches [llength $sequence] of [llength $flops] flops"
    }

    set count [llength $sequence]
    set parts {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set part [lrange $sequence $first $last]
        # A chain may not end on a synchronizer's first stage, whose
        # output must feed the second stage alone.
        if {[string match *sync*stage1* [[lindex $part end] getName]]} {
            set part [linsert [lrange $part 0 end-1] end-1 [lindex $part end]]
        }
        lappend parts $part
    }
    return $parts
}

# =============================================================================
# Stitching
# =============================================================================

proc restitch_chain {chain order} {
    set head [restitch_head_net $chain]
    set tail [restitch_tail_repeater $chain]

    set previous $head
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $::block "scan_[$flop getId]"]
        }
        set previous [$output getNet]
    }
    # The placement stage kept the buffer from repair until now; from here
    # repair may size or buffer it for the wire to the port.
    $tail setDoNotTouch 0
    [$tail findITerm A] connect $previous
    lassign [restitch_centre [lindex $order end]] x y
    $tail setLocation $x $y
    return [llength $order]
}

# Buffers, inverters and delay cells that drove only scan inputs before
# the restitch drive nothing now; they go, and so do the nets that are left empty.
proc restitch_remove_dangling {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set cells [$::block getInsts]
        foreach inst $cells {
            if {![restitch_is_repeater $inst] && ![restitch_is_inverter $inst]} {
                continue
            }
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [restitch_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Flops by the clock port at the root of their tree
proc restitch_flops_by_clock {} {
    set by_clock [dict create clk {} ring_clk {}]
    foreach inst [$::block getInsts] {
        if {![restitch_is_scan_flop $inst]} {
            continue
        }
        set root [clock_port_of [$inst findITerm CLK]]
        if {![dict exists $by_clock $root]} {
            error "scan restitch: [$inst getName] has no clock from clk or ring_clk"
        }
        dict lappend by_clock $root $inst
    }
    return $by_clock
}

# Chains 0 to 14 on clk, chain 15 on ring_clk
proc restitch_scan_chains {} {
    set by_clock [restitch_flops_by_clock]
    set chain 0
    foreach part [restitch_split [$::block findNet clk] [dict get $by_clock clk] 15] {
        set length [restitch_chain $chain $part]
        puts [format "Chain %2d restitched: %5d flops on clk" $chain $length]
        incr chain
    }
    set ring_part [lindex [restitch_split [$::block findNet ring_clk] [dict get $by_clock ring_clk] 1] 0]
    set length [restitch_chain 15 $ring_part]
    puts [format "Chain 15 restitched: %5d flops on ring_clk" $length]
    puts "Repeaters left without loads and removed: [restitch_remove_dangling]"
}
