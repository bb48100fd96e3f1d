read_db $::env(TOP_IMAGE_DB)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2000 $::env(TOP_IMAGE)/layout.png

# cells and pins without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 2000 $::env(TOP_IMAGE)/placement.png

# clock nets alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/*" visible true
save_image -area $area -width 2000 $::env(TOP_IMAGE)/clock.png
