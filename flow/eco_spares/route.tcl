# =============================================================================
# route.tcl : stage spares_route, scratch session that routes the tie nets
# =============================================================================

# The router moves neighbouring wires and clock trunks even when they are
# FIXED or dont_touch, so every net but the tie nets is held here as
# special wiring.

source flow/eco_spares/common.tcl

set start [clock seconds]
spares_read_lefs
read_def $flow_dir/spares_place.def
set block [ord::get_db_block]

# =============================================================================
# Every other net held as special wiring
# =============================================================================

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

set tie_nets {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[spares_is_tie_net $net]} {
        lappend tie_nets $net
        continue
    }
    hold_as_special $net
    incr held
}
puts "Nets held as special wiring: $held; tie nets to route: [llength $tie_nets]"
if {[llength $tie_nets] == 0} {
    error "spares_route: no tie net found"
}

# =============================================================================
# Route the ties
# =============================================================================

set_routing_layers -signal M2-M4
global_route

# Congested gcell edges of this route: the router stores them as markers
# of the category "Global route". With every other net held, only the
# ties can overflow; none may.
proc global_route_markers {block} {
    set category [$block findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return 0
    }
    set count 0
    foreach marker [$category getAllMarkers] {
        incr count
    }
    return $count
}
set overflow [global_route_markers $block]
puts "Global route of the ties: $overflow congested gcell edges"
if {$overflow != 0} {
    error "spares_route: the tie nets' global route overflows on $overflow gcell edges"
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
    -output_drc $report_dir/spares_route_drc.rpt
set markers [spares_count_markers $report_dir/spares_route_drc.rpt]
puts "Router markers left: $markers"
set opens [check_wiring]
puts "Wiring faults: $opens"
if {$markers != 0} {
    error "spares_route: the router left $markers markers"
}

set unrouted {}
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "spares_route: [llength $unrouted] tie nets have no wire, such as [lrange $unrouted 0 4]"
}

write_def $flow_dir/spares_scratch.def
spares_stage_time spares_route_scratch $start
