// Decompressor unit test

module tbuf_decompressor_tb;

  localparam int MAX_TILES = 4096;

  // Clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = !clock;

  // Device under test
  logic             head_valid;
  logic             head_error;
  logic [3:0]       head_planes;
  logic [7:0]       head_pixel0;
  logic [7:0][63:0] head_words;
  logic             head_release;
  logic             beat_valid;
  logic             beat_error;
  logic [7:0]       beat_pixel;
  logic             idle;

  tbuf_decompressor dut (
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
    .idle         (idle)
  );

  // Tile vectors in the reference model's case format
  logic [511:0] tile_pixels [MAX_TILES];
  logic [523:0] tile_expect [MAX_TILES];
  logic [15:0]  tile_count [1];
  string        tile_path;
  int           tiles;

  // Response queue: a tile index, or -1 for a rejected request
  localparam int ENTRIES = 2 * MAX_TILES;
  int               entry_tile [ENTRIES];
  longint           entry_ready [ENTRIES];
  logic [7:0][63:0] entry_noise [ENTRIES];
  logic [11:0]      entry_junk [ENTRIES];
  int               entries;

  // Results per entry, as edge numbers
  longint seen_edge [ENTRIES];
  longint first_edge [ENTRIES];
  longint last_edge [ENTRIES];
  longint release_edge [ENTRIES];

  // Bench state, updated at clock edges like registers
  longint edge_number = 0;
  int     head = 0;
  int     beat_entry = 0;
  int     beat_index = 0;
  int     failures = 0;
  int     checks = 0;
  int     beats = 0;
  int     gap_mode;
  int     early;
  logic   head_held = 1'b0;
  int     error_percent;
  int     seed;

  // Present the head slot; in early mode its words land one edge after
  // head_valid rises, which the decompressor must tolerate
  always_comb begin
    logic [523:0] expect_value;
    int           stored;

    expect_value = '0;
    stored       = 0;
    head_valid  = 1'b0;
    head_error  = 1'b0;
    head_planes = 4'd0;
    head_pixel0 = 8'd0;
    head_words  = entry_noise[head % ENTRIES];
    if (head < entries && edge_number >= entry_ready[head]) begin
      head_valid = 1'b1;
      if (entry_tile[head] < 0) begin
        head_error  = 1'b1;
        head_planes = entry_junk[head][3:0];
        head_pixel0 = entry_junk[head][11:4];
      end else begin
        expect_value = tile_expect[entry_tile[head]];
        head_planes  = expect_value[523:520];
        head_pixel0  = expect_value[519:512];
        stored       = (head_planes == 4'd9) ? 8 : int'(head_planes);
        for (int plane = 0; plane < stored; plane++) begin
          if (!(early != 0 && !head_held)) begin
            head_words[plane] = expect_value[64 * plane +: 64];
          end
        end
      end
    end
  end

  // Fail with a message
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Follow the head slot and check every beat
  always @(posedge clock) begin
    head_held <= head_valid && !head_release;
    if (reset_n) begin
      if (head_valid && seen_edge[head] < 0) begin
        seen_edge[head] <= edge_number;
      end
      if (head_release) begin
        checks++;
        if (!head_valid) begin
          fail("head_release without head_valid");
        end
        release_edge[head] <= edge_number;
        head <= head + 1;
      end

      // Beats leave the decompressor one edge before they are seen here
      if (beat_valid && beat_error) begin
        fail("beat_valid and beat_error together");
      end
      if (beat_valid || beat_error) begin
        beats++;
        checks++;
        if (beat_entry >= entries) begin
          fail("beat after the last response");
        end else if (entry_tile[beat_entry] < 0) begin
          if (!beat_error) begin
            fail($sformatf("entry %0d: pixel beat for a rejected request", beat_entry));
          end
          first_edge[beat_entry] <= edge_number - 1;
          last_edge[beat_entry]  <= edge_number - 1;
          beat_entry <= beat_entry + 1;
        end else begin
          logic [7:0] expected;
          expected = tile_pixels[entry_tile[beat_entry]][8 * beat_index +: 8];
          if (!beat_valid) begin
            fail($sformatf("entry %0d: error beat for an accepted request", beat_entry));
          end else if (beat_pixel !== expected) begin
            fail($sformatf("entry %0d (tile %0d) pixel %0d: got %0d, expected %0d",
                           beat_entry, entry_tile[beat_entry], beat_index, beat_pixel,
                           expected));
          end
          if (beat_index == 0) begin
            first_edge[beat_entry] <= edge_number - 1;
          end
          if (beat_index == 63) begin
            last_edge[beat_entry] <= edge_number - 1;
            beat_entry <= beat_entry + 1;
            beat_index <= 0;
          end else begin
            beat_index <= beat_index + 1;
          end
        end
      end
    end
    edge_number <= edge_number + 1;
  end

  // Check the timing of every response against the head slot
  task automatic check_timing();
    longint expected_first;
    for (int entry = 0; entry < entries; entry++) begin
      expected_first = seen_edge[entry];
      if (entry > 0 && last_edge[entry - 1] + 1 > expected_first) begin
        expected_first = last_edge[entry - 1] + 1;
      end
      checks++;
      if (first_edge[entry] != expected_first) begin
        fail($sformatf("entry %0d: first beat at edge %0d, expected %0d (head seen at %0d)",
                       entry, first_edge[entry], expected_first, seen_edge[entry]));
      end
      checks++;
      if (entry_tile[entry] < 0 && release_edge[entry] != first_edge[entry]) begin
        fail($sformatf("entry %0d: error released at edge %0d, beat at %0d",
                       entry, release_edge[entry], first_edge[entry]));
      end
      if (entry_tile[entry] >= 0 && release_edge[entry] != first_edge[entry] + 62) begin
        fail($sformatf("entry %0d: released at edge %0d, first beat at %0d",
                       entry, release_edge[entry], first_edge[entry]));
      end
    end
  endtask

  initial begin
    longint ready;
    int     busy_cycles;
    int     total_beats;

    // Read the vectors
    if (!$value$plusargs("tiles=%s", tile_path)) begin
      tile_path = "tests/cases/tiles";
    end
    if (!$value$plusargs("gap=%d", gap_mode)) begin
      gap_mode = 0;
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = 0;
    end
    if (!$value$plusargs("errors=%d", error_percent)) begin
      error_percent = 5;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({tile_path, ".hex"}, tile_pixels);
    $readmemh({tile_path, "_expect.hex"}, tile_expect);
    $readmemh({tile_path, "_count.hex"}, tile_count);
    tiles = int'(tile_count[0]);
    $display("decompressor: %0d tiles from %s, gap mode %0d, early words %0d, %0d%% rejected",
             tiles, tile_path, gap_mode, early, error_percent);

    // Queue every tile once, with rejected requests among them; gap mode 0
    // has every slot fetched in advance, mode 1 spaces them at random
    void'($urandom(seed));
    entries = 0;
    ready = 12;
    for (int tile = 0; tile < tiles; tile++) begin
      if ($urandom_range(99) < error_percent) begin
        entry_tile[entries] = -1;
        entry_ready[entries] = ready;
        entries++;
      end
      entry_tile[entries] = tile;
      entry_ready[entries] = ready;
      entries++;
      if (gap_mode == 1) begin
        ready += $urandom_range(80);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int plane = 0; plane < 8; plane++) begin
        entry_noise[entry][plane] = {$urandom, $urandom};
      end
      entry_junk[entry] = 12'($urandom);
      seen_edge[entry] = -1;
      first_edge[entry] = -1;
      last_edge[entry] = -1;
      release_edge[entry] = -1;
    end

    // Release the reset and run until every beat is out
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    total_beats = 0;
    for (int entry = 0; entry < entries; entry++) begin
      total_beats += (entry_tile[entry] < 0) ? 1 : 64;
    end
    busy_cycles = 0;
    while (beat_entry < entries && busy_cycles < 200 * total_beats + 1000) begin
      @(posedge clock);
      busy_cycles++;
    end
    repeat (5) @(posedge clock);

    checks++;
    if (beat_entry != entries) begin
      fail($sformatf("%0d of %0d responses came out", beat_entry, entries));
    end
    checks++;
    if (!idle) begin
      fail("not idle at the end");
    end
    check_timing();

    // Check the start latency and the output rate
    checks++;
    if (first_edge[0] != seen_edge[0]) begin
      fail("first beat not registered at the edge after head_valid");
    end
    if (gap_mode == 0) begin
      checks++;
      if (last_edge[entries - 1] - first_edge[0] + 1 != total_beats) begin
        fail($sformatf("%0d beats took %0d cycles", total_beats,
                       last_edge[entries - 1] - first_edge[0] + 1));
      end
      $display("decompressor: %0d beats in %0d cycles", total_beats,
               last_edge[entries - 1] - first_edge[0] + 1);
    end
    $display("decompressor: first beat registered %0d edge after head_valid rose",
             first_edge[0] - seen_edge[0] + 1);
    $display("decompressor: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
