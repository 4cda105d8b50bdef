# Settings of the bad floorplan case

source flow/settings.tcl

# Route signals on the grid's own layer
set route_layers Metal2-TopMetal1
