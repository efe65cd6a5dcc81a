// Integrated clock gate model

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // Latch the enables while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
