// Bank arbiter testbench

module tbuf_bank_arbiter_tb;

  logic       read_valid;
  logic [2:0] read_bank;
  logic       write_valid;
  logic [2:0] write_bank;
  logic       write_ready;
  logic [7:0] bank_read_select;
  logic [7:0] bank_write_select;

  int failures = 0;
  int checks = 0;

  tbuf_bank_arbiter dut (
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_ready       (write_ready),
    .bank_read_select  (bank_read_select),
    .bank_write_select (bank_write_select)
  );

  initial begin
    logic       conflict;
    logic [7:0] read_expected;
    logic [7:0] write_expected;

    // Try every input combination
    $display("bank arbiter: all 256 input combinations");
    for (int value = 0; value < 256; value++) begin
      {read_valid, read_bank, write_valid, write_bank} = 8'(value);
      #1;
      conflict       = read_valid && (read_bank == write_bank);
      read_expected  = read_valid ? (8'd1 << read_bank) : 8'd0;
      write_expected = (write_valid && !conflict) ? (8'd1 << write_bank) : 8'd0;
      checks++;
      if ((write_ready != !conflict) || (bank_read_select != read_expected)
          || (bank_write_select != write_expected)
          || ((bank_read_select & bank_write_select) != 8'd0)) begin
        failures++;
        $display("FAIL inputs %b: ready %b read %b write %b", value[7:0], write_ready,
                 bank_read_select, bank_write_select);
      end
    end

    $display("bank arbiter: %0d checks", checks);
    if (failures == 0) begin
      $display("RESULT PASS tbuf_bank_arbiter_tb");
    end else begin
      $display("RESULT FAIL tbuf_bank_arbiter_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
