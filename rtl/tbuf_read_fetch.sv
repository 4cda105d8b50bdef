// Tile fetch

module tbuf_read_fetch #(
  parameter int READ_TILES = 3
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             request_valid,
  output logic [2:0]       free_slots,
  input  logic             check_valid,
  input  logic             check_accept,
  input  logic [15:0]      check_start,
  input  logic [3:0]       check_planes,
  input  logic [7:0]       check_pixel0,
  output logic             read_valid,
  output logic [13:0]      read_address,
  input  logic [63:0]      read_data,
  output logic             head_valid,
  output logic             head_error,
  output logic [3:0]       head_planes,
  output logic [7:0]       head_pixel0,
  output logic [7:0][63:0] head_words,
  input  logic             head_release,
  output logic             idle
);

  localparam int SLOT_BITS = (READ_TILES > 2) ? 2 : 1;

  typedef logic [SLOT_BITS-1:0] slot_t;

  // Advance a slot number in circular order
  function automatic slot_t next_slot(slot_t slot);
    return (slot == slot_t'(READ_TILES - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Count stored words; a raw tile (9) has eight
  function automatic logic [3:0] word_count(logic [3:0] planes);
    return planes[3] ? 4'd8 : {1'b0, planes[2:0]};
  endfunction

  logic [READ_TILES-1:0]            slot_waiting;
  logic [READ_TILES-1:0]            slot_filled;
  logic [READ_TILES-1:0]            slot_error;
  logic [READ_TILES-1:0][3:0]       slot_planes;
  logic [READ_TILES-1:0][7:0]       slot_pixel0;
  logic [READ_TILES-1:0][13:0]      slot_start;
  logic [READ_TILES-1:0][7:0][63:0] slot_words;

  slot_t       check_slot;
  slot_t       next_fetch;
  slot_t       head_slot;
  logic [3:0]  arriving_count;
  logic        stored;
  logic [3:0]  stored_count;
  logic [13:0] stored_start;
  logic        candidate;
  logic [3:0]  candidate_count;
  logic [13:0] candidate_start;
  logic        fetch_active;
  slot_t       fetch_slot;
  logic [2:0]  fetch_word;
  logic [2:0]  fetch_last;
  logic [13:0] fetch_address;
  logic        engine_last;
  logic        start_now;
  logic        start_next;
  logic        take;
  slot_t       read_slot;
  logic [2:0]  read_word;
  logic        read_last;
  logic [2:0]  return_valid;
  logic [2:0]  return_last;
  slot_t       return_slot [3];
  logic [2:0]  return_word [3];

  // Count free slots
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_slots <= 3'(READ_TILES);
    end else begin
      free_slots <= free_slots - 3'(request_valid) + 3'(head_release);
    end
  end

  assign idle = (free_slots == 3'(READ_TILES));

  // Read the slot next in line, never past READ_TILES
  always_comb begin
    stored       = 1'b0;
    stored_count = 4'd0;
    stored_start = '0;
    for (int index = 0; index < READ_TILES; index++) begin
      if (next_fetch == slot_t'(index)) begin
        stored       = slot_waiting[index];
        stored_count = slot_error[index] ? 4'd0 : word_count(slot_planes[index]);
        stored_start = slot_start[index];
      end
    end
  end

  // Pick the next tile to fetch. A checked tile waiting in slot next_fetch
  // goes first, else the check arriving now, which is always for that slot.
  assign arriving_count  = check_accept ? word_count(check_planes) : 4'd0;
  assign candidate       = stored || check_valid;
  assign candidate_count = stored ? stored_count : arriving_count;
  assign candidate_start = stored ? stored_start : check_start[13:0];

  // Start a tile at once when the engine is free, or in the cycle after its
  // last word. Tiles without words pass straight through.
  assign engine_last = fetch_active && (fetch_word == fetch_last);
  assign start_now   = candidate && (candidate_count != 4'd0) && !fetch_active;
  assign start_next  = candidate && (candidate_count != 4'd0) && engine_last;
  assign take        = candidate && ((candidate_count == 4'd0) || !fetch_active || engine_last);

  // Read one word a cycle. Word 0 of a tile that finds the engine free
  // leaves straight from the check register, so that its bank port loads at
  // edge 4 of the read pipeline.
  assign read_valid   = fetch_active || start_now;
  assign read_address = fetch_active ? fetch_address : candidate_start;
  assign read_slot    = fetch_active ? fetch_slot : next_fetch;
  assign read_word    = fetch_active ? fetch_word : 3'd0;
  assign read_last    = fetch_active ? engine_last : (candidate_count == 4'd1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_active <= 1'b0;
    end else begin
      fetch_active <= start_next || (read_valid && !read_last);
    end
  end

  always_ff @(posedge clock) begin
    if (start_next) begin
      fetch_slot    <= next_fetch;
      fetch_word    <= 3'd0;
      fetch_last    <= 3'(candidate_count - 4'd1);
      fetch_address <= candidate_start;
    end else if (read_valid) begin
      fetch_slot    <= read_slot;
      fetch_word    <= read_word + 3'd1;
      fetch_address <= read_address + 14'd1;
      if (start_now) begin
        fetch_last <= 3'(candidate_count - 4'd1);
      end
    end
  end

  // Follow each word through the three edges of the bank
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clock) begin
    return_last    <= {return_last[1:0], read_last};
    return_slot[0] <= read_slot;
    return_slot[1] <= return_slot[0];
    return_slot[2] <= return_slot[1];
    return_word[0] <= read_word;
    return_word[1] <= return_word[0];
    return_word[2] <= return_word[1];
  end

  // Track slot order and state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_slot   <= '0;
      next_fetch   <= '0;
      head_slot    <= '0;
      slot_waiting <= '0;
      slot_filled  <= '0;
    end else begin
      if (check_valid) begin
        check_slot <= next_slot(check_slot);
      end
      if (take) begin
        next_fetch <= next_slot(next_fetch);
      end
      if (head_release) begin
        head_slot <= next_slot(head_slot);
      end

      for (int index = 0; index < READ_TILES; index++) begin
        if (take && stored && (next_fetch == slot_t'(index))) begin
          slot_waiting[index] <= 1'b0;
        end
        if (check_valid && (check_slot == slot_t'(index)) && !(take && !stored)) begin
          slot_waiting[index] <= 1'b1;
        end

        if (head_release && (head_slot == slot_t'(index))) begin
          slot_filled[index] <= 1'b0;
        end
        if (check_valid && (check_slot == slot_t'(index)) && (arriving_count == 4'd0)) begin
          slot_filled[index] <= 1'b1;
        end
        // Mark the slot full one edge before its last word lands, because the
        // decompressor reads the planes no earlier than a cycle after head_valid.
        if (return_valid[1] && return_last[1] && (return_slot[1] == slot_t'(index))) begin
          slot_filled[index] <= 1'b1;
        end
      end
    end
  end

  // Keep the check results
  always_ff @(posedge clock) begin
    for (int index = 0; index < READ_TILES; index++) begin
      if (check_valid && (check_slot == slot_t'(index))) begin
        slot_error[index]  <= !check_accept;
        slot_planes[index] <= check_planes;
        slot_pixel0[index] <= check_pixel0;
        slot_start[index]  <= check_start[13:0];
      end
    end
  end

  // Store each word on its own gated clock
  for (genvar slot = 0; slot < READ_TILES; slot++) begin : g_slot
    for (genvar index = 0; index < 8; index++) begin : g_word
      logic        word_clock;
      logic [63:0] stored_word;

      tbuf_clock_gate u_gate (
        .clock       (clock),
        .enable      (return_valid[2] && (return_slot[2] == slot_t'(slot))
                      && (return_word[2] == 3'(index))),
        .test_enable (scan_enable),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        stored_word <= read_data;
      end

      assign slot_words[slot][index] = stored_word;
    end
  end

  // Present the oldest slot
  always_comb begin
    head_valid  = 1'b0;
    head_error  = 1'b0;
    head_planes = '0;
    head_pixel0 = '0;
    head_words  = '0;
    for (int index = 0; index < READ_TILES; index++) begin
      if (head_slot == slot_t'(index)) begin
        head_valid  = slot_filled[index];
        head_error  = slot_error[index];
        head_planes = slot_planes[index];
        head_pixel0 = slot_pixel0[index];
        head_words  = slot_words[index];
      end
    end
  end

endmodule
