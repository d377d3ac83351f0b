# =============================================================================
# place.tcl : ECO glare_count, stage eco_place
# =============================================================================
#
# Places the cells that the patch added, with every start cell held:
#   1. the fillers go (they come back in the final stage);
#   2. every start cell is LOCKED;
#   3. each new cell goes to the centre of the pins it connects to
#      (eco_targets, in rounds for cells tied only to new cells);
#   4. detailed_placement legalizes; only the new cells can move;
#   5. the start cells get their own status back, and every one of them
#      is compared with its place and orientation before: any difference
#      stops the stage.
# Reports the displacement of each new cell from its target, the
# utilization of the 10 um bins around the new cells, and timing at SS
# with estimated wires through the new registers and the changed ones.

source flow/common.tcl
source flow/eco_glare_count/eco_common.tcl

eco_load $eco_flow_dir/eco_patch.odb

set block [ord::get_db_block]
set report_dir $eco_flow_dir/reports
file mkdir $report_dir

# =============================================================================
# Fillers
# =============================================================================

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
remove_fillers
puts "Fillers removed: $fillers (the final stage fills again)"

# =============================================================================
# Start cells held
# =============================================================================

set new_names [dict create]
foreach name [eco_new_cell_names] {
    dict set new_names $name 1
}

set start_places [dict create]
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
        lappend new_insts $inst
        continue
    }
    dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] in {PLACED FIRM SUGGESTED}} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $new_insts] != [dict size $new_names]} {
    error "eco_place: [dict size $new_names] new cells listed, [llength $new_insts] found"
}
puts "Start cells held: [dict size $start_places]; new cells: [llength $new_insts]"

# =============================================================================
# New cells at their targets, then legalized
# =============================================================================

set targets [eco_targets $new_insts]
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    # The target is the cell's centre; the location is its lower left corner.
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Padding of two sites on each side of every new cell. The targets pile
# the cone cells of npu_mask onto a few points just north of lane_1's
# fence; packed, their wires crowded the gcell row along the fence's top
# edge 6 tracks over the adjusted capacity (first ECO layout's port
# report). Padded, they spread over about twice the area.
set_placement_padding -instances $new_insts -left 2 -right 2

# The gcell row along the top edge of the north lane fences (lane_0 to
# lane_3 and lane_8) carries their own horizontal wiring; with new cells
# in it, the first ECO layouts crowded it 3 to 6 tracks over the adjusted
# capacity, which the register-file port report does not allow. New cells
# keep out of the two cell rows above those fences while they are
# legalized; no start cell is there to move, all being locked.
proc eco_north_lane_band {} {
    set block [ord::get_db_block]
    set x0 {}
    set x1 {}
    set top {}
    foreach region [$block getRegions] {
        if {![string match lane_* [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box yMax] < [expr {([[$block getCoreArea] yMax]) / 2}]} {
                continue
            }
            lappend x0 [$box xMin]
            lappend x1 [$box xMax]
            lappend top [$box yMax]
        }
    }
    if {[llength $top] != 5} {
        error "eco_place: [llength $top] north lane fences found, 5 expected"
    }
    set row [[lindex [$block getRows] 0] getSite]
    set y0 [tcl::mathfunc::min {*}$top]
    set y1 [expr {[tcl::mathfunc::max {*}$top] + 2 * [$row getHeight]}]
    return [list [tcl::mathfunc::min {*}$x0] $y0 [tcl::mathfunc::max {*}$x1] $y1]
}
lassign [eco_north_lane_band] band_x0 band_y0 band_x1 band_y1
set band [odb::dbBlockage_create $block $band_x0 $band_y0 $band_x1 $band_y1]
puts [format "New cells kept out of %.3f %.3f %.3f %.3f um while legalized" \
    [expr {$band_x0 / 1000.0}] [expr {$band_y0 / 1000.0}] [expr {$band_x1 / 1000.0}] [expr {$band_y1 / 1000.0}]]

detailed_placement

odb::dbBlockage_destroy $band
set_placement_padding -instances $new_insts -left 0 -right 0

# =============================================================================
# Start cells released and compared
# =============================================================================

set moved {}
dict for {name place} $start_places {
    lassign $place x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name: gone"
        continue
    }
    $inst setPlacementStatus $status
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        lappend moved "$name: ($x $y $orient) to ($nx $ny [$inst getOrient])"
    }
}
if {[llength $moved] > 0} {
    error "eco_place: [llength $moved] start cells moved, such as [lrange $moved 0 4]"
}
puts "Start cells compared: [dict size $start_places], moved: 0"

check_placement -verbose

# =============================================================================
# Displacement and local utilization
# =============================================================================

set displacement_lines {}
set largest 0
set largest_name ""
foreach inst $new_insts {
    set name [$inst getName]
    lassign [dict get $targets $name] tx ty
    lassign [eco_centre_of $inst] cx cy
    set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
    if {$distance > $largest} {
        set largest $distance
        set largest_name $name
    }
    lappend displacement_lines [format "%s\t%s\t%.3f\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
        [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {$distance / 1000.0}]]
}
eco_write_lines $report_dir/eco_place_cells.rpt \
    [list "generated-by: flow/eco_glare_count/place.tcl" \
          "new cells: [llength $new_insts]; largest displacement from target: [format %.2f [expr {$largest / 1000.0}]] um ($largest_name)" \
          "cell\tmaster\tx_um\ty_um\tdisplacement_um (Manhattan, centre to target)"] $displacement_lines
