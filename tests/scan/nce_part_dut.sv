// Partition netlist in shift mode, with its functional inputs held low.
module scan_dut (
  input  logic        shift_clk_i,
  input  logic        scan_en_i,
  input  logic        test_mode_i,
  input  logic [39:0] scan_in_i,
  output logic [39:0] scan_out_o
);

  logic [95:0] drain_data;
  logic drain_valid;
  logic ecc_ce;
  logic ecc_ue;

  nce_part u_part (
    .clk_i       (shift_clk_i),
    .rst_ni      (1'b1),
    .load_en_i   (1'b0),
    .load_addr_i (10'd0),
    .load_data_i (72'd0),
    .iss_valid_i (1'b0),
    .iss_first_i (1'b0),
    .iss_last_i  (1'b0),
    .iss_raddr_i (10'd0),
    .act_load_i  (1'b0),
    .act_col_i   (2'd0),
    .act_data_i  (64'd0),
    .halt_i      (1'b0),
    .drn_valid_o (drain_valid),
    .drn_data_o  (drain_data),
    .ecc_ce_o    (ecc_ce),
    .ecc_ue_o    (ecc_ue),
    .scan_en_i   (scan_en_i),
    .test_mode_i (test_mode_i),
    .scan_in_i   (scan_in_i[7:0]),
    .scan_out_o  (scan_out_o[7:0])
  );

  assign scan_out_o[39:8] = '0;

endmodule
