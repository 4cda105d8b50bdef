// Clocks and resets

module tbuf_clock_reset (
  input  logic clk,
  input  logic sen_pclk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic sen_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic sen_clock,
  output logic ring_clock,
  output logic core_reset_n,
  output logic sensor_reset_n,
  output logic fifo_write_reset_n,
  output logic sensor_clear,
  output logic ring_reset_n,
  output logic req_clk,
  output logic req_phase
);

  logic core_release_n;
  logic sensor_release_n;
  logic fifo_write_pin_n;
  logic fifo_write_release_n;
  logic ring_release_n;
  logic sensor_level_n;
  logic sensor_clear_n;
  logic divider_run;

  // Put the sensor and ring registers on clk in test mode
  tbuf_clock_mux u_sensor_clock_mux (
    .clock_0 (sen_pclk),
    .clock_1 (clk),
    .select  (test_mode),
    .clock   (sen_clock)
  );

  tbuf_clock_mux u_ring_clock_mux (
    .clock_0 (ring_clk),
    .clock_1 (clk),
    .select  (test_mode),
    .clock   (ring_clock)
  );

  // Core reset
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_release_n)
  );

  tbuf_test_mux u_core_bypass (
    .functional (core_release_n),
    .test       (rst_n),
    .test_mode  (test_mode),
    .out        (core_reset_n)
  );

  // Sensor reset
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sensor_sync (
    .clock    (sen_clock),
    .reset_n  (sen_rst_n),
    .data_in  (1'b1),
    .data_out (sensor_release_n)
  );

  tbuf_test_mux u_sensor_bypass (
    .functional (sensor_release_n),
    .test       (sen_rst_n),
    .test_mode  (test_mode),
    .out        (sensor_reset_n)
  );

  // FIFO write half, reset by either pin
  assign fifo_write_pin_n = rst_n && sen_rst_n;

  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_fifo_write_sync (
    .clock    (sen_clock),
    .reset_n  (fifo_write_pin_n),
    .data_in  (1'b1),
    .data_out (fifo_write_release_n)
  );

  tbuf_test_mux u_fifo_write_bypass (
    .functional (fifo_write_release_n),
    .test       (fifo_write_pin_n),
    .test_mode  (test_mode),
    .out        (fifo_write_reset_n)
  );

  // Ring reset
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clock    (ring_clock),
    .reset_n  (ring_rst_n),
    .data_in  (1'b1),
    .data_out (ring_release_n)
  );

  tbuf_test_mux u_ring_bypass (
    .functional (ring_release_n),
    .test       (ring_rst_n),
    .test_mode  (test_mode),
    .out        (ring_reset_n)
  );

  // Sensor clear in clk
  // Both edges of sen_rst_n pass a plain synchronizer (reset tied off), so
  // the clear starts and ends on clk edges and never cuts into the strip
  // writer's setup window.
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sensor_clear_sync (
    .clock    (clk),
    .reset_n  (1'b1),
    .data_in  (sen_rst_n),
    .data_out (sensor_level_n)
  );

  tbuf_test_mux u_sensor_clear_bypass (
    .functional (sensor_level_n),
    .test       (sen_rst_n),
    .test_mode  (test_mode),
    .out        (sensor_clear_n)
  );

  assign sensor_clear = !sensor_clear_n;

  // Request clock divider
  // The divider is cleared synchronously, so a high phase of req_clk always
  // lasts a full clk period and the host never sees a runt pulse.
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_divider_sync (
    .clock    (clk),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (divider_run)
  );

  assign req_phase = divider_run && !req_clk;

  always_ff @(posedge clk) begin
    req_clk <= req_phase;
  end

endmodule
