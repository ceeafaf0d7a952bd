read_db $::env(PICTURE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true
# A routed block is shown without its fill cells, which would hide the logic
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Misc/Instances/Blockages" visible true
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
# PICTURE_PIXELS sets the image width (1000 by default; the README picture is 600)
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000}]
save_image -resolution [expr {$width / double($pixels)}] -area [list 0 0 $width $height] $::env(PICTURE_PNG)
exit
