# =============================================================================
# scan_trace.tcl : scan chains traced from their ports through the netlist
# =============================================================================

# Needs flow/scan_restitch.tcl (its netlist helpers) and the block in
# $::block. A chain runs from scan_in[c] to scan_out[c]. Between two flops
# the shift path may pass buffers, delay cells and inverters that repair
# put there, some of them shared with logic; the trace follows them.
# Each record's parity counts the inverters on its path, flops aside.

# Scan inputs and scan_out ports that a net reaches through buffers, delay cells
# and inverters. Returns a list of {kind object cells inverters}, kind SI
# (object a dbITerm) or PORT (object a port name).
proc scan_reach {net} {
    set reached {}
    set queue [list [list $net {} 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] here cells inverters
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$here getName]]} {
            continue
        }
        dict set seen [$here getName] 1
        foreach bterm [$here getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend reached [list PORT [$bterm getName] $cells $inverters]
            }
        }
        foreach iterm [restitch_loads $here] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [restitch_is_scan_flop $inst]} {
                lappend reached [list SI $iterm $cells $inverters]
                continue
            }
            set passes [expr {[restitch_is_repeater $inst] || [restitch_is_inverter $inst]}]
            if {!$passes} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set step $inverters
            if {[restitch_is_inverter $inst]} {
                incr step
            }
            lappend queue [list [$output getNet] [concat $cells [list [$inst getName]]] $step]
        }
    }
    return $reached
}

# One chain from its scan_in port. Returns a dict:
#   flops    list of {flop si_net link_cells link_inverters}, in shift order
#   end      the port the chain reaches, or an error text
#   tail_inverters  inverters between the last flop and the port
#   head_inverters  inverters between the port and the first flop
proc scan_trace_chain {chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [dict create flops {} end "no net on scan_in\[$chain\]" tail_inverters 0 head_inverters 0]
    }
    set net [$port getNet]
    set flops {}
    set seen [dict create]
    set end ""
    set tail_inverters 0
    set head_inverters 0
    while {1} {
        set sis {}
        set ports {}
        foreach entry [scan_reach $net] {
            if {[lindex $entry 0] eq "SI"} {
                lappend sis $entry
            } else {
                lappend ports $entry
            }
        }
        if {[llength $sis] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            set tail_inverters [lindex $ports 0 3]
            break
        }
        if {[llength $sis] != 1 || [llength $ports] != 0} {
            set end "fork after [llength $flops] flops: [llength $sis] scan inputs and [llength $ports] ports"
            break
        }
        lassign [lindex $sis 0] kind iterm cells inverters
        set flop [$iterm getInst]
        if {[dict exists $seen [$flop getName]]} {
            set end "loop at [$flop getName]"
            break
        }
        dict set seen [$flop getName] 1
        if {[llength $flops] == 0} {
            set head_inverters $inverters
        }
        lappend flops [list $flop [[$iterm getNet] getName] [llength $cells] $inverters]
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set end "no net on [$flop getName]/QN"
            break
        }
        set net [$output getNet]
    }
    return [dict create flops $flops end $end tail_inverters $tail_inverters head_inverters $head_inverters]
}

# The cells before scan_out[c] that serve the port alone: from the port,
# back through buffers and inverters, while each net has one load. The
# first of them is the tail's entry, whose input net taps the chain.
# Returns {entry_iterm tap_net exclusive_inverters}.
proc scan_tail_entry {chain} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set entry NULL
    set inverters 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            error "scan trace: scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {![restitch_is_repeater $inst] && ![restitch_is_inverter $inst]} {
            break
        }
        set input [$inst findITerm A]
        set input_net [$input getNet]
        set entry $input
        if {[restitch_is_inverter $inst]} {
            incr inverters
        }
        if {[llength [restitch_loads $input_net]] != 1 || [llength [$input_net getBTerms]] != 0} {
            break
        }
        set net $input_net
    }
    if {$entry eq "NULL"} {
        error "scan trace: no buffer before scan_out\[$chain\]"
    }
    return [list $entry [$entry getNet] $inverters]
}
