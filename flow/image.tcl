read_db $::env(FLOW_BUILD)/place/place.odb

# outlines of cells and blocks; the layers and the supply grid would cover them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# 3,000 pixels along the longer side
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 3000}] \
  $::env(FLOW_BUILD)/place/place.png
exit
