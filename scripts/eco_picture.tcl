# =============================================================================
# eco_picture.tcl : picture of an ECO's final layout with its new cells marked
# =============================================================================

# PICTURE_DEF names the ECO's final DEF, PICTURE_PNG the picture, and
# PICTURE_CELLS the changes file of scripts/eco_changes.py, whose lines
# 'added NAME MASTER KIND' name the cells that the ECO added.
set def_file   $::env(PICTURE_DEF)
set png_file   $::env(PICTURE_PNG)
set cells_file $::env(PICTURE_CELLS)

source scripts/picture_views.tcl
read_picture_views
read_def $def_file

# The added cells, from the changes file
proc added_cells {path} {
    set names {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[lindex $line 0] eq "added"} {
            lappend names [lindex $line 1]
        }
    }
    close $stream
    if {[llength $names] == 0} {
        puts "eco_picture: $path names no added cell"
        exit 1
    }
    return $names
}

# The first picture of a headless run fails to write (GUI-0078), so a
# first attempt goes before the settings.
save_image $png_file
gui::fit

# Macros and cells without wires, fill or pins; the added cells in the
# first highlight group.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# A register's name in the database keeps its escaped brackets
# (u_mask.glare_held\[5\]...); the changes file gives the plain name.
proc stored_name {block name} {
    foreach candidate [list $name [string map {"\[" "\\\[" "\]" "\\\]"} $name]] {
        if {[$block findInst $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

# A failure ends the session with an error code: in -gui mode an error
# would leave the window waiting.
set block [ord::get_db_block]
set marked 0
foreach name [added_cells $cells_file] {
    set stored [stored_name $block $name]
    if {$stored eq ""} {
        puts "eco_picture: added cell $name is not in $def_file"
        exit 1
    }
    gui::highlight_inst $stored 0
    incr marked
}
puts "eco_picture: $marked added cells marked"

# The die alone, at 0.25 um a pixel
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
save_image -area $area -resolution 0.25 $png_file
exit
