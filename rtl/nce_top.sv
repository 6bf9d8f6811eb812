// Convolution engine top level: four partitions and the shared control and datapath.
module nce_top
  import nce_pkg::*;
(
  input  logic                  clk_i,
  input  logic                  rst_ni,

  // L1 PORT
  output logic                  l1_req_o,
  output logic                  l1_we_o,
  output logic [31:3]           l1_addr_o,
  output logic [CODE_WIDTH-1:0] l1_wdata_o,
  input  logic                  l1_gnt_i,
  input  logic                  l1_rvalid_i,
  input  logic [CODE_WIDTH-1:0] l1_rdata_i,

  // SAFETY CONTROLLER
  output logic                  fault_ce_o,
  output logic                  fault_ue_o,
  output logic                  fault_mismatch_o,
  output logic                  irq_o,

  // APB
  input  logic                  pclk_i,
  input  logic                  presetn_i,
  input  logic                  apb_psel_i,
  input  logic                  apb_penable_i,
  input  logic                  apb_pwrite_i,
  input  logic [11:0]           apb_paddr_i,
  input  logic [31:0]           apb_pwdata_i,
  output logic [31:0]           apb_prdata_o,
  output logic                  apb_pready_o,
  output logic                  apb_pslverr_o,

  // TEST
  input  logic                  scan_en_i,
  input  logic                  test_mode_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]           scan_in_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]           scan_out_o
);

  localparam int AGU_STATE_WIDTH = 132;
  localparam int STREAM_STATE_WIDTH = 187;

  // TEST
  // Every clock gate takes this net on SCE, the inferred ones included. The
  // top's own chains are stitched by the flow.
  logic test_clock_enable;

  assign test_clock_enable = test_mode_i | scan_en_i;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  // The core reset is asserted at a clock edge as well, because the L1 output
  // registers have no asynchronous reset, and controller state cleared
  // between edges would change their inputs inside the setup window.
  nce_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (core_rst_n)
  );

  nce_reset_sync u_apb_reset (
    .clk_i       (pclk_i),
    .rst_ni      (presetn_i),
    .test_mode_i (test_mode_i),
    .rst_no      (apb_rst_n)
  );

  // REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_ready;
  logic        reg_epoch;
  logic        reg_echo;
  logic [31:0] reg_rdata;
  logic        reg_err;

  nce_apb_if u_apb (
    .pclk_i        (pclk_i),
    .presetn_i     (apb_rst_n),
    .apb_psel_i    (apb_psel_i),
    .apb_penable_i (apb_penable_i),
    .apb_pwrite_i  (apb_pwrite_i),
    .apb_paddr_i   (apb_paddr_i),
    .apb_pwdata_i  (apb_pwdata_i),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_o (apb_pslverr_o),
    .core_ready_i  (reg_ready),
    .core_epoch_i  (reg_epoch),
    .echo_o        (reg_echo),
    .reg_req_o     (reg_req),
    .reg_write_o   (reg_write),
    .reg_addr_o    (reg_addr),
    .reg_wdata_o   (reg_wdata),
    .reg_ack_i     (reg_ack),
    .reg_rdata_i   (reg_rdata),
    .reg_err_i     (reg_err)
  );

  logic        redundancy;
  logic        reload;
  logic [31:3] waddr;
  logic [31:3] iaddr;
  logic [31:3] oaddr;
  logic [7:0]  out_w;
  logic [7:0]  out_h;
  logic [7:0]  in_groups;
  logic [7:0]  out_groups;
  logic [15:0] scale;
  logic [4:0]  shift;
  logic [7:0]  zero_point;
  logic [6:0]  diag_bit;
  logic [1:0]  diag_part;
  logic        diag_arm;
  logic        diag_persist;
  logic        diag_used;
  logic        start;
  logic        busy;
  logic        wvalid;
  logic        wmode;
  logic        done;
  logic        err_ue;
  logic        err_replay;
  logic        saturated;
  logic        ce_q;
  logic        ue_q;
  logic        mismatch;
  logic        issue_valid_q;
  logic        late_valid_q;

  nce_regs u_regs (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n),
    .reg_req_i        (reg_req),
    .reg_write_i      (reg_write),
    .reg_addr_i       (reg_addr),
    .reg_wdata_i      (reg_wdata),
    .reg_ack_o        (reg_ack),
    .reg_ready_o      (reg_ready),
    .reg_epoch_o      (reg_epoch),
    .reg_echo_i       (reg_echo),
    .reg_rdata_o      (reg_rdata),
    .reg_err_o        (reg_err),
    .mode_o           (redundancy),
    .reload_o         (reload),
    .waddr_o          (waddr),
    .iaddr_o          (iaddr),
    .oaddr_o          (oaddr),
    .out_w_o          (out_w),
    .out_h_o          (out_h),
    .in_groups_o      (in_groups),
    .out_groups_o     (out_groups),
    .scale_o          (scale),
    .shift_o          (shift),
    .zero_point_o     (zero_point),
    .diag_bit_o       (diag_bit),
    .diag_part_o      (diag_part),
    .diag_arm_o       (diag_arm),
    .diag_persist_o   (diag_persist),
    .start_o          (start),
    .irq_o            (irq_o),
    .busy_i           (busy),
    .wvalid_i         (wvalid),
    .wmode_i          (wmode),
    .done_i           (done),
    .err_ue_i         (err_ue),
    .err_replay_i     (err_replay),
    .sat_i            (saturated),
    .ce_event_i       (ce_q),
    .ue_event_i       (ue_q),
    .mismatch_event_i (mismatch),
    .issue_i          (issue_valid_q | late_valid_q),
    .diag_used_i      (diag_used)
  );

  // JOB CONSTANTS
  // Derived from the descriptor, which can't change while a job runs. Sizes
  // that a refused descriptor could overflow are cut to the bank's 10 bits.
  logic [7:0]  group_last_q;
  logic [7:0]  pair_last_q;
  logic [5:0]  pixel_group_last_q;
  logic [7:0]  row_last_q;
  logic [7:0]  out_group_last_q;
  logic [9:0]  in_groups_q;
  logic [9:0]  tile_weights_q;
  logic [9:0]  block_last_q;
  logic [9:0]  tile_columns_q;
  logic [9:0]  row_words_q;
  logic [9:0]  row_jump_q;
  logic [9:0]  fill_last_q;
  logic [15:0] pixel_step_q;
  logic [15:0] half_step_q;
  logic [15:0] tile_step_q;
  logic [15:0] pair_step_q;
  logic [15:0] out_groups_wide;
  logic [9:0]  in_groups_wide;
  logic [9:0]  row_words;

  assign in_groups_wide = 10'(in_groups);
  assign out_groups_wide = 16'(out_groups);
  assign row_words = 10'((10'(out_w) + 10'd2) * in_groups_wide);

  always_ff @(posedge clk_i or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_last_q <= '0;
      pair_last_q <= '0;
      pixel_group_last_q <= '0;
      row_last_q <= '0;
      out_group_last_q <= '0;
      in_groups_q <= '0;
      tile_weights_q <= '0;
      block_last_q <= '0;
      tile_columns_q <= '0;
      row_words_q <= '0;
      row_jump_q <= '0;
      fill_last_q <= '0;
      pixel_step_q <= '0;
      half_step_q <= '0;
      tile_step_q <= '0;
      pair_step_q <= '0;
    end else begin
      group_last_q <= in_groups - 8'd1;
      pair_last_q <= (redundancy ? out_groups : {1'b0, out_groups[7:1]}) - 8'd1;
      pixel_group_last_q <= out_w[7:2] - 6'd1;
      row_last_q <= out_h - 8'd1;
      out_group_last_q <= out_groups - 8'd1;
      in_groups_q <= in_groups_wide;
      tile_weights_q <= (in_groups_wide << 5) + (in_groups_wide << 2);
      block_last_q <= (in_groups_wide << 5) + (in_groups_wide << 2) - 10'd1;
      tile_columns_q <= in_groups_wide << 2;
      row_words_q <= row_words;
      row_jump_q <= row_words - (in_groups_wide << 1) - in_groups_wide + 10'd1;
      fill_last_q <= (row_words << 1) + row_words - 10'd1;
      pixel_step_q <= out_groups_wide;
      half_step_q <= 16'd1 - (out_groups_wide << 1) - out_groups_wide;
      tile_step_q <= redundancy ? out_groups_wide : out_groups_wide - 16'd1;
      pair_step_q <= 16'd1 - (16'(out_w) - 16'd1) * out_groups_wide;
    end
  end

  // STREAM CONTROLLER COPIES
  logic [STREAM_STATE_WIDTH-1:0] stream_state [3];
  logic [STREAM_STATE_WIDTH-1:0] stream_voted [3];
  logic [2:0]                    request_valid;
  logic [2:0]                    request_write;
  logic [31:3]                   request_address [3];
  logic [2:0]                    request_fill;
  logic [2:0]                    request_last;
  logic [2:0]                    request_bank;
  logic [3:0]                    request_parts [3];
  logic [9:0]                    request_local [3];
  logic [2:0]                    stream_busy;
  logic [2:0]                    stream_wvalid;
  logic [2:0]                    stream_wmode;
  logic [2:0]                    stream_done;
  logic [2:0]                    stream_err_ue;
  logic [2:0]                    stream_err_replay;
  logic [2:0]                    stream_run;
  logic [1:0]                    stream_complete [3];
  logic [1:0]                    stream_unwritten [3];
  logic                          run;
  logic [1:0]                    bank_complete;
  logic [1:0]                    unwritten;

  logic                          write_ready;
  logic                          fill_done;
  logic                          fill_done_bank;
  logic                          weights_done;
  logic                          commit;
  logic                          drain_row_end;
  logic                          drain_bank;

  // Each copy has its own voter, so that an upset in one voter's output
  // reaches one copy only and is outvoted in the next cycle.
  (* keep_hierarchy *)
  nce_voter #(.WIDTH(STREAM_STATE_WIDTH)) u_stream_voter0 (
    .a_i (stream_state[0]),
    .b_i (stream_state[1]),
    .c_i (stream_state[2]),
    .y_o (stream_voted[0])
  );

  (* keep_hierarchy *)
  nce_voter #(.WIDTH(STREAM_STATE_WIDTH)) u_stream_voter1 (
    .a_i (stream_state[0]),
    .b_i (stream_state[1]),
    .c_i (stream_state[2]),
    .y_o (stream_voted[1])
  );

  (* keep_hierarchy *)
  nce_voter #(.WIDTH(STREAM_STATE_WIDTH)) u_stream_voter2 (
    .a_i (stream_state[0]),
    .b_i (stream_state[1]),
    .c_i (stream_state[2]),
    .y_o (stream_voted[2])
  );

  (* keep_hierarchy *)
  nce_stream #(.STATE_WIDTH(STREAM_STATE_WIDTH)) u_stream0 (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .state_i             (stream_voted[0]),
    .state_o             (stream_state[0]),
    .start_i             (start),
    .redundancy_i        (redundancy),
    .reload_i            (reload),
    .waddr_i             (waddr),
    .iaddr_i             (iaddr),
    .oaddr_i             (oaddr),
    .out_group_last_i    (out_group_last_q),
    .block_last_i        (block_last_q),
    .row_words_i         (row_words_q),
    .fill_last_i         (fill_last_q),
    .row_last_i          (row_last_q),
    .pair_last_i         (pair_last_q),
    .pixel_group_last_i  (pixel_group_last_q),
    .pixel_step_i        (pixel_step_q),
    .half_step_i         (half_step_q),
    .tile_step_i         (tile_step_q),
    .pair_step_i         (pair_step_q),
    .gnt_i               (l1_gnt_i),
    .write_ready_i       (write_ready),
    .fill_done_i         (fill_done),
    .fill_done_bank_i    (fill_done_bank),
    .weights_done_i      (weights_done),
    .commit_i            (commit),
    .mismatch_i          (mismatch),
    .ue_i                (ue_q),
    .drain_row_end_i     (drain_row_end),
    .drain_bank_i        (drain_bank),
    .request_valid_o     (request_valid[0]),
    .request_write_o     (request_write[0]),
    .request_address_o   (request_address[0]),
    .request_fill_o      (request_fill[0]),
    .request_last_o      (request_last[0]),
    .request_bank_o      (request_bank[0]),
    .request_parts_o     (request_parts[0]),
    .request_local_o     (request_local[0]),
    .busy_o              (stream_busy[0]),
    .wvalid_o            (stream_wvalid[0]),
    .wmode_o             (stream_wmode[0]),
    .done_o              (stream_done[0]),
    .err_ue_o            (stream_err_ue[0]),
    .err_replay_o        (stream_err_replay[0]),
    .run_o               (stream_run[0]),
    .bank_complete_o     (stream_complete[0]),
    .unwritten_o         (stream_unwritten[0])
  );

  (* keep_hierarchy *)
  nce_stream #(.STATE_WIDTH(STREAM_STATE_WIDTH)) u_stream1 (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .state_i             (stream_voted[1]),
    .state_o             (stream_state[1]),
    .start_i             (start),
    .redundancy_i        (redundancy),
    .reload_i            (reload),
    .waddr_i             (waddr),
    .iaddr_i             (iaddr),
    .oaddr_i             (oaddr),
    .out_group_last_i    (out_group_last_q),
    .block_last_i        (block_last_q),
    .row_words_i         (row_words_q),
    .fill_last_i         (fill_last_q),
    .row_last_i          (row_last_q),
    .pair_last_i         (pair_last_q),
    .pixel_group_last_i  (pixel_group_last_q),
    .pixel_step_i        (pixel_step_q),
    .half_step_i         (half_step_q),
    .tile_step_i         (tile_step_q),
    .pair_step_i         (pair_step_q),
    .gnt_i               (l1_gnt_i),
    .write_ready_i       (write_ready),
    .fill_done_i         (fill_done),
    .fill_done_bank_i    (fill_done_bank),
    .weights_done_i      (weights_done),
    .commit_i            (commit),
    .mismatch_i          (mismatch),
    .ue_i                (ue_q),
    .drain_row_end_i     (drain_row_end),
    .drain_bank_i        (drain_bank),
    .request_valid_o     (request_valid[1]),
    .request_write_o     (request_write[1]),
    .request_address_o   (request_address[1]),
    .request_fill_o      (request_fill[1]),
    .request_last_o      (request_last[1]),
    .request_bank_o      (request_bank[1]),
    .request_parts_o     (request_parts[1]),
    .request_local_o     (request_local[1]),
    .busy_o              (stream_busy[1]),
    .wvalid_o            (stream_wvalid[1]),
    .wmode_o             (stream_wmode[1]),
    .done_o              (stream_done[1]),
    .err_ue_o            (stream_err_ue[1]),
    .err_replay_o        (stream_err_replay[1]),
    .run_o               (stream_run[1]),
    .bank_complete_o     (stream_complete[1]),
    .unwritten_o         (stream_unwritten[1])
  );

  (* keep_hierarchy *)
  nce_stream #(.STATE_WIDTH(STREAM_STATE_WIDTH)) u_stream2 (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .state_i             (stream_voted[2]),
    .state_o             (stream_state[2]),
    .start_i             (start),
    .redundancy_i        (redundancy),
    .reload_i            (reload),
    .waddr_i             (waddr),
    .iaddr_i             (iaddr),
    .oaddr_i             (oaddr),
    .out_group_last_i    (out_group_last_q),
    .block_last_i        (block_last_q),
    .row_words_i         (row_words_q),
    .fill_last_i         (fill_last_q),
    .row_last_i          (row_last_q),
    .pair_last_i         (pair_last_q),
    .pixel_group_last_i  (pixel_group_last_q),
    .pixel_step_i        (pixel_step_q),
    .half_step_i         (half_step_q),
    .tile_step_i         (tile_step_q),
    .pair_step_i         (pair_step_q),
    .gnt_i               (l1_gnt_i),
    .write_ready_i       (write_ready),
    .fill_done_i         (fill_done),
    .fill_done_bank_i    (fill_done_bank),
    .weights_done_i      (weights_done),
    .commit_i            (commit),
    .mismatch_i          (mismatch),
    .ue_i                (ue_q),
    .drain_row_end_i     (drain_row_end),
    .drain_bank_i        (drain_bank),
    .request_valid_o     (request_valid[2]),
    .request_write_o     (request_write[2]),
    .request_address_o   (request_address[2]),
    .request_fill_o      (request_fill[2]),
    .request_last_o      (request_last[2]),
    .request_bank_o      (request_bank[2]),
    .request_parts_o     (request_parts[2]),
    .request_local_o     (request_local[2]),
    .busy_o              (stream_busy[2]),
    .wvalid_o            (stream_wvalid[2]),
    .wmode_o             (stream_wmode[2]),
    .done_o              (stream_done[2]),
    .err_ue_o            (stream_err_ue[2]),
    .err_replay_o        (stream_err_replay[2]),
    .run_o               (stream_run[2]),
    .bank_complete_o     (stream_complete[2]),
    .unwritten_o         (stream_unwritten[2])
  );

  nce_voter #(.WIDTH(11)) u_status_voter (
    .a_i ({stream_busy[0], stream_wvalid[0], stream_wmode[0], stream_done[0], stream_err_ue[0],
           stream_err_replay[0], stream_run[0], stream_complete[0], stream_unwritten[0]}),
    .b_i ({stream_busy[1], stream_wvalid[1], stream_wmode[1], stream_done[1], stream_err_ue[1],
           stream_err_replay[1], stream_run[1], stream_complete[1], stream_unwritten[1]}),
    .c_i ({stream_busy[2], stream_wvalid[2], stream_wmode[2], stream_done[2], stream_err_ue[2],
           stream_err_replay[2], stream_run[2], stream_complete[2], stream_unwritten[2]}),
    .y_o ({busy, wvalid, wmode, done, err_ue, err_replay, run, bank_complete, unwritten})
  );

  // ADDRESS GENERATOR COPIES
  logic [AGU_STATE_WIDTH-1:0] agu_state [3];
  logic [AGU_STATE_WIDTH-1:0] agu_voted [3];
  logic [2:0]                 agu_valid;
  logic [2:0]                 agu_first;
  logic [2:0]                 agu_last;
  logic [2:0]                 agu_bank;
  logic [1:0]                 agu_column [3];
  logic [9:0]                 agu_weight_address [3];
  logic [9:0]                 agu_activation_address [3];
  logic [2:0]                 agu_row_end;
  logic [2:0]                 agu_drain_bank;

  (* keep_hierarchy *)
  nce_voter #(.WIDTH(AGU_STATE_WIDTH)) u_agu_voter0 (
    .a_i (agu_state[0]),
    .b_i (agu_state[1]),
    .c_i (agu_state[2]),
    .y_o (agu_voted[0])
  );

  (* keep_hierarchy *)
  nce_voter #(.WIDTH(AGU_STATE_WIDTH)) u_agu_voter1 (
    .a_i (agu_state[0]),
    .b_i (agu_state[1]),
    .c_i (agu_state[2]),
    .y_o (agu_voted[1])
  );

  (* keep_hierarchy *)
  nce_voter #(.WIDTH(AGU_STATE_WIDTH)) u_agu_voter2 (
    .a_i (agu_state[0]),
    .b_i (agu_state[1]),
    .c_i (agu_state[2]),
    .y_o (agu_voted[2])
  );

  (* keep_hierarchy *)
  nce_agu #(.STATE_WIDTH(AGU_STATE_WIDTH)) u_agu0 (
    .clk_i                      (clk_i),
    .rst_ni                     (core_rst_n),
    .state_i                    (agu_voted[0]),
    .state_o                    (agu_state[0]),
    .start_i                    (start),
    .run_i                      (run),
    .group_last_i               (group_last_q),
    .pair_last_i                (pair_last_q),
    .pixel_group_last_i         (pixel_group_last_q),
    .row_last_i                 (row_last_q),
    .in_groups_i                (in_groups_q),
    .tile_weights_i             (tile_weights_q),
    .tile_columns_i             (tile_columns_q),
    .row_jump_i                 (row_jump_q),
    .bank_complete_i            (bank_complete),
    .unwritten_i                (unwritten),
    .commit_i                   (commit),
    .mismatch_i                 (mismatch),
    .drain_row_end_o            (agu_row_end[0]),
    .drain_bank_o               (agu_drain_bank[0]),
    .issue_valid_o              (agu_valid[0]),
    .issue_first_o              (agu_first[0]),
    .issue_last_o               (agu_last[0]),
    .issue_bank_o               (agu_bank[0]),
    .issue_column_o             (agu_column[0]),
    .issue_weight_address_o     (agu_weight_address[0]),
    .issue_activation_address_o (agu_activation_address[0])
  );

  (* keep_hierarchy *)
  nce_agu #(.STATE_WIDTH(AGU_STATE_WIDTH)) u_agu1 (
    .clk_i                      (clk_i),
    .rst_ni                     (core_rst_n),
    .state_i                    (agu_voted[1]),
    .state_o                    (agu_state[1]),
    .start_i                    (start),
    .run_i                      (run),
    .group_last_i               (group_last_q),
    .pair_last_i                (pair_last_q),
    .pixel_group_last_i         (pixel_group_last_q),
    .row_last_i                 (row_last_q),
    .in_groups_i                (in_groups_q),
    .tile_weights_i             (tile_weights_q),
    .tile_columns_i             (tile_columns_q),
    .row_jump_i                 (row_jump_q),
    .bank_complete_i            (bank_complete),
    .unwritten_i                (unwritten),
    .commit_i                   (commit),
    .mismatch_i                 (mismatch),
    .drain_row_end_o            (agu_row_end[1]),
    .drain_bank_o               (agu_drain_bank[1]),
    .issue_valid_o              (agu_valid[1]),
    .issue_first_o              (agu_first[1]),
    .issue_last_o               (agu_last[1]),
    .issue_bank_o               (agu_bank[1]),
    .issue_column_o             (agu_column[1]),
    .issue_weight_address_o     (agu_weight_address[1]),
    .issue_activation_address_o (agu_activation_address[1])
  );

  (* keep_hierarchy *)
  nce_agu #(.STATE_WIDTH(AGU_STATE_WIDTH)) u_agu2 (
    .clk_i                      (clk_i),
    .rst_ni                     (core_rst_n),
    .state_i                    (agu_voted[2]),
    .state_o                    (agu_state[2]),
    .start_i                    (start),
    .run_i                      (run),
    .group_last_i               (group_last_q),
    .pair_last_i                (pair_last_q),
    .pixel_group_last_i         (pixel_group_last_q),
    .row_last_i                 (row_last_q),
    .in_groups_i                (in_groups_q),
    .tile_weights_i             (tile_weights_q),
    .tile_columns_i             (tile_columns_q),
    .row_jump_i                 (row_jump_q),
    .bank_complete_i            (bank_complete),
    .unwritten_i                (unwritten),
    .commit_i                   (commit),
    .mismatch_i                 (mismatch),
    .drain_row_end_o            (agu_row_end[2]),
    .drain_bank_o               (agu_drain_bank[2]),
    .issue_valid_o              (agu_valid[2]),
    .issue_first_o              (agu_first[2]),
    .issue_last_o               (agu_last[2]),
    .issue_bank_o               (agu_bank[2]),
    .issue_column_o             (agu_column[2]),
    .issue_weight_address_o     (agu_weight_address[2]),
    .issue_activation_address_o (agu_activation_address[2])
  );

  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic       issue_bank;
  logic [1:0] issue_column;
  logic [9:0] issue_weight_address;
  logic [9:0] issue_activation_address;

  nce_voter #(.WIDTH(28)) u_issue_voter (
    .a_i ({agu_valid[0], agu_first[0], agu_last[0], agu_bank[0], agu_column[0],
           agu_weight_address[0], agu_activation_address[0], agu_row_end[0], agu_drain_bank[0]}),
    .b_i ({agu_valid[1], agu_first[1], agu_last[1], agu_bank[1], agu_column[1],
           agu_weight_address[1], agu_activation_address[1], agu_row_end[1], agu_drain_bank[1]}),
    .c_i ({agu_valid[2], agu_first[2], agu_last[2], agu_bank[2], agu_column[2],
           agu_weight_address[2], agu_activation_address[2], agu_row_end[2], agu_drain_bank[2]}),
    .y_o ({issue_valid, issue_first, issue_last, issue_bank, issue_column,
           issue_weight_address, issue_activation_address, drain_row_end, drain_bank})
  );

  // ISSUE REGISTERS
  // The mismatch register clears the next cycle's issue, and through halt_i
  // the issues at the partition pins in its own cycle. Half 1 still receives
  // its copy of that cycle's half-0 issue one cycle later. PERF_CYCLES runs
  // from half 0's first issue to half 1's last.
  logic       read;
  logic       issue_first_q;
  logic       issue_last_q;
  logic [9:0] issue_address_q;
  logic       late_first_q;
  logic       late_last_q;
  logic [9:0] late_address_q;

  assign read = issue_valid & ~mismatch;

  always_ff @(posedge clk_i or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid_q <= 1'b0;
      late_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= read;
      late_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    issue_first_q <= issue_first;
    issue_last_q <= issue_last;
    issue_address_q <= issue_weight_address;
    late_first_q <= issue_first_q;
    late_last_q <= issue_last_q;
    late_address_q <= issue_address_q;
  end

  // L1 INTERFACE
  logic                  fill_write;
  logic                  fill_bank;
  logic [9:0]            fill_address;
  logic                  response_valid;
  logic [CODE_WIDTH-1:0] response_data;
  logic [3:0]            load_en;
  logic [9:0]            load_address;
  logic                  word_valid;
  logic [WORD_WIDTH-1:0] word;

  // Kept as a unit, so that the flow can place all of it in the L1 band.
  (* keep_hierarchy *)
  nce_l1_if u_l1 (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .test_clock_enable_i (test_clock_enable),
    .l1_req_o            (l1_req_o),
    .l1_we_o             (l1_we_o),
    .l1_addr_o           (l1_addr_o),
    .l1_wdata_o          (l1_wdata_o),
    .l1_gnt_i            (l1_gnt_i),
    .l1_rvalid_i         (l1_rvalid_i),
    .l1_rdata_i          (l1_rdata_i),
    .request_valid_i     (request_valid),
    .request_write_i     (request_write),
    .request_address_i   (request_address),
    .request_fill_i      (request_fill),
    .request_last_i      (request_last),
    .request_bank_i      (request_bank),
    .request_parts_i     (request_parts),
    .request_local_i     (request_local),
    .flush_i             (~busy),
    .word_valid_i        (word_valid),
    .word_i              (word),
    .write_ready_o       (write_ready),
    .fill_write_o        (fill_write),
    .fill_bank_o         (fill_bank),
    .fill_address_o      (fill_address),
    .response_valid_o    (response_valid),
    .response_data_o     (response_data),
    .load_en_o           (load_en),
    .load_address_o      (load_address),
    .fill_done_o         (fill_done),
    .fill_done_bank_o    (fill_done_bank),
    .weights_done_o      (weights_done)
  );

  // ACTIVATION BUFFER
  logic [1:0]            act_load;
  logic [1:0][1:0]            act_col;
  logic [1:0][WORD_WIDTH-1:0] act_data;
  logic                  act_ce;
  logic                  act_ue;

  nce_abuf u_abuf (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .test_clock_enable_i (test_clock_enable),
    .read_i              (read),
    .read_bank_i         (issue_bank),
    .read_address_i      (issue_activation_address),
    .read_column_i       (issue_column),
    .fill_write_i        (fill_write),
    .fill_bank_i         (fill_bank),
    .fill_address_i      (fill_address),
    .fill_data_valid_i   (response_valid),
    .fill_data_i         (response_data),
    .act_load_o          (act_load),
    .act_col_o           (act_col),
    .act_data_o          (act_data),
    .corrected_o         (act_ce),
    .uncorrectable_o     (act_ue)
  );

  // PARTITIONS
  logic [3:0]             drn_valid;
  logic [DRAIN_WIDTH-1:0] drn_data [4];
  logic [3:0]             drn_sat;
  logic [3:0]             part_ce;
  logic [3:0]             part_ue;

  nce_part u_part0 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .load_en_i   (load_en[0]),
    .load_addr_i (load_address),
    .load_data_i (response_data),
    .iss_valid_i (issue_valid_q),
    .iss_first_i (issue_first_q),
    .iss_last_i  (issue_last_q),
    .iss_raddr_i (issue_address_q),
    .act_load_i  (act_load[0]),
    .act_col_i   (act_col[0]),
    .act_data_i  (act_data[0]),
    .halt_i      (mismatch),
    .drn_valid_o (drn_valid[0]),
    .drn_data_o  (drn_data[0]),
    .drn_sat_o   (drn_sat[0]),
    .ecc_ce_o    (part_ce[0]),
    .ecc_ue_o    (part_ue[0]),
    .scan_en_i   (scan_en_i),
    .test_mode_i (test_mode_i),
    .scan_in_i   (scan_in_i[15:8]),
    .scan_out_o  (scan_out_o[15:8])
  );

  nce_part u_part1 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .load_en_i   (load_en[1]),
    .load_addr_i (load_address),
    .load_data_i (response_data),
    .iss_valid_i (issue_valid_q),
    .iss_first_i (issue_first_q),
    .iss_last_i  (issue_last_q),
    .iss_raddr_i (issue_address_q),
    .act_load_i  (act_load[0]),
    .act_col_i   (act_col[0]),
    .act_data_i  (act_data[0]),
    .halt_i      (mismatch),
    .drn_valid_o (drn_valid[1]),
    .drn_data_o  (drn_data[1]),
    .drn_sat_o   (drn_sat[1]),
    .ecc_ce_o    (part_ce[1]),
    .ecc_ue_o    (part_ue[1]),
    .scan_en_i   (scan_en_i),
    .test_mode_i (test_mode_i),
    .scan_in_i   (scan_in_i[23:16]),
    .scan_out_o  (scan_out_o[23:16])
  );

  nce_part u_part2 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .load_en_i   (load_en[2]),
    .load_addr_i (load_address),
    .load_data_i (response_data),
    .iss_valid_i (late_valid_q),
    .iss_first_i (late_first_q),
    .iss_last_i  (late_last_q),
    .iss_raddr_i (late_address_q),
    .act_load_i  (act_load[1]),
    .act_col_i   (act_col[1]),
    .act_data_i  (act_data[1]),
    .halt_i      (mismatch),
    .drn_valid_o (drn_valid[2]),
    .drn_data_o  (drn_data[2]),
    .drn_sat_o   (drn_sat[2]),
    .ecc_ce_o    (part_ce[2]),
    .ecc_ue_o    (part_ue[2]),
    .scan_en_i   (scan_en_i),
    .test_mode_i (test_mode_i),
    .scan_in_i   (scan_in_i[31:24]),
    .scan_out_o  (scan_out_o[31:24])
  );

  nce_part u_part3 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .load_en_i   (load_en[3]),
    .load_addr_i (load_address),
    .load_data_i (response_data),
    .iss_valid_i (late_valid_q),
    .iss_first_i (late_first_q),
    .iss_last_i  (late_last_q),
    .iss_raddr_i (late_address_q),
    .act_load_i  (act_load[1]),
    .act_col_i   (act_col[1]),
    .act_data_i  (act_data[1]),
    .halt_i      (mismatch),
    .drn_valid_o (drn_valid[3]),
    .drn_data_o  (drn_data[3]),
    .drn_sat_o   (drn_sat[3]),
    .ecc_ce_o    (part_ce[3]),
    .ecc_ue_o    (part_ue[3]),
    .scan_en_i   (scan_en_i),
    .test_mode_i (test_mode_i),
    .scan_in_i   (scan_in_i[39:32]),
    .scan_out_o  (scan_out_o[39:32])
  );

  // The top's own chains are connected by the flow.
  assign scan_out_o[7:0] = '0;

  // COMPARATOR
  logic [3:0]             consume;
  logic [DRAIN_WIDTH-1:0] head [4];
  logic                   drained;

  nce_cmp u_cmp (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .test_clock_enable_i (test_clock_enable),
    .drn_valid_i         (drn_valid),
    .drn_data_i          (drn_data),
    .drn_sat_i           (drn_sat),
    .redundancy_i        (redundancy),
    .run_i               (run),
    .diag_bit_i          (diag_bit),
    .diag_part_i         (diag_part),
    .diag_arm_i          (diag_arm),
    .diag_persist_i      (diag_persist),
    .diag_used_o         (diag_used),
    .consume_i           (consume),
    .head_o              (head),
    .drained_o           (drained),
    .mismatch_o          (mismatch),
    .commit_o            (commit),
    .saturated_o         (saturated)
  );

  // REQUANTIZER
  nce_requant u_requant (
    .clk_i               (clk_i),
    .rst_ni              (core_rst_n),
    .test_clock_enable_i (test_clock_enable),
    .start_i             (drained),
    .commit_i            (commit),
    .run_i               (run),
    .redundancy_i        (redundancy),
    .scale_i             (scale),
    .shift_i             (shift),
    .zero_point_i        (zero_point),
    .head_i              (head),
    .consume_o           (consume),
    .word_valid_o        (word_valid),
    .word_o              (word)
  );

  // ERROR EVENTS
  // Events of the five decoders merge into one register, and the fault
  // outputs follow it from registers at the north edge.
  logic fault_ce_q;
  logic fault_ue_q;
  logic fault_mismatch_q;

  always_ff @(posedge clk_i or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ce_q <= 1'b0;
      ue_q <= 1'b0;
      fault_ce_q <= 1'b0;
      fault_ue_q <= 1'b0;
      fault_mismatch_q <= 1'b0;
    end else begin
      ce_q <= (|part_ce) | act_ce;
      ue_q <= (|part_ue) | act_ue;
      fault_ce_q <= ce_q;
      fault_ue_q <= ue_q;
      fault_mismatch_q <= mismatch;
    end
  end

  assign fault_ce_o = fault_ce_q;
  assign fault_ue_o = fault_ue_q;
  assign fault_mismatch_o = fault_mismatch_q;

endmodule
