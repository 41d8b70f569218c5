// Clock gates with scan enable, which the cells read from Liberty leave out

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule
