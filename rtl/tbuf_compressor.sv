// Tile compressor

module tbuf_compressor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        row_valid,
  input  logic [63:0] row,
  input  logic [2:0]  row_index,
  input  logic [6:0]  row_tile,
  input  logic [7:0]  row_strip,
  input  logic [7:0]  row_tile_count,
  input  logic        row_tile_last,
  output logic        tile_taken,
  output logic        output_clears,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [3:0]  tile_planes,
  output logic [7:0]  tile_pixel0,
  output logic [6:0]  tile_index,
  output logic [7:0]  tile_strip,
  output logic [7:0]  tile_count,
  output logic        tile_last,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word,
  input  logic [3:0]  queue_room,
  input  logic        entry_room,
  output logic        idle
);

  // Keep the two rows above the incoming one
  logic [7:0][7:0] current;
  logic [7:0][7:0] north_row;
  logic [7:0][7:0] north_north_row;

  assign current = row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      north_row       <= '0;
      north_north_row <= '0;
    end else if (row_valid) begin
      north_row       <= current;
      north_north_row <= north_row;
    end
  end

  // Keep pixel 0 and the tile's numbers until the tile is handed on
  logic [7:0] first_pixel;
  logic [7:0] held_pixel0;
  logic [6:0] held_tile;
  logic [7:0] held_strip;
  logic [7:0] held_count;
  logic       held_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_pixel <= 8'd0;
      held_pixel0 <= 8'd0;
      held_tile   <= 7'd0;
      held_strip  <= 8'd0;
      held_count  <= 8'd0;
      held_last   <= 1'b0;
    end else begin
      if (row_valid && row_index == 3'd0) begin
        first_pixel <= current[0];
      end
      if (row_valid && row_index == 3'd7) begin
        held_pixel0 <= first_pixel;
        held_tile   <= row_tile;
        held_strip  <= row_strip;
        held_count  <= row_tile_count;
        held_last   <= row_tile_last;
      end
    end
  end

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Predict in the specification's order, clamping the blends
  function automatic logic [7:0] clamped(input logic signed [14:0] value, input int shift);
    logic signed [14:0] scaled;
    scaled = value >>> shift;
    if (scaled < 0) begin
      return 8'd0;
    end else if (scaled > 255) begin
      return 8'd255;
    end else begin
      return scaled[7:0];
    end
  endfunction

  logic       measured_valid;
  logic [2:0] measured_row;
  logic       predicted_valid;
  logic [2:0] predicted_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measured_valid  <= 1'b0;
      measured_row    <= 3'd0;
      predicted_valid <= 1'b0;
      predicted_row   <= 3'd0;
    end else begin
      measured_valid  <= row_valid;
      measured_row    <= row_index;
      predicted_valid <= measured_valid;
      predicted_row   <= measured_row;
    end
  end

  // Predict the eight pixels of a row side by side
  logic [7:0][7:0] predicted_current;
  logic [7:0][7:0] predicted_value;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [7:0] west;
    logic [7:0] west_west;
    logic [7:0] north;
    logic [7:0] north_west;
    logic [7:0] north_east;
    logic [7:0] north_north;
    logic [7:0] north_north_east;

    // Substitute the neighbours that fall outside the tile
    assign north            = north_row[column];
    assign west             = (column == 0) ? north : current[(column + 7) % 8];
    assign north_west       = (column == 0) ? north : north_row[(column + 7) % 8];
    assign west_west        = (column <= 1) ? west : current[(column + 6) % 8];
    assign north_east       = (column == 7) ? north : north_row[(column + 1) % 8];
    assign north_north      = (row_index == 3'd1) ? north : north_north_row[column];
    assign north_north_east = (row_index == 3'd1 || column == 7) ? north_east
                                                                 : north_north_row[(column + 1) % 8];

    logic [7:0]         measured_current;
    logic [7:0]         measured_west;
    logic [7:0]         measured_north;
    logic [9:0]         measured_horizontal;
    logic [9:0]         measured_vertical;
    logic signed [11:0] measured_sum;

    // Sum the gradients dh and dv, and S
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        measured_current    <= 8'd0;
        measured_west       <= 8'd0;
        measured_north      <= 8'd0;
        measured_horizontal <= 10'd0;
        measured_vertical   <= 10'd0;
        measured_sum        <= 12'sd0;
      end else begin
        measured_current    <= current[column];
        measured_west       <= west;
        measured_north      <= north;
        measured_horizontal <= 10'(distance(west, west_west)) + 10'(distance(north, north_west))
                             + 10'(distance(north, north_east));
        measured_vertical   <= 10'(distance(west, north_west)) + 10'(distance(north, north_north))
                             + 10'(distance(north_east, north_north_east));
        measured_sum        <= 12'(2 * west) + 12'(2 * north) + 12'(north_east) - 12'(north_west);
      end
    end

    logic signed [10:0] difference;
    logic signed [14:0] sum;
    logic [7:0]         prediction;

    assign difference = 11'(measured_vertical) - 11'(measured_horizontal);
    assign sum        = 15'(measured_sum);

    // Pixel 0 is not predicted, so column 0 always takes N
    always_comb begin
      if (column == 0) begin
        prediction = measured_north;
      end else if (measured_row == 3'd0) begin
        prediction = measured_west;
      end else if (difference > 11'sd80) begin
        prediction = measured_west;
      end else if (difference < -11'sd80) begin
        prediction = measured_north;
      end else if (difference > 11'sd32) begin
        prediction = clamped(sum + 15'(4 * measured_west), 3);
      end else if (difference > 11'sd8) begin
        prediction = clamped(3 * sum + 15'(4 * measured_west), 4);
      end else if (difference < -11'sd32) begin
        prediction = clamped(sum + 15'(4 * measured_north), 3);
      end else if (difference < -11'sd8) begin
        prediction = clamped(3 * sum + 15'(4 * measured_north), 4);
      end else begin
        prediction = clamped(sum, 2);
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        predicted_current[column] <= 8'd0;
        predicted_value[column]   <= 8'd0;
      end else begin
        predicted_current[column] <= measured_current;
        predicted_value[column]   <= prediction;
      end
    end
  end

  // Map the residuals
  logic [7:0][8:0] mapped;
  logic [8:0]      row_or;

  always_comb begin
    row_or = 9'd0;
    for (int column = 0; column < 8; column++) begin
      logic signed [8:0] residual;
      residual       = 9'(predicted_current[column]) - 9'(predicted_value[column]);
      mapped[column] = {residual[7:0], 1'b0} ^ {9{residual[8]}};
      if (predicted_row != 3'd0 || column != 0) begin
        row_or = row_or | mapped[column];
      end
    end
  end

  // Write each row's positions through a clock gate of its own, once per tile
  logic [7:0] mapped_plane [1:63];
  logic [7:0] raw_plane [1:63];

  for (genvar row_number = 0; row_number < 8; row_number++) begin : g_row
    logic write_enable;
    logic write_clock;

    assign write_enable = predicted_valid && predicted_row == 3'(row_number);

    tbuf_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable),
      .test_enable (scan_enable),
      .gated_clock (write_clock)
    );

    for (genvar column = (row_number == 0) ? 1 : 0; column < 8; column++) begin : g_position
      logic [7:0] mapped_value;
      logic [7:0] raw_value;

      always_ff @(posedge write_clock or negedge reset_n) begin
        if (!reset_n) begin
          mapped_value <= 8'd0;
          raw_value    <= 8'd0;
        end else begin
          mapped_value <= mapped[column][7:0];
          raw_value    <= predicted_current[column];
        end
      end

      assign mapped_plane[8 * row_number + column] = mapped_value;
      assign raw_plane[8 * row_number + column]    = raw_value;
    end
  end

  logic [8:0] mapped_or;
  logic       complete;
  logic       copy;
  logic       busy;

  // Collect the bits of the mapped residuals of pixels 1 to 63
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mapped_or <= 9'd0;
    end else if (predicted_valid && predicted_row == 3'd0) begin
      mapped_or <= row_or;
    end else if (predicted_valid) begin
      mapped_or <= mapped_or | row_or;
    end
  end

  // Find k, the width of the largest mapped residual
  logic [3:0] planes;

  always_comb begin
    planes = 4'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (mapped_or[bit_index]) begin
        planes = 4'(bit_index + 1);
      end
    end
  end

  // Hand a complete tile to the output buffer once that is free, or in the
  // cycle in which its last word or, for a tile without words, its header
  // is taken
  logic [3:0] words_left;
  logic       tile_valid_next;
  logic       word_valid_next;
  logic       header_take;
  logic       word_take;
  logic       finishing;

  assign busy        = tile_valid || word_valid;
  assign header_take = tile_valid && tile_ready;
  assign word_take   = word_valid && word_ready;
  assign finishing   = tile_valid ? header_take && (words_left == 4'd0
                                                  || (words_left == 4'd1 && word_take))
                                  : word_take && words_left == 4'd1;
  assign copy        = complete && (!busy || finishing);
  assign tile_taken  = copy;

  // The buffer is empty within seven cycles whatever the banks do: each
  // transfer left finds room in the writer, which takes the header beside
  // the first word
  assign output_clears = !busy || ((!tile_valid || entry_room) && words_left <= queue_room
                                   && words_left != 4'd8);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      complete <= 1'b0;
    end else if (predicted_valid && predicted_row == 3'd7) begin
      complete <= 1'b1;
    end else if (copy) begin
      complete <= 1'b0;
    end
  end

  // Load the output buffer and shift it down one word as each is taken
  logic             output_enable;
  logic             output_clock;
  logic [7:0][63:1] loaded_words;
  logic [7:0][63:1] output_words;

  always_comb begin
    for (int plane = 0; plane < 8; plane++) begin
      for (int position = 1; position < 64; position++) begin
        loaded_words[plane][position] = mapped_or[8] ? raw_plane[position][plane]
                                                     : mapped_plane[position][plane];
      end
    end
  end

  assign output_enable = copy || word_take;

  tbuf_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (output_enable),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      output_words <= '0;
    end else begin
      output_words <= copy ? loaded_words : {63'd0, output_words[7:1]};
    end
  end

  assign word = {output_words[0], 1'b0};

  // Send the header beside the first word
  always_comb begin
    tile_valid_next = tile_valid && !header_take;
    word_valid_next = word_valid && !(word_take && words_left == 4'd1);
    if (copy) begin
      tile_valid_next = 1'b1;
      word_valid_next = planes != 4'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tile_valid  <= 1'b0;
      word_valid  <= 1'b0;
      words_left  <= 4'd0;
      tile_planes <= 4'd0;
      tile_pixel0 <= 8'd0;
      tile_index  <= 7'd0;
      tile_strip  <= 8'd0;
      tile_count  <= 8'd0;
      tile_last   <= 1'b0;
    end else begin
      tile_valid <= tile_valid_next;
      word_valid <= word_valid_next;
      if (copy) begin
        words_left  <= mapped_or[8] ? 4'd8 : planes;
        tile_planes <= planes;
        tile_pixel0 <= held_pixel0;
        tile_index  <= held_tile;
        tile_strip  <= held_strip;
        tile_count  <= held_count;
        tile_last   <= held_last;
      end else if (word_take) begin
        words_left <= words_left - 4'd1;
      end
    end
  end

  assign idle = !(row_valid || measured_valid || predicted_valid || complete || busy);

endmodule
