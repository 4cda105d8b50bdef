// Pad models for netlist simulation

// Input pad
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

// Output pad
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

// Bond pad
module bondpad_70x70 (input pad);
endmodule

// Supply pads, corners and fillers of the pad ring
module sg13g2_IOPadVdd;
endmodule
module sg13g2_IOPadVss;
endmodule
module sg13g2_IOPadIOVdd;
endmodule
module sg13g2_IOPadIOVss;
endmodule
module sg13g2_Corner;
endmodule
module sg13g2_Filler200;
endmodule
module sg13g2_Filler400;
endmodule
module sg13g2_Filler1000;
endmodule
module sg13g2_Filler2000;
endmodule
module sg13g2_Filler4000;
endmodule
module sg13g2_Filler10000;
endmodule
