# Clock trees and timing repair

source flow/common.tcl
read_stage 3_place

# Build the trees in the functional mode at the slow corner
set ::MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# Put the forwarding cells of req_clk and pix_clk beside their pads
# Left in the spine, the divider's output took 2 ns of wire to the west pads,
# which req_clk's latency and every request input budget pay for. The
# nearest rows lie in the channel south of the west bank column. The pixel
# clock gate goes to the core edge right above its pad, next to the pixel
# output registers, so that pix_clk and pix_data leave together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc move_in_line {insts x y} {
  foreach inst $insts {
    $inst setLocation $x $y
    puts [format "moved %s to %.2f %.2f" [$inst getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    incr x [expr {round(8.0 * $::dbu)}]
  }
}

# Trace the divider back from its pad through the inverters
set net [[[$block findInst $req_clk_pad] findITerm c2p] getNet]
set chain {}
while {1} {
  set driver [[$net getFirstOutput] getInst]
  lappend chain $driver
  if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { break }
  set net [[$driver findITerm A] getNet]
}
move_in_line $chain [expr {[$core xMin] + round(10.0 * $dbu)}] [expr {[$core yMin] + round(20.0 * $dbu)}]

# Put the pixel clock gate above its pad
set pad_box [[$block findInst $pix_clk_pad] getBBox]
set gate [[[[$block findInst $pix_clk_pad] findITerm c2p] getNet] getFirstOutput]
if {![string match *lgcp* [[[$gate getInst] getMaster] getName]]} {
  error "$pix_clk_pad is not driven by its clock gate"
}
move_in_line [list [$gate getInst]] [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [expr {[$core yMin] + round(4.0 * $dbu)}]
detailed_placement
estimate_parasitics -placement
repair_design

# Give each leaf 8 sinks at most, the Liberty fanout limit
# The SRAM clock pins stay on the tree, which clocks them within the skew
# of their registers (see the clock report). No distance between buffers is
# given: with one, the tree grew to 69 levels and 5.2 ns of latency.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Clock the bank read registers and the request port late
# Each bank's read registers take A_DOUT a delay cell after the macro's own
# clock, so that the read access fits the 100 MHz period; their loads have
# the time to spare, and A_DOUT holds long after the edge. The request
# port's capture registers take the request inputs after the host's delay
# on req_clk, which no clk edge meets at 100 MHz. On each leaf net the moved
# registers get a buffer, and a delay chain in front of it.
proc pin_of {inst pin} {
  get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"
}
proc delay_registers {pattern cells name} {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      dict lappend by_net [[$inst findITerm CLK] getNet] $inst
    }
  }
  set count 0
  set registers 0
  dict for {net insts} $by_net {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $insts] / double($dbu)}] [expr {$y / [llength $insts] / double($dbu)}]]
    set pins [lmap inst $insts { pin_of $inst CLK }]
    set buffer [insert_buffer -buffer_cell $::late_clock_buffer -load_pins $pins -location $location \
      -buffer_name ${name}_${count}_buffer -net_name ${name}_${count}_clock]
    set load [get_pins [get_full_name $buffer]/A]
    foreach cell $cells {
      set delay [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
        -buffer_name ${name}_${count}_delay -net_name ${name}_${count}_delayed]
      set load [get_pins [get_full_name $delay]/A]
    }
    incr count
    incr registers [llength $insts]
  }
  puts "$name: $registers registers on $count leaf nets, [llength $cells] delay cells each"
}
foreach {name pattern kind} $late_clock_groups {
  delay_registers $pattern [set ${kind}_delay_cells] $name
}

# Load both corners in every mode for repair
load_scenes

# Report the timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 > $flow_dir/timing_4_cts_before.txt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 >> $flow_dir/timing_4_cts_before.txt

# Repair slew with margin, then setup, then hold, on every mode and corner
# The margin covers the sign-off extraction of long reset and test nets,
# which the placement estimate put just under the limit.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired timing
estimate_parasitics -placement
report_scenes
report_design_area

global_connect
save_stage 4_1_cts
