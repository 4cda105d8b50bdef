// Compressor unit test

module tbuf_compressor_tb;

  localparam int MAX_TILES = 4096;
  localparam int MAX_DELAY = 8;
  localparam int STRIP_SLACK = 16;

  // The next tile's first row may follow a last row at once and reaches the
  // tile store three cycles later, so a tile must be taken by then
  localparam int TAKE_CYCLES = 3;

  // Edges after the one that sees output_clears by which the last transfer
  // must be taken: seven cycles in all
  localparam int CLEAR_EDGES = 6;

  // Cycles a raw tile may take once raw tiles follow each other
  localparam int RAW_CYCLES = 8;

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
  logic        output_clears;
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
  logic [3:0]  queue_room;
  logic        entry_room;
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
    .output_clears  (output_clears),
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
    .queue_room     (queue_room),
    .entry_room     (entry_room),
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
  longint close_edge [MAX_TILES];
  logic   taken_before = 1'b0;
  logic   header_before = 1'b0;
  logic   header_take_before = 1'b0;
  int     started_strips = 0;
  int     done_strips = 0;
  longint strip_start [MAX_TILES];
  longint first_row_edge = -1;
  longint last_out_edge = 0;
  longint worst_excess = -1000000;
  int     worst_tiles = 0;
  longint worst_cycles = 0;
  longint clear_edge = -1;
  longint worst_clear = -1;
  int     promises = 0;
  int     steady_tiles = 0;
  int     failures = 0;
  int     checks = 0;
  int     held_cycles = 0;
  longint edge_number = 0;
  int     input_mode;
  int     output_mode;
  int     delay = 4;
  logic   timed;
  logic   steady;
  int     tile_cycles;
  int     seed;

  // Fail with a message
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Return the words stored for a tile
  function automatic int stored_words(input int tile);
    int planes;
    planes = int'(tile_expect[tile][523:520]);
    return (planes == 9) ? 8 : planes;
  endfunction

  // Play the tile former: start a tile only when no tile is outstanding, or
  // one is and the output stage clears within seven cycles, and pass the
  // rows on after a delay. That rule counts on the tile former's own four
  // cycles from a start to its first row, so a shorter delay waits for an
  // empty output stage instead.
  logic start_allowed;
  logic issue;

  assign start_allowed = outstanding == 0
                      || (outstanding == 1 && (delay >= 4 ? output_clears
                                                          : !(tile_valid || word_valid)));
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

  // Play the ring writer. In mode 3 it keeps a queue of eight words that a
  // bank drains and two entry slots that the directory frees, both held for
  // random stretches, and takes whatever its reported room allows, as the
  // ring writer does.
  int     writer_queued = 0;
  int     writer_expected = 0;
  int     writer_pending = 0;
  int     writer_head = 0;
  longint writer_pushed = 0;
  longint writer_popped = 0;
  longint writer_finish [2];
  logic   bank_ready = 1'b0;
  logic   directory_ready = 1'b0;
  int     bank_left = 0;
  int     directory_left = 0;
  int     bank_chance = 4;
  int     directory_chance = 4;

  always_comb begin
    case (output_mode)
      0: begin
        tile_ready = 1'b1;
        word_ready = 1'b1;
        queue_room = 4'd8;
        entry_room = 1'b1;
      end
      1, 2: begin
        // Promise no room, so nothing is owed to output_clears
        tile_ready = sink_tile_ready;
        word_ready = sink_word_ready && (header_taken || sink_tile_ready);
        queue_room = 4'd0;
        entry_room = 1'b0;
      end
      default: begin
        tile_ready = writer_expected == 0 && writer_pending < 2;
        word_ready = writer_queued < 8 && (writer_expected != 0 || (tile_valid && tile_ready));
        queue_room = 4'(8 - writer_queued);
        entry_room = writer_pending < 2;
      end
    endcase
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      writer_queued   <= 0;
      writer_expected <= 0;
      writer_pending  <= 0;
    end else begin
      logic take;
      logic push;
      logic pop;
      logic grant;
      int   words;
      take  = tile_valid && tile_ready;
      push  = word_valid && word_ready;
      pop   = writer_queued > 0 && bank_ready;
      words = (tile_planes == 4'd9) ? 8 : int'(tile_planes);

      // Queue the words and write them to the bank
      writer_queued <= writer_queued + int'(push) - int'(pop);
      writer_pushed <= writer_pushed + longint'(push);
      writer_popped <= writer_popped + longint'(pop);
      if (take) begin
        writer_expected <= words - int'(push);
        writer_finish[(writer_head + writer_pending) % 2] <= writer_pushed + longint'(words);
      end else if (push) begin
        writer_expected <= writer_expected - 1;
      end

      // Write the oldest entry once its last word has reached the bank
      grant = writer_pending > 0 && writer_popped >= writer_finish[writer_head] && directory_ready;
      writer_pending <= writer_pending + int'(take) - int'(grant);
      if (grant) begin
        writer_head <= 1 - writer_head;
      end

      // Give the bank and the directory a chance in four of being free,
      // for random stretches
      if (bank_left == 0) begin
        bank_left   <= $urandom_range(1, 40);
        bank_chance <= $urandom_range(4);
      end else begin
        bank_left <= bank_left - 1;
      end
      if (directory_left == 0) begin
        directory_left   <= $urandom_range(1, 40);
        directory_chance <= $urandom_range(4);
      end else begin
        directory_left <= directory_left - 1;
      end
      bank_ready      <= $urandom_range(3) < bank_chance;
      directory_ready <= $urandom_range(3) < directory_chance;
    end
  end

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
        1: begin
          sink_tile_ready <= $urandom_range(3) != 0;
          sink_word_ready <= $urandom_range(3) != 0;
        end
        2: begin
          // Hold the output for long stretches so that the input waits
          sink_tile_ready <= $urandom_range(99) < 3;
          sink_word_ready <= $urandom_range(99) < 10;
        end
        default: begin
        end
      endcase
    end
  end

  // Follow the output stage: the words of its tile still to go, and
  // whether its last transfer is taken in this cycle
  logic output_full;
  int   words_left;
  logic header_take;
  logic word_take;
  logic finishing;
  logic clears_due;

  assign output_full = tile_valid || word_valid;
  assign words_left  = (check_tile < tiles) ? stored_words(check_tile) - check_word : 0;
  assign header_take = tile_valid && tile_ready;
  assign word_take   = word_valid && word_ready;
  assign finishing   = output_full && (!header_taken ? header_take && (words_left == 0
                                                                     || (words_left == 1 && word_take))
                                                     : word_take && words_left == 1);
  assign clears_due  = !output_full || ((header_taken || entry_room) && words_left <= int'(queue_room)
                                        && words_left != 8);

  // Check the hand-over to the output stage
  always @(posedge clock) begin
    if (reset_n) begin
      string problem;
      problem = "";
      if (output_clears !== clears_due) begin
        problem = $sformatf("output_clears %0d with %0d words left, queue_room %0d, entry_room %0d",
                            output_clears, words_left, queue_room, entry_room);
      end else if (tile_taken && output_full && !finishing) begin
        problem = $sformatf("tile %0d taken with the output stage busy", taken);
      end else if (tile_taken && taken >= given) begin
        problem = $sformatf("tile %0d taken before its last row", taken);
      end else if (!tile_taken && (!output_full || finishing) && taken < given
                   && edge_number >= last_row_edge[taken] + TAKE_CYCLES) begin
        problem = $sformatf("tile %0d not taken %0d cycles after its last row, output stage %s",
                            taken, edge_number - last_row_edge[taken],
                            output_full ? "finishing" : "empty");
      end else if (taken_before !== (tile_valid && (!header_before || header_take_before))) begin
        problem = "a header that does not follow tile_taken by one cycle";
      end
      checks++;
      if (problem != "") begin
        fail(problem);
      end
      taken_before       <= tile_taken;
      header_before      <= tile_valid;
      header_take_before <= header_take;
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

  // Hold output_clears to its promise: from the first cycle it is seen, the
  // last transfer comes within seven cycles whatever the writer does
  always @(posedge clock) begin
    if (reset_n) begin
      longint since;
      since = clear_edge;
      if (since < 0 && output_full && output_clears) begin
        since = edge_number;
      end
      if (finishing) begin
        if (since >= 0) begin
          promises++;
          checks++;
          if (edge_number - since > CLEAR_EDGES) begin
            fail($sformatf("tile %0d: last transfer %0d cycles after output_clears", check_tile,
                           edge_number - since + 1));
          end
          if (edge_number - since > worst_clear) begin
            worst_clear <= edge_number - since;
          end
        end
        clear_edge <= -1;
      end else begin
        clear_edge <= since;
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
    if (cycles - tile_cycles * count > worst_excess) begin
      worst_excess = cycles - tile_cycles * count;
      worst_tiles  = count;
      worst_cycles = cycles;
    end
    if (timed) begin
      checks++;
      if (cycles > tile_cycles * count + STRIP_SLACK) begin
        fail($sformatf("strip %0d: %0d tiles took %0d cycles", done_strips, count, cycles));
      end
    end
    done_strips++;
  endtask

  // Close a tile, time raw tiles that follow raw tiles and report progress
  task automatic close_tile();
    close_edge[check_tile] = edge_number;
    if (steady && check_tile >= 2 && stored_words(check_tile) == 8
        && stored_words(check_tile - 1) == 8 && stored_words(check_tile - 2) == 8) begin
      steady_tiles++;
      checks++;
      if (edge_number - close_edge[check_tile - 1] != RAW_CYCLES) begin
        fail($sformatf("raw tile %0d left %0d cycles after the raw tile before", check_tile,
                       edge_number - close_edge[check_tile - 1]));
      end
    end
    if (32'(tile_in_strip[check_tile]) + 1 == 32'(tile_strip_count[check_tile])) begin
      time_strip(check_tile);
    end
    if ((check_tile + 1) % 500 == 0) begin
      $display("compressor: %0d of %0d tiles", check_tile + 1, tiles);
    end
    check_tile <= check_tile + 1;
  endtask

  // Check headers and words; a header comes with its tile's first word
  always @(posedge clock) begin
    if (reset_n) begin
      if (tile_valid && check_tile < tiles) begin
        checks++;
        if (word_valid !== (stored_words(check_tile) != 0)) begin
          fail($sformatf("tile %0d: header with word_valid %0d for %0d words", check_tile,
                         word_valid, stored_words(check_tile)));
        end else if (word_valid && word !== tile_expect[check_tile][63:0]) begin
          fail($sformatf("tile %0d: header beside %016h, not its first word %016h", check_tile,
                         word, tile_expect[check_tile][63:0]));
        end
      end
      if (header_take) begin
        logic [523:0] expected;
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
        if (stored_words(check_tile) == 0) begin
          close_tile();
        end else begin
          header_taken <= 1'b1;
          check_word   <= 0;
        end
      end
      if (word_take) begin
        logic [523:0] expected;
        int           index;
        expected = tile_expect[check_tile];
        index = header_taken ? check_word : 0;
        checks++;
        if (!header_taken && !header_take) begin
          fail("word before its header");
        end else if (word !== expected[64 * index +: 64]) begin
          fail($sformatf("tile %0d word %0d: got %016h, expected %016h", check_tile,
                         index, word, expected[64 * index +: 64]));
        end
        if (index + 1 == stored_words(check_tile)) begin
          header_taken <= 1'b0;
          check_word   <= 0;
          close_tile();
        end else begin
          check_word <= index + 1;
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
    // and a longer one starts tiles later than 8 cycles apart. A shorter
    // one waits for an empty output stage, which allows 12 cycles a tile.
    timed       = input_mode == 0 && output_mode == 0 && delay <= 4;
    steady      = timed && delay == 4;
    tile_cycles = steady ? RAW_CYCLES : 12;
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
    $display("compressor: %0d tiles cleared after output_clears, the slowest in %0d cycles",
             promises, worst_clear + 1);
    if (timed) begin
      $display("compressor: %0d tiles in %0d cycles, worst strip %0d tiles in %0d cycles",
               tiles, last_out_edge - first_row_edge, worst_tiles, worst_cycles);
      $display("compressor: worst strip %0d cycles over %0d a tile", worst_excess, tile_cycles);
    end
    if (steady) begin
      $display("compressor: %0d raw tiles after two raw tiles, each %0d cycles", steady_tiles,
               RAW_CYCLES);
      checks++;
      if (steady_tiles == 0) begin
        fail("no raw tile followed two raw tiles, so the raw rate went unchecked");
      end
    end
    $display("compressor: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
