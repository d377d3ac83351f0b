# =============================================================================
# layout_picture.tcl : picture of the placed layout
# =============================================================================

# PICTURE_DEF names the placed DEF, PICTURE_PNG the picture.
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

source scripts/picture_views.tcl
read_picture_views
read_def $def_file

# The first picture of a headless run fails to write (GUI-0078), so a
# first attempt goes before the settings.
save_image $png_file
gui::fit

# Cells, macros and unit regions over the placement density; supply
# straps and pins are left out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement Alpha 50

# The die alone, at 0.25 um a pixel; finer settings failed to write here.
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
save_image -area $area -resolution 0.25 $png_file
exit
