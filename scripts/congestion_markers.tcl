# =============================================================================
# congestion_markers.tcl : global-route congestion kept in a routed database
# =============================================================================

# The global router stores the congested gcell edges of its last full route
# as markers of the category "Global route", and write_db keeps them. An
# incremental route, as in the ECO stage, stores none and leaves the earlier
# ones. CONGESTION_DB names the database and CONGESTION_FILE the report,
# which has the form of the router's congestion file under a head line.
set db_file $::env(CONGESTION_DB)
set output  $::env(CONGESTION_FILE)

set_thread_count 4
if {![file exists $db_file]} {
    error "congestion_markers: no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A database that was never routed globally has no such category. One
# routed without any congested edge may have none either; both fail here,
# since the two cannot be told apart.
set category [$block findMarkerCategory "Global route"]
if {$category eq "NULL"} {
    error "congestion_markers: $db_file has no marker category 'Global route'"
}

# =============================================================================
# Markers
# =============================================================================

proc source_names {marker} {
    set names {}
    foreach object [$marker getSources] {
        if {[string match *dbNet $object]} {
            lappend names "net:[$object getName]"
        } elseif {[string match *dbInst $object]} {
            lappend names "inst:[$object getName]"
        }
    }
    return [lsort $names]
}

proc microns {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc write_marker {report type marker} {
    set box [$marker getBBox]
    puts $report "violation type: $type"
    puts $report "\tsrcs: [join [source_names $marker] { }]"
    puts $report "\tcomment: [$marker getComment]"
    puts $report [format "\tbbox = (%s, %s) - (%s, %s) on Layer -" \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set report [open $output w]
puts $report "# global route congestion of $db_file, from its marker category 'Global route'"
set count 0
foreach marker [$category getMarkers] {
    write_marker $report [$category getName] $marker
    incr count
}
foreach type [$category getMarkerCategories] {
    foreach marker [$type getMarkers] {
        write_marker $report [$type getName] $marker
        incr count
    }
}
close $report
puts "congestion_markers: $count markers written to $output"
