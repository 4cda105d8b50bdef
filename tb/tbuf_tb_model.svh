// Testbench model of strips, tiles and the ring

  // Request outcomes
  localparam int ACCEPT = 0;
  localparam int REJECT = 1;
  localparam int EITHER = 2;

  // Strip record states
  localparam int ST_FILLING   = 0;
  localparam int ST_CLOSED    = 1;
  localparam int ST_MAYBE     = 2;
  localparam int ST_ABANDONED = 3;
  localparam int ST_DROPPED   = 4;
  localparam int ST_UNKNOWN   = 5;

  // Request categories
  localparam int CAT_RANDOM      = 0;
  localparam int CAT_FILLING     = 1;
  localparam int CAT_COMPRESSING = 2;
  localparam int CAT_PREV_FRAME  = 3;
  localparam int CAT_OLD         = 4;
  localparam int CAT_WRONG_TAG   = 5;
  localparam int CAT_BEYOND      = 6;
  localparam int CAT_LAST_TILE   = 7;
  localparam int CAT_NEAR        = 8;
  localparam int CAT_FAR         = 9;
  localparam int CAT_INSIDE      = 10;
  localparam int CAT_AFTER_RESET = 11;
  localparam int CAT_AFTER_BIST  = 12;
  localparam int CAT_ABANDONED   = 13;
  localparam int CAT_LATENCY     = 14;
  localparam int CAT_SWEEP       = 15;
  localparam int NCAT            = 16;

  localparam int GUARD       = 16384 - 32;
  localparam int MAX_REC     = 256;
  localparam int STORE_SLOTS = 64;

  // Strip timing bounds in clk cycles
  localparam int TILE_CYCLES_MIN = 8;
  localparam int TILE_CYCLES_MAX = 16;
  localparam int DRAIN_CYCLES    = 100;

  // Pixel patterns
  localparam int PAT_NOISE  = 0;
  localparam int PAT_MIX    = 1;
  localparam int PAT_SMOOTH = 2;
  localparam int PAT_FILE   = 3;
  localparam int NKINDS     = 18;

  // Keep the model in a class, so that Verilator compiles its methods once
  // instead of inlining them at every call
  class strip_model;

    real clk_period;

    // Sent pixels, by strip number modulo STORE_SLOTS
    bit [7:0] store [STORE_SLOTS][8][1024];

    // Strip records
    int      rec_count;
    int      rec_number     [MAX_REC];
    int      rec_epoch      [MAX_REC];
    int      rec_state      [MAX_REC];
    realtime rec_sure_start [MAX_REC];
    realtime rec_close      [MAX_REC];
    realtime rec_fstart_max [MAX_REC];
    realtime rec_fdone_max  [MAX_REC];
    realtime rec_done_min   [MAX_REC];
    realtime rec_done_max   [MAX_REC];
    int      rec_lines      [MAX_REC];
    int      rec_width      [MAX_REC][8];
    int      rec_tiles      [MAX_REC];
    int      rec_start      [MAX_REC][129];
    int      rec_planes     [MAX_REC][128];

    int epoch;
    int next_number;
    int w_total;

    // Compressor statistics over closed strips
    int branch_hits [7];
    int plane_hits  [10];
    int clamp_low   [7];
    int clamp_high  [7];

    // Tiles read from the case file
    bit [511:0] file_tiles [64];
    int         file_count;

    // Pseudo-random numbers, identical in every simulator
    bit [31:0] rng_state;

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int rand_below(int n);
      if (n <= 1) return 0;
      return int'(rand32() % n);
    endfunction

    function int unsigned hash32(int unsigned a, int unsigned b);
      int unsigned h;
      h = a * 32'h9e3779b1 ^ (b + 32'h7f4a7c15);
      h ^= h >> 15;
      h *= 32'h85ebca6b;
      h ^= h >> 13;
      h *= 32'hc2b2ae35;
      h ^= h >> 16;
      return h;
    endfunction

    function int clamp8(int v);
      if (v < 0) return 0;
      if (v > 255) return 255;
      return v;
    endfunction

    function int absolute(int v);
      return (v < 0) ? -v : v;
    endfunction

    function int imax(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function int imin(int a, int b);
      return (a < b) ? a : b;
    endfunction

    function realtime tmax(realtime a, realtime b);
      return (a > b) ? a : b;
    endfunction

    // Generate one pixel of a pattern
    function int pattern_pixel(int pattern, int salt, int line, int col);
      int unsigned h;
      int kind, r, c, base, step;
      r = line % 8;
      c = col % 8;
      h = hash32(salt * 1031 + line / 8, col / 8);
      base = int'(h & 255);
      step = int'((h >> 8) & 31);
      if (pattern == PAT_NOISE) return int'(rand32() & 255);
      if (pattern == PAT_FILE) return int'(file_tiles[(col / 8) % imax(file_count, 1)][8 * (8 * r + c) +: 8]);
      if (pattern == PAT_SMOOTH) return clamp8(base / 2 + (r + c) * (step % 9) - 20 + int'(rand32() % 5));
      kind = int'((col / 8 + salt) % NKINDS);
      case (kind)
        0:  return 0;
        1:  return 1;
        2:  return 128;
        3:  return 200;
        4:  return 255;
        5:  return clamp8(base + c * (step + 1));
        6:  return clamp8(base - r * (step + 1));
        7:  return clamp8(base / 4 + (r + c) * (step / 2 + 2));
        8:  return (c < 1 + step % 7) ? base / 8 : 255 - base / 8;
        9:  return (r < 1 + step % 7) ? 255 - base / 8 : base / 8;
        10: return (c > r) ? 250 : 5;
        11: return int'(rand32() & 255);
        12: return ((r + c) % 2 == 1) ? 255 : 0;
        13: return 100 + int'(rand32() % 4);
        14: return clamp8(base + int'(rand32() % 33) - 16);
        15: return (c * c + r * 7 + base) & 255;
        16: return (r > 3 && c < 5) ? 240 - c * 3 : 12 + r;
        default: return clamp8(((c >= 4) ? 200 : 30) + ((r >= 4) ? -25 : 25) + int'(rand32() % 9));
      endcase
    endfunction

    // Count the planes k of a tile
    function int tile_planes(bit [511:0] px, bit count);
      int x [8][8];
      int max_m, k;
      bit low [7];
      bit high [7];
      max_m = 0;
      for (int b = 0; b < 7; b++) begin
        low[b] = 0;
        high[b] = 0;
      end
      for (int p = 0; p < 64; p++) x[p / 8][p % 8] = int'(px[8 * p +: 8]);
      for (int p = 1; p < 64; p++) begin : per_pixel
        int r, c, pred, e, m, branch;
        int w, n, nw, ww, ne, nn, nne, dh, dv, d, s;
        r = p / 8;
        c = p % 8;
        branch = -1;
        if (r == 0) pred = x[r][c - 1];
        else if (c == 0) pred = x[r - 1][c];
        else begin
          w   = x[r][c - 1];
          n   = x[r - 1][c];
          nw  = x[r - 1][c - 1];
          ww  = (c == 1) ? w : x[r][c - 2];
          ne  = (c == 7) ? n : x[r - 1][c + 1];
          nn  = (r == 1) ? n : x[r - 2][c];
          nne = (r == 1 || c == 7) ? ne : x[r - 2][c + 1];
          dh  = absolute(w - ww) + absolute(n - nw) + absolute(n - ne);
          dv  = absolute(w - nw) + absolute(n - nn) + absolute(ne - nne);
          d   = dv - dh;
          s   = 2 * w + 2 * n + ne - nw;
          if (d > 80)       begin pred = w;                   branch = 0; end
          else if (d < -80) begin pred = n;                   branch = 1; end
          else if (d > 32)  begin pred = (s + 4 * w) >>> 3;     branch = 2; end
          else if (d > 8)   begin pred = (3 * s + 4 * w) >>> 4; branch = 3; end
          else if (d < -32) begin pred = (s + 4 * n) >>> 3;     branch = 4; end
          else if (d < -8)  begin pred = (3 * s + 4 * n) >>> 4; branch = 5; end
          else              begin pred = s >>> 2;               branch = 6; end
          if (pred < 0) low[branch] = 1;
          if (pred > 255) high[branch] = 1;
          pred = clamp8(pred);
        end
        if (count && branch >= 0) branch_hits[branch]++;
        e = x[r][c] - pred;
        m = (e >= 0) ? 2 * e : -2 * e - 1;
        if (m > max_m) max_m = m;
      end
      k = 0;
      while ((1 << k) <= max_m) k++;
      if (count) plane_hits[k]++;

      // Count clamps only in predicted tiles, since a raw tile never uses them
      if (count && k < 9)
        for (int b = 0; b < 7; b++) begin
          clamp_low[b] += low[b];
          clamp_high[b] += high[b];
        end
      return k;
    endfunction

    // Gather a tile as the tile former reads it
    function bit [511:0] tile_pixels(int r, int tile);
      bit [511:0] px;
      int col;
      px = '0;
      for (int row = 0; row < 8; row++)
        for (int c = 0; c < 8; c++) begin
          col = tile * 8 + c;
          if (row < rec_lines[r] && col < rec_width[r][row])
            px[8 * (8 * row + c) +: 8] = store[rec_number[r] % STORE_SLOTS][row][col];
        end
      return px;
    endfunction

    // Start a strip at its first pixel
    function int open_record(realtime now);
      int r, older;
      r = rec_count;
      if (r >= MAX_REC) begin
        $display("ERROR %0.1f ns: testbench record table full", now);
        return MAX_REC - 1;
      end
      rec_count++;
      rec_number[r] = next_number;
      next_number = (next_number + 1) % 256;
      rec_epoch[r] = epoch;
      rec_state[r] = ST_FILLING;
      rec_lines[r] = 0;
      rec_tiles[r] = 0;
      for (int l = 0; l < 8; l++) rec_width[r][l] = 0;

      // The writer may wait for the strip buffer of the strip two back
      rec_sure_start[r] = now + 1000.0;
      older = 0;
      for (int i = r - 1; i >= 0; i--)
        if (rec_epoch[i] == epoch && (rec_state[i] == ST_CLOSED || rec_state[i] == ST_MAYBE)) begin
          older++;
          if (older == 2) begin
            rec_sure_start[r] = tmax(rec_sure_start[r], rec_fdone_max[i] + 1000.0);
            break;
          end
        end
      for (int l = 0; l < 8; l++)
        for (int c = 0; c < 1024; c++) store[rec_number[r] % STORE_SLOTS][l][c] = 8'd0;
      return r;
    endfunction

    // Close a strip and place its tiles in the ring
    function void close_record(int r, realtime now, bit tentative);
      int tiles, prev, k;
      bit [511:0] px;
      tiles = 0;
      for (int l = 0; l < rec_lines[r]; l++) tiles = imax(tiles, (rec_width[r][l] + 7) / 8);
      if (tiles == 0) tiles = 1;
      rec_tiles[r] = tiles;
      for (int t = 0; t < tiles; t++) begin
        px = tile_pixels(r, t);
        k = tile_planes(px, 1'b1);
        rec_planes[r][t] = k;
        rec_start[r][t] = w_total;
        w_total += (k == 9) ? 8 : k;
      end
      for (int t = tiles; t <= 128; t++) rec_start[r][t] = w_total;
      rec_close[r] = now;
      prev = -1;
      for (int i = r - 1; i >= 0; i--)
        if (rec_epoch[i] == epoch && (rec_state[i] == ST_CLOSED || rec_state[i] == ST_MAYBE)) begin
          prev = i;
          break;
        end

      // The tile former reads one tile row per cycle, so a strip needs at least 8 cycles a tile.
      // A raw tile leaves the compressor every 12 cycles, and 16 a tile also covers the reader,
      // which wins every bank and directory conflict with the ring writer.
      rec_done_min[r] = now + tiles * TILE_CYCLES_MIN * clk_period;
      rec_fstart_max[r] = now + 60 * clk_period;
      if (prev >= 0) begin
        rec_done_min[r] = tmax(now, rec_done_min[prev]) + tiles * TILE_CYCLES_MIN * clk_period;
        rec_fstart_max[r] = tmax(rec_fstart_max[r], rec_fdone_max[prev]);
      end
      rec_fdone_max[r] = rec_fstart_max[r] + (tiles * TILE_CYCLES_MAX + 40) * clk_period;
      rec_done_max[r] = rec_fdone_max[r] + DRAIN_CYCLES * clk_period;
      rec_state[r] = tentative ? ST_MAYBE : ST_CLOSED;
    endfunction

    // Settle a tentative strip once the chip has told whether it took it
    function void resolve_record(int r, bit taken);
      if (rec_state[r] != ST_MAYBE) return;
      if (taken) rec_state[r] = ST_CLOSED;
      else begin
        rec_state[r] = ST_DROPPED;
        next_number = rec_number[r];
        w_total = rec_start[r][0];
      end
    endfunction

    // Start a new epoch after rst_n or BIST
    function void new_epoch();
      for (int i = 0; i < rec_count; i++)
        if (rec_epoch[i] == epoch && rec_state[i] == ST_FILLING) rec_state[i] = ST_ABANDONED;
      epoch++;
      next_number = 0;
      w_total = 0;
    endfunction

    // Count a strip whose content the bench cannot know, such as one cut by an overflow
    function void add_unknown(realtime now);
      int r;
      r = open_record(now);
      rec_state[r] = ST_UNKNOWN;
      rec_tiles[r] = 1;
      rec_close[r] = now;
      for (int t = 0; t <= 128; t++) rec_start[r][t] = w_total;
    endfunction

    function void abandon_filling();
      for (int i = 0; i < rec_count; i++)
        if (rec_epoch[i] == epoch && rec_state[i] == ST_FILLING) rec_state[i] = ST_ABANDONED;
    endfunction

    // Find the latest record of a strip number
    function int find_record(int number);
      for (int i = rec_count - 1; i >= 0; i--)
        if (rec_epoch[i] == epoch && rec_number[i] == number && rec_state[i] != ST_DROPPED) return i;
      return -1;
    endfunction

    // Bound the ring write pointer at a given time
    function void pointer_bounds(realtime now, output int low, output int high);
      int n;
      low = 0;
      high = 0;
      for (int i = 0; i < rec_count; i++) begin
        if (rec_epoch[i] != epoch) continue;
        if (rec_state[i] != ST_CLOSED && rec_state[i] != ST_MAYBE) continue;
        if (now >= rec_close[i]) begin
          n = $rtoi((now - rec_close[i]) / (TILE_CYCLES_MIN * clk_period)) + 1;
          high = rec_start[i][imin(n, rec_tiles[i])];
        end
        if (rec_state[i] != ST_CLOSED) continue;
        if (now >= rec_done_max[i]) low = rec_start[i][rec_tiles[i]];
        else if (now > rec_fstart_max[i]) begin
          n = $rtoi((now - rec_fstart_max[i]) / (TILE_CYCLES_MAX * 1.25 * clk_period)) - 4;
          if (n > 0) low = imax(low, rec_start[i][imin(n, rec_tiles[i])]);
        end
      end
    endfunction

    // Predict the answer to a request checked at a given time
    function int expected_outcome(int strip, int tile, realtime now);
      int r, result, low, high;
      r = find_record(strip);
      if (r < 0) return REJECT;
      if (rec_state[r] == ST_FILLING || rec_state[r] == ST_ABANDONED) return REJECT;
      if (rec_state[r] == ST_UNKNOWN) return EITHER;
      if (now < rec_done_min[r]) return REJECT;
      if (tile >= rec_tiles[r]) return REJECT;
      result = ACCEPT;
      if (rec_state[r] == ST_MAYBE || now < rec_done_max[r]) result = EITHER;

      // A newer strip with the same slot takes the slot at its start
      for (int i = r + 1; i < rec_count; i++) begin
        if (rec_epoch[i] != epoch || rec_state[i] == ST_DROPPED) continue;
        if (rec_number[i] % 32 != strip % 32) continue;
        if (rec_state[i] != ST_MAYBE && now >= rec_sure_start[i]) return REJECT;
        result = EITHER;
      end

      // Eviction guard
      pointer_bounds(now, low, high);
      if (low - rec_start[r][tile] > GUARD) return REJECT;
      if (high - rec_start[r][tile] > GUARD) result = EITHER;
      return result;
    endfunction

    // Pick a tile that is readable now and for a while
    function bit pick_readable(output int strip, output int tile, input int words_margin);
      int cand [64];
      int n, newest, r, low, high;
      realtime now;
      now = $realtime;
      n = 0;
      newest = -1;
      for (int i = rec_count - 1; i >= 0; i--)
        if (rec_epoch[i] == epoch && rec_state[i] != ST_DROPPED) begin
          newest = i;
          break;
        end
      if (newest < 0) return 0;
      pointer_bounds(now + 5000.0, low, high);
      for (int i = newest; i >= 0 && i > newest - 28 && n < 64; i--) begin
        if (rec_epoch[i] != epoch || rec_state[i] != ST_CLOSED) continue;
        if (now < rec_done_max[i] + 200.0) continue;
        if (high + words_margin - rec_start[i][0] > GUARD) continue;
        cand[n] = i;
        n++;
      end
      if (n == 0) return 0;
      r = cand[rand_below(n)];
      strip = rec_number[r];
      tile = rand_below(rec_tiles[r]);
      return (expected_outcome(strip, tile, now) == ACCEPT);
    endfunction

  endclass

  strip_model m;
