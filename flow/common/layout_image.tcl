# routed layout picture, power grid hidden
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M8 M9 V7 V8 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE_FILE)
