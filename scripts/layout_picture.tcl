# Layout picture of a placed or routed database

read_db $::env(PICTURE_ODB)

# Draw cells, macros and signal wires without the power mesh
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution 0.3 $::env(PICTURE_PNG)
}
gui::show $view false
