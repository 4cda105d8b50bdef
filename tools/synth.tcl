# Synthesis of tbuf_chip

lassign $argv out read_tiles
set extra [lrange $argv 2 end]
if {$out eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT \[READ_TILES \[FILE..\]\]"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set equivalence $out/eqcheck/in
file mkdir $out $equivalence
set_thread_count 4

# Read the slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep the pads out of the mapper, which would take an input pad for a buffer
set_dont_use {sg13g2_IOPad*}

# Collect the sources
set sources [lsort [glob rtl/*.sv]]
if {$read_tiles ne "" && $read_tiles ne "-"} {
    set sized $out/read_tiles_$read_tiles
    file mkdir $sized
    set handle [open rtl/tbuf_core.sv]
    set text [read $handle]
    close $handle
    if {![regsub {(parameter\s+int\s+READ_TILES\s*=\s*)\d+} $text "\\1$read_tiles" text]} {
        error "rtl/tbuf_core.sv has no READ_TILES default to replace"
    }
    set handle [open $sized/tbuf_core.sv w]
    puts -nonewline $handle $text
    close $handle
    set sources [lreplace $sources [lsearch -exact $sources rtl/tbuf_core.sv] [lsearch -exact $sources rtl/tbuf_core.sv] $sized/tbuf_core.sv]
    puts "synth: READ_TILES = $read_tiles from $sized/tbuf_core.sv"
}
lappend sources {*}$extra
puts "synth: [llength $sources] source files"

# Keep every register under its own name and polarity, for the sign-off RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
read_rtl -top tbuf_chip {*}$sources
link_design

# Keep the instantiated clock gates, clock muxes and test muxes, which an
# always-open gate or a constant select would otherwise let go
set kept {}
foreach cell [get_cells -hierarchical {*u_gate *u_mux}] {
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
        lappend kept $cell
    }
}
puts "synth: [llength $kept] clock gates and muxes held"
set_dont_touch $kept

# Read the functional constraints of the 100 MHz grade, which binds the one
# netlist of both grades
set MODE func
set GRADE 100
read_sdc constraints/tbuf.sdc

# Build, with the stages that guide the equivalence check
synthesize -stages $equivalence/stages

# Write the netlist, once for layout and once for the equivalence check
write_netlist $out/tbuf_chip.v
write_netlist $equivalence/tbuf_chip.v
write_reference $equivalence/ref.v

# Report cells and area
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks > $out/checks.txt

# Count logic cells, without buffers, ties, pads and macros
set total 0
set logic 0
set area 0.0
set cell_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_IOPad* $name] || [string match RM_IHPSG13_* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $name]} {
        incr logic
    }
}

# Write the counts
set handle [open $out/counts.txt w]
puts $handle "logic_cells $logic"
puts $handle "total_cells $total"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "area_um2 [format %.1f $area]"
close $handle
puts "synth: $logic logic cells, $total cells in all, [format %.0f $cell_area] um2 of standard cells, [format %.0f $area] um2 with pads and macros"
