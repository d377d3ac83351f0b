# =============================================================================
# place.tcl : global placement, scan stitching, repair, detailed placement
# =============================================================================

source flow/common.tcl
load_stage scan_swap

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $flow_dir/reports
file mkdir $report_dir

# =============================================================================
# Global placement
# =============================================================================

# The cells take about a third of the free core. A density of 0.60 kept
# units together without crowding the register file's read muxes until
# clock gates took out the hold multiplexers; after that, one layout put
# 105 congested gcell edges in the 10 um west of lane_4's fence, where
# u_wgt's weight buses enter the lanes, and 6 tracks over in the lane and
# register-file regions. A density of 0.55, and half density in a 10 um
# strip west of the lane and register-file fences during global
# placement, left none over those regions (runs/release_02.rst).
#
# The 20 um channel between u_lbc's south and north SRAM rows (x 40 to
# 130 um, y 85.1 to 105.3 um) carries the line buffers' buses to the
# core. With clock gates, the global route after repair overflowed there
# by one gcell edge (x 98 to 99 um, y 87 to 91 um) in three of five
# trial layouts. Cells in the channel are held to half its area during
# global placement only; the blockage goes before legalizing, which
# must keep the taps that stand in the channel.
set channel [odb::dbBlockage_create $block 40000 85104 130000 105264]
$channel setMaxDensity 50
set west_strip [odb::dbBlockage_create $block 195000 27328 205030 163022]
$west_strip setMaxDensity 50
global_placement -timing_driven -routability_driven -density 0.55
odb::dbBlockage_destroy $channel
odb::dbBlockage_destroy $west_strip

# =============================================================================
# Clock gates beside their registers
# =============================================================================

# Each clock gate moves to the centre of the pins that its gated clock
# drives, so that the tree behind it is short and its registers' clock
# arrives close to that of the free branches. The enable net, one per
# gate, takes the longer wire instead. Legalizing follows in the detailed
# placement below.
proc move_gate_to_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set centre [sink_centre $net]
    if {$centre eq ""} {
        return 0
    }
    $gate setLocation {*}$centre
    return 1
}

# =============================================================================
# Clock gates split by location
# =============================================================================

# Synthesis gates registers by enable, up to 64 bits a gate. A word's bits
# lie in bit slices across a unit: one gate in u_wgt reached flops over
# 134 x 82 um, and the tree behind such gates took 1,835 clock buffers
# and 69 mm of wire (against 877 and 28 mm without gates) and spread the
# arrivals by 79 ps. A gate whose registers span more than
# gate_split_span is therefore copied: its registers are parted into
# clusters of at least gate_min_bits by k-means on their locations, and
# each cluster gets a gate of its own, on the same clock and enable.
set gate_split_span 40.0
set gate_min_bits   8

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Flops on a gate's clock; empty if it drives anything else (another gate)
proc gate_sink_flops {gate} {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend flops $inst
    }
    return $flops
}

# Clusters for a cluster_size um square each, over the flops' bounding box
set cluster_size 20.0
proc cluster_count {flops} {
    global cluster_size
    set xs [lsort -integer [lmap flop $flops { lindex [location $flop] 0 }]]
    set ys [lsort -integer [lmap flop $flops { lindex [location $flop] 1 }]]
    set columns [expr {int(ceil(([lindex $xs end] - [lindex $xs 0]) / 1000.0 / $cluster_size))}]
    set rows    [expr {int(ceil(([lindex $ys end] - [lindex $ys 0]) / 1000.0 / $cluster_size))}]
    return [expr {max(1, $columns) * max(1, $rows)}]
}

proc span_um {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [location $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

# k clusters of the flops, by Lloyd's k-means from seeds spread along
# the flops' order of x; returns a list of flop lists, none empty
proc kmeans_clusters {flops k} {
    set points [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[location $flop] }]]
    set centres {}
    set n [llength $points]
    for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $points [expr {($i * $n + $n / 2) / $k}]] flop x y
        lappend centres [list $x $y]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $k {}]
        foreach point $points {
            lassign $point flop x y
            set best 0
            set best_distance -1
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach cluster $members {
            if {[llength $cluster] == 0} {
                continue
            }
            set sx 0
            set sy 0
            foreach point $cluster {
                incr sx [lindex $point 1]
                incr sy [lindex $point 2]
            }
            lappend centres [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]]
        }
        set k [llength $centres]
    }
    set clusters {}
    foreach cluster $members {
        if {[llength $cluster] > 0} {
            lappend clusters [lmap point $cluster { lindex $point 0 }]
        }
    }
    return $clusters
}

