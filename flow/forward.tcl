# Forwarded output margin

source flow/common.tcl

# Time the fast corner alone
# With both corners loaded the forwarded clocks take the slow latency up to
# their gate or divider, which hides the hold of their data at the pads.
foreach lef $lef_files { read_lef $lef }
foreach lib [corner_libs fast] { read_liberty $lib }
read_db $flow_dir/4_1_cts.odb
set ::clock_tree_built 1
set ::MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Delay each forwarded output until it carries its margin
# The margin is the design review's 0.65 ns of data against the forwarded
# clock, less the hold uncertainty that the slack already counts, plus an
# allowance for routing, which took 0.05 ns of it. Each step puts one delay
# cell right in front of the output pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set goal [expr {$forward_margin + $forward_route_allowance - $hold_uncertainty}]
set added 0
foreach port [get_ports $forward_outputs] {
  set name [get_full_name $port]
  set pad [$block findInst [string map {[ _ ] ""} "u_pad_$name"]]
  set c2p "[$pad getName]/c2p"
  set before [get_property $port slack_min]
  set steps 0
  while {[get_property $port slack_min] < $goal && $steps < 8} {
    lassign [[$pad findITerm c2p] getAvgXY] found x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], $x)) / double($dbu)}]
    set y [expr {max([$core yMin], min([$core yMax], $y)) / double($dbu)}]
    insert_buffer -buffer_cell $forward_delay_cell -load_pins [get_pins $c2p] \
      -buffer_name forward_delay -net_name forward_delay -location [list $x $y]
    estimate_parasitics -placement
    incr steps
    incr added
  }
  puts [format "%-12s hold %6.3f ns, then %6.3f ns with %d delay cells" $name $before [get_property $port slack_min] $steps]
}
puts "forwarded outputs: $added delay cells"

# Keep the delay cells as they are
# At 100 MHz the repair at global routing took every one of them for a
# plain buffer to win setup at the pixel pads, and the hold at the fast
# corner fell from 0.71 to 0.53 ns.
foreach inst [$block getInsts] {
  if {[string match forward_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement -verbose

global_connect
save_stage 4_cts
