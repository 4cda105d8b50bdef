# Worst slack of each path class

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 100}]
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow_dir/${stage}_$corner_name.spef"}]

# Load one corner, from the stage's DEF when no database is given
foreach lef $lef_files { read_lef $lef }
foreach lib [corner_libs $corner_name] { read_liberty $lib }
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_db $flow_dir/$stage.odb
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Read the parasitics, or estimate them from the placement before routing
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  error "no parasitics at $spef"
}

# Name the class of a path from its ends
# The classes follow the speed grade's budget: bank reads, the rebuild
# loop, the request port, scan inputs under the crossing bound and the pixel
# outputs; every other path counts under the unit of its endpoint.
proc path_class {from to} {
  if {[regexp {^req_(valid|strip|tile)} $from]} { return "request inputs" }
  if {$to eq "req_ready"} { return "req_ready output" }
  if {[regexp {^pix_} $to]} { return "pixel outputs" }
  if {[regexp {^sen_data} $from] && ![regexp {u_sensor_port/} $to]} { return "scan inputs (crossing bound)" }
  if {[regexp {^(sen_|ring_sdi)} $from]} { return "sensor and ring inputs" }
  if {[regexp {u_macro/A_DOUT} $from]} { return "macro reads" }
  if {[regexp {u_decompressor/beat_pixel} $to]} { return "rebuild loop" }
  if {[regexp {^u_core/(g_bank\[\d\]\.)?(u_[a-z_]+)} $to -> bank unit]} { return "other, $bank$unit" }
  return "other, [lindex [split $to /] 0]"
}

# Collect the worst path to each endpoint, setup at the slow corner and
# hold at the fast one
set delay [expr {$corner_name eq "fast" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 8.0]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set class [path_class [string map {\\ ""} $from] [string map {\\ ""} $to]]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $from $to]
  }
  if {$slack < 0} { dict incr count $class }
}

# Report the classes, worst first, and the worst path of each in full
set report $flow_dir/classes_${stage}_${::GRADE}_${::MODE}_$corner_name.txt
set paths_report $flow_dir/classes_${stage}_${::GRADE}_${::MODE}_${corner_name}_paths.txt
close [open $paths_report w]
set out [open $report w]
set title "stage $stage, grade $::GRADE, mode $::MODE, corner $corner_name, $delay delay, parasitics $spef"
puts $title
puts $out $title
foreach item [lsort -real -index 1 [lmap {class value} $worst { list $class [lindex $value 0] }]] {
  lassign $item class slack
  lassign [dict get $worst $class] slack from to
  set missing [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
  set line [format "%-34s %8.3f ns %5d endpoints below 0   %s -> %s" $class $slack $missing $from $to]
  puts $line
  puts $out $line
  set start [get_pins -quiet $from]
  if {[llength $start] == 0} { set start [get_ports $from] }
  set end [get_pins -quiet $to]
  if {[llength $end] == 0} { set end [get_ports $to] }
  report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $paths_report
}
close $out
puts "wrote $report and $paths_report"
