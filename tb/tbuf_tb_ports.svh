// Pin drivers, monitors and checkers

  // Run state
  localparam int STREAM_OFF   = 0;
  localparam int STREAM_READY = 1;
  localparam int STREAM_EVICT = 2;

  int      stream_mode;
  bit      stream_pause;
  int      errors;
  longint  cycle;
  bit      xcheck_core;
  bit      xcheck_ring;
  bit      core_in_reset;
  longint  core_reset_cycle;
  bit      scan_test;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == 41) $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  // Sensor

  bit sensor_abort;
  bit frame_taken;
  bit capture_model;
  bit bist_active;
  int frame_salt;
  int open_rec;
  int sensor_blank;
  bit strip_hold;

  localparam int F_TENTATIVE = 1;
  localparam int F_DROP      = 2;
  localparam int F_IMMEDIATE = 4;
  localparam int F_RELEASE   = 8;
  localparam int F_HALT      = 16;

  typedef struct {
    int lines;
    int width;
    int pattern;
    int vary;
    int flags;
    int gap;
  } frame_t;

  frame_t frame_q [$];
  int     frames_queued;
  int     frames_finished;
  int     halted_rec;

  task automatic sensor_cycle();
    @(posedge sen_pclk);
    #2;
  endtask

  function automatic int line_width(int width, int vary, int line);
    int narrow [8] = '{1027, 5, 1000, 3, 640, 1, 17, 999};
    if (vary == 1) return m.imax(1, width - (line * 13) % 37);
    if (vary == 2) return narrow[line % 8];
    return width;
  endfunction

  // Record a finished line, or the frame end with line -1
  function automatic void line_done(int line, int width, bit tentative);
    if (!frame_taken || open_rec < 0) return;
    if (line >= 0) begin
      m.rec_lines[open_rec] = line % 8 + 1;
      m.rec_width[open_rec][line % 8] = m.imin(width, 1024);
    end
    if (line < 0 || line % 8 == 7) begin
      m.close_record(open_rec, $realtime, tentative);
      open_rec = -1;
    end
  endfunction

  // The writer fills strip buffers alternately, so a strip needs the buffer of
  // the strip two back, which is free once the tile former has surely read it.
  // Clear strip_hold to send at the sensor's own pace instead.
  task automatic wait_until_free();
    int older;
    realtime free_at;
    older = 0;
    free_at = 0;
    for (int i = m.rec_count - 1; i >= 0; i--)
      if (m.rec_epoch[i] == m.epoch && (m.rec_state[i] == ST_CLOSED || m.rec_state[i] == ST_MAYBE)) begin
        older++;
        if (older == 2) begin
          free_at = m.rec_fdone_max[i];
          break;
        end
      end
    while ($realtime < free_at) sensor_cycle();
  endtask

  // Send one frame and record the pixels of a frame that the writer takes
  task automatic send_frame(int lines, int width, int pattern, int vary, int flags);
    int w, value;
    bit tentative;
    tentative = (flags & F_TENTATIVE) != 0;
    frame_taken = capture_model && !bist_active && (flags & F_DROP) == 0;
    open_rec = -1;
    frame_salt++;
    if ((flags & F_IMMEDIATE) == 0) begin
      sen_fval = 1'b1;
      sensor_cycle();
    end
    for (int line = 0; line < lines; line++) begin
      w = line_width(width, vary, line);

      // Hold a new strip back until the strip buffer it needs is surely free
      if (frame_taken && strip_hold && line % 8 == 0) wait_until_free();
      for (int col = 0; col < w; col++) begin
        if (!(line == 0 && col == 0 && (flags & F_IMMEDIATE) != 0)) sensor_cycle();
        if (sensor_abort) begin
          sen_fval = 1'b0;
          sen_lval = 1'b0;
          open_rec = -1;
          return;
        end
        value = m.pattern_pixel(pattern, frame_salt, line, col);
        sen_fval = 1'b1;
        sen_lval = 1'b1;
        sen_data = value[7:0];
        if (frame_taken) begin
          if (col == 0 && line % 8 == 0) open_rec = m.open_record($realtime);
          if (col < 1024 && open_rec >= 0) m.store[m.rec_number[open_rec] % STORE_SLOTS][line % 8][col] = value[7:0];
        end
      end
      sensor_cycle();
      sen_lval = 1'b0;
      sen_data = 8'h00;
      line_done(line, w, tentative);
      for (int b = 1; b < sensor_blank; b++) begin
        sensor_cycle();
        if (sensor_abort) begin
          sen_fval = 1'b0;
          open_rec = -1;
          return;
        end
      end
    end
    sen_fval = 1'b0;

    // Stop pclk low after two more rising edges. The pad register takes fval
    // low at the first and the port codes the frame end at the second, so the
    // FIFO cannot hold the frame end yet, and the strip stays open.
    if ((flags & F_HALT) != 0) begin
      repeat (2) @(posedge sen_pclk);
      #2;
      pclk_hold = 1;
      halted_rec = open_rec;
      open_rec = -1;
      return;
    end
    line_done(-1, 0, tentative);
  endtask

  task automatic frame_gap(int pclk_cycles);
    repeat (pclk_cycles) @(posedge sen_pclk);
  endtask

  // Queue a frame for the sensor process
  task automatic frame(int lines, int width, int pattern, int vary = 0, int flags = 0, int gap = 64);
    frame_t f;
    f.lines = lines;
    f.width = width;
    f.pattern = pattern;
    f.vary = vary;
    f.flags = flags;
    f.gap = gap;
    frame_q.push_back(f);
    frames_queued++;
  endtask

  task automatic wait_frames();
    while (frames_finished < frames_queued) @(negedge clk);
  endtask

  // The only caller of send_frame. A frame flagged F_RELEASE ends the sensor
  // reset in the same step as its first pixel goes out.
  task automatic sensor_loop();
    frame_t f;
    forever begin
      sensor_cycle();
      if (frame_q.size() == 0) continue;
      f = frame_q.pop_front();
      if ((f.flags & F_RELEASE) != 0) begin
        sen_rst_n = 1'b1;
        sensor_abort = 0;
      end
      send_frame(f.lines, f.width, f.pattern, f.vary, f.flags);
      frames_finished++;
      frame_gap(f.gap);
    end
  endtask

  // Requests and answers

  typedef struct {
    int strip;
    int tile;
    int category;
    int intended;
  } request_t;

  typedef struct {
    int         strip;
    int         tile;
    int         category;
    int         intended;
    int         outcome;
    longint     accepted_at;
    bit [511:0] pixels;
  } answer_t;

  request_t issue_q [$];
  answer_t  answer_q [$];
  request_t presented;
  bit       req_clk_seen;
  bit       ready_before;
  int       beat;
  bit       beat_bad;
  int       beat_unknown;
  int       beat_wrong;
  int       first_unknown;
  int       first_wrong;
  bit [7:0] first_wrong_value;
  longint   last_progress;
  realtime  last_beat_time;

  // Answers by category
  int cat_on_target [NCAT];
  int cat_accepted  [NCAT];
  int cat_rejected  [NCAT];
  int answers_pixels;
  int answers_errors;
  int worst_latency;
  int best_latency;

  // BIST state, 1 from the drain until req_ready rises again
  int      bist_state;

  // Readout rate window
  bit      rate_armed;
  bit      rate_stop;
  bit      rate_started;
  bit      rate_done;
  longint  rate_first;
  longint  rate_last;
  longint  rate_beats;
  realtime power_start;
  realtime power_end;

  // Rising req_clk edges and req_ready as sampled before them
  longint  req_edges;
  longint  ready_edges;

  task automatic issue(int strip, int tile, int category, int intended);
    request_t q;
    q.strip = strip;
    q.tile = tile;
    q.category = category;
    q.intended = intended;
    issue_q.push_back(q);
  endtask

  function automatic void take_request();
    answer_t a;
    int r;
    a.strip = presented.strip;
    a.tile = presented.tile;
    a.category = presented.category;
    a.intended = presented.intended;
    a.accepted_at = cycle;
    a.outcome = m.expected_outcome(a.strip, a.tile, $realtime);
    a.pixels = '0;
    if (a.outcome != REJECT) begin
      r = m.find_record(a.strip);
      a.pixels = m.tile_pixels(r, a.tile);
    end
    if (a.outcome == a.intended) cat_on_target[a.category]++;
    if (answer_q.size() == 0) last_progress = cycle;
    answer_q.push_back(a);
  endfunction

  function automatic string outcome_name(int outcome);
    if (outcome == ACCEPT) return "pixels";
    if (outcome == REJECT) return "rejection";
    return "either";
  endfunction

  function automatic int planes_of(int strip, int tile);
    int r;
    r = m.find_record(strip);
    return (r >= 0) ? m.rec_planes[r][tile] : -1;
  endfunction

  function automatic void finish_answer(bit rejected);
    answer_t a;
    a = answer_q.pop_front();
    if (beat_unknown > 0)
      fail($sformatf("strip %0d tile %0d (k=%0d): %0d of 64 pixels unknown, the first is pixel %0d",
                     a.strip, a.tile, planes_of(a.strip, a.tile), beat_unknown, first_unknown));
    else if (beat_wrong > 0)
      fail($sformatf("strip %0d tile %0d (k=%0d): %0d of 64 pixels wrong, the first is pixel %0d = %02x, expected %02x",
                     a.strip, a.tile, planes_of(a.strip, a.tile), beat_wrong, first_wrong, first_wrong_value,
                     a.pixels[8 * first_wrong +: 8]));
    beat_unknown = 0;
    beat_wrong = 0;
    if (rejected) begin
      answers_errors++;
      cat_rejected[a.category]++;
    end else begin
      answers_pixels++;
      cat_accepted[a.category]++;
    end
    beat = 0;
    beat_bad = 0;
    last_progress = cycle;
  endfunction

  // Check one output beat against the oldest outstanding request
  function automatic void check_beat();
    int latency;
    if (answer_q.size() == 0) begin
      fail($sformatf("beat with no request outstanding (valid %b error %b data %02x)", pix_valid, pix_error, pix_data));
      return;
    end
    if (beat == 0) begin
      latency = int'(cycle - answer_q[0].accepted_at);
      if (pix_valid === 1'b1) begin
        if (latency > worst_latency) worst_latency = latency;
        if (latency < best_latency) best_latency = latency;
      end
      if (answer_q[0].category == CAT_LATENCY)
        $display("LATENCY strip %0d tile %0d (k=%0d): first beat %0d cycles after the accepting edge",
                 answer_q[0].strip, answer_q[0].tile, planes_of(answer_q[0].strip, answer_q[0].tile), latency);
    end
    if (pix_error === 1'b1) begin
      if (beat != 0)
        fail($sformatf("error beat after %0d pixel beats of strip %0d tile %0d", beat, answer_q[0].strip, answer_q[0].tile));
      else if (answer_q[0].outcome == ACCEPT)
        fail($sformatf("strip %0d tile %0d rejected, expected pixels (category %0d)",
                       answer_q[0].strip, answer_q[0].tile, answer_q[0].category));
      finish_answer(1'b1);
      return;
    end
    if (beat == 0 && answer_q[0].outcome == REJECT) begin
      fail($sformatf("strip %0d tile %0d answered with pixels, expected rejection (category %0d)",
                     answer_q[0].strip, answer_q[0].tile, answer_q[0].category));
      beat_bad = 1;
    end
    if (!beat_bad && $isunknown(pix_data)) begin
      if (beat_unknown == 0) first_unknown = beat;
      beat_unknown++;
    end else if (!beat_bad && pix_data !== answer_q[0].pixels[8 * beat +: 8]) begin
      if (beat_wrong == 0) begin
        first_wrong = beat;
        first_wrong_value = pix_data;
      end
      beat_wrong++;
    end
    beat++;
    last_progress = cycle;
    if (beat == 64) finish_answer(1'b0);
  endfunction

  always @(negedge clk) begin
    bit accepted;
    cycle++;

    // Take and present requests at each rising req_clk edge
    accepted = 0;
    if (req_clk === 1'b1 && req_clk_seen == 1'b0 && !core_in_reset && !scan_test) begin
      req_edges++;
      if (ready_before) ready_edges++;
      if (req_valid === 1'b1 && ready_before) begin
        take_request();
        accepted = 1;
      end
      if (accepted || req_valid !== 1'b1) begin
        if (issue_q.size() > 0) begin
          presented = issue_q.pop_front();
          req_valid = 1'b1;
          req_strip = presented.strip[7:0];
          req_tile = presented.tile[6:0];
        end else begin
          req_valid = 1'b0;
        end
      end
    end
    req_clk_seen = (req_clk === 1'b1);
    ready_before = (req_ready === 1'b1);

    // Start a new epoch at the first req_ready after the march
    if (bist_state == 1 && req_ready === 1'b1) begin
      m.new_epoch();
      bist_state = 0;
      bist_active = 0;
    end

    // Check known levels after reset
    if (xcheck_core) begin
      if ($isunknown({req_clk, req_ready, pix_valid, pix_error}))
        fail($sformatf("unknown control output: req_clk %b req_ready %b pix_valid %b pix_error %b",
                       req_clk, req_ready, pix_valid, pix_error));
    end

    // Check quiet outputs during rst_n
    if (core_in_reset && !scan_test && cycle - core_reset_cycle > 4) begin
      if (req_ready !== 1'b0) fail("req_ready not low during rst_n");
      if (req_clk !== 1'b0) fail("req_clk not held low during rst_n");
      if (pix_valid !== 1'b0 || pix_error !== 1'b0) fail("pixel beat during rst_n");
    end

    // Check answers
    if (!core_in_reset && !scan_test) begin
      if (pix_valid === 1'b1 || pix_error === 1'b1) last_beat_time = $realtime;
      if (pix_valid === 1'b1 && pix_error === 1'b1) fail("pix_valid and pix_error both high");
      else if (pix_valid === 1'b1 || pix_error === 1'b1) check_beat();
      if (answer_q.size() > 0 && cycle - last_progress > 1500) begin
        fail($sformatf("no answer for strip %0d tile %0d after %0d cycles", answer_q[0].strip, answer_q[0].tile,
                       cycle - answer_q[0].accepted_at));
        last_progress = cycle;
      end
    end

    // Count the readout rate window
    if (rate_armed && !rate_started && pix_valid === 1'b1) begin
      rate_started = 1;
      rate_first = cycle;
      rate_beats = 0;
      power_start = $realtime;
    end
    if (rate_started && !rate_done) begin
      if (rate_stop) rate_done = 1;
      else if (pix_valid === 1'b1) begin
        rate_beats++;
        rate_last = cycle;
        power_end = $realtime;
      end
    end
  end

  // Check req_clk pulse widths
  realtime req_clk_edge_time;
  bit      req_clk_edge_known;

  always @(req_clk) begin
    if (xcheck_core) begin
      if ($isunknown(req_clk)) fail("req_clk unknown");
      else if (req_clk_edge_known && $realtime - req_clk_edge_time < clk_period - 0.001)
        fail($sformatf("req_clk %s pulse of %0.3f ns", req_clk ? "low" : "high", $realtime - req_clk_edge_time));
      req_clk_edge_known = 1;
      req_clk_edge_time = $realtime;
    end
  end

  // Wait until every issued request is answered, holding the stream back meanwhile
  task automatic wait_answers(int limit_cycles = 20000);
    longint start;
    bit paused;
    paused = stream_pause;
    stream_pause = 1;
    start = cycle;
    while ((issue_q.size() > 0 || req_valid === 1'b1 || answer_q.size() > 0) && cycle - start < limit_cycles)
      @(negedge clk);
    if (issue_q.size() > 0 || req_valid === 1'b1 || answer_q.size() > 0)
      fail($sformatf("requests still open after %0d cycles (%0d queued, %0d unanswered)",
                     limit_cycles, issue_q.size(), answer_q.size()));
    stream_pause = paused;
  endtask

  // Register ring

  localparam int REG_ID        = 0;
  localparam int REG_CONTROL   = 1;
  localparam int REG_STATUS    = 2;
  localparam int REG_STRIPS    = 3;
  localparam int REG_OVERFLOW  = 4;
  localparam int REG_BIST_FAIL = 5;

  int        ring_rx_count;
  bit [23:0] ring_rx_frame;
  bit        ring_rx_active;
  int        ring_rx_bits;
  bit [23:0] ring_rx_shift;
  int        ring_reset_edges;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_rx_active = 0;
      ring_rx_bits = 0;
      ring_reset_edges++;
      if (xcheck_ring && ring_reset_edges > 1 && ring_sdo !== 1'b0) fail("ring_sdo not low during ring_rst_n");
    end else begin
      ring_reset_edges = 0;
      if (xcheck_ring && $isunknown(ring_sdo)) fail("ring_sdo unknown");
      if (!ring_rx_active) begin
        if (ring_sdo === 1'b1) begin
          ring_rx_active = 1;
          ring_rx_bits = 1;
          ring_rx_shift = 24'd1;
        end
      end else begin
        ring_rx_shift = {ring_rx_shift[22:0], ring_sdo === 1'b1};
        ring_rx_bits++;
        if (ring_rx_bits == 24) begin
          ring_rx_active = 0;
          ring_rx_frame = ring_rx_shift;
          ring_rx_count++;
        end
      end
    end
  end

  // Ring access requests, served by ring_loop alone
  localparam int RING_WAIT    = 0;
  localparam int RING_CUT     = 1;
  localparam int RING_RELEASE = 2;

  bit ring_request;
  bit ring_request_write;
  int ring_request_address;
  int ring_request_data;
  int ring_request_mode;
  bit ring_result_got;
  int ring_result_value;
  realtime ring_frame_end;

  // Send one frame and collect what comes back. A cut frame collects nothing, and a
  // release frame ends ring_rst_n in the same step as its start bit goes out.
  task automatic ring_loop();
    bit [23:0] frame;
    int rx_before;
    forever begin
      @(posedge ring_clk);
      #20;
      if (!ring_request) continue;
      frame = {1'b1, ring_request_write, ring_request_address[5:0], ring_request_data[15:0]};
      if (ring_request_mode == RING_RELEASE) ring_rst_n = 1'b1;
      rx_before = ring_rx_count;
      ring_sdi = frame[23];
      for (int i = 22; i >= 0; i--) begin
        @(posedge ring_clk);
        #20;
        ring_sdi = frame[i];
      end
      @(posedge ring_clk);
      ring_frame_end = $realtime;
      #20;
      ring_sdi = 1'b0;
      ring_result_got = 0;
      ring_result_value = 0;
      if (ring_request_mode != RING_CUT) begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_result_got = (ring_rx_count != rx_before);
        ring_result_value = int'(ring_rx_frame[15:0]);
        if (ring_result_got && ring_rx_frame[23:16] != frame[23:16])
          fail($sformatf("ring frame came back with header %02x, sent %02x", ring_rx_frame[23:16], frame[23:16]));
        if (ring_result_got && frame[22] && ring_rx_frame != frame)
          fail($sformatf("ring write frame came back as %06x, sent %06x", ring_rx_frame, frame));
      end
      ring_request = 0;
    end
  endtask

  task automatic ring_frame(bit write, int address, int data, int mode, output bit got, output int value);
    while (ring_request) @(negedge ring_clk);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_mode = mode;
    ring_request = 1;
    got = 0;
    value = 0;
    if (mode == RING_CUT) return;
    while (ring_request) @(negedge ring_clk);
    got = ring_result_got;
    value = ring_result_value;
  endtask

  task automatic ring_read(int address, output int value);
    bit got;
    ring_frame(1'b0, address, 0, RING_WAIT, got, value);
    if (!got) begin
      fail($sformatf("no frame back from ring read of register %0d", address));
      value = -1;
    end
  endtask

  task automatic ring_write(int address, int data);
    bit got;
    int value;
    ring_frame(1'b1, address, data, RING_WAIT, got, value);
    if (!got) fail($sformatf("no frame back from ring write of register %0d", address));
  endtask

  task automatic ring_expect(int address, int mask, int expected, string what);
    int value;
    ring_read(address, value);
    if (value >= 0 && (value & mask) != expected)
      fail($sformatf("%s: register %0d reads %04x, expected %04x under mask %04x", what, address, value, expected, mask));
  endtask
