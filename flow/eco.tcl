# ECO round on the routed design

source flow/common.tcl
read_stage 6_final
load_scenes
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the sign-off parasitics where a run left them
# Each corner's SPEF goes to both scenes of that corner; without them the
# flow's own extraction of the routed stage stands in.
set signoff_parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "build/signoff-run/parasitics"}]
set corner_files [list slow $signoff_parasitics/slow_1p08V_125C.spef fast $signoff_parasitics/fast_1p32V_m40C.spef]
foreach {corner file} $corner_files {
  if {![file exists $file]} {
    set corner_files [list slow $flow_dir/6_final_slow.spef fast $flow_dir/6_final_fast.spef]
    break
  }
}
foreach {corner file} $corner_files {
  if {![file exists $file]} {
    error "no parasitics of the $corner corner: extract the routed stage first"
  }
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $file
  }
  puts "parasitics of the $corner corner from $file"
}
report_scenes

# Take the fill out, so that new cells find room
remove_fillers
global_route -start_incremental

# Note the standing cells and their masters
# Only the cells that the repair adds or resizes may move in legalization.
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair the last violations
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin

# Place the new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name]} {
    dict set changed $name new
  } elseif {[[$inst getMaster] getName] ne [dict get $standing $name]} {
    dict set changed $name resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "new or resized cells: [dict size $changed]"

# Remove the wires of every net that the edits touched
# A net counts as touched when one of its cells is new or resized, because
# its old wires no longer meet the pins. Nets of removed buffers were
# joined by the repair and are routed anew by the incremental route.
set touched {}
dict for {name kind} $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "wires removed from [dict size $touched] nets"
global_route -end_incremental

# Repair antennas on the new routes, then fill and route in detail
repair_antennas $antenna_diode -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_dir/7_eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_time_limit $route_time_limit -verbose 1

# Route once more with another seed where markers or antennas are left
if {[drc_markers $flow_dir/7_eco_drc.rpt] > 0 || [check_antennas] > 0} {
  detailed_route -output_drc $flow_dir/7_eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_time_limit $route_time_limit -or_seed 7 -verbose 1
}

# Check and save the patched design
set antennas [check_antennas -report_file $flow_dir/7_eco_antenna.rpt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $flow_dir/7_eco_final_drc.rpt
puts "router markers: [drc_markers $flow_dir/7_eco_final_drc.rpt]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    puts "supply $net: not connected"
  } else {
    puts "supply $net: connected"
  }
}
save_stage 7_eco
