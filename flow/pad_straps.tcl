# Pad straps

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Make a via array that fills an overlap of TopMetal1 and TopMetal2
proc top_via {width height} {
  set name "pad_strap_via_${width}_${height}"
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set tech [[ord::get_db] getTech]
  set cut 900
  set space 1060
  set enclosure 500
  set columns [expr {max(1, ($width - 2 * $enclosure + $space) / ($cut + $space))}]
  set rows [expr {max(1, ($height - 2 * $enclosure + $space) / ($cut + $space))}]
  set params [odb::dbViaParams]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  list $x0 $y0 $x1 $y1
}

# Put a via array on an overlap, in whole even units
proc place_top_via {swire area} {
  lassign $area x0 y0 x1 y1
  set x0 [expr {($x0 + 9) / 10 * 10}]
  set y0 [expr {($y0 + 9) / 10 * 10}]
  set x1 [expr {$x1 / 10 * 10}]
  set y1 [expr {$y1 / 10 * 10}]
  set via [top_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Collect the grid's top-layer shapes
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        foreach layer {TopMetal1 TopMetal2} { lappend shapes [list $net $layer VIA $rect] }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in {TopMetal1 TopMetal2}} { lappend shapes [list $net $layer [$box getWireShapeType] $rect] }
      }
    }
  }
}

# Find a net's ring conductor on one side of the core
proc ring_side {net side} {
  set best {}
  foreach shape $::shapes {
    lassign $shape owner layer type rect
    if {$owner ne $net || $type ne "RING"} { continue }
    lassign $rect x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    if {$horizontal != ($side in {south north})} { continue }
    set key [dict get {south 1 west 0 north 3 east 2} $side]
    set position [lindex $rect $key]
    if {$best eq "" || ($side in {south west} && $position < [lindex $best 1 $key])
        || ($side in {north east} && $position > [lindex $best 1 $key])} {
      set best [list $layer $rect]
    }
  }
  return $best
}

# Draw straps from each core supply pad's own pins to its ring conductor
# VDD is the outer conductor and is reached on TopMetal2 from the pad's
# TopMetal2 pin. VSS starts on the pad's TopMetal1 pin and crosses the VDD
# conductor on the other top layer. Straps stay 25 um wide at most, because
# the kit wants slits in any plate over 35 um square.
set strap_max [expr {round(25.0 * $dbu)}]
set strap_min [expr {round(8.0 * $dbu)}]
set strap_gap [expr {round(6.0 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]
set straps 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_} [$inst getName] -> kind]} { continue }
  set net [string toupper $kind]
  set bbox [$inst getBBox]
  if {[$bbox yMax] <= [$core yMin]} {
    set side south
  } elseif {[$bbox yMin] >= [$core yMax]} {
    set side north
  } elseif {[$bbox xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set vertical [expr {$side in {south north}}]

  # Pick the pad's pin next to its inner edge
  set pin_layer [expr {$net eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  set inner [dict get [list south [$bbox yMax] north [$bbox yMin] west [$bbox xMax] east [$bbox xMin]] $side]
  set pin {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne [string tolower $net]} { continue }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] ne $pin_layer} { continue }
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set distance [expr {$vertical ? min(abs([$rect yMin] - $inner), abs([$rect yMax] - $inner)) : min(abs([$rect xMin] - $inner), abs([$rect xMax] - $inner))}]
      if {$pin eq "" || $distance < [lindex $pin 0]} { set pin [list $distance $box] }
    }
  }
  set pin [lindex $pin 1]
  lassign [ring_side $net $side] ring_layer ring

  # Put the VSS strap on the top layer that the VDD ring leaves free here
  if {$net eq "VDD"} {
    set strap_layer TopMetal2
  } else {
    set strap_layer [expr {[lindex [ring_side VDD $side] 0] eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  }

  # Span the corridor from the pin to the far edge of the ring
  # Across the side, the strap stays 7.5 um inside the pad's edges.
  set margin [expr {round(7.5 * $dbu)}]
  if {$vertical} {
    set across [list [expr {max([lindex $pin 0], [$bbox xMin] + $margin)}] [expr {min([lindex $pin 2], [$bbox xMax] - $margin)}]]
    set along [expr {$side eq "south" ? [list [lindex $pin 1] [lindex $ring 3]] : [list [lindex $ring 1] [lindex $pin 3]]}]
  } else {
    set across [list [expr {max([lindex $pin 1], [$bbox yMin] + $margin)}] [expr {min([lindex $pin 3], [$bbox yMax] - $margin)}]]
    set along [expr {$side eq "west" ? [list [lindex $pin 0] [lindex $ring 2]] : [list [lindex $ring 0] [lindex $pin 2]]}]
  }

  # Keep clear of every other shape on the strap's layer in the corridor
  set blocked {}
  foreach shape $shapes {
    lassign $shape owner layer type rect
    if {$layer ne $strap_layer || $rect eq $ring} { continue }
    lassign $rect x0 y0 x1 y1
    if {$vertical} {
      set hit [expr {$y1 > [lindex $along 0] && $y0 < [lindex $along 1]}]
      set span [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    } else {
      set hit [expr {$x1 > [lindex $along 0] && $x0 < [lindex $along 1]}]
      set span [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
    }
    if {$hit} { lappend blocked $span }
  }
  set free [list $across]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span b0 b1
    set next {}
    foreach interval $free {
      lassign $interval f0 f1
      if {$b1 <= $f0 || $b0 >= $f1} { lappend next $interval; continue }
      if {$b0 > $f0} { lappend next [list $f0 $b0] }
      if {$b1 < $f1} { lappend next [list $b1 $f1] }
    }
    set free $next
  }

  # Cut the free intervals into straps and draw them
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set count 0
  foreach interval $free {
    lassign $interval f0 f1
    while {$f1 - $f0 >= $strap_min} {
      set width [expr {min($strap_max, $f1 - $f0)}]
      set s0 $f0
      set s1 [expr {$f0 + $width}]
      if {$vertical} {
        set strap [list $s0 [lindex $along 0] $s1 [lindex $along 1]]
      } else {
        set strap [list [lindex $along 0] $s0 [lindex $along 1] $s1]
      }
      odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
      if {$strap_layer ne $ring_layer} { place_top_via $swire [overlap $strap $ring] }
      if {$strap_layer ne $pin_layer} { place_top_via $swire [overlap $strap $pin] }
      incr count
      set f0 [expr {$s1 + $strap_gap}]
    }
  }
  if {$count == 0} { error "no room for a strap from [$inst getName] to the $net ring" }
  puts [format "pad strap %-14s %-5s %-9s %d straps" [$inst getName] $side $strap_layer $count]
  incr straps $count
}
puts "pad straps: $straps"
