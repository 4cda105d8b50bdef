# Timing of a placed stage in one mode

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_stage $stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report the worst paths and the checks that ci-flow holds
set report $flow_dir/timing_${stage}_$::MODE.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
check_setup -verbose >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Count the endpoints that no constraint reaches
set in [open $report]
set text [read $in]
close $in
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
set figures [format "mode %s wns %.3f tns %.3f hold %.3f unconstrained %d" $::MODE $wns $tns $hold $unconstrained]
puts $figures
set out [open $flow_dir/timing_${stage}_$::MODE.sum w]
puts $out $figures
close $out
