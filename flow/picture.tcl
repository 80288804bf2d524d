# placement and congestion pictures of the placed block
read_db $::env(RESULTS_DIR)/3_place.odb
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal3" visible true
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 2400.0}]
save_image -resolution $resolution $::env(FLOW_BUILD)/placed.png

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution $resolution $::env(FLOW_BUILD)/congestion.png
