# =============================================================================
# eco_common.tcl : databases, names and placement targets of the ECO glare_count
# =============================================================================

# Sourced after flow/common.tcl. The ECO reads release 1.1's final
# database and writes its own stages into a folder of its own; build/flow
# is only read.
#   ECO_START_DIR  folder of release 1.1's final.odb (default build/flow)
#   ECO_FLOW_DIR   folder of the ECO's stages (default build/eco/glare_count/flow)
#   ECO_DIR        folder of the ECO's lists (default build/eco/glare_count)

proc eco_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set eco_start_dir [eco_env ECO_START_DIR build/flow]
set eco_flow_dir  [eco_env ECO_FLOW_DIR build/eco/glare_count/flow]
set eco_dir       [eco_env ECO_DIR build/eco/glare_count]
file mkdir $eco_flow_dir

# Every cell that the ECO adds takes this prefix, but the new registers,
# which keep their synthesized names (equivalence and sign-off match
# registers by name). The patch stage lists all of them in
# eco_patch_cells.txt.
set eco_prefix eco_glare_

# A database as load_stage reads one, from any folder. The tree is built,
# so the SDC propagates the clocks.
proc eco_load {path} {
    set ::clock_tree_built 1
    read_views
    read_db $path
    read_constraints
    set_flow_dont_use
    set_layers
    keep_reset_bypass
}

proc eco_save {name} {
    global eco_flow_dir
    write_db  $eco_flow_dir/$name.odb
    write_def $eco_flow_dir/$name.def
}

# A file's lines without comments and blank lines
proc eco_read_lines {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend lines $line
    }
    close $handle
    return $lines
}

proc eco_write_lines {path header lines} {
    set handle [open $path w]
    foreach line $header {
        puts $handle "# $line"
    }
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# Names of the cells that the patch added (first field of each line)
# A register's name as the database stores it: read from an escaped
# Verilog identifier, its brackets are escaped (u_mask.k_previous\[0\]...).
# The patch stage gives its new registers this form before it saves, and
# the lists keep the plain names.
proc eco_db_name {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# The new cells of the patch stage, by their names in the database
proc eco_new_cell_names {} {
    global eco_flow_dir
    set names {}
    foreach line [eco_read_lines $eco_flow_dir/eco_patch_cells.txt] {
        lappend names [eco_db_name [lindex [split $line "\t"] 0]]
    }
    return $names
}

# =============================================================================
# Placement targets
# =============================================================================

# Clock and scan-enable nets reach thousands of pins across the die and say
# nothing of where a cell belongs; a placement target counts only signal nets.
proc eco_is_signal_net {net} {
    set type [$net getSigType]
    if {$type ne "SIGNAL"} {
        return 0
    }
    set name [$net getName]
    if {[string match clknet* $name] || $name in {clk ring_clk scan_en}} {
        return 0
    }
    return 1
}

proc eco_centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The points that pull a new cell: on each of its signal nets, the new
# cells' present targets and the placed start cells' centres. On a net
# that the start database already had (a boundary net, often of high
# fanout), only its driver pulls: the new cell hangs on that driver.
proc eco_pull_points {inst is_new targets} {
    set points {}
    # A new clock gate sits beside its registers, as the placement stage
    # puts every gate (flow/place.tcl): only its gated clock's sinks pull.
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [dict exists $targets $name]} {
                lappend points [dict get $targets $name]
            }
        }
        return $points
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || ![eco_is_signal_net $net]} {
            continue
        }
        set new_net [string match ${::eco_prefix}* [$net getName]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            set name [$other_inst getName]
            if {[dict exists $is_new $name]} {
                if {[dict exists $targets $name]} {
                    lappend points [dict get $targets $name]
                }
            } elseif {$new_net || [$other isOutputSignal]} {
                lappend points [eco_centre_of $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# Target of each new cell: the centre of the pins it connects to, found
# in rounds so that cells tied only to other new cells settle between
# the start cells that their neighbours reach. Returns {name {x y}}.
proc eco_targets {new_insts {rounds 20}} {
    set is_new [dict create]
    foreach inst $new_insts {
        dict set is_new [$inst getName] 1
    }
    set targets [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set moved 0
        foreach inst $new_insts {
            set points [eco_pull_points $inst $is_new $targets]
            if {[llength $points] == 0} {
                continue
            }
            set sx 0
            set sy 0
            foreach point $points {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            set target [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
            set name [$inst getName]
            if {![dict exists $targets $name]} {
                set moved [expr {$moved + 1000000}]
            } else {
                lassign [dict get $targets $name] ox oy
                set moved [expr {max($moved, abs($ox - [lindex $target 0]) + abs($oy - [lindex $target 1]))}]
            }
            dict set targets $name $target
        }
        # Settled when no target moves by more than 0.1 um
        if {$moved < 100} {
            break
        }
    }
    foreach inst $new_insts {
        if {![dict exists $targets [$inst getName]]} {
            error "eco_targets: [$inst getName] connects to nothing placed"
        }
    }
    return $targets
}
