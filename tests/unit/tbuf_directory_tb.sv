// Directory testbench

module tbuf_directory_tb;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        entry_write = 1'b0;
  logic        entry_grant;
  logic [11:0] entry_index = '0;
  logic [31:0] entry = '0;
  logic        lookup_valid = 1'b0;
  logic [11:0] lookup_index = '0;
  logic [31:0] lookup_entry;
  logic        bist_mode = 1'b0;
  logic [3:0]  bist_select = '0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [10:0] bist_address = '0;
  logic        bist_data = 1'b0;
  logic        bist_expect = 1'b0;
  logic [3:0]  bist_fail;

  int          failures = 0;
  int          checks = 0;
  int          held = 0;
  int          grants = 0;
  logic [31:0] model [4096];
  logic        known [4096];
  logic [31:0] expected [$];
  logic        expected_known [$];

  always #5 clock = ~clock;

  tbuf_directory dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .entry_write  (entry_write),
    .entry_grant  (entry_grant),
    .entry_index  (entry_index),
    .entry        (entry),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_entry (lookup_entry),
    .bist_mode    (bist_mode),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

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

  initial begin
    int   index;
    logic granted;

    for (int where = 0; where < 4096; where++) known[where] = 1'b0;
    repeat (3) step();
    reset_n = 1'b1;
    step();

    // Writer and lookups at once; lookups win their macro
    $display("directory: entry writes against lookups");
    for (int cycle = 0; cycle < 30000; cycle++) begin
      if (!entry_write && ($urandom_range(0, 9) < 5)) begin
        entry_write = 1'b1;
        entry_index = 12'($urandom_range(0, 255) * 16 + $urandom_range(0, 1));
        entry       = $urandom;
      end
      lookup_valid = ($urandom_range(0, 9) < 5);
      lookup_index = 12'($urandom_range(0, 255) * 16 + $urandom_range(0, 1));
      #1;
      check(entry_grant == (entry_write && !(lookup_valid
                            && (lookup_index[11:10] == entry_index[11:10]))),
            "grant only without a lookup on the same macro");
      if (lookup_valid) begin
        expected.push_back(model[lookup_index]);
        expected_known.push_back(known[lookup_index]);
      end else begin
        expected.push_back('0);
        expected_known.push_back(1'b0);
      end
      granted = entry_grant;
      if (granted) begin
        model[entry_index] = entry;
        known[entry_index] = 1'b1;
        grants++;
      end else if (entry_write) begin
        held++;
      end
      if (expected.size() > 2) begin
        if (expected_known.pop_front()) begin
          check(lookup_entry == expected.pop_front(), "lookup entry two edges later");
        end else begin
          void'(expected.pop_front());
        end
      end
      step();
      if (granted) begin
        entry_write = 1'b0;
      end
    end
    entry_write  = 1'b0;
    lookup_valid = 1'b0;
    check(held > 1000, "held writes were exercised");

    // BIST of directory macro 2 (index 12)
    $display("directory: BIST on macro 12");
    bist_mode = 1'b1;
    step();
    step();
    bist_select  = 4'd12;
    bist_write   = 1'b1;
    bist_address = 11'd5;
    bist_data    = 1'b1;
    step();
    bist_write  = 1'b0;
    bist_read   = 1'b1;
    bist_expect = 1'b1;
    step();
    bist_read = 1'b0;
    repeat (5) step();
    check(bist_fail == 4'b0000, "good read passes");
    bist_read   = 1'b1;
    bist_expect = 1'b0;
    step();
    bist_read = 1'b0;
    repeat (5) step();
    check(bist_fail == 4'b0100, "bad read fails on macro 12 only");
    bist_mode = 1'b0;
    step();

    // Entry writes wait while BIST runs
    bist_mode   = 1'b1;
    entry_write = 1'b1;
    #1;
    check(entry_grant == 1'b0, "no grant during BIST");
    entry_write = 1'b0;
    step();
    check(bist_fail == 4'b0000, "fails cleared by the next run");
    bist_mode = 1'b0;

    $display("directory: %0d checks, %0d grants, %0d writes held", checks, grants, held);
    if (failures == 0) begin
      $display("RESULT PASS tbuf_directory_tb");
    end else begin
      $display("RESULT FAIL tbuf_directory_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
