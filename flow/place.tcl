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

# The cells take about a third of the free core, so a density of 0.60
# keeps units together without crowding the register file's read muxes.
global_placement -timing_driven -routability_driven -density 0.60

# =============================================================================
# Scan stitching
# =============================================================================

# Clock of a flop: its clock pin's net is followed back through clock
# gates and buffers to the port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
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

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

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

    puts [format "Chain %2d: %5d flops, clock %s" $chain [llength $flops] [clock_root [[lindex $flops 0] findITerm CLK]]]
}

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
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
