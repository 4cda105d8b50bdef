# Hand-off views

source flow/common.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work_dir [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "build/handoff_work"}]
file mkdir $handoff_dir $work_dir
set design tbuf_chip
set ::clock_tree_built 1

# Liberty of each corner
set corner_libs [dict create \
  slow_1p08V_125C $lib_files \
  typ_1p20V_25C [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_lib_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast_1p32V_m40C $fast_lib_files]

# Abstract, netlists and constraints, without CORNER
if {![info exists ::env(CORNER)]} {
  read_stage 6_final

  # Write the abstract and the netlists
  # The plain netlist leaves out the fill cells, which have no pins. The one
  # with supplies keeps them for LVS.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $io_filler_cells] $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
  puts "wrote the abstract and the netlists"

  # Write the constraints of each mode at each speed grade
  # The 85 MHz files keep the names of release 1.0.
  set_mode [lindex $modes 0]
  foreach grade {85 100} {
    set ::GRADE $grade
    set suffix [expr {$grade == 85 ? "" : "_$grade"}]
    foreach mode $modes {
      set ::MODE $mode
      read_sdc -mode $mode$suffix $sdc_file
      write_sdc -mode $mode$suffix $handoff_dir/${design}_$mode$suffix.sdc
      puts "wrote the $mode constraints of the $grade MHz grade"
    }
  }
  exit
}

# Timing view of one corner
set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
  error "CORNER is $corner, and must be one of [dict keys $corner_libs]"
}
foreach lef $lef_files { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $flow_dir/6_final.odb

# Read the functional constraints without the driving cells
# The model would count the driver of clk into every clock-to-output arc,
# and the chip's integrator brings a driver of its own.
set in [open $sdc_file]
set text [read $in]
close $in
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
set undriven_sdc $work_dir/${design}_func_undriven_$corner.sdc
set out [open $undriven_sdc w]
puts -nonewline $out $text
close $out
set ::MODE func
read_sdc $undriven_sdc
source $platform_dir/setRC.tcl

# Extract the routed wires with the platform's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "wrote the $corner timing view"
