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

# A partition's own wiring covers its placement at this scale. IMAGE_PORT_NETS=1 draws only
# the nets of its signal ports, in yellow, and IMAGE_MACROS=1 fills its macros.
if {[info exists ::env(IMAGE_PORT_NETS)] && $::env(IMAGE_PORT_NETS)} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL"} { gui::highlight_net [[$term getNet] getName] 1 }
  }
}
if {[info exists ::env(IMAGE_MACROS)] && $::env(IMAGE_MACROS)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] 2 }
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE_FILE)
