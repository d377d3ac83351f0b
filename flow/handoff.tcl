# =============================================================================
# handoff.tcl : abstract, timing views, netlist, parasitics and constraints
# =============================================================================

# One corner or one mode a run. With several corners loaded, the fast view
# would take the slow clock-to-output and hide hold misses at the chip's
# level. HANDOFF_FROM names the folder of the final layout, HANDOFF_DIR the
# folder of the views. HANDOFF_CORNER (slow or fast) writes that corner's
# timing view and parasitics, and at slow the abstract and the netlist.
# HANDOFF_MODE (func or shift) writes that mode's constraints.
source scripts/routed_timing.tcl
set_thread_count 4

set from_dir $::env(HANDOFF_FROM)
set out_dir  $::env(HANDOFF_DIR)
set db_file  $from_dir/final.odb
set rules    $platform_dir/rcx_patterns.rules
file mkdir $out_dir

# =============================================================================
# Corner: timing view, parasitics, abstract and netlist
# =============================================================================

# The timing view is written from the SDC without set_driving_cell, which
# it leaves out when ::timing_view is set: write_timing_model would count
# the driver into every arc. The wires are extracted twice: with their
# couplings for the SPEF, which the timer does not see, then for the
# timer. Both go before the SDC, so that the mean clock arrival that picks
# the port delays' reference register sees the extracted tree.
proc write_corner_views {corner} {
    global out_dir rules db_file
    switch $corner {
        slow    { set tag SS }
        fast    { set tag FF }
        default { error "handoff: unknown corner '$corner'" }
    }
    set suffix [string tolower $tag]

    read_corner_libraries $tag
    read_routed_layout $db_file
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/tenaya_npu_$suffix.spef
    extract_parasitics -ext_model_file $rules -for_timing

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set ::timing_view 1
    read_sdc constraints/tenaya_npu.sdc

    write_timing_model -library_name tenaya_npu_$suffix $out_dir/tenaya_npu_$suffix.lib

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/tenaya_npu.lef
        # Taps and fill carry no logic; the chip's timing and equivalence
        # take the netlist without them.
        write_verilog -remove_cells {
            TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
        } $out_dir/tenaya_npu.v
    }
}

# =============================================================================
# Mode: constraints
# =============================================================================

# The SDC as the timer read it in one mode, with the driving cell, at SS.
# The port delays name the reference register that the layout's clock tree
# gave, so they belong to this layout.
proc write_mode_constraints {mode} {
    global out_dir rules db_file
    if {$mode ni {func shift}} {
        error "handoff: unknown mode '$mode'"
    }
    read_corner_libraries SS
    read_routed_layout $db_file
    extract_parasitics -ext_model_file $rules -for_timing

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc constraints/tenaya_npu.sdc
    write_sdc $out_dir/tenaya_npu_$mode.sdc
}

# =============================================================================
# Run
# =============================================================================

set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set mode   [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
if {($corner eq "") == ($mode eq "")} {
    error "handoff: set HANDOFF_CORNER or HANDOFF_MODE, not both"
}
if {$corner ne ""} {
    write_corner_views $corner
} else {
    write_mode_constraints $mode
}
