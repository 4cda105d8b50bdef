# Taranaki-TBUF constraints

# Choose the mode (func, bist or shift)
if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$::MODE ni {func bist shift}} {
    error "MODE is $::MODE, and must be func, bist or shift"
}
set shift [expr {$::MODE eq "shift"}]

# Choose the speed grade (85 or 100 MHz), which sets the core clock period
if {![info exists ::GRADE]} {
    set ::GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 85}]
}
set core_periods {85 11.75 100 10.0}
if {![dict exists $core_periods $::GRADE]} {
    error "GRADE is $::GRADE, and must be 85 or 100"
}

# Times in ns and loads in pF, as the kit's Liberty gives them
set core_period [dict get $core_periods $::GRADE]
set clk_period [expr {$shift ? 50.0 : $core_period}]
set board_load 10.0

# Bound every crossing by one core clock period, so that no bit of a Gray
# count or of held data arrives a sampling edge later than another
set crossing_bound $core_period

# Core clock

create_clock -name clk -period $clk_period [get_ports clk]

# Bound the core reset, which is asserted asynchronously and released
# through a synchronizer in each domain that it resets.
if {!$shift} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
    # The reset is asynchronous to every clock, so no hold check applies
    set_false_path -hold -from [get_ports rst_n]
}

# Sensor port, sen_pclk

if {!$shift} {
    create_clock -name sen_pclk -period 12.5 [get_ports sen_pclk]

    set sensor_inputs [get_ports {sen_data[*] sen_fval sen_lval}]
    set_input_delay -clock sen_pclk -max 5.6 $sensor_inputs
    set_input_delay -clock sen_pclk -min 0.0 $sensor_inputs

    # Bound the pixel FIFO's Gray pointers and overflow count to one core
    # clock period, so that no bit of a pointer reaches its synchronizer a
    # sampling edge later than another.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sen_pclk] -to [get_clocks clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sen_pclk]
    # Both directions end on synchronizers or on FIFO words that wait for
    # the synchronized pointer, so no hold check applies
    set_false_path -hold -from [get_clocks sen_pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks sen_pclk]

    # Bound the sensor reset, which is asserted asynchronously and released
    # through synchronizers
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports sen_rst_n]
    # The reset is asynchronous to every clock, so no hold check applies
    set_false_path -hold -from [get_ports sen_rst_n]
}

# Request port, req_clk

# Forward clk divided by two. The clock is created on the port, behind the
# divider register and its pad, because a clock created on the divider's own
# output stops the tree builder.
create_generated_clock -name req_clk -source [get_ports clk] -divide_by 2 [get_ports req_clk]
set_load $board_load [get_ports {req_clk req_ready}]

if {!$shift} {
    set request_inputs [get_ports {req_valid req_strip[*] req_tile[*]}]
    set_input_delay -clock req_clk -max 12.9 $request_inputs
    set_input_delay -clock req_clk -min 0.0 $request_inputs
    set_output_delay -clock req_clk -max 10.6 [get_ports req_ready]
    set_output_delay -clock req_clk -min 0.0 [get_ports req_ready]

    # The request registers run on clk but load only at the clk edge at which
    # req_clk rises, so the inputs have two clk periods and keep the hold
    # check of that edge.
    set_multicycle_path 2 -setup -end -from $request_inputs -to [get_clocks clk]
    set_multicycle_path 1 -hold -end -from $request_inputs -to [get_clocks clk]
    # req_ready is loaded only at that same edge, so it has one req_clk period
    # from the clk edge that launches it, and keeps the hold check of that edge.
    set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_ports req_ready]
    set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_ports req_ready]
}

# Pixel port, pix_clk

# Forward clk through the pixel clock gate and its pad
create_generated_clock -name pix_clk -source [get_ports clk] -divide_by 1 [get_ports pix_clk]
set_load $board_load [get_ports {pix_clk pix_valid pix_error pix_data[*]}]

