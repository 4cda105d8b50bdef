// Memory BIST through the register ring, on the chip netlist

`timescale 1ns / 1ps

module bist_netlist_tb;
  localparam real SEN_NS = 12.5;
  localparam real RING_NS = 100.0;
  localparam int ADDRESS_ID = 6'h00;
  localparam int ADDRESS_CONTROL = 6'h01;
  localparam int ADDRESS_STATUS = 6'h02;
  localparam int ADDRESS_BIST_FAIL = 6'h05;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sen_pclk = 1'b0;
  logic       sen_rst_n = 1'b0;
  logic       sen_fval = 1'b0;
  logic       sen_lval = 1'b0;
  logic [7:0] sen_data = '0;
  logic       req_valid = 1'b0;
  logic [7:0] req_strip = '0;
  logic [6:0] req_tile = '0;
  logic       ring_clk = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_sdi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire        req_clk, req_ready, pix_clk, pix_valid, pix_error, ring_sdo;
  wire  [7:0] pix_data;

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

  // Run clk at the grade's period, 11.75 ns unless +clk_ns gives another
  real clk_ns;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns)) clk_ns = 11.75;
    forever #(clk_ns / 2) clk = ~clk;
  end
  always #(SEN_NS / 2) sen_pclk = ~sen_pclk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // Collect the frames that leave ring_sdo
  logic [23:0] received [$];
  logic [23:0] incoming;
  int incoming_bits = 0;
  always @(negedge ring_clk) begin
    if (incoming_bits == 0 && ring_sdo === 1'b1) begin
      incoming = 24'h1;
      incoming_bits = 1;
    end else if (incoming_bits > 0) begin
      incoming = {incoming[22:0], ring_sdo};
      incoming_bits++;
      if (incoming_bits == 24) begin
        received.push_back(incoming);
        incoming_bits = 0;
      end
    end
  end

  // End the run with its verdict
  // $finish takes effect only at the end of the time step, so the caller is
  // held here to keep it from printing anything after the verdict.
  task automatic finish(input bit passed, input string reason);
    if (passed) $display("BIST PASS");
    else $display("BIST FAIL: %s", reason);
    $finish;
    forever @(posedge clk);
  endtask

  // Send one frame and return the data field that comes back
  task automatic ring_frame(input bit write, input int address, input logic [15:0] data,
                            output logic [15:0] value);
    logic [23:0] frame;
    logic [23:0] answer;
    frame = {1'b1, write, 6'(address), data};
    received.delete();
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_sdi = frame[bit_index];
    end
    @(negedge ring_clk);
    ring_sdi = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 40 && received.size() == 0; wait_cycles++) @(negedge ring_clk);
    if (received.size() == 0) finish(0, $sformatf("no frame returned for address %0d", address));
    answer = received.pop_front();
    if (answer[23:16] != frame[23:16])
      finish(0, $sformatf("frame header %02x returned for %02x", answer[23:16], frame[23:16]));
    value = answer[15:0];
  endtask

  initial begin
    logic [15:0] value, status, fail_bits;
    logic [15:0] expect_fail;
    real started, timeout_us;
    int polls = 0;
    bit busy_seen = 0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = 16'h0000;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 4000.0;

    // Reset every domain with its clock running
    #(20 * RING_NS);
    rst_n = 1'b1;
    sen_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(10 * RING_NS);

    // Check the ring through the ID register
    ring_frame(0, ADDRESS_ID, 16'h0000, value);
    $display("bist: ID %04x", value);
    if (value != 16'h5442) finish(0, $sformatf("ID reads %04x, expected 5442", value));
    ring_frame(0, ADDRESS_STATUS, 16'h0000, status);
    $display("bist: STATUS %04x before BIST", status);
    if (status[0] !== 1'b1) finish(0, "STATUS.ready is low before BIST");

    // Start BIST, keeping capture on
    ring_frame(1, ADDRESS_CONTROL, 16'h0003, value);
    started = $realtime;
    $display("bist: bist_start written at %0.1f us", started / 1000.0);

    // Poll STATUS until bist_done
    forever begin
      ring_frame(0, ADDRESS_STATUS, 16'h0000, status);
      polls++;
      if (status[1]) busy_seen = 1;
      if (status[2]) break;
      if (polls % 100 == 0)
        $display("bist: %0.0f us, STATUS %04x", ($realtime - started) / 1000.0, status);
      if ($realtime - started > timeout_us * 1000.0)
        finish(0, $sformatf("no bist_done %0.0f us after bist_start", timeout_us));
    end
    $display("bist: done after %0.1f us (%0d clk cycles), STATUS %04x", ($realtime - started) / 1000.0,
             int'(($realtime - started) / clk_ns), status);

    // Judge the result
    ring_frame(0, ADDRESS_BIST_FAIL, 16'h0000, fail_bits);
    $display("bist: BIST_FAIL %04x, expected %04x", fail_bits, expect_fail);
    if (!busy_seen) finish(0, "STATUS never showed bist_busy");
    if (fail_bits !== expect_fail) finish(0, $sformatf("BIST_FAIL %04x, expected %04x", fail_bits, expect_fail));
    if (status[3] !== (expect_fail == 0))
      finish(0, $sformatf("bist_pass %b with BIST_FAIL %04x", status[3], fail_bits));
    if (status[0] !== 1'b1) finish(0, "STATUS.ready is low after BIST");
    finish(1, "");
  end
endmodule
