// Tile former unit test

module tbuf_tile_former_tb;

  localparam int MAX_STRIPS = 64;
  localparam int MAX_TILES = 4096;

  // A start is seen as its first row four edges later, and a read as its
  // row three edges later
  localparam int START_EDGES = 4;
  localparam int READ_EDGES = 3;

  // Cycles in which the output stage is sure to clear once output_clears
  // is high
  localparam int CLEAR_CYCLES = 7;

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
  logic             row_valid;
  logic [63:0]      row;
  logic [2:0]       row_index;
  logic [6:0]       tile;
  logic [7:0]       strip;
  logic [7:0]       tile_count;
  logic             tile_last;
  logic             tile_taken;
  logic             output_clears;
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
    .row_valid        (row_valid),
    .row              (row),
    .row_index        (row_index),
    .tile             (tile),
    .strip            (strip),
    .tile_count       (tile_count),
    .tile_last        (tile_last),
    .tile_taken       (tile_taken),
    .output_clears    (output_clears),
    .idle             (idle)
  );

  // Strips, their buffer words and the tiles the former must pass on
  logic [83:0]  strip_info [MAX_STRIPS];
  logic [63:0]  strip_words [MAX_STRIPS * 1024];
  logic [535:0] expected_tiles [MAX_TILES];
  logic [523:0] expected_words [MAX_TILES];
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
  int     check_row = 0;
  int     releases [2] = '{0, 0};
  int     failures = 0;
  int     checks = 0;
  int     strip_gaps = 0;
  int     boundary_gaps = 0;
  int     started_strips = 0;
  int     done_strips = 0;
  longint strip_start [MAX_STRIPS];
  longint first_row_edge = -1;
  longint last_row_edge = -1;
  longint last_empty_edge = 0;
  longint worst_excess = -1000000;
  int     worst_tiles = 0;
  longint worst_cycles = 0;
  longint edge_number = 0;
  int     fill_mode;
  int     output_mode;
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

  // Play the compressor. A row reaches the tile store two cycles after it
  // arrives, and the store holds one tile until the output stage is empty
  // or takes its last transfer. busy_left counts the cycles to that last
  // transfer.
  logic       pipe_valid [2] = '{1'b0, 1'b0};
  logic [2:0] pipe_row [2];
  int         pipe_tile [2];
  logic       held_complete = 1'b0;
  int         held_tile = 0;
  logic       model_busy = 1'b0;
  int         busy_left = 0;
  logic       clears_shown = 1'b1;
  int         arrived = 0;
  int         taken = 0;

  assign tile_taken    = held_complete && (!model_busy || busy_left == 1);
  assign output_clears = !model_busy || (busy_left <= CLEAR_CYCLES && clears_shown);

  // Return the cycles the output stage stays busy with a tile; the header
  // goes with the first word
  function automatic int busy_cycles(input int index);
    int planes;
    int words;
    planes = int'(expected_words[index][523:520]);
    words  = (planes == 9) ? 8 : planes;
    case (output_mode)
      0: return 0;
      1: return (words == 0) ? 1 : words;
      default: begin
        // Hold the ring writer's side back, now and then for long stretches
        int cycles;
        cycles = (words == 0) ? 1 : words;
        for (int beat = 0; beat <= words; beat++) begin
          cycles += ($urandom_range(7) == 0) ? $urandom_range(40) : $urandom_range(2);
        end
        return cycles;
      end
    endcase
  endfunction

  // Time a strip from its first row until its last tile has left the
  // output stage, which takes 8 cycles a tile at most
  localparam int STRIP_SLACK = 16;
  localparam int TILE_CYCLES = 8;

  task automatic time_strip(input int index, input longint empty_edge);
    int     strip_tiles_done;
    longint cycles;
    strip_tiles_done = int'(expected_tiles[index][519:512]);
    cycles = empty_edge - strip_start[done_strips];
    if (cycles - TILE_CYCLES * strip_tiles_done > worst_excess) begin
      worst_excess = cycles - TILE_CYCLES * strip_tiles_done;
      worst_tiles  = strip_tiles_done;
      worst_cycles = cycles;
    end
    $display("tile former: strip %0d of %0d, %0d tiles in %0d cycles", done_strips + 1, strips,
             strip_tiles_done, cycles);
    if (output_mode == 1) begin
      checks++;
      if (cycles > TILE_CYCLES * strip_tiles_done + STRIP_SLACK) begin
        fail($sformatf("strip %0d: %0d tiles took %0d cycles", done_strips, strip_tiles_done,
                       cycles));
      end
    end
    done_strips++;
  endtask

  // Keep the last edges' output_clears, tiles taken and reads
  logic clears_history [16];
  int   taken_history [16];
  logic read_history [16];
  int   overlapped_starts = 0;

  always @(posedge clock) begin
    clears_history[edge_number % 16] <= output_clears;
    taken_history[edge_number % 16]  <= taken;
    read_history[edge_number % 16]   <= reset_n && buffer_read;
  end

  // Check the start rule and move tiles through the model
  always @(posedge clock) begin
    if (reset_n) begin
      int outstanding;

      // Count the tiles whose first row has arrived and that are not taken
      outstanding = arrived + int'(row_valid && row_index == 3'd0) - taken;
      checks++;
      if (outstanding > 2) begin
        fail($sformatf("%0d tiles outstanding", outstanding));
      end
      if (row_valid && row_index == 3'd0) begin
        arrived <= arrived + 1;
      end

      // Go back to the edge that started this tile: it may have found no
      // tile outstanding, or one and output_clears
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
                         check_tile, waiting_tiles, clears));
        end
        if (waiting_tiles == 1) begin
          overlapped_starts++;
        end
      end

      // Each read comes back as a row three edges later
      if (edge_number >= READ_EDGES && read_history[(edge_number - READ_EDGES) % 16]) begin
        checks++;
        if (!row_valid) begin
          fail("a read that brought no row three cycles later");
        end
      end

      // Move rows towards the tile store
      pipe_valid[0] <= row_valid;
      pipe_row[0]   <= row_index;
      pipe_tile[0]  <= check_tile;
      pipe_valid[1] <= pipe_valid[0];
      pipe_row[1]   <= pipe_row[0];
      pipe_tile[1]  <= pipe_tile[0];

      // Show output_clears late now and then in mode 2, which a compressor
      // may do
      clears_shown <= output_mode != 2 || $urandom_range(3) != 0;

      // Take a complete tile into the output stage
      if (tile_taken) begin
        int cycles;
        cycles = busy_cycles(held_tile);
        taken           <= taken + 1;
        held_complete   <= 1'b0;
        model_busy      <= cycles > 0;
        busy_left       <= cycles;
        last_empty_edge <= edge_number + longint'(cycles) + 1;
        if (expected_tiles[held_tile][520]) begin
          time_strip(held_tile, edge_number + longint'(cycles) + 1);
        end
      end else if (model_busy) begin
        busy_left  <= busy_left - 1;
        model_busy <= busy_left > 1;
      end

      // Write a row into the store, which must not hold a tile still waiting
      if (pipe_valid[1]) begin
        checks++;
        if (pipe_row[1] == 3'd0 && held_complete && !tile_taken) begin
          fail($sformatf("tile %0d reached the tile store while tile %0d waited there",
                         pipe_tile[1], held_tile));
        end
        if (pipe_row[1] == 3'd7) begin
          held_complete <= 1'b1;
          held_tile     <= pipe_tile[1];
        end
      end
    end
  end

  // Check every read and every row
  always @(posedge clock) begin
    if (reset_n) begin
      if (buffer_read) begin
        logic [83:0] info;
        int          line;
        int          column;
        info   = strip_info[loaded_strip[buffer_select]];
        line   = int'(buffer_address[9:7]);
        column = int'(buffer_address[6:0]);
        checks++;
        if (!strip_full[buffer_select]) begin
          fail($sformatf("read of buffer %0d, which is not full", buffer_select));
        end else if (line >= int'(info[75:72]) || column >= int'(info[8 * line +: 8])) begin
          fail($sformatf("read of row %0d word %0d, beyond the strip", line, column));
        end
      end

      // Rows of a tile come back to back
      if (check_row != 0) begin
        checks++;
      end
      if (check_row != 0 && !row_valid) begin
        fail($sformatf("tile %0d: no row %0d in the cycle after row %0d", check_tile,
                       check_row, check_row - 1));
      end

      // Count idle cycles between tiles, inside a strip and between strips
      if (first_row_edge >= 0 && check_row == 0 && !row_valid && check_tile < tiles) begin
        if (expected_tiles[check_tile][527:521] == 7'd0) begin
          boundary_gaps++;
        end else begin
          strip_gaps++;
        end
      end

      if (row_valid) begin
        logic [535:0] expected;
        logic [63:0]  expected_row;
        expected = expected_tiles[check_tile];
        expected_row = expected[64 * check_row +: 64];
        if (first_row_edge < 0) begin
          first_row_edge <= edge_number;
        end
        if (check_row == 0 && expected[527:521] == 7'd0) begin
          strip_start[started_strips] <= edge_number;
          started_strips <= started_strips + 1;
        end
        last_row_edge <= edge_number;
        checks++;
        if (check_tile >= tiles) begin
          fail("row after the last tile");
        end else if (row !== expected_row || row_index !== 3'(check_row)
                     || strip !== expected[535:528] || tile !== expected[527:521]
                     || tile_last !== expected[520] || tile_count !== expected[519:512]) begin
          fail({$sformatf("tile %0d row %0d: got %016h index %0d strip %0d tile %0d last %0d ",
                          check_tile, check_row, row, row_index, strip, tile, tile_last),
                $sformatf("count %0d, expected %016h strip %0d tile %0d last %0d count %0d",
                          tile_count, expected_row, expected[535:528], expected[527:521],
                          expected[520], expected[519:512])});
        end
        if (check_row == 7) begin
          check_row  <= 0;
          check_tile <= check_tile + 1;
        end else begin
          check_row <= check_row + 1;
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
    if (!$value$plusargs("output=%d", output_mode)) begin
      output_mode = 0;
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
    $display("tile former: %0d strips, %0d tiles, fill mode %0d, output mode %0d",
             strips, tiles, fill_mode, output_mode);
    void'($urandom(seed));

    // Release the reset and run until every tile has left
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    while ((check_tile < tiles || taken < tiles || model_busy)
           && edge_number < 200 * longint'(tiles) + 1000 * strips + 1000) begin
      @(posedge clock);
    end
    repeat (5) @(posedge clock);

    checks++;
    if (check_tile != tiles || taken != tiles) begin
      fail($sformatf("%0d of %0d tiles came out and %0d were taken", check_tile, tiles, taken));
    end
    checks++;
    if (releases[0] + releases[1] != strips || done_strips != strips) begin
      fail($sformatf("%0d releases and %0d timed strips for %0d strips",
                     releases[0] + releases[1], done_strips, strips));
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

    // With the output stage never busy, rows come at full rate
    if ((fill_mode == 0 || fill_mode == 3) && output_mode == 0) begin
      checks++;
      if (strip_gaps != 0 || boundary_gaps > strips - 1) begin
        fail($sformatf("%0d idle cycles inside strips and %0d between %0d strips", strip_gaps,
                       boundary_gaps, strips));
      end
      $display("tile former: %0d rows in %0d cycles, %0d idle between strips", 8 * tiles,
               last_row_edge - first_row_edge + 1, boundary_gaps);
    end
    if (output_mode == 1) begin
      $display("tile former: %0d tiles in %0d cycles, worst strip %0d tiles in %0d cycles",
               tiles, last_empty_edge - first_row_edge, worst_tiles, worst_cycles);
    end
    $display("tile former: %0d tiles started while another was outstanding", overlapped_starts);
    $display("tile former: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
