// Register ring node

module tbuf_reg_ring (
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        clock,
  input  logic        reset_n,
  output logic        capture_enable,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [13:0] bist_result,
  input  logic        frame_active,
  input  logic        strip_valid,
  input  logic [7:0]  last_strip,
  input  logic [7:0]  frame_first,
  input  logic [15:0] overflow_count
);

  localparam logic [15:0] CHIP_ID = 16'h5442;

  localparam logic [5:0] ADDRESS_ID        = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL   = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS    = 6'h02;
  localparam logic [5:0] ADDRESS_STRIPS    = 6'h03;
  localparam logic [5:0] ADDRESS_OVERFLOW  = 6'h04;
  localparam logic [5:0] ADDRESS_BIST_FAIL = 6'h05;

  // Bit positions in a frame, counted from the start bit
  localparam logic [4:0] FIRST_DATA_BIT = 5'd8;
  localparam logic [4:0] LAST_DATA_BIT  = 5'd23;

  logic        in_frame;
  logic [4:0]  position;
  logic [15:0] shift;
  logic        reading;
  logic        control_write;
  logic        capture;
  logic        bist_request;
  logic        snapshot_request;
  logic        snapshot_acknowledge_synced;

  logic        frame_start;
  logic        first_data;
  logic        last_data;
  logic        snapshot_valid;
  logic [5:0]  address;
  logic        write_frame;
  logic [15:0] read_value;

  logic        snapshot_request_synced;
  logic        snapshot_acknowledge;
  logic [5:0]  held_status;
  logic [15:0] held_strips;
  logic [15:0] held_overflow;
  logic [13:0] held_fail;

  logic        bist_request_synced;
  logic        bist_request_last;

  // Frame position
  assign frame_start = !in_frame && ring_sdi;
  assign first_data  = in_frame && (position == FIRST_DATA_BIT);
  assign last_data   = in_frame && (position == LAST_DATA_BIT);

  // At the first data bit the shift register holds the write bit and the address
  assign write_frame    = shift[6];
  assign address        = shift[5:0];
  assign snapshot_valid = (snapshot_acknowledge_synced == snapshot_request);

  // Select the read value
  always_comb begin
    read_value = 16'h0000;
    unique case (address)
      ADDRESS_ID: begin
        read_value = CHIP_ID;
      end
      ADDRESS_CONTROL: begin
        read_value = {15'd0, capture};
      end
      ADDRESS_STATUS: begin
        read_value = snapshot_valid ? {10'd0, held_status} : 16'h0000;
      end
      ADDRESS_STRIPS: begin
        read_value = snapshot_valid ? held_strips : 16'h0000;
      end
      ADDRESS_OVERFLOW: begin
        read_value = snapshot_valid ? held_overflow : 16'h0000;
      end
      ADDRESS_BIST_FAIL: begin
        read_value = snapshot_valid ? {2'd0, held_fail} : 16'h0000;
      end
      default: begin
        read_value = 16'h0000;
      end
    endcase
  end

  // Receive, repeat and answer
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_frame         <= 1'b0;
      position         <= 5'd0;
      shift            <= 16'h0000;
      reading          <= 1'b0;
      control_write    <= 1'b0;
      ring_sdo         <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame         <= 1'b1;
        position         <= 5'd1;
        snapshot_request <= !snapshot_request;
      end else if (in_frame) begin
        position <= position + 5'd1;
        if (last_data) begin
          in_frame <= 1'b0;
        end
      end

      if (first_data && !write_frame) begin
        shift <= {read_value[14:0], ring_sdi};
      end else begin
        shift <= {shift[14:0], ring_sdi};
      end

      if (first_data) begin
        reading       <= !write_frame;
        control_write <= write_frame && (address == ADDRESS_CONTROL);
      end else if (last_data) begin
        reading       <= 1'b0;
        control_write <= 1'b0;
      end

      if (first_data && !write_frame) begin
        ring_sdo <= read_value[15];
      end else if (reading) begin
        ring_sdo <= shift[15];
      end else begin
        ring_sdo <= ring_sdi;
      end
    end
  end

  // CONTROL
  // bist_start leaves as a one-cycle level, not a toggle, so that a ring
  // reset can never look like a new request in clk. The level lasts one
  // ring_clk period, several clk periods.
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      capture      <= 1'b1;
      bist_request <= 1'b0;
    end else begin
      bist_request <= last_data && control_write && shift[0];
      if (last_data && control_write) begin
        capture <= ring_sdi;
      end
    end
  end

  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_capture_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (capture),
    .data_out (capture_enable)
  );

  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_bist_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (bist_request),
    .data_out (bist_request_synced)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_request_last <= 1'b0;
    end else begin
      bist_request_last <= bist_request_synced;
    end
  end

  assign bist_start = bist_request_synced && !bist_request_last;

  // Status snapshot in clk
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_synced)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
      held_status          <= 6'd0;
      held_strips          <= 16'h0000;
      held_overflow        <= 16'h0000;
      held_fail            <= 14'd0;
    end else if (snapshot_request_synced != snapshot_acknowledge) begin
      snapshot_acknowledge <= snapshot_request_synced;
      held_status          <= {strip_valid, frame_active, bist_pass, bist_done, bist_busy, !bist_busy};
      held_strips          <= {frame_first, last_strip};
      held_overflow        <= overflow_count;
      held_fail            <= bist_result;
    end
  end

  // The held registers are read in ring_clk only after the acknowledge has
  // come back through this synchronizer, so they are stable by then
  tbuf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_synced)
  );

endmodule
