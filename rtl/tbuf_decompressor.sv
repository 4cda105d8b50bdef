// Tile decompressor

module tbuf_decompressor (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             head_valid,
  input  logic             head_error,
  input  logic [3:0]       head_planes,
  input  logic [7:0]       head_pixel0,
  input  logic [7:0][63:0] head_words,
  output logic             head_release,
  output logic             beat_valid,
  output logic             beat_error,
  output logic [7:0]       beat_pixel,
  output logic             idle
);

  // Track the tile; index is the pixel rebuilt in this cycle
  logic       active;
  logic [5:0] index;
  logic       start;
  logic       produce;

  assign start   = !active && head_valid;
  assign produce = (start && !head_error) || active;
  assign idle    = !active;

  // Free the head slot once the residual of pixel 63 has been read, or at
  // once for a rejected request, so that the next tile follows without a gap
  assign head_release = (start && head_error) || (active && index == 6'd62);

  // Keep the rebuilt pixels, newest first; history[0] is W
  logic [13:0][7:0] older;
  logic [14:0][7:0] history;

  assign history = {older, beat_pixel};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      older <= '0;
    end else if (produce) begin
      older <= history[13:0];
    end
  end

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Take the neighbours of pixel index + 1 from the rows above it
  logic [5:0] next_pixel;
  logic       next_row1;
  logic       next_column7;
  logic [7:0] north;
  logic [7:0] north_east;
  logic [7:0] north_west;
  logic [7:0] north_north;
  logic [7:0] north_north_east;

  assign next_pixel   = index + 6'd1;
  assign next_row1    = next_pixel[5:3] == 3'd1;
  assign next_column7 = next_pixel[2:0] == 3'd7;

  assign north            = history[6];
  assign north_west       = history[7];
  assign north_east       = next_column7 ? north : history[5];
  assign north_north      = next_row1 ? north : history[14];
  assign north_north_east = (next_row1 || next_column7) ? north_east : history[13];

  // Form 2N + NE - NW and the part of dv - dh without W
  logic signed [10:0] trend;
  logic signed [10:0] gradient;

  assign trend    = 11'(2 * north) + 11'(north_east) - 11'(north_west);
  assign gradient = 11'(distance(north, north_north))
                  + 11'(distance(north_east, north_north_east))
                  - 11'(distance(north, north_west))
                  - 11'(distance(north, north_east));

  // Take bit next_pixel of every plane that the tile holds
  logic       raw;
  logic [7:0] bits;
  logic [7:0] residual;
  logic [7:0] first_bits;
  logic [7:0] first_residual;

  assign raw = head_planes > 4'd8;

  always_comb begin
    for (int plane = 0; plane < 8; plane++) begin
      bits[plane]       = head_words[plane][next_pixel] && (raw || 4'(plane) < head_planes);
      first_bits[plane] = head_words[plane][1] && (raw || 4'(plane) < head_planes);
    end
  end

  // Invert the residual map
  assign residual       = {bits[0], bits[7:1] ^ {7{bits[0]}}};
  assign first_residual = {first_bits[0], first_bits[7:1] ^ {7{first_bits[0]}}};

  // Register every term of pixel index + 1 that does not need W
  logic               ahead_first;
  logic               ahead_west_only;
  logic               ahead_north_only;
  logic               ahead_column1;
  logic [7:0]         ahead_residual;
  logic [7:0]         ahead_north;
  logic [7:0]         ahead_north_west;
  logic signed [10:0] ahead_gradient;
  logic signed [10:0] ahead_trend;
  logic signed [12:0] ahead_trend3;
  logic signed [11:0] ahead_trend_north;
  logic signed [12:0] ahead_trend3_north;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ahead_first        <= 1'b0;
      ahead_west_only    <= 1'b0;
      ahead_north_only   <= 1'b0;
      ahead_column1      <= 1'b0;
      ahead_residual     <= 8'd0;
      ahead_north        <= 8'd0;
      ahead_north_west   <= 8'd0;
      ahead_gradient     <= 11'sd0;
      ahead_trend        <= 11'sd0;
      ahead_trend3       <= 13'sd0;
      ahead_trend_north  <= 12'sd0;
      ahead_trend3_north <= 13'sd0;
    end else begin
      ahead_first        <= !active;
      ahead_west_only    <= !raw && next_pixel[5:3] == 3'd0;
      ahead_north_only   <= raw || next_pixel[2:0] == 3'd0;
      ahead_column1      <= next_pixel[2:0] == 3'd1;
      ahead_residual     <= residual;
      ahead_north        <= raw ? bits : north + residual;
      ahead_north_west   <= north_west;
      ahead_gradient     <= gradient;
      ahead_trend        <= trend;
      ahead_trend3       <= 13'(trend) + 13'(2 * trend);
      ahead_trend_north  <= 12'(trend) + 12'(4 * north);
      ahead_trend3_north <= 13'(trend) + 13'(2 * trend) + 13'(4 * north);
    end
  end

  // Pixel 1 reads its residual from the head slot in its own cycle, so the
  // first beat needs only pixel 0 and the words may land one edge later.
  logic [7:0] loop_residual;
  logic [7:0] loop_north;

  assign loop_residual = ahead_first ? first_residual : ahead_residual;
  assign loop_north    = ahead_first ? first_bits : ahead_north;

  // Close the loop: W is the pixel rebuilt in the cycle before
  logic [7:0]         west;
  logic [7:0]         west_step;
  logic signed [10:0] difference;

  assign west       = beat_pixel;
  assign west_step  = ahead_column1 ? 8'd0 : distance(west, history[1]);
  assign difference = 11'(distance(west, ahead_north_west)) - 11'(west_step) + ahead_gradient;

  // Clamp each candidate and add the residual, all in parallel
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

  logic [7:0] value_west;
  logic [7:0] value_blend_west;
  logic [7:0] value_blend3_west;
  logic [7:0] value_blend_north;
  logic [7:0] value_blend3_north;
  logic [7:0] value_smooth;

  assign value_west         = west + loop_residual;
  assign value_blend_west   = clamped(15'(6 * west) + 15'(ahead_trend), 3) + loop_residual;
  assign value_blend3_west  = clamped(15'(10 * west) + 15'(ahead_trend3), 4) + loop_residual;
  assign value_blend_north  = clamped(15'(2 * west) + 15'(ahead_trend_north), 3) + loop_residual;
  assign value_blend3_north = clamped(15'(6 * west) + 15'(ahead_trend3_north), 4)
                            + loop_residual;
  assign value_smooth       = clamped(15'(2 * west) + 15'(ahead_trend), 2) + loop_residual;

  // Select the branch in the specification's order
  logic [7:0] rebuilt;

  always_comb begin
    if (ahead_north_only) begin
      rebuilt = loop_north;
    end else if (ahead_west_only || difference > 11'sd80) begin
      rebuilt = value_west;
    end else if (difference < -11'sd80) begin
      rebuilt = loop_north;
    end else if (difference > 11'sd32) begin
      rebuilt = value_blend_west;
    end else if (difference > 11'sd8) begin
      rebuilt = value_blend3_west;
    end else if (difference < -11'sd32) begin
      rebuilt = value_blend_north;
    end else if (difference < -11'sd8) begin
      rebuilt = value_blend3_north;
    end else begin
      rebuilt = value_smooth;
    end
  end

  // Send one beat per cycle, pixel 0 straight from the head slot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active     <= 1'b0;
      index      <= 6'd0;
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
      beat_pixel <= 8'd0;
    end else begin
      beat_valid <= produce;
      beat_error <= start && head_error;
      if (start && !head_error) begin
        active     <= 1'b1;
        index      <= 6'd1;
        beat_pixel <= head_pixel0;
      end else if (active) begin
        active     <= index != 6'd63;
        index      <= index + 6'd1;
        beat_pixel <= rebuilt;
      end
    end
  end

endmodule
