// Simulation model of the kit clock gate ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // The latch is open while CLK is low and closes on the rising edge, so a flop
  // on GCLK sees the enable from before the edge, as with the cell.
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
