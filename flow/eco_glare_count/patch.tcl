# =============================================================================
# patch.tcl : ECO glare_count, stage eco_patch
# =============================================================================
#
# Reads release 1.1's final database and adds the ECO's logic to it:
#   1. the cone cells and new registers of the patch commands that
#      flow/eco_glare_count/cones.py wrote from the ECO's synthesis;
#   2. each new register as its scan twin, SE on scan_en;
#   3. each changed register's D pin onto its new cone;
#   4. the gates that no longer drive anything, removed;
#   5. each new register's clock onto an ungated clock leaf near it.
# Inputs (environment): ECO_PATCH_COMMANDS, the patch commands; ECO_START_DIR,
# ECO_FLOW_DIR and ECO_DIR as in eco_common.tcl.
# Writes eco_patch.odb and .def, eco_patch_cells.txt (every added cell),
# eco_patch_nets.txt (nets created and nets whose pins changed), and in
# ECO_DIR removed_cells.txt and clock_sinks.txt.

source flow/common.tcl
source flow/eco_glare_count/eco_common.tcl

eco_load $eco_start_dir/final.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set patch_commands [eco_env ECO_PATCH_COMMANDS $eco_flow_dir/eco_patch_commands.tcl]

# =============================================================================
# Patch commands
# =============================================================================

# The commands only record; the stage builds from the records below.
set new_registers {}
set new_gates {}
set cone_cells {}
set new_nets {}
set boundaries [dict create]
set connections {}
set redirects {}

proc eco_register {name master clock gate} {
    lappend ::new_registers [list $name $master $clock $gate]
}
proc eco_gate {name master clock} {
    lappend ::new_gates [list $name $master $clock]
}
proc eco_cell {name master} {
    lappend ::cone_cells [list $name $master]
}
proc eco_net {name} {
    lappend ::new_nets $name
}
proc eco_boundary {name kind inst pin} {
    dict set ::boundaries $name [list $kind $inst $pin]
}
proc eco_connect {inst pin net} {
    lappend ::connections [list $inst $pin $net]
}
proc eco_redirect {inst pin net} {
    lappend ::redirects [list $inst $pin $net]
}

set handle [open $patch_commands]
set first [gets $handle]
close $handle
if {![string match "*generated-by: flow/eco_glare_count/cones.py*" $first]} {
    error "eco_patch: $patch_commands was not written by cones.py"
}
source $patch_commands
puts "Patch commands: [llength $new_registers] new registers, [llength $new_gates] new clock gates, [llength $cone_cells] cone cells,\
      [llength $new_nets] new nets, [dict size $boundaries] boundary nets, [llength $redirects] changed registers"

# =============================================================================
# Boundary nets
# =============================================================================

# A boundary signal is taken at its driver's net: the net on the register's,
# macro's or kit cell's output pin, or the port's net. Repair may have put
# buffers after that pin; the new cone hangs on the driver's own net, ahead
# of them, so that it sees the signal that synthesis saw.
set net_of [dict create]
set boundary_report {}
dict for {name where} $boundaries {
    lassign $where kind inst_name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "eco_patch: no port $pin"
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco_patch: boundary cell $inst_name is not in the start database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            error "eco_patch: $inst_name has no output $pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            # An output that nothing read in release 1.1
            set net [odb::dbNet_create $block ${eco_prefix}net_[$inst getId]_$pin]
            $iterm connect $net
            lappend new_nets [$net getName]
        }
    }
    dict set net_of $name $net
}

# =============================================================================
# New cells and nets
# =============================================================================

# Scan twin of a flop, as flow/scan_swap.tcl maps it
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return ""
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

set added_cells {}
# A clock gate that synthesis inferred for new registers alone is kept.
# The clock tree stage sizes every gate to ICGx4_ASAP7_75t_SL (flow/cts.tcl);
# the new gate takes that size at once.
set gate_master_name ICGx4_ASAP7_75t_SL
foreach entry $new_gates {
    lassign $entry name master clock
    if {![string match ICG* $master] || [$block findInst $name] ne "NULL"} {
        error "eco_patch: clock gate $name ($master) cannot be added"
    }
    odb::dbInst_create $block [$db findMaster $gate_master_name] $name
    lappend added_cells [list $name $gate_master_name clock $clock]
}

