// Sensor port

module tbuf_sensor_port (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [7:0] sen_data,
  input  logic       sen_fval,
  input  logic       sen_lval,
  output logic       fifo_write,
  output logic [9:0] fifo_entry
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  logic [7:0] pad_data;
  logic       pad_fval;
  logic       pad_lval;

  logic       pixel;
  logic       frame_fall;
  logic       pixel_last;
  logic       fval_last;
  logic       frame_open;

  // Pad registers
  // They have no reset and keep sampling during sen_rst_n, so the first
  // cycle after release already sees the real strobes.
  always_ff @(posedge clock) begin
    pad_data <= sen_data;
    pad_fval <= sen_fval;
    pad_lval <= sen_lval;
  end

  assign pixel      = pad_fval && pad_lval;
  assign frame_fall = fval_last && !pad_fval;

  // Track lines and frames
  // frame_open starts at 1, so a frame already running at release is not
  // taken for a new one. Its pixels are coded as line starts and dropped
  // by the strip writer until fval has been seen low.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_last <= 1'b0;
      fval_last  <= 1'b0;
      frame_open <= 1'b1;
    end else begin
      pixel_last <= pixel;
      fval_last  <= pad_fval;
      frame_open <= pad_fval && (frame_open || pixel);
    end
  end

  // Code the entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= pixel || pixel_last || frame_fall;
    end
  end

  always_ff @(posedge clock) begin
    if (!pixel) begin
      fifo_entry <= {KIND_END, 7'd0, frame_fall};
    end else if (!frame_open) begin
      fifo_entry <= {KIND_FRAME, pad_data};
    end else if (!pixel_last) begin
      fifo_entry <= {KIND_LINE, pad_data};
    end else begin
      fifo_entry <= {KIND_PIXEL, pad_data};
    end
  end

endmodule
