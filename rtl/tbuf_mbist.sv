// Memory BIST controller

module tbuf_mbist (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        bist_start,
  input  logic        read_idle,
  input  logic        write_idle,
  output logic        drain,
  output logic        restart,
  output logic        bist_mode,
  output logic [3:0]  bist_select,
  output logic        bist_write,
  output logic        bist_read,
  output logic [10:0] bist_address,
  output logic        bist_data,
  output logic        bist_expect,
  input  logic [13:0] bist_fail,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [13:0] bist_result
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    QUIET,
    ENTER,
    MARCH,
    FLUSH,
    LEAVE,
    FINISH
  } state_t;

  // Drain settle time, longer than a request in flight takes to show in read_idle
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // Flush for five cycles: four for the last compare and one idle cycle
  localparam logic [3:0] FLUSH_CYCLES = 4'd4;

  localparam logic [3:0] LAST_MACRO = 4'd13;

  state_t      state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic        write_phase;
  logic        busy;

  logic        down;
  logic [10:0] top;
  logic        at_end;
  logic        address_done;
  logic        both_ops;
  logic        next_down;

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign next_down    = (element == 3'd2) || (element == 3'd3);
  assign top          = bist_select[3] ? 11'd1023 : 11'd2047;
  assign at_end       = down ? (bist_address == 11'd0) : (bist_address == top);
  assign both_ops     = (element != 3'd0) && (element != 3'd5);
  assign address_done = !both_ops || write_phase;

  // Sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state      <= IDLE;
      wait_count <= 4'd0;
      busy       <= 1'b0;
      restart    <= 1'b0;
      bist_mode  <= 1'b0;
    end else begin
      restart <= 1'b0;
      unique case (state)
        IDLE: begin
          if (bist_start) begin
            state      <= DRAIN;
            busy       <= 1'b1;
            wait_count <= 4'd0;
          end
        end
        DRAIN: begin
          if (!(read_idle && write_idle)) begin
            wait_count <= 4'd0;
          end else if (wait_count == SETTLE_CYCLES) begin
            state <= QUIET;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        QUIET: begin
          state     <= ENTER;
          bist_mode <= 1'b1;
        end
        ENTER: begin
          state <= MARCH;
        end
        MARCH: begin
          if (address_done && at_end && element == 3'd5 && bist_select == LAST_MACRO) begin
            state      <= FLUSH;
            wait_count <= 4'd0;
          end
        end
        FLUSH: begin
          if (wait_count == FLUSH_CYCLES) begin
            state     <= LEAVE;
            bist_mode <= 1'b0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        LEAVE: begin
          state   <= FINISH;
          restart <= 1'b1;
        end
        FINISH: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  assign drain     = busy;
  assign bist_busy = busy;

  // March commands, one per cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_select  <= 4'd0;
      bist_address <= 11'd0;
      element      <= 3'd0;
      write_phase  <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
    end else if (state == ENTER) begin
      bist_select  <= 4'd0;
      bist_address <= 11'd0;
      element      <= 3'd0;
      write_phase  <= 1'b0;
      bist_write   <= 1'b1;
    end else if (state == MARCH) begin
      if (!address_done) begin
        write_phase <= 1'b1;
        bist_read   <= 1'b0;
        bist_write  <= 1'b1;
      end else if (!at_end) begin
        bist_address <= down ? bist_address - 11'd1 : bist_address + 11'd1;
        write_phase  <= 1'b0;
        bist_read    <= both_ops || (element == 3'd5);
        bist_write   <= (element == 3'd0);
      end else if (element != 3'd5) begin
        element      <= element + 3'd1;
        bist_address <= next_down ? top : 11'd0;
        write_phase  <= 1'b0;
        bist_read    <= 1'b1;
        bist_write   <= 1'b0;
      end else if (bist_select != LAST_MACRO) begin
        bist_select  <= bist_select + 4'd1;
        element      <= 3'd0;
        bist_address <= 11'd0;
        write_phase  <= 1'b0;
        bist_read    <= 1'b0;
        bist_write   <= 1'b1;
      end else begin
        bist_read  <= 1'b0;
        bist_write <= 1'b0;
      end
    end
  end

  // Solid backgrounds: elements 0, 2 and 4 write 0, elements 1 and 3 write 1,
  // and every read expects the opposite of its element's write
  assign bist_data   = element[0];
  assign bist_expect = !element[0];

  // Results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_done   <= 1'b0;
      bist_pass   <= 1'b0;
      bist_result <= 14'd0;
    end else if (state == IDLE && bist_start) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else if (state == LEAVE) begin
      bist_done   <= 1'b1;
      bist_pass   <= (bist_fail == 14'd0);
      bist_result <= bist_fail;
    end
  end

endmodule
