// Read path testbench: request port to fetch slots, with the ring writer

module tbuf_read_fetch_tb #(
  parameter int READ_TILES = 3
);

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic divider = 1'b0;
  logic req_phase;

  always #5 clock = ~clock;

  // req_clk divider: req_phase is high in the cycle before req_clk rises
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  assign req_phase = !divider && reset_n;

  // Host and writer side stimulus
  logic        req_valid = 1'b0;
  logic [7:0]  req_strip = '0;
  logic [6:0]  req_tile = '0;
  logic        req_ready;
  logic        strip_start = 1'b0;
  logic [7:0]  strip_start_number = '0;
  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic [3:0]  tile_planes = '0;
  logic [7:0]  tile_pixel0 = '0;
  logic [6:0]  tile_index = '0;
  logic [7:0]  tile_strip = '0;
  logic [7:0]  tile_count = '0;
  logic        tile_last = 1'b0;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [63:0] word = '0;
  logic        head_release = 1'b0;

  // Core nets of the read side
  logic             request_valid;
  logic [7:0]       request_strip;
  logic [6:0]       request_tile;
  logic [2:0]       free_slots;
  logic             lookup_valid;
  logic [11:0]      lookup_index;
  logic [31:0]      lookup_entry;
  logic             check_valid;
  logic             check_accept;
  logic [15:0]      check_start;
  logic [3:0]       check_planes;
  logic [7:0]       check_pixel0;
  logic             read_valid;
  logic [13:0]      read_address;
  logic [63:0]      read_data;
  logic             head_valid;
  logic             head_error;
  logic [3:0]       head_planes;
  logic [7:0]       head_pixel0;
  logic [7:0][63:0] head_words;
  logic             fetch_idle;
  logic             write_valid;
  logic             write_ready;
  logic [13:0]      write_address;
  logic [63:0]      write_data;
  logic             entry_write;
  logic             entry_grant;
  logic [11:0]      entry_index;
  logic [31:0]      entry;
  logic [15:0]      write_pointer;
  logic             strip_done;
  logic [4:0]       done_slot;
  logic [2:0]       done_tag;
  logic [7:0]       done_tiles;
  logic [7:0]       last_strip;
  logic             strip_valid;
  logic             writer_idle;
  logic [7:0]       bank_read_select;
  logic [7:0]       bank_write_select;
  logic [7:0]       port_enable;
  logic [7:0]       port_write;
  logic [7:0][10:0] port_row;
  logic [63:0]      port_data;
  logic [7:0][63:0] port_read_data;
  logic [13:0]      bist_fail;

  tbuf_request_port u_request_port (
    .clock         (clock),
    .reset_n       (reset_n),
    .req_phase     (req_phase),
    .req_valid     (req_valid),
    .req_strip     (req_strip),
    .req_tile      (req_tile),
    .req_ready     (req_ready),
    .free_slots    (free_slots),
    .drain         (1'b0),
    .request_valid (request_valid),
    .request_strip (request_strip),
    .request_tile  (request_tile)
  );

  tbuf_read_check u_read_check (
    .clock              (clock),
    .reset_n            (reset_n),
    .restart            (1'b0),
    .request_valid      (request_valid),
    .request_strip      (request_strip),
    .request_tile       (request_tile),
    .strip_start        (strip_start),
    .strip_start_number (strip_start_number),
    .strip_done         (strip_done),
    .done_slot          (done_slot),
    .done_tag           (done_tag),
    .done_tiles         (done_tiles),
    .write_pointer      (write_pointer),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_entry       (lookup_entry),
    .check_valid        (check_valid),
    .check_accept       (check_accept),
    .check_start        (check_start),
    .check_planes       (check_planes),
    .check_pixel0       (check_pixel0)
  );

  tbuf_directory u_directory (
    .clock        (clock),
    .reset_n      (reset_n),
    .entry_write  (entry_write),
    .entry_grant  (entry_grant),
    .entry_index  (entry_index),
    .entry        (entry),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_entry (lookup_entry),
    .bist_mode    (1'b0),
    .bist_select  (4'd0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_address (11'd0),
    .bist_data    (1'b0),
    .bist_expect  (1'b0),
    .bist_fail    (bist_fail[13:10])
  );

  tbuf_read_fetch #(
    .READ_TILES (READ_TILES)
  ) u_read_fetch (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (1'b0),
    .request_valid (request_valid),
    .free_slots    (free_slots),
    .check_valid   (check_valid),
    .check_accept  (check_accept),
    .check_start   (check_start),
    .check_planes  (check_planes),
    .check_pixel0  (check_pixel0),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .head_valid    (head_valid),
    .head_error    (head_error),
    .head_planes   (head_planes),
    .head_pixel0   (head_pixel0),
    .head_words    (head_words),
    .head_release  (head_release),
    .idle          (fetch_idle)
  );

  tbuf_bank_arbiter u_bank_arbiter (
    .read_valid        (read_valid),
    .read_bank         (read_address[2:0]),
    .write_valid       (write_valid),
    .write_bank        (write_address[2:0]),
    .write_ready       (write_ready),
    .bank_read_select  (bank_read_select),
    .bank_write_select (bank_write_select)
  );

  tbuf_crossbar u_crossbar (
    .bank_read_select  (bank_read_select),
    .bank_write_select (bank_write_select),
    .read_row          (read_address[13:3]),
    .write_row         (write_address[13:3]),
    .write_data        (write_data),
    .port_enable       (port_enable),
    .port_write        (port_write),
    .port_row          (port_row),
    .port_data         (port_data),
    .port_read_data    (port_read_data),
    .read_data         (read_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tbuf_bank_port #(
      .INDEX (bank)
    ) u_bank_port (
      .clock        (clock),
      .reset_n      (reset_n),
      .enable       (port_enable[bank]),
      .write        (port_write[bank]),
      .row          (port_row[bank]),
      .write_data   (port_data),
      .read_data    (port_read_data[bank]),
      .bist_mode    (1'b0),
      .bist_select  (4'd0),
      .bist_write   (1'b0),
      .bist_read    (1'b0),
      .bist_address (11'd0),
      .bist_data    (1'b0),
      .bist_expect  (1'b0),
      .bist_fail    (bist_fail[bank])
    );
  end

  tbuf_ring_writer u_ring_writer (
    .clock         (clock),
    .reset_n       (reset_n),
    .restart       (1'b0),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_planes   (tile_planes),
    .tile_pixel0   (tile_pixel0),
    .tile_index    (tile_index),
    .tile_strip    (tile_strip),
    .tile_count    (tile_count),
    .tile_last     (tile_last),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word          (word),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_data    (write_data),
    .entry_write   (entry_write),
    .entry_grant   (entry_grant),
    .entry_index   (entry_index),
    .entry         (entry),
    .write_pointer (write_pointer),
    .strip_done    (strip_done),
    .done_slot     (done_slot),
    .done_tag      (done_tag),
    .done_tiles    (done_tiles),
    .last_strip    (last_strip),
    .strip_valid   (strip_valid),
    .idle          (writer_idle)
  );

  // Bench state
  int          failures = 0;
  int          checks = 0;
  int          edge_count = 0;
  int          rule_count [6];
  int          answered = 0;
  int          words_checked = 0;
  logic        complete [32];
  logic [2:0]  slot_tag [32];
  logic [7:0]  slot_tiles [32];
  logic [31:0] directory [4096];
  logic [63:0] pointer_word [65536];
  logic [15:0] pointer_model = '0;
  logic [7:0]  newest_strip = '0;
  logic [7:0]  tiles_of [256];
  int          release_wait = 0;
  int          release_bias = 8;
  logic        host_enable = 1'b0;
  int          host_mix = 0;
  logic        latency_mode = 1'b0;
  logic        lone_mode = 1'b0;
  int          last_latency = 0;

  int          read_cycles = 0;
  int          first_read = 0;
  int          last_read = 0;

  int          max_distance = 0;
  int          queued_starts = 0;
  int          passed_while_busy = 0;

  // Count the reader's bank cycles and the fetch engine's harder cases
  always @(posedge clock) begin
    if (u_read_fetch.start_next) begin
      queued_starts++;
    end
    if (u_read_fetch.take && u_read_fetch.fetch_active && u_read_fetch.candidate_count == 4'd0) begin
      passed_while_busy++;
    end
    if (read_valid) begin
      if (read_cycles == 0) begin
        first_read = edge_count;
      end
      read_cycles++;
      last_read = edge_count;
    end
  end

  typedef struct {
    int          accept_edge;
    logic [7:0]  strip;
    logic [6:0]  tile;
    logic [31:0] entry;
    int          rule;
  } request_t;

  request_t    in_check [$];
  request_t    answers [$];
  request_t    checked [$];

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 30) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int stored_words(input logic [3:0] planes);
    return planes[3] ? 8 : int'(planes);
  endfunction

  // Mirror the writer events and follow every request through the checks;
  // all values are those before the edge
  always @(posedge clock) begin
    request_t    item;
    logic [15:0] distance;
    logic [4:0]  slot;

    edge_count++;
    if (reset_n) begin
      check(write_pointer == pointer_model, "write pointer follows the words");

      // Check decisions one edge after rules 4 and 5
      if (checked.size() > 0 && checked[0].accept_edge + 4 == edge_count) begin
        item = checked.pop_front();
        check(check_valid, "check_valid at edge 3");
        check(check_accept == (item.rule == 0), $sformatf("rule %0d decision", item.rule));
        if (lone_mode && check_valid && check_accept && check_planes != 4'd0) begin
          check(read_valid && (read_address == check_start[13:0]),
                "word 0 read in the check cycle");
        end
      end else begin
        check(!check_valid, "no check without a request");
      end

      // Rules 4 and 5, pointer of the cycle before edge 3
      if (in_check.size() > 0 && in_check[0].accept_edge + 3 == edge_count) begin
        item     = in_check.pop_front();
        distance = write_pointer - item.entry[15:0];
        if (item.rule == 0) begin
          if (!item.entry[31] || (item.entry[30:28] != item.strip[7:5])) begin
            item.rule = 4;
          end else if (distance > 16'd16352) begin
            item.rule = 5;
          end else if (int'(distance) > max_distance) begin
            max_distance = int'(distance);
          end
        end
        rule_count[item.rule]++;
        checked.push_back(item);
        answers.push_back(item);
      end

      // Rules 1 to 3 and the directory at edge 1
      if (request_valid) begin
        slot             = request_strip[4:0];
        item.accept_edge = edge_count - 1;
        item.strip       = request_strip;
        item.tile        = request_tile;
        item.entry       = directory[lookup_index];
        if (!complete[slot]) begin
          item.rule = 1;
        end else if (slot_tag[slot] != request_strip[7:5]) begin
          item.rule = 2;
        end else if (8'(request_tile) >= slot_tiles[slot]) begin
          item.rule = 3;
        end else begin
          item.rule = 0;
        end
        in_check.push_back(item);
      end

      // Host handshake: request_valid follows one edge later
      if (req_phase && req_valid && req_ready) begin
        check(free_slots != 3'd0, "accepted with a free slot");
      end

      // Writer events
      if (entry_grant) begin
        directory[entry_index] = entry;
      end
      if (strip_done) begin
        complete[done_slot]   = 1'b1;
        slot_tag[done_slot]   = done_tag;
        slot_tiles[done_slot] = done_tiles;
      end
      if (strip_start) begin
        complete[strip_start_number[4:0]] = 1'b0;
      end
      if (word_valid && word_ready) begin
        pointer_word[pointer_model] = word;
        pointer_model = pointer_model + 16'd1;
      end
    end
  end

  // Decompressor stand-in: checks the head and releases it after a while
  logic head_seen = 1'b0;

  always @(posedge clock) begin
    request_t item;
    int       count;

    #1;
    head_release = 1'b0;
    if (!(reset_n && head_valid)) begin
      head_seen = 1'b0;
    end
    // Read the words no earlier than a cycle after head_valid rises
    if (reset_n && head_valid && !head_seen) begin
      head_seen = 1'b1;
    end else if (reset_n && head_valid) begin
      if (release_wait > 0) begin
        release_wait--;
      end else begin
        check(answers.size() > 0, "head without a request");
        item = answers.pop_front();
        last_latency = edge_count - item.accept_edge;
        check(head_error == (item.rule != 0), $sformatf("head_error for rule %0d", item.rule));
        if (!head_error && item.rule == 0) begin
          count = stored_words(item.entry[19:16]);
          check(head_planes == item.entry[19:16], "head planes");
          check(head_pixel0 == item.entry[27:20], "head pixel 0");
          check(item.entry[30:28] == item.strip[7:5], "answer from the requested strip");
          for (int index = 0; index < count; index++) begin
            check(head_words[index] == pointer_word[item.entry[15:0] + 16'(index)],
                  $sformatf("word %0d of strip %0d tile %0d", index, item.strip, item.tile));
            words_checked++;
          end
        end
        answered++;
        head_release = 1'b1;
        head_seen    = 1'b0;
        release_wait = ($urandom_range(0, 9) < release_bias) ? $urandom_range(0, 70) : 0;
      end
    end
  end

  // Host: drives after req_clk rises and holds a request until it is taken
  always @(posedge clock) begin
    logic taken_now;
    int   choice;
    int   age;

    taken_now = req_phase && req_valid && req_ready;
    if (req_phase && !latency_mode) begin
      #1;
      if (taken_now || !req_valid) begin
        choice    = $urandom_range(0, 99);
        req_valid = host_enable && (choice < 90);
        age       = (choice < 60) ? $urandom_range(0, 29)
                  : (choice < 70) ? $urandom_range(30, 40)
                  : (choice < 80) ? -$urandom_range(1, 2)
                  : $urandom_range(0, 255);
        req_strip = newest_strip - 8'(age);
        req_tile  = (choice % 7 == 0) ? 7'($urandom)
                  : 7'($urandom_range(0, int'(tiles_of[req_strip]) - 1));
      end
    end
  end

  // Compressor stand-in: a header, then its words at full rate
  task automatic send_tile(input logic [7:0] strip, input int tile, input int count,
                           input int planes);
    int words;

    words       = stored_words(4'(planes));
    tile_valid  = 1'b1;
    tile_planes = 4'(planes);
    tile_pixel0 = 8'($urandom);
    tile_index  = 7'(tile);
    tile_strip  = strip;
    tile_count  = 8'(count);
    tile_last   = (tile == count - 1);
    @(posedge clock);
    while (!tile_ready) @(posedge clock);
    #1;
    tile_valid = 1'b0;
    for (int index = 0; index < words; index++) begin
      word_valid = 1'b1;
      word       = {$urandom, $urandom} & ~64'd1;
      @(posedge clock);
      while (!word_ready) @(posedge clock);
      #1;
      word_valid = 1'b0;
    end
  endtask

  // Strip writer stand-in: the next strip starts while this one is written
  task automatic send_strip(input logic [7:0] strip, input int count, input int fixed_planes);
    #0;
    strip_start        = 1'b1;
    strip_start_number = strip + 8'd1;
    @(posedge clock);
    #1;
    strip_start = 1'b0;
    tiles_of[strip] = 8'(count);
    for (int tile = 0; tile < count; tile++) begin
      send_tile(strip, tile, count, (fixed_planes >= 0) ? fixed_planes
                : ($urandom_range(0, 9) < 4) ? 9 : $urandom_range(0, 8));
    end
    repeat (8) @(posedge clock);
    #1;
    newest_strip = strip;
  endtask

  // One request on an idle read side; returns the edges to head_valid
  task automatic lone_request(input logic [7:0] strip, input logic [6:0] tile,
                              output int latency);
    int start_edge;

    wait (req_phase && req_ready);
    #1;
    @(posedge clock);
    while (!(req_phase && req_ready)) @(posedge clock);
    #1;
    req_valid = 1'b1;
    req_strip = strip;
    req_tile  = tile;
    @(posedge clock);
    while (!req_phase) @(posedge clock);
    start_edge = edge_count;
    #1;
    req_valid = 1'b0;
    while (!head_valid) @(posedge clock);
    latency = edge_count - start_edge - 1;
    while (!fetch_idle) @(posedge clock);
    #1;
  endtask

  initial begin
    int latency;

    foreach (complete[slot]) begin
      complete[slot]   = 1'b0;
      slot_tag[slot]   = '0;
      slot_tiles[slot] = '0;
    end
    foreach (tiles_of[strip]) tiles_of[strip] = 8'd1;
    foreach (rule_count[rule]) rule_count[rule] = 0;
    repeat (4) @(posedge clock);
    #1;
    reset_n = 1'b1;
    $display("read path (READ_TILES %0d): reset", READ_TILES);
    repeat (4) @(posedge clock);
    check(req_ready && free_slots == 3'(READ_TILES) && fetch_idle, "ready after reset");

    // Latency on an idle read side
    $display("read path: latency of lone requests");
    #1;
    strip_start        = 1'b1;
    strip_start_number = 8'd0;
    @(posedge clock);
    #1;
    strip_start = 1'b0;
    send_tile(8'd0, 0, 3, 9);
    send_tile(8'd0, 1, 3, 0);
    send_tile(8'd0, 2, 3, 3);
    repeat (8) @(posedge clock);
    latency_mode = 1'b1;
    lone_mode    = 1'b1;
    release_bias = 0;
    lone_request(8'd0, 7'd0, latency);
    $display("read path: 8 words: head_valid from edge %0d", latency);
    check(latency == 13, "head_valid at edge 13 for eight words");
    lone_request(8'd0, 7'd1, latency);
    $display("read path: no words: head_valid from edge %0d", latency);
    check(latency == 4, "head_valid at edge 4 for a flat tile");
    lone_request(8'd0, 7'd2, latency);
    $display("read path: 3 words: head_valid from edge %0d", latency);
    check(latency == 8, "head_valid at edge 8 for three words");
    lone_request(8'd0, 7'd3, latency);
    $display("read path: rejected: head_valid from edge %0d", latency);
    check(latency == 4, "head_valid at edge 4 for a rejection");
    lone_request(8'd1, 7'd0, latency);
    check(latency == 4, "head_valid at edge 4 for an incomplete strip");
    lone_mode = 1'b0;

    // Back-to-back requests for raw tiles: words must not pause between tiles
    $display("read path: back-to-back fetches");
    read_cycles = 0;
    first_read  = 0;
    last_read   = 0;
    while (!(req_phase && req_ready)) @(posedge clock);
    #1;
    for (int index = 0; index < READ_TILES; index++) begin
      req_valid = 1'b1;
      req_strip = 8'd0;
      req_tile  = 7'd0;
      @(posedge clock);
      while (!(req_phase && req_ready)) @(posedge clock);
      #1;
    end
    req_valid = 1'b0;
    repeat (40) @(posedge clock);
    while (!fetch_idle) @(posedge clock);
    $display("read path: %0d words read over %0d cycles", read_cycles, last_read - first_read + 1);
    check(read_cycles == 8 * READ_TILES, "every word read once");
    check(last_read - first_read + 1 == read_cycles, "no gap between the tiles");

    latency_mode = 1'b0;
    newest_strip = 8'd0;
    tiles_of[0]  = 8'd3;

    // Stream strips while the host reads recent and old ones
    $display("read path: strips through three laps of the ring");
    host_enable  = 1'b1;
    release_bias = 5;
    for (int strip = 1; strip < 150; strip++) begin
      send_strip(8'(strip), ($urandom_range(0, 3) != 0) ? 128 : $urandom_range(1, 128), -1);
      if (strip % 30 == 0) begin
        $display("read path: strip %0d, pointer %0d, %0d answers", strip, pointer_model,
                 answered);
      end
    end
    host_enable = 1'b0;
    repeat (200) @(posedge clock);
    while (!fetch_idle) @(posedge clock);
    repeat (10) @(posedge clock);
    check(answers.size() == 0 && in_check.size() == 0, "every request answered");
    check(req_ready && free_slots == 3'(READ_TILES), "all slots free at the end");

    $display("read path: %0d checks, %0d answers, %0d words compared", checks, answered,
             words_checked);
    $display("read path: accepted %0d, rule 1: %0d, 2: %0d, 3: %0d, 4: %0d, 5: %0d",
             rule_count[0], rule_count[1], rule_count[2], rule_count[3], rule_count[4],
             rule_count[5]);
    $display("read path: largest accepted distance %0d, %0d fetches queued behind another, %0d empty tiles passed a busy fetch",
             max_distance, queued_starts, passed_while_busy);
    check(queued_starts > 100 && passed_while_busy > 10, "fetch queueing exercised");
    check(max_distance > 16300, "guard limit approached");

    // Rule 4 cannot fire while the slot table and directory agree
    foreach (rule_count[rule]) begin
      if (rule != 4) begin
        check(rule_count[rule] > 10, $sformatf("rule %0d exercised", rule));
      end
    end
    if (failures == 0) begin
      $display("RESULT PASS tbuf_read_fetch_tb");
    end else begin
      $display("RESULT FAIL tbuf_read_fetch_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
