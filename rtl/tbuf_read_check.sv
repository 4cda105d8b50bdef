// Request checks

module tbuf_read_check (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        request_valid,
  input  logic [7:0]  request_strip,
  input  logic [6:0]  request_tile,
  input  logic        strip_start,
  input  logic [7:0]  strip_start_number,
  input  logic        strip_done,
  input  logic [4:0]  done_slot,
  input  logic [2:0]  done_tag,
  input  logic [7:0]  done_tiles,
  input  logic [15:0] write_pointer,
  output logic        lookup_valid,
  output logic [11:0] lookup_index,
  input  logic [31:0] lookup_entry,
  output logic        check_valid,
  output logic        check_accept,
  output logic [15:0] check_start,
  output logic [3:0]  check_planes,
  output logic [7:0]  check_pixel0
);

  // Largest distance the eviction guard accepts
  localparam logic [15:0] GUARD_LIMIT = 16'd16384 - 16'd32;

  logic [31:0]      slot_complete;
  logic [31:0][2:0] slot_tag;
  logic [31:0][7:0] slot_tiles;
  logic [4:0]       slot;
  logic             slot_ok;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_slot_ok;
  logic [1:0][2:0]  stage_tag;
  logic [15:0]      distance;
  logic             entry_ok;

  // Update the slot table; a start wins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_complete <= '0;
    end else if (restart) begin
      slot_complete <= '0;
    end else begin
      if (strip_done) begin
        slot_complete[done_slot] <= 1'b1;
      end
      if (strip_start) begin
        slot_complete[strip_start_number[4:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (strip_done) begin
      slot_tag[done_slot]   <= done_tag;
      slot_tiles[done_slot] <= done_tiles;
    end
  end

  // Send the entry address straight to the directory
  assign lookup_valid = request_valid;
  assign lookup_index = {request_strip[4:0], request_tile};

  // Check the slot (rules 1 to 3)
  assign slot    = request_strip[4:0];
  assign slot_ok = slot_complete[slot]
                   && (slot_tag[slot] == request_strip[7:5])
                   && ({1'b0, request_tile} < slot_tiles[slot]);

  // Carry the request to the entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], request_valid};
    end
  end

  always_ff @(posedge clock) begin
    stage_slot_ok <= {stage_slot_ok[0], slot_ok};
    stage_tag     <= {stage_tag[0], request_strip[7:5]};
  end

  // Check the entry and the eviction guard (rules 4 and 5)
  assign distance = write_pointer - lookup_entry[15:0];
  assign entry_ok = lookup_entry[31]
                    && (lookup_entry[30:28] == stage_tag[1])
                    && (distance <= GUARD_LIMIT);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clock) begin
    check_accept <= stage_slot_ok[1] && entry_ok;
    check_start  <= lookup_entry[15:0];
    check_planes <= lookup_entry[19:16];
    check_pixel0 <= lookup_entry[27:20];
  end

endmodule
