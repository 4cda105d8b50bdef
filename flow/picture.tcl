# Layout picture

source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF)

# Draw the cells, macros, pads, Metal5 and the grid
# At this scale the lower wires, the rows and the fill cells wash the core out.
set draw {
  gui::fit
  gui::set_display_controls "*" visible true
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 8 $::env(IMAGE)
}
gui::show $draw false
