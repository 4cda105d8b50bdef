// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;
  localparam real PERIOD_NS = 50.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sen_pclk = 1'b0;
  logic       sen_rst_n = 1'b0;
  logic       sen_fval = 1'b0;
  logic       sen_lval = 1'b0;
  logic [7:0] sen_data = '0;
  logic       req_valid = 1'b0;
  logic [7:0] req_strip = '0;
  logic [6:0] req_tile = '0;
  logic       ring_clk = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_sdi = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  wire        req_clk, req_ready, pix_clk, pix_valid, pix_error, ring_sdo;
  wire  [7:0] pix_data;

  tbuf_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sen_pclk   (sen_pclk),
    .sen_rst_n  (sen_rst_n),
    .sen_fval   (sen_fval),
    .sen_lval   (sen_lval),
    .sen_data   (sen_data),
    .req_clk    (req_clk),
    .req_valid  (req_valid),
    .req_strip  (req_strip),
    .req_tile   (req_tile),
    .req_ready  (req_ready),
    .pix_clk    (pix_clk),
    .pix_valid  (pix_valid),
    .pix_error  (pix_error),
    .pix_data   (pix_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int flops [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  int errors [CHAINS];
  int checked [CHAINS];

  // Stop at a broken input
  // $finish takes effect only at the end of the time step, so the caller is
  // held here to keep the shift from starting.
  task automatic give_up(input string reason);
    $display("SCAN FAIL: %s", reason);
    $finish;
    forever @(posedge clk);
  endtask

  // Read the traced chain lengths
  task automatic read_chains();
    string path;
    int file, chain, count, latches, inverted, fields;
    if (!$value$plusargs("chains=%s", path)) give_up("no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) give_up($sformatf("cannot open %s", path));
    for (int index = 0; index < CHAINS; index++) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, count, latches, inverted);
      if (fields != 4 || chain != index || count <= 0)
        give_up($sformatf("line %0d of %s is not a chain", index + 1, path));
      flops[index] = count;
      invert[index] = inverted[0];
    end
    $fclose(file);
  endtask

  // Fill each chain's input with 0011 and 0101 runs, then a 16-bit LFSR
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int step = 0; step < MAX_SHIFTS; step++) begin
        if (step < 32) pattern[chain][step] = step[3] ? step[0] : step[1];
        else begin
          pattern[chain][step] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0);
        end
      end
    end
  endtask

  initial begin
    int longest, shifts;
    read_chains();
    make_patterns();
    longest = 0;
    foreach (flops[chain]) if (flops[chain] > longest) longest = flops[chain];
    shifts = 2 * longest + 64;
    if (shifts > MAX_SHIFTS) give_up($sformatf("%0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS));
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, longest, shifts, PERIOD_NS);

    // Reset with the test clock running
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    sen_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift, and compare each output with the bit put in exactly flops[chain] shifts before
    for (int step = 0; step <= shifts; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= flops[chain]) begin
          bit expected;
          expected = pattern[chain][step - flops[chain]] ^ invert[chain];
          checked[chain]++;
          if (pix_data[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan: chain %0d shift %0d: pix_data %b, expected %b", chain, step, pix_data[chain], expected);
            errors[chain]++;
          end
        end
        if (step < shifts) sen_data[chain] = pattern[chain][step];
      end
      if (step % 500 == 0) $display("scan: %0d of %0d shifts", step, shifts);
    end

    // Judge each chain
    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan: chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, flops[chain], checked[chain],
                 errors[chain]);
        if (errors[chain] != 0 || checked[chain] < flops[chain]) failed++;
      end
      if (failed == 0) $display("SCAN PASS");
      else $display("SCAN FAIL: %0d chains", failed);
    end
    $finish;
  end
endmodule
