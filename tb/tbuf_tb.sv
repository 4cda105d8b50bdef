// Taranaki-TBUF top-level testbench

`timescale 1ns/1ps

module tbuf_tb;

  // Chip pins
  logic       clk;
  logic       rst_n;
  logic       sen_pclk;
  logic       sen_rst_n;
  logic       sen_fval;
  logic       sen_lval;
  logic [7:0] sen_data;
  wire        req_clk;
  logic       req_valid;
  logic [7:0] req_strip;
  logic [6:0] req_tile;
  wire        req_ready;
  wire        pix_clk;
  wire        pix_valid;
  wire        pix_error;
  wire  [7:0] pix_data;
  logic       ring_clk;
  logic       ring_rst_n;
  logic       ring_sdi;
  wire        ring_sdo;
  logic       test_mode;
  logic       scan_en;

  tbuf_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sen_pclk   (sen_pclk),
    .sen_rst_n  (sen_rst_n),
    .sen_fval   (sen_fval),
    .sen_lval   (sen_lval),
    .sen_data   (sen_data),
    .req_clk    (req_clk),
    .req_valid  (req_valid),
    .req_strip  (req_strip),
    .req_tile   (req_tile),
    .req_ready  (req_ready),
    .pix_clk    (pix_clk),
    .pix_valid  (pix_valid),
    .pix_error  (pix_error),
    .pix_data   (pix_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  real   clk_period;
  string test_name;
  int    seed;
  bit    configured;
  bit    pclk_hold;
  real   ring_delay;

  logic [511:0] case_tiles [0:63];
  logic [15:0]  case_tile_count [0:0];

  `include "tbuf_tb_model.svh"
  `include "tbuf_tb_ports.svh"
  `include "tbuf_tb_tests.svh"

  // Read the run options and set every bench variable, since gate-level runs
  // start the bench's own variables at random values
  initial begin
    clk = 1'b0;
    sen_pclk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    sen_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sen_fval = 1'b0;
    sen_lval = 1'b0;
    sen_data = 8'h00;
    req_valid = 1'b0;
    req_strip = 8'h00;
    req_tile = 7'h00;
    ring_sdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 11.75;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    m = new();
    m.clk_period = clk_period;
    m.rng_state = 32'h2545f491 ^ seed;
    if (m.rng_state == 0) m.rng_state = 1;

    m.rec_count = 0;
    m.epoch = 0;
    m.next_number = 0;
    m.w_total = 0;
    for (int i = 0; i < 7; i++) begin
      m.branch_hits[i] = 0;
      m.clamp_low[i] = 0;
      m.clamp_high[i] = 0;
    end

    // Load the clamp tiles
    for (int i = 0; i < 64; i++) case_tiles[i] = '0;
    case_tile_count[0] = 16'd0;
    $readmemh("tests/cases/bench_tiles.hex", case_tiles);
    $readmemh("tests/cases/bench_tiles_count.hex", case_tile_count);
    m.file_count = int'(case_tile_count[0]);
    if (m.file_count > 64) m.file_count = 64;
    for (int i = 0; i < 64; i++) m.file_tiles[i] = case_tiles[i];
    for (int i = 0; i < 10; i++) m.plane_hits[i] = 0;
    errors = 0;
    cycle = 0;
    xcheck_core = 0;
    xcheck_ring = 0;
    core_in_reset = 1;
    core_reset_cycle = 0;
    scan_test = 0;
    sensor_abort = 0;
    frame_taken = 0;
    capture_model = 1;
    bist_active = 0;
    frame_salt = seed * 7;
    open_rec = -1;
    sensor_blank = 8;
    strip_hold = 1;
    req_clk_seen = 0;
    ready_before = 0;
    beat = 0;
    beat_bad = 0;
    beat_unknown = 0;
    beat_wrong = 0;
    first_unknown = 0;
    first_wrong = 0;
    first_wrong_value = 0;
    last_progress = 0;
    for (int i = 0; i < NCAT; i++) begin
      cat_on_target[i] = 0;
      cat_accepted[i] = 0;
      cat_rejected[i] = 0;
    end
    answers_pixels = 0;
    answers_errors = 0;
    worst_latency = 0;
    best_latency = 1000000;
    bist_state = 0;
    rate_armed = 0;
    rate_stop = 0;
    rate_started = 0;
    rate_done = 0;
    rate_first = 0;
    rate_last = 0;
    rate_beats = 0;
    power_start = 0;
    power_end = 0;
    req_edges = 0;
    ready_edges = 0;
    req_clk_edge_time = 0;
    req_clk_edge_known = 0;
    ring_rx_count = 0;
    ring_rx_frame = 0;
    ring_rx_active = 0;
    ring_rx_bits = 0;
    ring_rx_shift = 0;
    ring_reset_edges = 0;
    ring_request = 0;
    ring_request_write = 0;
    ring_request_address = 0;
    ring_request_data = 0;
    ring_request_mode = 0;
    ring_result_got = 0;
    ring_result_value = 0;
    frames_queued = 0;
    frames_finished = 0;
    halted_rec = -1;
    stream_mode = 0;
    stream_pause = 0;
    pclk_hold = 0;
    ring_delay = 0.0;
    last_beat_time = 0;
    ring_frame_end = 0;
    configured = 1;
  end

  // Clocks, with unrelated phases
  initial begin
    wait (configured);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #3.1;

    // Stop low while pclk_hold is set, to model a sensor that halts its clock
    forever begin
      #6.25;
      if (!pclk_hold || sen_pclk) sen_pclk = ~sen_pclk;
    end
  end

  // Stretch one low phase of ring_clk by ring_delay when it is set, to place
  // a ring edge against clk
  initial begin
    wait (configured);
    #17.0;
    forever begin
      #50.0 ring_clk = ~ring_clk;
      if (!ring_clk && ring_delay > 0.0) begin
        #(ring_delay);
        ring_delay = 0.0;
      end
    end
  end

  // Run the selected test
  initial begin
    wait (configured);
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, clk_period);
    fork
      stream_loop();
      sensor_loop();
      ring_loop();
    join_none
    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "strips":       test_strips();
      "tiles":        test_tiles();
      "narrow":       test_narrow();
      "rate":         test_rate();
      "reset_core":   test_reset_core();
      "reset_sensor": test_reset_sensor();
      "reset_ring":   test_reset_ring();
      "bist":         test_bist();
      "evict":        test_evict();
      "reset_traffic": test_reset_traffic();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // Watchdog
  initial begin
    realtime limit;
    wait (configured);
    limit = (test_name == "bist") ? 7.5e6 : (test_name == "evict") ? 2.6e6 :
            (test_name == "reset_traffic") ? 3.5e6 : (test_name == "rate") ? 7.5e6 : 1.5e6;
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
