// BIST collar testbench on a strip buffer macro

module tbuf_bist_collar_tb;

  localparam int INDEX = 9;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [9:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic        bist_mode = 1'b0;
  logic [3:0]  bist_select = '0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [10:0] bist_address = '0;
  logic        bist_data = 1'b0;
  logic        bist_expect = 1'b0;
  logic        collar_enable;
  logic        collar_write;
  logic [9:0]  collar_address;
  logic [63:0] collar_data;
  logic        fail;

  int failures = 0;
  int checks = 0;
  int enables = 0;

  always #5 clock = ~clock;

  tbuf_sram_1024x64 u_sram (
    .clock        (clock),
    .enable       (enable),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .bist_mode    (bist_mode),
    .bist_enable  (collar_enable),
    .bist_write   (collar_write),
    .bist_address (collar_address),
    .bist_data    (collar_data)
  );

  tbuf_bist_collar #(
    .INDEX        (INDEX),
    .ADDRESS_BITS (10),
    .DATA_BITS    (64)
  ) dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .bist_mode    (bist_mode),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .sram_enable  (collar_enable),
    .sram_write   (collar_write),
    .sram_address (collar_address),
    .sram_data    (collar_data),
    .read_data    (read_data),
    .fail         (fail)
  );

  // Count macro enables
  always @(posedge clock) begin
    if (collar_enable) begin
      enables++;
    end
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

  // One march access; reads expect the given bit
  task automatic access(input logic [3:0] select, input logic is_write, input int where,
                        input logic value);
    bist_select  = select;
    bist_write   = is_write;
    bist_read    = !is_write;
    bist_address = 11'(where);
    bist_data    = value;
    bist_expect  = value;
    step();
    bist_write = 1'b0;
    bist_read  = 1'b0;
  endtask

  // March C- over the whole macro
  task automatic march(input logic [3:0] select);
    for (int where = 0; where < 1024; where++) access(select, 1'b1, where, 1'b0);
    for (int where = 0; where < 1024; where++) begin
      access(select, 1'b0, where, 1'b0);
      access(select, 1'b1, where, 1'b1);
    end
    for (int where = 0; where < 1024; where++) begin
      access(select, 1'b0, where, 1'b1);
      access(select, 1'b1, where, 1'b0);
    end
    for (int where = 1023; where >= 0; where--) begin
      access(select, 1'b0, where, 1'b0);
      access(select, 1'b1, where, 1'b1);
    end
    for (int where = 1023; where >= 0; where--) begin
      access(select, 1'b0, where, 1'b1);
      access(select, 1'b1, where, 1'b0);
    end
    for (int where = 0; where < 1024; where++) access(select, 1'b0, where, 1'b0);
  endtask

  initial begin
    repeat (3) step();
    reset_n = 1'b1;

    // Fill with a functional pattern first
    $display("collar: functional fill");
    for (int where = 0; where < 1024; where++) begin
      enable     = 1'b1;
      write      = 1'b1;
      address    = 10'(where);
      write_data = {32'(where), 32'hA5A5_0000};
      step();
    end
    enable = 1'b0;
    write  = 1'b0;

    // A march of another macro must leave this one alone
    $display("collar: march of another index");
    bist_mode = 1'b1;
    step();
    step();
    march(4'(INDEX - 1));
    repeat (5) step();
    check(enables == 0, "no macro enable for another index");
    check(fail == 1'b0, "no fail for another index");

    // March this macro
    $display("collar: March C- on this macro");
    march(4'(INDEX));
    repeat (5) step();
    check(enables == 10 * 1024, "one enable per access");
    check(fail == 1'b0, "good macro passes");

    // A wrong expectation sets fail at the fourth edge
    $display("collar: compare timing");
    bist_select  = 4'(INDEX);
    bist_read    = 1'b1;
    bist_address = 11'd100;
    bist_expect  = 1'b1;
    step();
    bist_read   = 1'b0;
    bist_expect = 1'b0;
    step();
    check(fail == 1'b0, "fail low two edges after the command");
    step();
    check(fail == 1'b0, "fail low three edges after the command");
    step();
    check(fail == 1'b1, "fail set four edges after the command");
    bist_mode = 1'b0;
    repeat (3) step();
    check(fail == 1'b1, "fail holds after BIST");

    // A functional write between runs shows up as a fault in the next run
    enable     = 1'b1;
    write      = 1'b1;
    address    = 10'd200;
    write_data = 64'h1;
    step();
    enable = 1'b0;
    write  = 1'b0;
    bist_mode = 1'b1;
    step();
    check(fail == 1'b0, "fail cleared when BIST starts");
    step();
    access(4'(INDEX), 1'b0, 199, 1'b0);
    repeat (5) step();
    check(fail == 1'b0, "clean word passes");
    access(4'(INDEX), 1'b0, 200, 1'b0);
    repeat (5) step();
    check(fail == 1'b1, "a single flipped bit fails");
    bist_mode = 1'b0;
    step();

    $display("collar: %0d checks", checks);
    if (failures == 0) begin
      $display("RESULT PASS tbuf_bist_collar_tb");
    end else begin
      $display("RESULT FAIL tbuf_bist_collar_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
