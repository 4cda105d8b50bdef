// Tile compressor

module tbuf_compressor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        pixel_valid,
  output logic        pixel_ready,
  input  logic [7:0]  pixel,
  input  logic [5:0]  pixel_index,
  input  logic [6:0]  pixel_tile,
  input  logic [7:0]  pixel_strip,
  input  logic [7:0]  pixel_tile_count,
  input  logic        pixel_tile_last,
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
  output logic        idle
);

  logic take;

  assign take = pixel_valid && pixel_ready;

  // Keep the accepted pixels, newest first
  logic [16:0][7:0] history;
  logic             accepted_valid;
  logic [5:0]       accepted_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history        <= '0;
      accepted_valid <= 1'b0;
      accepted_index <= 6'd0;
    end else begin
      accepted_valid <= take;
      if (take) begin
        history        <= {history[15:0], pixel};
        accepted_index <= pixel_index;
      end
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
      if (take && pixel_index == 6'd0) begin
        first_pixel <= pixel;
      end
      if (take && pixel_index == 6'd63) begin
        held_pixel0 <= first_pixel;
        held_tile   <= pixel_tile;
        held_strip  <= pixel_strip;
        held_count  <= pixel_tile_count;
        held_last   <= pixel_tile_last;
      end
    end
  end

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Substitute the neighbours that fall outside the tile
  logic [2:0] accepted_row;
  logic [2:0] accepted_column;
  logic [7:0] current;
  logic [7:0] west;
  logic [7:0] west_west;
  logic [7:0] north;
  logic [7:0] north_west;
  logic [7:0] north_east;
  logic [7:0] north_north;
  logic [7:0] north_north_east;

  assign accepted_row    = accepted_index[5:3];
  assign accepted_column = accepted_index[2:0];

  assign current          = history[0];
  assign west             = history[1];
  assign north            = history[8];
  assign north_west       = history[9];
  assign west_west        = (accepted_column == 3'd1) ? west : history[2];
  assign north_east       = (accepted_column == 3'd7) ? north : history[7];
  assign north_north      = (accepted_row == 3'd1) ? north : history[16];
  assign north_north_east = (accepted_row == 3'd1 || accepted_column == 3'd7) ? north_east
                                                                              : history[15];

  logic               measured_valid;
  logic [5:0]         measured_index;
  logic [7:0]         measured_current;
  logic [7:0]         measured_west;
  logic [7:0]         measured_north;
  logic [9:0]         measured_horizontal;
  logic [9:0]         measured_vertical;
  logic signed [11:0] measured_sum;

  // Sum the gradients dh and dv, and S
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measured_valid      <= 1'b0;
      measured_index      <= 6'd0;
      measured_current    <= 8'd0;
      measured_west       <= 8'd0;
      measured_north      <= 8'd0;
      measured_horizontal <= 10'd0;
      measured_vertical   <= 10'd0;
      measured_sum        <= 12'sd0;
    end else begin
      measured_valid      <= accepted_valid;
      measured_index      <= accepted_index;
      measured_current    <= current;
      measured_west       <= west;
      measured_north      <= north;
      measured_horizontal <= 10'(distance(west, west_west)) + 10'(distance(north, north_west))
                           + 10'(distance(north, north_east));
      measured_vertical   <= 10'(distance(west, north_west)) + 10'(distance(north, north_north))
                           + 10'(distance(north_east, north_north_east));
      measured_sum        <= 12'(2 * west) + 12'(2 * north) + 12'(north_east) - 12'(north_west);
    end
  end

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

  logic signed [10:0] difference;
  logic signed [14:0] sum;
  logic [7:0]         prediction;

  assign difference = 11'(measured_vertical) - 11'(measured_horizontal);
  assign sum        = 15'(measured_sum);

  always_comb begin
    if (measured_index[5:3] == 3'd0) begin
      prediction = measured_west;
    end else if (measured_index[2:0] == 3'd0) begin
      prediction = measured_north;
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

  logic       predicted_valid;
  logic [5:0] predicted_index;
  logic [7:0] predicted_current;
  logic [7:0] predicted_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      predicted_valid   <= 1'b0;
      predicted_index   <= 6'd0;
      predicted_current <= 8'd0;
      predicted_value   <= 8'd0;
    end else begin
      predicted_valid   <= measured_valid;
      predicted_index   <= measured_index;
      predicted_current <= measured_current;
      predicted_value   <= prediction;
    end
  end

  // Map the residual
  logic signed [8:0] residual;
  logic [8:0]        mapped;

  assign residual = 9'(predicted_current) - 9'(predicted_value);
  assign mapped   = {residual[7:0], 1'b0} ^ {9{residual[8]}};

  // Write each pixel position through its own clock gate, once per tile
  logic [7:0] mapped_plane [1:63];
  logic [7:0] raw_plane [1:63];

  for (genvar position = 1; position < 64; position++) begin : g_position
    logic       write_enable;
    logic       write_clock;
    logic [7:0] mapped_value;
    logic [7:0] raw_value;

    assign write_enable = predicted_valid && predicted_index == 6'(position);

    tbuf_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable),
      .test_enable (scan_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
      if (!reset_n) begin
        mapped_value <= 8'd0;
        raw_value    <= 8'd0;
      end else begin
        mapped_value <= mapped[7:0];
        raw_value    <= predicted_current;
      end
    end

    assign mapped_plane[position] = mapped_value;
    assign raw_plane[position]    = raw_value;
  end

  logic [8:0] mapped_or;
  logic       complete;
  logic       pending;
  logic       copy;
  logic       busy;

  // Collect the bits of the mapped residuals of pixels 1 to 63
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mapped_or <= 9'd0;
    end else if (predicted_valid && predicted_index == 6'd1) begin
      mapped_or <= mapped;
    end else if (predicted_valid && predicted_index != 6'd0) begin
      mapped_or <= mapped_or | mapped;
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

  // Hand a complete tile to the output buffer once that is free
  logic tile_valid_next;
  logic word_valid_next;
  logic busy_next;
  logic pending_next;
  logic word_take;

  assign busy      = tile_valid || word_valid;
  assign copy      = complete && !busy;
  assign word_take = word_valid && word_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      complete <= 1'b0;
    end else if (predicted_valid && predicted_index == 6'd63) begin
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
  logic [3:0]       words_left;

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

  // Send the header, then the words
  always_comb begin
    tile_valid_next = tile_valid;
    word_valid_next = word_valid;
    if (copy) begin
      tile_valid_next = 1'b1;
    end else if (tile_valid && tile_ready) begin
      tile_valid_next = 1'b0;
      word_valid_next = words_left != 4'd0;
    end else if (word_take) begin
      word_valid_next = words_left != 4'd1;
    end
  end

  assign busy_next = tile_valid_next || word_valid_next;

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

  // Stop taking pixels only while a finished tile waits for the output buffer
  assign pending_next = (take && pixel_index == 6'd63) || (pending && !copy);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending     <= 1'b0;
      pixel_ready <= 1'b0;
    end else begin
      pending     <= pending_next;
      pixel_ready <= !(pending_next && busy_next);
    end
  end

  assign idle = !(accepted_valid || measured_valid || predicted_valid || pending || complete
                  || busy);

endmodule