puts [format "Largest displacement of a new cell from its target: %.2f um (%s)" [expr {$largest / 1000.0}] $largest_name]

# Utilization in 10 um bins: cell area (taps included, no fill: it is
# out) over the bin's area less macros. Reported for the bins that hold
# new cells.
set bin 10000
set area [dict create]
set blocked [dict create]
proc eco_add_box {dictname box bin} {
    upvar $dictname bins
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
            set ox [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
            set oy [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
            if {$ox > 0 && $oy > 0} {
                dict incr bins "$bx $by" [expr {wide($ox) * $oy}]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        eco_add_box blocked [$inst getBBox] $bin
    } else {
        eco_add_box area [$inst getBBox] $bin
    }
}
set core [$block getCoreArea]
set new_bins [dict create]
foreach inst $new_insts {
    lassign [eco_centre_of $inst] cx cy
    dict incr new_bins "[expr {$cx / $bin}] [expr {$cy / $bin}]"
}
set utilization_lines {}
set sum 0.0
set worst 0.0
dict for {key count} $new_bins {
    lassign $key bx by
    set x0 [expr {max($bx * $bin, [$core xMin])}]
    set y0 [expr {max($by * $bin, [$core yMin])}]
    set x1 [expr {min(($bx + 1) * $bin, [$core xMax])}]
    set y1 [expr {min(($by + 1) * $bin, [$core yMax])}]
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {[dict exists $blocked $key]} {
        set free [expr {$free - [dict get $blocked $key]}]
    }
    set used [expr {[dict exists $area $key] ? [dict get $area $key] : 0}]
    set share [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
    set sum [expr {$sum + $share}]
    set worst [expr {max($worst, $share)}]
    lappend utilization_lines [format "%d\t%d\t%d\t%.1f" [expr {$bx * 10}] [expr {$by * 10}] $count $share]
}
set mean [expr {$sum / [dict size $new_bins]}]
eco_write_lines $report_dir/eco_place_utilization.rpt \
    [list "generated-by: flow/eco_glare_count/place.tcl" \
          [format "10 um bins holding new cells: %d; utilization mean %.1f%%, highest %.1f%%" [dict size $new_bins] $mean $worst] \
          "bin_x_um\tbin_y_um\tnew_cells\tutilization_percent"] $utilization_lines
puts [format "Local utilization, 10 um bins with new cells: %d bins, mean %.1f%%, highest %.1f%%" \
    [dict size $new_bins] $mean $worst]

# =============================================================================
# Early timing through the new and changed registers
# =============================================================================

# SS views (read_views), wires estimated from placement: the routed
# wires of the start cells are estimated too. The ECO's route and repair
# stages judge the real figures.
estimate_parasitics -placement

set new_flops {}
set new_d_pins {}
foreach inst $new_insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops [get_cells [$inst getName]]
        lappend new_d_pins [get_pins [$inst getName]/D]
    }
}
set changed_d_pins [get_pins {u_ring.u_node.read_word*/D}]

set timing_file $report_dir/eco_place_timing.rpt
close [open $timing_file w]
set report [open $timing_file a]
puts $report "# generated-by: flow/eco_glare_count/place.tcl"
puts $report "# SS, functional mode constraints, estimated wires; paths from and to the new registers and into read_word"
close $report
report_checks -path_delay max -from $new_flops -format end -group_path_count 200 -digits 1 >> $timing_file
report_checks -path_delay max -to [concat $new_d_pins $changed_d_pins] -format end -group_path_count 200 -digits 1 >> $timing_file
report_checks -path_delay max -from $new_flops -group_path_count 3 -digits 1 >> $timing_file
report_checks -path_delay max -to [concat $new_d_pins $changed_d_pins] -group_path_count 3 -digits 1 >> $timing_file
report_checks -path_delay min -through [concat $new_d_pins $changed_d_pins] -format end -group_path_count 200 -digits 1 >> $timing_file

# Worst setup slack at each endpoint that a new register feeds or that
# the patch changed; endpoints under the release's +15 ps are flagged.
set setup_bar 15.0
set endpoints [dict create]
foreach pin [get_fanout -from [get_pins -of_objects $new_flops -filter "direction == output"] -endpoints_only] {
    dict set endpoints [get_full_name $pin] $pin
}
foreach pin [concat $new_d_pins $changed_d_pins] {
    dict set endpoints [get_full_name $pin] $pin
}
set flagged {}
set worst 1e9
dict for {name pin} $endpoints {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < $setup_bar} {
        lappend flagged [format "%s\t%.1f" $name $slack]
    }
}
set flagged [lsort -real -index 1 [lmap line $flagged { split $line "\t" }]]
eco_write_lines $report_dir/eco_place_flagged.rpt \
    [list "generated-by: flow/eco_glare_count/place.tcl" \
          "endpoints fed by or changed by the patch: [dict size $endpoints]; under +$setup_bar ps setup at SS (estimated wires): [llength $flagged]" \
          "endpoint\tslack_ps"] [lmap entry $flagged { join $entry "\t" }]
puts [format "Early setup at SS through the patch: %d endpoints, worst %.1f ps, %d under +%.0f ps" \
    [dict size $endpoints] $worst [llength $flagged] $setup_bar]

# =============================================================================
# Results
# =============================================================================

eco_save eco_place

set ready [open $eco_flow_dir/eco_place.ready w]
puts $ready "eco_place.odb written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}] by flow/eco_glare_count/place.tcl"
close $ready
