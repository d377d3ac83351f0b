# =============================================================================
# scan.tcl : stage eco_scan, the ECO's new scan flops stitched into the chains
# =============================================================================

# Release 1.1 stitched its chains by a depth-first walk of the clock tree
# (flow/scan_restitch.tcl, in the tree stage) and then repaired them: 427
# of its shift links pass buffers, delay cells or inverter pairs that
# hold and slew repair put there. Stitching all chains again would drop
# those cells and rewire every link. This stage keeps release 1.1's order
# and links instead, as its final database holds them, and
#   1. puts each new flop into that order inside the run of its own
#      clock leaf (the leaves' place in the tree walk), where it adds the
#      least wire; a leaf that holds no old flop but hangs on one that does
#      (through a new clock gate) goes inside that leaf's run; any other
#      takes its place from the tree walk of flow/scan_restitch.tcl;
#   2. puts a new synchronizer's first stage right before its second, so
#      that its output feeds that flop alone;
#   3. cuts the clk flops again into 15 chains of equal count (within one
#      flop), at the cuts that change the fewest links; chain 15 takes the
#      ring_clk flops;
#   4. checks the chains (scan_check.tcl) and fails on any fault;
#   5. lists every scan connection that differs from release 1.1's final
#      database in build/eco/glare_count/scan_rewired.txt.
# No cell moves. A moved tail gets a buffer of its own after the new last
# flop, so that the long wire to the tail's cells loads no logic's net,
# or an inverter where the count of inverters on its chain must be made
# even (the scan flush expects an even count).

source flow/common.tcl
source flow/corners.tcl
source flow/eco_glare_count/common.tcl

set start [clock seconds]
eco_load_stage eco_place
source flow/scan_restitch.tcl
source flow/eco_glare_count/scan_trace.tcl
source flow/eco_glare_count/scan_check.tcl

if {[info exists ::env(ECO_SCAN_REWIRED)] && $::env(ECO_SCAN_REWIRED) ne ""} {
    set rewired_file $::env(ECO_SCAN_REWIRED)
} else {
    set rewired_file [file dirname $flow_dir]/scan_rewired.txt
}

set clk_chains 15

# =============================================================================
# Release 1.1's chains
# =============================================================================

# base_order(clock)        flop names in release 1.1's shift order
# base_si(flop)            net on the flop's SI pin in release 1.1
# base_link_cells(flop)    cells on the link into the flop
# base_link_inverters(flop)
# base_next(flop)          the next flop of its chain, if any
# base_first(chain), base_last(chain)
# base_tail(chain)         {entry_instance entry_pin tap_net exclusive_inverters}
# base_tail_inverters(chain)
proc read_base_chains {file} {
    global base_order base_si base_link_cells base_link_inverters base_next
    global base_first base_last base_tail base_tail_inverters base_head_inverters
    if {![file exists $file]} {
        error "eco_scan: no chains of release 1.1 in $file"
    }
    set base_order(clk) {}
    set base_order(ring_clk) {}
    set previous ""
    set previous_chain -1
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            flop {
                lassign $fields kind chain index name si_net cells inverters
                set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
                lappend base_order($clock) $name
                set base_si($name) $si_net
                set base_link_cells($name) $cells
                set base_link_inverters($name) $inverters
                if {$index == 0} {
                    set base_first($chain) $name
                } elseif {$chain == $previous_chain} {
                    set base_next($previous) $name
                }
                set previous $name
                set previous_chain $chain
            }
            tail {
                lassign $fields kind chain entry pin tap exclusive
                set base_tail($chain) [list $entry $pin $tap $exclusive]
            }
            end {
                lassign $fields kind chain last tail_inverters head_inverters
                set base_last($chain) $last
                set base_tail_inverters($chain) $tail_inverters
                set base_head_inverters($chain) $head_inverters
            }
        }
    }
    close $handle
    if {[llength $base_order(clk)] == 0 || [llength $base_order(ring_clk)] == 0} {
        error "eco_scan: $file holds no chains"
    }
}

read_base_chains $eco_base_chains
puts "Release 1.1: [llength $base_order(clk)] flops on clk, [llength $base_order(ring_clk)] on ring_clk"