# The pads rise and fall at different speeds, so the pixel outputs and
# req_ready need hold margin against their forwarded clocks. Layout adds
# that delay; no exception covers it.
if {!$shift} {
    set pixel_outputs [get_ports {pix_valid pix_error pix_data[*]}]
    set_output_delay -clock pix_clk -max 4.7 $pixel_outputs
    set_output_delay -clock pix_clk -min 0.0 $pixel_outputs
}

# Register ring, ring_clk

set_load $board_load [get_ports ring_sdo]

if {!$shift} {
    create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

    set_input_delay -clock ring_clk -max 40.0 [get_ports ring_sdi]
    set_input_delay -clock ring_clk -min 0.0 [get_ports ring_sdi]
    set_output_delay -clock ring_clk -max 40.0 [get_ports ring_sdo]
    set_output_delay -clock ring_clk -min 0.0 [get_ports ring_sdo]

    # Bound the snapshot handshake, the held snapshot and CONTROL to one core
    # clock period, so that held data has settled when its qualifier arrives.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Both directions end on synchronizers or on data held until the
    # synchronized acknowledge, so no hold check applies
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

    # Bound the ring reset, which is asserted asynchronously and released
    # through a synchronizer
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
    # The reset is asynchronous to every clock, so no hold check applies
    set_false_path -hold -from [get_ports ring_rst_n]
}

# Test pins

if {$shift} {
    # Put the sensor and ring registers on clk through the test clock muxes
    set_case_analysis 1 [get_ports test_mode]

    # Time every other pin against clk at 40% of its period. scan_en is
    # timed like data and never held, so that shift and capture paths are
    # both timed. The resets bypass their synchronizers in test mode.
    set scan_inputs [get_ports {sen_data[*] sen_fval sen_lval ring_sdi scan_en rst_n sen_rst_n ring_rst_n}]
    set scan_outputs [get_ports {pix_valid pix_error pix_data[*] ring_sdo}]
    set_input_delay -clock clk -max [expr {0.4 * $clk_period}] $scan_inputs
    set_input_delay -clock clk -min 0.0 $scan_inputs
    set_output_delay -clock clk -max [expr {0.4 * $clk_period}] $scan_outputs
    set_output_delay -clock clk -min 0.0 $scan_outputs

    # Drive the request port from req_clk in test mode too, as the host does.
    # Against clk at its pin, these inputs would need more delay for hold than
    # their functional setup against req_clk leaves.
    set request_inputs [get_ports {req_valid req_strip[*] req_tile[*]}]
    set request_period [expr {2.0 * $clk_period}]
    set_input_delay -clock req_clk -max [expr {0.4 * $request_period}] $request_inputs
    set_input_delay -clock req_clk -min 0.0 $request_inputs
    set_output_delay -clock req_clk -max [expr {0.4 * $request_period}] [get_ports req_ready]
    set_output_delay -clock req_clk -min 0.0 [get_ports req_ready]

    # The request registers load only at the edge at which req_clk rises, in
    # test mode as in functional operation (the request port's assertion), so
    # the inputs have two clk periods here as well and keep their hold check.
    set_multicycle_path 2 -setup -end -from $request_inputs -to [get_clocks clk]
    set_multicycle_path 1 -hold -end -from $request_inputs -to [get_clocks clk]
} else {
    # Select the functional clocks, resets and pixel data
    set_case_analysis 0 [get_ports test_mode]
    # Hold the clock gates' test enables off, as in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# Memory BIST

set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *u_macro] {
    lappend macro_pins {*}[get_pins -of_objects $macro -filter "name == A_BIST_EN"]
}
if {$::MODE eq "bist"} {
    # A register drives A_BIST_EN, and it is high on every macro during the march
    set_case_analysis 1 $macro_pins
} else {
    # A register drives A_BIST_EN, and it is low outside the march
    set_case_analysis 0 $macro_pins
}

# Every clock and port

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
