module withdrawn_macro (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [63:0] data
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist memory (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(data)
  );

endmodule
