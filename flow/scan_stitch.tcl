# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_map]

# Find the clock branch of a flop
# The trace passes buffers, inverters and clock gates, and stops at a pad or
# at a test clock mux, whose output is a branch of its own.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return none }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv)} $master]} {
      set input [expr {[string match *lgcp* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return [$inst getName]
  }
  return [$net getName]
}

# Group the scan flops by clock branch
# The registers that the clock tree step clocks late form branches of their
# own already, so that a lockup latch stands at each of their chain ends.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set branch [clock_branch [$inst findITerm CLK]]
  foreach {name pattern kind} $late_clock_groups {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set branch late_$name
    }
  }
  dict lappend groups $branch $inst
}
set total 0
dict for {branch members} $groups {
  puts "clock branch $branch: [llength $members] flops"
  incr total [llength $members]
}

# Order each group in a snake over bands of rows
set band [expr {round(40.0 * $dbu)}]
proc snake_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  list $row $along
}
set ordered {}
foreach branch [lsort [dict keys $groups]] {
  set keyed {}
  foreach inst [dict get $groups $branch] {
    lappend keyed [list {*}[snake_key $inst $band] $inst $branch]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $item 2 3]
  }
}

# Keep each synchronizer's stages together, first stage first, so that the
# scan path out of a stage that is not the last goes only to the next stage.
# The crossing check allows a synchronizer stage no other load.
proc sync_group {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)/sync_stage\[(\d+)\]} $name -> prefix stage]} {
    return [list $prefix $stage]
  }
  return {}
}
set sync_members [dict create]
foreach member $ordered {
  set group [sync_group [lindex $member 0]]
  if {$group ne ""} {
    dict lappend sync_members [lindex $group 0] [list [lindex $group 1] $member]
  }
}
set grouped {}
set placed_groups {}
foreach member $ordered {
  set group [sync_group [lindex $member 0]]
  if {$group eq ""} {
    lappend grouped $member
    continue
  }
  set prefix [lindex $group 0]
  if {$prefix in $placed_groups} { continue }
  lappend placed_groups $prefix
  foreach staged [lsort -integer -index 0 [dict get $sync_members $prefix]] {
    lappend grouped [lindex $staged 1]
  }
}
set ordered $grouped

# Cut the order into chains that differ by one flop at most
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set cuts {}
set position 0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  incr position [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend cuts $position
}

# Move a synchronizer that a cut would split to just after the cut
foreach cut $cuts {
  set first [expr {$cut - 1}]
  set prefix [lindex [sync_group [lindex $ordered $first 0]] 0]
  if {$prefix eq ""} { continue }
  set next [lindex [sync_group [lindex $ordered $cut 0]] 0]
  if {$next ne $prefix} { continue }
  set start $first
  while {$start > 0 && [lindex [sync_group [lindex $ordered [expr {$start - 1}] 0]] 0] eq $prefix} {
    incr start -1
  }
  set end $cut
  while {$end + 1 < [llength $ordered] && [lindex [sync_group [lindex $ordered [expr {$end + 1}] 0]] 0] eq $prefix} {
    incr end
  }
  set moved [lrange $ordered $start $end]
  set ordered [lreplace $ordered $start $end]
  set ordered [linsert $ordered [expr {$start + 4}] {*}$moved]
}

set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# Make a net on a pin that has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Tie the lockup latches' resets high
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set reset_high [odb::dbNet_create $block scan_lockup_reset]
[$tie_high findITerm L_HI] connect $reset_high

# Stitch each chain from its sensor data pad to its pixel data mux
# A lockup latch, open while the clock of the flop before it is low, holds
# the shifted bit where the chain moves to another clock branch.
set latches 0
set scan_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {u_pixel_out/g_scan\[(\d)\]\.u_mux/u_mux$} [string map {\\ ""} [$inst getName]] -> index]} {
    lappend scan_muxes [list $index $inst]
  }
}
set scan_muxes [lsort -integer -index 0 $scan_muxes]

# Gate each scan input with test_mode beside its pad
# The sensor data pads would otherwise reach the first scan data pin of each
# chain in func and bist too, a path from sen_pclk into clk that the
# crossing bound times. With test_mode held low the gate removes it.
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set core [$block getCoreArea]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # Put the gate between the pad and the chain
  set pad [$block findInst u_pad_sen_data_$chain]
  set scan_in [[$pad findITerm p2c] getNet]
  set gate [odb::dbInst_create $block [$db findMaster $scan_input_gate] scan_input_gate_$chain]
  [$gate findITerm A] connect $scan_in
  [$gate findITerm B] connect $test_mode_net
  set previous [odb::dbNet_create $block scan_input_$chain]
  [$gate findITerm X] connect $previous
  lassign [[$pad findITerm p2c] getAvgXY] found x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], $y))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Stitch the flops in order
  set previous_branch ""
  foreach member [lindex $chains $chain] {
    lassign $member inst branch
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_$latches]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $reset_high
      set previous [pin_net [$latch findITerm Q] scan_lockup_q_$latches]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [pin_net [$inst findITerm Q] "[$inst getName]__scan_q"]
    set previous_inst $inst
    set previous_branch $branch
  }
  lassign [lindex $scan_muxes $chain] index mux
  if {$index != $chain} { error "no scan output mux for chain $chain" }
  set test_input [$mux findITerm A1]
  $test_input disconnect
  $test_input connect $previous
  puts "chain $chain: [llength [lindex $chains $chain]] flops, ends on [$previous_inst getName]"
}
puts "stitched $total flops into $scan_chains chains with $latches lockup latches and $scan_chains input gates"

# Remove the scan data tie and any buffers that placement put on its net,
# which have no loads left once every chain is stitched
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
  odb::dbInst_destroy $tie
}
set tie_net [$block findNet scan_data_tie]
set dead_nets {}
if {$tie_net ne "NULL"} {
  lappend dead_nets $tie_net
}
set removed 0
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      error "scan data tie still drives [$inst getName]"
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend dead_nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "removed the scan data tie and $removed buffers on its net"
