source [file join [file dirname [info script]] layout_procs.tcl]

read_physical_views
read_def $::env(PICTURE_DEF)

# cells and banks over the bare rows, without the supply mesh on top
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width $width $::env(PICTURE_PNG)
exit