# Clusters of at least min_bits: a smaller one joins the cluster whose
# centre is nearest to its own
proc merge_small_clusters {clusters min_bits} {
    while {[llength $clusters] > 1} {
        set sorted [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $clusters]
        set smallest [lindex $sorted 0]
        if {[llength $smallest] >= $min_bits} {
            break
        }
        set rest [lrange $sorted 1 end]
        lassign [cluster_centre $smallest] x y
        set best 0
        set best_distance -1
        set index 0
        foreach cluster $rest {
            lassign [cluster_centre $cluster] cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset rest $best [concat [lindex $rest $best] $smallest]
        set clusters $rest
    }
    return $clusters
}

proc cluster_centre {flops} {
    set sx 0
    set sy 0
    foreach flop $flops {
        lassign [location $flop] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
}

# Copies of the gate for all clusters but the first, which keeps it
proc split_gate {gate clusters} {
    global block
    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm GCLK] connect $net
        foreach flop $cluster {
            [$flop findITerm CLK] connect $net
        }
        if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $copy
        }
        lassign [cluster_centre $cluster] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    return $index
}

set gates_split 0
set gate_copies 0
foreach inst [$block getInsts] {
    # Only the gates that synthesis inferred; the RTL's gates stand where
    # the tree builder balances their branches (up to 1,200 flops each).
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match {*clockgate$*} [$inst getName]]} {
        continue
    }
    set flops [gate_sink_flops $inst]
    if {[llength $flops] < 2 * $gate_min_bits || [span_um $flops] <= $gate_split_span} {
        continue
    }
    set k [expr {min([llength $flops] / $gate_min_bits, max(2, [cluster_count $flops]))}]
    set clusters [merge_small_clusters [kmeans_clusters $flops $k] $gate_min_bits]
    if {[llength $clusters] > 1} {
        incr gate_copies [split_gate $inst $clusters]
        incr gates_split
    }
}
puts "Clock gates split by location: $gates_split, copies added: $gate_copies"

# =============================================================================
# Clock gates moved beside their registers
# =============================================================================

set gates_moved 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates_moved [move_gate_to_sinks $inst]
    }
}
puts "Clock gates moved beside their registers: $gates_moved"

# =============================================================================
# Scan stitching
# =============================================================================

# Order of a strip of flops: down its west half and up its east half, so
# that the chain starts and ends at the north edge, under its pins.
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[location $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# A chain may not end on a synchronizer's first stage, whose output must
# feed the second stage alone.
proc first_stage {flop} {
    return [string match *sync*stage1* [$flop getName]]
}

proc stitch_chain {chain flops} {
    global block db
    if {[first_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        # A flop that nothing reads has no output net yet.
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$flop getId]"]
        }
        set previous [$output getNet]
    }

    # The RTL ties each scan output low: the tie goes, and a buffer from
    # the last flop drives the port.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Repair may not remove it: the clock tree stage stitches the chains
    # again and hangs the new last flop on this buffer.
    $buffer setDoNotTouch 1

    puts [format "Chain %2d: %5d flops, clock %s" $chain [llength $flops] [clock_port_of [[lindex $flops 0] findITerm CLK]]]
}

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_port_of [$inst findITerm CLK]]
    switch -- $root {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { error "scan stitch: [$inst getName] has no clock from a port" }
    }
}

# Chains 0 to 14 on clk, as 15 strips of equal count from west to east;
# chain 15 holds every ring_clk flop.
set core_chains 15
set by_x [lsort -integer -index 1 [lmap flop $core_flops { list $flop {*}[location $flop] }]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set strip [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    stitch_chain $chain [strip_order $strip]
}
stitch_chain 15 [strip_order $ring_flops]

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement

buffer_ports
repair_design

repair_timing -setup -repair_tns 100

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

report_worst_slack -max -digits 1 > $report_dir/place_wns.rpt
report_tns -digits 1 >> $report_dir/place_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Register file ports
# Read ports run from the select flops in u_seq and u_orf to each lane's
# operand flops; write ports end at the window and staging flops of u_orf.
set select_flops {}
foreach register [all_registers -cells] {
    if {[string match u_seq.* [get_full_name $register]] || [string match u_orf.* [get_full_name $register]]} {
        lappend select_flops $register
    }
}
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -from $select_flops -to [get_pins *u_lane.in_operand*/D] > $report_dir/place_orf_ports.rpt
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -to [get_pins {u_orf.window_*/D u_orf.staged_*/D}] >> $report_dir/place_orf_ports.rpt

report_design_area > $report_dir/place_area.rpt

save_stage place

# =============================================================================
# Global route for congestion
# =============================================================================

# The guides are not kept; the clock tree stage routes again. The router
# writes its congestion file only where gcells overflow, so the report
# gets a head line of its own and stays readable when nothing does.
set congestion_file $report_dir/place_congestion_gcells.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion

set report [open $report_dir/place_congestion.rpt w]
puts $report "# global route congestion after placement"
if {[file exists $congestion_file]} {
    set gcells [open $congestion_file]
    puts -nonewline $report [read $gcells]
    close $gcells
}
close $report
