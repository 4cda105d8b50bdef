// Register ring unit test

module tbuf_reg_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        ring_clock = 1'b0;
  logic        ring_reset_n = 1'b0;
  logic        ring_sdi = 1'b0;
  logic        ring_sdo;
  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        capture_enable;
  logic        bist_start;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic [13:0] bist_result = 14'd0;
  logic        frame_active = 1'b0;
  logic        strip_valid = 1'b0;
  logic [7:0]  last_strip = 8'd0;
  logic [7:0]  frame_first = 8'd0;
  logic [15:0] overflow_count = 16'd0;

  tbuf_reg_ring dut (
    .ring_clock     (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .ring_sdi       (ring_sdi),
    .ring_sdo       (ring_sdo),
    .clock          (clock),
    .reset_n        (reset_n),
    .capture_enable (capture_enable),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_result    (bist_result),
    .frame_active   (frame_active),
    .strip_valid    (strip_valid),
    .last_strip     (last_strip),
    .frame_first    (frame_first),
    .overflow_count (overflow_count)
  );

  always #50 ring_clock = !ring_clock;
  always #5.875 clock = !clock;

  int errors = 0;
  int frames_checked = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Frames sent and the answers expected
  logic [23:0] expected_frames[$];
  int          expected_starts[$];
  int          ring_cycle = 0;

  always @(posedge ring_clock) begin
    ring_cycle++;
  end

  // Parse frames leaving ring_sdo, sampled in the middle of each cycle
  bit          receiving = 1'b0;
  int          received_bits = 0;
  logic [23:0] received_frame;
  int          received_start;

  always @(posedge ring_clock) begin
    #50;
    if (!receiving) begin
      if (ring_sdo) begin
        receiving = 1'b1;
        received_bits = 1;
        received_frame = 24'd1;
        received_start = ring_cycle;
      end
    end else begin
      received_frame = {received_frame[22:0], ring_sdo};
      received_bits++;
      if (received_bits == 24) begin
        receiving = 1'b0;
        if (expected_frames.size() == 0) begin
          fail($sformatf("unexpected frame %06h on ring_sdo", received_frame));
        end else begin
          logic [23:0] expected;
          int          start;
          expected = expected_frames.pop_front();
          start = expected_starts.pop_front();
          frames_checked++;
          if (received_frame !== expected) begin
            fail($sformatf("frame %06h on ring_sdo, expected %06h", received_frame, expected));
          end
          if (received_start != start + 1) begin
            fail($sformatf("frame left %0d cycles after it entered", received_start - start));
          end
        end
      end
    end
  end

  // Count bist_start pulses in clk
  int bist_starts = 0;

  always @(posedge clock) begin
    #1;
    if (bist_start) begin
      bist_starts++;
    end
  end

  // Drive one frame, optionally after idle cycles, and queue its answer
  task automatic frame(bit write, logic [5:0] address, logic [15:0] data, logic [15:0] answer, int gap = 0);
    logic [23:0] bits;
    repeat (gap) begin
      @(posedge ring_clock);
      #20 ring_sdi = 1'b0;
    end
    bits = {1'b1, write, address, data};
    expected_frames.push_back(write ? bits : {1'b1, 1'b0, address, answer});
    for (int i = 23; i >= 0; i--) begin
      @(posedge ring_clock);
      #20 ring_sdi = bits[i];
      if (i == 23) begin
        expected_starts.push_back(ring_cycle);
      end
    end
  endtask

  task automatic read(logic [5:0] address, logic [15:0] answer, int gap = 2);
    frame(1'b0, address, 16'hFFFF, answer, gap);
  endtask

  task automatic write(logic [5:0] address, logic [15:0] data, int gap = 2);
    frame(1'b1, address, data, 16'h0000, gap);
  endtask

  task automatic finish_frames();
    repeat (30) begin
      @(posedge ring_clock);
      #20 ring_sdi = 1'b0;
    end
    if (expected_frames.size() != 0) begin
      fail($sformatf("%0d frames did not come back", expected_frames.size()));
      expected_frames.delete();
      expected_starts.delete();
    end
  endtask

  task automatic report_step(string name);
    $display("  %s: %0d frames, errors %0d", name, frames_checked, errors);
  endtask

  localparam logic [5:0] ID        = 6'h00;
  localparam logic [5:0] CONTROL   = 6'h01;
  localparam logic [5:0] STATUS    = 6'h02;
  localparam logic [5:0] STRIPS    = 6'h03;
  localparam logic [5:0] OVERFLOW  = 6'h04;
  localparam logic [5:0] BIST_FAIL = 6'h05;

  initial begin
    $display("tbuf_reg_ring: unit test");
    #400;
    ring_reset_n = 1'b1;
    reset_n = 1'b1;
    #400;

    // Reset values and the status registers
    if (capture_enable !== 1'b1) begin
      fail("capture_enable not 1 after reset");
    end
    read(ID, 16'h5442);
    read(CONTROL, 16'h0001);
    read(STATUS, 16'h0001);
    read(STRIPS, 16'h0000);
    read(OVERFLOW, 16'h0000);
    read(BIST_FAIL, 16'h0000);
    finish_frames();
    report_step("reset values");

    bist_done = 1'b1;
    frame_active = 1'b1;
    strip_valid = 1'b1;
    last_strip = 8'h37;
    frame_first = 8'h30;
    overflow_count = 16'h1234;
    bist_result = 14'h2A5;
    read(STATUS, 16'h0035);
    read(STRIPS, 16'h3037);
    read(OVERFLOW, 16'h1234);
    read(BIST_FAIL, 16'h02A5);
    bist_busy = 1'b1;
    bist_done = 1'b0;
    bist_pass = 1'b1;
    read(STATUS, 16'h003A);
    bist_busy = 1'b0;
    read(STATUS, 16'h0039);
    finish_frames();
    report_step("status snapshot");

    // CONTROL writes
    write(CONTROL, 16'h0000);
    read(CONTROL, 16'h0000);
    finish_frames();
    if (capture_enable !== 1'b0) begin
      fail("capture_enable did not follow CONTROL");
    end
    write(CONTROL, 16'h0003);
    read(CONTROL, 16'h0001);
    finish_frames();
    if (capture_enable !== 1'b1 || bist_starts != 1) begin
      fail($sformatf("capture_enable %0d, %0d bist_start pulses", capture_enable, bist_starts));
    end
    write(CONTROL, 16'hFFFE);
    read(CONTROL, 16'h0000);
    write(CONTROL, 16'h0001);
    finish_frames();
    if (bist_starts != 2) begin
      fail($sformatf("%0d bist_start pulses, expected 2", bist_starts));
    end
    report_step("CONTROL writes and bist_start");

    // Read-only and empty addresses
    write(ID, 16'h0000);
    write(STATUS, 16'hFFFF);
    write(STRIPS, 16'h0000);
    write(OVERFLOW, 16'h0000);
    write(BIST_FAIL, 16'h3FFF);
    write(6'h3F, 16'h0000);
    read(ID, 16'h5442);
    read(CONTROL, 16'h0001);
    read(STATUS, 16'h0039);
    read(STRIPS, 16'h3037);
    read(OVERFLOW, 16'h1234);
    read(BIST_FAIL, 16'h02A5);
    read(6'h06, 16'h0000);
    read(6'h3F, 16'h0000);
    finish_frames();
    report_step("read-only and empty addresses");

    // Back-to-back frames
    read(ID, 16'h5442, 0);
    read(STRIPS, 16'h3037, 0);
    write(CONTROL, 16'h0000, 0);
    read(CONTROL, 16'h0000, 0);
    last_strip = 8'h38;
    read(STRIPS, 16'h3038, 0);
    write(CONTROL, 16'h0001, 0);
    read(STATUS, 16'h0039, 0);
    read(OVERFLOW, 16'h1234, 0);
    finish_frames();
    report_step("back-to-back frames");

    // Core in reset: status reads 0, the ring keeps working
    reset_n = 1'b0;
    for (int i = 0; i < 3; i++) begin
      read(STATUS, 16'h0000, i);
      read(STRIPS, 16'h0000, 0);
      read(OVERFLOW, 16'h0000, 0);
      read(BIST_FAIL, 16'h0000, 0);
      read(ID, 16'h5442, 0);
      read(CONTROL, 16'h0001, 0);
    end
    write(CONTROL, 16'h0000);
    read(CONTROL, 16'h0000);
    finish_frames();
    reset_n = 1'b1;
    #200;
    read(STATUS, 16'h0039);
    read(STRIPS, 16'h3038);
    write(CONTROL, 16'h0001);
    finish_frames();
    report_step("core in reset");

    // Ring reset: ring_sdo low, frames ignored, CONTROL back to its reset value
    write(CONTROL, 16'h0000);
    finish_frames();
    begin
      int starts_before;
      starts_before = bist_starts;
      ring_reset_n = 1'b0;
      for (int i = 23; i >= 0; i--) begin
        @(posedge ring_clock);
        #20 ring_sdi = i[0];
        if (ring_sdo !== 1'b0) begin
          fail("ring_sdo not low during ring reset");
        end
      end
      #20 ring_sdi = 1'b0;
      #100;
      ring_reset_n = 1'b1;
      finish_frames();
      if (bist_starts != starts_before) begin
        fail("bist_start pulse from a ring reset");
      end
    end
    read(CONTROL, 16'h0001);
    read(ID, 16'h5442, 0);
    finish_frames();
    if (capture_enable !== 1'b1) begin
      fail("capture_enable not back to 1 after ring reset");
    end
    report_step("ring reset");

    $display("tbuf_reg_ring: %0d frames checked, %0d errors", frames_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
