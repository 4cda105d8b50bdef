// Bank port testbench

module tbuf_bank_port_tb;

  localparam int INDEX = 5;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [10:0] row = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic        bist_mode = 1'b0;
  logic [3:0]  bist_select = '0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [10:0] bist_address = '0;
  logic        bist_data = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_fail;

  int          failures = 0;
  int          checks = 0;
  logic [63:0] model [16];
  logic [63:0] expected [$];

  always #5 clock = ~clock;

  tbuf_bank_port #(
    .INDEX (INDEX)
  ) dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (enable),
    .write        (write),
    .row          (row),
    .write_data   (write_data),
    .read_data    (read_data),
    .bist_mode    (bist_mode),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // Advance one cycle; inputs change just after the edge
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

  // Present one BIST command for a cycle
  task automatic bist_command(input logic [3:0] select, input logic is_write,
                              input logic [10:0] address, input logic value);
    bist_select  = select;
    bist_write   = is_write;
    bist_read    = !is_write;
    bist_address = address;
    bist_data    = value;
    bist_expect  = value;
    step();
    bist_write   = 1'b0;
    bist_read    = 1'b0;
  endtask

  initial begin
    logic [63:0] value;
    int          kind;
    int          address;

    $display("bank port: reset");
    repeat (3) step();
    reset_n = 1'b1;
    step();

    // Fill rows 0 to 15
    for (int index = 0; index < 16; index++) begin
      model[index] = {$urandom, $urandom} & ~64'd1;
      enable     = 1'b1;
      write      = 1'b1;
      row        = 11'(index * 97);
      write_data = model[index];
      step();
    end
    enable = 1'b0;
    write  = 1'b0;
    repeat (3) step();

    // Random reads and writes; data must return three edges after a read
    $display("bank port: random traffic");
    for (int cycle = 0; cycle < 3000; cycle++) begin
      kind    = $urandom_range(0, 2);
      address = $urandom_range(0, 15);
      enable  = (kind != 0);
      write   = (kind == 2);
      row     = 11'(address * 97);
      value   = {$urandom, $urandom};
      write_data = value;
      if (kind == 1) begin
        expected.push_back(model[address]);
      end else begin
        expected.push_back('0);
      end
      if (kind == 2) begin
        model[address] = value;
      end
      if (expected.size() > 3) begin
        check(read_data == expected.pop_front(), "read data or its timing");
      end
      step();
    end
    enable = 1'b0;
    write  = 1'b0;
    repeat (4) step();
    check(read_data == '0, "idle read data is zero");

    // BIST: fail clears when bist_mode rises
    $display("bank port: BIST commands and compare timing");
    bist_mode = 1'b1;
    step();
    step();
    check(bist_fail == 1'b0, "fail clear at start");
    bist_command(4'(INDEX), 1'b1, 11'd7, 1'b1);
    bist_command(4'(INDEX), 1'b1, 11'd8, 1'b0);
    bist_command(4'(INDEX - 1), 1'b1, 11'd8, 1'b1);
    bist_command(4'(INDEX), 1'b0, 11'd7, 1'b1);
    bist_command(4'(INDEX), 1'b0, 11'd8, 1'b0);
    repeat (6) step();
    check(bist_fail == 1'b0, "good reads keep fail low");
    check(read_data == '0, "no functional data during BIST");

    // A read with the wrong expectation must fail at the fourth edge
    bist_select  = 4'(INDEX);
    bist_read    = 1'b1;
    bist_address = 11'd8;
    bist_expect  = 1'b1;
    step();
    bist_read   = 1'b0;
    bist_expect = 1'b0;
    step();
    check(bist_fail == 1'b0, "fail low two edges after the command");
    step();
    check(bist_fail == 1'b0, "fail low three edges after the command");
    step();
    check(bist_fail == 1'b1, "fail set four edges after the command");

    // Functional traffic is ignored during BIST
    enable     = 1'b1;
    write      = 1'b1;
    row        = 11'd7;
    write_data = '0;
    step();
    enable = 1'b0;
    write  = 1'b0;
    bist_command(4'(INDEX), 1'b0, 11'd7, 1'b1);
    repeat (5) step();
    check(bist_fail == 1'b1, "fail is sticky");

    // Leave BIST; fail holds until the next run starts
    bist_mode = 1'b0;
    repeat (3) step();
    check(bist_fail == 1'b1, "fail holds after BIST");
    enable = 1'b1;
    row    = 11'd7;
    step();
    enable = 1'b0;
    row    = 11'd8;
    step();
    step();
    check(read_data == '1, "BIST data visible after BIST");
    bist_mode = 1'b1;
    step();
    check(bist_fail == 1'b0, "fail cleared by the next BIST run");
    bist_mode = 1'b0;
    step();

    $display("bank port: %0d checks", checks);
    if (failures == 0) begin
      $display("RESULT PASS tbuf_bank_port_tb");
    end else begin
      $display("RESULT FAIL tbuf_bank_port_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
