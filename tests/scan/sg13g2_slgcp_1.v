// Scan clock gate of the kit, modelled from its Liberty function for netlist simulation.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  // The enable latch is transparent while CLK is low, as the cell's statetable gives.
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
