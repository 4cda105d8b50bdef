// Compressor unit test

module tbuf_compressor_tb;

  localparam int MAX_TILES = 4096;

  // Clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = !clock;

  // Device under test
  logic        pixel_valid;
  logic        pixel_ready;
  logic [7:0]  pixel;
  logic [5:0]  pixel_index;
  logic [6:0]  pixel_tile;
  logic [7:0]  pixel_strip;
  logic [7:0]  pixel_tile_count;
  logic        pixel_tile_last;
  logic        tile_valid;
  logic        tile_ready;
  logic [3:0]  tile_planes;
  logic [7:0]  tile_pixel0;
  logic [6:0]  tile_index;
  logic [7:0]  tile_strip;
  logic [7:0]  tile_count;
  logic        tile_last;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;
  logic        idle;

  tbuf_compressor dut (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_enable      (1'b0),
    .pixel_valid      (pixel_valid),
    .pixel_ready      (pixel_ready),
    .pixel            (pixel),
    .pixel_index      (pixel_index),
    .pixel_tile       (pixel_tile),
    .pixel_strip      (pixel_strip),
    .pixel_tile_count (pixel_tile_count),
    .pixel_tile_last  (pixel_tile_last),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_planes      (tile_planes),
    .tile_pixel0      (tile_pixel0),
    .tile_index       (tile_index),
    .tile_strip       (tile_strip),
    .tile_count       (tile_count),
    .tile_last        (tile_last),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word             (word),
    .idle             (idle)
  );

  // Tile vectors in the reference model's case format
  logic [511:0] tile_pixels [MAX_TILES];
  logic [523:0] tile_expect [MAX_TILES];
  logic [15:0]  tile_count_file [1];
  string        tile_path;
  int           tiles;

  // Strip of every tile: number, tile index in the strip and tile count
  logic [7:0] tile_strip_number [MAX_TILES];
  logic [6:0] tile_in_strip [MAX_TILES];
  logic [7:0] tile_strip_count [MAX_TILES];

  // Bench state, updated at clock edges like registers
  int     send_tile = 0;
  int     send_pixel = 0;
  logic   send_on = 1'b0;
  logic   sink_tile_ready = 1'b0;
  logic   sink_word_ready = 1'b0;
  int     check_tile = 0;
  int     check_word = 0;
  logic   header_taken = 1'b0;
  int     failures = 0;
  int     checks = 0;
  int     stall_cycles = 0;
  longint edge_number = 0;
  int     input_mode;
  int     output_mode;
  int     seed;

  // Drive the next pixel while the source offers one
  always_comb begin
    pixel_valid      = send_on && send_tile < tiles;
    pixel            = 8'd0;
    pixel_index      = 6'(send_pixel);
    pixel_tile       = 7'd0;
    pixel_strip      = 8'd0;
    pixel_tile_count = 8'd0;
    pixel_tile_last  = 1'b0;
    if (send_tile < tiles) begin
      pixel            = tile_pixels[send_tile][8 * send_pixel +: 8];
      pixel_tile       = tile_in_strip[send_tile];
      pixel_strip      = tile_strip_number[send_tile];
      pixel_tile_count = tile_strip_count[send_tile];
      pixel_tile_last  = 32'(tile_in_strip[send_tile]) + 1 == 32'(tile_strip_count[send_tile]);
    end
  end

  assign tile_ready = sink_tile_ready;
  assign word_ready = sink_word_ready;

  // Fail with a message
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Offer pixels and take headers and words as the modes ask
  always @(posedge clock) begin
    edge_number <= edge_number + 1;
    if (reset_n) begin
      if (pixel_valid && pixel_ready) begin
        if (send_pixel == 63) begin
          send_pixel <= 0;
          send_tile  <= send_tile + 1;
        end else begin
          send_pixel <= send_pixel + 1;
        end
      end
      send_on <= (input_mode == 0) ? 1'b1 : ($urandom_range(9) < 7);
      case (output_mode)
        0: begin
          sink_tile_ready <= 1'b1;
          sink_word_ready <= 1'b1;
        end
        1: begin
          sink_tile_ready <= $urandom_range(3) != 0;
          sink_word_ready <= $urandom_range(3) != 0;
        end
        default: begin
          // Hold the output for long stretches so that the input stalls
          sink_tile_ready <= $urandom_range(99) < 3;
          sink_word_ready <= $urandom_range(99) < 10;
        end
      endcase

      // The source wants a pixel that is not taken
      if (pixel_valid && !pixel_ready) begin
        stall_cycles++;
        checks++;
        if (!(tile_valid || word_valid)) begin
          fail("pixel_ready low with the output buffer free");
        end
      end
    end
  end

  // Check headers and words
  always @(posedge clock) begin
    if (reset_n) begin
      if (tile_valid && word_valid) begin
        fail("tile_valid and word_valid together");
      end
      if (tile_valid && tile_ready) begin
        logic [523:0] expected;
        int           stored;
        expected = tile_expect[check_tile];
        checks++;
        if (check_tile >= tiles) begin
          fail("header after the last tile");
        end else if (header_taken) begin
          fail($sformatf("tile %0d: header before the words of the tile before", check_tile));
        end else if (tile_planes !== expected[523:520] || tile_pixel0 !== expected[519:512]
                     || tile_index !== tile_in_strip[check_tile]
                     || tile_strip !== tile_strip_number[check_tile]
                     || tile_count !== tile_strip_count[check_tile]
                     || tile_last !== (32'(tile_in_strip[check_tile]) + 1
                                       == 32'(tile_strip_count[check_tile]))) begin
          fail($sformatf({"tile %0d: header k=%0d pixel0=%0d tile=%0d strip=%0d count=%0d ",
                          "last=%0d, expected k=%0d pixel0=%0d tile=%0d strip=%0d count=%0d"},
                         check_tile, tile_planes, tile_pixel0, tile_index, tile_strip,
                         tile_count, tile_last, expected[523:520], expected[519:512],
                         tile_in_strip[check_tile], tile_strip_number[check_tile],
                         tile_strip_count[check_tile]));
        end
        stored = (expected[523:520] == 4'd9) ? 8 : int'(expected[523:520]);
        if (stored == 0) begin
          check_tile <= check_tile + 1;
        end else begin
          header_taken <= 1'b1;
          check_word   <= 0;
        end
      end
      if (word_valid && word_ready) begin
        logic [523:0] expected;
        int           stored;
        expected = tile_expect[check_tile];
        stored = (expected[523:520] == 4'd9) ? 8 : int'(expected[523:520]);
        checks++;
        if (!header_taken) begin
          fail("word before its header");
        end else if (word !== expected[64 * check_word +: 64]) begin
          fail($sformatf("tile %0d word %0d: got %016h, expected %016h", check_tile,
                         check_word, word, expected[64 * check_word +: 64]));
        end
        if (check_word + 1 == stored) begin
          header_taken <= 1'b0;
          check_tile   <= check_tile + 1;
        end else begin
          check_word <= check_word + 1;
        end
      end
    end
  end

  initial begin
    int     strip;
    int     left;
    longint first_edge;

    // Read the vectors
    if (!$value$plusargs("tiles=%s", tile_path)) begin
      tile_path = "tests/cases/tiles";
    end
    if (!$value$plusargs("input=%d", input_mode)) begin
      input_mode = 0;
    end
    if (!$value$plusargs("output=%d", output_mode)) begin
      output_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({tile_path, ".hex"}, tile_pixels);
    $readmemh({tile_path, "_expect.hex"}, tile_expect);
    $readmemh({tile_path, "_count.hex"}, tile_count_file);
    tiles = int'(tile_count_file[0]);
    $display("compressor: %0d tiles from %s, input mode %0d, output mode %0d",
             tiles, tile_path, input_mode, output_mode);

    // Cut the tiles into strips of 1 to 128 tiles
    void'($urandom(seed));
    strip = 250;
    left = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      if (left == 0) begin
        strip = (strip + 1) % 256;
        left = ($urandom_range(3) == 0) ? $urandom_range(1, 128) : $urandom_range(1, 12);
        if (left > tiles - tile) begin
          left = tiles - tile;
        end
        for (int member = 0; member < left; member++) begin
          tile_strip_number[tile + member] = 8'(strip);
          tile_in_strip[tile + member]     = 7'(member);
          tile_strip_count[tile + member]  = 8'(left);
        end
      end
      left--;
    end

    // Release the reset and run until every tile has left
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    @(posedge clock);
    first_edge = edge_number;
    while (check_tile < tiles && edge_number < first_edge + 64 * longint'(tiles) * 20 + 1000) begin
      @(posedge clock);
    end
    repeat (5) @(posedge clock);

    checks++;
    if (check_tile != tiles) begin
      fail($sformatf("%0d of %0d tiles came out", check_tile, tiles));
    end
    checks++;
    if (!idle) begin
      fail("not idle at the end");
    end
    if (input_mode == 0 && output_mode == 0) begin
      checks++;
      if (stall_cycles != 0) begin
        fail($sformatf("the input stalled for %0d cycles with the output always ready",
                       stall_cycles));
      end
    end
    $display("compressor: %0d input stall cycles", stall_cycles);
    $display("compressor: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
