// Request check testbench with a behavioural directory

module tbuf_read_check_tb;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        restart = 1'b0;
  logic        request_valid = 1'b0;
  logic [7:0]  request_strip = '0;
  logic [6:0]  request_tile = '0;
  logic        strip_start = 1'b0;
  logic [7:0]  strip_start_number = '0;
  logic        strip_done = 1'b0;
  logic [4:0]  done_slot = '0;
  logic [2:0]  done_tag = '0;
  logic [7:0]  done_tiles = '0;
  logic [15:0] write_pointer = '0;
  logic        lookup_valid;
  logic [11:0] lookup_index;
  logic [31:0] lookup_entry;
  logic        check_valid;
  logic        check_accept;
  logic [15:0] check_start;
  logic [3:0]  check_planes;
  logic [7:0]  check_pixel0;

  int          failures = 0;
  int          checks = 0;
  int          rule_count [6];
  logic [31:0] directory [4096];
  logic [31:0] sampled_entry;
  logic        complete [32];
  logic [2:0]  tag [32];
  logic [7:0]  tiles [32];

  typedef struct {
    int          edge_number;
    logic [2:0]  tag;
    logic [31:0] entry;
    int          rule;
  } pending_t;

  int          edge_count = 0;
  pending_t    pending [$];
  pending_t    expected [$];

  always #5 clock = ~clock;

  tbuf_read_check dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .restart            (restart),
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

  // Directory: samples at the edge after the lookup, registered one edge later
  always @(posedge clock) begin
    if (lookup_valid) begin
      sampled_entry <= directory[lookup_index];
    end
    lookup_entry <= sampled_entry;
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Model of the rules, in the order of the pipeline; values are those
  // before each edge
  always @(posedge clock) begin
    logic [15:0] distance;
    pending_t    item;
    logic [4:0]  slot;

    edge_count++;
    if (reset_n) begin
      // Check results one edge after they are due
      if (expected.size() > 0 && expected[0].edge_number + 3 == edge_count) begin
        item = expected.pop_front();
        check(check_valid, "check_valid three edges after the request");
        check(check_accept == (item.rule == 0), $sformatf("rule %0d decision", item.rule));
        check(check_start == item.entry[15:0] && check_planes == item.entry[19:16]
              && check_pixel0 == item.entry[27:20], "entry fields");
      end else begin
        check(!check_valid, "no check without a request");
      end

      // Rules 4 and 5 with the pointer of the cycle before edge 3
      if (pending.size() > 0 && pending[0].edge_number + 2 == edge_count) begin
        item     = pending.pop_front();
        distance = write_pointer - item.entry[15:0];
        if (item.rule == 0) begin
          if (!item.entry[31] || (item.entry[30:28] != item.tag)) begin
            item.rule = 4;
          end else if (distance > 16'd16352) begin
            item.rule = 5;
          end
        end
        rule_count[item.rule]++;
        expected.push_back(item);
      end

      // Rules 1 to 3 with the slot table before this edge
      if (request_valid) begin
        slot             = request_strip[4:0];
        item.edge_number = edge_count;
        item.tag         = request_strip[7:5];
        item.entry       = directory[lookup_index];
        if (!complete[slot]) begin
          item.rule = 1;
        end else if (tag[slot] != request_strip[7:5]) begin
          item.rule = 2;
        end else if (8'(request_tile) >= tiles[slot]) begin
          item.rule = 3;
        end else begin
          item.rule = 0;
        end
        check(lookup_valid && lookup_index == {slot, request_tile}, "lookup address");
        pending.push_back(item);
      end

      // Slot table events of this cycle; a start wins
      if (strip_done) begin
        complete[done_slot] = 1'b1;
        tag[done_slot]      = done_tag;
        tiles[done_slot]    = done_tiles;
      end
      if (strip_start) begin
        complete[strip_start_number[4:0]] = 1'b0;
      end
    end
  end

  logic [15:0] guard_starts [3] = '{16'd0, 16'd40000, 16'd65530};
  logic        guard_accepts;

  // Latch the latest decision for the directed tests
  always @(posedge clock) begin
    if (check_valid) begin
      guard_accepts <= check_accept;
    end
  end

  // Slot table and directory traffic, requests every other cycle at most
  task automatic random_cycle(input int guard_focus);
    #1;
    request_valid = ($urandom_range(0, 9) < 4) && !request_valid;
    request_strip = 8'($urandom);
    if ($urandom_range(0, 1) == 0) begin
      request_strip[7:5] = tag[request_strip[4:0]];
    end
    request_tile = 7'($urandom_range(0, 127));
    if ($urandom_range(0, 1) == 0) begin
      request_tile = 7'($urandom_range(0, 7));
    end
    strip_start = ($urandom_range(0, 49) == 0);
    strip_start_number = 8'($urandom);
    strip_done = ($urandom_range(0, 9) == 0);
    done_slot  = 5'($urandom);
    done_tag   = ($urandom_range(0, 2) == 0) ? 3'($urandom) : tag[done_slot];
    done_tiles = 8'($urandom_range(1, 16));
    if (guard_focus != 0) begin
      write_pointer = write_pointer + 16'($urandom_range(0, 1));
    end else begin
      write_pointer = 16'($urandom);
    end
    @(posedge clock);
  endtask

  initial begin
    logic [15:0] start;

    foreach (complete[slot]) begin
      complete[slot] = 1'b0;
      tag[slot]      = '0;
      tiles[slot]    = '0;
    end
    foreach (rule_count[rule]) rule_count[rule] = 0;
    repeat (3) @(posedge clock);
    #1;
    reset_n = 1'b1;

    // Entries whose start sits close to the guard limit for some pointers
    for (int index = 0; index < 4096; index++) begin
      start = 16'($urandom);
      if (index % 4 == 0) begin
        start = 16'(index * 7);
      end
      directory[index] = {($urandom_range(0, 9) != 0), 3'($urandom), 8'($urandom),
                          4'($urandom_range(0, 9)), start};
    end

    $display("read check: random slot table, entries and pointers");
    for (int cycle = 0; cycle < 40000; cycle++) begin
      random_cycle(0);
    end

    $display("read check: pointer walking through the guard limit");
    write_pointer = 16'd16000;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      random_cycle(1);
    end
    #1;
    request_valid = 1'b0;
    strip_start   = 1'b0;
    strip_done    = 1'b0;
    repeat (5) @(posedge clock);

    // Exact guard limit, also across the pointer wrap
    $display("read check: guard limit");
    #1;
    strip_done = 1'b1;
    done_slot  = 5'd3;
    done_tag   = 3'd5;
    done_tiles = 8'd128;
    @(posedge clock);
    #1;
    strip_done = 1'b0;
    foreach (guard_starts[index]) begin
      for (int offset = 16350; offset < 16356; offset++) begin
        directory[{5'd3, 7'd9}] = {1'b1, 3'd5, 8'd77, 4'd8, guard_starts[index]};
        write_pointer = guard_starts[index] + 16'(offset);
        request_valid = 1'b1;
        request_strip = {3'd5, 5'd3};
        request_tile  = 7'd9;
        @(posedge clock);
        #1;
        request_valid = 1'b0;
        repeat (4) @(posedge clock);
        #1;
        check(guard_accepts == (offset <= 16352), $sformatf("guard at distance %0d", offset));
      end
    end
    repeat (5) @(posedge clock);

    $display("read check: restart empties the slot table");
    #1;
    restart = 1'b1;
    @(posedge clock);
    #1;
    restart = 1'b0;
    foreach (complete[slot]) complete[slot] = 1'b0;
    for (int slot = 0; slot < 32; slot++) begin
      request_valid = 1'b1;
      request_strip = {tag[slot], 5'(slot)};
      request_tile  = '0;
      @(posedge clock);
      #1;
      request_valid = 1'b0;
      @(posedge clock);
      #1;
    end
    repeat (5) @(posedge clock);

    $display("read check: %0d checks; rules hit: accept %0d, 1: %0d, 2: %0d, 3: %0d, 4: %0d, 5: %0d",
             checks, rule_count[0], rule_count[1], rule_count[2], rule_count[3],
             rule_count[4], rule_count[5]);
    foreach (rule_count[rule]) begin
      check(rule_count[rule] > 20, $sformatf("rule %0d exercised", rule));
    end
    if (failures == 0) begin
      $display("RESULT PASS tbuf_read_check_tb");
    end else begin
      $display("RESULT FAIL tbuf_read_check_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
