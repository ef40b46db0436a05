// Two-state model of the kit's clock gate: the latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;

  assign GCLK = CLK & open;
endmodule
