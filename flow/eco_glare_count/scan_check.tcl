# =============================================================================
# scan_check.tcl : the chains as the ECO must leave them
# =============================================================================

# Needs flow/scan_restitch.tcl, flow/eco_glare_count/scan_trace.tcl and
# the block in $::block. Each chain is traced from its scan_in port:
#   1. chain c ends on scan_out[c], with no fork, loop or open;
#   2. chains 0 to 14 hold only flops of clk, chain 15 only of ring_clk;
#   3. every scan flop lies in exactly one chain;
#   4. the 15 clk chains are within one flop of each other;
#   5. the inverters on each chain's shift path, flops aside, are even in
#      number: the scan flush expects a chain of n flops to invert when n
#      is odd, as each flop's QN does;
#   6. no chain ends on a synchronizer's first stage.
# Returns the faults found, as a list of texts; empty if none.

proc scan_check_chains {} {
    set faults {}
    set by_clock [restitch_flops_by_clock]
    set clock_of [dict create]
    dict for {clock flops} $by_clock {
        foreach flop $flops {
            dict set clock_of [$flop getName] $clock
        }
    }

    set placed [dict create]
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set trace [scan_trace_chain $chain]
        set flops [dict get $trace flops]
        set end [dict get $trace end]
        if {$end ne "scan_out\[$chain\]"} {
            lappend faults "chain $chain: ends in '$end'"
        }
        if {$chain < 15} {
            set clock clk
            lappend lengths [llength $flops]
        } else {
            set clock ring_clk
        }
        set inverters [expr {[dict get $trace head_inverters] + [dict get $trace tail_inverters]}]
        set index 0
        foreach record $flops {
            lassign $record flop si_net cells link_inverters
            set name [$flop getName]
            if {$index > 0} {
                incr inverters $link_inverters
            }
            incr index
            if {[dict exists $placed $name]} {
                lappend faults "chain $chain: $name is also in chain [dict get $placed $name]"
                continue
            }
            dict set placed $name $chain
            if {![dict exists $clock_of $name]} {
                lappend faults "chain $chain: $name is no scan flop of clk or ring_clk"
            } elseif {[dict get $clock_of $name] ne $clock} {
                lappend faults "chain $chain: $name is clocked by [dict get $clock_of $name], not $clock"
            }
        }
        if {$inverters % 2 != 0} {
            lappend faults "chain $chain: $inverters inverters on the shift path, an odd number"
        }
        if {[llength $flops] > 0 && [string match *sync*stage1* [[lindex $flops end 0] getName]]} {
            lappend faults "chain $chain: ends on the synchronizer stage [[lindex $flops end 0] getName]"
        }
        puts [format "Chain %2d: %5d flops on %s, %d inverters, end %s" $chain [llength $flops] $clock $inverters $end]
    }

    set missing {}
    dict for {name clock} $clock_of {
        if {![dict exists $placed $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        lappend faults "[llength $missing] scan flops are in no chain, such as [lrange $missing 0 4]"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        lappend faults "clk chains of $shortest to $longest flops, more than one apart"
    }
    puts "clk chains: $shortest to $longest flops; chain 15: [llength [dict get $by_clock ring_clk]] flops of ring_clk"
    return $faults
}
