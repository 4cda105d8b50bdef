// Clock gate models for netlist simulation

// Clock gate, latch open while CLK is low
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

// Clock gate with a test enable
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
