# =============================================================================
# power_straps.tcl : supply straps on one layer, read from the database
# =============================================================================

# STRAPS_DB names the database, STRAPS_FILE the report and STRAPS_LAYER the
# layer (M9 by default, where the chip connects to the block).
set db_file $::env(STRAPS_DB)
set output  $::env(STRAPS_FILE)
set layer   [expr {[info exists ::env(STRAPS_LAYER)] ? $::env(STRAPS_LAYER) : "M9"}]

set_thread_count 4
if {![file exists $db_file]} {
    error "power_straps: no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Shapes of the supply nets' special wires on the layer, vias left out
proc supply_straps {net layer} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lappend straps [list [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return [lsort -real -index 0 $straps]
}

set report [open $output w]
puts $report "# supply straps of $db_file on $layer, in um"
puts $report [format "%-4s %10s %10s %10s %10s %8s" net x_min y_min x_max y_max width]
set total 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach strap [supply_straps $net $layer] {
        lassign $strap x0 y0 x1 y1
        puts $report [format "%-4s %10.3f %10.3f %10.3f %10.3f %8.3f" \
            [$net getName] $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
        incr total
    }
}
close $report
if {$total == 0} {
    error "power_straps: no supply strap on $layer in $db_file"
}
puts "power_straps: $total straps on $layer written to $output"