# =============================================================================
# Flops of the ECO
# =============================================================================

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_scan: no instance $name"
    }
    return $inst
}

# Clock leaf of each flop, by name, read once
set leaf_cache [dict create]
proc leaf_of {name} {
    global leaf_cache
    if {[dict exists $leaf_cache $name]} {
        return [dict get $leaf_cache $name]
    }
    set net [[[find_inst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "eco_scan: $name has no clock net"
    }
    dict set leaf_cache $name [$net getName]
    return [$net getName]
}

proc distance {name_a name_b} {
    lassign [restitch_centre [find_inst $name_a]] xa ya
    lassign [restitch_centre [find_inst $name_b]] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set flops_by_clock [restitch_flops_by_clock]
set new_flops(clk) {}
set new_flops(ring_clk) {}
foreach clock {clk ring_clk} {
    set known [dict create]
    foreach name $base_order($clock) {
        dict set known $name 1
    }
    set present [dict create]
    foreach flop [dict get $flops_by_clock $clock] {
        set name [$flop getName]
        dict set present $name 1
        if {![dict exists $known $name]} {
            lappend new_flops($clock) $name
        }
    }
    foreach name $base_order($clock) {
        if {![dict exists $present $name]} {
            error "eco_scan: release 1.1's flop $name is no scan flop of $clock here"
        }
    }
    puts "New scan flops on $clock: [llength $new_flops($clock)]"
}

# No new flop may hang behind a clock gate of release 1.1 (its inferred
# gates, their placement copies and the RTL's gates open only on their
# own enables). A gate that the patch adds, on an ungated leaf, may clock
# new flops. Returns the first gate of release 1.1 between the flop and
# the clock port, or "" for none.
proc start_gate_above {flop base_cells} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {[dict exists $base_cells [$inst getName]]} {
                return [$inst getName]
            }
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set base_cells [eco_read_base_cells]
foreach clock {clk ring_clk} {
    foreach name $new_flops($clock) {
        set gate [start_gate_above [find_inst $name] $base_cells]
        if {$gate ne ""} {
            error "eco_scan: new flop $name hangs behind release 1.1's clock gate $gate"
        }
    }
}
puts "New flops behind a clock gate of release 1.1: none"

# The chains as they come: the new flops are in none, so the check fails
# here. The log shows its faults, as proof that it sees them.
puts "Check of the chains before stitching (expected to fail: the new flops are in no chain):"
set faults_before [scan_check_chains]
foreach fault $faults_before {
    puts "  fault before stitching: $fault"
}
if {[llength $new_flops(clk)] + [llength $new_flops(ring_clk)] > 0 && [llength $faults_before] == 0} {
    error "eco_scan: the check finds no fault with new flops outside the chains"
}

# =============================================================================
# New flops into the order
# =============================================================================

# A link that passes cells keeps them: such a link is best left whole.
# A link to a flop of another leaf crosses the skew between the leaves,
# which hold must then cover: on a first layout a new flop placed at the
# end of its leaf's run fed a lane's flop behind the lane's clock gate
# directly, and sign-off read its hold 2.2 ps short at FF where the flow
# read it above 9 ps. A new flop therefore goes inside its leaf's run.
set link_cells_penalty 10000
set other_leaf_penalty 50000

# Cost of putting a flop between positions slot-1 and slot: the wire it
# adds, in DBU, and the penalties above
proc insertion_cost {order slot name} {
    global base_link_cells link_cells_penalty other_leaf_penalty
    set before [lindex $order [expr {$slot - 1}]]
    set after  [lindex $order $slot]
    set cost [expr {[distance $before $name] + [distance $name $after] - [distance $before $after]}]
    if {[info exists base_link_cells($after)] && $base_link_cells($after) > 0} {
        incr cost $link_cells_penalty
    }
    foreach neighbour [list $before $after] {
        if {[leaf_of $neighbour] ne [leaf_of $name]} {
            incr cost $other_leaf_penalty
        }
    }
    return $cost
}

# The slot beside the flops of the same leaf that adds the least wire.
# Slots lie between two flops: the first flop and the last keep their
# ports. Returns -1 if the leaf holds no flop of the order.
proc best_leaf_slot {order name} {
    set leaf [leaf_of $name]
    set last [expr {[llength $order] - 1}]
    set slots [dict create]
    set index 0
    foreach other $order {
        if {[leaf_of $other] eq $leaf} {
            foreach slot [list $index [expr {$index + 1}]] {
                if {$slot >= 1 && $slot <= $last} {
                    dict set slots $slot 1
                }
            }
        }
        incr index
    }
    set best -1
    set best_cost 0
    foreach slot [dict keys $slots] {
        set cost [insertion_cost $order $slot $name]
        if {$best < 0 || $cost < $best_cost} {
            set best $slot
            set best_cost $cost
        }
    }
    return $best
}

# A leaf with no flop of the order: its place comes from the tree walk of
# scan_restitch.tcl (later mean arrival first). The flop goes after the
# last flop of the nearest earlier leaf that has some, else before the
# first flop of the nearest later one.
proc tree_walk_slot {order name clock} {
    global flops_by_clock
    set flops [dict get $flops_by_clock $clock]
    set flop_set [dict create]
    foreach flop $flops {
        dict set flop_set [$flop getName] 1
    }
    set leaves [restitch_tree_leaves [$::block findNet $clock] $flop_set [restitch_arrivals $flops]]
    set leaf_nets {}
    foreach leaf $leaves {
        lappend leaf_nets [[[lindex $leaf 1 0] findITerm CLK] getNet]
    }
    set position [dict create]
    set index 0
    foreach other $order {
        dict lappend position [leaf_of $other] $index
        incr index
    }
    set own [lsearch -exact [lmap net $leaf_nets {$net getName}] [leaf_of $name]]
    if {$own < 0} {
        error "eco_scan: the tree walk of $clock does not reach $name"
    }
    for {set step 1} {$step < [llength $leaf_nets]} {incr step} {
        set earlier [expr {$own - $step}]
        if {$earlier >= 0} {
            set net_name [[lindex $leaf_nets $earlier] getName]
            if {[dict exists $position $net_name]} {
                set slot [expr {[tcl::mathfunc::max {*}[dict get $position $net_name]] + 1}]
                return [tcl::mathfunc::min $slot [expr {[llength $order] - 1}]]
            }
        }
        set later [expr {$own + $step}]
        if {$later < [llength $leaf_nets]} {
            set net_name [[lindex $leaf_nets $later] getName]
            if {[dict exists $position $net_name]} {
                set slot [tcl::mathfunc::min {*}[dict get $position $net_name]]
                return [tcl::mathfunc::max $slot 1]
            }
        }
    }
    error "eco_scan: no leaf of $clock holds a flop of release 1.1"
}

# A leaf that holds no old flop but hangs, through a new clock gate or
# buffer, on a net that does (a gate that the patch added on an ungated
# leaf): the flop goes inside that parent leaf's run, where the clock
# differs from its own only by the gate. Returns -1 if no such net.
proc parent_leaf_slot {order name} {
    set net [[[find_inst $name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return -1
        }
        set net [$input getNet]
        set best -1
        set best_cost 0
        for {set slot 1} {$slot < [llength $order]} {incr slot} {
            set before [lindex $order [expr {$slot - 1}]]
            set after  [lindex $order $slot]
            if {[leaf_of $before] ne [$net getName] || [leaf_of $after] ne [$net getName]} {
                continue
            }
            set cost [expr {[distance $before $name] + [distance $name $after] - [distance $before $after]}]
            if {$best < 0 || $cost < $best_cost} {
                set best $slot
                set best_cost $cost
            }
        }
        if {$best >= 0} {
            return $best
        }
    }
    return -1
}

proc first_stage_partner {name} {
    if {![string match *sync*stage1* $name]} {
        return ""
    }
    set index [string last stage1 $name]
    return [string replace $name $index [expr {$index + 5}] stage2]
}

# Second stages and other flops first, first stages last
proc insert_new_flops {clock} {
    global base_order new_flops
    set order $base_order($clock)
    set first_stages {}
    set placed_by {}
    foreach name $new_flops($clock) {
        if {[first_stage_partner $name] ne ""} {
            lappend first_stages $name
            continue
        }
        set slot [best_leaf_slot $order $name]
        set how leaf
        if {$slot < 0} {
            set slot [parent_leaf_slot $order $name]
            set how parent_leaf
        }
        if {$slot < 0} {
            set slot [tree_walk_slot $order $name $clock]
            set how tree
        }
        set order [linsert $order $slot $name]
        lappend placed_by "$name $how"
    }
    foreach name $first_stages {
        set partner [first_stage_partner $name]
        set slot [lsearch -exact $order $partner]
        if {$slot < 0} {
            error "eco_scan: $name has no second stage $partner in the chains"
        }
        set order [linsert $order [tcl::mathfunc::max $slot 1] $name]
        lappend placed_by "$name before_$partner"
    }
    foreach entry $placed_by {
        puts "  placed: $entry"
    }
    return $order
}

set order(clk)      [insert_new_flops clk]
set order(ring_clk) [insert_new_flops ring_clk]

# =============================================================================
# Links of the new order
# =============================================================================

# The net that carries a flop's shift data to whatever follows it. Where
# release 1.1 linked the flop through cells, the link's last net is kept,
# so those cells keep their load; else it is the flop's own QN net.
proc scan_output_net {name} {
    global base_next base_si base_link_cells
    if {[info exists base_next($name)] && $base_link_cells($base_next($name)) > 0} {
        set net [$::block findNet $base_si($base_next($name))]
        if {$net eq "NULL"} {
            error "eco_scan: the link net $base_si($base_next($name)) after $name is gone"
        }
        return $net
    }
    set output [[find_inst $name] findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set flop [find_inst $name]
        $output connect [odb::dbNet_create $::block "scan_[$flop getId]"]
    }
    return [$output getNet]
}

# Inverters between a flop and the net that scan_output_net gives
proc scan_output_inverters {name} {
    global base_next base_link_cells base_link_inverters
    if {[info exists base_next($name)] && $base_link_cells($base_next($name)) > 0} {
        return $base_link_inverters($base_next($name))
    }
    return 0
}

# =============================================================================
# Cuts of the clk order
# =============================================================================

# Chain c's inverters for a cut that ends it on flop 'last': its head and
# links as release 1.1 had them, and a tail from the last flop's output
# net through the tail's own cells. Parity only matters, and every link
# of release 1.1 has an even count (checked below), so head, tail and the
# last flop's output decide it.
proc tail_parity {chain last} {
    global base_tail base_head_inverters
    set exclusive [lindex $base_tail($chain) 3]
    return [expr {($base_head_inverters($chain) + [scan_output_inverters $last] + $exclusive) % 2}]
}

# A moved tail needs a cell of its own after the new last flop where the
# tail would else load that flop's own QN net, which its logic reads (the
# tail's cells stay where release 1.1 placed them, up to 50 um away: on
# a first layout such a wire on a lane's QN net cost a lane path 7 ps at
# sign-off), or where the count of inverters must be made even. The cell
# is a buffer, or an inverter for an odd count. A net that release 1.1's
# shift link through cells left after the flop feeds no logic, and serves
# the tail as it is where the count is even.
proc tail_needs_cell {chain last} {
    if {[tail_parity $chain $last] != 0} {
        return 1
    }
    set output [[find_inst $last] findITerm QN]
    return [expr {[$output getNet] eq "NULL" || [[scan_output_net $last] getName] eq [[$output getNet] getName]}]
}

# Cost of cutting between positions k-1 and k as the end of chain c:
# 0 where release 1.1 ended chain c there, 1 for a moved cut, 2 where the
# moved tail needs a cell of its own; no cut after a synchronizer's
# first stage.
proc cut_cost {chain k} {
    global order base_last base_first
    set last  [lindex $order(clk) [expr {$k - 1}]]
    set first [lindex $order(clk) $k]
    if {[string match *sync*stage1* $last]} {
        return -1
    }
    if {$base_last($chain) eq $last && $base_first([expr {$chain + 1}]) eq $first} {
        return 0
    }
    return [expr {1 + [tail_needs_cell $chain $last]}]
}

# Chains of q or q+1 flops, r of them long: the choice of which are long
# is made by dynamic programming over the cut costs.
proc choose_cuts {count chains} {
    set q [expr {$count / $chains}]
    set r [expr {$count % $chains}]
    # best(e): {cost cuts} after the chains so far, with e long ones
    set best [dict create 0 [list 0 {}]]
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        set next [dict create]
        dict for {long state} $best {
            lassign $state cost cuts
            foreach extra {0 1} {
                set now [expr {$long + $extra}]
                if {$now > $r} {
                    continue
                }
                set k [expr {($chain + 1) * $q + $now}]
                set step [cut_cost $chain $k]
                if {$step < 0} {
                    continue
                }
                set total [expr {$cost + $step}]
                if {![dict exists $next $now] || $total < [lindex [dict get $next $now] 0]} {
                    dict set next $now [list $total [concat $cuts [list $k]]]
                }
            }
        }
        set best $next
    }
    if {![dict exists $best $r]} {
        error "eco_scan: no cut of $count flops into $chains chains of $q or [expr {$q + 1}] avoids a synchronizer's first stage"
    }
    lassign [dict get $best $r] cost cuts
    puts "Cuts of the clk order: cost $cost, at [join $cuts { }]"
    return $cuts
}

set chain_heads [dict create]
foreach {chain name} [array get base_first] {
    dict set chain_heads $name $chain
}
foreach name [concat $base_order(clk) $base_order(ring_clk)] {
    if {![dict exists $chain_heads $name] && $base_link_inverters($name) % 2 != 0} {
        error "eco_scan: release 1.1's link into $name has an odd count of inverters"
    }
}

set cuts [choose_cuts [llength $order(clk)] $clk_chains]
set chains {}
set from 0
foreach k [concat $cuts [list [llength $order(clk)]]] {
    lappend chains [lrange $order(clk) $from [expr {$k - 1}]]
    set from $k
}
lappend chains $order(ring_clk)

# =============================================================================
# Wiring
# =============================================================================

# Each scan input and each tail's entry gets its target net; a connection
# already right stays. Pins are taken off their nets first, all of them,
# so that no net is left briefly without a load that it keeps after.
set targets {}
set tail_drivers_added {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set head_net [$::block findNet $base_si($base_first($chain))]
    if {$head_net eq "NULL"} {
        error "eco_scan: the head net of chain $chain is gone"
    }
    lappend targets [list [[find_inst [lindex $flops 0]] findITerm SI] $head_net]
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops [expr {$index - 1}]]
        set name [lindex $flops $index]
        lappend targets [list [[find_inst $name] findITerm SI] [scan_output_net $previous]]
    }

    lassign $base_tail($chain) entry_name entry_pin tap_name exclusive
    set entry [[find_inst $entry_name] findITerm $entry_pin]
    set last [lindex $flops end]
    if {$last eq $base_last($chain)} {
        set tap [$::block findNet $tap_name]
    } elseif {![tail_needs_cell $chain $last]} {
        set tap [scan_output_net $last]
    } else {
        if {[tail_parity $chain $last] != 0} {
            set master_name INVx2_ASAP7_75t_L
        } else {
            set master_name BUFx2_ASAP7_75t_L
        }
        set driver [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] eco_scan_tail_driver_$chain]
        [$driver findITerm A] connect [scan_output_net $last]
        set tap [odb::dbNet_create $::block eco_scan_tail_$chain]
        [$driver findITerm Y] connect $tap
        $driver setLocation {*}[[find_inst $last] getLocation]
        $driver setPlacementStatus PLACED
        lappend tail_drivers_added $driver
        puts "Chain $chain: [$driver getName] ($master_name) drives the tail from $last"
    }
    lappend targets [list $entry $tap]
}

