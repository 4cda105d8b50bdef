// Ring memory testbench: arbiter, crossbar and eight bank ports

module tbuf_crossbar_tb;

  localparam int WINDOW = 512;

  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic             read_valid = 1'b0;
  logic [13:0]      read_address = '0;
  logic [63:0]      read_data;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [13:0]      write_address = '0;
  logic [63:0]      write_data = '0;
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
  int          conflicts = 0;
  int          writes = 0;
  logic [63:0] model [WINDOW];
  logic [63:0] expected [$];

  always #5 clock = ~clock;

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

  // Map a window index onto the ring, spread over both halves
  function automatic logic [13:0] ring_address(int index);
    return 14'(index * 29 + (index % 3) * 5000);
  endfunction

  initial begin
    int   write_index;
    int   read_index;
    logic accepted;

    $display("ring memory: fill a window of %0d words", WINDOW);
    repeat (3) step();
    reset_n = 1'b1;
    step();
    for (int index = 0; index < WINDOW; index++) begin
      model[index]  = {$urandom, $urandom};
      write_valid   = 1'b1;
      write_address = ring_address(index);
      write_data    = model[index];
      step();
    end
    write_valid = 1'b0;
    repeat (3) step();

    // Reader and writer at once; the reader never waits
    $display("ring memory: reader and writer together");
    write_index = 0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      if (!write_valid && ($urandom_range(0, 9) < 7)) begin
        write_index   = $urandom_range(0, WINDOW - 1);
        write_valid   = 1'b1;
        write_address = ring_address(write_index);
        write_data    = {$urandom, $urandom};
      end
      read_valid   = ($urandom_range(0, 9) < 6);
      read_index   = (read_valid && ($urandom_range(0, 3) == 0)) ? write_index
                   : $urandom_range(0, WINDOW - 1);
      read_address = ring_address(read_index);
      #1;
      check(write_ready == !(read_valid && (read_address[2:0] == write_address[2:0])),
            "write_ready follows the bank conflict");
      expected.push_back(read_valid ? model[read_index] : 64'd0);
      if (expected.size() > 3) begin
        check(read_data == expected.pop_front(), "read data three edges after the read");
      end
      if (write_valid && !write_ready) begin
        conflicts++;
      end
      accepted = write_valid && write_ready;
      if (accepted) begin
        model[write_index] = write_data;
        writes++;
      end
      step();
      if (accepted) begin
        write_valid = 1'b0;
      end
    end

    $display("ring memory: %0d checks, %0d writes, %0d writes held by the reader", checks,
             writes, conflicts);
    check(conflicts > 100, "conflicts were exercised");
    if (failures == 0) begin
      $display("RESULT PASS tbuf_crossbar_tb");
    end else begin
      $display("RESULT FAIL tbuf_crossbar_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
