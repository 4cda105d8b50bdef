# Pad ring

# Make the pad rows inside the seal ring and bond pads
make_fake_io_site -name tbuf_io_site -width 1 -height $pad_height
make_fake_io_site -name tbuf_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site tbuf_io_site -vertical_site tbuf_io_site \
  -corner_site tbuf_corner_site -offset $io_offset

# Spread each side's pads at an even pitch
# Every pitch leaves a gap that takes an I/O filler, so no two supply pads
# abut: some of the kit's supply pads break its rules where they touch.
set side_length [expr {$die_size - 2 * ($io_offset + $pad_height)}]
set row_names {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST}
foreach {side row} $row_names {
  set names $pad_order($side)
  set pitch [expr {floor($side_length / [llength $names])}]
  set start [expr {$io_offset + $pad_height + ($side_length - $pitch * [llength $names]) / 2.0}]
  set index 0
  foreach name $names {
    set location [expr {round($start + ($index + 0.5) * $pitch - $pad_width / 2.0)}]
    place_pad -row $row -location $location $name
    incr index
  }
  puts "pads $side: [llength $names] at a pitch of $pitch um"
}

# Close the ring
place_corners sg13g2_Corner
foreach {side row} $row_names {
  place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment

# Put a bond pad outside each pad
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] u_pad_*
remove_io_rows
