// Pixel FIFO unit test

module tbuf_pixel_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        sen_pclk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sen_rst_n = 1'b0;
  logic        fifo_write = 1'b0;
  logic [9:0]  fifo_entry = 10'd0;
  logic        fifo_valid;
  logic [9:0]  fifo_data;
  logic        fifo_take = 1'b0;
  logic [15:0] overflow_count;

  logic        sen_clock;
  logic        ring_clock;
  logic        core_reset_n;
  logic        sensor_reset_n;
  logic        fifo_write_reset_n;
  logic        sensor_clear;
  logic        ring_reset_n;
  logic        req_clk;
  logic        req_phase;

  tbuf_clock_reset u_clock_reset (
    .clk                (clk),
    .sen_pclk           (sen_pclk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .sen_rst_n          (sen_rst_n),
    .ring_rst_n         (1'b1),
    .test_mode          (1'b0),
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

  tbuf_pixel_fifo dut (
    .write_clock    (sen_clock),
    .write_reset_n  (fifo_write_reset_n),
    .fifo_write     (fifo_write),
    .fifo_entry     (fifo_entry),
    .clock          (clk),
    .reset_n        (core_reset_n),
    .clear          (sensor_clear),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_take      (fifo_take),
    .overflow_count (overflow_count)
  );

  always #5.875 clk = !clk;
  always #50 ring_clk = !ring_clk;

  initial begin
    #3.3;
    forever #6.25 sen_pclk = !sen_pclk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Writer: entries are {epoch, sequence}
  int  write_percent = 0;
  int  epoch = 0;
  int  sequence_number = 0;
  int  burst = 0;

  always @(posedge sen_clock) begin
    #1;
    fifo_write = 1'b0;
    if (burst > 0 || $urandom_range(99) < write_percent) begin
      fifo_write = 1'b1;
      fifo_entry = {2'(epoch), 8'(sequence_number)};
      sequence_number++;
      if (burst > 0) begin
        burst--;
      end
    end
  end

  // Reader with order check
  int  take_percent = 0;
  int  received = 0;
  int  received_epoch = 0;
  int  expected_sequence = 0;
  bit  resynchronize = 1'b1;

  always @(negedge clk) begin
    #1;
    fifo_take = fifo_valid && ($urandom_range(99) < take_percent);
    if (fifo_take) begin
      received++;
      if (resynchronize && int'(fifo_data[9:8]) == (epoch & 3)) begin
        resynchronize = 1'b0;
        received_epoch = epoch & 3;
        expected_sequence = fifo_data[7:0];
      end
      if (!resynchronize) begin
        if (int'(fifo_data[9:8]) != received_epoch) begin
          fail($sformatf("entry of epoch %0d after the clear", fifo_data[9:8]));
        end else if (int'(fifo_data[7:0]) != (expected_sequence & 255)) begin
          fail($sformatf("entry %0d, expected %0d", fifo_data[7:0], expected_sequence & 255));
        end
        expected_sequence = int'(fifo_data[7:0]) + 1;
      end
    end
  end

  // Clear and reset hold the read half empty
  always @(negedge clk) begin
    if ((sensor_clear || !core_reset_n) && fifo_valid) begin
      fail("fifo_valid during clear or reset");
    end
  end

  // Gray pointers change one bit per edge
  logic [4:0]  write_gray_last;
  logic [4:0]  read_gray_last;
  logic [15:0] overflow_gray_last;
  logic        clear_last = 1'b1;

  always @(posedge sen_clock) begin
    #0.5;
    if (fifo_write_reset_n) begin
      if ($countones(dut.write_gray ^ write_gray_last) > 1) begin
        fail("write pointer moved by more than one Gray step");
      end
      if ($countones(dut.overflow_gray ^ overflow_gray_last) > 1) begin
        fail("overflow count moved by more than one Gray step");
      end
    end
    write_gray_last = dut.write_gray;
    overflow_gray_last = dut.overflow_gray;
  end

  always @(posedge clk) begin
    #0.5;
    if (core_reset_n && !sensor_clear && !clear_last && $countones(dut.read_gray ^ read_gray_last) > 1) begin
      fail("read pointer moved by more than one Gray step");
    end
    read_gray_last = dut.read_gray;
    clear_last = sensor_clear;
  end

  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic new_epoch();
    epoch++;
    sequence_number = 0;
    resynchronize = 1'b1;
  endtask

  task automatic expect_count(int count, string step);
    if (int'(overflow_count) != count) begin
      fail($sformatf("%s: overflow count %0d, expected %0d", step, overflow_count, count));
    end
  endtask

  task automatic report_step(string name);
    $display("  %s: received %0d, overflow %0d, errors %0d", name, received, overflow_count, errors);
  endtask

  initial begin
    $display("tbuf_pixel_fifo: unit test");
    settle(8);
    rst_n = 1'b1;
    sen_rst_n = 1'b1;
    settle(8);

    // Streaming without loss
    write_percent = 70;
    take_percent = 90;
    settle(30000);
    write_percent = 0;
    settle(40);
    expect_count(0, "streaming");
    if (fifo_valid) begin
      fail("entries left after streaming");
    end
    report_step("streaming at 70% load");

    // Exactly 16 entries fit, the rest count as overflow
    take_percent = 0;
    burst = 40;
    settle(80);
    expect_count(24, "overflow");
    begin
      int first_received;
      first_received = received;
      take_percent = 100;
      settle(60);
      if (received - first_received != 16) begin
        fail($sformatf("%0d entries read after the overflow, expected 16", received - first_received));
      end
    end
    new_epoch();
    report_step("overflow by 24 entries");

    // The count saturates at 65535
    take_percent = 0;
    burst = 65560;
    while (burst > 0) begin
      settle(1000);
    end
    settle(20);
    expect_count(65535, "saturation");
    take_percent = 100;
    settle(40);
    new_epoch();
    report_step("overflow count saturation");

    // Sensor reset while streaming: clear the read half and the count
    write_percent = 70;
    take_percent = 90;
    settle(500);
    new_epoch();
    sen_rst_n = 1'b0;
    settle(8);
    sen_rst_n = 1'b1;
    settle(4000);
    expect_count(0, "sensor reset");
    if (resynchronize) begin
      fail("no entries after the sensor reset");
    end
    report_step("sensor reset while streaming");

    // Sensor reset with the FIFO full
    write_percent = 0;
    take_percent = 0;
    burst = 30;
    settle(60);
    new_epoch();
    sen_rst_n = 1'b0;
    settle(6);
    sen_rst_n = 1'b1;
    settle(10);
    if (fifo_valid) begin
      fail("stale entries after the sensor reset");
    end
    burst = 10;
    take_percent = 100;
    settle(60);
    expect_count(0, "sensor reset when full");
    if (resynchronize) begin
      fail("no entries after the sensor reset");
    end
    report_step("sensor reset with the FIFO full");

    // Core reset resets both halves
    write_percent = 70;
    take_percent = 90;
    burst = 40;
    settle(500);
    new_epoch();
    rst_n = 1'b0;
    settle(8);
    rst_n = 1'b1;
    settle(4000);
    expect_count(0, "core reset");
    if (resynchronize) begin
      fail("no entries after the core reset");
    end
    write_percent = 0;
    settle(40);
    report_step("core reset while streaming");

    $display("tbuf_pixel_fifo: %0d entries read, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
