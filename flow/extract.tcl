# Parasitics of a routed stage

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# Read the saved database without Liberty
# With the pad Liberty loaded, the extraction put 1.5 pF on the pin shapes of
# every pad cell, which added 1.6 ns to each port path. Without it the bond
# pad net takes 0.02 pF, as its metal gives.
foreach lef $lef_files { read_lef $lef }
read_db $flow_dir/$stage.odb

# Give each cut layer the resistance of the technology LEF
set in [open [lindex $lef_files 0]]
set layer ""
set cut 0
while {[gets $in line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut layer $layer: $ohms ohm"
  }
}
close $in

# Extract at nominal RC
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef

# Write each corner's copy, its capacitance scaled by the unit
set in [open $flow_dir/$stage.spef]
set nominal [read $in]
close $in
foreach {corner scale} $rc_corner_scale {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "$stage.spef has no capacitance unit of 1 PF"
  }
  set out [open $flow_dir/${stage}_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  puts "wrote $flow_dir/${stage}_$corner.spef, capacitance times $scale"
}
unset nominal scaled

# Time every mode at both corners on the extracted wires
# The report leaves out the repair's hold margin into the SRAMs.
foreach lib $lib_files { read_liberty $lib }
load_scenes 0
foreach mode $modes {
  foreach corner {slow fast} {
    read_spef -corner ${mode}_$corner $flow_dir/${stage}_$corner.spef
  }
}
report_scenes
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $flow_dir/timing_$stage.txt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $flow_dir/timing_$stage.txt
