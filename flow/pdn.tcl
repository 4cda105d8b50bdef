# Power grid

source flow/common.tcl
read_stage 2_2_scan

set bank_depth [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, mesh and cell rails
# The ring is not joined to the pad ring's supply bus: the pad straps below
# feed it from the core supply pads alone.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers $grid_layers -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Banks: TopMetal1 straps across the turned Metal4 supply stripes
# A VDD strap runs over the periphery's own VDD! stripes, which lie in a band
# along the pin edge: east in the west column, west in the east column.
# Two rows of cuts are enough for the current and keep the Metal5 landing
# pads low, so that signals can cross the bank on Metal5 between them.
set bank_periphery 38.825
foreach {orientation band_center} [list R90 [expr {$bank_depth - $bank_periphery / 2.0}] R270 [expr {$bank_periphery / 2.0}]] {
  set first [expr {$band_center - $bank_strap_width / 2.0}]
  set offset [snap [expr {$first - floor($first / $bank_strap_pitch) * $bank_strap_pitch}] 0.01]
  define_pdn_grid -name bank_$orientation -macro -cells $bank_master -orient $orientation \
    -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid bank_$orientation -layer TopMetal1 -width $bank_strap_width \
    -pitch $bank_strap_pitch -spacing [expr {$bank_strap_pitch / 2.0 - $bank_strap_width}] -offset $offset
  add_pdn_connect -grid bank_$orientation -layers {Metal4 TopMetal1} -max_rows $bank_stack_rows
  add_pdn_connect -grid bank_$orientation -layers {TopMetal1 TopMetal2}
}

# Strip buffers and directory: Metal5 across their upright stripes
define_pdn_grid -name small_grid -macro -cells [list $strip_master $directory_master] -grid_over_boundary
add_pdn_stripe -grid small_grid -layer Metal5 -width $small_strap_width \
  -pitch $small_strap_pitch -offset [expr {$small_strap_pitch / 4.0}]
add_pdn_connect -grid small_grid -layers {Metal4 Metal5}
add_pdn_connect -grid small_grid -layers {Metal5 TopMetal1}

pdngen

# Keep the via stacks over each bank on one third of its supply stripes
# pdngen drops a stack at every crossing. Only the stacks on stripes 0, 3, 6
# and so on of each net stay, the same ones under every strap, so that the
# Metal5 rows between them stay free for signals across the bank.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $bank_master]
foreach net {VDD VSS} {
  set stripes($net) {}
}
foreach mterm [$master getMTerms] {
  set net [expr {[string match VSS* [$mterm getName]] ? "VSS" : "VDD"}]
  if {[$mterm getSigType] ni {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend stripes($net) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
foreach net {VDD VSS} {
  set stripes($net) [lsort -integer -unique $stripes($net)]
}

proc stripe_rank {positions position} {
  set best 0
  set distance inf
  set rank 0
  foreach stripe $positions {
    if {abs($stripe - $position) < $distance} {
      set distance [expr {abs($stripe - $position)}]
      set best $rank
    }
    incr rank
  }
  return $best
}

set removed 0
set kept 0
foreach pair [find_macros $bank_master $bank_pattern] {
  set inst [lindex $pair 1]
  set bbox [$inst getBBox]
  set turned_west [expr {[$inst getOrient] eq "R90"}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} { continue }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![regexp {^via[45]_} [$via getName]]} { continue }
        } elseif {[[$box getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set along [expr {$turned_west ? $y - [$bbox yMin] : [$bbox yMax] - $y}]
        if {[stripe_rank $stripes($net) $along] % $bank_stack_share == 0} {
          incr kept
        } else {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "bank via stacks: kept $kept shapes, removed $removed"

source flow/pad_straps.tcl

# Check that the grid holds together from the pads
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    error "the $net grid is not connected"
  }
}

save_stage 2_3_pdn
