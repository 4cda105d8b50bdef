// Tile directory

module tbuf_directory (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        entry_write,
  output logic        entry_grant,
  input  logic [11:0] entry_index,
  input  logic [31:0] entry,
  input  logic        lookup_valid,
  input  logic [11:0] lookup_index,
  output logic [31:0] lookup_entry,
  input  logic        bist_mode,
  input  logic [3:0]  bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [10:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic [3:0]  bist_fail
);

  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] read_word;
  logic [1:0]       lookup_macro;
  logic [1:0]       sampled_macro;

  // Let a lookup win its macro; the entry waits
  assign entry_grant = entry_write && !bist_mode
                       && !(lookup_valid && (lookup_index[11:10] == entry_index[11:10]));

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic        lookup_here;
    logic        write_here;
    logic [9:0]  address;
    logic        collar_enable;
    logic        collar_write;
    logic [9:0]  collar_address;
    logic [31:0] collar_data;

    assign lookup_here = lookup_valid && (lookup_index[11:10] == macro);
    assign write_here  = entry_grant && (entry_index[11:10] == macro);
    assign address     = lookup_here ? lookup_index[9:0] : entry_index[9:0];

    tbuf_sram_1024x32 u_sram (
      .clock        (clock),
      .enable       ((lookup_here || write_here) && !bist_mode),
      .write        (!lookup_here),
      .address      (address),
      .write_data   (entry),
      .read_data    (macro_data[macro]),
      .bist_mode    (bist_mode),
      .bist_enable  (collar_enable),
      .bist_write   (collar_write),
      .bist_address (collar_address),
      .bist_data    (collar_data)
    );

    // Register A_DOUT with nothing in front
    always_ff @(posedge clock) begin
      read_word[macro] <= macro_data[macro];
    end

    tbuf_bist_collar #(
      .INDEX           (10 + macro),
      .ADDRESS_BITS    (10),
      .DATA_BITS       (32),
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
      .read_data    (read_word[macro]),
      .fail         (bist_fail[macro])
    );
  end

  // Select the looked-up macro after the registers
  always_ff @(posedge clock) begin
    sampled_macro <= lookup_index[11:10];
    lookup_macro <= sampled_macro;
  end

  assign lookup_entry = read_word[lookup_macro];

endmodule
