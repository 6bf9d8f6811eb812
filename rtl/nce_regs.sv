// Core-domain register file, answering the register handshake from the APB side.
module nce_regs (
  input  logic        clk_i,
  input  logic        rst_ni,

  // HANDSHAKE
  input  logic        reg_req_i,          // from the APB domain
  input  logic        reg_write_i,
  input  logic [11:2] reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic        reg_ready_o,
  output logic        reg_epoch_o,
  input  logic        reg_echo_i,         // from the APB domain
  output logic [31:0] reg_rdata_o,
  output logic        reg_err_o,

  // JOB DESCRIPTOR
  output logic        mode_o,
  output logic        reload_o,
  output logic [31:3] waddr_o,
  output logic [31:3] iaddr_o,
  output logic [31:3] oaddr_o,
  output logic [7:0]  out_w_o,
  output logic [7:0]  out_h_o,
  output logic [7:0]  in_groups_o,
  output logic [7:0]  out_groups_o,
  output logic [15:0] scale_o,
  output logic [4:0]  shift_o,
  output logic [7:0]  zero_point_o,
  output logic [6:0]  diag_bit_o,
  output logic [1:0]  diag_part_o,
  output logic        diag_arm_o,
  output logic        diag_persist_o,
  output logic        start_o,
  output logic        irq_o,

  // CORE STATE AND EVENTS
  input  logic        busy_i,
  input  logic        wvalid_i,
  input  logic        wmode_i,
  input  logic        done_i,
  input  logic        err_ue_i,
  input  logic        err_replay_i,
  input  logic        sat_i,
  input  logic        ce_event_i,
  input  logic        ue_event_i,
  input  logic        mismatch_event_i,
  input  logic        issue_i,
  input  logic        diag_used_i
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WADDR = 12'h00C;
  localparam logic [11:0] ADDR_IADDR = 12'h010;
  localparam logic [11:0] ADDR_OADDR = 12'h014;
  localparam logic [11:0] ADDR_DIMS = 12'h018;
  localparam logic [11:0] ADDR_QUANT = 12'h01C;
  localparam logic [11:0] ADDR_CE_COUNT = 12'h020;
  localparam logic [11:0] ADDR_UE_COUNT = 12'h024;
  localparam logic [11:0] ADDR_MISMATCH_COUNT = 12'h028;
  localparam logic [11:0] ADDR_DIAG = 12'h02C;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_ID = 12'h03C;
  localparam logic [31:0] ENGINE_ID = 32'h4E43_4501;

  // REQUEST SYNCHRONIZER
  // Resets high together with the acknowledge, which is also the request's
  // edge detector. A request already high when the core reset ends then finds
  // the acknowledge high, and no access is made.
  logic request_sync;
  logic echo_sync;
  logic [1:0] settle_q;
  logic [1:0] rounds_q;
  logic epoch_q;
  logic ready_q;
  logic ack_q;
  logic access;

  nce_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (reg_req_i),
    .q_o    (request_sync)
  );

  // RESET HANDSHAKE
  // The APB side sees the core reset only through its synchronizers, so it
  // can raise a request after a short reset has already ended. The core
  // therefore stays not ready, with the acknowledge held high and no access
  // made, until the APB side has echoed its epoch bit three times: the bit
  // starts as the inverse of the echo found after the reset and is inverted
  // at each match. The APB side copies the bit from its own synchronizer, and
  // at most two of its copies after the reset began come from samples taken
  // before, so the third change of the echo carries a sample that the APB
  // side took after the reset began.
  nce_sync #(
    .RESET_VALUE (1'b0)
  ) u_echo_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (reg_echo_i),
    .q_o    (echo_sync)
  );

  assign access = request_sync & ~ack_q;

  // DECODE
  logic [11:0] offset;
  logic write;
  logic descriptor_select;
  logic start_request;
  logic mapped;
  logic access_error;

  assign offset = {reg_addr_i, 2'b00};
  assign write = access & reg_write_i;
  assign descriptor_select = (offset == ADDR_CTRL)
                           | (offset == ADDR_WADDR)
                           | (offset == ADDR_IADDR)
                           | (offset == ADDR_OADDR)
                           | (offset == ADDR_DIMS)
                           | (offset == ADDR_QUANT);
  assign start_request = (offset == ADDR_CMD) & reg_wdata_i[0];
  assign access_error = ~mapped | (reg_write_i & busy_i & (descriptor_select | start_request));

  logic descriptor_write;
  logic start_write;
  logic status_write;
  logic diag_write;

  assign descriptor_write = write & ~busy_i;
  assign start_write = write & ~busy_i & start_request;
  assign status_write = write & (offset == ADDR_STATUS);
  assign diag_write = write & (offset == ADDR_DIAG);

  // DESCRIPTOR
  logic mode_q;
  logic reload_q;
  logic irq_enable_q;
  logic [31:3] waddr_q;
  logic [31:3] iaddr_q;
  logic [31:3] oaddr_q;
  logic [7:0] out_w_q;
  logic [7:0] out_h_q;
  logic [7:0] in_groups_q;
  logic [7:0] out_groups_q;
  logic [15:0] scale_q;
  logic [4:0] shift_q;
  logic [7:0] zero_point_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mode_q <= 1'b0;
      reload_q <= 1'b0;
      irq_enable_q <= 1'b0;
    end else if (descriptor_write && offset == ADDR_CTRL) begin
      mode_q <= reg_wdata_i[0];
      reload_q <= reg_wdata_i[1];
      irq_enable_q <= reg_wdata_i[2];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      waddr_q <= '0;
    end else if (descriptor_write && offset == ADDR_WADDR) begin
      waddr_q <= reg_wdata_i[31:3];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      iaddr_q <= '0;
    end else if (descriptor_write && offset == ADDR_IADDR) begin
      iaddr_q <= reg_wdata_i[31:3];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      oaddr_q <= '0;
    end else if (descriptor_write && offset == ADDR_OADDR) begin
      oaddr_q <= reg_wdata_i[31:3];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_w_q <= '0;
      out_h_q <= '0;
      in_groups_q <= '0;
      out_groups_q <= '0;
    end else if (descriptor_write && offset == ADDR_DIMS) begin
      out_w_q <= reg_wdata_i[7:0];
      out_h_q <= reg_wdata_i[15:8];
      in_groups_q <= reg_wdata_i[23:16];
      out_groups_q <= reg_wdata_i[31:24];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      scale_q <= '0;
      shift_q <= '0;
      zero_point_q <= '0;
    end else if (descriptor_write && offset == ADDR_QUANT) begin
      scale_q <= reg_wdata_i[15:0];
      shift_q <= reg_wdata_i[20:16];
      zero_point_q <= reg_wdata_i[31:24];
    end
  end

  // START CHECKS
  // The image limits are applied in reduced form. With OUT_W a multiple of 4,
  // 3 * IN_W * IN_GROUPS <= 1024 holds exactly when (IN_W / 2) * IN_GROUPS <= 170,
  // and the weight image fits when IN_GROUPS * OUT_GROUPS is at most 56 in
  // performance mode or 28 in redundancy mode. A group count above 56 fails on
  // its own, so the products take six bits of each.
  logic large_groups;
  logic [6:0] half_width;
  logic [12:0] bank_product;
  logic [11:0] group_product;
  logic config_error;
  logic mode_error;
  logic start_accept;

  assign large_groups = (in_groups_q > 8'd56) | (out_groups_q > 8'd56);
  assign half_width = {out_w_q[7:2], 1'b1};
  assign bank_product = half_width * in_groups_q[5:0];
  assign group_product = in_groups_q[5:0] * out_groups_q[5:0];

  assign config_error = (out_w_q == 8'd0)
                      | (out_w_q[1:0] != 2'd0)
                      | (out_h_q == 8'd0)
                      | (in_groups_q == 8'd0)
                      | (out_groups_q == 8'd0)
                      | (~mode_q & out_groups_q[0])
                      | large_groups
                      | (bank_product > 13'd170)
                      | (group_product > (mode_q ? 12'd28 : 12'd56));
  assign mode_error = ~reload_q & (~wvalid_i | (wmode_i != mode_q));
  assign start_accept = start_write & ~config_error & ~mode_error;

  logic start_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start_accept;
    end
  end

  // STATUS
  // A bit set by the core in the cycle of a clearing write stays set.
  logic [6:1] status_q;
  logic [6:1] status_set;
  logic [6:1] status_clear;

  assign status_set = {sat_i,
                       start_write & config_error,
                       start_write & mode_error,
                       err_replay_i,
                       err_ue_i,
                       done_i};
  assign status_clear = status_write ? reg_wdata_i[6:1] : 6'd0;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      status_q <= '0;
    end else begin
      status_q <= status_set | (status_q & ~status_clear);
    end
  end

  // INTERRUPT
  logic irq_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_enable_q & (|status_q[5:1]);
    end
  end

  // EVENT COUNTERS
  // An event in the cycle of a clearing write leaves the counter at 1.
  logic [2:0] count_event;
  logic [2:0] count_clear;
  logic [15:0] count_q [3];

  assign count_event = {mismatch_event_i, ue_event_i, ce_event_i};
  assign count_clear = {write & (offset == ADDR_MISMATCH_COUNT),
                        write & (offset == ADDR_UE_COUNT),
                        write & (offset == ADDR_CE_COUNT)};

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int index = 0; index < 3; index++) begin
        count_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (count_clear[index]) begin
          count_q[index] <= {15'd0, count_event[index]};
        end else if (count_event[index] && count_q[index] != 16'hFFFF) begin
          count_q[index] <= count_q[index] + 16'd1;
        end
      end
    end
  end

  // DIAGNOSTICS
  // A write that sets ARM in the cycle in which the drain uses the old one wins.
  logic [6:0] diag_bit_q;
  logic [1:0] diag_part_q;
  logic diag_arm_q;
  logic diag_persist_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      diag_bit_q <= '0;
      diag_part_q <= '0;
      diag_arm_q <= 1'b0;
      diag_persist_q <= 1'b0;
    end else if (diag_write) begin
      diag_bit_q <= reg_wdata_i[6:0];
      diag_part_q <= reg_wdata_i[9:8];
      diag_arm_q <= reg_wdata_i[16];
      diag_persist_q <= reg_wdata_i[17];
    end else if (diag_used_i) begin
      diag_arm_q <= 1'b0;
    end
  end

  // PERFORMANCE COUNTER
  // Elapsed counts the cycles since the job's first issue, and every issue
  // copies it, so PERF_CYCLES ends at the last issue.
  logic issued_q;
  logic [31:0] elapsed_q;
  logic [31:0] perf_cycles_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      issued_q <= 1'b0;
      elapsed_q <= '0;
      perf_cycles_q <= '0;
    end else if (start_accept) begin
      issued_q <= 1'b0;
      elapsed_q <= '0;
      perf_cycles_q <= '0;
    end else if (issue_i && !issued_q) begin
      issued_q <= 1'b1;
      elapsed_q <= 32'd1;
      perf_cycles_q <= 32'd1;
    end else if (issued_q && busy_i) begin
      elapsed_q <= elapsed_q + 32'd1;
      if (issue_i) begin
        perf_cycles_q <= elapsed_q + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (offset)
      ADDR_CTRL: read_data[2:0] = {irq_enable_q, reload_q, mode_q};
      ADDR_CMD: read_data = '0;
      ADDR_STATUS: read_data[9:0] = {wmode_i, wvalid_i, 1'b0, status_q, busy_i};
      ADDR_WADDR: read_data[31:3] = waddr_q;
      ADDR_IADDR: read_data[31:3] = iaddr_q;
      ADDR_OADDR: read_data[31:3] = oaddr_q;
      ADDR_DIMS: read_data = {out_groups_q, in_groups_q, out_h_q, out_w_q};
      ADDR_QUANT: read_data = {zero_point_q, 3'd0, shift_q, scale_q};
      ADDR_CE_COUNT: read_data[15:0] = count_q[0];
      ADDR_UE_COUNT: read_data[15:0] = count_q[1];
      ADDR_MISMATCH_COUNT: read_data[15:0] = count_q[2];
      ADDR_DIAG: read_data[17:0] = {diag_persist_q, diag_arm_q, 6'd0, diag_part_q, 1'b0, diag_bit_q};
      ADDR_PERF_CYCLES: read_data = perf_cycles_q;
      ADDR_ID: read_data = ENGINE_ID;
      default: mapped = 1'b0;
    endcase
  end

  // ACKNOWLEDGE
  // The read data and error flag change only at the core edge that raises
  // the acknowledge (the access's values) and while the request is low (0
  // and 1, the idle values). The core reset leaves them as they are, so the
  // APB side, which samples them only while it sees the acknowledge high,
  // never sees them move: a request that the reset cut before its access
  // finds the acknowledge high with the idle values, and one already
  // answered keeps its own values.
  logic [31:0] rdata_q;
  logic error_q;

  // The echo's synchronizer holds data taken after the reset from the
  // second edge on (settle_q 2).
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      settle_q <= 2'd0;
      rounds_q <= 2'd0;
      epoch_q <= 1'b0;
      ready_q <= 1'b0;
      ack_q <= 1'b1;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if (settle_q == 2'd2) begin
        epoch_q <= ~echo_sync;
      end else if (settle_q == 2'd3 && !ready_q && echo_sync == epoch_q) begin
        if (rounds_q == 2'd2) begin
          ready_q <= 1'b1;
        end else begin
          epoch_q <= ~epoch_q;
          rounds_q <= rounds_q + 2'd1;
        end
      end
      ack_q <= request_sync | ~ready_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (access) begin
      error_q <= access_error;
      rdata_q <= reg_write_i ? '0 : read_data;
    end else if (!request_sync) begin
      error_q <= 1'b1;
      rdata_q <= '0;
    end
  end

  // OUTPUTS
  assign reg_ack_o = ack_q;
  assign reg_ready_o = ready_q;
  assign reg_epoch_o = epoch_q;
  assign reg_rdata_o = rdata_q;
  assign reg_err_o = error_q;
  assign mode_o = mode_q;
  assign reload_o = reload_q;
  assign waddr_o = waddr_q;
  assign iaddr_o = iaddr_q;
  assign oaddr_o = oaddr_q;
  assign out_w_o = out_w_q;
  assign out_h_o = out_h_q;
  assign in_groups_o = in_groups_q;
  assign out_groups_o = out_groups_q;
  assign scale_o = scale_q;
  assign shift_o = shift_q;
  assign zero_point_o = zero_point_q;
  assign diag_bit_o = diag_bit_q;
  assign diag_part_o = diag_part_q;
  assign diag_arm_o = diag_arm_q;
  assign diag_persist_o = diag_persist_q;
  assign start_o = start_q;
  assign irq_o = irq_q;

endmodule
