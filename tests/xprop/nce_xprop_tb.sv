// Four-state run of nce_top that fails on any unknown control output once both resets are over.
`timescale 1ns / 1ps

module nce_xprop_tb;

  localparam real CORE_HALF = 4.855;    // 9.71 ns
  localparam real APB_HALF = 12.5;      // 25 ns
  localparam real DRIVE_DELAY = 1.0;
  localparam real WATCHDOG_NS = 60000.0;
  localparam int REPORT_LIMIT = 10;

  // REGISTER OFFSETS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] WADDR = 12'h00C;
  localparam logic [11:0] IADDR = 12'h010;
  localparam logic [11:0] OADDR = 12'h014;
  localparam logic [11:0] DIMS = 12'h018;
  localparam logic [11:0] QUANT = 12'h01C;
  localparam logic [11:0] CE_COUNT = 12'h020;

  // DESIGN PORTS
  logic clk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic l1_req_o;
  logic l1_we_o;
  logic [31:3] l1_addr_o;
  logic [71:0] l1_wdata_o;
  logic l1_gnt_i = 1'b0;
  logic l1_rvalid_i = 1'b0;
  logic [71:0] l1_rdata_i = '0;
  logic fault_ce_o;
  logic fault_ue_o;
  logic fault_mismatch_o;
  logic irq_o;
  logic pclk_i = 1'b0;
  logic presetn_i = 1'b0;
  logic apb_psel_i = 1'b0;
  logic apb_penable_i = 1'b0;
  logic apb_pwrite_i = 1'b0;
  logic [11:0] apb_paddr_i = '0;
  logic [31:0] apb_pwdata_i = '0;
  logic [31:0] apb_prdata_o;
  logic apb_pready_o;
  logic apb_pslverr_o;
  logic [39:0] scan_out_o;

  nce_top dut (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .l1_req_o         (l1_req_o),
    .l1_we_o          (l1_we_o),
    .l1_addr_o        (l1_addr_o),
    .l1_wdata_o       (l1_wdata_o),
    .l1_gnt_i         (l1_gnt_i),
    .l1_rvalid_i      (l1_rvalid_i),
    .l1_rdata_i       (l1_rdata_i),
    .fault_ce_o       (fault_ce_o),
    .fault_ue_o       (fault_ue_o),
    .fault_mismatch_o (fault_mismatch_o),
    .irq_o            (irq_o),
    .pclk_i           (pclk_i),
    .presetn_i        (presetn_i),
    .apb_psel_i       (apb_psel_i),
    .apb_penable_i    (apb_penable_i),
    .apb_pwrite_i     (apb_pwrite_i),
    .apb_paddr_i      (apb_paddr_i),
    .apb_pwdata_i     (apb_pwdata_i),
    .apb_prdata_o     (apb_prdata_o),
    .apb_pready_o     (apb_pready_o),
    .apb_pslverr_o    (apb_pslverr_o),
    .scan_en_i        (1'b0),
    .test_mode_i      (1'b0),
    .scan_in_i        (40'd0),
    .scan_out_o       (scan_out_o)
  );

  always #(CORE_HALF) clk_i = ~clk_i;
  always #(APB_HALF) pclk_i = ~pclk_i;

  // UNKNOWN OUTPUTS
  int unknowns = 0;
  int core_samples = 0;
  int apb_samples = 0;

  task automatic unknown(input string name, input logic [71:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xprop: %s is %0h at %0.2f ns", name, value, $realtime);
    end
  endtask

  // Each domain is checked from its second rising edge after both resets
  // have risen, at the falling edge, where every output has settled.
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge clk_i) if (rst_ni === 1'b1 && presetn_i === 1'b1) core_edges <= core_edges + 1;
  always @(posedge pclk_i) if (rst_ni === 1'b1 && presetn_i === 1'b1) apb_edges <= apb_edges + 1;

  always @(negedge clk_i) begin
    if (core_edges >= 2) begin
      core_samples++;
      if ($isunknown(l1_req_o)) unknown("l1_req_o", l1_req_o);
      if ($isunknown(l1_we_o)) unknown("l1_we_o", l1_we_o);
      if ($isunknown(fault_ce_o)) unknown("fault_ce_o", fault_ce_o);
      if ($isunknown(fault_ue_o)) unknown("fault_ue_o", fault_ue_o);
      if ($isunknown(fault_mismatch_o)) unknown("fault_mismatch_o", fault_mismatch_o);
      if ($isunknown(irq_o)) unknown("irq_o", irq_o);
      if (l1_req_o === 1'b1 && $isunknown(l1_addr_o)) unknown("l1_addr_o", l1_addr_o);
      if (l1_req_o === 1'b1 && $isunknown(l1_wdata_o)) unknown("l1_wdata_o", l1_wdata_o);
    end
  end

  always @(negedge pclk_i) begin
    if (apb_edges >= 2) begin
      apb_samples++;
      if ($isunknown(apb_pready_o)) unknown("apb_pready_o", apb_pready_o);
      if ($isunknown(apb_pslverr_o)) unknown("apb_pslverr_o", apb_pslverr_o);
      if (apb_pready_o === 1'b1 && $isunknown(apb_prdata_o)) unknown("apb_prdata_o", apb_prdata_o);
    end
  end

  // L1 RESPONDER
  // The grant is withheld in one cycle of four. A granted read returns,
  // in the next cycle, a valid codeword made from its address.
  int core_cycle = 0;
  int l1_reads = 0;
  int l1_writes = 0;
  logic [63:0] read_data = '0;
  logic [71:0] read_code;

  nce_hsiao_enc u_encoder (
    .data_i (read_data),
    .code_o (read_code)
  );

  always @(posedge clk_i) begin
    logic granted_read;
    granted_read = l1_req_o === 1'b1 && l1_gnt_i && l1_we_o === 1'b0;
    if (l1_req_o === 1'b1 && l1_gnt_i && l1_we_o === 1'b1) l1_writes++;
    if (granted_read) begin
      l1_reads++;
      read_data = {l1_addr_o[18:3], 16'h5A3C, ~l1_addr_o[18:3], 16'h0F69};
    end
    core_cycle++;
    #(DRIVE_DELAY);
    l1_gnt_i = core_cycle % 4 != 3;
    l1_rvalid_i = granted_read;
    l1_rdata_i = granted_read ? read_code : '0;
  end

  // APB MASTER
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value, output logic error);
    @(posedge pclk_i);
    #(DRIVE_DELAY);
    apb_psel_i = 1'b1;
    apb_penable_i = 1'b0;
    apb_pwrite_i = write;
    apb_paddr_i = address;
    apb_pwdata_i = data;
    @(posedge pclk_i);
    #(DRIVE_DELAY);
    apb_penable_i = 1'b1;
    do @(negedge pclk_i); while (apb_pready_o !== 1'b1);
    read_value = apb_prdata_o;
    error = apb_pslverr_o;
    @(posedge pclk_i);
    #(DRIVE_DELAY);
    apb_psel_i = 1'b0;
    apb_penable_i = 1'b0;
  endtask

  int failures = 0;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      failures++;
      $display("xprop: write 0x%08h to 0x%03h ended with PSLVERR %b", data, address, error);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0) begin
      failures++;
      $display("xprop: read of 0x%03h ended with PSLVERR %b", address, error);
    end
  endtask

  // One 3x3 job of two output rows, 4 pixels wide, 8 input and 16 output
  // channels, with a weight load. The job must end with DONE alone.
  task automatic run_job(input logic redundant);
    logic [31:0] status;
    write_register(WADDR, 32'h0000_1000);
    write_register(IADDR, 32'h0000_4000);
    write_register(OADDR, 32'h0000_8000);
    write_register(DIMS, {8'd2, 8'd1, 8'd2, 8'd4});
    write_register(QUANT, {8'd0, 3'd0, 5'd6, 16'd3});
    write_register(CTRL, {29'd0, 1'b1, 1'b1, redundant});
    write_register(CMD, 32'd1);
    wait (irq_o === 1'b1);
    read_register(STATUS, status);
    if (status[6:1] !== 6'b000001) begin
      failures++;
      $display("xprop: the %s job ended with STATUS 0x%08h", redundant ? "redundancy" : "performance", status);
    end
    write_register(STATUS, 32'h0000_007E);
    wait (irq_o === 1'b0);
  endtask

  // SEQUENCE
  initial begin : stimulus
    logic [31:0] counter;
    #(100.0);
    rst_ni = 1'b1;
    #(33.0);
    presetn_i = 1'b1;
    // The block takes register accesses only once the reset handshake has
    // ended, at most 351 ns after the core reset (integration notes, Resets).
    #(500.0);
    run_job(1'b0);
    run_job(1'b1);
    read_register(CE_COUNT, counter);
    repeat (4) @(posedge pclk_i);

    $display("xprop: %0d core and %0d APB samples, %0d L1 reads, %0d L1 writes", core_samples, apb_samples,
             l1_reads, l1_writes);
    if (l1_reads == 0 || l1_writes == 0) begin
      failures++;
      $display("xprop: the jobs made no L1 traffic");
    end
    if (unknowns != 0 || failures != 0) begin
      $display("xprop: FAIL %0d unknown samples, %0d other failures", unknowns, failures);
      $fatal(1);
    end
    $display("xprop: PASS");
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("xprop: FAIL the jobs had not ended after %0.0f ns, %0d unknown samples", WATCHDOG_NS, unknowns);
    $fatal(1);
  end

endmodule
