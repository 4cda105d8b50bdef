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

  typedef enum logic [1:0] {
    HEADER,
    WORDS,
    ENTRY
  } state_t;

  state_t           state;
  logic [3:0]       header_words;
  logic [3:0]       words_left;
  logic [3:0]       planes;
  logic [7:0]       pixel0;
  logic [6:0]       tile;
  logic [7:0]       strip;
  logic [7:0]       count;
  logic             last;
  logic [15:0]      start;
  logic [15:0]      pointer;
  logic [13:0]      written;
  logic [3:0][63:0] queue;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             take_header;
  logic             push;
  logic             pop;

  // Store eight words for a raw tile (9 planes)
  assign header_words = tile_planes[3] ? 4'd8 : {1'b0, tile_planes[2:0]};

  // Take headers and words, hand words to the banks
  assign tile_ready  = (state == HEADER);
  assign take_header = tile_valid && tile_ready;
  assign word_ready  = (state == WORDS) && (queue_count != 3'd4);
  assign push        = word_valid && word_ready;
  assign write_valid = (queue_count != 3'd0);
  assign pop         = write_valid && write_ready;

  // Sequence the tiles
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state       <= HEADER;
      pointer     <= '0;
      written     <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      strip_done  <= 1'b0;
      last_strip  <= '0;
      strip_valid <= 1'b0;
    end else if (restart) begin
      state       <= HEADER;
      pointer     <= '0;
      written     <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      strip_done  <= 1'b0;
      last_strip  <= '0;
      strip_valid <= 1'b0;
    end else begin
      strip_done <= 1'b0;

      case (state)
        HEADER: begin
          if (tile_valid) begin
            state <= (header_words == 4'd0) ? ENTRY : WORDS;
          end
        end
        WORDS: begin
          if (push && (words_left == 4'd1)) begin
            state <= ENTRY;
          end
        end
        default: begin
          if (entry_grant) begin
            state      <= HEADER;
            strip_done <= last;
            if (last) begin
              last_strip  <= strip;
              strip_valid <= 1'b1;
            end
          end
        end
      endcase

      // Assign ring pointers as words are taken
      if (push) begin
        pointer    <= pointer + 16'd1;
        queue_tail <= queue_tail + 2'd1;
      end

      if (pop) begin
        written    <= written + 14'd1;
        queue_head <= queue_head + 2'd1;
      end

      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // Hold the header and queue the words
  always_ff @(posedge clock) begin
    if (take_header) begin
      planes     <= tile_planes;
      pixel0     <= tile_pixel0;
      tile       <= tile_index;
      strip      <= tile_strip;
      count      <= tile_count;
      last       <= tile_last;
      start      <= pointer;
      words_left <= header_words;
    end else if (push) begin
      words_left <= words_left - 4'd1;
    end

    if (push) begin
      queue[queue_tail] <= word;
    end
  end

  assign write_address = written;
  assign write_data    = queue[queue_head];
  assign write_pointer = pointer;

  // Write the entry once the tile's last word has left the queue
  assign entry_write = (state == ENTRY) && (queue_count == 3'd0);
  assign entry_index = {strip[4:0], tile};
  assign entry       = {1'b1, strip[7:5], pixel0, planes, start};

  assign done_slot  = strip[4:0];
  assign done_tag   = strip[7:5];
  assign done_tiles = count;

  assign idle = (state == HEADER);

endmodule
