// Strip writer

module tbuf_strip_writer (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             clear,
  input  logic             capture_enable,
  input  logic             drain,
  input  logic             restart,
  input  logic             fifo_valid,
  input  logic [9:0]       fifo_data,
  output logic             fifo_take,
  output logic             buffer_write,
  output logic             buffer_select,
  output logic [9:0]       buffer_address,
  output logic [63:0]      buffer_data,
  output logic [1:0]       strip_full,
  input  logic [1:0]       strip_release,
  output logic [1:0][7:0]  strip_number,
  output logic [1:0][3:0]  strip_lines,
  output logic [1:0][63:0] strip_line_words,
  output logic [1:0][7:0]  strip_tiles,
  output logic             strip_start,
  output logic [7:0]       strip_start_number,
  output logic [7:0]       frame_first,
  output logic             frame_active,
  output logic             idle
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  logic [1:0]      kind;
  logic [7:0]      pixel;
  logic            abandon;

  logic            taking;
  logic            line_open;
  logic            strip_open;
  logic            fill;
  logic [2:0]      line;
  logic [10:0]     column;
  logic [6:0][7:0] pack;
  logic [7:0]      number;
  logic            handover;
  logic            handover_buffer;

  logic            close_line;
  logic            close_strip;
  logic            open_strip;
  logic            open_line;
  logic            add_pixel;
  logic            frame_begin;
  logic            frame_skip;
  logic            frame_end;

  logic            partial_word;
  logic            word_done;
  logic            word_write;
  logic [7:0]      line_words;

  assign kind    = fifo_data[9:8];
  assign pixel   = fifo_data[7:0];
  assign abandon = clear || drain || restart;

  // Decide what to do with the head entry
  always_comb begin
    fifo_take   = 1'b0;
    close_line  = 1'b0;
    close_strip = 1'b0;
    open_strip  = 1'b0;
    open_line   = 1'b0;
    add_pixel   = 1'b0;
    frame_begin = 1'b0;
    frame_skip  = 1'b0;
    frame_end   = 1'b0;

    // Entries that open or close a strip are looked at twice. The first look
    // closes what is open and leaves the entry at the head, the second takes it.
    if (abandon) begin
      fifo_take = fifo_valid;
    end else if (fifo_valid) begin
      unique case (kind)
        KIND_FRAME: begin
          if (line_open || strip_open) begin
            close_line  = line_open;
            close_strip = 1'b1;
          end else if (!capture_enable) begin
            fifo_take  = 1'b1;
            frame_skip = 1'b1;
          end else if (!strip_full[fill]) begin
            fifo_take   = 1'b1;
            open_strip  = 1'b1;
            open_line   = 1'b1;
            frame_begin = 1'b1;
          end
        end
        KIND_LINE: begin
          if (!taking) begin
            fifo_take = 1'b1;
          end else if (line_open) begin
            close_line  = 1'b1;
            close_strip = (line == 3'd7);
          end else if (strip_open) begin
            fifo_take = 1'b1;
            open_line = 1'b1;
          end else if (!strip_full[fill]) begin
            fifo_take  = 1'b1;
            open_strip = 1'b1;
            open_line  = 1'b1;
          end
        end
        KIND_PIXEL: begin
          fifo_take = 1'b1;
          add_pixel = line_open && !column[10];
        end
        KIND_END: begin
          fifo_take   = 1'b1;
          close_line  = line_open;
          close_strip = (line_open && line == 3'd7) || (pixel[0] && strip_open);
          frame_end   = pixel[0];
        end
      endcase
    end
  end

  // Count the words of the closing line
  assign partial_word = (column[2:0] != 3'd0);
  assign word_done    = add_pixel && (column[2:0] == 3'd7);
  assign word_write   = word_done || (close_line && partial_word);
  assign line_words   = column[10:3] + {7'd0, partial_word};

  // Fill state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      taking       <= 1'b0;
      line_open    <= 1'b0;
      strip_open   <= 1'b0;
      fill         <= 1'b0;
      line         <= 3'd0;
      column       <= 11'd0;
      number       <= 8'd0;
      frame_first  <= 8'd0;
      frame_active <= 1'b0;
    end else begin
      if (abandon) begin
        taking       <= 1'b0;
        line_open    <= 1'b0;
        strip_open   <= 1'b0;
        frame_active <= 1'b0;
      end else begin
        if (frame_begin) begin
          taking       <= 1'b1;
          frame_active <= 1'b1;
          frame_first  <= number;
        end else if (frame_skip) begin
          taking       <= 1'b0;
          frame_active <= 1'b0;
        end else if (frame_end) begin
          frame_active <= 1'b0;
        end

        if (open_line) begin
          line_open <= 1'b1;
        end else if (close_line) begin
          line_open <= 1'b0;
        end

        if (open_strip) begin
          strip_open <= 1'b1;
          number     <= number + 8'd1;
        end else if (close_strip) begin
          strip_open <= 1'b0;
          fill       <= !fill;
        end
      end

      if (abandon || close_strip) begin
        line <= 3'd0;
      end else if (close_line) begin
        line <= line + 3'd1;
      end

      if (open_line) begin
        column <= 11'd1;
      end else if (add_pixel) begin
        column <= column + 11'd1;
      end

      // Start again from buffer 0 and strip 0 after BIST
      if (restart) begin
        fill        <= 1'b0;
        number      <= 8'd0;
        frame_first <= 8'd0;
      end
    end
  end

  // Pack pixels into words
  always_ff @(posedge clock) begin
    for (int i = 0; i < 7; i++) begin
      if (open_line || (add_pixel && column[2:0] == 3'd0)) begin
        pack[i] <= (i == 0) ? pixel : 8'h00;
      end else if (add_pixel && column[2:0] == 3'(i)) begin
        pack[i] <= pixel;
      end
    end
  end

  // Write words into the strip buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= word_write;
    end
  end

  always_ff @(posedge clock) begin
    if (word_write) begin
      buffer_select  <= fill;
      buffer_address <= {line, column[9:3]};
      buffer_data    <= word_done ? {pixel, pack} : {8'h00, pack};
    end
  end

  // Keep the strip information of each buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strip_number     <= '0;
      strip_lines      <= '0;
      strip_line_words <= '0;
      strip_tiles      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill == 1'(b)) begin
          if (open_strip) begin
            strip_number[b]     <= number;
            strip_lines[b]      <= 4'd0;
            strip_line_words[b] <= '0;
            strip_tiles[b]      <= 8'd0;
          end else if (close_line) begin
            strip_lines[b] <= {1'b0, line} + 4'd1;
            // Decode the line to constant slices. Yosys writes a variable
            // part-select target as a select at a negative offset, which a
            // model built by Verilator reads from bit 0, so lines 1 to 7
            // would stay at zero.
            for (int index = 0; index < 8; index++) begin
              if (line == 3'(index)) begin
                strip_line_words[b][index*8 +: 8] <= line_words;
              end
            end
            if (line_words > strip_tiles[b]) begin
              strip_tiles[b] <= line_words;
            end
          end
        end
      end
    end
  end

  // Hand over closed strips
  // strip_full rises a cycle after the last word write, so the first read of
  // the tile former can never meet that write at the macro.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      handover        <= 1'b0;
      handover_buffer <= 1'b0;
      strip_full      <= 2'b00;
    end else begin
      handover <= close_strip;
      if (close_strip) begin
        handover_buffer <= fill;
      end
      for (int b = 0; b < 2; b++) begin
        if (handover && handover_buffer == 1'(b)) begin
          strip_full[b] <= 1'b1;
        end else if (strip_release[b]) begin
          strip_full[b] <= 1'b0;
        end
      end
    end
  end

  // Report strip starts to the read check
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strip_start        <= 1'b0;
      strip_start_number <= 8'd0;
    end else begin
      strip_start <= open_strip;
      if (open_strip) begin
        strip_start_number <= number;
      end
    end
  end

  assign idle = !line_open && !strip_open && !handover && !buffer_write && (strip_full == 2'b00);

endmodule
