// Bank crossbar

module tbuf_crossbar (
  input  logic [7:0]       bank_read_select,
  input  logic [7:0]       bank_write_select,
  input  logic [10:0]      read_row,
  input  logic [10:0]      write_row,
  input  logic [63:0]      write_data,
  output logic [7:0]       port_enable,
  output logic [7:0]       port_write,
  output logic [7:0][10:0] port_row,
  output logic [63:0]      port_data,
  input  logic [7:0][63:0] port_read_data,
  output logic [63:0]      read_data
);

  // Fan out to the bank ports
  assign port_enable = bank_read_select | bank_write_select;
  assign port_write  = bank_write_select;
  assign port_data   = write_data;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      port_row[bank] = bank_read_select[bank] ? read_row : write_row;
    end
  end

  // Merge the read returns; idle ports give zeros
  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      read_data = read_data | port_read_data[bank];
    end
  end

endmodule
