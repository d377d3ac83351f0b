# =============================================================================
# timing_compare.tcl : one setup path under the flow's and sign-off's set-ups
# =============================================================================

# Times one endpoint of the routed layout at SS in the functional mode and
# prints the path with slews and loads, so that the flow's figure and
# sign-off's can be compared stage by stage. Environment:
#   COMPARE_DB        the routed database (final.odb)
#   COMPARE_ENDPOINT  the endpoint pin, e.g. a flop's D pin
#   COMPARE_CORNERS   "SS" (one corner, as sign-off loads) or "SS FF"
#                     (both, as the flow's stages load)
#   COMPARE_WIRES     "extract" (in-session extraction with -for_timing,
#                     as the flow does), "spef" (extraction with its
#                     couplings, written as SPEF and read back, as sign-off
#                     does), or the path of a SPEF file to read
#   COMPARE_FILE      the report to write
#   COMPARE_EXTRACTOR the extraction engine's version for
#                     set_extraction_version (optional; default main)
#   COMPARE_EXTRACT_ARGS further options of extract_parasitics (optional)
source scripts/routed_timing.tcl
proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_compare: $name is not set"
    }
    return $::env($name)
}

set db_file  [required_env COMPARE_DB]
set endpoint [required_env COMPARE_ENDPOINT]
set corners  [required_env COMPARE_CORNERS]
set wires    [required_env COMPARE_WIRES]
set out_file [required_env COMPARE_FILE]

# One corner reads the libraries plainly; two are read by the flow's own
# procedure (flow/corners.tcl), as the flow's stages read them.
proc read_compare_libraries {corners} {
    if {$corners eq "SS"} {
        read_corner_libraries SS
        return
    }
    if {$corners ne "SS FF"} {
        error "timing_compare: COMPARE_CORNERS must be 'SS' or 'SS FF'"
    }
    uplevel #0 {source flow/corners.tcl}
    read_corner_views
}

proc read_compare_wires {wires} {
    global platform_dir
    set rules $platform_dir/rcx_patterns.rules
    set options {}
    if {[info exists ::env(COMPARE_EXTRACT_ARGS)]} {
        set options $::env(COMPARE_EXTRACT_ARGS)
    }
    if {$wires eq "extract"} {
        extract_parasitics -ext_model_file $rules -for_timing {*}$options
        return
    }
    if {$wires eq "spef"} {
        set spef_file [file rootname $::env(COMPARE_FILE)].spef
        extract_parasitics -ext_model_file $rules {*}$options
        write_spef $spef_file
        read_spef $spef_file
        return
    }
    if {![file exists $wires]} {
        error "timing_compare: no SPEF $wires"
    }
    read_spef $wires
}

read_compare_libraries $corners
set_thread_count 4
read_routed_layout $db_file
if {[info exists ::env(COMPARE_EXTRACTOR)] && $::env(COMPARE_EXTRACTOR) ne ""} {
    set_extraction_version $::env(COMPARE_EXTRACTOR)
}
read_compare_wires $wires
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/tenaya_npu.sdc

set pins [get_pins -quiet $endpoint]
if {[llength $pins] != 1} {
    error "timing_compare: endpoint '$endpoint' names [llength $pins] pins"
}
set args [list -to $pins -path_delay max -fields {slew cap fanout} -digits 1 -format full_clock_expanded]
if {$corners ne "SS"} {
    lappend args -corner slow
}
report_checks {*}$args > $out_file
puts "timing_compare: wrote $out_file"
