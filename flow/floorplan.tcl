# =============================================================================
# floorplan.tcl : outline, macros, unit regions, pins and taps
# =============================================================================

source flow/common.tcl

read_views
read_verilog $flow_dir/synth/tenaya_npu.v
link_design tenaya_npu
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# To a multiple of step, in microns
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# =============================================================================
# Outline
# =============================================================================

# Core = (standard cells + SRAM macros) / 0.62, width : height = 1.6 : 1.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height  0.270
set site_width  0.054

# The outline was fixed at RTL freeze from the flow's synthesis of that
# RTL: 12,202.7 um2 of cells and 23,030.3 um2 of macros at 62% and 1.6 : 1
# give a core of 301.104 x 188.19 um. Later netlists keep it, and their
# starting utilization is reported against 62%.
set core_height 188.19
set core_width  301.104
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Starting utilization %.1f%% (62%% at RTL freeze)" [expr {100.0 * $start_utilization}]]

# The die margins keep the die at 1.6 : 1 as well.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {32 * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

# =============================================================================
# SRAM macros
# =============================================================================

# West part: the line buffers in a north and a south row, in data-flow
# order from the west edge. Each pair turns its pin edge (M4, one side
# only) to a common channel where the staging logic sits:
#
#   north:  in0 > | channel | < l2_0 | l3_0 > | channel | < l4_0 | wmem0 >
#   south:  in1 > | channel | < l2_1 | l3_1 > | channel | < l4_1 | wmem1 >
#                                                                  mask >
#
# The weight macros close each row back to back with l4 and face east,
# toward their lanes. The mask store stands over wmem1, its pin edge in
# line with wmem1's, so that its pins face u_mask and the register file.
# R0 has the pins on the west edge and MY on the east edge. No macro is
# flipped in y: their pins would then fall between M4 tracks.
#
# Keep-out between macros, from the macros' LEF: each obstructs M1 to M4
# over its whole outline and has its pins on M4 at one edge, the pin
# shapes flush with that edge. Where two macros stood with no gap, the
# router left 21 M4 spacing markers on the shared edges, and one where
# the mask's lowest pins ran along wmem1's top edge. Back-to-back macros
# and the mask over wmem1 therefore stand one tap halo apart on each side
# (2 x 1.08 um): the rows end there, so no cell enters the gap, and an M4
# wire from a pin is never beside another macro's obstruction.
set channel_width 21.6
set macro_gap     2.16

proc macros_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match fakeram* [$master getName]] \
                && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAM macros match $pattern"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [um [[$inst getMaster] getHeight]]
}

