# Timing of a stage in one mode

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_stage $stage
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[file exists $flow_dir/${stage}_slow.spef]} {
  read_spef $flow_dir/${stage}_slow.spef
} elseif {[regexp {^5_} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report the worst paths and the checks that ci-flow holds
set report $flow_dir/timing_${stage}_$::MODE.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
check_setup -verbose >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Count the endpoints that no constraint reaches. Forwarded clock ports
# carry a generated clock and no data, and a synchronizer input bounded by
# set_max_delay alone is reported as unconstrained although a path limits it.
set in [open $report]
set text [read $in]
close $in
set listed {}
if {[regexp {unconstrained endpoints?\.\n((?:  \S+\n)+)} $text -> block]} {
  set listed [regexp -all -inline {\S+} $block]
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained 0
set out [open $report a]
foreach endpoint $listed {
  if {[lsearch -exact $clock_sources $endpoint] >= 0} {
    puts $out "clock output, not a data endpoint: $endpoint"
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] > 0} {
    puts $out "bounded by an exception: $endpoint"
    continue
  }
  puts $out "unconstrained: $endpoint"
  incr unconstrained
}
close $out
set figures [format "mode %s wns %.3f tns %.3f hold %.3f unconstrained %d" $::MODE $wns $tns $hold $unconstrained]
puts $figures
set out [open $flow_dir/timing_${stage}_$::MODE.sum w]
puts $out $figures
close $out
