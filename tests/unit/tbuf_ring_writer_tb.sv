// Ring writer testbench with the directory and the ring memory

module tbuf_ring_writer_tb;

  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic             restart = 1'b0;
  logic             tile_valid = 1'b0;
  logic             tile_ready;
  logic [3:0]       tile_planes = '0;
  logic [7:0]       tile_pixel0 = '0;
  logic [6:0]       tile_index = '0;
  logic [7:0]       tile_strip = '0;
  logic [7:0]       tile_count = '0;
  logic             tile_last = 1'b0;
  logic             word_valid = 1'b0;
  logic             word_ready;
  logic [63:0]      word = '0;
  logic [3:0]       queue_room;
  logic             entry_room;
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
  logic             idle;
  logic             lookup_valid = 1'b0;
  logic [11:0]      lookup_index = '0;
  logic [31:0]      lookup_entry;
  logic             read_valid = 1'b0;
  logic [13:0]      read_address = '0;
  logic [63:0]      read_data;
  logic [7:0]       bank_read_select;
  logic [7:0]       bank_write_select;
  logic [7:0]       port_enable;
  logic [7:0]       port_write;
  logic [7:0][10:0] port_row;
  logic [63:0]      port_data;
  logic [7:0][63:0] port_read_data;
  logic [13:0]      bist_fail;

  int          failures = 0;
  int          checks = 0;
  int          tiles_written = 0;
  int          strips_done = 0;
  int          stalls = 0;
  logic        interfere = 1'b1;
  logic        aim = 1'b0;
  int          read_share = 4;
  int          lookup_share = 3;
  longint      cycle = 0;

  // Expected state
  logic [15:0] pointer_model = '0;
  int          words_banked = 0;
  logic [63:0] ring_model [16384];
  logic [31:0] entry_model [4096];
  logic        entry_known [4096];
  logic [63:0] word_queue [$];
  logic [31:0] entry_queue [$];
  logic [11:0] index_queue [$];
  int          end_queue [$];
  logic [7:0]  done_queue [$];
  logic [7:0]  tiles_queue [$];
  logic        done_expected = 1'b0;
  logic [7:0]  done_strip;
  logic [7:0]  done_count;

  always #5 clock = ~clock;

  tbuf_ring_writer dut (
    .clock         (clock),
    .reset_n       (reset_n),
    .restart       (restart),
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
    .queue_room    (queue_room),
    .entry_room    (entry_room),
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
    .idle          (idle)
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

  // Stop a run that hangs on a writer that no longer takes its tiles; the
  // whole bench needs about 31,000 cycles
  initial begin
    #3ms;
    failures++;
    $display("FAIL %0t: the bench did not finish within 300,000 cycles", $time);
    $display("RESULT FAIL tbuf_ring_writer_tb (%0d failures)", failures);
    $finish;
  end

  task automatic step();
    @(posedge clock);
    #1;
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Reader and directory lookups that take banks and macros away. With aim
  // set they pick the bank of the next write and the macro of the next
  // entry, so that words and entries back up.
  always @(posedge clock) begin
    #1;
    if (interfere) begin
      read_valid   = ($urandom_range(0, 9) < read_share);
      read_address = 14'($urandom);
      lookup_valid = ($urandom_range(0, 9) < lookup_share);
      lookup_index = 12'($urandom);
      if (aim) begin
        read_address[2:0]   = write_address[2:0];
        lookup_index[11:10] = entry_index[11:10];
      end
    end
  end

  // Change the interference every few cycles while stretches is set
  logic stretches = 1'b0;
  int   stretch_left = 0;

  always @(posedge clock) begin
    if (stretches) begin
      if (stretch_left == 0) begin
        stretch_left = $urandom_range(1, 60);
        aim          = $urandom_range(0, 1);
        read_share   = $urandom_range(0, 10);
        lookup_share = $urandom_range(0, 10);
      end else begin
        stretch_left--;
      end
    end
  end

  // Follow the writer's queue and entry slots as the handshakes move them
  int          queued = 0;
  int          expected = 0;
  int          pending = 0;
  int          most_pending = 0;
  int          both_pending = 0;
  int          words_refused = 0;
  int          entry_sequence = 0;
  logic [11:0] taken_index [$];

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (!reset_n || restart) begin
      queued   = 0;
      expected = 0;
      pending  = 0;
    end else begin
      logic take;
      logic push;
      logic pop;
      int   words;
      take  = tile_valid && tile_ready;
      push  = word_valid && word_ready;
      pop   = write_valid && write_ready;
      words = tile_planes[3] ? 8 : int'(tile_planes);

      // Room and readiness as the writer reports them
      check(queue_room == 4'(8 - queued), $sformatf("queue_room %0d with %0d words queued",
                                                   queue_room, queued));
      check(entry_room == (pending < 2), $sformatf("entry_room %0d with %0d entries pending",
                                                  entry_room, pending));
      check(!tile_ready || entry_room, "header taken with no entry slot free");
      check(tile_ready || !entry_room || expected != 0,
            "header refused with an entry slot free and the last tile's words taken");
      check(!word_ready || queue_room != 4'd0, "word taken with no queue room");
      check(word_ready || queue_room == 4'd0 || (expected == 0 && !take),
            "word refused with queue room and its header taken");
      check(!word_ready || expected != 0 || take, "word taken before its header");

      // Note the tile of each header and the words still to come
      if (take) begin
        taken_index.push_back({tile_strip[4:0], tile_index});
        expected = words - int'(push);
      end else if (push) begin
        expected--;
      end
      queued  = queued + int'(push) - int'(pop);
      pending = pending + int'(take) - int'(entry_grant);
      check(pending <= 2, $sformatf("%0d entries pending", pending));
      if (pending > most_pending) begin
        most_pending = pending;
      end
      if (pending == 2) begin
        both_pending++;
      end
      if (word_valid && queue_room == 4'd0) begin
        words_refused++;
      end
    end
  end

  // Monitor bank writes, entries and strip completions
  always @(posedge clock) begin
    if (reset_n && !restart) begin
      int banked_before;
      banked_before = words_banked;
      if (write_valid && write_ready) begin
        check(word_queue.size() > 0, "bank write without a word");
        check(write_address == 14'(words_banked), "bank writes in pointer order");
        check(write_data == word_queue.pop_front(), "bank write data");
        ring_model[write_address] = write_data;
        words_banked++;
      end else if (write_valid) begin
        stalls++;
      end

      check(strip_done == done_expected, "strip_done one cycle after the last entry");
      if (strip_done && done_expected) begin
        check({done_tag, done_slot} == done_strip, "done slot and tag");
        check(done_tiles == done_count, "done tile count");
        check(last_strip == done_strip && strip_valid, "status follows strip_done");
        strips_done++;
      end
      done_expected = 1'b0;

      if (entry_grant) begin
        check(entry_queue.size() > 0, "entry without a tile");
        check(entry == entry_queue.pop_front(), "entry fields");
        check(entry_index == index_queue.pop_front(), "entry index");
        check(banked_before >= end_queue.pop_front(),
              "entry in a cycle after the tile's last word reached its bank");
        if (taken_index.size() > 0) begin
          check(entry_index == taken_index.pop_front(),
                $sformatf("entry %0d in the order of the headers", entry_sequence));
        end else begin
          check(1'b0, "entry before its header was taken");
        end
        entry_sequence++;
        entry_model[entry_index] = entry;
        entry_known[entry_index] = 1'b1;
        tiles_written++;
        if (done_queue.size() > 0 && tiles_queue[0] == 8'(entry_index[6:0] + 7'd1)
            && done_queue[0][4:0] == entry_index[11:7]) begin
          done_expected = 1'b1;
          done_strip    = done_queue.pop_front();
          done_count    = tiles_queue.pop_front();
        end
      end
    end
  end

  // Compressor side: a header, then its words
  task automatic send_tile(input logic [7:0] strip, input int tile, input int count);
    int          planes;
    int          words;
    logic [7:0]  pixel0;

    planes = $urandom_range(0, 9);
    if ($urandom_range(0, 5) == 0) begin
      planes = 0;
    end
    words  = (planes == 9) ? 8 : planes;
    pixel0 = 8'($urandom);

    entry_queue.push_back({1'b1, strip[7:5], pixel0, 4'(planes), pointer_model});
    index_queue.push_back({strip[4:0], 7'(tile)});
    end_queue.push_back(int'(pointer_model) + words);
    if (tile == count - 1) begin
      done_queue.push_back(strip);
      tiles_queue.push_back(8'(count));
    end

    tile_valid  = 1'b1;
    tile_planes = 4'(planes);
    tile_pixel0 = pixel0;
    tile_index  = 7'(tile);
    tile_strip  = strip;
    tile_count  = 8'(count);
    tile_last   = (tile == count - 1);
    do step(); while (!(tile_valid && tile_ready_seen));
    tile_valid = 1'b0;

    for (int index = 0; index < words; index++) begin
      while ($urandom_range(0, 3) == 0) step();
      word_valid = 1'b1;
      word       = {$urandom, $urandom} & ~64'd1;
      word_queue.push_back(word);
      pointer_model = pointer_model + 16'd1;
      do step(); while (!word_ready_seen);
      word_valid = 1'b0;
    end
  endtask

  // Handshakes as seen at the last edge
  logic   tile_ready_seen;
  logic   word_ready_seen;
  logic   header_taken_seen;
  longint header_edge [$];

  always @(posedge clock) begin
    tile_ready_seen   = tile_ready;
    word_ready_seen   = word_valid && word_ready;
    header_taken_seen = tile_valid && tile_ready;
    if (tile_valid && tile_ready) begin
      header_edge.push_back(cycle);
    end
  end

  // Compressor side as the compressor drives it: the header beside the
  // first word, the words back to back and the next tile in the cycle after
  // the last transfer, unless gap asks for idle cycles
  task automatic stream_tile(input logic [7:0] strip, input int tile, input int count,
                             input int planes, input int gap);
    int          words;
    int          sent;
    logic        header_done;
    logic [7:0]  pixel0;
    logic [63:0] values [8];

    words  = (planes == 9) ? 8 : planes;
    pixel0 = 8'($urandom);
    for (int index = 0; index < 8; index++) begin
      values[index] = {$urandom, $urandom} & ~64'd1;
    end

    entry_queue.push_back({1'b1, strip[7:5], pixel0, 4'(planes), pointer_model});
    index_queue.push_back({strip[4:0], 7'(tile)});
    end_queue.push_back(int'(pointer_model) + words);
    if (tile == count - 1) begin
      done_queue.push_back(strip);
      tiles_queue.push_back(8'(count));
    end

    repeat (gap) step();
    tile_valid  = 1'b1;
    tile_planes = 4'(planes);
    tile_pixel0 = pixel0;
    tile_index  = 7'(tile);
    tile_strip  = strip;
    tile_count  = 8'(count);
    tile_last   = (tile == count - 1);
    sent        = 0;
    header_done = 1'b0;
    if (words > 0) begin
      word_valid = 1'b1;
      word       = values[0];
      word_queue.push_back(word);
      pointer_model = pointer_model + 16'd1;
    end
    while (!header_done || sent < words) begin
      step();
      if (header_taken_seen) begin
        header_done = 1'b1;
        tile_valid  = 1'b0;
      end
      if (word_ready_seen) begin
        sent++;
        if (sent < words) begin
          word = values[sent];
          word_queue.push_back(word);
          pointer_model = pointer_model + 16'd1;
        end else begin
          word_valid = 1'b0;
        end
      end
    end
  endtask

  initial begin
    int count;
    int strip;

    for (int where = 0; where < 4096; where++) entry_known[where] = 1'b0;
    repeat (3) step();
    reset_n = 1'b1;
    step();
    check(idle && write_pointer == 16'd0 && !strip_valid, "reset state");

    // Strips of random width
    $display("ring writer: 40 strips against a busy reader");
    strip = 200;
    for (int number = 0; number < 40; number++) begin
      count = (number % 8 == 0) ? 128 : $urandom_range(1, 12);
      for (int tile = 0; tile < count; tile++) begin
        send_tile(8'(strip), tile, count);
      end
      strip++;
    end
    repeat (40) step();
    check(idle, "idle after the last strip");
    check(write_pointer == pointer_model, "write pointer counts every word");
    check(words_banked == int'(pointer_model), "every word reached a bank");
    check(strips_done == 40, "one strip_done per strip");
    check(entry_queue.size() == 0, "every entry written");

    // Stream tiles at the compressor's pace while banks and macros are held
    // for stretches, so that the queue fills and entries wait
    $display("ring writer: 30 strips streamed against held banks and macros");
    stretches = 1'b1;
    both_pending = 0;
    for (int number = 0; number < 30; number++) begin
      count = (number % 10 == 0) ? 128 : $urandom_range(1, 12);
      for (int tile = 0; tile < count; tile++) begin
        stream_tile(8'(strip), tile, count, $urandom_range(0, 9),
                    ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
      end
      strip++;
    end
    stretches    = 1'b0;
    aim          = 1'b0;
    read_share   = 4;
    lookup_share = 3;
    repeat (60) step();
    check(idle, "idle after the streamed strips");
    check(words_banked == int'(pointer_model), "every streamed word reached a bank");
    check(strips_done == 70, "one strip_done per streamed strip");
    check(entry_queue.size() == 0, "every streamed entry written");
    check(most_pending == 2 && both_pending > 0,
          $sformatf("two entries pending at once (most %0d, %0d cycles)", most_pending,
                    both_pending));
    check(words_refused > 0, "a word held by a full queue");
    $display("ring writer: two entries pending in %0d cycles, a full queue held a word in %0d",
             both_pending, words_refused);

    // Raw tiles with the banks free take a header every 8 cycles
    $display("ring writer: 64 raw tiles at one word a cycle");
    interfere    = 1'b0;
    step();
    read_valid   = 1'b0;
    lookup_valid = 1'b0;
    step();
    header_edge.delete();
    for (int tile = 0; tile < 64; tile++) begin
      stream_tile(8'(strip), tile, 64, 9, 0);
    end
    strip++;
    repeat (20) step();
    check(header_edge.size() == 64, "a header for each raw tile");
    for (int tile = 1; tile < header_edge.size(); tile++) begin
      check(header_edge[tile] - header_edge[tile - 1] == 8,
            $sformatf("raw tile %0d header %0d cycles after the one before", tile,
                      header_edge[tile] - header_edge[tile - 1]));
    end
    check(idle && strips_done == 71 && entry_queue.size() == 0, "raw strip written");
    interfere = 1'b1;

    // Read the ring and the directory back
    $display("ring writer: read back %0d words and %0d entries", words_banked, tiles_written);
    interfere = 1'b0;
    step();
    read_valid   = 1'b0;
    lookup_valid = 1'b0;
    step();
    for (int where = words_banked - 16384; where < words_banked + 3; where++) begin
      if (where < words_banked) begin
        read_valid   = 1'b1;
        read_address = 14'(where);
      end else begin
        read_valid = 1'b0;
      end
      #1;
      if (where >= words_banked - 16384 + 3) begin
        check(read_data == ring_model[14'(where - 3)], "ring contents");
      end
      @(posedge clock);
      #1;
    end
    read_valid = 1'b0;
    for (int where = 0; where < 4096 + 2; where++) begin
      lookup_valid = (where < 4096);
      lookup_index = 12'(where);
      #1;
      if (where >= 2 && entry_known[where - 2]) begin
        check(lookup_entry == entry_model[where - 2], "directory contents");
      end
      @(posedge clock);
      #1;
    end
    lookup_valid = 1'b0;

    // Restart returns the pointer and the status to zero
    $display("ring writer: restart");
    restart = 1'b1;
    step();
    restart = 1'b0;
    check(write_pointer == 16'd0 && !strip_valid && last_strip == 8'd0 && idle,
          "restart state");
    pointer_model = '0;
    words_banked  = 0;
    interfere     = 1'b1;
    send_tile(8'd7, 0, 1);
    repeat (30) step();
    check(strips_done == 72 && last_strip == 8'd7, "strip after restart");

    $display("ring writer: %0d checks, %0d tiles, %0d writes held by the reader", checks,
             tiles_written, stalls);
    check(stalls > 100, "held writes were exercised");
    if (failures == 0) begin
      $display("RESULT PASS tbuf_ring_writer_tb");
    end else begin
      $display("RESULT FAIL tbuf_ring_writer_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
