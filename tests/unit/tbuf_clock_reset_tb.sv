// Clock and reset unit test

module tbuf_clock_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic sen_pclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sen_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sen_clock;
  logic ring_clock;
  logic core_reset_n;
  logic sensor_reset_n;
  logic fifo_write_reset_n;
  logic sensor_clear;
  logic ring_reset_n;
  logic req_clk;
  logic req_phase;

  tbuf_clock_reset dut (
    .clk                (clk),
    .sen_pclk           (sen_pclk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .sen_rst_n          (sen_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .sen_clock          (sen_clock),
    .ring_clock         (ring_clock),
    .core_reset_n       (core_reset_n),
    .sensor_reset_n     (sensor_reset_n),
    .fifo_write_reset_n (fifo_write_reset_n),
    .sensor_clear       (sensor_clear),
    .ring_reset_n       (ring_reset_n),
    .req_clk            (req_clk),
    .req_phase          (req_phase)
  );

  always #5.875 clk = !clk;
  always #50 ring_clk = !ring_clk;

  initial begin
    #2.1;
    forever #6.25 sen_pclk = !sen_pclk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic expect_value(logic value, logic wanted, string name);
    if (value !== wanted) begin
      fail($sformatf("%s is %b, expected %b", name, value, wanted));
    end
  endtask

  // req_phase and req_clk: phase high exactly in the cycle before each rise.
  // The divider has no reset, so the check starts once it is known.
  logic req_clk_last = 1'b0;
  logic req_phase_last = 1'bx;
  realtime high_since = 0;

  always @(posedge clk) begin
    #0.5;
    if (!test_mode && !$isunknown({req_clk, req_phase_last}) && req_clk !== req_phase_last) begin
      fail("req_clk did not follow req_phase");
    end
    req_clk_last = req_clk;
    req_phase_last = req_phase;
  end

  always @(negedge req_clk) begin
    if ($realtime - high_since < 11.7) begin
      fail($sformatf("req_clk high for only %0.2f ns", $realtime - high_since));
    end
  end

  always @(posedge req_clk) begin
    high_since = $realtime;
  end

  // Edge counters for the release checks
  int clk_edges = 0;
  int sen_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge sen_clock) begin
    sen_edges++;
  end

  always @(posedge ring_clock) begin
    ring_edges++;
  end

  task automatic check_edges(int count, int wanted, string name);
    if (count != wanted) begin
      fail($sformatf("%s took %0d edges, expected %0d", name, count, wanted));
    end
  endtask

  initial begin
    #1ms;
    fail("time-out");
    $finish;
  end

  task automatic report_step(string name);
    $display("  %s: errors %0d", name, errors);
  endtask

  initial begin
    $display("tbuf_clock_reset: unit test");
    #200;

    // Release every reset after two edges of its own clock
    @(negedge clk);
    rst_n = 1'b1;
    sen_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_value(core_reset_n, 1'b0, "core_reset_n at release");
    fork
      begin
        int start;
        start = clk_edges;
        wait (core_reset_n === 1'b1);
        check_edges(clk_edges - start, 2, "core release");
      end
      begin
        int start;
        start = sen_edges;
        wait (sensor_reset_n === 1'b1);
        check_edges(sen_edges - start, 2, "sensor release");
      end
      begin
        int start;
        start = sen_edges;
        wait (fifo_write_reset_n === 1'b1);
        check_edges(sen_edges - start, 2, "FIFO write release");
      end
      begin
        int start;
        start = ring_edges;
        wait (ring_reset_n === 1'b1);
        check_edges(ring_edges - start, 2, "ring release");
      end
      begin
        int start;
        start = clk_edges;
        wait (sensor_clear === 1'b0);
        check_edges(clk_edges - start, 2, "sensor clear release");
      end
    join
    repeat (20) @(posedge clk);
    report_step("reset release");

    // Sensor reset: asynchronous on the sensor side, two clk edges to the clear
    @(negedge clk);
    sen_rst_n = 1'b0;
    #0.1;
    expect_value(sensor_reset_n, 1'b0, "sensor_reset_n");
    expect_value(fifo_write_reset_n, 1'b0, "fifo_write_reset_n");
    expect_value(core_reset_n, 1'b1, "core_reset_n");
    expect_value(sensor_clear, 1'b0, "sensor_clear before its edges");
    begin
      int start;
      start = clk_edges;
      wait (sensor_clear === 1'b1);
      check_edges(clk_edges - start, 2, "sensor clear assertion");
    end
    repeat (6) @(posedge clk);
    @(negedge clk);
    sen_rst_n = 1'b1;
    begin
      int start;
      start = clk_edges;
      wait (sensor_clear === 1'b0);
      check_edges(clk_edges - start, 2, "sensor clear release");
    end
    report_step("sensor reset");

    // Core reset: both FIFO halves, req_clk held low without a runt
    @(posedge req_clk);
    #3;
    rst_n = 1'b0;
    #0.1;
    expect_value(core_reset_n, 1'b0, "core_reset_n");
    expect_value(fifo_write_reset_n, 1'b0, "fifo_write_reset_n on rst_n");
    expect_value(sensor_reset_n, 1'b1, "sensor_reset_n on rst_n");
    repeat (4) @(posedge clk);
    #0.5;
    expect_value(req_clk, 1'b0, "req_clk in reset");
    expect_value(req_phase, 1'b0, "req_phase in reset");
    repeat (4) @(posedge clk);
    #0.5;
    expect_value(req_clk, 1'b0, "req_clk in reset");
    @(negedge clk);
    rst_n = 1'b1;
    begin
      int start;
      start = clk_edges;
      wait (req_clk === 1'b1);
      check_edges(clk_edges - start, 3, "first req_clk rise");
    end
    repeat (20) @(posedge clk);
    report_step("core reset and req_clk");

    // Ring reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #0.1;
    expect_value(ring_reset_n, 1'b0, "ring_reset_n");
    #300;
    ring_rst_n = 1'b1;
    begin
      int start;
      start = ring_edges;
      wait (ring_reset_n === 1'b1);
      check_edges(ring_edges - start, 2, "ring release");
    end
    report_step("ring reset");

    // Test mode: clk everywhere, resets straight from the pins
    test_mode = 1'b1;
    #1;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      expect_value(sen_clock, 1'b1, "sen_clock in test mode");
      expect_value(ring_clock, 1'b1, "ring_clock in test mode");
      @(negedge clk);
      #0.1;
      expect_value(sen_clock, 1'b0, "sen_clock in test mode");
      expect_value(ring_clock, 1'b0, "ring_clock in test mode");
    end
    rst_n = 1'b0;
    sen_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    expect_value(core_reset_n, 1'b0, "core_reset_n in test mode");
    expect_value(sensor_reset_n, 1'b0, "sensor_reset_n in test mode");
    expect_value(fifo_write_reset_n, 1'b0, "fifo_write_reset_n in test mode");
    expect_value(ring_reset_n, 1'b0, "ring_reset_n in test mode");
    expect_value(sensor_clear, 1'b1, "sensor_clear in test mode");
    #20;
    rst_n = 1'b1;
    sen_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    expect_value(core_reset_n, 1'b1, "core_reset_n in test mode");
    expect_value(sensor_reset_n, 1'b1, "sensor_reset_n in test mode");
    expect_value(fifo_write_reset_n, 1'b1, "fifo_write_reset_n in test mode");
    expect_value(ring_reset_n, 1'b1, "ring_reset_n in test mode");
    expect_value(sensor_clear, 1'b0, "sensor_clear in test mode");
    report_step("test mode");

    $display("tbuf_clock_reset: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
