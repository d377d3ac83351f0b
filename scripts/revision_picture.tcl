# =============================================================================
# revision_picture.tcl : release 1.3.1's layout with its change marked
# =============================================================================

set def_file    $::env(PICTURE_DEF)
set moves_file  $::env(PICTURE_MOVES)
set png_file    $::env(PICTURE_PNG)
set detail_file $::env(PICTURE_DETAIL)

source scripts/picture_views.tcl
read_picture_views
read_def $def_file
set block [ord::get_db_block]

# Used spares and changed nets, from the moves file
proc read_moves {path} {
    set spares {}
    set nets {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign [split $line "\t"] inst pin old new
        if {[string match spare_g* $inst] && [lsearch -exact $spares $inst] < 0} {
            lappend spares $inst
        }
        foreach net [list $old $new] {
            if {$net ne "-" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    close $stream
    if {[llength $spares] == 0 || [llength $nets] == 0} {
        puts "revision_picture: $path names no spare or no net"
        exit 1
    }
    return [list $spares $nets]
}
lassign [read_moves $moves_file] spares nets

# The first picture of a headless run fails to write (GUI-0078), so a
# first attempt goes before the settings.
save_image $png_file
gui::fit

# A failure ends the session with an error code: in -gui mode an error
# would leave the window waiting.
set xs {}
set ys {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "revision_picture: spare $name is not in $def_file"
        exit 1
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        puts "revision_picture: net $name is not in $def_file"
        exit 1
    }
    gui::highlight_net $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
puts "revision_picture: [llength $spares] used spares and [llength $nets] changed nets marked"

# Die: cells and macros, the used spares marked, at 0.25 um a pixel
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
save_image -area $area -resolution 0.25 $png_file

# Detail: the change's box with 6 um around it, cells and M1 to M4, at
# 0.02 um a pixel
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
}
set margin 6.0
set detail [list \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
puts "revision_picture: detail area $detail um"
save_image -area $detail -resolution 0.02 $detail_file
exit
