// Tile former unit test

module tbuf_tile_former_tb;

  localparam int MAX_STRIPS = 64;
  localparam int MAX_TILES = 4096;

  // Clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = !clock;

  // Device under test
  logic [1:0]       strip_full;
  logic [1:0]       strip_release;
  logic [1:0][7:0]  strip_number;
  logic [1:0][3:0]  strip_lines;
  logic [1:0][63:0] strip_line_words;
  logic [1:0][7:0]  strip_tiles;
  logic             buffer_read;
  logic             buffer_select;
  logic [9:0]       buffer_address;
  logic [1:0][63:0] buffer_data;
  logic             pixel_valid;
  logic             pixel_ready;
  logic [7:0]       pixel;
  logic [5:0]       pixel_index;
  logic [6:0]       tile;
  logic [7:0]       strip;
  logic [7:0]       tile_count;
  logic             tile_last;
  logic             idle;

  tbuf_tile_former dut (
    .clock            (clock),
    .reset_n          (reset_n),
    .strip_full       (strip_full),
    .strip_release    (strip_release),
    .strip_number     (strip_number),
    .strip_lines      (strip_lines),
    .strip_line_words (strip_line_words),
    .strip_tiles      (strip_tiles),
    .buffer_read      (buffer_read),
    .buffer_select    (buffer_select),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data),
    .pixel_valid      (pixel_valid),
    .pixel_ready      (pixel_ready),
    .pixel            (pixel),
    .pixel_index      (pixel_index),
    .tile             (tile),
    .strip            (strip),
    .tile_count       (tile_count),
    .tile_last        (tile_last),
    .idle             (idle)
  );

  // Strips, their buffer words and the tiles the former must pass on
  logic [83:0]  strip_info [MAX_STRIPS];
  logic [63:0]  strip_words [MAX_STRIPS * 1024];
  logic [535:0] expected_tiles [MAX_TILES];
  logic [15:0]  counts [2];
  int           strips;
  int           tiles;

  // Strip buffers: each read gives its data for one cycle after the
  // sampling edge and noise after that, so a late capture fails
  logic [63:0] memory [2][1024];
  int          loaded_strip [2];

  always @(posedge clock) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (buffer_read && buffer_select == 1'(buffer)) begin
        buffer_data[buffer] <= memory[buffer][buffer_address];
      end else begin
        buffer_data[buffer] <= {$urandom, $urandom};
      end
    end
  end

  // Bench state, updated at clock edges like registers
  int     fill_strip = 0;
  int     fill_buffer = 0;
  int     fill_delay = 0;
  logic   restarted = 1'b0;
  int     check_tile = 0;
  int     check_pixel = 0;
  int     releases [2] = '{0, 0};
  int     failures = 0;
  int     checks = 0;
  int     gaps = 0;
  longint first_pixel_edge = -1;
  longint last_pixel_edge = -1;
  longint edge_number = 0;
  int     fill_mode;
  int     ready_mode;
  int     seed;

  // Fail with a message
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Play the strip writer: fill buffers 0, 1, 0, ... and clear strip_full
  // at the edge that sees strip_release
  always @(posedge clock) begin
    edge_number <= edge_number + 1;
    if (!reset_n) begin
      strip_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (strip_release[buffer]) begin
          releases[buffer]++;
          checks++;
          if (!strip_full[buffer]) begin
            fail($sformatf("release of buffer %0d, which is not full", buffer));
          end
          strip_full[buffer] <= 1'b0;
        end
      end

      // Restart the writer at buffer 0 once everything has drained
      if (fill_mode == 2 && fill_strip == strips / 2 && fill_buffer == 1 && !restarted) begin
        if (idle && strip_full == 2'b00) begin
          fill_buffer <= 0;
          restarted   <= 1'b1;
        end
      end else if (fill_mode == 3 && fill_strip == 0) begin
        // Fill both buffers at one edge; buffer 0 holds the older strip
        for (int buffer = 0; buffer < 2; buffer++) begin
          logic [83:0] info;
          info = strip_info[buffer];
          for (int address = 0; address < 1024; address++) begin
            memory[buffer][address] = strip_words[buffer * 1024 + address];
          end
          loaded_strip[buffer]     <= buffer;
          strip_number[buffer]     <= info[83:76];
          strip_lines[buffer]      <= info[75:72];
          strip_tiles[buffer]      <= info[71:64];
          strip_line_words[buffer] <= info[63:0];
        end
        strip_full  <= 2'b11;
        fill_strip  <= 2;
        fill_buffer <= 0;
      end else if (fill_strip < strips && !strip_full[fill_buffer]
                   && !strip_release[fill_buffer]) begin
        if (fill_delay > 0) begin
          fill_delay <= fill_delay - 1;
        end else begin
          logic [83:0] info;
          info = strip_info[fill_strip];
          for (int address = 0; address < 1024; address++) begin
            memory[fill_buffer][address] = strip_words[fill_strip * 1024 + address];
          end
          loaded_strip[fill_buffer]     <= fill_strip;
          strip_number[fill_buffer]     <= info[83:76];
          strip_lines[fill_buffer]      <= info[75:72];
          strip_tiles[fill_buffer]      <= info[71:64];
          strip_line_words[fill_buffer] <= info[63:0];
          strip_full[fill_buffer]       <= 1'b1;
          fill_strip  <= fill_strip + 1;
          fill_buffer <= 1 - fill_buffer;
          fill_delay  <= (fill_mode == 1) ? $urandom_range(600) : 0;
        end
      end
    end
  end

  // Check every read and every pixel
  always @(posedge clock) begin
    if (reset_n) begin
      pixel_ready <= (ready_mode == 0) ? 1'b1 : ($urandom_range(9) < 8);

      if (buffer_read) begin
        logic [83:0] info;
        int          row;
        int          column;
        info   = strip_info[loaded_strip[buffer_select]];
        row    = int'(buffer_address[9:7]);
        column = int'(buffer_address[6:0]);
        checks++;
        if (!strip_full[buffer_select]) begin
          fail($sformatf("read of buffer %0d, which is not full", buffer_select));
        end else if (row >= int'(info[75:72]) || column >= int'(info[8 * row +: 8])) begin
          fail($sformatf("read of row %0d word %0d, beyond the strip", row, column));
        end
      end

      if (first_pixel_edge >= 0 && !pixel_valid && check_tile < tiles) begin
        gaps++;
      end
      if (pixel_valid && pixel_ready) begin
        logic [535:0] expected;
        logic [7:0]   expected_pixel;
        expected = expected_tiles[check_tile];
        expected_pixel = expected[8 * check_pixel +: 8];
        if (first_pixel_edge < 0) begin
          first_pixel_edge <= edge_number;
        end
        last_pixel_edge <= edge_number;
        checks++;
        if (check_tile >= tiles) begin
          fail("pixel after the last tile");
        end else if (pixel !== expected_pixel || pixel_index !== 6'(check_pixel)
                     || strip !== expected[535:528] || tile !== expected[527:521]
                     || tile_last !== expected[520] || tile_count !== expected[519:512]) begin
          fail($sformatf({"tile %0d pixel %0d: got %0d index %0d strip %0d tile %0d last %0d ",
                          "count %0d, expected %0d strip %0d tile %0d last %0d count %0d"},
                         check_tile, check_pixel, pixel, pixel_index, strip, tile, tile_last,
                         tile_count, expected_pixel, expected[535:528], expected[527:521],
                         expected[520], expected[519:512]));
        end
        if (check_pixel == 63) begin
          check_pixel <= 0;
          check_tile  <= check_tile + 1;
        end else begin
          check_pixel <= check_pixel + 1;
        end
      end
    end
  end

  initial begin
    // Read the vectors
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/codec/vectors";
    end
    if (!$value$plusargs("fill=%d", fill_mode)) begin
      fill_mode = 0;
    end
    if (!$value$plusargs("ready=%d", ready_mode)) begin
      ready_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({folder, "/former_strips.hex"}, strip_info);
    $readmemh({folder, "/former_words.hex"}, strip_words);
    $readmemh({folder, "/former_tiles.hex"}, expected_tiles);
    $readmemh({folder, "/former_count.hex"}, counts);
    strips = int'(counts[0]);
    tiles = int'(counts[1]);
    $display("tile former: %0d strips, %0d tiles, fill mode %0d, ready mode %0d",
             strips, tiles, fill_mode, ready_mode);
    void'($urandom(seed));

    // Release the reset and run until every tile has left
    pixel_ready = 1'b0;
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    while (check_tile < tiles && edge_number < 64 * longint'(tiles) * 4 + 1000 * strips) begin
      @(posedge clock);
    end
    repeat (5) @(posedge clock);

    checks++;
    if (check_tile != tiles) begin
      fail($sformatf("%0d of %0d tiles came out", check_tile, tiles));
    end
    checks++;
    if (releases[0] + releases[1] != strips) begin
      fail($sformatf("%0d releases for %0d strips", releases[0] + releases[1], strips));
    end
    if (fill_mode == 2) begin
      checks++;
      if (!restarted) begin
        fail("the writer never restarted at buffer 0");
      end
    end
    checks++;
    if (!idle || strip_full != 2'b00) begin
      fail("not idle with both buffers free at the end");
    end
    if ((fill_mode == 0 || fill_mode == 3) && ready_mode == 0) begin
      checks++;
      if (last_pixel_edge - first_pixel_edge + 1 != 64 * longint'(tiles)) begin
        fail($sformatf("%0d pixels took %0d cycles", 64 * tiles,
                       last_pixel_edge - first_pixel_edge + 1));
      end
      $display("tile former: %0d pixels in %0d cycles", 64 * tiles,
               last_pixel_edge - first_pixel_edge + 1);
    end
    $display("tile former: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
