# Global and detailed placement

source flow/common.tcl
read_stage 2_3_pdn

# Time the functional mode at the slow corner
set ::MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# Spread the cells, timing driven
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_cells -pad_right $place_pad_cells

# Stitch the scan chains in placement order
source flow/scan_stitch.tcl

# Buffer long nets and high fan-out, then legalize
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
set_placement_padding -global -left $place_pad_cells -right $place_pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup with the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# Report the functional slack and the area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Check that every supply pin reaches the grid
global_connect
set block [ord::get_db_block]
foreach {net type} {VDD POWER VSS GROUND} {
  set unconnected [expr {[catch {check_power_grid -net $net} connected] || !$connected}]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq $type && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
  }
  puts "supply $net: $unconnected unconnected"
}

save_stage 3_place
