# Shared start of every stage

source flow/settings.tcl
source flow/pads.tcl
set ::GRADE $grade

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $flow_dir

proc read_views {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::lib_files { read_liberty $lib }
}

proc corner_libs {name} {
  expr {$name eq "fast" ? $::fast_lib_files : $::lib_files}
}

proc read_stage {name} {
  read_views
  read_db $::flow_dir/$name.odb
}

# Time every mode at both corners, with the clocks propagated
# The SRAM clock pins get a wider hold uncertainty, which pads hold into them.
proc load_scenes {{sram_margin 1}} {
  set ::clock_tree_built 1
  foreach lib $::fast_lib_files { read_liberty $lib }
  set_mode [lindex $::modes 0]
  foreach mode $::modes {
    set ::MODE $mode
    read_sdc -mode $mode $::sdc_file
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $sram_margin * $::sram_hold_margin}] \
      [get_pins -hierarchical {*/u_macro/A_CLK */u_macro/A_BIST_CLK}]
  }
  set_mode [lindex $::modes 0]
  set ::MODE [lindex $::modes 0]
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::lib_files
    define_scene ${mode}_fast -mode $mode -liberty $::fast_lib_files
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Print the worst setup and hold slack of every scene
proc report_scenes {} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      puts "scene ${mode}_$corner"
      report_check_types -scenes ${mode}_$corner -max_delay -min_delay
    }
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Count the markers in a router report
proc drc_markers {file} {
  set in [open $file]
  set count [regexp -all {violation type} [read $in]]
  close $in
  return $count
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  puts "saved $::flow_dir/$name.odb"
}

proc snap {value step {origin 0.0}} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc snap_up {value step {origin 0.0}} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc snap_down {value step {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> index]} {
      lappend found [list $index $inst]
    }
  }
  lsort -integer -index 0 $found
}
