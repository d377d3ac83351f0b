# =============================================================================
# boundary_paths.tcl : worst port paths of each interface, one corner
# =============================================================================

# BOUNDARY_DB names the routed database, BOUNDARY_CORNER the corner (SS for
# setup, FF for hold) and BOUNDARY_FILE the report. The SDC is read as
# sign-off reads it in the functional mode, driving cell included.
set db_file $::env(BOUNDARY_DB)
set tag     $::env(BOUNDARY_CORNER)
set output  $::env(BOUNDARY_FILE)

switch $tag {
    SS      { set check max }
    FF      { set check min }
    default { error "boundary_paths: corner '$tag' is not SS or FF" }
}

set_thread_count 4
source scripts/routed_timing.tcl
read_corner_libraries $tag
time_routed_layout $db_file

# Interfaces: inputs are timed from the port, outputs to it.
set interfaces {
    "s_axis inputs"   from {s_axis_*}
    "m_axis outputs"  to   {m_axis_*}
    "ring inputs"     from {ring_in_*}
    "ring outputs"    to   {ring_out_*}
    "scan inputs"     from {scan_in*}
    "scan outputs"    to   {scan_out*}
}

set report [open $output w]
puts $report "# tenaya_npu boundary paths"
puts $report "# database $db_file"
puts $report "# corner $tag, path delay $check, mode func, wires extracted"
close $report

foreach {name side pattern} $interfaces {
    set ports [get_ports $pattern]
    set report [open $output a]
    puts $report "\n## interface $name: [llength $ports] ports"
    close $report
    if {[llength $ports] == 0} {
        error "boundary_paths: no ports $pattern"
    }
    report_checks -path_delay $check -$side $ports -digits 1 -no_line_splits >> $output
}
