# Layout settings by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner slow_1p08V_125C
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
  $platform_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $sram_lef_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef]
set lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_lib_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_lib_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
# The die is the one size that synthesis at RTL freeze sets: the guide
# (Floorplan, die and core) derives it from the cell area.
set die_size 4150.0
set utilization_target 52.0
set utilization_tolerance 4.0
set seal_ring_space 70.0
set bond_pad_size 70.0
set pad_height 180.0
# Fill starts 8 um inside the kit's seal ring, whose inner edge lies 36.4 um
# from the die edge
set fill_margin 45.0
set pad_width 80.0
set core_ring_space 80.0
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set route_layers Metal2-Metal5
set grid_layers {TopMetal1 TopMetal2}
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set strip_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set directory_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set bank_pattern {g_bank\[(\d)\]\.u_bank_port/u_sram/u_macro$}
set strip_pattern {g_strip\[(\d)\]\.u_sram/u_macro$}
set directory_pattern {u_directory/g_macro\[(\d)\]\.u_sram/u_macro$}
set bank_south_space 100.0
set bank_gap 20.0
set strip_channel 60.0
set strip_gap 20.0
set directory_gap 20.0
set macro_halo 20.0

# Power grid
set core_ring_width 10.0
set core_ring_spacing 4.0
set core_ring_offset 6.0
set rail_width 0.44
set mesh_width 6.0
set mesh_pitch 100.0
set mesh_offset 20.0
set bank_strap_width 6.0
set bank_strap_pitch 60.0
set bank_stack_share 3
set bank_stack_rows 2
set bank_blocked_limit 20.0
set small_strap_width 4.0
set small_strap_pitch 40.0

# Scan
set scan_chains 8
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_pad u_pad_scan_en
set lockup_latch sg13g2_dllrq_1
set scan_input_gate sg13g2_and2_1

# Placement
set place_density 0.62
set place_pad_cells 1
set wns_goal -0.59
set modes {func bist shift}
set sdc_file constraints/tbuf.sdc
# One layout serves both speed grades, and the 100 MHz grade binds it
set grade 100

# Clock tree and repair
set cts_cluster_size 8
set cts_max_skew 0.15
set setup_margin 0.05
set hold_margin 0.05
set sram_hold_margin 0.1
set hold_uncertainty 0.05
set slew_margin 30
set req_clk_pad u_pad_req_clk
set pix_clk_pad u_pad_pix_clk
set forward_outputs {pix_valid pix_error pix_data[*] req_ready}
set forward_margin 0.65
set forward_route_allowance 0.1
set forward_delay_cell sg13g2_dlygate4sd1_1
set late_clock_buffer sg13g2_buf_4
set read_delay_cells {sg13g2_dlygate4sd3_1}
set request_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}

# Registers clocked a delay chain after their leaf of the tree: the read
# registers of each bank and the request port's capture registers. Each
# group is a clock branch of its own for scan stitching.
set late_clock_groups {
  bank_read_0 {^u_core/g_bank\[0\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_1 {^u_core/g_bank\[1\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_2 {^u_core/g_bank\[2\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_3 {^u_core/g_bank\[3\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_4 {^u_core/g_bank\[4\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_5 {^u_core/g_bank\[5\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_6 {^u_core/g_bank\[6\]\.u_bank_port/read_word\[\d+\]\$} read
  bank_read_7 {^u_core/g_bank\[7\]\.u_bank_port/read_word\[\d+\]\$} read
  request_capture {^u_core/u_request_port/(request_valid|request_strip\[\d\]|request_tile\[\d\]|req_ready)\$} request
}

# Routing
# Metal2 is kept lightest, because crowding it slows detailed routing most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The kit's extraction rules are nominal. The slow corner takes maximum RC
# and the fast corner minimum RC, as 1.12 and 0.88 times the capacitance.
set rc_corner_scale {slow 1.12 fast 0.88}
set route_time_limit 5400
