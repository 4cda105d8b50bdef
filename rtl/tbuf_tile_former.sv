// Tile former

module tbuf_tile_former (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [1:0]       strip_full,
  output logic [1:0]       strip_release,
  input  logic [1:0][7:0]  strip_number,
  input  logic [1:0][3:0]  strip_lines,
  input  logic [1:0][63:0] strip_line_words,
  input  logic [1:0][7:0]  strip_tiles,
  output logic             buffer_read,
  output logic             buffer_select,
  output logic [9:0]       buffer_address,
  input  logic [1:0][63:0] buffer_data,
  output logic             row_valid,
  output logic [63:0]      row,
  output logic [2:0]       row_index,
  output logic [6:0]       tile,
  output logic [7:0]       strip,
  output logic [7:0]       tile_count,
  output logic             tile_last,
  input  logic             tile_taken,
  input  logic             output_clears,
  output logic             idle
);

  // Describe a row of a tile on its way from the strip buffer to the output
  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       buffer;
    logic [6:0] tile;
    logic [2:0] row;
    logic       last;
  } row_t;

  // Choose the next full buffer, the older one when both are full
  logic       issuing;
  logic       current;
  logic       handled;
  logic [1:0] waiting;
  logic [1:0] ready_buffers;
  logic       choose;
  logic       chosen;
  logic [6:0] issue_tile;
  logic [2:0] issue_row;
  logic       issue;
  logic       issue_end;

  assign ready_buffers = strip_full & ~waiting;
  assign choose        = !issuing && ready_buffers != 2'b00;
  assign chosen        = ready_buffers[!handled] ? !handled : handled;

  // Keep the strip number and tile count of each buffer until its rows drain
  logic [1:0][7:0] held_number;
  logic [1:0][7:0] held_tiles;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_number <= '0;
      held_tiles  <= '0;
    end else if (choose) begin
      held_number[chosen] <= strip_number[chosen];
      held_tiles[chosen]  <= strip_tiles[chosen];
    end
  end

  // Start a tile only when the compressor will have room for its rows. Its
  // first row reaches the compressor's row registers six cycles after the
  // start. A tile outstanding then is complete by that cycle, and is handed
  // on by it when the output stage clears within seven cycles.
  logic [1:0] outstanding;
  logic       start_allowed;

  assign start_allowed = outstanding == 2'd0 || (outstanding == 2'd1 && output_clears);

  // Issue one row read per cycle, the eight rows of a tile back to back
  row_t address_row;
  row_t access_row;
  row_t capture_row;
  logic skip;
  logic [7:0] row_words;

  assign issue     = issuing && (issue_row != 3'd0 || start_allowed);
  assign issue_end = issue_row == 3'd7 && 8'(issue_tile) + 8'd1 == strip_tiles[current];
  assign row_words = strip_line_words[current][8 * issue_row +: 8];
  assign skip      = 4'(issue_row) >= strip_lines[current] || 8'(issue_tile) >= row_words;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issuing        <= 1'b0;
      current        <= 1'b0;
      handled        <= 1'b1;
      waiting        <= 2'b00;
      outstanding    <= 2'd0;
      issue_tile     <= 7'd0;
      issue_row      <= 3'd0;
      address_row    <= '0;
      buffer_read    <= 1'b0;
      buffer_select  <= 1'b0;
      buffer_address <= 10'd0;
      strip_release  <= 2'b00;
    end else begin
      if (choose) begin
        issuing    <= 1'b1;
        current    <= chosen;
        handled    <= chosen;
        issue_tile <= 7'd0;
        issue_row  <= 3'd0;
      end else if (issue) begin
        issue_row <= issue_row + 3'd1;
        if (issue_row == 3'd7) begin
          issue_tile <= issue_tile + 7'd1;
        end
        if (issue_end) begin
          issuing <= 1'b0;
        end
      end

      // Count the tiles started and not yet taken by the compressor
      outstanding <= outstanding + 2'(issue && issue_row == 3'd0) - 2'(tile_taken);

      // Skip the read of a row that is missing or short
      address_row <= '{valid: issue, zero: skip, buffer: current, tile: issue_tile,
                       row: issue_row, last: 8'(issue_tile) + 8'd1 == strip_tiles[current]};
      buffer_read    <= issue && !skip;
      buffer_select  <= current;
      buffer_address <= {issue_row, issue_tile};

      // Free the buffer once the macro has sampled its last read; until
      // the writer drops strip_full the buffer is not chosen again
      for (int buffer = 0; buffer < 2; buffer++) begin
        strip_release[buffer] <= address_row.valid && address_row.row == 3'd7 && address_row.last
                              && address_row.buffer == 1'(buffer);
        if (issue && issue_end && current == 1'(buffer)) begin
          waiting[buffer] <= 1'b1;
        end else if (!strip_full[buffer]) begin
          waiting[buffer] <= 1'b0;
        end
      end
    end
  end

  // Register each macro's read data with no logic in front
  logic [1:0][63:0] captured;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      captured    <= '0;
      access_row  <= '0;
      capture_row <= '0;
    end else begin
      captured    <= buffer_data;
      access_row  <= address_row;
      capture_row <= access_row;
    end
  end

  // Hand each row to the compressor, zero where it is missing
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_valid  <= 1'b0;
      row        <= 64'd0;
      row_index  <= 3'd0;
      tile       <= 7'd0;
      strip      <= 8'd0;
      tile_count <= 8'd0;
      tile_last  <= 1'b0;
    end else begin
      row_valid <= capture_row.valid;
      if (capture_row.valid) begin
        row        <= capture_row.zero ? 64'd0 : captured[capture_row.buffer];
        row_index  <= capture_row.row;
        tile       <= capture_row.tile;
        strip      <= held_number[capture_row.buffer];
        tile_count <= held_tiles[capture_row.buffer];
        tile_last  <= capture_row.last;
      end
    end
  end

  assign idle = !issuing && !address_row.valid && !access_row.valid && !capture_row.valid
             && !row_valid && strip_release == 2'b00;

endmodule
