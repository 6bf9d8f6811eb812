// Latch-based clock gate of the kit, with its scan enable.
module nce_clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic clk_o
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_i),
    .GATE (enable_i),
    .SCE  (test_enable_i),
    .GCLK (clk_o)
  );

endmodule
