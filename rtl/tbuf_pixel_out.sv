// Pixel output

module tbuf_pixel_out (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       beat_valid,
  input  logic       beat_error,
  input  logic [7:0] beat_pixel,
  input  logic [7:0] scan_out,
  output logic       pix_clk,
  output logic       pix_valid,
  output logic       pix_error,
  output logic [7:0] pix_data
);

  logic [7:0] pixel;

  // Register the beat at the pads
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
      pix_error <= 1'b0;
      pixel     <= '0;
    end else begin
      pix_valid <= beat_valid;
      pix_error <= beat_error;
      pixel     <= beat_pixel;
    end
  end

  // Hand the pixel pads to the scan chains in test mode
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan
    tbuf_test_mux u_mux (
      .functional (pixel[bit_index]),
      .test       (scan_out[bit_index]),
      .test_mode  (test_mode),
      .out        (pix_data[bit_index])
    );
  end

  // Forward the clock; it stops low in test mode
  tbuf_clock_gate u_pix_clk_gate (
    .clock       (clock),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gated_clock (pix_clk)
  );

endmodule
