set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution [expr {$height / 1000.0}] $::env(REPORTS_DIR)/5_1_grt_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
