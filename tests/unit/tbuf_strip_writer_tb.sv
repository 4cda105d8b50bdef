// Strip writer unit test

module tbuf_strip_writer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  class Strip;
    int number;
    int frame;
    int top;
    int lines;
    int widths[8];
  endclass

  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic             clear = 1'b0;
  logic             capture_enable = 1'b1;
  logic             drain = 1'b0;
  logic             restart = 1'b0;
  logic             fifo_valid = 1'b0;
  logic [9:0]       fifo_data = 10'd0;
  logic             fifo_take;
  logic             buffer_write;
  logic             buffer_select;
  logic [9:0]       buffer_address;
  logic [63:0]      buffer_data;
  logic [1:0]       strip_full;
  logic [1:0]       strip_release = 2'b00;
  logic [1:0][7:0]  strip_number;
  logic [1:0][3:0]  strip_lines;
  logic [1:0][63:0] strip_line_words;
  logic [1:0][7:0]  strip_tiles;
  logic             strip_start;
  logic [7:0]       strip_start_number;
  logic [7:0]       frame_first;
  logic             frame_active;
  logic             idle;

  tbuf_strip_writer dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .clear              (clear),
    .capture_enable     (capture_enable),
    .drain              (drain),
    .restart            (restart),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_take          (fifo_take),
    .buffer_write       (buffer_write),
    .buffer_select      (buffer_select),
    .buffer_address     (buffer_address),
    .buffer_data        (buffer_data),
    .strip_full         (strip_full),
    .strip_release      (strip_release),
    .strip_number       (strip_number),
    .strip_lines        (strip_lines),
    .strip_line_words   (strip_line_words),
    .strip_tiles        (strip_tiles),
    .strip_start        (strip_start),
    .strip_start_number (strip_start_number),
    .frame_first        (frame_first),
    .frame_active       (frame_active),
    .idle               (idle)
  );

  always #5.875 clock = !clock;

  int errors = 0;
  int checks = 0;

  // Test image
  function automatic logic [7:0] pixel_value(int frame, int row, int column);
    logic [31:0] x;
    x = frame * 32'h9E37 + row * 32'h85EB + column * 32'hC2B2;
    x = x ^ (x >> 13);
    x = x * 32'h5BD1E995;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Entry source, standing in for the pixel FIFO
  logic [9:0] entries[$];
  int         taken = 0;
  int         source_limit = -1;
  int         gap_percent = 5;
  bit         handshake = 1'b0;

  initial begin
    forever begin
      @(negedge clock);
      if (handshake) begin
        void'(entries.pop_front());
        taken++;
      end
      if (clear) begin
        entries.delete();
      end
      if (handshake || !fifo_valid) begin
        fifo_valid = (entries.size() > 0) && (source_limit < 0 || taken < source_limit)
                     && !clear && ($urandom_range(99) >= gap_percent);
        fifo_data  = (entries.size() > 0) ? entries[0] : 10'd0;
      end
      #1;
      handshake = fifo_valid && fifo_take;
    end
  end

  // Strip buffers
  logic [63:0] buffer_memory [2][1024];

  always @(negedge clock) begin
    if (buffer_write) begin
      if (strip_full[buffer_select]) begin
        fail($sformatf("write into full buffer %0d", buffer_select));
      end
      buffer_memory[buffer_select][buffer_address] = buffer_data;
    end
  end

  // Tile former stand-in
  Strip expected_strips[$];
  int   full_order[$];
  logic [1:0] full_last = 2'b00;
  int   release_delay_max = 40;
  bit   release_random = 1'b1;
  int   expected_handover_buffer = 0;
  int   served = 0;
  bit   serving = 1'b0;
  int   serve_buffer = 0;
  int   countdown = 0;

  task automatic check_strip(int b);
    Strip s;
    int   tiles;
    int   wrong;
    if (expected_strips.size() == 0) begin
      fail($sformatf("buffer %0d handed over with no strip expected", b));
      return;
    end
    s = expected_strips.pop_front();
    tiles = 0;
    wrong = 0;
    checks++;
    if (int'(strip_number[b]) != (s.number & 255)) begin
      fail($sformatf("strip number %0d, expected %0d", strip_number[b], s.number & 255));
    end
    if (int'(strip_lines[b]) != s.lines) begin
      fail($sformatf("strip %0d: %0d lines, expected %0d", s.number & 255, strip_lines[b], s.lines));
    end
    for (int r = 0; r < 8; r++) begin
      int width;
      int words;
      width = (r < s.lines) ? ((s.widths[r] > 1024) ? 1024 : s.widths[r]) : 0;
      words = (width + 7) / 8;
      if (words > tiles) begin
        tiles = words;
      end
      if (int'(strip_line_words[b][r*8 +: 8]) != words) begin
        fail($sformatf("strip %0d line %0d: %0d words, expected %0d", s.number & 255, r,
                       strip_line_words[b][r*8 +: 8], words));
      end
      for (int c = 0; c < words; c++) begin
        logic [63:0] word;
        for (int i = 0; i < 8; i++) begin
          word[i*8 +: 8] = (8*c + i < width) ? pixel_value(s.frame, s.top + r, 8*c + i) : 8'h00;
        end
        if (buffer_memory[b][r*128 + c] !== word) begin
          wrong++;
        end
      end
    end
    if (int'(strip_tiles[b]) != tiles) begin
      fail($sformatf("strip %0d: %0d tiles, expected %0d", s.number & 255, strip_tiles[b], tiles));
    end
    if (wrong != 0) begin
      fail($sformatf("strip %0d: %0d words differ", s.number & 255, wrong));
    end
  endtask

  always @(negedge clock) begin
    strip_release = 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (strip_full[b] && !full_last[b]) begin
        if (b != expected_handover_buffer) begin
          fail($sformatf("handover in buffer %0d, expected %0d", b, expected_handover_buffer));
        end
        expected_handover_buffer = 1 - b;
        full_order.push_back(b);
      end
    end
    full_last = strip_full;
    if (serving) begin
      if (countdown == 0) begin
        strip_release[serve_buffer] = 1'b1;
        serving = 1'b0;
      end else begin
        countdown--;
      end
    end else if (full_order.size() > 0) begin
      serve_buffer = full_order.pop_front();
      check_strip(serve_buffer);
      served++;
      countdown = release_random ? $urandom_range(release_delay_max) : release_delay_max;
      serving = 1'b1;
    end
  end

  // Strip start monitor
  int starts[$];
  bit starts_first[$];

  always @(negedge clock) begin
    if (strip_start) begin
      if (starts.size() == 0) begin
        fail($sformatf("unexpected strip start %0d", strip_start_number));
      end else begin
        int number;
        bit first;
        number = starts.pop_front();
        first = starts_first.pop_front();
        if (int'(strip_start_number) != (number & 255)) begin
          fail($sformatf("strip start %0d, expected %0d", strip_start_number, number & 255));
        end
        if (first && (frame_first != strip_start_number || !frame_active)) begin
          fail($sformatf("frame_first %0d active %0d at strip %0d", frame_first, frame_active,
                         strip_start_number));
        end
      end
    end
  end

  // Stall monitor
  int stall_cycles = 0;

  always @(negedge clock) begin
    #2;
    if (fifo_valid && !fifo_take && strip_full == 2'b11) begin
      stall_cycles++;
    end
  end

  // Frame generation
  int next_number = 0;

  function automatic void push_entry(logic [1:0] kind, logic [7:0] data);
    entries.push_back({kind, data});
  endfunction

  function automatic void push_lines(int frame, int widths[], int first_row, int last_row, bit line_ends,
                                     bit joint_end);
    for (int r = first_row; r <= last_row; r++) begin
      for (int c = 0; c < widths[r]; c++) begin
        logic [1:0] kind;
        kind = (c != 0) ? KIND_PIXEL : ((r == 0) ? KIND_FRAME : KIND_LINE);
        push_entry(kind, pixel_value(frame, r, c));
      end
      if (line_ends && !(joint_end && r == widths.size() - 1)) begin
        push_entry(KIND_END, 8'h00);
      end
    end
  endfunction

  function automatic void expect_strips(int frame, int widths[], int first_row, int last_row,
                                        bit handed);
    for (int top = first_row; top <= last_row; top += 8) begin
      Strip s;
      s = new();
      s.number = next_number;
      s.frame = frame;
      s.top = top;
      s.lines = (last_row - top + 1 < 8) ? last_row - top + 1 : 8;
      for (int r = 0; r < 8; r++) begin
        s.widths[r] = (r < s.lines) ? widths[top + r] : 0;
      end
      if (handed) begin
        expected_strips.push_back(s);
      end
      starts.push_back(next_number);
      starts_first.push_back(top == 0);
      next_number++;
    end
  endfunction

  function automatic void send_frame(int frame, int widths[], bit taken_frame, bit line_ends = 1'b1,
                                     bit joint_end = 1'b0, bit frame_end = 1'b1);
    push_lines(frame, widths, 0, widths.size() - 1, line_ends, joint_end);
    if (frame_end) begin
      push_entry(KIND_END, 8'h01);
    end
    if (taken_frame) begin
      expect_strips(frame, widths, 0, widths.size() - 1, 1'b1);
    end
  endfunction

  int widths[];

  function automatic void flat_widths(int height, int width);
    widths = new[height];
    foreach (widths[r]) begin
      widths[r] = width;
    end
  endfunction

  task automatic wait_taken(int count);
    int goal;
    goal = taken + count;
    while (taken < goal) begin
      @(negedge clock);
    end
  endtask

  task automatic wait_drained();
    while (entries.size() != 0) begin
      @(negedge clock);
    end
    repeat (4) @(negedge clock);
  endtask

  task automatic wait_idle();
    wait_drained();
    while (!(idle && !serving && full_order.size() == 0)) begin
      @(negedge clock);
    end
    repeat (2) @(negedge clock);
  endtask

  task automatic report_step(string name);
    $display("  %s: served %0d strips, errors %0d", name, served, errors);
  endtask

  initial begin
    $display("tbuf_strip_writer: unit test");
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);

    // Entries before the first frame start are dropped
    flat_widths(3, 20);
    push_lines(99, widths, 1, 2, 1'b1, 1'b0);
    push_entry(KIND_END, 8'h01);
    wait_drained();
    report_step("entries before a frame start");

    // Full-size frames
    flat_widths(1024, 1024);
    send_frame(1, widths, 1'b1);
    wait_drained();
    report_step("1024 lines of 1024 pixels");

    flat_widths(640, 1000);
    send_frame(2, widths, 1'b1, 1'b1, 1'b1);
    wait_drained();
    report_step("640 lines of 1000, joint end");

    flat_widths(1000, 640);
    send_frame(3, widths, 1'b1, 1'b0);
    wait_drained();
    report_step("1000 lines of 640, no line ends");

    // Short frame, mixed widths, a partial strip closed by the frame end
    widths = '{1030, 1, 7, 8, 9, 640, 100, 1024, 17, 2000, 3, 64, 65, 1023, 1, 2, 8, 16, 24, 100};
    send_frame(4, widths, 1'b1);
    wait_drained();
    report_step("20 lines of mixed widths");

    // Partial strip closed by the next frame start
    flat_widths(12, 64);
    send_frame(5, widths, 1'b1, 1'b1, 1'b0, 1'b0);
    flat_widths(9, 48);
    send_frame(6, widths, 1'b1);
    wait_drained();
    report_step("frame start closing a strip");

    // Capture off at the frame start drops the frame
    wait_idle();
    capture_enable = 1'b0;
    flat_widths(16, 80);
    send_frame(7, widths, 1'b0);
    wait_drained();
    send_frame(8, widths, 1'b0);
    wait_taken(1);
    capture_enable = 1'b1;
    wait_drained();
    report_step("capture off at the frame start");

    // Capture going off after the frame start keeps the frame
    send_frame(9, widths, 1'b1);
    wait_taken(100);
    capture_enable = 1'b0;
    wait_drained();
    capture_enable = 1'b1;
    report_step("capture off inside a frame");

    // Clear in the middle of a strip, with entries still queued
    wait_idle();
    flat_widths(24, 96);
    source_limit = taken + 12 * 97;
    push_lines(10, widths, 0, 23, 1'b1, 1'b0);
    push_entry(KIND_END, 8'h01);
    expect_strips(10, widths, 0, 7, 1'b1);
    expect_strips(10, widths, 8, 15, 1'b0);
    while (taken < source_limit) begin
      @(negedge clock);
    end
    repeat (8) @(negedge clock);
    clear = 1'b1;
    repeat (3) @(negedge clock);
    clear = 1'b0;
    source_limit = -1;
    flat_widths(16, 200);
    send_frame(11, widths, 1'b1);
    wait_drained();
    report_step("clear in the middle of a strip");

    // Both buffers full stalls the writer
    wait_idle();
    gap_percent = 0;
    release_random = 1'b0;
    release_delay_max = 3000;
    flat_widths(40, 128);
    send_frame(12, widths, 1'b1);
    wait_idle();
    if (stall_cycles < 1000) begin
      fail($sformatf("only %0d stall cycles with both buffers full", stall_cycles));
    end
    $display("  stall with both buffers full: %0d cycles", stall_cycles);
    release_random = 1'b1;
    release_delay_max = 40;
    gap_percent = 5;
    report_step("stall while both buffers are full");

    // Drain abandons the strip, restart begins again at strip 0 and buffer 0
    flat_widths(24, 256);
    source_limit = taken + 10 * 257;
    push_lines(13, widths, 0, 23, 1'b1, 1'b0);
    push_entry(KIND_END, 8'h01);
    expect_strips(13, widths, 0, 7, 1'b1);
    expect_strips(13, widths, 8, 15, 1'b0);
    while (taken < source_limit) begin
      @(negedge clock);
    end
    repeat (8) @(negedge clock);
    drain = 1'b1;
    source_limit = -1;
    wait_idle();
    restart = 1'b1;
    @(negedge clock);
    restart = 1'b0;
    drain = 1'b0;
    next_number = 0;
    expected_handover_buffer = 0;
    flat_widths(3, 20);
    push_lines(98, widths, 1, 2, 1'b1, 1'b0);
    flat_widths(16, 32);
    send_frame(14, widths, 1'b1);
    wait_idle();
    report_step("drain and restart");

    // Final state
    if (expected_strips.size() != 0) begin
      fail($sformatf("%0d strips never handed over", expected_strips.size()));
    end
    if (starts.size() != 0) begin
      fail($sformatf("%0d strip starts missing", starts.size()));
    end
    if (frame_active) begin
      fail("frame_active still set after the last frame end");
    end
    $display("tbuf_strip_writer: %0d strips checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
