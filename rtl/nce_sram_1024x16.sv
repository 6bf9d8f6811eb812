// Single-port 1024x16 SRAM of the kit holding one check byte per word in its low half.
module nce_sram_1024x16 (
  input  logic       clk_i,
  input  logic       req_i,
  input  logic       we_i,
  input  logic [9:0] addr_i,
  input  logic [7:0] wdata_i,
  output logic [7:0] rdata_o
);

  // The high byte is masked off on every write and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (req_i),
    .A_WEN       (we_i),
    .A_REN       (~we_i),
    .A_ADDR      (addr_i),
    .A_DIN       ({8'h00, wdata_i}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (16'h00FF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  assign rdata_o = macro_rdata[7:0];

endmodule
