// Sensor port unit test

module tbuf_sensor_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic [7:0] sen_data = 8'd0;
  logic       sen_fval = 1'b0;
  logic       sen_lval = 1'b0;
  logic       fifo_write;
  logic [9:0] fifo_entry;

  tbuf_sensor_port dut (
    .clock      (clock),
    .reset_n    (reset_n),
    .sen_data   (sen_data),
    .sen_fval   (sen_fval),
    .sen_lval   (sen_lval),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry)
  );

  always #6.25 clock = !clock;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Entries expected, and the cycle gap to the entry before (0 = any)
  logic [9:0] expected[$];
  int         expected_gap[$];
  int         cycle = 0;
  int         last_write_cycle = 0;
  int         entries = 0;
  bit         unchecked = 1'b0;

  always @(posedge clock) begin
    #1;
    cycle++;
    if (fifo_write) begin
      entries++;
      if (unchecked) begin
        if (fifo_entry[9:8] == KIND_FRAME) begin
          fail("frame start coded inside a running frame");
        end
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected entry %03h", fifo_entry));
      end else begin
        logic [9:0] entry;
        int         gap;
        entry = expected.pop_front();
        gap = expected_gap.pop_front();
        if (fifo_entry !== entry) begin
          fail($sformatf("entry %03h, expected %03h", fifo_entry, entry));
        end
        if (gap != 0 && cycle - last_write_cycle != gap) begin
          fail($sformatf("entry %03h came %0d cycles after the one before", fifo_entry,
                         cycle - last_write_cycle));
        end
      end
      last_write_cycle = cycle;
    end
  end

  function automatic logic [7:0] pixel_value(int frame, int row, int column);
    return 8'(frame * 89 + row * 37 + column * 11 + (column >> 4));
  endfunction

  // Drive one strobe cycle
  task automatic drive(bit fval, bit lval, logic [7:0] data);
    @(posedge clock);
    #5.6;
    sen_fval = fval;
    sen_lval = lval;
    sen_data = data;
  endtask

  task automatic push(logic [1:0] kind, logic [7:0] data, int gap);
    expected.push_back({kind, data});
    expected_gap.push_back(gap);
  endtask

  // Frame with blanking; joint drops lval and fval together on the last line
  task automatic frame(int id, int height, int width, int line_blank, int frame_blank, bit joint,
                       bit coded = 1'b1);
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        drive(1'b1, 1'b1, pixel_value(id, r, c));
        if (coded) begin
          push((c != 0) ? KIND_PIXEL : ((r == 0) ? KIND_FRAME : KIND_LINE), pixel_value(id, r, c),
               (c != 0) ? 1 : 0);
        end
      end
      if (!(joint && r == height - 1)) begin
        if (coded) begin
          push(KIND_END, 8'h00, 1);
        end
        repeat (line_blank) begin
          drive(1'b1, 1'b0, 8'hEE);
        end
      end
    end
    if (coded) begin
      push(KIND_END, 8'h01, joint ? 1 : line_blank);
    end
    repeat (frame_blank) begin
      drive(1'b0, 1'b0, 8'hDD);
    end
  endtask

  task automatic report_step(string name);
    repeat (4) @(posedge clock);
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries missing", expected.size()));
      expected.delete();
      expected_gap.delete();
    end
    $display("  %s: %0d entries, errors %0d", name, entries, errors);
  endtask

  initial begin
    $display("tbuf_sensor_port: unit test");
    repeat (4) @(posedge clock);
    reset_n = 1'b1;
    repeat (4) @(posedge clock);

    frame(1, 4, 16, 3, 5, 1'b0);
    report_step("frame with line and frame blanking");

    frame(2, 3, 9, 1, 1, 1'b1);
    frame(3, 3, 1, 1, 1, 1'b0);
    report_step("one-cycle blanking, joint end, 1-pixel lines");

    // fval falls while lval stays high: one frame end ends the line
    drive(1'b1, 1'b1, 8'h11);
    push(KIND_FRAME, 8'h11, 0);
    drive(1'b1, 1'b1, 8'h12);
    push(KIND_PIXEL, 8'h12, 1);
    drive(1'b0, 1'b1, 8'h13);
    push(KIND_END, 8'h01, 1);
    drive(1'b0, 1'b0, 8'h00);
    frame(4, 2, 5, 2, 3, 1'b0);
    report_step("fval falling with lval high");

    // lval without fval is not a pixel; fval without lines gives a frame end
    drive(1'b0, 1'b1, 8'h21);
    drive(1'b0, 1'b1, 8'h22);
    drive(1'b0, 1'b0, 8'h00);
    drive(1'b1, 1'b0, 8'h00);
    drive(1'b1, 1'b0, 8'h00);
    drive(1'b0, 1'b0, 8'h00);
    push(KIND_END, 8'h01, 0);
    drive(1'b0, 1'b0, 8'h00);
    report_step("strobes without pixels");

    // Reset released inside a frame: its lines are not a frame start
    unchecked = 1'b1;
    drive(1'b1, 1'b0, 8'h00);
    reset_n = 1'b0;
    drive(1'b1, 1'b1, 8'h31);
    drive(1'b1, 1'b1, 8'h32);
    reset_n = 1'b1;
    drive(1'b1, 1'b1, 8'h33);
    drive(1'b1, 1'b0, 8'h00);
    drive(1'b1, 1'b1, 8'h34);
    drive(1'b1, 1'b1, 8'h35);
    drive(1'b0, 1'b0, 8'h00);
    drive(1'b0, 1'b0, 8'h00);
    repeat (3) @(posedge clock);
    unchecked = 1'b0;
    frame(5, 2, 4, 1, 2, 1'b0);
    report_step("reset released inside a frame");

    // Frame starting in the first cycle after the release
    drive(1'b0, 1'b0, 8'h00);
    reset_n = 1'b0;
    drive(1'b0, 1'b0, 8'h00);
    drive(1'b0, 1'b0, 8'h00);
    reset_n = 1'b1;
    frame(6, 2, 4, 1, 2, 1'b0);
    report_step("frame right after the release");

    $display("tbuf_sensor_port: %0d entries, %0d errors", entries, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
