# Clock tree report

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Load one corner only
# With two corners in one session a forwarded clock takes the slow latency up
# to its gate at the fast corner too, so each corner gets a session.
foreach lef $lef_files { read_lef $lef }
foreach lib [corner_libs $corner_name] { read_liberty $lib }
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[file exists $flow_dir/${stage}_$corner_name.spef]} {
  read_spef $flow_dir/${stage}_$corner_name.spef
} elseif {[regexp {^[567]_} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $flow_dir/clocks_${stage}_${::MODE}_$corner_name.txt
set out [open $flow_dir/clocks_${stage}_${::MODE}_$corner_name.sum w]
close [open $report w]
proc say {text} {
  puts $text
  puts $::out $text
}

# Find the latency of a pin, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} { return "" }
  expr {($early + $late) / 2.0}
}

# Name the late clock group of a register, if it has one
proc late_group {name} {
  foreach {group pattern kind} $::late_clock_groups {
    if {[regexp $pattern $name]} { return $group }
  }
  return ""
}

# Sum up each clock's register arrivals
# The late clock groups are given on their own below. Clock gates and
# dividers drive clocks of their own and are no sinks. The
# sensor and ring registers also count under clk through their test muxes,
# and are left out of it. The SRAM clock pins are given against the mean.
say "stage $stage, mode $::MODE, corner $corner_name"
say [format "%-10s %7s %9s %9s %9s %9s  %s" clock sinks min_ns mean_ns max_ns spread_ns "SRAM pins - mean"]
set primaries {}
foreach clock [get_clocks *] {
  if {![get_property $clock is_generated]} { lappend primaries [get_name $clock] }
}
foreach name $primaries {
  set others {}
  foreach other $primaries {
    if {$other eq $name} { continue }
    foreach pin [all_registers -clock $other -clock_pins] { dict set others [get_full_name $pin] 1 }
  }
  set values {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} { continue }
    if {[dict exists $others [get_full_name $pin]] && $name eq "clk"} { continue }
    if {[late_group [get_full_name $cell]] ne ""} { continue }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} { continue }
    set value [latency $pin]
    if {$value ne ""} { lappend values $value }
  }
  if {![llength $values]} {
    say [format "%-10s %7d" $name 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set macro_text "-"
  if {$name eq "clk"} {
    set offsets {}
    foreach pin [get_pins -hierarchical {*/u_macro/A_CLK */u_macro/A_BIST_CLK}] {
      set value [latency $pin]
      if {$value ne ""} { lappend offsets [expr {$value - $mean}] }
    }
    if {[llength $offsets]} {
      set macro_text [format "%+.3f to %+.3f (%d pins)" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
    }
  }
  say [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f  %s" $name [llength $values] $low $mean $high [expr {$high - $low}] $macro_text]
  if {$name eq "clk"} { set clk_mean $mean }
}

# Give each late group's arrival against what it is clocked after
# A bank's read registers count from their macro's A_CLK, the request port's
# capture registers from the mean of the clk registers.
say "late clock groups"
foreach {group pattern kind} $late_clock_groups {
  set values {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[regexp $pattern [get_full_name [$pin instance]]]} {
      set value [latency $pin]
      if {$value ne ""} { lappend values $value }
    }
  }
  if {![llength $values]} { continue }
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {[regexp {^bank_read_(\d)$} $group -> bank]} {
    set reference [latency [get_pins "u_core/g_bank\\\[$bank\\\].u_bank_port/u_sram/u_macro/A_CLK"]]
    set against "A_CLK"
  } else {
    set reference $clk_mean
    set against "clk mean"
  }
  say [format "%-16s %3d registers %9.3f ns, %+.3f ns after %s" $group [llength $values] $group_mean \
    [expr {$group_mean - $reference}] $against]
}

# Report the skew that the timer sees between joined registers
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

# Time the forwarded outputs against their clocks
say "forwarded outputs"
foreach {clock ports} {pix_clk {pix_valid pix_error pix_data[*]} req_clk {req_ready}} {
  if {![llength [get_clocks -quiet $clock]]} { continue }
  foreach kind {max min} {
    set worst ""
    set worst_port ""
    foreach port [get_ports $ports] {
      set slack [get_property $port [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
      if {$slack eq "" || abs($slack) > 1e6} { continue }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port [get_full_name $port]
      }
    }
    if {$worst ne ""} {
      say [format "%-8s %-4s worst %7.3f ns at %s" $clock [expr {$kind eq "max" ? "setup" : "hold"}] $worst $worst_port]
    }
  }
  report_checks -path_delay min_max -to [get_ports $ports] -format full_clock_expanded -digits 3 >> $report
}

say [format "worst setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
