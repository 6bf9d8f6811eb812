// Single-port 512x64 SRAM of the kit with its test port tied off.
module nce_sram_512x64 (
  input  logic        clk_i,
  input  logic        req_i,
  input  logic        we_i,
  input  logic [8:0]  addr_i,
  input  logic [63:0] wdata_i,
  output logic [63:0] rdata_o
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (req_i),
    .A_WEN       (we_i),
    .A_REN       (~we_i),
    .A_ADDR      (addr_i),
    .A_DIN       (wdata_i),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_o),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
