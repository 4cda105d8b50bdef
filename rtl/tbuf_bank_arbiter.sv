// Bank arbiter

module tbuf_bank_arbiter (
  input  logic       read_valid,
  input  logic [2:0] read_bank,
  input  logic       write_valid,
  input  logic [2:0] write_bank,
  output logic       write_ready,
  output logic [7:0] bank_read_select,
  output logic [7:0] bank_write_select
);

  // Give the bank to the reader on a conflict
  assign write_ready = !(read_valid && (read_bank == write_bank));

  // Decode the selects; compare per bank so an idle side's address never reaches them
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_read_select[bank]  = read_valid && (read_bank == 3'(bank));
      bank_write_select[bank] = write_valid && write_ready && (write_bank == 3'(bank));
    end
  end

endmodule
