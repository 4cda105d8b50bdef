// Test multiplexer wrapper

module tbuf_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic out
);

  // Keep a real cell here so that scan stitching finds the test input
  sg13g2_mux2_2 u_mux (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (out)
  );

endmodule
