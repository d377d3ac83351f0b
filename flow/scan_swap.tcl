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

global_connect

save_stage scan_swap
