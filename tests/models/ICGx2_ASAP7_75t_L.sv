// Model of the LVT clock gate, which the kit has in RVT only
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  logic enable_latched;

  // always_latch also runs at time zero, so the latch is open before the
  // first rising edge and that edge is not lost.
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
