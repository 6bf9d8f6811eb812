// Top netlist in shift mode, both clocks on the shift clock and every functional input held low.
module scan_dut (
  input  logic        shift_clk_i,
  input  logic        scan_en_i,
  input  logic        test_mode_i,
  input  logic [39:0] scan_in_i,
  output logic [39:0] scan_out_o
);

  logic l1_req;
  logic l1_we;
  logic [28:0] l1_addr;
  logic [71:0] l1_wdata;
  logic fault_ce;
  logic fault_ue;
  logic fault_mismatch;
  logic irq;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  nce_top u_top (
    .clk_i            (shift_clk_i),
    .rst_ni           (1'b1),
    .l1_req_o         (l1_req),
    .l1_we_o          (l1_we),
    .l1_addr_o        (l1_addr),
    .l1_wdata_o       (l1_wdata),
    .l1_gnt_i         (1'b0),
    .l1_rvalid_i      (1'b0),
    .l1_rdata_i       (72'd0),
    .fault_ce_o       (fault_ce),
    .fault_ue_o       (fault_ue),
    .fault_mismatch_o (fault_mismatch),
    .irq_o            (irq),
    .pclk_i           (shift_clk_i),
    .presetn_i        (1'b1),
    .apb_psel_i       (1'b0),
    .apb_penable_i    (1'b0),
    .apb_pwrite_i     (1'b0),
    .apb_paddr_i      (12'd0),
    .apb_pwdata_i     (32'd0),
    .apb_prdata_o     (apb_prdata),
    .apb_pready_o     (apb_pready),
    .apb_pslverr_o    (apb_pslverr),
    .scan_en_i        (scan_en_i),
    .test_mode_i      (test_mode_i),
    .scan_in_i        (scan_in_i),
    .scan_out_o       (scan_out_o)
  );

endmodule
