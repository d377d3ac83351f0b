# =============================================================================
# place.tcl : stage spares_place, the spare groups on free sites
# =============================================================================

# Spares are FIRM in the database, which the DEF writes as FIXED, so that
# no later step moves them.

source flow/eco_spares/common.tcl

set start [clock seconds]
read_db $spares_base_dir/final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set base_cells [spares_base_cells $block]
spares_write_cells $base_cells $flow_dir/base_cells.txt

# =============================================================================
# Inputs: the group's cells and the groups' points
# =============================================================================

# Rows of scripts/spare_mix.py: type, count, master
proc read_mix {file} {
    set slots {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign [split $line "\t"] type count master
        lappend slots [list $type $count $master]
    }
    close $handle
    if {[llength $slots] == 0} {
        error "spares_place: $file lists no cell type"
    }
    return $slots
}

# Rows of scripts/spare_grid.py: group, x and y in um, class, origin
proc read_groups {file} {
    set groups {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lappend groups [split $line "\t"]
    }
    close $handle
    if {[llength $groups] == 0} {
        error "spares_place: $file lists no group"
    }
    return $groups
}

set slots  [read_mix    [spares_env SPARES_MIX    build/eco/spares/mix.tsv]]
set groups [read_groups [spares_env SPARES_GROUPS build/eco/spares/groups.tsv]]

# Which tie a type's inputs take. The flip-flop's must be the TIELO (its
# clock held low). The rest are split so that each tie drives about half
# of the group's inputs: inverters, buffer, NOR2 and the AND-OR gate low;
# NAND2, XOR2 and the OR-AND gate high.
proc tie_of_type {type} {
    switch -regexp -- $type {
        {^(inv|buf|nor2|sdfh|ao[0-9]+)$} { return lo }
        {^(nand2|xor2|oa[0-9]+)$}        { return hi }
        default { error "spares_place: no tie rule for type $type" }
    }
}

# =============================================================================
# Fill out
# =============================================================================

set removed 0
foreach inst [$block getInsts] {
    if {[spares_is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Fill removed: $removed cells"

# =============================================================================
# Free sites by row
# =============================================================================

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_end_sites [expr {int(ceil(1000.0 / $site_width))}]
set spare_padding 2

# Row segments by index: y, first site's x, site count, orientation
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y($row_count)      [$box yMin]
    set row_x($row_count)      [$box xMin]
    set row_sites($row_count)  [$row getSiteCount]
    set row_orient($row_count) [$row getOrient]
    set row_used($row_count)   {}
    lappend rows_at_y([$box yMin]) $row_count
    incr row_count
}
puts "Row segments: $row_count, site $site_width x $row_height dbu"

# Marks the sites of [x0, x1) in every row segment that [y0, y1) covers
proc mark_used {x0 y0 x1 y1} {
    global row_y row_x row_sites row_used rows_at_y site_width row_height
    foreach y [array names rows_at_y] {
        if {$y + $row_height <= $y0 || $y >= $y1} {
            continue
        }
        foreach index $rows_at_y($y) {
            set first [expr {int(floor(double($x0 - $row_x($index)) / $site_width))}]
            set last  [expr {int(ceil(double($x1 - $row_x($index)) / $site_width))}]
            if {$last <= 0 || $first >= $row_sites($index)} {
                continue
            }
            lappend row_used($index) [list [expr {max($first, 0)}] [expr {min($last, $row_sites($index))}]]
        }
    }
}

# Cells of release 1.2 (single-row cells by their row, for speed)
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [$box yMin]
    if {[$box yMax] - $y == $row_height && [info exists rows_at_y($y)]} {
        foreach index $rows_at_y($y) {
            set first [expr {([$box xMin] - $row_x($index)) / $site_width}]
            set last  [expr {([$box xMax] - $row_x($index) + $site_width - 1) / $site_width}]
            if {$last > 0 && $first < $row_sites($index)} {
                lappend row_used($index) [list [expr {max($first, 0)}] [expr {min($last, $row_sites($index))}]]
            }
        }
    } else {
        mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Macro halos
set halo_x [ord::microns_to_dbu 2.16]
set halo_y [ord::microns_to_dbu 1.08]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        mark_used [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
        incr macros
    }
}
puts "Macro halos kept free: $macros"

# The two rows above the north lane fences (as flow/eco_glare_count/place.tcl)
proc north_lane_band {block row_height} {
    set x0 {}
    set x1 {}
    set top {}
    foreach region [$block getRegions] {
        if {![string match lane_* [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box yMax] < [expr {[[$block getCoreArea] yMax] / 2}]} {
                continue
            }
            lappend x0 [$box xMin]
            lappend x1 [$box xMax]
            lappend top [$box yMax]
        }
    }
    if {[llength $top] != 5} {
        error "spares_place: [llength $top] north lane fences found, 5 expected"
    }
    return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$top] \
        [tcl::mathfunc::max {*}$x1] [expr {[tcl::mathfunc::max {*}$top] + 2 * $row_height}]]
}
set band [north_lane_band $block $row_height]
mark_used {*}$band
puts [format "Kept free above the north lane fences: %.3f %.3f %.3f %.3f um" \
    {*}[lmap v $band {expr {$v / 1000.0}}]]

