// Tile buffer core

module tbuf_core #(
  parameter int READ_TILES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sen_pclk,
  input  logic       sen_rst_n,
  input  logic       sen_fval,
  input  logic       sen_lval,
  input  logic [7:0] sen_data,
  output logic       req_clk,
  input  logic       req_valid,
  input  logic [7:0] req_strip,
  input  logic [6:0] req_tile,
  output logic       req_ready,
  output logic       pix_clk,
  output logic       pix_valid,
  output logic       pix_error,
  output logic [7:0] pix_data,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_sdi,
  output logic       ring_sdo,
  input  logic       test_mode,
  input  logic       scan_en
);

  // Clocks and resets
  logic sen_clock;
  logic ring_clock;
  logic core_reset_n;
  logic sensor_reset_n;
  logic fifo_write_reset_n;
  logic sensor_clear;
  logic ring_reset_n;
  logic req_phase;

  tbuf_clock_reset u_clock_reset (
    .clk                (clk),
    .sen_pclk           (sen_pclk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .sen_rst_n          (sen_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .sen_clock          (sen_clock),
    .ring_clock         (ring_clock),
    .core_reset_n       (core_reset_n),
    .sensor_reset_n     (sensor_reset_n),
    .fifo_write_reset_n (fifo_write_reset_n),
    .sensor_clear       (sensor_clear),
    .ring_reset_n       (ring_reset_n),
    .req_clk            (req_clk),
    .req_phase          (req_phase)
  );

  // Sensor side
  logic       fifo_write;
  logic [9:0] fifo_entry;
  logic       fifo_valid;
  logic [9:0] fifo_data;
  logic       fifo_take;
  logic [15:0] overflow_count;

  tbuf_sensor_port u_sensor_port (
    .clock      (sen_clock),
    .reset_n    (sensor_reset_n),
    .sen_data   (sen_data),
    .sen_fval   (sen_fval),
    .sen_lval   (sen_lval),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry)
  );

  tbuf_pixel_fifo u_pixel_fifo (
    .write_clock    (sen_clock),
    .write_reset_n  (fifo_write_reset_n),
    .fifo_write     (fifo_write),
    .fifo_entry     (fifo_entry),
    .clock          (clk),
    .reset_n        (core_reset_n),
    .clear          (sensor_clear),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_take      (fifo_take),
    .overflow_count (overflow_count)
  );

  // Control from the register ring and BIST
  logic        capture_enable;
  logic        bist_start;
  logic        drain;
  logic        restart;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [13:0] bist_result;
  logic        read_idle;
  logic        write_idle;

  // Strip writer and strip buffers
  logic [1:0]       strip_full;
  logic [1:0]       strip_release;
  logic [1:0][7:0]  strip_number;
  logic [1:0][3:0]  strip_lines;
  logic [1:0][63:0] strip_line_words;
  logic [1:0][7:0]  strip_tiles;
  logic       buffer_write;
  logic       buffer_write_select;
  logic [9:0] buffer_write_address;
  logic [63:0] buffer_write_data;
  logic       strip_start;
  logic [7:0] strip_start_number;
  logic [7:0] frame_first;
  logic       frame_active;
  logic       strip_writer_idle;

  tbuf_strip_writer u_strip_writer (
    .clock                (clk),
    .reset_n              (core_reset_n),
    .clear                (sensor_clear),
    .capture_enable       (capture_enable),
    .drain                (drain),
    .restart              (restart),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_take            (fifo_take),
    .buffer_write         (buffer_write),
    .buffer_select        (buffer_write_select),
    .buffer_address       (buffer_write_address),
    .buffer_data          (buffer_write_data),
    .strip_full           (strip_full),
    .strip_release        (strip_release),
    .strip_number         (strip_number),
    .strip_lines          (strip_lines),
    .strip_line_words     (strip_line_words),
    .strip_tiles          (strip_tiles),
    .strip_start          (strip_start),
    .strip_start_number   (strip_start_number),
    .frame_first          (frame_first),
    .frame_active         (frame_active),
    .idle                 (strip_writer_idle)
  );

  logic        buffer_read;
  logic        buffer_read_select;
  logic [9:0]  buffer_read_address;
  logic [1:0][63:0] buffer_read_data;

  // BIST command bus
  logic        bist_mode;
  logic [3:0]  bist_select;
  logic        bist_write;
  logic        bist_read;
  logic [10:0] bist_address;
  logic        bist_data;
  logic        bist_expect;
  logic [13:0] bist_fail;

  // Strip buffers; each is either filled or read, never both
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_strip
    logic        write_here;
    logic        read_here;
    logic [9:0]  sram_address;
    logic        collar_enable;
    logic        collar_write;
    logic [9:0]  collar_address;
    logic [63:0] collar_data;

    assign write_here   = buffer_write && (buffer_write_select == buffer);
    assign read_here    = buffer_read && (buffer_read_select == buffer);
    assign sram_address = write_here ? buffer_write_address : buffer_read_address;

    tbuf_sram_1024x64 u_sram (
      .clock        (clk),
      .enable       (write_here || read_here),
      .write        (write_here),
      .address      (sram_address),
      .write_data   (buffer_write_data),
      .read_data    (buffer_read_data[buffer]),
      .bist_mode    (bist_mode),
      .bist_enable  (collar_enable),
      .bist_write   (collar_write),
      .bist_address (collar_address),
      .bist_data    (collar_data)
    );

    tbuf_bist_collar #(
      .INDEX         (8 + buffer),
      .ADDRESS_BITS  (10),
      .DATA_BITS     (64)
    ) u_collar (
      .clock        (clk),
      .reset_n      (core_reset_n),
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
      .read_data    (buffer_read_data[buffer]),
      .fail         (bist_fail[8 + buffer])
    );
  end

  // Tile former and compressor
  logic        row_valid;
  logic [63:0] row;
  logic [2:0]  row_index;
  logic [6:0]  row_tile;
  logic [7:0]  row_strip;
  logic [7:0]  row_tile_count;
  logic        row_tile_last;
  logic        tile_taken;
  logic        output_clears;
  logic        tile_former_idle;

  tbuf_tile_former u_tile_former (
    .clock            (clk),
    .reset_n          (core_reset_n),
    .strip_full       (strip_full),
    .strip_release    (strip_release),
    .strip_number     (strip_number),
    .strip_lines      (strip_lines),
    .strip_line_words (strip_line_words),
    .strip_tiles      (strip_tiles),
    .buffer_read      (buffer_read),
    .buffer_select    (buffer_read_select),
    .buffer_address   (buffer_read_address),
    .buffer_data      (buffer_read_data),
    .row_valid        (row_valid),
    .row              (row),
    .row_index        (row_index),
    .tile             (row_tile),
    .strip            (row_strip),
    .tile_count       (row_tile_count),
    .tile_last        (row_tile_last),
    .tile_taken       (tile_taken),
    .output_clears    (output_clears),
    .idle             (tile_former_idle)
  );

  logic        tile_valid;
  logic        tile_ready;
  logic [3:0]  tile_planes;
  logic [7:0]  tile_pixel0;
  logic [6:0]  tile_index;
  logic [7:0]  tile_strip;
  logic [7:0]  tile_count;
  logic        tile_last;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;
  logic [3:0]  queue_room;
  logic        entry_room;
  logic        compressor_idle;

  tbuf_compressor u_compressor (
    .clock        (clk),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_en),
    .row_valid      (row_valid),
    .row            (row),
    .row_index      (row_index),
    .row_tile       (row_tile),
    .row_strip      (row_strip),
    .row_tile_count (row_tile_count),
    .row_tile_last  (row_tile_last),
    .tile_taken     (tile_taken),
    .output_clears  (output_clears),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_planes  (tile_planes),
    .tile_pixel0  (tile_pixel0),
    .tile_index   (tile_index),
    .tile_strip   (tile_strip),
    .tile_count   (tile_count),
    .tile_last    (tile_last),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word         (word),
    .queue_room   (queue_room),
    .entry_room   (entry_room),
    .idle         (compressor_idle)
  );

  // Ring writer
  logic        write_valid;
  logic        write_ready;
  logic [13:0] write_address;
  logic [63:0] write_data;
  logic        entry_write;
  logic        entry_grant;
  logic [11:0] entry_index;
  logic [31:0] entry;
  logic [15:0] write_pointer;
  logic        strip_done;
  logic [4:0]  done_slot;
  logic [2:0]  done_tag;
  logic [7:0]  done_tiles;
  logic [7:0]  last_strip;
  logic        strip_valid;
  logic        ring_writer_idle;

  tbuf_ring_writer u_ring_writer (
    .clock         (clk),
    .reset_n       (core_reset_n),
    .restart       (restart),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_planes   (tile_planes),
    .tile_pixel0   (tile_pixel0),
    .tile_index    (tile_index),
    .tile_strip    (tile_strip),
    .tile_count    (tile_count),
    .tile_last     (tile_last),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word          (word),
    .queue_room    (queue_room),
    .entry_room    (entry_room),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_data    (write_data),
    .entry_write   (entry_write),
    .entry_grant   (entry_grant),
    .entry_index   (entry_index),
    .entry         (entry),
    .write_pointer (write_pointer),
    .strip_done    (strip_done),
    .done_slot     (done_slot),
    .done_tag      (done_tag),
    .done_tiles    (done_tiles),
    .last_strip    (last_strip),
    .strip_valid   (strip_valid),
    .idle          (ring_writer_idle)
  );

  assign write_idle = strip_writer_idle && tile_former_idle && compressor_idle && ring_writer_idle;

  // Request port and read check
  logic        request_valid;
  logic [7:0]  request_strip;
  logic [6:0]  request_tile;
  logic [2:0]  free_slots;
  logic        lookup_valid;
  logic [11:0] lookup_index;
  logic [31:0] lookup_entry;
  logic        check_valid;
  logic        check_accept;
  logic [15:0] check_start;
  logic [3:0]  check_planes;
  logic [7:0]  check_pixel0;

  tbuf_request_port u_request_port (
    .clock         (clk),
    .reset_n       (core_reset_n),
    .req_phase     (req_phase),
    .req_valid     (req_valid),
    .req_strip     (req_strip),
    .req_tile      (req_tile),
    .req_ready     (req_ready),
    .free_slots    (free_slots),
    .drain         (drain),
    .request_valid (request_valid),
    .request_strip (request_strip),
    .request_tile  (request_tile)
  );

  tbuf_read_check u_read_check (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .restart            (restart),
    .request_valid      (request_valid),
    .request_strip      (request_strip),
    .request_tile       (request_tile),
    .strip_start        (strip_start),
    .strip_start_number (strip_start_number),
    .strip_done         (strip_done),
    .done_slot          (done_slot),
    .done_tag           (done_tag),
    .done_tiles         (done_tiles),
    .write_pointer      (write_pointer),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_entry       (lookup_entry),
    .check_valid        (check_valid),
    .check_accept       (check_accept),
    .check_start        (check_start),
    .check_planes       (check_planes),
    .check_pixel0       (check_pixel0)
  );

  // Directory
  tbuf_directory u_directory (
    .clock        (clk),
    .reset_n      (core_reset_n),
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
    .bist_fail    (bist_fail[13:10])
  );

  // Read fetch, bank arbiter, crossbar and banks
  logic        read_valid;
  logic [13:0] read_address;
  logic [63:0] read_data;
  logic        head_valid;
  logic        head_error;
  logic [3:0]  head_planes;
  logic [7:0]  head_pixel0;
  logic [7:0][63:0] head_words;
  logic        head_release;
  logic        fetch_idle;

  tbuf_read_fetch #(
    .READ_TILES (READ_TILES)
  ) u_read_fetch (
    .clock         (clk),
    .reset_n       (core_reset_n),
    .scan_enable   (scan_en),
    .request_valid (request_valid),
    .free_slots    (free_slots),
    .check_valid   (check_valid),
    .check_accept  (check_accept),
    .check_start   (check_start),
    .check_planes  (check_planes),
    .check_pixel0  (check_pixel0),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .head_valid    (head_valid),
    .head_error    (head_error),
    .head_planes   (head_planes),
    .head_pixel0   (head_pixel0),
    .head_words    (head_words),
    .head_release  (head_release),
    .idle          (fetch_idle)
  );

  logic [7:0] bank_read_select;
  logic [7:0] bank_write_select;

  tbuf_bank_arbiter u_bank_arbiter (
    .read_valid        (read_valid),
    .read_bank         (read_address[2:0]),
    .write_valid       (write_valid),
    .write_bank        (write_address[2:0]),
    .write_ready       (write_ready),
    .bank_read_select  (bank_read_select),
    .bank_write_select (bank_write_select)
  );

  logic [7:0]        port_enable;
  logic [7:0]        port_write;
  logic [7:0][10:0]  port_row;
  logic [63:0]       port_data;
  logic [7:0][63:0]  port_read_data;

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
      .clock        (clk),
      .reset_n      (core_reset_n),
      .enable       (port_enable[bank]),
      .write        (port_write[bank]),
      .row          (port_row[bank]),
      .write_data   (port_data),
      .read_data    (port_read_data[bank]),
      .bist_mode    (bist_mode),
      .bist_select  (bist_select),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_expect  (bist_expect),
      .bist_fail    (bist_fail[bank])
    );
  end

  // Decompressor and pixel output
  logic       beat_valid;
  logic       beat_error;
  logic [7:0] beat_pixel;
  logic       decompressor_idle;
  logic [7:0] scan_out;

  tbuf_decompressor u_decompressor (
    .clock        (clk),
    .reset_n      (core_reset_n),
    .head_valid   (head_valid),
    .head_error   (head_error),
    .head_planes  (head_planes),
    .head_pixel0  (head_pixel0),
    .head_words   (head_words),
    .head_release (head_release),
    .beat_valid   (beat_valid),
    .beat_error   (beat_error),
    .beat_pixel   (beat_pixel),
    .idle         (decompressor_idle)
  );

  assign read_idle = fetch_idle && decompressor_idle;

  // Scan chain ends; stitching replaces these ties
  assign scan_out = 8'b0;

  tbuf_pixel_out u_pixel_out (
    .clock      (clk),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_error (beat_error),
    .beat_pixel (beat_pixel),
    .scan_out   (scan_out),
    .pix_clk    (pix_clk),
    .pix_valid  (pix_valid),
    .pix_error  (pix_error),
    .pix_data   (pix_data)
  );

  // Register ring
  tbuf_reg_ring u_reg_ring (
    .ring_clock     (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .ring_sdi       (ring_sdi),
    .ring_sdo       (ring_sdo),
    .clock          (clk),
    .reset_n        (core_reset_n),
    .capture_enable (capture_enable),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_result    (bist_result),
    .frame_active   (frame_active),
    .strip_valid    (strip_valid),
    .last_strip     (last_strip),
    .frame_first    (frame_first),
    .overflow_count (overflow_count)
  );

  // Memory BIST
  tbuf_mbist u_mbist (
    .clock        (clk),
    .reset_n      (core_reset_n),
    .bist_start   (bist_start),
    .read_idle    (read_idle),
    .write_idle   (write_idle),
    .drain        (drain),
    .restart      (restart),
    .bist_mode    (bist_mode),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_result  (bist_result)
  );

endmodule
