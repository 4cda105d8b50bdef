# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Put one macro on the site grid and fix it
proc put_macro {inst x y orientation} {
  set x [snap_up $x $::site_width $::core_x0]
  set y [snap_up $y $::row_height $::core_y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s %-4s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# Find the macros
set banks [find_macros $bank_master $bank_pattern]
set strips [find_macros $strip_master $strip_pattern]
set directories [find_macros $directory_master $directory_pattern]
if {[llength $banks] != 8 || [llength $strips] != 2 || [llength $directories] != 4} {
  error "found [llength $banks] banks, [llength $strips] strip buffers and [llength $directories] directory macros, not 8, 2 and 4"
}

# Stack the banks in two columns, pins toward the spine
# Turned a quarter, a bank is as wide as its unturned height.
lassign [macro_size [lindex $banks 0 1]] bank_length bank_depth
set column_height [expr {$bank_south_space + 4 * $bank_length + 3 * $bank_gap}]
if {$column_height > $core_y1 - $core_y0} {
  error "bank columns need $column_height um, and the core is [expr {$core_y1 - $core_y0}] um tall"
}
set east_x [snap_down [expr {$core_x1 - $bank_depth}] $site_width $core_x0]
foreach pair $banks {
  lassign $pair index inst
  set level [expr {$index % 4}]
  set y [expr {$core_y0 + $bank_south_space + $level * ($bank_length + $bank_gap)}]
  if {$index < 4} {
    put_macro $inst $core_x0 $y R90
  } else {
    put_macro $inst $east_x $y R270
  }
}
set spine_x0 [expr {$core_x0 + $bank_depth}]
set spine_x1 $east_x

# Put the strip buffers in the south-west of the spine, pins north
lassign [macro_size [lindex $strips 0 1]] strip_width strip_height
foreach pair $strips {
  lassign $pair index inst
  set x [expr {$spine_x0 + $strip_channel + $index * ($strip_width + $strip_gap)}]
  put_macro $inst $x [expr {$core_y0 + $bank_south_space}] MX
}

# Put the directory in the middle of the spine, pins facing out
# The south pair faces south and the north pair north, toward the logic.
lassign [macro_size [lindex $directories 0 1]] directory_width directory_height
set middle_x [expr {($spine_x0 + $spine_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
foreach pair $directories {
  lassign $pair index inst
  set column [expr {$index % 2}]
  set north [expr {$index / 2}]
  set x [expr {$middle_x - $directory_width - $directory_gap / 2.0 + $column * ($directory_width + $directory_gap)}]
  if {$north} {
    put_macro $inst $x [expr {$middle_y + $directory_gap / 2.0}] MX
  } else {
    put_macro $inst $x [expr {$middle_y - $directory_gap / 2.0 - $directory_height}] R0
  }
}