# Spots that the tie route refused despite the M1 and M2 rules below: a
# pin with no access point (DRT-0073), or a marker left on a tie net.
# flow/eco_spares/place_route.sh lists them (spares_barred.txt: spare,
# master, x, y) and this stage runs again without them.
set barred_file [spares_env SPARES_BARRED ""]
set barred 0
if {$barred_file ne "" && [file exists $barred_file]} {
    set handle [open $barred_file]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign [split $line "\t"] name master_name x y
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares_place: barred spot of unknown master $master_name"
        }
        mark_used $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]
        incr barred
    }
    close $handle
}
puts "Spots barred by the tie route: $barred"

# Row ends
for {set index 0} {$index < $row_count} {incr index} {
    lappend row_used($index) [list 0 $row_end_sites]
    lappend row_used($index) [list [expr {$row_sites($index) - $row_end_sites}] $row_sites($index)]
    set row_used($index) [lsort -integer -index 0 $row_used($index)]
}

# =============================================================================
# Wires over free sites
# =============================================================================

# The spares' pins are short M1 bars, reached by a via to M2. Release 1.2's
# wires stay where they are (route.tcl), so a spot is taken only where no
# M1 wire crosses the cell and every pin has M2 room above it: a spot
# that the router cannot reach would stop the tie route (DRT-0073).
# M1 and M2 shapes of every signal wire (segments and via ends) and of
# the supply rails, by row.
# Layers of a shape: both of a via's metal layers, or a wire's own
proc shape_layers {is_via tech_via block_via layer} {
    if {$is_via} {
        set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [$layer getName]]
}

# Files a box under each row that it spans
proc add_low_shape {layer x0 y0 x1 y1} {
    global low_shapes row_height first_row_y
    set first [expr {max(0, ($y0 - $first_row_y) / $row_height)}]
    set last  [expr {($y1 - $first_row_y) / $row_height}]
    for {set r $first} {$r <= $last} {incr r} {
        lappend low_shapes($layer,$r) [list $x0 $y0 $x1 $y1]
    }
}

proc collect_low_shapes {block} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set layers [shape_layers 1 [$shape getTechVia] [$shape getVia] NULL]
            } else {
                set layers [shape_layers 0 NULL NULL [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {$layer in {M1 M2}} {
                    add_low_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    incr count
                }
            }
        }
    }
    # Supply rails and straps: a track under an M2 rail is no way in. M1
    # rails run along every row's edge, under every cell: only their M2
    # shapes bar a way in.
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set layers [shape_layers 1 [$sbox getTechVia] [$sbox getBlockVia] NULL]
                } else {
                    set layers [shape_layers 0 NULL NULL [$sbox getTechLayer]]
                }
                if {"M2" in $layers} {
                    add_low_shape M2 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                    incr count
                }
            }
        }
    }
    puts "M1 and M2 wire shapes read, supplies included: $count"
}

