# Pad order

# Each side lists its pads from west to east (south, north) or from south to
# north (west, east). The order is fixed for bonding: never change it.
set pad_order(south) {
  u_pad_iovdd_s0 u_pad_iovss_s0
  u_pad_sen_rst_n u_pad_sen_pclk u_pad_sen_fval u_pad_sen_lval
  u_pad_sen_data_0 u_pad_sen_data_1 u_pad_sen_data_2 u_pad_sen_data_3
  u_pad_sen_data_4 u_pad_sen_data_5 u_pad_sen_data_6 u_pad_sen_data_7
  u_pad_iovss_s1 u_pad_iovdd_s1 u_pad_vdd_s u_pad_vss_s u_pad_iovdd_s2 u_pad_iovss_s2
  u_pad_pix_clk u_pad_pix_valid u_pad_pix_error
  u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2 u_pad_pix_data_3
  u_pad_pix_data_4 u_pad_pix_data_5 u_pad_pix_data_6 u_pad_pix_data_7
  u_pad_iovss_s3 u_pad_iovdd_s3
}
set pad_order(west) {
  u_pad_iovss_w u_pad_iovdd_w
  u_pad_req_clk u_pad_req_ready u_pad_req_valid
  u_pad_req_strip_0 u_pad_req_strip_1 u_pad_req_strip_2 u_pad_req_strip_3
  u_pad_req_strip_4 u_pad_req_strip_5 u_pad_req_strip_6 u_pad_req_strip_7
  u_pad_vdd_w u_pad_vss_w
  u_pad_req_tile_0 u_pad_req_tile_1 u_pad_req_tile_2 u_pad_req_tile_3
  u_pad_req_tile_4 u_pad_req_tile_5 u_pad_req_tile_6
}
set pad_order(north) {
  u_pad_test_mode u_pad_scan_en u_pad_ring_rst_n u_pad_ring_clk u_pad_ring_sdi
  u_pad_ring_sdo u_pad_vdd_n u_pad_clk u_pad_vss_n u_pad_rst_n
}
set pad_order(east) {
  u_pad_vdd_e0 u_pad_vss_e0 u_pad_vdd_e1 u_pad_vss_e1
}