foreach entry $new_registers {
    lassign $entry name master clock gate
    if {[$block findInst $name] ne "NULL"} {
        error "eco_patch: register $name is already in the start database"
    }
    set twin_name [scan_twin $master]
    if {$twin_name eq ""} {
        error "eco_patch: $name ($master) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    lappend added_cells [list $name $twin_name flop $clock]
}

# =============================================================================
# Cone cells, or start cells that already compute them
# =============================================================================

# A cone cell whose inputs are all start nets may already exist in the
# start database: a cell of the same function (master without drive and
# Vt) with each input pin on the same signal. Such a cell is reused and
# its output net stands for the cone cell's; the most common case is the
# inverter that synthesis puts after a register's QN. A start net carries
# the same signal on the nets that buffers and delay cells drive from it
# (repair's buffers), so those count as the same signal.
proc eco_function_class {master_name} {
    regsub {x\d*p?\d*f?_ASAP7_75t_\w+$} $master_name {} class
    return $class
}

proc eco_same_signal_nets {net} {
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
                dict set seen [$output getName] 1
                lappend nets $output
            }
        }
    }
    return $nets
}

# inputs and outputs: {pin dbNet ...} and {pin patch_net ...}
proc eco_existing_equivalent {master_name inputs outputs} {
    set class [eco_function_class $master_name]
    set classes [dict create]
    foreach {pin net} $inputs {
        set names [dict create]
        foreach same [eco_same_signal_nets $net] {
            dict set names [$same getName] 1
        }
        dict set classes $pin $names
    }
    lassign $inputs first_pin first_net
    foreach net [eco_same_signal_nets $first_net] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne $first_pin} {
                continue
            }
            set candidate [$iterm getInst]
            if {[string match ${::eco_prefix}* [$candidate getName]] ||
                [eco_function_class [[$candidate getMaster] getName]] ne $class} {
                continue
            }
            set fits 1
            foreach {pin net} $inputs {
                set candidate_net [[$candidate findITerm $pin] getNet]
                if {$candidate_net eq "NULL" || ![dict exists [dict get $classes $pin] [$candidate_net getName]]} {
                    set fits 0
                    break
                }
            }
            foreach {pin patch_net} $outputs {
                set output [$candidate findITerm $pin]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    set fits 0
                }
            }
            if {$fits} {
                return $candidate
            }
        }
    }
    return ""
}

set cell_pins [dict create]
foreach entry $connections {
    lassign $entry inst_name pin net_name
    dict lappend cell_pins $inst_name [list $pin $net_name]
}

set start_signal [dict create]
foreach name [dict keys $boundaries] {
    dict set start_signal $name 1
}
set reused {}
foreach entry $cone_cells {
    lassign $entry name master
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "eco_patch: no master $master"
    }
    set inputs {}
    set outputs {}
    set all_start 1
    foreach pin_net [dict get $cell_pins $name] {
        lassign $pin_net pin net_name
        if {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
            lappend outputs $pin $net_name
        } elseif {[dict exists $start_signal $net_name]} {
            lappend inputs $pin [dict get $net_of $net_name]
        } else {
            set all_start 0
        }
    }
    if {$all_start && [llength $inputs] > 0} {
        set match [eco_existing_equivalent $master $inputs $outputs]
        if {$match ne ""} {
            foreach {pin net_name} $outputs {
                dict set net_of $net_name [[$match findITerm $pin] getNet]
                dict set start_signal $net_name 1
            }
            lappend reused [format "%s\t%s\t%s\t%s" $name $master [$match getName] [[$match getMaster] getName]]
            continue
        }
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco_patch: $name is already in the start database"
    }
    odb::dbInst_create $block $master_object $name
    lappend added_cells [list $name $master logic -]
}
puts "Cone cells reused from the start database: [llength $reused]"

# Nets of the patch that no start net stands for
set used_new_nets {}
foreach name $new_nets {
    if {![dict exists $net_of $name]} {
        dict set net_of $name [odb::dbNet_create $block $name]
        lappend used_new_nets $name
    }
}
set new_nets $used_new_nets
foreach entry $new_gates {
    foreach entry_connection $connections {
        lassign $entry_connection inst_name pin net_name
        if {$inst_name eq [lindex $entry 0] && $pin eq "GCLK"} {
            [dict get $net_of $net_name] setSigType CLOCK
        }
    }
}

set reused_cells [dict create]
foreach line $reused {
    dict set reused_cells [lindex [split $line "\t"] 0] 1
}
foreach entry $connections {
    lassign $entry inst_name pin net_name
    if {[dict exists $reused_cells $inst_name]} {
        continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: $inst_name has no pin $pin"
    }
    $iterm connect [dict get $net_of $net_name]
}

# =============================================================================
# Changed registers
# =============================================================================

set changed_nets {}
set old_d_nets {}
foreach entry $redirects {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_patch: changed register $inst_name is not in the start database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_of $net_name]
    lappend old_d_nets [list [$old_net getName] $inst_name]
    lappend changed_nets [$old_net getName]
}

