// Request port

module tbuf_request_port (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       req_phase,
  input  logic       req_valid,
  input  logic [7:0] req_strip,
  input  logic [6:0] req_tile,
  output logic       req_ready,
  input  logic [2:0] free_slots,
  input  logic       drain,
  output logic       request_valid,
  output logic [7:0] request_strip,
  output logic [6:0] request_tile
);

  logic accept;

  // Take a request only at a rising req_clk edge
  assign accept = req_phase && req_valid && req_ready;

  // Count the request taken now, which free_slots does not show yet
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      req_ready     <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
      if (req_phase) begin
        req_ready <= !drain && (free_slots > 3'(accept));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      request_strip <= req_strip;
      request_tile  <= req_tile;
    end
  end

  // The request pads and req_ready are timed over two clk cycles. This holds
  // because no register they reach changes at an edge outside the phase.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clock) disable iff (!reset_n)
    !$past(req_phase) |-> $stable({req_ready, request_strip, request_tile}) && !request_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
