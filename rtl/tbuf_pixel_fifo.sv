// Pixel FIFO

module tbuf_pixel_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        fifo_write,
  input  logic [9:0]  fifo_entry,
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  output logic        fifo_valid,
  output logic [9:0]  fifo_data,
  input  logic        fifo_take,
  output logic [15:0] overflow_count
);

  logic [15:0][9:0] memory;

  logic [4:0]  write_binary;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synced;
  logic        full;
  logic        accept;

  logic [15:0] overflow_binary;
  logic [15:0] overflow_gray;
  logic        overflow;

  logic [4:0]  read_binary;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_synced;
  logic        advance;

  logic [15:0] overflow_gray_synced;
  logic [15:0] overflow_synced_binary;

  // Write half
  assign full              = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign accept            = fifo_write && !full;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (accept) begin
      memory[write_binary[3:0]] <= fifo_entry;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_pointer_sync
    tbuf_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_synced[i])
    );
  end

  // Count dropped entries, saturating
  assign overflow = fifo_write && full && !(&overflow_binary);

  // The Gray copy trails the binary count by one cycle, so it still
  // changes one bit at a time
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      overflow_binary <= 16'd0;
      overflow_gray   <= 16'd0;
    end else begin
      if (overflow) begin
        overflow_binary <= overflow_binary + 16'd1;
      end
      overflow_gray <= overflow_binary ^ (overflow_binary >> 1);
    end
  end

  // Read half
  // The write pointer takes three stages, one more than sensor_clear, so the
  // synchronous clear always lands before a pointer reset by sen_rst_n.
  for (genvar i = 0; i < 5; i++) begin : g_write_pointer_sync
    tbuf_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clock    (clock),
      .reset_n  (reset_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_synced[i])
    );
  end

  assign fifo_valid       = (read_gray != write_gray_synced) && !clear;
  assign fifo_data        = memory[read_binary[3:0]];
  assign advance          = fifo_take && fifo_valid;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (clear) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (advance) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Overflow count into clk
  for (genvar i = 0; i < 16; i++) begin : g_overflow_sync
    tbuf_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clock    (clock),
      .reset_n  (reset_n),
      .data_in  (overflow_gray[i]),
      .data_out (overflow_gray_synced[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      overflow_synced_binary[i] = ^(overflow_gray_synced >> i);
    end
  end

  // Hold the count at 0 during clear, which covers the jump of the Gray
  // count when sen_rst_n clears it asynchronously
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow_count <= 16'd0;
    end else if (clear) begin
      overflow_count <= 16'd0;
    end else begin
      overflow_count <= overflow_synced_binary;
    end
  end

endmodule
