module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