# Signal pins of a master: for each, its M1 boxes in the master's frame
# (a pin may be drawn as several boxes)
proc pin_boxes {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend pins $boxes
    }
    return $pins
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Whether one of a pin's boxes, placed at (x0, y0) in a row of the given
# orientation, has an M2 track free for a via
proc pin_is_reachable {boxes x0 y0 orient m2} {
    global site_width row_height
    foreach pin $boxes {
        lassign $pin px0 py0 px1 py1
        if {$orient eq "MX"} {
            set ay0 [expr {$y0 + $row_height - $py1}]
            set ay1 [expr {$y0 + $row_height - $py0}]
        } else {
            set ay0 [expr {$y0 + $py0}]
            set ay1 [expr {$y0 + $py1}]
        }
        foreach track [row_tracks $y0] {
            if {$track < $ay0 + 9 || $track > $ay1 - 9} {
                continue
            }
            set window [list [expr {$x0 + $px0 - $site_width}] [expr {$track - 26}] \
                [expr {$x0 + $px1 + $site_width}] [expr {$track + 26}]]
            set free 1
            foreach box $m2 {
                if {[overlaps $box $window]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return 1
            }
        }
    }
    return 0
}

# M2 shapes that a master draws itself (pins and obstructions), in its
# own frame. The flip-flop draws long M2 bars: where a wire of release 1.2
# crosses one, the router can only report a short, since that wire is
# held.
proc master_m2_boxes {master} {
    global master_m2
    set name [$master getName]
    if {![info exists master_m2($name)]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M2"} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set master_m2($name) $boxes
    }
    return $master_m2($name)
}

# Whether the master's own M2 shapes, placed at (x0, y0) in a row of the
# given orientation, keep their spacing from every M2 shape of release
# 1.2: 18 nm across the track (a wire on the next track is legal), and
# 36 nm along it (two spacings, for the end-of-line and corner rules)
proc own_m2_is_clear {master x0 y0 orient m2} {
    global row_height
    foreach own [master_m2_boxes $master] {
        lassign $own bx0 by0 bx1 by1
        if {$orient eq "MX"} {
            set ay0 [expr {$y0 + $row_height - $by1}]
            set ay1 [expr {$y0 + $row_height - $by0}]
        } else {
            set ay0 [expr {$y0 + $by0}]
            set ay1 [expr {$y0 + $by1}]
        }
        set keep [list [expr {$x0 + $bx0 - 36}] [expr {$ay0 - 17}] [expr {$x0 + $bx1 + 36}] [expr {$ay1 + 17}]]
        foreach box $m2 {
            if {[overlaps $box $keep]} {
                return 0
            }
        }
    }
    return 1
}

# Whether a cell of `master` at site `site` of row segment `index` has no
# M1 wire over it (nor within an M1 spacing of 18 nm), its own M2 shapes
# clear of release 1.2's, and, over each pin, an M2 track that is free for a via: no M2 shape on that track
# (within 26 nm of its centre line) from one site left of the pin to one
# site right of it.
proc spot_is_reachable {index site master} {
    global row_y row_x row_orient site_width row_height first_row_y low_shapes m2_tracks
    set x0 [expr {$row_x($index) + $site * $site_width}]
    set y0 $row_y($index)
    set cell [list [expr {$x0 - 18}] $y0 [expr {$x0 + [$master getWidth] + 18}] [expr {$y0 + $row_height}]]
    set r [expr {($y0 - $first_row_y) / $row_height}]
    if {[info exists low_shapes(M1,$r)]} {
        foreach box $low_shapes(M1,$r) {
            if {[overlaps $box $cell]} {
                return 0
            }
        }
    }
    set m2 [expr {[info exists low_shapes(M2,$r)] ? $low_shapes(M2,$r) : {}}]
    if {![own_m2_is_clear $master $x0 $y0 $row_orient($index) $m2]} {
        return 0
    }
    foreach pin [pin_boxes $master] {
        if {![pin_is_reachable $pin $x0 $y0 $row_orient($index) $m2]} {
            return 0
        }
    }
    return 1
}

# M2 track centre lines (y, dbu)
proc m2_track_lines {block} {
    set layer [[[$block getDataBase] getTech] findLayer M2]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "spares_place: no M2 track grid"
    }
    return [lsort -integer -unique [$grid getGridY]]
}
set m2_tracks [m2_track_lines $block]
puts "M2 tracks: [llength $m2_tracks]"

