// Known control outputs after reset

`timescale 1ns/1ps

module tbuf_reset_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       sen_pclk = 1'b0;
  logic       sen_rst_n = 1'b1;
  logic       sen_fval = 1'b0;
  logic       sen_lval = 1'b0;
  logic [7:0] sen_data = 8'h00;
  wire        req_clk;
  logic       req_valid = 1'b0;
  logic [7:0] req_strip = 8'h00;
  logic [6:0] req_tile = 7'h00;
  wire        req_ready;
  wire        pix_clk;
  wire        pix_valid;
  wire        pix_error;
  wire  [7:0] pix_data;
  logic       ring_clk = 1'b0;
  logic       ring_rst_n = 1'b1;
  logic       ring_sdi = 1'b0;
  wire        ring_sdo;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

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

  always #5.875 clk = ~clk;
  initial #3.1 forever #6.25 sen_pclk = ~sen_pclk;
  initial #17.0 forever #50.0 ring_clk = ~ring_clk;

  string skip;
  bit    checking = 1'b0;
  int    unknown = 0;
  int    beats = 0;

  // Count unknown control outputs once checking starts
  always @(negedge clk)
    if (checking) begin
      if ($isunknown({req_clk, req_ready, pix_valid, pix_error})) begin
        if (unknown < 10)
          $display("XCHECK %0.1f ns: req_clk %b req_ready %b pix_valid %b pix_error %b",
                   $realtime, req_clk, req_ready, pix_valid, pix_error);
        unknown++;
      end
      if (pix_error === 1'b1 || pix_valid === 1'b1) beats++;
    end

  always @(negedge ring_clk)
    if (checking && $isunknown(ring_sdo)) begin
      if (unknown < 10) $display("XCHECK %0.1f ns: ring_sdo %b", $realtime, ring_sdo);
      unknown++;
    end

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip)) skip = "";
    if (skip != "") $display("XCHECK leaving %s unasserted", skip);

    // Assert every reset but the skipped one for 1 us
    #1.0;
    if (skip != "rst_n") rst_n = 1'b0;
    if (skip != "sen_rst_n") sen_rst_n = 1'b0;
    if (skip != "ring_rst_n") ring_rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    sen_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Check from the end of the reset, with one request and one ring read
    checking = 1'b1;
    repeat (40) @(posedge clk);
    for (int i = 0; i < 200 && !(req_clk === 1'b1 && req_ready === 1'b1); i++) @(negedge clk);
    req_valid = 1'b1;
    @(negedge clk);
    for (int i = 0; i < 200 && req_clk !== 1'b1; i++) @(negedge clk);
    req_valid = 1'b0;
    @(posedge ring_clk);
    for (int i = 23; i >= 0; i--) begin
      #20.0;
      ring_sdi = (i == 23);
      @(posedge ring_clk);
    end
    #20.0;
    ring_sdi = 1'b0;
    #5000.0;

    if (beats != 1) begin
      $display("XCHECK expected one error beat for the request, saw %0d beats", beats);
      unknown++;
    end
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown samples", unknown);
    $finish;
  end

  // Watchdog
  initial begin
    #50000.0;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
