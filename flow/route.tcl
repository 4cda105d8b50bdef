# Global and detailed routing

source flow/common.tcl
read_stage 4_cts
load_scenes
set_routing_layers -signal $route_layers -clock $route_layers

# Route globally with room left on the lower layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/congestion_5_1.rpt -verbose

# Judge the global routes
estimate_parasitics -global_routing
report_scenes
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $flow_dir/timing_5_1_grt.txt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $flow_dir/timing_5_1_grt.txt

# Repair what the routes broke, then route the moved cells again
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Fill the rows before detailed routing
# Only plain fill cells: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $flow_dir/5_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_time_limit $route_time_limit -verbose 1

# Route once more with another seed where markers or antennas are left
# A single marker at a bank's pin edge once kept the router from its
# antenna cure, which left 420 nets over the ratio.
if {[drc_markers $flow_dir/5_route_drc.rpt] > 0 || [check_antennas] > 0} {
  detailed_route -output_drc $flow_dir/5_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_time_limit $route_time_limit -or_seed 7 -verbose 1
}
save_stage 5_route

# Check the routed design
set antennas [check_antennas -report_file $flow_dir/6_final_antenna.rpt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $flow_dir/6_final_drc.rpt
puts "router markers: [drc_markers $flow_dir/6_final_drc.rpt]"
report_design_area
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    puts "supply $net: not connected"
  } else {
    puts "supply $net: connected"
  }
}
save_stage 6_final
