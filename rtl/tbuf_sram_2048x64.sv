// SRAM wrapper, 2048x64

module tbuf_sram_2048x64 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [10:0] bist_address,
  input  logic [63:0] bist_data
);

  // Tie masks and delay select high as the datasheet asks
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_BM        ({64{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
