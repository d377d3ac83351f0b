# =============================================================================
# port_paths.tcl : register-file port paths on the routed layout
# =============================================================================

# One corner a run. PORT_PATHS_DB names the routed database,
# PORT_PATHS_CORNER the corner (SS for setup, FF for hold) and
# PORT_PATHS_FILE the report that scripts/port_report.py reads.
set db_file $::env(PORT_PATHS_DB)
set tag     $::env(PORT_PATHS_CORNER)
set output  $::env(PORT_PATHS_FILE)

switch $tag {
    SS      { set check max }
    FF      { set check min }
    default { error "port_paths: corner '$tag' is not SS or FF" }
}

set_thread_count 4
source scripts/routed_timing.tcl
read_corner_libraries $tag
time_routed_layout $db_file

# =============================================================================
# Ports
# =============================================================================

# Read port L: the one-hot select flops of u_orf.g_port[L] (the address)
# to the operand flops of g_lane[L]. Write ports: the window rows that take
# new data (top and middle from the line buffers, the new row from the
# input store or staging) and the staging registers.
set write_ports {
    "write top"    {^u_orf\.window_\w+\[2\]\[}
    "write middle" {^u_orf\.window_\w+\[5\]\[}
    "write new"    {^u_orf\.(window_\w+\[8\]\[|staged_)}
}

proc lane_indices {} {
    set lanes {}
    foreach cell [registers_matching {^(g_lane\[\d+\]\.u_lane\.in_operand|u_orf\.g_port\[\d+\]\.)}] {
        regexp {\[(\d+)\]} [get_full_name $cell] -> lane
        lappend lanes $lane
    }
    return [lsort -integer -unique $lanes]
}

# One section a port: its head line, then the worst path of each path
# group, or a line saying why there is none.
proc report_port {name from to} {
    global output check
    if {$from eq "all"} {
        set starts "any start"
    } else {
        set starts "[llength $from] start registers"
    }
    set report [open $output a]
    puts $report "\n## port $name: $starts, [llength $to] end pins"
    close $report
    if {[llength $to] == 0 || ($from ne "all" && [llength $from] == 0)} {
        set report [open $output a]
        puts $report "No registers found."
        close $report
        return
    }
    if {$from eq "all"} {
        report_checks -path_delay $check -to $to -digits 1 -no_line_splits >> $output
    } else {
        report_checks -path_delay $check -from $from -to $to -digits 1 -no_line_splits >> $output
    }
}

# =============================================================================
# Report
# =============================================================================

set period [get_property [get_clocks clk] period]
set report [open $output w]
puts $report "# tenaya_npu register-file port paths"
puts $report "# database $db_file"
puts $report "# corner $tag, path delay $check, mode func, wires extracted"
puts $report "# clock clk period $period"
close $report

foreach lane [lane_indices] {
    set from [registers_matching "^u_orf\\.g_port\\\[$lane\\\]\\.g_entry\\\[\\d+\\\]\\.g_used\\.select_"]
    set to [data_pins [registers_matching "^g_lane\\\[$lane\\\]\\.u_lane\\.in_operand\\\["]]
    report_port "read $lane" $from $to
}

foreach {name pattern} $write_ports {
    report_port $name all [data_pins [registers_matching $pattern]]
}
