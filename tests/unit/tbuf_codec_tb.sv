// Codec chain test: tile former, compressor and decompressor

module tbuf_codec_tb;

  localparam int MAX_STRIPS = 64;
  localparam int MAX_TILES = 4096;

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
  logic        output_busy;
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
    .output_busy      (output_busy),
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

  // Watch the rows: back to back inside a tile, and never a tile started
  // while another waits for a busy output stage
  always @(posedge clock) begin
    if (reset_n) begin
      int outstanding;
      outstanding = arrived + int'(row_valid && row_index == 3'd0) - taken;
      checks++;
      if (outstanding > 2 || (outstanding == 2 && output_busy)) begin
        fail($sformatf("%0d tiles outstanding with output_busy %0d", outstanding,
                       output_busy));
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
    if (cycles - 12 * count > worst_excess) begin
      worst_excess = cycles - 12 * count;
      worst_tiles  = count;
      worst_cycles = cycles;
    end
    $display("codec chain: strip %0d of %0d, %0d tiles in %0d cycles", done_strips + 1, strips,
             count, cycles);
    if (stall_mode == 0) begin
      checks++;
      if (cycles > 12 * count + STRIP_SLACK) begin
        fail($sformatf("strip %0d: %0d tiles took %0d cycles", done_strips, count, cycles));
      end
    end
    done_strips++;
  endtask

  // Play the ring writer and check each tile against the model
  logic sink_tile_ready = 1'b0;
  logic sink_word_ready = 1'b0;

  assign tile_ready = sink_tile_ready;
  assign word_ready = sink_word_ready;

  always @(posedge clock) begin
    if (reset_n) begin
      case (stall_mode)
        0: begin
          sink_tile_ready <= 1'b1;
          sink_word_ready <= 1'b1;
        end
        1: begin
          sink_tile_ready <= $urandom_range(3) != 0;
          sink_word_ready <= $urandom_range(3) != 0;
        end
        default: begin
          // Hold the ring writer's side back for long stretches
          sink_tile_ready <= $urandom_range(99) < 3;
          sink_word_ready <= $urandom_range(99) < 10;
        end
      endcase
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
          stored_done[write_tile] <= 1'b1;
          write_tile <= write_tile + 1;
          if (tile_record[520]) begin
            time_strip(write_tile);
          end
        end else begin
          header_taken <= 1'b1;
          write_word   <= 0;
        end
      end
      if (word_valid && word_ready) begin
        logic [523:0] expected;
        expected = expected_words[write_tile];
        checks++;
        if (word !== expected[64 * write_word +: 64]) begin
          fail($sformatf("tile %0d word %0d: got %016h, expected %016h", write_tile,
                         write_word, word, expected[64 * write_word +: 64]));
        end
        stored_words[write_tile][write_word] <= word;
        if (write_word + 1 == stored_count[write_tile]) begin
          stored_done[write_tile] <= 1'b1;
          header_taken <= 1'b0;
          write_tile   <= write_tile + 1;
          if (expected_tiles[write_tile][520]) begin
            time_strip(write_tile);
          end
        end else begin
          write_word <= write_word + 1;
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
    end
    $display("codec chain: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
