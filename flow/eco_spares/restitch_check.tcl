# =============================================================================
# restitch_check.tcl : the restitch by clock, run on a copy of release 1.3
# =============================================================================

# The database is not saved: FLOW_DIR names release 1.3's stage folder,
# which is only read.

source flow/common.tcl
source flow/corners.tcl

load_corner_stage final
set ::block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

if {[info exists ::env(RESTITCH_SCRIPT)] && $::env(RESTITCH_SCRIPT) ne ""} {
    source $::env(RESTITCH_SCRIPT)
} else {
    source flow/scan_restitch.tcl
}
restitch_scan_chains

# No spare flop on a chain: each keeps SI and D on its group's tie net
set spare_flops 0
foreach inst [$::block getInsts] {
    if {![string match spare_g*_sdfh_* [$inst getName]]} {
        continue
    }
    incr spare_flops
    foreach pin {SI D SE CLK} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match spare_g*_lo [$net getName]]} {
            error "restitch_check: [$inst getName]/$pin left its tie net"
        }
    }
}
if {$spare_flops == 0} {
    error "restitch_check: no spare flop found"
}
puts "restitch_check: PASS: chains restitched; $spare_flops spare flops still on their tie nets"
