// Compressor unit test

module tbuf_compressor_tb;

  localparam int MAX_TILES = 4096;
  localparam int MAX_DELAY = 8;
  localparam int STRIP_SLACK = 16;

  // The next tile's first row may follow a last row at once and reaches the
  // tile store three cycles later, so a tile must be taken by then
  localparam int TAKE_CYCLES = 3;

  // Clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = !clock;

  // Device under test
  logic        row_valid;
  logic [63:0] row;
  logic [2:0]  row_index;
  logic [6:0]  row_tile;
  logic [7:0]  row_strip;
  logic [7:0]  row_tile_count;
  logic        row_tile_last;
  logic        tile_taken;
  logic        output_busy;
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
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (1'b0),
    .row_valid      (row_valid),
    .row            (row),
    .row_index      (row_index),
    .row_tile       (row_tile),
    .row_strip      (row_strip),
    .row_tile_count (row_tile_count),
    .row_tile_last  (row_tile_last),
    .tile_taken     (tile_taken),
    .output_busy    (output_busy),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_planes    (tile_planes),
    .tile_pixel0    (tile_pixel0),
    .tile_index     (tile_index),
    .tile_strip     (tile_strip),
    .tile_count     (tile_count),
    .tile_last      (tile_last),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word           (word),
    .idle           (idle)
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
  int     issue_tile = 0;
  int     issue_row = 0;
  int     wait_left = 0;
  int     outstanding = 0;
  logic   line_valid [MAX_DELAY];
  int     line_tile [MAX_DELAY];
  int     line_row [MAX_DELAY];
  logic   sink_tile_ready = 1'b0;
  logic   sink_word_ready = 1'b0;
  int     check_tile = 0;
  int     check_word = 0;
  logic   header_taken = 1'b0;
  int     given = 0;
  int     taken = 0;
  longint last_row_edge [MAX_TILES];
  logic   taken_before = 1'b0;
  logic   header_before = 1'b0;
  int     started_strips = 0;
  int     done_strips = 0;
  longint strip_start [MAX_TILES];
  longint first_row_edge = -1;
  longint last_out_edge = 0;
  longint worst_excess = -1000000;
  int     worst_tiles = 0;
  longint worst_cycles = 0;
  int     failures = 0;
  int     checks = 0;
  int     held_cycles = 0;
  longint edge_number = 0;
  int     input_mode;
  int     output_mode;
  int     delay = 4;
  logic   timed;
  int     seed;

  // Fail with a message
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Play the tile former: start a tile only when no tile is outstanding, or
  // one is and the output stage is empty, and pass the rows on after a delay
  logic start_allowed;
  logic issue;

  assign start_allowed = outstanding == 0 || (outstanding == 1 && !output_busy);
  assign issue = reset_n && issue_tile < tiles
              && (issue_row != 0 || (start_allowed && wait_left == 0));

  // Return the idle cycles before the next tile
  function automatic int gap_cycles();
    if (input_mode == 0) begin
      return 0;
    end
    case ($urandom_range(3))
      0, 1: return 0;
      2: return $urandom_range(1, 4);
      default: return $urandom_range(5, 40);
    endcase
  endfunction

  // Drive the row at the end of the delay line
  always_comb begin
    int tile;
    int index;
    tile           = line_tile[delay - 1];
    index          = line_row[delay - 1];
    row_valid      = line_valid[delay - 1];
    row            = 64'd0;
    row_index      = 3'(index);
    row_tile       = 7'd0;
    row_strip      = 8'd0;
    row_tile_count = 8'd0;
    row_tile_last  = 1'b0;
    if (tile < tiles) begin
      row            = tile_pixels[tile][64 * index +: 64];
      row_tile       = tile_in_strip[tile];
      row_strip      = tile_strip_number[tile];
      row_tile_count = tile_strip_count[tile];
      row_tile_last  = 32'(tile_in_strip[tile]) + 1 == 32'(tile_strip_count[tile]);
    end
  end

  assign tile_ready = sink_tile_ready;
  assign word_ready = sink_word_ready;

  // Issue rows and take headers and words as the modes ask
  always @(posedge clock) begin
    edge_number <= edge_number + 1;
    if (!reset_n) begin
      for (int stage = 0; stage < MAX_DELAY; stage++) begin
        line_valid[stage] <= 1'b0;
        line_tile[stage]  <= 0;
        line_row[stage]   <= 0;
      end
    end else begin
      outstanding <= outstanding + int'(issue && issue_row == 0) - int'(tile_taken);
      if (issue) begin
        if (issue_row == 7) begin
          issue_row  <= 0;
          issue_tile <= issue_tile + 1;
          wait_left  <= gap_cycles();
        end else begin
          issue_row <= issue_row + 1;
        end
      end else if (wait_left > 0) begin
        wait_left <= wait_left - 1;
      end
      if (issue_tile < tiles && issue_row == 0 && wait_left == 0 && !start_allowed) begin
        held_cycles++;
      end

      // Shift the delay line
      line_valid[0] <= issue;
      line_tile[0]  <= issue_tile;
      line_row[0]   <= issue_row;
      for (int stage = 1; stage < MAX_DELAY; stage++) begin
        line_valid[stage] <= line_valid[stage - 1];
        line_tile[stage]  <= line_tile[stage - 1];
        line_row[stage]   <= line_row[stage - 1];
      end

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
          // Hold the output for long stretches so that the input waits
          sink_tile_ready <= $urandom_range(99) < 3;
          sink_word_ready <= $urandom_range(99) < 10;
        end
      endcase
    end
  end

  // Check the hand-over to the output stage
  always @(posedge clock) begin
    if (reset_n) begin
      string problem;
      problem = "";
      if (output_busy !== (tile_valid || word_valid)) begin
        problem = $sformatf("output_busy %0d with tile_valid %0d and word_valid %0d",
                            output_busy, tile_valid, word_valid);
      end else if (tile_taken && output_busy) begin
        problem = $sformatf("tile %0d taken with the output stage busy", taken);
      end else if (tile_taken && taken >= given) begin
        problem = $sformatf("tile %0d taken before its last row", taken);
      end else if (!tile_taken && !output_busy && taken < given
                   && edge_number >= last_row_edge[taken] + TAKE_CYCLES) begin
        problem = $sformatf("tile %0d not taken %0d cycles after its last row, output stage empty",
                            taken, edge_number - last_row_edge[taken]);
      end else if (taken_before !== (tile_valid && !header_before)) begin
        problem = "a header that does not follow tile_taken by one cycle";
      end
      checks++;
      if (problem != "") begin
        fail(problem);
      end
      taken_before  <= tile_taken;
      header_before <= tile_valid;
      if (tile_taken) begin
        taken <= taken + 1;
      end

      // Note when each tile's last row and each strip's first row arrive
      if (row_valid && row_index == 3'd7) begin
        last_row_edge[given] <= edge_number;
        given <= given + 1;
      end
      if (row_valid && row_index == 3'd0 && row_tile == 7'd0) begin
        strip_start[started_strips] <= edge_number;
        started_strips <= started_strips + 1;
        if (first_row_edge < 0) begin
          first_row_edge <= edge_number;
        end
      end
    end
  end

  // Time a strip from its first row until its last tile has left
  task automatic time_strip(input int tile);
    longint cycles;
    int     count;
    count  = int'(tile_strip_count[tile]);
    cycles = edge_number + 1 - strip_start[done_strips];
    last_out_edge = edge_number + 1;
    if (cycles - 12 * count > worst_excess) begin
      worst_excess = cycles - 12 * count;
      worst_tiles  = count;
      worst_cycles = cycles;
    end
    if (timed) begin
      checks++;
      if (cycles > 12 * count + STRIP_SLACK) begin
        fail($sformatf("strip %0d: %0d tiles took %0d cycles", done_strips, count, cycles));
      end
    end
    done_strips++;
  endtask

  // Close a tile and report progress
  task automatic close_tile();
    if (32'(tile_in_strip[check_tile]) + 1 == 32'(tile_strip_count[check_tile])) begin
      time_strip(check_tile);
    end
    if ((check_tile + 1) % 500 == 0) begin
      $display("compressor: %0d of %0d tiles", check_tile + 1, tiles);
    end
    check_tile <= check_tile + 1;
  endtask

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
          fail({$sformatf("tile %0d: header k=%0d pixel0=%0d tile=%0d strip=%0d count=%0d ",
                          check_tile, tile_planes, tile_pixel0, tile_index, tile_strip,
                          tile_count),
                $sformatf("last=%0d, expected k=%0d pixel0=%0d tile=%0d strip=%0d count=%0d",
                          tile_last, expected[523:520], expected[519:512],
                          tile_in_strip[check_tile], tile_strip_number[check_tile],
                          tile_strip_count[check_tile])});
        end
        stored = (expected[523:520] == 4'd9) ? 8 : int'(expected[523:520]);
        if (stored == 0) begin
          close_tile();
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
          close_tile();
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
    if (!$value$plusargs("delay=%d", delay)) begin
      delay = 4;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (delay < 1 || delay > MAX_DELAY) begin
      $fatal(1, "delay must be 1 to %0d", MAX_DELAY);
    end

    // Time the strips only at full rate; the tile former's own delay is 4,
    // and a longer one starts tiles later than 12 cycles apart
    timed = input_mode == 0 && output_mode == 0 && delay <= 4;
    $readmemh({tile_path, ".hex"}, tile_pixels);
    $readmemh({tile_path, "_expect.hex"}, tile_expect);
    $readmemh({tile_path, "_count.hex"}, tile_count_file);
    tiles = int'(tile_count_file[0]);
    $display("compressor: %0d tiles from %s, input mode %0d, output mode %0d, delay %0d",
             tiles, tile_path, input_mode, output_mode, delay);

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
    while (check_tile < tiles && edge_number < first_edge + 8 * longint'(tiles) * 40 + 1000) begin
      @(posedge clock);
    end
    repeat (5) @(posedge clock);

    checks++;
    if (check_tile != tiles || taken != tiles || given != tiles) begin
      fail($sformatf("%0d tiles given, %0d taken and %0d came out of %0d", given, taken,
                     check_tile, tiles));
    end
    checks++;
    if (!idle) begin
      fail("not idle at the end");
    end
    $display("compressor: the start rule held the input back for %0d cycles", held_cycles);
    if (timed) begin
      $display("compressor: %0d tiles in %0d cycles, worst strip %0d tiles in %0d cycles",
               tiles, last_out_edge - first_row_edge, worst_tiles, worst_cycles);
    end
    $display("compressor: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
