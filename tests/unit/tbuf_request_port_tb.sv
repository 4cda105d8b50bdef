// Request port testbench

module tbuf_request_port_tb;

  localparam int READ_TILES = 3;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic       divider = 1'b0;
  logic       req_phase;
  logic       req_valid = 1'b0;
  logic [7:0] req_strip = '0;
  logic [6:0] req_tile = '0;
  logic       req_ready;
  logic [2:0] free_slots = 3'(READ_TILES);
  logic       drain = 1'b0;
  logic       request_valid;
  logic [7:0] request_strip;
  logic [6:0] request_tile;

  int         failures = 0;
  int         checks = 0;
  int         accepted = 0;
  int         cycle = 0;
  logic       accept_seen = 1'b0;
  logic       ready_expected = 1'b0;
  logic [2:0] ready_after [$];
  logic [14:0] request_seen;
  int         taken = 0;

  always #5 clock = ~clock;

  // req_clk divider: req_phase is high in the cycle before req_clk rises
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  assign req_phase = !divider && reset_n;

  tbuf_request_port dut (
    .clock         (clock),
    .reset_n       (reset_n),
    .req_phase     (req_phase),
    .req_valid     (req_valid),
    .req_strip     (req_strip),
    .req_tile      (req_tile),
    .req_ready     (req_ready),
    .free_slots    (free_slots),
    .drain         (drain),
    .request_valid (request_valid),
    .request_strip (request_strip),
    .request_tile  (request_tile)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Check the outputs against the values before each edge
  always @(posedge clock) begin
    logic accept;
    logic ready_before;

    cycle++;
    accept       = req_phase && req_valid && req_ready;
    ready_before = req_ready;
    if (reset_n) begin
      check(request_valid == accept_seen, "request_valid one cycle after the accepting edge");
      if (accept_seen) begin
        check({request_strip, request_tile} == request_seen, "request fields");
      end
      check(req_ready == ready_expected, "req_ready value");
      check(free_slots <= 3'(READ_TILES), "no slot taken twice");
    end
    accept_seen = accept;
    if (accept) begin
      request_seen = {req_strip, req_tile};
      accepted++;
    end
    if (req_phase) begin
      ready_expected = !drain && (free_slots > 3'(accept));
    end
  end

  // Read fetch stand-in: counts the request the cycle after request_valid
  always @(posedge clock) begin
    logic release_now;

    release_now = (free_slots < 3'(READ_TILES)) && ($urandom_range(0, 9) < 2);
    #1;
    if (!reset_n) begin
      free_slots = 3'(READ_TILES);
    end else begin
      free_slots = free_slots - 3'(request_valid_seen) + 3'(release_now);
    end
  end

  logic request_valid_seen;

  always @(posedge clock) begin
    request_valid_seen = request_valid;
  end

  // Host: drives after req_clk rises and holds a request until it is taken
  always @(posedge clock) begin
    logic taken_now;

    taken_now = req_phase && req_valid && req_ready;
    if (req_phase) begin
      #1;
      if (taken_now || !req_valid) begin
        req_valid = ($urandom_range(0, 9) < 8);
        req_strip = 8'($urandom);
        req_tile  = 7'($urandom);
      end
    end
  end

  initial begin
    $display("request port: reset holds req_ready low");
    repeat (5) @(posedge clock);
    check(req_ready == 1'b0, "req_ready low in reset");
    #1;
    reset_n = 1'b1;

    $display("request port: random requests and releases");
    repeat (20000) @(posedge clock);

    $display("request port: drain");
    drain = 1'b1;
    repeat (4) @(posedge clock);
    check(req_ready == 1'b0, "req_ready low while draining");
    repeat (100) @(posedge clock);
    drain = 1'b0;
    repeat (4) @(posedge clock);

    $display("request port: reset in operation");
    #1;
    reset_n = 1'b0;
    #1;
    check(req_ready == 1'b0 && request_valid == 1'b0, "reset clears req_ready");
    repeat (3) @(posedge clock);
    #1;
    accept_seen    = 1'b0;
    ready_expected = 1'b0;
    reset_n = 1'b1;
    repeat (1000) @(posedge clock);

    $display("request port: %0d checks, %0d requests accepted", checks, accepted);
    check(accepted > 3000, "requests were accepted");
    if (failures == 0) begin
      $display("RESULT PASS tbuf_request_port_tb");
    end else begin
      $display("RESULT FAIL tbuf_request_port_tb (%0d failures)", failures);
    end
    $finish;
  end

endmodule