# The M2 tracks over the row whose bottom is y0, kept once found
proc row_tracks {y0} {
    global m2_tracks row_height tracks_of_row
    if {![info exists tracks_of_row($y0)]} {
        set tracks_of_row($y0) {}
        foreach track $m2_tracks {
            if {$track >= $y0 && $track <= $y0 + $row_height} {
                lappend tracks_of_row($y0) $track
            }
        }
    }
    return $tracks_of_row($y0)
}

set first_row_y [tcl::mathfunc::min {*}[lmap index [array names row_y] {set row_y($index)}]]
collect_low_shapes $block

# =============================================================================
# Spot search
# =============================================================================

# Free gaps of a row segment as {first last} site ranges, last excluded
proc free_gaps {index} {
    global row_sites row_used
    set gaps {}
    set cursor 0
    foreach used $row_used($index) {
        lassign $used first last
        if {$first > $cursor} {
            lappend gaps [list $cursor $first]
        }
        set cursor [expr {max($cursor, $last)}]
    }
    if {$cursor < $row_sites($index)} {
        lappend gaps [list $cursor $row_sites($index)]
    }
    return $gaps
}

# Nearest reachable spot for `master` (`width` sites) to point (px, py) in
# dbu, with spare_padding free sites each side, in rows whose centre lies within
# `reach`. Candidates go nearest first; each gap offers the 40 sites on
# either side of its site nearest the point. Returns {row site cost} or an empty list.
proc nearest_spot {master width px py reach} {
    global row_count row_y row_x row_sites site_width row_height spare_padding
    set candidates {}
    for {set index 0} {$index < $row_count} {incr index} {
        set centre_y [expr {$row_y($index) + $row_height / 2}]
        set dy [expr {abs($centre_y - $py)}]
        if {$dy > $reach} {
            continue
        }
        set want [expr {round(double($px - $row_x($index)) / $site_width - $width / 2.0)}]
        foreach gap [free_gaps $index] {
            lassign $gap first last
            set first_site [expr {$first + $spare_padding}]
            set last_site  [expr {$last - $spare_padding - $width}]
            if {$last_site < $first_site} {
                continue
            }
            set nearest [expr {min(max($want, $first_site), $last_site)}]
            set low  [expr {max($first_site, $nearest - 40)}]
            set high [expr {min($last_site, $nearest + 40)}]
            for {set site $low} {$site <= $high} {incr site} {
                set centre_x [expr {$row_x($index) + ($site + $width / 2.0) * $site_width}]
                set cost [expr {abs($centre_x - $px) + $dy}]
                if {$cost <= $reach} {
                    lappend candidates [list $index $site $cost]
                }
            }
        }
    }
    # Nearest first; equal costs by row and site, so that runs repeat
    foreach candidate [lsort -real -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]] {
        lassign $candidate index site cost
        if {[spot_is_reachable $index $site $master]} {
            return $candidate
        }
    }
    return {}
}

proc use_sites {index site width} {
    global row_used
    lappend row_used($index) [list $site [expr {$site + $width}]]
    set row_used($index) [lsort -integer -index 0 $row_used($index)]
}

# =============================================================================
# Groups
# =============================================================================

# Cells of a group, widest first so that they find room nearest the point;
# the ties last, nearest to what is left
proc group_cells {slots db site_width} {
    set cells {}
    foreach slot $slots {
        lassign $slot type count master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares_place: no master $master_name"
        }
        for {set n 1} {$n <= $count} {incr n} {
            set order [expr {[string match tie* $type] ? 0 : [$master getWidth]}]
            lappend cells [list $type $n $master [expr {[$master getWidth] / $site_width}] $order]
        }
    }
    return [lsort -integer -decreasing -index 4 $cells]
}