set changed {}
set left_nets {}
foreach target $targets {
    lassign $target iterm net
    set current [$iterm getNet]
    if {$current ne "NULL" && [$current getName] eq [$net getName]} {
        continue
    }
    if {$current ne "NULL"} {
        $iterm disconnect
        lappend left_nets $current
    }
    lappend changed $target
}
foreach target $changed {
    lassign $target iterm net
    $iterm connect $net
}
puts "Scan connections changed from the placed database: [llength $changed]"

# New tail cells are placed with every other cell locked.
if {[llength $tail_drivers_added] > 0} {
    set saved [eco_lock_start_cells $base_cells]
    detailed_placement
    eco_restore_placement_status $saved
}

# A net that fed a scan input or a tail and now feeds nothing would leave
# its driver dead: none may.
foreach net $left_nets {
    if {[llength [restitch_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [restitch_driver $net]
        set what [expr {$driver eq "NULL" ? "no driver" : "driver [[$driver getInst] getName]"}]
        error "eco_scan: net [$net getName] ($what) is left without a load"
    }
}

# =============================================================================
# Check
# =============================================================================

set faults [scan_check_chains]
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "fault: $fault"
    }
    error "eco_scan: [llength $faults] faults in the chains"
}

# Each new flop beside a flop of its own leaf, or placed by the tree walk
set beside 0
set total 0
foreach flops $chains {
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set name [lindex $flops $index]
        if {[info exists base_si($name)]} {
            continue
        }
        incr total
        foreach neighbour [list [lindex $flops [expr {$index - 1}]] [lindex $flops [expr {$index + 1}]]] {
            if {$neighbour ne "" && [leaf_of $neighbour] eq [leaf_of $name]} {
                incr beside
                break
            }
        }
    }
}
puts "New flops beside a flop of their own clock leaf: $beside of $total"

