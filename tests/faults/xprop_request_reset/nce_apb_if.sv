// APB slave without the reset of its request register, a bad input for the four-state run.
// In four-state simulation the request stays unknown after the APB reset, so the APB side
// never echoes the core's epoch bit and the reset handshake stalls until the first transfer,
// refused, clears the request: the run's first writes end with PSLVERR.
module nce_apb_if (
  input  logic        pclk_i,
  input  logic        presetn_i,        // synchronized APB reset

  // APB
  input  logic        apb_psel_i,
  input  logic        apb_penable_i,
  input  logic        apb_pwrite_i,
  input  logic [11:0] apb_paddr_i,
  input  logic [31:0] apb_pwdata_i,
  output logic [31:0] apb_prdata_o,
  output logic        apb_pready_o,
  output logic        apb_pslverr_o,

  // HANDSHAKE
  input  logic        core_ready_i,     // low from the core reset until the core receives its echo
  input  logic        core_epoch_i,
  output logic        echo_o,           // copy of the epoch bit, this side's report of the core reset
  output logic        reg_req_o,
  output logic        reg_write_o,
  output logic [11:2] reg_addr_o,
  output logic [31:0] reg_wdata_o,
  input  logic        reg_ack_i,
  input  logic [31:0] reg_rdata_i,
  input  logic        reg_err_i
);

  // CROSSINGS
  // The core's readiness reaches this side as data through a two-stage
  // synchronizer, so that the transfer registers see the core reset begin
  // and end only at pclk_i edges. Resets high like the acknowledge's
  // synchronizer, which keeps any launch back until both show the core's
  // state.
  logic core_ready;
  logic epoch_sync;
  logic ack_sync;

  nce_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk_i  (pclk_i),
    .rst_ni (presetn_i),
    .d_i    (core_ready_i),
    .q_o    (core_ready)
  );

  nce_sync #(
    .RESET_VALUE (1'b0)
  ) u_epoch_sync (
    .clk_i  (pclk_i),
    .rst_ni (presetn_i),
    .d_i    (core_epoch_i),
    .q_o    (epoch_sync)
  );

  // Resets high, so that after an APB reset a transfer waits until the core
  // has dropped the acknowledge of any request that the reset cut.
  nce_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk_i  (pclk_i),
    .rst_ni (presetn_i),
    .d_i    (reg_ack_i),
    .q_o    (ack_sync)
  );

  // TRANSFER CONTROL
  logic request_q;
  logic ready_q;
  logic error_q;
  logic echo_q;
  logic [31:0] rdata_q;
  logic access;
  logic refuse;
  logic launch;
  logic complete;

  assign access = apb_psel_i & apb_penable_i & ~ready_q;
  assign refuse = access & ~core_ready;
  assign launch = access & core_ready & ~request_q & ~ack_sync;
  assign complete = access & core_ready & request_q & ack_sync;

  always_ff @(posedge pclk_i or negedge presetn_i) begin
    if (!presetn_i) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      echo_q <= 1'b0;
    end else begin
      request_q <= launch | (request_q & ~refuse & ~complete);
      if (!core_ready && !request_q) begin
        echo_q <= epoch_sync;
      end
      ready_q <= refuse | complete;
      error_q <= refuse | (complete & reg_err_i);
      rdata_q <= complete ? reg_rdata_i : '0;
    end
  end

  // HELD REQUEST
  // No reset here: a request cut by an APB reset must still carry its own
  // direction, address and data in case the core has already seen it rise.
  logic write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge pclk_i) begin
    if (launch) begin
      write_q <= apb_pwrite_i;
      addr_q <= apb_paddr_i[11:2];
      wdata_q <= apb_pwdata_i;
    end
  end

  // OUTPUTS
  assign apb_prdata_o = rdata_q;
  assign apb_pready_o = ready_q;
  assign apb_pslverr_o = error_q;
  assign reg_req_o = request_q;
  assign reg_write_o = write_q;
  assign reg_addr_o = addr_q;
  assign reg_wdata_o = wdata_q;
  assign echo_o = echo_q;

endmodule