set cells_of_group [group_cells $slots $db $site_width]
set cell_handle [open $flow_dir/spare_cells.txt w]
puts $cell_handle "# generated by flow/eco_spares/place.tcl: spare, master, x, y (dbu), orientation, group point x, y (um), distance to it (um)"
set worst_distance 0.0
set placed 0

foreach group $groups {
    lassign $group id x_um y_um class origin
    set px [ord::microns_to_dbu $x_um]
    set py [ord::microns_to_dbu $y_um]
    set lo [odb::dbNet_create $block spare_g${id}_lo]
    set hi [odb::dbNet_create $block spare_g${id}_hi]
    foreach cell $cells_of_group {
        lassign $cell type n master width
        set spot {}
        foreach reach_um {3 6 12 24 40 80} {
            set spot [nearest_spot $master $width $px $py [ord::microns_to_dbu $reach_um]]
            if {$spot ne ""} {
                break
            }
        }
        if {$spot eq ""} {
            error "spares_place: no free spot within 80 um of group $id's point for $type"
        }
        lassign $spot index site cost
        use_sites $index $site $width
        set name spare_g${id}_${type}_${n}
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $row_orient($index)
        $inst setLocation [expr {$row_x($index) + $site * $site_width}] $row_y($index)
        $inst setPlacementStatus FIRM
        incr placed
        set distance [expr {$cost / 1000.0}]
        set worst_distance [expr {max($worst_distance, $distance)}]
        puts $cell_handle [join [list $name [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            $x_um $y_um [format %.3f $distance]] "\t"]

        # Ties: the tie cell's output drives its net; every input of a
        # spare goes to its type's tie
        switch -- $type {
            tielo { [$inst findITerm L] connect $lo }
            tiehi { [$inst findITerm H] connect $hi }
            default {
                set net [expr {[tie_of_type $type] eq "lo" ? $lo : $hi}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
            }
        }
    }
}
close $cell_handle
puts [format "Spares placed: %d cells in %d groups; farthest from its group's point %.3f um" \
    $placed [llength $groups] $worst_distance]

# On request (SPARES_FLOP_SPOTS names a file), every spot where a spare
# flip-flop could still stand, every second site: the evidence for how
# near a spare flop can come to each cell (scripts/spare_flop_reach.py).
proc write_flop_spots {file master} {
    global row_count row_x row_y row_height site_width spare_padding
    set width [expr {[$master getWidth] / $site_width}]
    set handle [open $file w]
    puts $handle "# generated by flow/eco_spares/place.tcl: centres (um) of free [$master getName] spots that pass the placement's checks"
    set count 0
    for {set index 0} {$index < $row_count} {incr index} {
        foreach gap [free_gaps $index] {
            lassign $gap first last
            for {set site [expr {$first + $spare_padding}]} {$site <= $last - $spare_padding - $width} {incr site 2} {
                if {[spot_is_reachable $index $site $master]} {
                    puts $handle [format "%.3f %.3f" \
                        [expr {($row_x($index) + ($site + $width / 2.0) * $site_width) / 1000.0}] \
                        [expr {($row_y($index) + $row_height / 2.0) / 1000.0}]]
                    incr count
                }
            }
        }
    }
    close $handle
    puts "Free flip-flop spots written: $count"
}
set flop_spots [spares_env SPARES_FLOP_SPOTS ""]
if {$flop_spots ne ""} {
    foreach slot $slots {
        if {[lindex $slot 0] eq "sdfh"} {
            write_flop_spots $flop_spots [$db findMaster [lindex $slot 2]]
        }
    }
}

global_connect
set faults [check_placement -verbose]
spares_check_base_cells $block $base_cells spares_place

spares_save_stage spares_place
spares_stage_time spares_place $start
