// Ring writer

module tbuf_ring_writer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [3:0]  tile_planes,
  input  logic [7:0]  tile_pixel0,
  input  logic [6:0]  tile_index,
  input  logic [7:0]  tile_strip,
  input  logic [7:0]  tile_count,
  input  logic        tile_last,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word,
  output logic [3:0]  queue_room,
  output logic        entry_room,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [13:0] write_address,
  output logic [63:0] write_data,
  output logic        entry_write,
  input  logic        entry_grant,
  output logic [11:0] entry_index,
  output logic [31:0] entry,
  output logic [15:0] write_pointer,
  output logic        strip_done,
  output logic [4:0]  done_slot,
  output logic [2:0]  done_tag,
  output logic [7:0]  done_tiles,
  output logic [7:0]  last_strip,
  output logic        strip_valid,
  output logic        idle
);

  // A tile whose directory entry waits for its words to reach the banks
  typedef struct packed {
    logic [7:0]  strip;
    logic [6:0]  tile;
    logic [7:0]  pixel0;
    logic [3:0]  planes;
    logic [15:0] start;
    logic [5:0]  finish;
    logic [7:0]  count;
    logic        last;
  } pending_t;

  logic [3:0]       header_words;
  logic [3:0]       expected;
  logic [15:0]      pointer;
  logic [13:0]      written;
  logic [7:0][63:0] queue;
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [3:0]       queue_count;
  logic [1:0]       pending_count;
  logic             pending_head;
  logic             pending_tail;
  pending_t         head;
  logic [5:0]       head_distance;
  logic [7:0]       done_strip;
  logic [7:0]       done_count;
  logic             take_header;
  logic             push;
  logic             pop;

  // Store eight words for a raw tile (9 planes)
  assign header_words = tile_planes[3] ? 4'd8 : {1'b0, tile_planes[2:0]};

  // Take a header once the last tile's words are all queued and an entry
  // slot is free; take each word beside or after its header
  assign tile_ready  = (expected == 4'd0) && (pending_count != 2'd2);
  assign take_header = tile_valid && tile_ready;
  assign word_ready  = (queue_count != 4'd8) && (expected != 4'd0 || take_header);
  assign push        = word_valid && word_ready;
  assign write_valid = (queue_count != 4'd0);
  assign pop         = write_valid && write_ready;

  // Tell the compressor how much it can hand over without waiting
  assign queue_room = 4'd8 - queue_count;
  assign entry_room = (pending_count != 2'd2);

  // Count the words queued, written and still to come for the current tile
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      expected    <= '0;
      pointer     <= '0;
      written     <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (restart) begin
      expected    <= '0;
      pointer     <= '0;
      written     <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (take_header) begin
        expected <= header_words - 4'(push);
      end else if (push) begin
        expected <= expected - 4'd1;
      end

      // Assign ring pointers as words are taken
      if (push) begin
        pointer    <= pointer + 16'd1;
        queue_tail <= queue_tail + 3'd1;
      end

      if (pop) begin
        written    <= written + 14'd1;
        queue_head <= queue_head + 3'd1;
      end

      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // Queue the words
  always_ff @(posedge clock) begin
    if (push) begin
      queue[queue_tail] <= word;
    end
  end

  assign write_address = written;
  assign write_data    = queue[queue_head];
  assign write_pointer = pointer;

  // Hold up to two tiles' entries, the oldest first
  logic [1:0] pending_write;

  assign pending_tail  = pending_head ^ (pending_count == 2'd1);
  assign pending_write = take_header ? (2'b01 << pending_tail) : 2'b00;

  pending_t   slots [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    always_ff @(posedge clock) begin
      if (pending_write[slot]) begin
        slots[slot] <= '{strip: tile_strip, tile: tile_index, pixel0: tile_pixel0,
                         planes: tile_planes, start: pointer,
                         finish: pointer[5:0] + 6'(header_words), count: tile_count,
                         last: tile_last};
      end
    end
  end

  assign head = slots[pending_head];

  // Write the oldest entry once its last word has left the queue
  assign head_distance = written[5:0] - head.finish;
  assign entry_write   = (pending_count != 2'd0) && !head_distance[5];
  assign entry_index   = {head.strip[4:0], head.tile};
  assign entry         = {1'b1, head.strip[7:5], head.pixel0, head.planes, head.start};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_head  <= 1'b0;
      pending_count <= '0;
      strip_done    <= 1'b0;
      done_strip    <= '0;
      done_count    <= '0;
      last_strip    <= '0;
      strip_valid   <= 1'b0;
    end else if (restart) begin
      pending_head  <= 1'b0;
      pending_count <= '0;
      strip_done    <= 1'b0;
      done_strip    <= '0;
      done_count    <= '0;
      last_strip    <= '0;
      strip_valid   <= 1'b0;
    end else begin
      strip_done    <= entry_grant && head.last;
      pending_count <= pending_count + 2'(take_header) - 2'(entry_grant);
      if (entry_grant) begin
        pending_head <= !pending_head;
        done_strip   <= head.strip;
        done_count   <= head.count;
        if (head.last) begin
          last_strip  <= head.strip;
          strip_valid <= 1'b1;
        end
      end
    end
  end

  assign done_slot  = done_strip[4:0];
  assign done_tag   = done_strip[7:5];
  assign done_tiles = done_count;

  assign idle = (pending_count == 2'd0) && (expected == 4'd0);

endmodule
