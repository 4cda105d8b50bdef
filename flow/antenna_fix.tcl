# Antenna repair of the routed design

source flow/common.tcl
read_stage 6_final
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the pins that the open checker listed
set in [open $flow_dir/6_final_antenna_nets.txt]
set listed [split [string trim [read $in]] "\n"]
close $in
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out, so that the diodes find room
remove_fillers
global_route -start_incremental

# Put a diode beside each listed pin
set nets [dict create]
set added 0
foreach entry $listed {
  lassign $entry net_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "antenna fix: no net $net_name" }
  set iterm ""
  foreach candidate [$net getITerms] {
    set name "[string map {\\ ""} [[$candidate getInst] getName]]/[[$candidate getMTerm] getName]"
    if {$name eq [string map {\\ ""} $pin_name]} { set iterm $candidate }
  }
  if {$iterm eq ""} { error "antenna fix: $pin_name is not on $net_name" }
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block [$db findMaster $antenna_diode] antenna_fix_$added]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  dict set nets $net_name $net
  incr added
  puts [format "diode %d on %s at %s, %.2f %.2f" $added $net_name $pin_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Place the diodes, with every other cell held where it is
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_fix_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Route the listed nets again
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_dir/6_fix_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_time_limit $route_time_limit -verbose 1

# Check and save the repaired design
set antennas [check_antennas -report_file $flow_dir/6_final_antenna.rpt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $flow_dir/6_final_drc.rpt
puts "router markers: [drc_markers $flow_dir/6_final_drc.rpt]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    puts "supply $net: not connected"
  } else {
    puts "supply $net: connected"
  }
}
puts "antenna fix: $added diodes on [dict size $nets] nets"
save_stage 6_final
