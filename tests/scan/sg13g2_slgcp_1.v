// ---------------------------------------------------------------
// sg13g2_slgcp_1.v: clock gate model for the shift simulation
// ---------------------------------------------------------------

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  // enable latch, open while CLK is low
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