# =============================================================================
# Dead gates
# =============================================================================

# Starting from the old D nets, a cell goes when none of its outputs has a
# load or a port. Its input nets are then looked at in turn. Registers,
# macros, clock gates, clock-tree cells and cells held by dont_touch never
# go. Each removal is listed with the register whose old cone it belonged to.
proc eco_net_is_dead {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

proc eco_removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name] || [string match ICG* [$master getName]]} {
        return 0
    }
    return 1
}

set removed {}
set queue $old_d_nets
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net_name owner
    set queue [lrange $queue 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![eco_net_is_dead $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        lappend changed_nets "[$net getName] (removed)"
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![eco_removable $inst]} {
        continue
    }
    set all_dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![eco_net_is_dead [$iterm getNet]]} {
            set all_dead 0
        }
    }
    if {!$all_dead} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set master_name [[$inst getMaster] getName]
    set cell_name [$inst getName]
    set output_nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend output_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach output $output_nets {
        lappend changed_nets "[$output getName] (removed)"
        odb::dbNet_destroy $output
    }
    regsub {\$_.*$} $owner {} owner_name
    lappend removed [format "%s\t%s\told read logic of %s: no load after the patch" $cell_name $master_name $owner_name]
    foreach input $inputs {
        lappend changed_nets [$input getName]
        lappend queue [list [$input getName] $owner]
    }
}
puts "Dead gates removed: [llength $removed]"

# =============================================================================
# Placement targets
# =============================================================================

set new_insts {}
foreach entry $added_cells {
    lappend new_insts [$block findInst [lindex $entry 0]]
}
set targets [eco_targets $new_insts]

# =============================================================================
# Scan enable
# =============================================================================

# scan_en reaches the flops through the buffer and inverter tree that
# repair built. Each new flop's SE joins the SE net of the nearest start
# flop, a leaf of that tree, after a check that the leaf carries scan_en
# itself (an even number of inverters back to the port). SI stays open
# until the scan stage stitches the chains.
proc eco_scan_enable_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {$inversions % 2 == 0} {
                return [$bterm getName]
            }
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${eco_prefix}* [$inst getName]]} {
        set se [$inst findITerm SE]
        if {[$se getNet] ne "NULL"} {
            lappend scan_flops [list $inst {*}[eco_centre_of $inst]]
        }
    }
}

proc eco_nearest_scan_enable {x y new_names} {
    set best ""
    set best_distance -1
    foreach entry $::scan_flops {
        lassign $entry inst fx fy
        if {[dict exists $new_names [$inst getName]]} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm SE] getNet]
}

set new_register_names [dict create]
foreach entry [concat $new_registers $new_gates] {
    dict set new_register_names [lindex $entry 0] 1
}
# The new clock gates' test enable takes scan_en too, as flow/scan_swap.tcl
# ties it on the inferred gates.
foreach entry [concat $new_registers $new_gates] {
    set name [lindex $entry 0]
    lassign [dict get $targets $name] x y
    set net [eco_nearest_scan_enable $x $y $new_register_names]
    if {[eco_scan_enable_port $net] ne "scan_en"} {
        error "eco_patch: SE net [$net getName] near $name does not come from scan_en"
    }
    [[$block findInst $name] findITerm SE] connect $net
    lappend changed_nets [$net getName]
}

# =============================================================================
# Clocks
# =============================================================================

# An ungated leaf: a net driven by a clock-tree buffer whose loads are all
# flop clock pins, on a path to the clock port through buffers alone (no
# RTL or inferred clock gate, and no copy of one). Returns {port driver}
# or {} for any other net.
proc eco_ungated_leaf {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {![string match SDFH* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                return {}
            }
            incr loads
        }
    }
    if {$loads == 0} {
        return {}
    }
    set driver_inst ""
    set walk $net
    for {set depth 0} {$depth < 48} {incr depth} {
        foreach bterm [$walk getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $driver_inst $loads]
            }
        }
        set driver ""
        foreach iterm [$walk getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return {}
        }
        if {$driver_inst eq ""} {
            set driver_inst $driver
        }
        set walk [[$driver findITerm A] getNet]
    }
    return {}
}

set leaves [dict create]
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} {
        continue
    }
    set leaf [eco_ungated_leaf $net]
    if {$leaf ne ""} {
        lassign $leaf port driver loads
        dict set leaves [$net getName] [list $port $driver $loads 0 {*}[eco_centre_of $driver]]
    }
}
puts "Ungated clock leaves: [dict size $leaves]"

# Each leaf takes at most this many new sinks, so that no leaf's load and
# slew grow much: the largest ungated leaf of clk drives about 30 flops.
set leaf_new_sinks 4

