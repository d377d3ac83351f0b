# =============================================================================
# route.tcl : stage metal_route, new branches routed in a scratch session
# =============================================================================

# Unless held as special wiring, neighbouring nets are moved by the router
# to make way, and a changed net's kept wiring may still be torn up:
# scripts/metal_splice.py checks it.

source flow/eco_metal/common.tcl

set start [clock seconds]
metal_read_lefs
read_def $flow_dir/metal_trimmed.def
set block [ord::get_db_block]
set changed_names [metal_read_changed_nets $flow_dir/changed_nets.txt]

# One special box for each shape of a net's regular wire
proc hold_as_special {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
}

set changed_nets {}
foreach name $changed_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_route: changed net $name is not in the trimmed DEF"
    }
    lappend changed_nets $net
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed_names [$net getName]] >= 0} {
        continue
    }
    hold_as_special $net
    incr held
}
puts "metal_route: $held nets held as special wiring; [llength $changed_nets] changed nets to complete"

# =============================================================================
# Route the new branches
# =============================================================================

set_routing_layers -signal $metal_bottom_layer-$metal_top_layer
global_route
detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer \
    -output_drc $report_dir/metal_route_drc.rpt
set markers [metal_count_markers $report_dir/metal_route_drc.rpt]
puts "metal_route: router markers left: $markers"
if {$markers != 0} {
    error "metal_route: the router left $markers markers"
}

set unrouted {}
foreach net $changed_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "metal_route: changed nets without wire: $unrouted"
}

write_def $flow_dir/metal_scratch.def
metal_stage_time metal_route_scratch $start
