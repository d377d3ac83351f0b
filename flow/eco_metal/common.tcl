# =============================================================================
# common.tcl : settings and procedures of the metal-only revision stages
# =============================================================================

proc metal_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The revision's folder, the base release's final folder (only read) and
# the change list
set flow_dir      [metal_env METAL_FLOW_DIR build/eco/revision/flow]
set base_dir      [metal_env METAL_BASE_DIR build/eco/spares/flow]
set change_list   [metal_env METAL_CHANGE_LIST eco/revision/change_list.txt]
set metal_threads [metal_env METAL_THREADS 8]
set_thread_count $metal_threads

set report_dir $flow_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set sram_masters {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256}
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# New branches are routed on these layers only. The frozen layers start at
# V4, and M1 carries the cells' own pins.
set metal_bottom_layer M2
set metal_top_layer    M4

# =============================================================================
# Views and supplies
# =============================================================================

proc metal_read_lefs {} {
    global lef_dir sram_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $sram_masters {
        read_lef $lef_dir/$master.lef
    }
}

# The supply connections of the power-grid stage (flow/pdn.tcl), which a
# database read from a DEF lacks
proc metal_supply_rules {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
}

# =============================================================================
# Stage files
# =============================================================================

proc metal_save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc metal_stage_time {name start} {
    puts [format "%s: %d s wall" $name [expr {[clock seconds] - $start}]]
}

# Every instance, fill and taps included, with {master x y orientation}:
# a metal-only revision moves, resizes, adds and removes none
proc metal_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc metal_check_cells {block cells stage} {
    set faults {}
    dict for {name place} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name (gone)"
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne $place} {
            lappend faults "$name ($place -> $now)"
        }
    }
    set count [llength [$block getInsts]]
    if {$count != [dict size $cells]} {
        lappend faults "[expr {$count - [dict size $cells]}] cells added"
    }
    puts "$stage: $count cells checked against release 1.3, [llength $faults] changed"
    if {[llength $faults] > 0} {
        error "$stage: cells changed: [lrange $faults 0 4]"
    }
}

# Markers in a router report ('violation type:' lines). A missing report
# is an error, never a zero.
proc metal_count_markers {file} {
    if {![file exists $file]} {
        error "metal: no router report $file"
    }
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

# =============================================================================
# Change list
# =============================================================================

# Statements {net NAME} and {connect INSTANCE PIN NET}, in file order. Any
# other line fails.
proc metal_read_change_list {file} {
    set statements {}
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set hash [string first "#" $line]
        if {$hash >= 0} {
            set line [string range $line 0 [expr {$hash - 1}]]
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0} {
            continue
        }
        set kind [lindex $words 0]
        if {$kind eq "net" && [llength $words] == 2} {
            lappend statements [list net [lindex $words 1]]
        } elseif {$kind eq "connect" && [llength $words] == 4} {
            lappend statements [list connect {*}[lrange $words 1 3]]
        } else {
            close $handle
            error "metal: $file line $number is not a statement: $line"
        }
    }
    close $handle
    if {[llength $statements] == 0} {
        error "metal: $file holds no statement"
    }
    return $statements
}

# =============================================================================
# Cell lists
# =============================================================================

proc metal_write_cells {cells file} {
    set handle [open $file w]
    puts $handle "# generated by flow/eco_metal: instance, master, x, y (dbu), orientation"
    foreach name [lsort [dict keys $cells]] {
        puts $handle [join [list $name {*}[dict get $cells $name]] "\t"]
    }
    close $handle
}

proc metal_read_cells {file} {
    set cells [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line "\t"]
        dict set cells [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
    if {[dict size $cells] == 0} {
        error "metal: $file lists no cell"
    }
    return $cells
}

# The changed nets that the apply stage wrote, one a line
proc metal_read_changed_nets {file} {
    set names {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lappend names $line
    }
    close $handle
    if {[llength $names] == 0} {
        error "metal: $file lists no changed net"
    }
    return $names
}
