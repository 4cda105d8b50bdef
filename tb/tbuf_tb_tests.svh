// Test sequences

  // Waiting

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic wait_open(int number);
    while (m.find_record(number) < 0) @(negedge clk);
  endtask

  task automatic wait_closed(int number);
    int r;
    r = m.find_record(number);
    while (r < 0 || m.rec_state[r] == ST_FILLING) begin
      @(negedge clk);
      r = m.find_record(number);
    end
  endtask

  task automatic wait_done(int number);
    int r;
    wait_closed(number);
    r = m.find_record(number);
    wait_until(m.rec_done_max[r] + 100.0);
  endtask

  task automatic wait_lines(int number, int lines);
    int r;
    wait_open(number);
    r = m.find_record(number);
    while (m.rec_state[r] == ST_FILLING && m.rec_lines[r] < lines) @(negedge clk);
  endtask

  function automatic void require(int category, int count, string what);
    if (cat_on_target[category] < count)
      fail($sformatf("only %0d of %0d requests for %s met their intended outcome", cat_on_target[category], count, what));
  endfunction

  // Hold the request stream back until every answer is in, so that the next
  // request goes in at the next req_clk edges
  task automatic quiet_stream();
    stream_pause = 1;
    wait_answers();
  endtask

  // Request a tile of a strip half way from its close to its earliest completion
  task automatic request_compressing(int number, int tile);
    int r;
    wait_closed(number);
    r = m.find_record(number);
    wait_until((m.rec_close[r] + m.rec_done_min[r]) / 2.0);
    issue(number, tile, CAT_COMPRESSING, REJECT);
  endtask

  // Check the last completed strip number in STRIPS against what the model allows
  task automatic check_strips(int first, string what);
    int value, low, high;
    realtime start;
    start = $realtime;
    low = -1;
    for (int i = 0; i < m.rec_count; i++)
      if (m.rec_epoch[i] == m.epoch && m.rec_state[i] == ST_CLOSED && m.rec_done_max[i] <= start) low = m.rec_number[i];
    ring_read(REG_STRIPS, value);
    high = -1;
    for (int i = 0; i < m.rec_count; i++)
      if (m.rec_epoch[i] == m.epoch && (m.rec_state[i] == ST_CLOSED || m.rec_state[i] == ST_MAYBE)) high = m.rec_number[i];
    if (value < 0) return;
    if (first >= 0 && (value >> 8) != first)
      fail($sformatf("%s: STRIPS first strip of frame is %0d, expected %0d", what, value >> 8, first));
    if (low >= 0 && ((value & 255) < low || (value & 255) > high))
      fail($sformatf("%s: STRIPS last completed strip is %0d, expected %0d to %0d", what, value & 255, low, high));
  endtask

  // Request streams

  function automatic bit pick_evict(output int strip, output int tile, output int category, output int intended);
    int low, high, lo_target, hi_target, choice, n;
    int cand_r [64];
    int cand_t [64];
    m.pointer_bounds($realtime, low, high);
    choice = m.rand_below(10);
    if (choice < 5 && low > GUARD) begin
      lo_target = low - GUARD - 48;
      hi_target = high - GUARD + 48;
      category = CAT_NEAR;
      intended = EITHER;
    end else if (choice < 7 && low - GUARD > 600) begin
      lo_target = -1000000;
      hi_target = low - GUARD - 512;
      category = CAT_FAR;
      intended = REJECT;
    end else begin
      category = CAT_INSIDE;
      intended = ACCEPT;
      return m.pick_readable(strip, tile, 1024);
    end
    n = 0;
    for (int r = 0; r < m.rec_count && n < 64; r++) begin
      if (m.rec_epoch[r] != m.epoch || m.rec_state[r] != ST_CLOSED || $realtime < m.rec_done_max[r] + 200.0) continue;
      for (int t = 0; t < m.rec_tiles[r] && n < 64; t++)
        if (m.rec_start[r][t] >= lo_target && m.rec_start[r][t] <= hi_target) begin
          cand_r[n] = r;
          cand_t[n] = t;
          n++;
        end
    end
    if (n == 0) return 0;
    choice = m.rand_below(n);
    strip = m.rec_number[cand_r[choice]];
    tile = cand_t[choice];
    return 1;
  endfunction

  task automatic stream_loop();
    int strip, tile, category, intended;
    forever begin
      @(negedge clk);
      if (stream_mode == STREAM_OFF || stream_pause || core_in_reset || bist_active || issue_q.size() >= 2) continue;
      if (stream_mode == STREAM_READY) begin
        if (m.pick_readable(strip, tile, 2048)) issue(strip, tile, CAT_RANDOM, ACCEPT);
        else repeat (16) @(negedge clk);
      end else begin
        if (pick_evict(strip, tile, category, intended)) issue(strip, tile, category, intended);
        else repeat (16) @(negedge clk);
      end
    end
  endtask

  // Resets

  task automatic power_on_reset();
    longint start;
    rst_n = 1'b0;
    sen_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    #700;
    xcheck_core = 1;
    xcheck_ring = 1;
    if (test_name == "reset_traffic") check_test_mode();
    #800;
    @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b1;
    sen_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    core_in_reset = 0;
    start = cycle;
    while (req_ready !== 1'b1 && cycle - start < 20) @(negedge clk);
    if (req_ready !== 1'b1) fail("req_ready not high 20 cycles after reset");
  endtask

  // Sample pix_clk a quarter period after every clk edge, with test_mode high
  // and then low again
  task automatic check_test_mode();
    int high_seen, low_seen;
    high_seen = 0;
    low_seen = 0;
    repeat (8) begin
      @(clk);
      #(clk_period / 4.0);
      if (pix_clk === 1'b1) high_seen++;
      if (pix_clk === 1'b0) low_seen++;
    end
    if (high_seen != 4 || low_seen != 4)
      fail($sformatf("pix_clk does not follow clk before test mode (%0d high, %0d low of 8)", high_seen, low_seen));

    test_mode = 1'b1;
    repeat (4) @(clk);
    high_seen = 0;
    repeat (24) begin
      @(clk);
      #(clk_period / 4.0);
      if (pix_clk !== 1'b0) high_seen++;
    end
    if (high_seen > 0) fail($sformatf("pix_clk not held low with test_mode high (%0d of 24 samples)", high_seen));
    else note("pix_clk held low with test_mode high");
    test_mode = 1'b0;

    repeat (4) @(clk);
    high_seen = 0;
    low_seen = 0;
    repeat (8) begin
      @(clk);
      #(clk_period / 4.0);
      if (pix_clk === 1'b1) high_seen++;
      if (pix_clk === 1'b0) low_seen++;
    end
    if (high_seen != 4 || low_seen != 4)
      fail($sformatf("pix_clk does not follow clk after test mode (%0d high, %0d low of 8)", high_seen, low_seen));
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    m.new_epoch();
    frame_taken = 0;
    answer_q.delete();
    beat = 0;
    beat_bad = 0;
    bist_state = 0;
    bist_active = 0;
  endtask

  task automatic core_reset_end();
    longint start;
    rst_n = 1'b1;
    core_in_reset = 0;
    start = cycle;
    while (req_ready !== 1'b1 && cycle - start < 12) @(negedge clk);
    if (req_ready !== 1'b1) fail("req_ready not high 12 cycles after rst_n ends");
    else note($sformatf("req_ready high %0d cycles after rst_n ends", cycle - start));
  endtask

  task automatic sensor_reset_begin();
    sen_rst_n = 1'b0;
    sensor_abort = 1;
    m.abandon_filling();
    frame_taken = 0;
  endtask

  task automatic sensor_reset_end();
    sensor_cycle();
    sen_rst_n = 1'b1;
    sensor_abort = 0;
  endtask

  // Give a stopped pclk exactly one rising edge and stop it again
  task automatic pclk_step();
    pclk_hold = 0;
    @(posedge sen_pclk);
    #2;
    pclk_hold = 1;
  endtask

  // Pulse ring_rst_n, then give its synchronizer time to release the node,
  // since a start bit before that is ignored
  task automatic ring_reset_pulse(realtime length);
    @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b0;
    #(length);
    @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Ending a run

  task automatic end_run();
    stream_mode = STREAM_OFF;
    wait_answers();
    $display("SUMMARY answers: %0d with pixels, %0d rejected; %0d request edges, %0d with req_ready",
             answers_pixels, answers_errors, req_edges, ready_edges);
    for (int i = 0; i < NCAT; i++)
      if (cat_accepted[i] + cat_rejected[i] > 0)
        $display("SUMMARY category %0d: %0d on target, %0d with pixels, %0d rejected",
                 i, cat_on_target[i], cat_accepted[i], cat_rejected[i]);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("ERRORS %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Workload at full rate both ways

  task automatic test_workload();
    int value, rate;
    frame(24, 1024, PAT_NOISE, 0, 0, 3 * 1032);
    frame(24, 1024, PAT_NOISE, 0, 0, 3 * 1032);

    // Read out completed strips as fast as the chip takes requests
    wait_done(0);
    stream_mode = STREAM_READY;
    rate_armed = 1;
    while (frames_finished < 2) @(negedge clk);
    rate_stop = 1;
    stream_mode = STREAM_OFF;
    wait_answers();

    rate = (rate_last > rate_first) ? int'(rate_beats * 100 / (rate_last - rate_first + 1)) : 0;
    $display("FIGURE readout_rate_pct %0d", rate);
    $display("FIGURE power_start_ns %0d", $rtoi(power_start));
    $display("FIGURE power_end_ns %0d", $rtoi(power_end));
    note($sformatf("readout window %0d cycles, %0d beats", rate_last - rate_first + 1, rate_beats));

    ring_read(REG_OVERFLOW, value);
    $display("FIGURE sensor_overflows %0d", value);
    if (value != 0) fail($sformatf("sensor FIFO overflowed %0d times at full rate", value));

    wait_done(5);
    check_strips(3, "after the workload");
    ring_expect(REG_STATUS, 16'h0037, 16'h0021, "STATUS after the workload");
    ring_expect(REG_ID, 16'hffff, 16'h5442, "ID");
  endtask

  // Latency, one request at a time

  task automatic test_latency();
    frame(16, 128, PAT_MIX);
    wait_done(1);

    // Keep the writer busy meanwhile
    frame(16, 512, PAT_NOISE);
    for (int i = 0; i < 24; i++) begin
      issue(i % 2, (i * 5) % 16, CAT_LATENCY, ACCEPT);
      wait_answers();
      repeat (m.rand_below(7)) @(negedge clk);
    end
    $display("FIGURE read_latency_cycles %0d", worst_latency);
    require(CAT_LATENCY, 24, "latency");
    if (worst_latency > 20) fail($sformatf("read latency %0d cycles, limit 20", worst_latency));
    if (worst_latency != 15 || best_latency != 15)
      note($sformatf("read latency %0d to %0d cycles, the specification gives 15", best_latency, worst_latency));
  endtask

  // Readable strips

  task automatic test_strips();
    int r, first, number;
    frame(320, 24, PAT_MIX, 0, 0, 96);
    frame(320, 24, PAT_MIX, 0, 0, 96);
    frame(20, 24, PAT_MIX);
    wait_done(0);
    stream_mode = STREAM_READY;

    // Request the strip being filled, then the one being compressed. A strip
    // of three tiles is compressed within a few dozen cycles, so hold the
    // stream back meanwhile.
    wait_open(11);
    quiet_stream();
    wait_lines(12, 2);
    issue(12, 0, CAT_FILLING, REJECT);
    request_compressing(12, 1);
    wait_answers();
    stream_pause = 0;

    // Go on into the second frame, numbered from 40
    wait_open(44);
    quiet_stream();
    wait_open(45);
    r = m.find_record(45);
    wait_until(m.rec_sure_start[r]);
    issue(45, 0, CAT_FILLING, REJECT);
    issue(30, 1, CAT_PREV_FRAME, ACCEPT);
    issue(39, 2, CAT_PREV_FRAME, ACCEPT);
    issue(40, 0, CAT_RANDOM, ACCEPT);
    issue(13, 0, CAT_OLD, REJECT);
    issue(5, 2, CAT_OLD, REJECT);
    issue(163, 0, CAT_WRONG_TAG, REJECT);
    issue(99, 1, CAT_WRONG_TAG, REJECT);
    issue(35, 3, CAT_BEYOND, REJECT);
    issue(35, 127, CAT_BEYOND, REJECT);
    issue(35, 2, CAT_LAST_TILE, ACCEPT);

    // Request the next strip to close while it is compressed
    wait_answers();
    number = m.next_number;
    r = m.rec_count - 1;
    if (m.rec_state[r] == ST_FILLING) number = m.rec_number[r];
    request_compressing(number, 2);
    wait_answers();
    stream_pause = 0;
    check_strips(40, "in the second frame");
    ring_expect(REG_STATUS, 16'h0031, 16'h0031, "STATUS in a frame");

    // Request old strips late in the second frame
    wait_open(77);
    r = m.find_record(77);
    wait_until(m.rec_sure_start[r]);
    issue(45, 1, CAT_OLD, REJECT);
    issue(47, 1, CAT_RANDOM, ACCEPT);
    issue(13, 2, CAT_OLD, REJECT);
    issue(109, 0, CAT_WRONG_TAG, REJECT);

    // Read the partial strip that ends the third frame
    wait_done(82);
    for (int t = 0; t < 3; t++) issue(82, t, CAT_LAST_TILE, ACCEPT);
    issue(82, 3, CAT_BEYOND, REJECT);
    issue(79, 0, CAT_PREV_FRAME, ACCEPT);
    issue(80, 1, CAT_RANDOM, ACCEPT);
    issue(18, 0, CAT_OLD, REJECT);
    stream_mode = STREAM_OFF;
    wait_answers();
    check_strips(80, "after the third frame");
    ring_expect(REG_STATUS, 16'h0031, 16'h0021, "STATUS between frames");

    // Stop pclk before the chip can take a frame end, so that its strip stays
    // the one being filled until one more rising edge
    wait_frames();
    first = m.next_number;
    frame(4, 64, PAT_MIX, 0, F_HALT);
    wait_frames();
    if (halted_rec < 0) fail("the frame before the pclk stop was not recorded");
    #8000.0;
    ring_expect(REG_STATUS, 16'h0010, 16'h0010, "STATUS with pclk stopped before the frame end");
    check_strips(first, "with pclk stopped before the frame end");
    issue(first, 0, CAT_FILLING, REJECT);
    issue(first, 7, CAT_FILLING, REJECT);
    wait_answers();
    pclk_step();
    note("one more pclk edge after the frame end");
    if (halted_rec >= 0) m.close_record(halted_rec, $realtime, 1'b0);
    halted_rec = -1;
    wait_done(first);
    for (int t = 0; t < 8; t++) issue(first, t, CAT_SWEEP, ACCEPT);
    wait_answers();
    check_strips(first, "after the frame end was clocked in");
    ring_expect(REG_STATUS, 16'h0030, 16'h0020, "STATUS after the frame end was clocked in");
    pclk_hold = 0;

    require(CAT_FILLING, 4, "the strip being filled");
    require(CAT_COMPRESSING, 2, "the strip being compressed");
    require(CAT_PREV_FRAME, 3, "strips of the previous frame");
    require(CAT_SWEEP, 8, "the strip closed by the last pclk edge");
    require(CAT_OLD, 5, "strips older than 30");
    require(CAT_WRONG_TAG, 3, "the right slot with the wrong tag");
    require(CAT_BEYOND, 3, "tiles beyond the strip");
    require(CAT_LAST_TILE, 4, "last tiles");
  endtask

  // Tile kinds

  task automatic test_tiles();
    int r;
    frame(8, 1024, PAT_MIX);
    frame(20, 256, PAT_MIX);
    frame(8, 256, PAT_SMOOTH);
    if (m.file_count == 0) fail("no tiles read from tests/cases/bench_tiles.hex");
    frame(8, 8 * m.imax(m.file_count, 1), PAT_FILE);

    // Request a strip still being compressed, early and shortly before its earliest completion
    wait_closed(0);
    r = m.find_record(0);
    wait_until(m.rec_close[r] + (m.rec_done_min[r] - m.rec_close[r]) / 4.0);
    issue(0, 0, CAT_COMPRESSING, REJECT);
    issue(0, 5, CAT_COMPRESSING, REJECT);
    wait_until(m.rec_done_min[r] - 40 * clk_period);
    issue(0, 0, CAT_COMPRESSING, REJECT);
    issue(0, 100, CAT_COMPRESSING, REJECT);

    // Read every tile of every strip
    for (int n = 0; n < 6; n++) begin
      wait_done(n);
      r = m.find_record(n);
      for (int t = 0; t < m.rec_tiles[r]; t++) issue(n, t, CAT_SWEEP, ACCEPT);
      if (m.rec_tiles[r] < 128) issue(n, m.rec_tiles[r], CAT_BEYOND, REJECT);
    end
    wait_answers(40000);

    $display("SUMMARY plane counts k=0..9: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             m.plane_hits[0], m.plane_hits[1], m.plane_hits[2], m.plane_hits[3], m.plane_hits[4],
             m.plane_hits[5], m.plane_hits[6], m.plane_hits[7], m.plane_hits[8], m.plane_hits[9]);
    $display("SUMMARY predictor branches: %0d %0d %0d %0d %0d %0d %0d",
             m.branch_hits[0], m.branch_hits[1], m.branch_hits[2], m.branch_hits[3], m.branch_hits[4],
             m.branch_hits[5], m.branch_hits[6]);
    $display("SUMMARY clamps at 0 by branch: %0d %0d %0d %0d %0d %0d %0d",
             m.clamp_low[0], m.clamp_low[1], m.clamp_low[2], m.clamp_low[3], m.clamp_low[4],
             m.clamp_low[5], m.clamp_low[6]);
    $display("SUMMARY clamps at 255 by branch: %0d %0d %0d %0d %0d %0d %0d",
             m.clamp_high[0], m.clamp_high[1], m.clamp_high[2], m.clamp_high[3], m.clamp_high[4],
             m.clamp_high[5], m.clamp_high[6]);
    r = m.find_record(3);
    if (m.rec_lines[r] != 4) fail($sformatf("the last strip of a 20-line frame has %0d lines in the model", m.rec_lines[r]));
    require(CAT_SWEEP, 128 + 3 * 32 + 32 + m.file_count, "the tile sweep");
    require(CAT_BEYOND, 4, "tiles beyond the strip");
    require(CAT_COMPRESSING, 4, "a strip being compressed");
    if (m.plane_hits[0] < 5) fail("too few flat tiles in the stimulus");
    if (m.plane_hits[9] < 1) fail("no raw tile in the stimulus");
    for (int b = 0; b < 7; b++)
      if (m.branch_hits[b] == 0) fail($sformatf("predictor branch %0d never taken by the stimulus", b));

    // Only the blends can leave 0 to 255
    for (int b = 2; b < 7; b++) begin
      if (m.clamp_low[b] == 0) fail($sformatf("predictor branch %0d never clamped at 0 in a predicted tile", b));
      if (m.clamp_high[b] == 0) fail($sformatf("predictor branch %0d never clamped at 255 in a predicted tile", b));
    end
  endtask

  // Narrow and ragged lines

  task automatic test_narrow();
    int r, tiles, w;
    frame(16, 640, PAT_MIX);
    frame(12, 637, PAT_MIX, 1);
    frame(8, 0, PAT_MIX, 2);

    // Read the edges of 640-pixel strips
    for (int s = 0; s < 2; s++) begin
      wait_done(s);
      issue(s, 79, CAT_LAST_TILE, ACCEPT);
      issue(s, 80, CAT_BEYOND, REJECT);
      issue(s, 127, CAT_BEYOND, REJECT);
      for (int i = 0; i < 4; i++) issue(s, m.rand_below(80), CAT_SWEEP, ACCEPT);
    end

    // Read the line ends of ragged strips
    for (int s = 2; s < 5; s++) begin
      wait_done(s);
      r = m.find_record(s);
      tiles = m.rec_tiles[r];
      issue(s, tiles - 1, CAT_LAST_TILE, ACCEPT);
      if (tiles < 128) issue(s, tiles, CAT_BEYOND, REJECT);
      issue(s, 0, CAT_SWEEP, ACCEPT);
      for (int l = 0; l < m.rec_lines[r]; l++) begin
        w = m.rec_width[r][l];
        issue(s, (w - 1) / 8, CAT_SWEEP, ACCEPT);
        if ((w + 7) / 8 < tiles) issue(s, (w + 7) / 8, CAT_SWEEP, ACCEPT);
      end
    end
    wait_answers();

    r = m.find_record(4);
    if (m.rec_tiles[r] != 128) fail($sformatf("a 1027-pixel line gives %0d tiles in the model", m.rec_tiles[r]));
    r = m.find_record(0);
    if (m.rec_tiles[r] != 80) fail($sformatf("a 640-pixel line gives %0d tiles in the model", m.rec_tiles[r]));
    require(CAT_LAST_TILE, 5, "last tiles");
    require(CAT_BEYOND, 6, "tiles beyond the width");
    require(CAT_SWEEP, 20, "tiles at line ends");
  endtask

  // Full sensor rate with minimal blanking

  int overflow_seen;
  int tiles_read;

  // Read OVERFLOW after a group of frames and fail on any new count
  task automatic check_overflow(string what);
    int value;
    ring_read(REG_OVERFLOW, value);
    if (value < 0) return;
    note($sformatf("%s: OVERFLOW reads %0d", what, value));
    if (value != overflow_seen)
      fail($sformatf("%s: the sensor FIFO overflowed %0d times", what, value - overflow_seen));
    overflow_seen = value;
  endtask

  // Read every tile of strips first to last, all of which the ring must hold
  task automatic read_strips(int first, int last, string what);
    int r, tiles;
    tiles = 0;
    for (int n = first; n <= last; n++) begin
      wait_done(n % 256);
      r = m.find_record(n % 256);
      for (int t = 0; t < m.rec_tiles[r]; t++) begin
        if (m.expected_outcome(n % 256, t, $realtime) != ACCEPT)
          fail($sformatf("%s: strip %0d tile %0d is not readable in the model", what, n % 256, t));
        issue(n % 256, t, CAT_SWEEP, ACCEPT);
        tiles++;
      end
    end
    wait_answers(tiles * 70 + 4000);
    tiles_read += tiles;
    note($sformatf("%s: read %0d tiles of strips %0d to %0d", what, tiles, first % 256, last % 256));
  endtask

  // Check the frames sent from strip first on and read all their strips
  task automatic rate_check(int first, string what);
    int count;
    wait_frames();
    count = (m.next_number - first + 256) % 256;
    if (count == 0) begin
      fail($sformatf("%s: no strip recorded", what));
      return;
    end
    wait_done((first + count - 1) % 256);
    check_overflow(what);
    read_strips(first, first + count - 1, what);
  endtask

  // Send frames of one shape back to back
  task automatic rate_frames(int count, int lines, int width, string what);
    int first;
    first = m.next_number;
    for (int i = 0; i < count; i++) frame(lines, width, PAT_NOISE, 0, F_IMMEDIATE, 0);
    rate_check(first, what);
  endtask

  task automatic test_rate();
    int widths [5] = '{1, 5, 9, 17, 25};
    int first;
    overflow_seen = 0;
    tiles_read = 0;

    // Wait for the ring synchronizer, which ignores an earlier start bit
    repeat (4) @(posedge ring_clk);
    ring_expect(REG_CONTROL, 16'hffff, 16'h0001, "CONTROL before the frames");
    ring_expect(REG_STATUS, 16'h000f, 16'h0001, "STATUS before the frames");

    // Send each frame at the sensor's pace. fval and lval rise together,
    // lval is low for one cycle between lines and fval for one between frames.
    strip_hold = 0;

    // Frames that end in a partial strip
    sensor_blank = 1;
    rate_frames(6, 12, 1024, "six 12-line frames of 1024 pixels");

    // Lines narrower than a tile or not a multiple of eight pixels
    foreach (widths[i])
      rate_frames(6, 16, widths[i], $sformatf("six 16-line frames of %0d pixels", widths[i]));

    // Follow a tall frame with line blanking, whose partial strip meets the next frame
    sensor_blank = 16;
    first = m.next_number;
    frame(100, 1024, PAT_NOISE, 0, F_IMMEDIATE, 0);
    frame(8, 1024, PAT_NOISE, 0, F_IMMEDIATE, 0);
    rate_check(first, "a 100-line and an 8-line frame of 1024 pixels, 16 cycles of line blanking");
    check_strips(-1, "after the frames");

    // Send one-line frames, whose raw tiles each cost the ring writer a
    // header, eight words and a directory entry
    sensor_blank = 1;
    rate_frames(12, 1, 1024, "twelve 1-line frames of 1024 pixels");
    check_strips(-1, "after the one-line frames");

    require(CAT_SWEEP, tiles_read, "the strips sent at full rate");
    note($sformatf("OVERFLOW reads %0d after every frame", overflow_seen));
  endtask

  // Core reset alone

  task automatic test_reset_core();
    frame(16, 256, PAT_MIX);
    frame(16, 256, PAT_MIX);
    wait_done(1);
    stream_mode = STREAM_READY;
    wait_lines(3, 2);
    stream_mode = STREAM_OFF;

    // Hold a request over a reset asserted while req_clk is high
    issue_q.delete();
    while (req_clk !== 1'b1) @(negedge clk);
    #1.5;
    core_reset_begin();
    presented.strip = 1;
    presented.tile = 0;
    presented.category = CAT_AFTER_RESET;
    presented.intended = REJECT;
    req_valid = 1'b1;
    req_strip = 8'd1;
    req_tile = 7'd0;

    // Read the registers during rst_n
    ring_expect(REG_STATUS, 16'hffff, 16'h0000, "STATUS during rst_n");
    ring_expect(REG_STRIPS, 16'hffff, 16'h0000, "STRIPS during rst_n");
    ring_expect(REG_OVERFLOW, 16'hffff, 16'h0000, "OVERFLOW during rst_n");
    ring_expect(REG_ID, 16'hffff, 16'h5442, "ID during rst_n");
    ring_expect(REG_CONTROL, 16'hffff, 16'h0001, "CONTROL during rst_n");
    #2.7;
    core_reset_end();
    wait_answers();
    require(CAT_AFTER_RESET, 1, "the request in the first cycle after rst_n");

    // Start again at strip 0 with narrower strips, so that entries written
    // before the reset lie beyond the new tile count
    wait_frames();
    frame(16, 128, PAT_MIX);
    wait_lines(1, 3);
    issue(1, 0, CAT_AFTER_RESET, REJECT);
    issue(2, 0, CAT_AFTER_RESET, REJECT);
    wait_done(1);
    for (int t = 0; t < 16; t += 3) issue(0, t, CAT_SWEEP, ACCEPT);
    issue(1, 15, CAT_LAST_TILE, ACCEPT);
    issue(0, 20, CAT_BEYOND, REJECT);
    issue(1, 31, CAT_BEYOND, REJECT);
    issue(2, 4, CAT_AFTER_RESET, REJECT);
    wait_answers();
    wait_frames();

    // Keep capture off through a reset asserted while req_clk is low
    ring_write(REG_CONTROL, 0);
    capture_model = 0;
    while (req_clk !== 1'b0) @(negedge clk);
    #2.0;
    core_reset_begin();
    #300.0;
    core_reset_end();
    ring_expect(REG_CONTROL, 16'hffff, 16'h0000, "CONTROL after rst_n");
    frame(8, 128, PAT_MIX);
    wait_frames();
    #20000.0;
    issue(0, 0, CAT_AFTER_RESET, REJECT);
    wait_answers();
    ring_write(REG_CONTROL, 1);
    capture_model = 1;
    frame(8, 128, PAT_MIX);
    wait_done(0);
    for (int t = 0; t < 16; t += 3) issue(0, t, CAT_SWEEP, ACCEPT);
    wait_answers();
    ring_expect(REG_OVERFLOW, 16'hffff, 16'h0000, "OVERFLOW after the resets");
    require(CAT_AFTER_RESET, 5, "requests after rst_n");
    require(CAT_BEYOND, 2, "tiles beyond a strip narrowed after rst_n");
  endtask

  // Sensor reset alone

  // Fail unless the tile former can still be reading strip number, so that
  // the writer has surely stalled without a free buffer until now
  task automatic check_stalled(int number, string what);
    int r;
    r = m.find_record(number);
    if ($realtime >= m.rec_done_min[r])
      fail($sformatf("the writer may have left its stall before %s (strip %0d could be read by %0.1f ns)",
                     what, number, m.rec_done_min[r]));
    else note($sformatf("writer still stalled at %s, %0.1f ns before strip %0d can be read",
                        what, m.rec_done_min[r] - $realtime, number));
  endtask

  task automatic test_reset_sensor();
    int value, r, first_after, a, b;
    frame(16, 256, PAT_MIX);
    wait_done(0);
    stream_mode = STREAM_READY;
    wait_frames();

    // Cut the second strip of a frame in its third line
    frame(16, 256, PAT_MIX);
    wait_lines(3, 2);
    #1600.0;
    sensor_reset_begin();
    #200.0;

    // Start a frame in the first cycle after the reset. The chip may take it or
    // drop it as a whole, and STRIPS tells which.
    frame(8, 256, PAT_MIX, 0, F_TENTATIVE | F_IMMEDIATE | F_RELEASE);
    wait_frames();
    r = m.find_record(4);
    wait_until(m.rec_done_max[r] + 100.0);
    ring_read(REG_STRIPS, value);
    if ((value & 255) == 4) begin
      m.resolve_record(r, 1'b1);
      note("the frame in the first cycle after sen_rst_n was taken");
    end else if ((value & 255) == 2) begin
      m.resolve_record(r, 1'b0);
      note("the frame in the first cycle after sen_rst_n was dropped");
    end else begin
      fail($sformatf("STRIPS last completed strip is %0d after sen_rst_n, expected 4 or 2", value & 255));
      m.resolve_record(r, 1'b0);
    end
    issue(3, 0, CAT_ABANDONED, REJECT);
    issue(2, 31, CAT_LAST_TILE, ACCEPT);
    if (m.rec_state[r] == ST_CLOSED) issue(4, 7, CAT_SWEEP, ACCEPT);

    // Number on past the abandoned strip
    first_after = m.next_number;
    frame(8, 256, PAT_MIX);
    wait_done(first_after);
    for (int t = 0; t < 32; t += 7) issue(first_after, t, CAT_SWEEP, ACCEPT);
    issue(3, 5, CAT_ABANDONED, REJECT);
    wait_answers();
    wait_frames();
    ring_expect(REG_OVERFLOW, 16'hffff, 16'h0000, "OVERFLOW before the stall");

    // Stall the writer with a one-line strip of 128 raw tiles and one of a
    // single tile, so that the third frame finds both buffers full and
    // overflows. The tile former is still reading the first strip when
    // sen_rst_n comes, so the third frame is dropped whole.
    a = m.next_number;
    b = a + 1;
    frame(1, 1024, PAT_NOISE, 0, 0, 8);
    frame(1, 8, PAT_NOISE, 0, 0, 8);
    frame(1, 64, PAT_NOISE, 0, F_DROP, 8);
    wait_frames();
    ring_read(REG_OVERFLOW, value);
    if (value <= 0) fail("no overflow counted while the writer stalled");
    else note($sformatf("OVERFLOW reads %0d during the stall", value));
    check_stalled(a, "sen_rst_n");
    sensor_reset_begin();
    #200.0;
    sensor_reset_end();
    ring_expect(REG_OVERFLOW, 16'hffff, 16'h0000, "OVERFLOW after sen_rst_n");

    // Read both buffered strips, which are still compressed
    r = m.find_record(b);
    wait_until(m.rec_fdone_max[r] + 500.0);
    first_after = m.next_number;
    frame(8, 256, PAT_MIX);
    wait_done(first_after);
    check_strips(-1, "after the stall");
    for (int t = 0; t < 128; t++) issue(a, t, CAT_SWEEP, ACCEPT);
    issue(b, 0, CAT_SWEEP, ACCEPT);
    issue(b, 1, CAT_BEYOND, REJECT);
    for (int t = 0; t < 32; t += 6) issue(first_after, t, CAT_SWEEP, ACCEPT);
    issue(3, 9, CAT_ABANDONED, REJECT);
    wait_answers();
    if (first_after != b + 1) fail($sformatf("model numbering went from %0d to %0d", b, first_after));

    // Stall the writer again with a third frame short enough to end in the
    // stall, so that it loses its frame end in the full FIFO. The writer then
    // takes the frame start and 15 pixels, and the next frame start must close
    // that partial strip.
    wait_frames();
    a = m.next_number;
    b = a + 1;
    frame(1, 1024, PAT_NOISE, 0, 0, 8);
    frame(1, 8, PAT_NOISE, 0, 0, 8);
    frame(1, 64, PAT_NOISE, 0, F_DROP, 8);
    wait_frames();
    check_stalled(a, "the end of the third frame");
    m.add_unknown($realtime);
    ring_read(REG_OVERFLOW, value);
    if (value <= 0) fail("no overflow counted in the second stall");
    r = m.find_record(b);
    wait_until(m.rec_fdone_max[r] + 2000.0);
    first_after = m.next_number;
    frame(8, 256, PAT_MIX);
    wait_done(first_after);
    check_strips(first_after, "after a frame start closed a partial strip");

    // Read every tile of the strips compressed back to back, and of the new frame
    for (int t = 0; t < 128; t++) issue(a, t, CAT_SWEEP, ACCEPT);
    issue(b, 0, CAT_SWEEP, ACCEPT);
    issue(b, 1, CAT_BEYOND, REJECT);
    for (int t = 0; t < 32; t++) issue(first_after, t, CAT_SWEEP, ACCEPT);
    wait_answers(40000);
    if (first_after != b + 2) fail($sformatf("model numbering went from %0d to %0d over the cut strip", b, first_after));
    require(CAT_ABANDONED, 3, "the abandoned strip");
    require(CAT_SWEEP, 300, "strips around the stalls");
    require(CAT_BEYOND, 2, "tiles beyond the one-tile strips");
  endtask

  // Ring reset alone

  task automatic test_reset_ring();
    int value, rx_before;
    bit got;
    frame(24, 256, PAT_MIX);
    wait_done(0);
    stream_mode = STREAM_READY;
    wait_lines(1, 2);

    // Cut a read frame with the reset
    ring_frame(1'b0, REG_STATUS, 0, RING_CUT, got, value);
    repeat (10) @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b0;
    rx_before = ring_rx_count;
    while (ring_request) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    if (ring_rx_count != rx_before) fail("a ring frame came out during ring_rst_n");

    // Read ID in the first cycle after the reset, which is taken or ignored as a whole
    ring_frame(1'b0, REG_ID, 0, RING_RELEASE, got, value);
    if (got && value != 16'h5442) fail($sformatf("ID read right after ring_rst_n returned %04x", value));
    note(got ? "the frame right after ring_rst_n was taken" : "the frame right after ring_rst_n was ignored");
    ring_expect(REG_ID, 16'hffff, 16'h5442, "ID after ring_rst_n");
    ring_expect(REG_CONTROL, 16'hffff, 16'h0001, "CONTROL after ring_rst_n");
    ring_expect(REG_STATUS, 16'h0001, 16'h0001, "STATUS after ring_rst_n");

    // Read the strips sent during the reset
    wait_frames();
    wait_done(2);
    for (int s = 0; s < 3; s++)
      for (int t = s; t < 32; t += 8) issue(s, t, CAT_SWEEP, ACCEPT);
    check_strips(0, "after ring_rst_n");

    // Reset CONTROL with capture off
    ring_write(REG_CONTROL, 0);
    ring_expect(REG_CONTROL, 16'hffff, 16'h0000, "CONTROL written");
    capture_model = 0;
    frame(8, 256, PAT_MIX);
    wait_frames();
    ring_reset_pulse(1000.0);
    ring_expect(REG_CONTROL, 16'hffff, 16'h0001, "CONTROL after the second ring_rst_n");
    capture_model = 1;
    frame(8, 256, PAT_MIX);
    wait_done(3);
    for (int t = 0; t < 32; t += 4) issue(3, t, CAT_SWEEP, ACCEPT);
    issue(4, 0, CAT_RANDOM, REJECT);
    wait_answers();
    check_strips(3, "after capture was restored");
    require(CAT_SWEEP, 20, "strips across ring resets");
  endtask

  // Memory BIST in mid-traffic

  // BIST of this chip in clk edges: ten accesses for each word of the 14
  // macros, and the settle, quiet, enter and flush cycles around the march.
  // The settle and the tail were measured on the RTL, since the specification
  // gives only the march.
  localparam int BIST_MARCH_CYCLES = 10 * (8 * 2048 + 6 * 1024);
  localparam int BIST_SETTLE_AFTER_START = 16;
  localparam int BIST_SETTLE_AFTER_BEAT  = 14;
  localparam int BIST_TAIL_CYCLES = 8;

  function automatic realtime clk_edge_after(realtime when);
    return ($floor(when / clk_period - 0.5) + 1.5) * clk_period;
  endfunction

  // Send a BIST start that reaches the controller at the given clk edge. The
  // frame's last ring edge raises the request, which clk takes at its third
  // edge after, so that ring edge is placed half way between the two clk
  // edges before it. One low phase of ring_clk is stretched to get there.
  task automatic aim_bist_start(realtime edge_time);
    realtime request_edge, first_edge, now, offset;
    request_edge = edge_time - 2.5 * clk_period;
    first_edge = request_edge - 24 * 100.0;
    @(posedge ring_clk);
    now = $realtime;
    if (first_edge < now + 200.0) begin
      fail($sformatf("too late to aim a BIST start at %0.3f ns", edge_time));
      return;
    end
    offset = first_edge - now - 100.0;
    ring_delay = offset - 100.0 * $floor(offset / 100.0);
    wait_until(first_edge - 50.0);
    ring_write(REG_CONTROL, 3);
    if (ring_frame_end < request_edge - 0.01 || ring_frame_end > request_edge + 0.01)
      fail($sformatf("aimed BIST start frame ended at %0.3f ns, intended %0.3f ns", ring_frame_end, request_edge));
  endtask

  task automatic test_bist();
    int value, polls;
    longint start;
    bit done, aimed, restarted;
    realtime start_edge, idle_edge, last_edge;
    frame(16, 256, PAT_MIX);
    wait_done(1);
    stream_mode = STREAM_READY;
    #5000.0;
    frame(16, 256, PAT_MIX);
    wait_lines(2, 3);

    // Start BIST and see req_ready fall
    ring_expect(REG_STATUS, 16'h000f, 16'h0001, "STATUS before BIST");
    ring_write(REG_CONTROL, 3);
    start = cycle;
    start_edge = clk_edge_after(ring_frame_end) + 2 * clk_period;
    stream_mode = STREAM_OFF;
    issue_q.delete();
    #1500.0;
    if (req_ready !== 1'b0) fail("req_ready still high 1.5 us after bist_start");
    bist_active = 1;
    m.abandon_filling();
    frame_taken = 0;
    bist_state = 1;
    issue(0, 0, CAT_AFTER_BIST, REJECT);

    // Poll STATUS, with a second start and a ring reset midway, and a third
    // start aimed at the last cycle of BIST, which must not clear bist_done.
    // A start that comes after the end begins another BIST, which is allowed.
    done = 0;
    aimed = 0;
    restarted = 0;
    polls = 0;
    value = 0;
    while (!done && cycle - start < (restarted ? 600000 : 300000)) begin
      last_edge = start_edge + (BIST_SETTLE_AFTER_START + BIST_MARCH_CYCLES + BIST_TAIL_CYCLES) * clk_period;
      if (!aimed && $realtime + 120000.0 > last_edge) begin
        idle_edge = clk_edge_after(last_beat_time) + BIST_SETTLE_AFTER_BEAT * clk_period;
        if (idle_edge > start_edge + BIST_SETTLE_AFTER_START * clk_period)
          last_edge = idle_edge + (BIST_MARCH_CYCLES + BIST_TAIL_CYCLES) * clk_period;
        note($sformatf("BIST started at the clk edge of %0.3f ns, aiming a start at its last cycle, %0.3f ns",
                       start_edge, last_edge));
        aim_bist_start(last_edge);
        aimed = 1;
        wait_until(last_edge + 2000.0);
      end else begin
        #100000.0;
      end
      polls++;
      ring_read(REG_STATUS, value);
      if (value < 0) continue;
      if ((value & 4) != 0) done = 1;
      else if (aimed && (value & 16'h0003) == 16'h0001) begin
        fail($sformatf("STATUS %04x after BIST with a start in its last cycles, expected bist_done", value));
        break;
      end else begin
        if ((value & 16'h000f) != 16'h0002)
          fail($sformatf("STATUS %04x during BIST, expected bist_busy alone of bits 3:0", value));
        if (aimed && !restarted) begin
          note("the aimed start came after the end of BIST and began another");
          restarted = 1;
          bist_state = 1;
          bist_active = 1;
        end else if (bist_state == 0) begin
          fail("req_ready rose while STATUS shows BIST running");
        end
        if (polls == 10) ring_write(REG_CONTROL, 3);
        if (polls == 12) ring_reset_pulse(1000.0);
      end
    end
    if (!done) fail($sformatf("BIST not done %0d cycles after bist_start", cycle - start));
    else note($sformatf("BIST done within %0d cycles", cycle - start));
    if ((value & 16'h002f) != 16'h000d)
      fail($sformatf("STATUS %04x after BIST, expected ready, bist_done and bist_pass, no strip", value));
    ring_expect(REG_BIST_FAIL, 16'hffff, 16'h0000, "BIST_FAIL");
    if (bist_state != 0) fail("req_ready did not rise after BIST");
    wait_answers();

    // Request strips from before BIST
    for (int t = 0; t < 32; t += 8) begin
      issue(0, t, CAT_AFTER_BIST, REJECT);
      issue(1, t + 1, CAT_AFTER_BIST, REJECT);
    end
    wait_answers();

    // Read new strips, numbered from 0
    wait_frames();
    frame(16, 128, PAT_MIX);
    wait_done(1);
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 16; t += 3) issue(s, t, CAT_SWEEP, ACCEPT);
    wait_answers();
    check_strips(0, "after BIST");
    ring_expect(REG_STATUS, 16'h002f, 16'h002d, "STATUS after BIST and new strips");

    // Clear the BIST results with rst_n
    core_reset_begin();
    #300.0;
    core_reset_end();
    ring_expect(REG_STATUS, 16'h002f, 16'h0001, "STATUS after rst_n following BIST");
    require(CAT_AFTER_BIST, 9, "requests after BIST");
  endtask

  // Eviction race

  task automatic test_evict();
    int last;
    frame(136, 1024, PAT_NOISE);

    // Lap further with one-line strips, each compressed in about the time
    // the sensor takes to send it, so that the write pointer keeps moving
    for (int i = 0; i < 12; i++) frame(1, 1024, PAT_NOISE, 0, 0, 8);
    wait_done(0);
    stream_mode = STREAM_EVICT;
    wait_frames();
    last = (m.next_number + 255) % 256;
    wait_done(last);
    note($sformatf("strip %0d complete, %0d words written to the ring", last, m.w_total));
    #20000.0;
    stream_mode = STREAM_OFF;
    wait_answers();
    note($sformatf("near the boundary: %0d answered with pixels, %0d rejected", cat_accepted[CAT_NEAR], cat_rejected[CAT_NEAR]));
    if (cat_accepted[CAT_NEAR] == 0) fail("no request near the eviction boundary was answered with pixels");
    if (cat_rejected[CAT_NEAR] == 0) fail("no request near the eviction boundary was rejected");
    require(CAT_FAR, 5, "tiles far past the boundary");
    require(CAT_INSIDE, 20, "tiles well inside the ring");
  endtask

  // Resets at scattered points of heavy traffic

  // Read the strip just sent and a few of the one before, then check that the
  // sensor FIFO never overflowed
  task automatic read_back(int number, int older, int pulse);
    int r;
    wait_done(number);
    r = m.find_record(number);
    for (int t = 0; t < m.rec_tiles[r]; t++) issue(number, t, CAT_SWEEP, ACCEPT);
    if (older >= 0) begin
      r = m.find_record(older);
      for (int t = 0; t < 4; t++) issue(older, m.rand_below(m.rec_tiles[r]), CAT_SWEEP, ACCEPT);
    end
    wait_answers();
    ring_expect(REG_OVERFLOW, 16'hffff, 16'h0000, $sformatf("OVERFLOW after reset %0d", pulse));
  endtask

  // Settle a frame sent right after a reset, which the chip takes or drops as a whole
  task automatic resolve_tentative(int number, bit numbered_from_zero);
    int r, status, strips;
    r = m.find_record(number);
    wait_until(m.rec_done_max[r] + 100.0);
    ring_read(REG_STATUS, status);
    ring_read(REG_STRIPS, strips);
    if ((status & 16'h0020) != 0 && (strips & 255) == number) begin
      m.resolve_record(r, 1'b1);
      note($sformatf("the frame at the first pclk after the reset was taken as strip %0d", number));
    end else if (numbered_from_zero ? (status & 16'h0020) == 0 : (strips & 255) == (number + 255) % 256) begin
      m.resolve_record(r, 1'b0);
      note("the frame at the first pclk after the reset was dropped");
    end else begin
      fail($sformatf("STATUS %04x and STRIPS %04x after a frame at the first pclk, expected strip %0d or none",
                     status, strips, number));
      m.resolve_record(r, 1'b0);
    end
  endtask

  task automatic test_reset_traffic();
    int first, lines, kind, older, r;
    stream_mode = STREAM_READY;

    for (int pulse = 0; pulse < 6; pulse++) begin
      first = m.next_number;
      frame(16, 512, (pulse % 2 == 0) ? PAT_MIX : PAT_NOISE, 0, 0, 16);
      wait_closed(first);
      kind = (pulse % 3 == 2) ? 1 : 0;
      if (kind == 0) begin
        // Reset the core while the first strip is compressed and the second fills
        r = m.find_record(first);
        wait_until(m.rec_close[r] + (40 + m.rand_below(12 * m.rec_tiles[r])) * clk_period);
        note($sformatf("rst_n pulse %0d", pulse));
        core_reset_begin();
        sensor_abort = 1;
        #(200.0 + m.rand_below(400));
        core_reset_end();
        sensor_abort = 0;
        for (int t = 0; t < 4; t++) issue(0, t * 9, CAT_AFTER_RESET, REJECT);
        older = -1;
      end else begin
        // Reset the sensor side inside a line of the second strip
        lines = 2 + m.rand_below(4);
        wait_lines(first + 1, lines);
        #(400.0 + m.rand_below(5000));
        note($sformatf("sen_rst_n pulse %0d in line %0d", pulse, lines));
        sensor_reset_begin();
        #(200.0 + m.rand_below(400));
        sensor_reset_end();
        older = first;
      end
      wait_frames();

      // Send the next frame at once and read it exactly. The few pclk cycles
      // of gap let the FIFO write half leave its reset, since a frame start
      // before that may be dropped.
      frame_gap(8);
      first = m.next_number;
      frame(8, 256, PAT_MIX, 0, 0, 16);
      read_back(first, older, pulse);
    end

    // Reset the core at many points of the compression of a narrow strip
    for (int pulse = 0; pulse < 14; pulse++) begin
      wait_frames();
      first = m.next_number;
      frame(8, 128, PAT_MIX, 0, 0, 16);
      wait_closed(first);
      wait_until(m.rec_close[m.find_record(first)] + (pulse * 15 + m.rand_below(8)) * clk_period);
      core_reset_begin();
      #(100.0 + m.rand_below(200));
      core_reset_end();
      for (int t = 0; t < 4; t++) issue(0, t * 9, CAT_AFTER_RESET, REJECT);
      wait_frames();
      frame_gap(8);
      first = m.next_number;
      frame(8, 128, PAT_MIX, 0, 0, 16);
      read_back(first, -1, 6 + pulse);
    end

    // Halt pclk between frames, reset the core and send a frame at the first pclk
    wait_frames();
    pclk_hold = 1;
    #100.0;
    note("rst_n with pclk halted");
    core_reset_begin();
    #500.0;
    core_reset_end();
    frame(8, 256, PAT_MIX, 0, F_TENTATIVE | F_IMMEDIATE, 16);
    #50.0;
    pclk_hold = 0;
    wait_frames();
    resolve_tentative(0, 1'b1);
    first = m.next_number;
    frame(8, 256, PAT_MIX, 0, 0, 16);
    read_back(first, -1, 20);

    // The same with sen_rst_n, whose strip numbering goes on
    wait_frames();
    pclk_hold = 1;
    #100.0;
    note("sen_rst_n with pclk halted");
    sen_rst_n = 1'b0;
    sensor_abort = 1;
    m.abandon_filling();
    frame_taken = 0;
    #500.0;
    sen_rst_n = 1'b1;
    sensor_abort = 0;
    first = m.next_number;
    frame(8, 256, PAT_MIX, 0, F_TENTATIVE | F_IMMEDIATE, 16);
    #50.0;
    pclk_hold = 0;
    wait_frames();
    resolve_tentative(first, 1'b0);
    first = m.next_number;
    frame(8, 256, PAT_MIX, 0, 0, 16);
    read_back(first, -1, 21);
    require(CAT_SWEEP, 8 * 32 + 14 * 16, "strips after the resets");
    require(CAT_AFTER_RESET, 4 * 18, "requests right after rst_n");
    check_scan_flush();
  endtask

  // Shift zeros through the scan chains with pix_data left nonzero by an
  // answer, so that a test multiplexer stuck on the functional side shows.
  // Every domain is reset afterwards, because the flush leaves the netlist's
  // registers at 0 rather than at their reset values.
  task automatic check_scan_flush();
    int strip, r, tile, most, ones, clock_high, data_wrong, first;
    bit [511:0] pixels;
    logic [7:0] last_pixel, wrong_value;

    // Read the tile of the last strip whose last pixel has the most bits set
    stream_mode = STREAM_OFF;
    wait_answers();
    wait_frames();
    strip = m.next_number - 1;
    r = m.find_record(strip);
    tile = 0;
    most = -1;
    for (int t = 0; t < m.rec_tiles[r]; t++) begin
      pixels = m.tile_pixels(r, t);
      ones = $countones(pixels[511:504]);
      if (ones > most) begin
        most = ones;
        tile = t;
        last_pixel = pixels[511:504];
      end
    end
    issue(strip, tile, CAT_SWEEP, ACCEPT);
    wait_answers();
    repeat (4) @(negedge clk);
    if (pix_data === 8'h00 || $isunknown(pix_data)) begin
      fail($sformatf("pix_data reads %02x after strip %0d tile %0d ended on %02x, so the scan flush cannot show a stuck test multiplexer",
                     pix_data, strip, tile, last_pixel));
    end else begin
      note($sformatf("pix_data reads %02x after strip %0d tile %0d", pix_data, strip, tile));
    end

    // Shift zeros for more than the longest chain
    scan_test = 1;
    xcheck_core = 0;
    xcheck_ring = 0;
    sen_data = 8'h00;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    clock_high = 0;
    data_wrong = 0;
    wrong_value = 8'h00;
    for (int shift = 0; shift < 1104 + 64; shift++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (shift >= 2 && pix_clk !== 1'b0) clock_high++;
      @(negedge clk);
      #(clk_period / 4.0);
      if (shift >= 2 && pix_clk !== 1'b0) clock_high++;
      if (shift >= 1104 && pix_data !== 8'h00) begin
        if (data_wrong == 0) wrong_value = pix_data;
        data_wrong++;
      end
    end
    if (clock_high > 0) fail($sformatf("pix_clk not held low during the scan flush (%0d samples)", clock_high));
    if (data_wrong > 0)
      fail($sformatf("pix_data reads %02x after 1104 shift cycles of zeros (%0d of 64 samples nonzero)", wrong_value, data_wrong));
    else note("pix_data reads 00 after 1104 shift cycles of zeros and for 64 more");

    // Leave test mode and reset all three domains
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    core_reset_begin();
    sensor_reset_begin();
    ring_rst_n = 1'b0;
    scan_test = 0;
    #700;
    xcheck_core = 1;
    xcheck_ring = 1;
    #800;
    @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b1;
    sensor_reset_end();
    #3.3;
    core_reset_end();
    repeat (4) @(posedge ring_clk);

    // Read a new strip exactly
    ring_expect(REG_CONTROL, 16'hffff, 16'h0001, "CONTROL after the scan flush");
    frame_gap(8);
    first = m.next_number;
    frame(8, 256, PAT_MIX, 0, 0, 16);
    read_back(first, -1, 22);
  endtask
