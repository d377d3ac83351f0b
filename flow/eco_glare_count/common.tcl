# =============================================================================
# common.tcl : shared procedures of the ECO's stages eco_scan to eco_final
# =============================================================================

# Sourced after flow/common.tcl and flow/corners.tcl. FLOW_DIR names the
# ECO's stage folder (build/eco/glare_count/flow); ECO_BASE_DIR names
# release 1.1's final database (build/flow), which is only read.
#
# ECO_THREADS sets the thread count (default 8). flow/corners.tcl sets 6,
# so it is set again here. Where two layout runs share the machine's 15
# cores, each takes ECO_THREADS=6.

if {[info exists ::env(ECO_BASE_DIR)] && $::env(ECO_BASE_DIR) ne ""} {
    set eco_base_dir $::env(ECO_BASE_DIR)
} else {
    set eco_base_dir build/flow
}
if {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne ""} {
    set eco_threads $::env(ECO_THREADS)
} else {
    set eco_threads 8
}
set_thread_count $eco_threads

set report_dir $flow_dir/reports
file mkdir $report_dir

# Release 1.1's chains and cells, as flow/eco_glare_count/base.tcl wrote them
set eco_base_chains $flow_dir/eco_scan.chains_1.1.tsv
set eco_base_cells  $flow_dir/eco_scan.cells_1.1.txt
set eco_base_nets   $flow_dir/eco_route.nets_1.1.tsv

# =============================================================================
# Stage hand-over
# =============================================================================

# A stage of the ECO reads the previous one's database with both corners,
# as release 1.1's ECO stage does, with the tree built.
proc eco_load_stage {name} {
    global flow_dir
    set file $flow_dir/$name.odb
    if {![file exists $file]} {
        error "eco: no database $file"
    }
    set ::clock_tree_built 1
    load_corner_stage $name
    set ::block [ord::get_db_block]
    return $::block
}

# Wall time of a stage, printed at its end
proc eco_stage_time {name start} {
    set seconds [expr {[clock seconds] - $start}]
    puts [format "%s: %d s wall" $name $seconds]
}

# =============================================================================
# Release 1.1's cells
# =============================================================================

# Every instance of release 1.1's final database, fill aside, by name:
# {master x y orientation}
proc eco_read_base_cells {} {
    global eco_base_cells
    if {![file exists $eco_base_cells]} {
        error "eco: no list of release 1.1's cells $eco_base_cells"
    }
    set handle [open $eco_base_cells]
    set names [dict create]
    while {[gets $handle line] >= 0} {
        if {$line ne "" && ![string match #* $line]} {
            set fields [split $line "\t"]
            dict set names [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $handle
    if {[dict size $names] == 0} {
        error "eco: $eco_base_cells lists no cell"
    }
    return $names
}

proc eco_is_filler {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

# =============================================================================
# Placement lock
# =============================================================================

# Every cell that release 1.1 has is locked, so that legalizing moves only
# the ECO's new cells. Returns the statuses to restore, by instance.
proc eco_lock_start_cells {base_cells} {
    set saved [dict create]
    set locked 0
    foreach inst [$::block getInsts] {
        if {![dict exists $base_cells [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        dict set saved [$inst getName] $status
        if {$status ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
        }
        incr locked
    }
    puts "Start cells locked: $locked"
    return $saved
}

proc eco_restore_placement_status {saved} {
    dict for {name status} $saved {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
            $inst setPlacementStatus $status
        }
    }
}

# Fails if a cell of release 1.1 has moved or gone: each must stand where
# release 1.1's final database has it. Returns the count of start cells
# whose master differs (resized in place).
proc eco_check_start_cells {base_cells stage} {
    set moved {}
    set gone {}
    set resized 0
    dict for {name place} $base_cells {
        lassign $place master x y orient
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            lappend gone $name
            continue
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
    }
    puts "$stage: start cells against release 1.1: [llength $moved] moved, [llength $gone] gone, $resized resized"
    if {[llength $moved] > 0} {
        error "$stage: [llength $moved] start cells moved, such as [lrange $moved 0 4]"
    }
    return [list $gone $resized]
}

# =============================================================================
# Clock network
# =============================================================================

# Cells of the clock trees: tree buffers, the SRAM clock buffers and the
# clock gates, with the nets on their pins and every net that reaches a
# flop's clock pin. Repair may not touch them.
proc eco_clock_network {} {
    set cells {}
    set nets [dict create]
    foreach inst [$::block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]
            || [string match ICG* $master]} {
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isSpecial]
                    && [[$iterm getMTerm] getName] ni {ENA SE}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set net [$clock_pin getNet]
            dict set nets [$net getName] $net
        }
    }
    foreach port {clk ring_clk} {
        set net [$::block findNet $port]
        if {$net ne "NULL"} {
            dict set nets $port $net
        }
    }
    return [list $cells [dict values $nets]]
}

proc eco_keep_clock_network {} {
    lassign [eco_clock_network] cells nets
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "Clock network kept: [llength $cells] cells, [llength $nets] nets"
}

proc eco_release_clock_network {} {
    lassign [eco_clock_network] cells nets
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# A signature of the clock network (cells, masters, places, and each
# net's pins) to prove that repair left it as it was
proc eco_clock_signature {} {
    lassign [eco_clock_network] cells nets
    set lines {}
    foreach inst $cells {
        lappend lines "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend lines "net [$net getName] [lsort $pins]"
    }
    return [lsort $lines]
}

# =============================================================================
# Global route overflow
# =============================================================================

# Markers of the category "Global route" (and its subcategories), as
# {kind xmin ymin xmax ymax comment} -> count. The comment holds the gcell
# edge's capacity and usage.
proc eco_congestion_markers {} {
    set markers [dict create]
    set category [$::block findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return $markers
    }
    set groups [list $category {*}[$category getMarkerCategories]]
    foreach group $groups {
        foreach marker [$group getMarkers] {
            set box [$marker getBBox]
            set key [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$marker getComment]]
            dict incr markers $key
        }
    }
    return $markers
}

# Markers that the second set adds to the first: {added over_capacity}
proc eco_new_overflow {before after} {
    set added 0
    set over 0
    dict for {key count} $after {
        set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
        if {$count <= $old} {
            continue
        }
        incr added [expr {$count - $old}]
        if {[regexp {capacity:(\d+) usage:(\d+)} [lindex $key 5] -> capacity usage] && $usage > $capacity} {
            incr over [expr {$count - $old}]
        }
    }
    return [list $added $over]
}

# Violations that a detailed route left in its report file
proc eco_drc_count {file} {
    if {![file exists $file]} {
        error "eco: the router wrote no report $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "eco: the router's report $file holds text but no violation that can be read"
    }
    return $count
}

# =============================================================================
# Net pins
# =============================================================================

# A net's pins as one sorted text: instance/pin of each cell pin and
# port:name of each port, supply pins aside
proc net_pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isSpecial]} {
            continue
        }
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [join [lsort $pins] " "]
}

# Release 1.1's pins of each net, by net name
proc eco_read_base_nets {} {
    global eco_base_nets
    if {![file exists $eco_base_nets]} {
        error "eco: no list of release 1.1's nets $eco_base_nets"
    }
    set handle [open $eco_base_nets]
    set nets [dict create]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        set tab [string first "\t" $line]
        dict set nets [string range $line 0 [expr {$tab - 1}]] [string range $line [expr {$tab + 1}] end]
    }
    close $handle
    return $nets
}
