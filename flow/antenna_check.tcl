# Antenna check of a routed stage by the open checker

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# Read the routed DEF, which is how the open tools take the layout
foreach lef $lef_files { read_lef $lef }
read_def $flow_dir/$stage.def

# List each net that breaks a rule, with its pins
# The layout tool's own checker left out a Metal2 wire at an SRAM address
# pin (ratio 202 against 200), which this checker and sign-off count.
set report $flow_dir/${stage}_antenna_open.rpt
set violations [check_antennas -report_file $report]
set out [open $flow_dir/${stage}_antenna_nets.txt w]
set in [open $report]
set net ""
set pin ""
set listed {}
while {[gets $in line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
    if {[lsearch -exact $listed "$net $pin"] < 0} {
      lappend listed "$net $pin"
      puts $out "$net $pin"
    }
  }
}
close $in
close $out
puts "antenna check of $stage: $violations violations, [llength $listed] pins listed in ${stage}_antenna_nets.txt"
