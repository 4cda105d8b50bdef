# Scan flop swap

source flow/common.tcl
read_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
puts "scan enable net [$scan_enable getName]"

# Tie the scan data low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie]
set scan_data [odb::dbNet_create $block scan_data_tie]
[$tie findITerm L_LO] connect $scan_data

# Swap each flop for its scan twin
# The twin has two more pins, so the flop is made anew under its own name
# and takes over every connection of the old one.
array set twin $scan_map
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} { continue }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $scan_data
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[info exists twin([[$inst getMaster] getName])]} { incr left }
}
if {$left > 0} { error "$left flops were not swapped" }

global_connect
save_stage 2_2_scan