set sink_report {}
foreach entry [concat $new_registers $new_gates] {
    lassign $entry name master clock gate
    if {$gate ne "" && $gate ne "-"} {
        # Behind a new gate: its CLK is already on the gate's GCLK net.
        lappend sink_report [format "%s\t%s\t%s\t%s\t-\t-" $name $clock \
            [[[[$block findInst $name] findITerm CLK] getNet] getName] $gate]
        continue
    }
    lassign [dict get $targets $name] x y
    set best ""
    set best_distance -1
    dict for {leaf_name leaf} $leaves {
        lassign $leaf port driver loads added lx ly
        if {$port ne $clock || $added >= $leaf_new_sinks} {
            continue
        }
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf_name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_patch: no ungated leaf of $clock left for $name"
    }
    set leaf [dict get $leaves $best]
    lset leaf 3 [expr {[lindex $leaf 3] + 1}]
    dict set leaves $best $leaf
    [[$block findInst $name] findITerm CLK] connect [$block findNet $best]
    lappend changed_nets $best
    lappend sink_report [format "%s\t%s\t%s\t%s\t%d\t%.1f" $name $clock $best [[lindex $leaf 1] getName] \
        [lindex $leaf 2] [expr {$best_distance / 1000.0}]]
}

# =============================================================================
# Supplies and results
# =============================================================================

global_connect

# Every added cell is a new register or carries the prefix.
foreach entry $added_cells {
    set name [lindex $entry 0]
    if {![string match ${eco_prefix}* $name] && ![dict exists $new_register_names $name]} {
        error "eco_patch: added cell $name has neither the prefix nor a register's name"
    }
}

set cell_lines {}
foreach entry $added_cells {
    lassign $entry name master kind clock
    lassign [dict get $targets $name] x y
    lappend cell_lines [format "%s\t%s\t%s\t%s\t%d\t%d" $name $master $kind $clock $x $y]
}
eco_write_lines $eco_flow_dir/eco_patch_cells.txt \
    [list "generated-by: flow/eco_glare_count/patch.tcl" \
          "cells added by the patch: [llength $added_cells]" \
          "name\tmaster\tkind\tclock\ttarget_x_dbu\ttarget_y_dbu"] $cell_lines

set created {}
foreach name $new_nets {
    lappend created "$name\tcreated"
}
set touched {}
foreach name [lsort -unique $changed_nets] {
    lappend touched "$name\tpins changed"
}
eco_write_lines $eco_flow_dir/eco_patch_nets.txt \
    [list "generated-by: flow/eco_glare_count/patch.tcl" \
          "nets created: [llength $created]; start nets whose pins changed or that were removed: [llength $touched]" \
          "net\tchange"] [concat $created $touched]

eco_write_lines $eco_flow_dir/eco_patch_reused.txt \
    [list "generated-by: flow/eco_glare_count/patch.tcl" \
          "cone cells of the ECO's synthesis that start cells already compute: [llength $reused]" \
          "cone_cell\tmaster\tstart_cell\tstart_master"] $reused

eco_write_lines $eco_dir/removed_cells.txt \
    [list "generated-by: flow/eco_glare_count/patch.tcl" \
          "cells removed from release 1.1's final database: [llength $removed]" \
          "cell\tmaster\treason"] $removed

eco_write_lines $eco_dir/clock_sinks.txt \
    [list "generated-by: flow/eco_glare_count/patch.tcl" \
          "new clock sinks: [llength $sink_report], each on an ungated leaf of its clock, at most $leaf_new_sinks new sinks a leaf" \
          "register or gate\tclock\tnet\tdriver (leaf buffer, or the new gate)\tstart_sinks\tdistance_um (leaf buffer to the sink's target)"] $sink_report

puts "Added cells: [llength $added_cells]; reused start cells: [llength $reused]; removed cells: [llength $removed];\
      nets created: [llength $created]; start nets changed: [llength $touched]"

# The start database stores a register's name as read from its escaped
# Verilog identifier, with the brackets escaped (u_mask.k_previous\[0\]...).
# The new registers take the same form before the database is saved: with
# bare brackets, the written netlist and sign-off's parasitics name them
# differently, and sign-off's power analysis finds no net for them (seen
# on the first ECO layout). findInst takes either form, and the lists
# above keep the plain names (eco_db_name, eco_common.tcl).
set renamed 0
foreach entry $new_registers {
    set name [lindex $entry 0]
    set stored [eco_db_name $name]
    set inst [$block findInst $name]
    if {[$inst getName] ne $stored} {
        $inst rename $stored
        incr renamed
    }
}
puts "New registers renamed to the database's escaped form: $renamed"

eco_save eco_patch
