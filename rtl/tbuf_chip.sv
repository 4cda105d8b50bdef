// Chip top with pad ring

module tbuf_chip (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sen_pclk,
  input  logic       sen_rst_n,
  input  logic       sen_fval,
  input  logic       sen_lval,
  input  logic [7:0] sen_data,
  output logic       req_clk,
  input  logic       req_valid,
  input  logic [7:0] req_strip,
  input  logic [6:0] req_tile,
  output logic       req_ready,
  output logic       pix_clk,
  output logic       pix_valid,
  output logic       pix_error,
  output logic [7:0] pix_data,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_sdi,
  output logic       ring_sdo,
  input  logic       test_mode,
  input  logic       scan_en
);

  // Core side of the pads
  logic       clk_core;
  logic       rst_n_core;
  logic       sen_pclk_core;
  logic       sen_rst_n_core;
  logic       sen_fval_core;
  logic       sen_lval_core;
  logic [7:0] sen_data_core;
  logic       req_clk_core;
  logic       req_valid_core;
  logic [7:0] req_strip_core;
  logic [6:0] req_tile_core;
  logic       req_ready_core;
  logic       pix_clk_core;
  logic       pix_valid_core;
  logic       pix_error_core;
  logic [7:0] pix_data_core;
  logic       ring_clk_core;
  logic       ring_rst_n_core;
  logic       ring_sdi_core;
  logic       ring_sdo_core;
  logic       test_mode_core;
  logic       scan_en_core;

  // South pads, west to east
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadIn u_pad_sen_rst_n (.pad (sen_rst_n), .p2c (sen_rst_n_core));
  sg13g2_IOPadIn u_pad_sen_pclk (.pad (sen_pclk), .p2c (sen_pclk_core));
  sg13g2_IOPadIn u_pad_sen_fval (.pad (sen_fval), .p2c (sen_fval_core));
  sg13g2_IOPadIn u_pad_sen_lval (.pad (sen_lval), .p2c (sen_lval_core));
  sg13g2_IOPadIn u_pad_sen_data_0 (.pad (sen_data[0]), .p2c (sen_data_core[0]));
  sg13g2_IOPadIn u_pad_sen_data_1 (.pad (sen_data[1]), .p2c (sen_data_core[1]));
  sg13g2_IOPadIn u_pad_sen_data_2 (.pad (sen_data[2]), .p2c (sen_data_core[2]));
  sg13g2_IOPadIn u_pad_sen_data_3 (.pad (sen_data[3]), .p2c (sen_data_core[3]));
  sg13g2_IOPadIn u_pad_sen_data_4 (.pad (sen_data[4]), .p2c (sen_data_core[4]));
  sg13g2_IOPadIn u_pad_sen_data_5 (.pad (sen_data[5]), .p2c (sen_data_core[5]));
  sg13g2_IOPadIn u_pad_sen_data_6 (.pad (sen_data[6]), .p2c (sen_data_core[6]));
  sg13g2_IOPadIn u_pad_sen_data_7 (.pad (sen_data[7]), .p2c (sen_data_core[7]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();
  sg13g2_IOPadOut30mA u_pad_pix_clk (.pad (pix_clk), .c2p (pix_clk_core));
  sg13g2_IOPadOut30mA u_pad_pix_valid (.pad (pix_valid), .c2p (pix_valid_core));
  sg13g2_IOPadOut30mA u_pad_pix_error (.pad (pix_error), .c2p (pix_error_core));
  sg13g2_IOPadOut30mA u_pad_pix_data_0 (.pad (pix_data[0]), .c2p (pix_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_pix_data_1 (.pad (pix_data[1]), .c2p (pix_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_pix_data_2 (.pad (pix_data[2]), .c2p (pix_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_pix_data_3 (.pad (pix_data[3]), .c2p (pix_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_pix_data_4 (.pad (pix_data[4]), .c2p (pix_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_pix_data_5 (.pad (pix_data[5]), .c2p (pix_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_pix_data_6 (.pad (pix_data[6]), .c2p (pix_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_pix_data_7 (.pad (pix_data[7]), .c2p (pix_data_core[7]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s3 ();

  // West pads, south to north
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  sg13g2_IOPadOut30mA u_pad_req_clk (.pad (req_clk), .c2p (req_clk_core));
  sg13g2_IOPadOut30mA u_pad_req_ready (.pad (req_ready), .c2p (req_ready_core));
  sg13g2_IOPadIn u_pad_req_valid (.pad (req_valid), .p2c (req_valid_core));
  sg13g2_IOPadIn u_pad_req_strip_0 (.pad (req_strip[0]), .p2c (req_strip_core[0]));
  sg13g2_IOPadIn u_pad_req_strip_1 (.pad (req_strip[1]), .p2c (req_strip_core[1]));
  sg13g2_IOPadIn u_pad_req_strip_2 (.pad (req_strip[2]), .p2c (req_strip_core[2]));
  sg13g2_IOPadIn u_pad_req_strip_3 (.pad (req_strip[3]), .p2c (req_strip_core[3]));
  sg13g2_IOPadIn u_pad_req_strip_4 (.pad (req_strip[4]), .p2c (req_strip_core[4]));
  sg13g2_IOPadIn u_pad_req_strip_5 (.pad (req_strip[5]), .p2c (req_strip_core[5]));
  sg13g2_IOPadIn u_pad_req_strip_6 (.pad (req_strip[6]), .p2c (req_strip_core[6]));
  sg13g2_IOPadIn u_pad_req_strip_7 (.pad (req_strip[7]), .p2c (req_strip_core[7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  sg13g2_IOPadIn u_pad_req_tile_0 (.pad (req_tile[0]), .p2c (req_tile_core[0]));
  sg13g2_IOPadIn u_pad_req_tile_1 (.pad (req_tile[1]), .p2c (req_tile_core[1]));
  sg13g2_IOPadIn u_pad_req_tile_2 (.pad (req_tile[2]), .p2c (req_tile_core[2]));
  sg13g2_IOPadIn u_pad_req_tile_3 (.pad (req_tile[3]), .p2c (req_tile_core[3]));
  sg13g2_IOPadIn u_pad_req_tile_4 (.pad (req_tile[4]), .p2c (req_tile_core[4]));
  sg13g2_IOPadIn u_pad_req_tile_5 (.pad (req_tile[5]), .p2c (req_tile_core[5]));
  sg13g2_IOPadIn u_pad_req_tile_6 (.pad (req_tile[6]), .p2c (req_tile_core[6]));

  // North pads, west to east
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_core));
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad (ring_rst_n), .p2c (ring_rst_n_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad (ring_clk), .p2c (ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_sdi (.pad (ring_sdi), .p2c (ring_sdi_core));
  sg13g2_IOPadOut30mA u_pad_ring_sdo (.pad (ring_sdo), .c2p (ring_sdo_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  sg13g2_IOPadIn u_pad_clk (.pad (clk), .p2c (clk_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_core));

  // East pads, south to north
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  tbuf_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .sen_pclk   (sen_pclk_core),
    .sen_rst_n  (sen_rst_n_core),
    .sen_fval   (sen_fval_core),
    .sen_lval   (sen_lval_core),
    .sen_data   (sen_data_core),
    .req_clk    (req_clk_core),
    .req_valid  (req_valid_core),
    .req_strip  (req_strip_core),
    .req_tile   (req_tile_core),
    .req_ready  (req_ready_core),
    .pix_clk    (pix_clk_core),
    .pix_valid  (pix_valid_core),
    .pix_error  (pix_error_core),
    .pix_data   (pix_data_core),
    .ring_clk   (ring_clk_core),
    .ring_rst_n (ring_rst_n_core),
    .ring_sdi   (ring_sdi_core),
    .ring_sdo   (ring_sdo_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core)
  );

endmodule