# Shift links between two leaves that the ECO made (to or from a new
# flop, or joined at a moved cut): each crosses the skew between them.
set crossing 0
foreach flops $chains {
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set from [lindex $flops [expr {$index - 1}]]
        set to   [lindex $flops $index]
        set old_link [expr {[info exists base_next($from)] && $base_next($from) eq $to}]
        if {!$old_link && [leaf_of $from] ne [leaf_of $to]} {
            incr crossing
            puts "  new link between leaves: $from ([leaf_of $from]) -> $to ([leaf_of $to])"
        }
    }
}
puts "New shift links between two clock leaves: $crossing"

# =============================================================================
# Rewired scan connections against release 1.1
# =============================================================================

# Every scan input, and each tail's entry, whose net differs from release
# 1.1's final database; new flops have none there.
set records {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach name [lindex $chains $chain] {
        set now [[[find_inst $name] findITerm SI] getNet]
        if {[info exists base_si($name)]} {
            set before $base_si($name)
        } else {
            set before "-"
        }
        if {[$now getName] ne $before} {
            lappend records [list $chain "$name/SI" $before [$now getName]]
        }
    }
    lassign $base_tail($chain) entry_name entry_pin tap_name exclusive
    set now [[[find_inst $entry_name] findITerm $entry_pin] getNet]
    if {[$now getName] ne $tap_name} {
        lappend records [list $chain "$entry_name/$entry_pin (tail)" $tap_name [$now getName]]
    }
}
set nets [dict create]
foreach record $records {
    lassign $record chain pin before after
    dict set nets $before 1
    dict set nets $after 1
}
dict unset nets -
set handle [open $rewired_file w]
puts $handle "# generated by flow/eco_glare_count/scan.tcl: scan connections that differ from"
puts $handle "# release 1.1's final database ($eco_base_dir/final.odb); '-' is no net (a new flop)"
puts $handle "# [llength $records] pins on [dict size $nets] nets"
puts $handle [format "# %-3s %-70s %-40s %s" chain pin "net in release 1.1" "net in the ECO"]
foreach record $records {
    lassign $record chain pin before after
    puts $handle [format "%-5d %-70s %-40s %s" $chain $pin $before $after]
}
close $handle
puts "Rewired scan pins: [llength $records] on [dict size $nets] nets, listed in $rewired_file"

global_connect
save_stage eco_scan
eco_stage_time eco_scan $start
