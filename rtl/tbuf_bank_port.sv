// Ring bank port

module tbuf_bank_port #(
  parameter int INDEX = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic [3:0]  bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [10:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        port_enable;
  logic        port_write;
  logic [10:0] port_row;
  logic [63:0] port_data;
  logic        macro_enable;
  logic [63:0] macro_data;
  logic [63:0] read_word;
  logic        read_sampled;
  logic        read_held;
  logic        collar_enable;
  logic        collar_write;
  logic [10:0] collar_address;
  logic [63:0] collar_data;

  // Register the crossbar side
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= enable;
      port_write  <= write;
    end
  end

  always_ff @(posedge clock) begin
    port_row  <= row;
    port_data <= write_data;
  end

  // Hold A_MEN low during BIST
  assign macro_enable = port_enable && !bist_mode;

  tbuf_sram_2048x64 u_sram (
    .clock        (clock),
    .enable       (macro_enable),
    .write        (port_write),
    .address      (port_row),
    .write_data   (port_data),
    .read_data    (macro_data),
    .bist_mode    (bist_mode),
    .bist_enable  (collar_enable),
    .bist_write   (collar_write),
    .bist_address (collar_address),
    .bist_data    (collar_data)
  );

  // Flag reader reads until their data is registered
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_sampled <= 1'b0;
      read_held    <= 1'b0;
    end else begin
      read_sampled <= macro_enable && !port_write;
      read_held    <= read_sampled;
    end
  end

  // Register A_DOUT with nothing in front, then gate it
  always_ff @(posedge clock) begin
    read_word <= macro_data;
  end

  assign read_data = read_word & {64{read_held}};

  // Share the read register with the collar
  tbuf_bist_collar #(
    .INDEX           (INDEX),
    .ADDRESS_BITS    (11),
    .DATA_BITS       (64),
    .READ_REGISTERED (1'b1)
  ) u_collar (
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
    .read_data    (read_word),
    .fail         (bist_fail)
  );

endmodule
