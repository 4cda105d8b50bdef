# Floorplan

source flow/common.tcl

# Read the netlist
read_views
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/tbuf_chip.v"}]
read_verilog $netlist
link_design tbuf_chip

# Size the die and core
# The core edge lies on a common multiple of the site width and the track
# pitches, so that rows and tracks start in step with each other.
set io_offset [expr {$seal_ring_space + $bond_pad_size}]
set grid_step 3.36
set core_offset [snap [expr {$io_offset + $pad_height + $core_ring_space}] $grid_step]
set core_size [snap_down [expr {$die_size - 2 * $core_offset}] $grid_step]
set core_top [expr {$core_offset + $core_size}]
puts "die $die_size um, core $core_offset to $core_top um ($core_size um)"
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_offset $core_offset $core_top $core_top]

# Make the routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Place the pads and the macros
source flow/pad_ring.tcl
source flow/macros.tcl

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect


save_stage 2_1_floorplan