# Origins go on the site grid in x, and in y on the M4 pitch (0.048 um),
# which puts every pin of an unflipped macro on a track.
proc put_macro {inst x y orient} {
    set x [expr {$::core_left + [snap_up [expr {$x - $::core_left}] $::site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y [expr {$x + [width_of $inst]}] [expr {$y + [height_of $inst]}]]
}

foreach side {north south} index {0 1} {
    set in   [macros_of *u_lb_in$index*]
    set l2   [macros_of *u_lb_l2_$index*]
    set l3   [macros_of *u_lb_l3_$index*]
    set l4   [macros_of *u_lb_l4_$index*]
    set wmem [macros_of *u_wmem$index*]

    if {$side eq "north"} {
        set row_y [snap [expr {$core_top - [height_of $l2]}] 0.048]
    } else {
        set row_y [snap_up $core_bottom 0.048]
    }

    set x $core_left
    set macro_box($side,in) [put_macro $in $x $row_y MY]
    set x [expr {[lindex $macro_box($side,in) 2] + $channel_width}]
    set macro_box($side,l2) [put_macro $l2 $x $row_y R0]
    set x [expr {[lindex $macro_box($side,l2) 2] + $macro_gap}]
    set macro_box($side,l3) [put_macro $l3 $x $row_y MY]
    set x [expr {[lindex $macro_box($side,l3) 2] + $channel_width}]
    set macro_box($side,l4) [put_macro $l4 $x $row_y R0]
    set x [expr {[lindex $macro_box($side,l4) 2] + $macro_gap}]

    if {$side eq "north"} {
        set wmem_y [snap [expr {$core_top - [height_of $wmem]}] 0.048]
    } else {
        set wmem_y $row_y
    }
    set macro_box($side,wmem) [put_macro $wmem $x $wmem_y MY]
}

# The mask's east (pin) edge in line with wmem1's, a gap above it; the
# origin goes down to the site grid so that the edge stays within wmem1's.
set mask [macros_of *u_lb_mask*]
set mask_x [expr {[lindex $macro_box(south,wmem) 2] - [width_of $mask]}]
set mask_x [expr {$core_left + [snap [expr {$mask_x - $core_left}] $site_width]}]
set mask_y [snap_up [expr {[lindex $macro_box(south,wmem) 3] + $macro_gap}] 0.048]
set macro_box(mask) [put_macro $mask $mask_x $mask_y MY]

# No two macros may touch or overlap: a gap of at least macro_gap between
# every pair, in x or in y.
proc check_macro_gaps {} {
    set names [array names ::macro_box]
    foreach a $names {
        foreach b $names {
            if {[string compare $a $b] >= 0} {
                continue
            }
            lassign $::macro_box($a) ax0 ay0 ax1 ay1
            lassign $::macro_box($b) bx0 by0 bx1 by1
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {max($gap_x, $gap_y) < $::macro_gap - 1e-6} {
                error [format "floorplan: macros %s and %s stand %.3f um apart, %.2f needed" \
                    $a $b [expr {max($gap_x, $gap_y)}] $::macro_gap]
            }
        }
    }
}
check_macro_gaps

set west_end [lindex $macro_box(north,wmem) 2]

# =============================================================================
# Unit regions
# =============================================================================

# East part: u_orf across the middle, lanes 0-3 in columns north of it and
# 4-7 south. The renormalizers, u_d2s and the output flops have no region:
# the space east of u_orf is left to them. Each region is sized from its
# unit's cells at a fill of 0.50. A region binds only its own unit's
# cells; buffers and other units may still enter it.
set region_fill 0.50

proc unit_cells {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc make_region {name insts box} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "Region %-8s %5d cells, %.1f x %.1f um at (%.1f, %.1f)" \
        $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# Lanes by index, from names such as g_lane\[3\].u_lane._12_
foreach inst [unit_cells *u_lane*] {
    if {[regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend lane_cells($index) $inst
    }
}
set lanes [lsort -integer [array names lane_cells]]
set lane_count [llength $lanes]
if {$lane_count == 0} {
    error "floorplan: no lane cells found"
}

set east_width [expr {$core_right - $west_end}]
set orf_cells  [unit_cells u_orf.*]
set orf_width  [expr {$east_width * 0.72}]
set orf_height [expr {[cells_area $orf_cells] / $region_fill / $orf_width}]
set middle_y   [expr {($core_bottom + $core_top) / 2}]
# The gap west of u_orf takes the line buffers' window data as it fans in.
set orf_x0     [expr {$west_end + 6.0}]
set orf_y0     [expr {$middle_y - $orf_height / 2}]
set orf_y1     [expr {$middle_y + $orf_height / 2}]
make_region orf $orf_cells [list $orf_x0 $orf_y0 [expr {$orf_x0 + $orf_width}] $orf_y1]

# Lanes 0-3 north and 4-7 south, in columns over the width of the register
# file, so that every read port faces its lane; lanes 8 and 9, where they
# exist, take one more column on each side.
proc lane_side {index} {
    if {$index < 4} {
        return [list north $index]
    } elseif {$index < 8} {
        return [list south [expr {$index - 4}]]
    }
    return [list [expr {$index % 2 ? "south" : "north"}] 4]
}

set columns [expr {$lane_count > 8 ? 5 : 4}]
set column_width [expr {$orf_width / $columns}]
foreach index $lanes {
    lassign [lane_side $index] side position
    set x0 [expr {$orf_x0 + $position * $column_width}]
    set height [expr {[cells_area $lane_cells($index)] / $region_fill / $column_width}]
    if {$side eq "north"} {
        set lane_box [list $x0 $orf_y1 [expr {$x0 + $column_width}] [expr {$orf_y1 + $height}]]
    } else {
        set lane_box [list $x0 [expr {$orf_y0 - $height}] [expr {$x0 + $column_width}] $orf_y0]
    }
    make_region lane_$index $lane_cells($index) $lane_box
}

# =============================================================================
# Pins
# =============================================================================

# Streams west and east, across the middle of the die; all others north.
# The west pins stay between the macro rows, where their wires can reach
# the input flops.
set band_y0 [lindex $macro_box(south,l2) 3]
set band_y1 [lindex $macro_box(north,l2) 1]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$band_y0-$band_y1
set east_y0 [expr {$middle_y - 0.3 * $core_height}]
set east_y1 [expr {$middle_y + 0.3 * $core_height}]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$east_y0-$east_y1

# The clock enters at the middle of the north edge, over the macro rows'
# east end, which keeps the tree's longest branch near half the die.
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk] \
    -region top:[expr {$middle_x - 2}]-[expr {$middle_x + 2}]

# Ring, reset and scan controls above the weight store and the ring's
# registers.
set ring_x0 [expr {$west_end - 20}]
set ring_x1 [expr {$west_end + 20}]
set_io_pin_constraint -pin_names [get_ports {ring_clk rst_n ring_in_* ring_out_* scan_en test_mode scan_in[15] scan_out[15]}] \
    -region top:$ring_x0-$ring_x1

# Chains 0 to 14 are cut from the flops in order of x, so each chain's
# pins stand over its own strip of the die.
set strip [expr {$core_width / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set x0 [expr {$core_left + $chain * $strip + 0.3 * $strip}]
    set x1 [expr {$core_left + $chain * $strip + 0.7 * $strip}]
    set_io_pin_constraint -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] -region top:$x0-$x1
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

# =============================================================================
# Taps
# =============================================================================

# Row pieces under 14 um get no tap, so none are kept.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.16 -halo_width_y 1.08 \
    -row_min_width 14

save_stage floorplan
