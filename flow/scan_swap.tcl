# =============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# =============================================================================

source flow/common.tcl
load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# DFFHQNx1-3 and SDFHx1-3 share QN, CLK and D, so each twin keeps the
# flop's name, group and nets. The odb cannot swap masters whose pins
# differ, so the instance is made anew under the same name.
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return ""
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

proc swap_to_scan {inst twin} {
    global block scan_enable
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
}

# =============================================================================
# Swap
# =============================================================================

set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
        continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name"
    }
    swap_to_scan $inst $twin
    incr swapped
}

if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "Scan swap: $swapped flops"

# =============================================================================
# Test enable of the clock gates
# =============================================================================

# Synthesis ties the test enable (SE) of the gates that it infers low.
# Each inferred gate stands for a hold multiplexer that synthesis took
# out, so in test mode with scan_en low (capture, and operation in test
# mode) it must still follow its enable: with SE on test_mode, the
# bench's test-mode run read THRESHOLD as 0x7e4a0a22 on the routed
# netlist. Its SE therefore takes scan_en, which opens it for every
# shift, so that each chain shifts through the gated registers. The
# RTL's own gates keep test_mode, as the RTL connects them.
set gates 0
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    if {![string match {*clockgate$*} [$inst getName]]} {
        continue
    }
    [$inst findITerm SE] connect $scan_enable
    incr retied
}
puts "Clock gates: $gates, test enable tied to scan_en on the $retied inferred ones"

# Tie cells that drove only those test enables drive nothing now.
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr ties_removed
    }
}
puts "Tie cells left without loads and removed: $ties_removed"

global_connect

save_stage scan_swap
