# Shared start of every stage

source flow/settings.tcl
source flow/pads.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $flow_dir

proc read_views {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::lib_files { read_liberty $lib }
}

proc read_stage {name} {
  read_views
  read_db $::flow_dir/$name.odb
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
