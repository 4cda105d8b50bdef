// Codec chain test: tile former, compressor and decompressor

module tbuf_codec_tb;

  localparam int MAX_STRIPS = 64;
  localparam int MAX_TILES = 4096;

  // A start is seen as its first row four edges later
  localparam int START_EDGES = 4;

  // Cycles a tile takes at full rate, a raw tile among raw tiles included
  localparam int TILE_CYCLES = 8;

  // Clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = !clock;

  // Strip buffers and the writer's handover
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

  // Tile former to compressor
  logic        row_valid;
  logic [63:0] row;
  logic [2:0]  row_index;
  logic [6:0]  row_tile;
  logic [7:0]  row_strip;
  logic [7:0]  row_tile_count;
  logic        row_tile_last;
  logic        tile_taken;
  logic        output_clears;
  logic        former_idle;

  // Compressor to the ring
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
  logic        compressor_idle;

  // Head slot to decompressor
  logic             head_valid;
  logic             head_error;
  logic [3:0]       head_planes;
  logic [7:0]       head_pixel0;
  logic [7:0][63:0] head_words;
  logic             head_release;
  logic             beat_valid;
  logic             beat_error;
  logic [7:0]       beat_pixel;
  logic             decompressor_idle;

  tbuf_tile_former u_tile_former (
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
    .row_valid        (row_valid),
    .row              (row),
    .row_index        (row_index),
    .tile             (row_tile),
    .strip            (row_strip),
    .tile_count       (row_tile_count),
    .tile_last        (row_tile_last),
    .tile_taken       (tile_taken),
    .output_clears    (output_clears),
    .idle             (former_idle)
  );

  tbuf_compressor u_compressor (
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
    .idle           (compressor_idle)
  );

  tbuf_decompressor u_decompressor (
    .clock        (clock),
    .reset_n      (reset_n),
    .head_valid   (head_valid),
    .head_error   (head_error),
    .head_planes  (head_planes),
    .head_pixel0  (head_pixel0),
    .head_words   (head_words),
    .head_release (head_release),
    .beat_valid   (beat_valid),
    .beat_error   (beat_error),
    .beat_pixel   (beat_pixel),
    .idle         (decompressor_idle)
  );

  // Vectors from the reference model
  logic [83:0]  strip_info [MAX_STRIPS];
  logic [63:0]  strip_words [MAX_STRIPS * 1024];
  logic [535:0] expected_tiles [MAX_TILES];
  logic [523:0] expected_words [MAX_TILES];
  logic [15:0]  counts [2];
  int           strips;
  int           tiles;

  // Strip buffer macros: data for one cycle after the sampling edge
  logic [63:0] memory [2][1024];

  always @(posedge clock) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (buffer_read && buffer_select == 1'(buffer)) begin
        buffer_data[buffer] <= memory[buffer][buffer_address];
      end else begin
        buffer_data[buffer] <= {$urandom, $urandom};
      end
    end
  end

  // Tiles as the ring would hold them
  logic [3:0]       stored_planes [MAX_TILES];
  logic [7:0]       stored_pixel0 [MAX_TILES];
  logic [7:0][63:0] stored_words [MAX_TILES];
  int               stored_count [MAX_TILES];
  logic             stored_done [MAX_TILES];

  // Bench state, updated at clock edges like registers
  int     fill_strip = 0;
  int     fill_buffer = 0;
  int     write_tile = 0;
  int     write_word = 0;
  logic   header_taken = 1'b0;
  int     head = 0;
  int     beat_tile = 0;
  int     beat_index = 0;
  int     chain_row = 0;
  int     arrived = 0;
  int     taken = 0;
  int     started_strips = 0;
  int     done_strips = 0;
  longint strip_start [MAX_STRIPS];
  longint first_row_edge = -1;
  longint last_write_edge = 0;
  longint worst_excess = -1000000;
  int     worst_tiles = 0;
  longint worst_cycles = 0;
  int     failures = 0;
  int     checks = 0;
  longint edge_number = 0;
  int     stall_mode;
  int     seed;

  // Fail with a message
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Play the strip writer
  always @(posedge clock) begin
    edge_number <= edge_number + 1;
    if (!reset_n) begin
      strip_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (strip_release[buffer]) begin
          strip_full[buffer] <= 1'b0;
        end
      end
      if (fill_strip < strips && !strip_full[fill_buffer] && !strip_release[fill_buffer]) begin
        logic [83:0] info;
        info = strip_info[fill_strip];
        for (int address = 0; address < 1024; address++) begin
          memory[fill_buffer][address] = strip_words[fill_strip * 1024 + address];
        end
        strip_number[fill_buffer]     <= info[83:76];
        strip_lines[fill_buffer]      <= info[75:72];
        strip_tiles[fill_buffer]      <= info[71:64];
        strip_line_words[fill_buffer] <= info[63:0];
        strip_full[fill_buffer]       <= 1'b1;
        fill_strip  <= fill_strip + 1;
        fill_buffer <= 1 - fill_buffer;
      end
    end
  end

  // Keep the last edges' output_clears and tiles taken
  logic clears_history [16];
  int   taken_history [16];

  always @(posedge clock) begin
    clears_history[edge_number % 16] <= output_clears;
    taken_history[edge_number % 16]  <= taken;
  end

  // Watch the rows: back to back inside a tile, and each tile started with
  // no tile outstanding, or one and output_clears high
  always @(posedge clock) begin
    if (reset_n) begin
      int outstanding;
      outstanding = arrived + int'(row_valid && row_index == 3'd0) - taken;
      checks++;
      if (outstanding > 2) begin
        fail($sformatf("%0d tiles outstanding", outstanding));
      end
      if (row_valid && row_index == 3'd0 && edge_number >= START_EDGES) begin
        int   start_edge;
        int   waiting_tiles;
        logic clears;
        start_edge    = int'(edge_number) - START_EDGES;
        waiting_tiles = arrived - taken_history[start_edge % 16];
        clears        = clears_history[start_edge % 16];
        checks++;
        if (waiting_tiles > 1 || (waiting_tiles == 1 && !clears)) begin
          fail($sformatf("tile %0d started with %0d tiles outstanding and output_clears %0d",
                         arrived, waiting_tiles, clears));
        end
      end
      if (chain_row != 0 || row_valid) begin
        checks++;
        if (!row_valid) begin
          fail($sformatf("no row %0d in the cycle after row %0d", chain_row, chain_row - 1));
        end else if (row_index !== 3'(chain_row)) begin
          fail($sformatf("row %0d where row %0d was due", row_index, chain_row));
        end
      end
      if (row_valid) begin
        chain_row <= (chain_row + 1) % 8;
        if (row_index == 3'd0) begin
          arrived <= arrived + 1;
        end
        if (row_index == 3'd0 && row_tile == 7'd0) begin
          strip_start[started_strips] <= edge_number;
          started_strips <= started_strips + 1;
          if (first_row_edge < 0) begin
            first_row_edge <= edge_number;
          end
        end
      end
      if (tile_taken) begin
        taken <= taken + 1;
      end
    end
  end

  // Time a strip from its first row until its last tile is written
  localparam int STRIP_SLACK = 16;

  task automatic time_strip(input int tile);
    longint cycles;
    int     count;
    count  = int'(expected_tiles[tile][519:512]);
    cycles = edge_number + 1 - strip_start[done_strips];
    last_write_edge = edge_number + 1;
    if (cycles - TILE_CYCLES * count > worst_excess) begin
      worst_excess = cycles - TILE_CYCLES * count;
      worst_tiles  = count;
      worst_cycles = cycles;
    end
    $display("codec chain: strip %0d of %0d, %0d tiles in %0d cycles", done_strips + 1, strips,
             count, cycles);
    if (stall_mode == 0) begin
      checks++;
      if (cycles > TILE_CYCLES * count + STRIP_SLACK) begin
        fail($sformatf("strip %0d: %0d tiles took %0d cycles", done_strips, count, cycles));
      end
    end
    done_strips++;
  endtask

  // Return the words stored for a tile
  function automatic int stored_words_of(input int tile);
    int planes;
    planes = int'(expected_words[tile][523:520]);
    return (planes == 9) ? 8 : planes;
  endfunction

  // Close a written tile, and time raw tiles that follow raw tiles of their
  // strip at full rate
  longint write_edge [MAX_TILES];
  int     steady_tiles = 0;

  task automatic close_tile(input int tile);
    write_edge[tile] = edge_number;
    if (stall_mode == 0 && tile >= 2 && stored_words_of(tile) == 8
        && stored_words_of(tile - 1) == 8 && stored_words_of(tile - 2) == 8
        && expected_tiles[tile][527:521] >= 7'd2) begin
      steady_tiles++;
      checks++;
      if (edge_number - write_edge[tile - 1] != TILE_CYCLES) begin
        fail($sformatf("raw tile %0d written %0d cycles after the raw tile before", tile,
                       edge_number - write_edge[tile - 1]));
      end
    end
    if (stall_mode != 3) begin
      stored_done[tile] <= 1'b1;
    end
    if (expected_tiles[tile][520]) begin
      time_strip(tile);
    end
  endtask

  // Play the ring writer. Mode 0 is always ready, 1 and 2 hold it back at
  // random and report no room, and 3 keeps a queue of eight words and two
  // entry slots, takes what its reported room allows and holds the bank and
  // the directory for random stretches. A tile reaches the head slot once
  // its entry is written in mode 3, and once its last word is taken in the
  // others.
  logic   sink_tile_ready = 1'b0;
  logic   sink_word_ready = 1'b0;
  int     writer_queued = 0;
  int     writer_expected = 0;
  int     writer_pending = 0;
  int     writer_head = 0;
  int     entries_written = 0;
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
    case (stall_mode)
      0: begin
        tile_ready = 1'b1;
        word_ready = 1'b1;
        queue_room = 4'd8;
        entry_room = 1'b1;
      end
      1, 2: begin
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
    if (reset_n) begin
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
        entries_written <= entries_written + 1;
        if (stall_mode == 3) begin
          stored_done[entries_written] <= 1'b1;
        end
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

      case (stall_mode)
        1: begin
          sink_tile_ready <= $urandom_range(3) != 0;
          sink_word_ready <= $urandom_range(3) != 0;
        end
        2: begin
          // Hold the ring writer's side back for long stretches
          sink_tile_ready <= $urandom_range(99) < 3;
          sink_word_ready <= $urandom_range(99) < 10;
        end
        default: begin
        end
      endcase
    end
  end

  // Check each tile against the model as the writer takes it
  always @(posedge clock) begin
    if (reset_n) begin
      if (tile_valid && tile_ready) begin
        logic [523:0] expected;
        logic [535:0] tile_record;
        int           count;
        expected = expected_words[write_tile];
        tile_record = expected_tiles[write_tile];
        count = (tile_planes == 4'd9) ? 8 : int'(tile_planes);
        checks++;
        if (tile_planes !== expected[523:520] || tile_pixel0 !== expected[519:512]
            || tile_strip !== tile_record[535:528] || tile_index !== tile_record[527:521]
            || tile_last !== tile_record[520] || tile_count !== tile_record[519:512]) begin
          fail($sformatf("tile %0d: header k=%0d pixel0=%0d, expected k=%0d pixel0=%0d",
                         write_tile, tile_planes, tile_pixel0, expected[523:520],
                         expected[519:512]));
        end
        stored_planes[write_tile] <= tile_planes;
        stored_pixel0[write_tile] <= tile_pixel0;
        stored_count[write_tile]  <= count;
        if (count == 0) begin
          close_tile(write_tile);
          write_tile <= write_tile + 1;
        end else begin
          header_taken <= 1'b1;
          write_word   <= 0;
        end
      end
      if (word_valid && word_ready) begin
        logic [523:0] expected;
        int           index;
        int           count;
        expected = expected_words[write_tile];
        index    = header_taken ? write_word : 0;
        count    = header_taken ? stored_count[write_tile] : stored_words_of(write_tile);
        checks++;
        if (!header_taken && !(tile_valid && tile_ready)) begin
          fail($sformatf("tile %0d: word before its header", write_tile));
        end else if (word !== expected[64 * index +: 64]) begin
          fail($sformatf("tile %0d word %0d: got %016h, expected %016h", write_tile,
                         index, word, expected[64 * index +: 64]));
        end
        stored_words[write_tile][index] <= word;
        if (index + 1 == count) begin
          close_tile(write_tile);
          header_taken <= 1'b0;
          write_word   <= 0;
          write_tile   <= write_tile + 1;
        end else begin
          write_word <= index + 1;
        end
      end
    end
  end

  // Present the oldest stored tile as the head slot, with noise in the
  // planes the tile does not use
  always_comb begin
    head_valid  = head < tiles && stored_done[head];
    head_error  = 1'b0;
    head_planes = stored_planes[head];
    head_pixel0 = stored_pixel0[head];
    head_words  = stored_words[head];
  end

  // Check the rebuilt pixels
  always @(posedge clock) begin
    if (reset_n) begin
      if (head_release) begin
        head <= head + 1;
      end
      if (beat_error) begin
        fail("error beat");
      end
      if (beat_valid) begin
        logic [535:0] tile_record;
        tile_record = expected_tiles[beat_tile];
        checks++;
        if (beat_pixel !== tile_record[8 * beat_index +: 8]) begin
          fail($sformatf("tile %0d pixel %0d: got %0d, expected %0d", beat_tile, beat_index,
                         beat_pixel, tile_record[8 * beat_index +: 8]));
        end
        if (beat_index == 63) begin
          beat_index <= 0;
          beat_tile  <= beat_tile + 1;
        end else begin
          beat_index <= beat_index + 1;
        end
      end
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/codec/vectors";
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({folder, "/former_strips.hex"}, strip_info);
    $readmemh({folder, "/former_words.hex"}, strip_words);
    $readmemh({folder, "/former_tiles.hex"}, expected_tiles);
    $readmemh({folder, "/former_expect.hex"}, expected_words);
    $readmemh({folder, "/former_count.hex"}, counts);
    strips = int'(counts[0]);
    tiles = int'(counts[1]);
    $display("codec chain: %0d strips, %0d tiles, stall mode %0d", strips, tiles, stall_mode);
    void'($urandom(seed));
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      stored_done[tile] = 1'b0;
      for (int plane = 0; plane < 8; plane++) begin
        stored_words[tile][plane] = {$urandom, $urandom};
      end
    end

    // Run until every tile has been rebuilt
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    while (beat_tile < tiles && edge_number < 400 * longint'(tiles) + 1000) begin
      @(posedge clock);
    end
    repeat (20) @(posedge clock);

    checks++;
    if (beat_tile != tiles || write_tile != tiles || taken != tiles || done_strips != strips) begin
      fail($sformatf("%0d tiles taken, %0d written and %0d rebuilt of %0d, %0d of %0d strips",
                     taken, write_tile, beat_tile, tiles, done_strips, strips));
    end
    checks++;
    if (!former_idle || !compressor_idle || !decompressor_idle) begin
      fail("not idle at the end");
    end
    if (stall_mode == 0) begin
      $display("codec chain: %0d tiles in %0d cycles, worst strip %0d tiles in %0d cycles",
               tiles, last_write_edge - first_row_edge, worst_tiles, worst_cycles);
      $display("codec chain: %0d raw tiles after two raw tiles of their strip, each %0d cycles",
               steady_tiles, TILE_CYCLES);
      checks++;
      if (steady_tiles == 0) begin
        fail("no raw tile followed two raw tiles, so the raw rate went unchecked");
      end
    end
    if (stall_mode == 3) begin
      checks++;
      if (entries_written != tiles) begin
        fail($sformatf("%0d entries written for %0d tiles", entries_written, tiles));
      end
    end
    $display("codec chain: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
