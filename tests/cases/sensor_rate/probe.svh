// Sensor rate probe

  // Strip timing in the tile former
  longint probe_cycle;
  longint probe_close [2];
  longint probe_choose [2];
  longint probe_first [2];
  int     probe_strip [2];
  int     probe_lines [2];
  int     probe_tiles [2];
  bit     probe_started [2];
  bit     probe_quiet;

  // Entries coded by the sensor port and dropped at the full FIFO
  longint probe_entries;
  longint probe_lost;
  longint probe_stall;
  longint probe_planes [10];

  // Count the slots of strips started and not yet complete
  longint probe_strips_started;
  longint probe_strips_done;
  int     probe_slots;

  always @(posedge dut.u_core.u_read_check.clock) begin
    if (dut.u_core.u_read_check.strip_start) probe_strips_started++;
    if (dut.u_core.u_read_check.strip_done) probe_strips_done++;
    if (probe_strips_started - probe_strips_done > probe_slots) probe_slots = int'(probe_strips_started - probe_strips_done);
  end

  always @(posedge dut.u_core.u_tile_former.clock) begin
    probe_cycle++;

    // Note the close of the strip in each buffer
    if (dut.u_core.u_strip_writer.close_strip)
      probe_close[dut.u_core.u_strip_writer.fill] = probe_cycle;

    // Note the buffer chosen and its first row read
    if (dut.u_core.u_tile_former.choose) begin
      probe_choose[dut.u_core.u_tile_former.chosen] = probe_cycle;
      probe_started[dut.u_core.u_tile_former.chosen] = 0;
      probe_strip[dut.u_core.u_tile_former.chosen] =
        int'(dut.u_core.u_tile_former.strip_number[dut.u_core.u_tile_former.chosen]);
      probe_lines[dut.u_core.u_tile_former.chosen] =
        int'(dut.u_core.u_tile_former.strip_lines[dut.u_core.u_tile_former.chosen]);
      probe_tiles[dut.u_core.u_tile_former.chosen] =
        int'(dut.u_core.u_tile_former.strip_tiles[dut.u_core.u_tile_former.chosen]);
    end
    if (dut.u_core.u_tile_former.issue && dut.u_core.u_tile_former.issue_row == 3'd0
        && dut.u_core.u_tile_former.issue_tile == 7'd0
        && !probe_started[dut.u_core.u_tile_former.current]) begin
      probe_first[dut.u_core.u_tile_former.current] = probe_cycle;
      probe_started[dut.u_core.u_tile_former.current] = 1;
    end

    // Report each strip as its buffer is freed
    for (int b = 0; b < 2; b++)
      if (dut.u_core.u_tile_former.strip_release[b] && !probe_quiet)
        $display("PROBE strip %0d buffer %0d lines %0d tiles %0d closed %0d chosen %0d first %0d free %0d close_to_free %0d cycles %0d per_tile %0.2f",
                 probe_strip[b], b, probe_lines[b], probe_tiles[b], probe_close[b], probe_choose[b], probe_first[b],
                 probe_cycle, probe_cycle - probe_close[b], probe_cycle - probe_first[b],
                 real'(probe_cycle - probe_first[b]) / real'(probe_tiles[b]));

    // Count the tiles of each plane count taken by the ring writer
    if (dut.u_core.u_ring_writer.take_header)
      probe_planes[dut.u_core.u_ring_writer.tile_planes]++;

    // Count the cycles in which the writer holds an entry at the head
    if (dut.u_core.u_strip_writer.fifo_valid && !dut.u_core.u_strip_writer.fifo_take)
      probe_stall++;
  end

  always @(posedge dut.u_core.u_pixel_fifo.write_clock) begin
    if (dut.u_core.u_pixel_fifo.fifo_write) probe_entries++;
    if (dut.u_core.u_pixel_fifo.overflow) probe_lost++;
  end

  // Drive one frame at one pixel per sen_pclk cycle
  task automatic probe_frame(int lines, int width, string pattern, int line_blank, int frame_blank);
    int value;
    frame_salt++;
    for (int line = 0; line < lines; line++) begin
      for (int col = 0; col < width; col++) begin
        sensor_cycle();
        case (pattern)
          "flat":     value = 128;
          "gradient": value = (line + col) & 255;
          "smooth":   value = m.pattern_pixel(PAT_SMOOTH, frame_salt, line, col);
          default:    value = int'(m.rand32() & 255);
        endcase
        sen_fval = 1'b1;
        sen_lval = 1'b1;
        sen_data = value[7:0];
      end
      sensor_cycle();
      sen_lval = 1'b0;
      sen_data = 8'h00;
      if (line == lines - 1) begin
        sen_fval = 1'b0;
        repeat (frame_blank - 1) sensor_cycle();
      end else begin
        repeat (line_blank - 1) sensor_cycle();
      end
    end
  endtask

  // Drive a list such as 8x1024,2x8/700. A number after a slash replaces the
  // frame blanking of that frame alone.
  task automatic probe_sequence(string frames, int count, string pattern, int line_blank, int frame_blank);
    string item;
    int lines, width, blank, split, slash, start;
    for (int pass = 0; pass < count; pass++) begin
      start = 0;
      for (int i = 0; i <= frames.len(); i++) begin
        if (i == frames.len() || frames[i] == ",") begin
          item = frames.substr(start, i - 1);
          start = i + 1;
          blank = frame_blank;
          split = -1;
          slash = item.len();
          for (int k = 0; k < item.len(); k++) begin
            if (item[k] == "x") split = k;
            if (item[k] == "/") slash = k;
          end
          if (split > 0) begin
            lines = item.substr(0, split - 1).atoi();
            width = item.substr(split + 1, slash - 1).atoi();
            if (slash < item.len()) blank = item.substr(slash + 1, item.len() - 1).atoi();
          end
          if (split <= 0 || lines < 1 || width < 1 || blank < 1) begin
            fail($sformatf("probe: cannot read frame %s", item));
            return;
          end
          probe_frame(lines, width, pattern, line_blank, blank);
        end
      end
    end
  endtask

  task automatic test_probe();
    string frames, pattern;
    int count, line_blank, frame_blank, value;
    longint sent_cycle;
    if (!$value$plusargs("seq=%s", frames)) frames = "1x1024";
    if (!$value$plusargs("count=%d", count)) count = 1;
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "noise";
    if (!$value$plusargs("line_blank=%d", line_blank)) line_blank = 1;
    if (!$value$plusargs("frame_blank=%d", frame_blank)) frame_blank = 1;
    probe_quiet = $test$plusargs("quiet");

    // Wait for the ring synchronizer, then check CONTROL
    repeat (4) @(posedge ring_clk);
    ring_expect(REG_CONTROL, 16'hffff, 16'h0001, "CONTROL before the frames");
    probe_entries = 0;
    probe_lost = 0;
    probe_stall = 0;
    for (int k = 0; k < 10; k++) probe_planes[k] = 0;
    note($sformatf("probe: %0d times %s, %s pixels, line blanking %0d, frame blanking %0d",
                   count, frames, pattern, line_blank, frame_blank));

    // Send the frames with no read requests
    probe_sequence(frames, count, pattern, line_blank, frame_blank);
    sent_cycle = probe_cycle;
    note("probe: frames sent");

    // Wait for the strip buffers and the ring writer to drain. The strip
    // writer is left out because a lost frame end leaves its last strip open.
    repeat (100) @(posedge dut.u_core.u_tile_former.clock);
    do @(posedge dut.u_core.u_tile_former.clock);
    while (!(dut.u_core.u_tile_former.idle && dut.u_core.u_strip_writer.strip_full == 2'b00
             && !dut.u_core.u_strip_writer.handover && dut.u_core.u_compressor.idle && dut.u_core.u_ring_writer.idle
             && !dut.u_core.u_pixel_fifo.fifo_valid) && probe_cycle - sent_cycle < 50000);

    // Show what is still busy after 50000 cycles
    if (probe_cycle - sent_cycle >= 50000) begin
      fail("probe: pipeline not idle 50000 cycles after the last frame");
      $display("HANG former %b writer %b compressor %b ring %b fifo_valid %b fifo_data %h",
               dut.u_core.u_tile_former.idle, dut.u_core.u_strip_writer.idle,
               dut.u_core.u_compressor.idle, dut.u_core.u_ring_writer.idle,
               dut.u_core.u_pixel_fifo.fifo_valid, dut.u_core.u_pixel_fifo.fifo_data);
      $display("HANG writer line_open %b strip_open %b taking %b fill %b strip_full %b handover %b buffer_write %b line %0d",
               dut.u_core.u_strip_writer.line_open, dut.u_core.u_strip_writer.strip_open,
               dut.u_core.u_strip_writer.taking, dut.u_core.u_strip_writer.fill,
               dut.u_core.u_strip_writer.strip_full, dut.u_core.u_strip_writer.handover,
               dut.u_core.u_strip_writer.buffer_write, dut.u_core.u_strip_writer.line);
      $display("HANG former issuing %b current %b waiting %b outstanding %0d issue_tile %0d issue_row %0d",
               dut.u_core.u_tile_former.issuing, dut.u_core.u_tile_former.current,
               dut.u_core.u_tile_former.waiting, dut.u_core.u_tile_former.outstanding,
               dut.u_core.u_tile_former.issue_tile, dut.u_core.u_tile_former.issue_row);
      $display("HANG strip_tiles %h strip_lines %h strip_line_words %h",
               dut.u_core.u_strip_writer.strip_tiles, dut.u_core.u_strip_writer.strip_lines,
               dut.u_core.u_strip_writer.strip_line_words);
    end
    note($sformatf("probe: pipeline idle %0d clk cycles after the last frame", probe_cycle - sent_cycle));
    repeat (40) @(posedge ring_clk);
    ring_read(REG_OVERFLOW, value);
    $display("RESULT period %0.2f seq %s count %0d pattern %s line_blank %0d frame_blank %0d entries %0d lost %0d OVERFLOW %0d stall %0d slots %0d",
             clk_period, frames, count, pattern, line_blank, frame_blank, probe_entries, probe_lost, value,
             probe_stall, probe_slots);
    $display("PLANES %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", probe_planes[0], probe_planes[1], probe_planes[2],
             probe_planes[3], probe_planes[4], probe_planes[5], probe_planes[6], probe_planes[7],
             probe_planes[8], probe_planes[9]);

    // Check the counted overflow pulses against OVERFLOW
    if (value != probe_lost) fail($sformatf("OVERFLOW reads %0d, the probe counted %0d", value, probe_lost));
  endtask
