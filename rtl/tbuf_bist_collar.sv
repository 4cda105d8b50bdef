// Macro BIST collar

module tbuf_bist_collar #(
  parameter int INDEX           = 0,
  parameter int ADDRESS_BITS    = 11,
  parameter int DATA_BITS       = 64,
  parameter bit READ_REGISTERED = 1'b0
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    bist_mode,
  input  logic [3:0]              bist_select,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [10:0]             bist_address,
  input  logic                    bist_data,
  input  logic                    bist_expect,
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [ADDRESS_BITS-1:0] sram_address,
  output logic [DATA_BITS-1:0]    sram_data,
  input  logic [DATA_BITS-1:0]    read_data,
  output logic                    fail
);

  logic                 selected;
  logic                 data_bit;
  logic [2:0]           read_stage;
  logic [2:0]           expect_stage;
  logic [DATA_BITS-1:0] data_word;
  logic                 mode_seen;

  // Register the commands for this macro
  assign selected = (bist_select == 4'(INDEX)) && (bist_write || bist_read);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= selected;
    end
  end

  always_ff @(posedge clock) begin
    sram_write   <= bist_write;
    sram_address <= bist_address[ADDRESS_BITS-1:0];
    data_bit     <= bist_data;
  end

  assign sram_data = {DATA_BITS{data_bit}};

  // Follow each read to its data. A read that the controller presents in
  // cycle c is registered here at edge c+1 and read by the macro at c+2.
  // Its data is registered at c+3, by this collar or, with READ_REGISTERED,
  // by the unit, and the compare reaches fail at c+4. The controller can
  // rely on fail four cycles after its last command.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], selected && !bist_write};
    end
  end

  always_ff @(posedge clock) begin
    expect_stage <= {expect_stage[1:0], bist_expect};
  end

  if (READ_REGISTERED) begin : g_unit_register
    assign data_word = read_data;
  end else begin : g_own_register
    always_ff @(posedge clock) begin
      data_word <= read_data;
    end
  end

  // Keep a sticky fail, cleared at the start of every BIST run
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode_seen <= 1'b0;
      fail      <= 1'b0;
    end else begin
      mode_seen <= bist_mode;
      if (bist_mode && !mode_seen) begin
        fail <= 1'b0;
      end else if (read_stage[2] && (data_word != {DATA_BITS{expect_stage[2]}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
