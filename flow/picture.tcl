# Layout picture

source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF)

# Draw the cells, macros, pads and grid, without the rails and tracks
set draw {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 8 $::env(IMAGE)
}
gui::show $draw false
