// Pixel output testbench

module tbuf_pixel_out_tb;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       beat_valid = 1'b0;
  logic       beat_error = 1'b0;
  logic [7:0] beat_pixel = '0;
  logic [7:0] scan_out = '0;
  logic       pix_clk;
  logic       pix_valid;
  logic       pix_error;
  logic [7:0] pix_data;

  int   failures = 0;
  int   checks = 0;
  int   pix_edges = 0;
  logic [9:0] previous;

  always #5 clock = ~clock;

  tbuf_pixel_out dut (
    .clock      (clock),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_error (beat_error),
    .beat_pixel (beat_pixel),
    .scan_out   (scan_out),
    .pix_clk    (pix_clk),
    .pix_valid  (pix_valid),
    .pix_error  (pix_error),
    .pix_data   (pix_data)
  );

  always @(posedge pix_clk) begin
    pix_edges++;
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  initial begin
    $display("pixel out: reset");
    beat_valid = 1'b1;
    beat_error = 1'b1;
    beat_pixel = 8'hFF;
    repeat (3) @(posedge clock);
    #1;
    check(!pix_valid && !pix_error && pix_data == 8'h00, "pads low in reset");
    reset_n = 1'b1;

    // Beats reach the pads one edge later
    $display("pixel out: beats");
    for (int cycle = 0; cycle < 1000; cycle++) begin
      previous   = {beat_valid, beat_error, beat_pixel};
      beat_valid = 1'($urandom);
      beat_error = 1'($urandom);
      beat_pixel = 8'($urandom);
      @(posedge clock);
      #1;
      check({pix_valid, pix_error, pix_data} == {beat_valid, beat_error, beat_pixel},
            "registered beat");
    end
    check(pix_edges > 990, "pix_clk runs");

    // Test mode: scan outputs on the pixel pads and pix_clk stopped low
    $display("pixel out: test mode");
    test_mode = 1'b1;
    @(negedge clock);
    pix_edges = 0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      scan_out = 8'($urandom);
      #1;
      check(pix_data == scan_out, "scan outputs reach the pads");
      check(pix_clk == 1'b0, "pix_clk low in test mode");
      @(posedge clock);
      #1;
      check(pix_clk == 1'b0, "pix_clk low in test mode");
    end
    check(pix_edges == 0, "no pix_clk edge in test mode");
    test_mode = 1'b0;
    repeat (3) @(posedge clock);
    #1;
    check(pix_data == beat_pixel, "functional data after test mode");

    $display("pixel out: %0d checks", checks);
    if (failures == 0) begin
      $display("RESULT PASS tbuf_pixel_out_tb");
    end else begin
      $display("RESULT FAIL tbuf_pixel_out_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
