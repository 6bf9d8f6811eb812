// Weight buffer of one partition, with its read capture and Hsiao decode.
module nce_wbuf
  import nce_pkg::*;
(
  input  logic                         clk_i,
  input  logic                         rst_ni,
  input  logic                         test_clock_enable_i,
  input  logic                         load_en_i,
  input  logic [BUFFER_ADDR_WIDTH-1:0] load_addr_i,
  input  logic [CODE_WIDTH-1:0]        load_data_i,
  input  logic                         iss_valid_i,
  input  logic [BUFFER_ADDR_WIDTH-1:0] iss_raddr_i,
  input  logic                         read_i,
  input  logic                         capture_i,
  input  logic                         decode_i,
  output logic [WORD_WIDTH-1:0]        weight_o,
  output logic                         ecc_ce_o,
  output logic                         ecc_ue_o
);

  localparam int BANK = BUFFER_ADDR_WIDTH - 1;   // address bit that selects a 512x64

  // WRITE REGISTERS
  logic                         load_en_q;
  logic [BUFFER_ADDR_WIDTH-1:0] load_addr_q;
  logic [CODE_WIDTH-1:0]        load_data_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_en_q <= 1'b0;
    end else begin
      load_en_q <= load_en_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (load_en_i) begin
      load_addr_q <= load_addr_i;
      load_data_q <= load_data_i;
    end
  end

  // READ ADDRESS REGISTER
  logic [BUFFER_ADDR_WIDTH-1:0] read_addr_q;

  always_ff @(posedge clk_i) begin
    if (iss_valid_i) begin
      read_addr_q <= iss_raddr_i;
    end
  end

  // MACRO PORTS
  // A write and a read never meet. If they do, every macro takes the write
  // address, so the write lands and the read returns an unspecified word.
  logic                         write_low;
  logic                         write_high;
  logic                         read_low;
  logic                         read_high;
  logic [BUFFER_ADDR_WIDTH-1:0] sram_addr;

  assign write_low = load_en_q & ~load_addr_q[BANK];
  assign write_high = load_en_q & load_addr_q[BANK];
  assign read_low = read_i & ~read_addr_q[BANK];
  assign read_high = read_i & read_addr_q[BANK];
  assign sram_addr = load_en_q ? load_addr_q : read_addr_q;

  // MACROS
  logic [WORD_WIDTH-1:0]  sram_low_data;
  logic [WORD_WIDTH-1:0]  sram_high_data;
  logic [CHECK_WIDTH-1:0] sram_check_data;

  nce_sram_512x64 u_sram_low (
    .clk_i   (clk_i),
    .req_i   (write_low | read_low),
    .we_i    (write_low),
    .addr_i  (sram_addr[BANK-1:0]),
    .wdata_i (load_data_q[WORD_WIDTH-1:0]),
    .rdata_o (sram_low_data)
  );

  nce_sram_512x64 u_sram_high (
    .clk_i   (clk_i),
    .req_i   (write_high | read_high),
    .we_i    (write_high),
    .addr_i  (sram_addr[BANK-1:0]),
    .wdata_i (load_data_q[WORD_WIDTH-1:0]),
    .rdata_o (sram_high_data)
  );

  nce_sram_1024x16 u_sram_check (
    .clk_i   (clk_i),
    .req_i   (load_en_q | read_i),
    .we_i    (load_en_q),
    .addr_i  (sram_addr),
    .wdata_i (load_data_q[CODE_WIDTH-1:WORD_WIDTH]),
    .rdata_o (sram_check_data)
  );

  // CAPTURE REGISTERS
  // Each macro output goes straight into its own register, because the
  // 1024x16 leaves under 2 ns of the cycle after its access.
  logic                   capture_bank_q;
  logic                   decode_bank_q;
  logic                   capture_low_clk;
  logic                   capture_high_clk;
  logic                   capture_check_clk;
  logic [WORD_WIDTH-1:0]  capture_low_q;
  logic [WORD_WIDTH-1:0]  capture_high_q;
  logic [CHECK_WIDTH-1:0] capture_check_q;

  always_ff @(posedge clk_i) begin
    capture_bank_q <= read_addr_q[BANK];
    decode_bank_q <= capture_bank_q;
  end

  nce_clock_gate u_gate_capture_low (
    .clk_i         (clk_i),
    .enable_i      (capture_i & ~capture_bank_q),
    .test_enable_i (test_clock_enable_i),
    .clk_o         (capture_low_clk)
  );

  nce_clock_gate u_gate_capture_high (
    .clk_i         (clk_i),
    .enable_i      (capture_i & capture_bank_q),
    .test_enable_i (test_clock_enable_i),
    .clk_o         (capture_high_clk)
  );

  nce_clock_gate u_gate_capture_check (
    .clk_i         (clk_i),
    .enable_i      (capture_i),
    .test_enable_i (test_clock_enable_i),
    .clk_o         (capture_check_clk)
  );

  always_ff @(posedge capture_low_clk) begin
    capture_low_q <= sram_low_data;
  end

  always_ff @(posedge capture_high_clk) begin
    capture_high_q <= sram_high_data;
  end

  always_ff @(posedge capture_check_clk) begin
    capture_check_q <= sram_check_data;
  end

  // DECODE
  logic [CODE_WIDTH-1:0] code;
  logic                  corrected;
  logic                  uncorrectable;

  assign code = {capture_check_q, decode_bank_q ? capture_high_q : capture_low_q};

  nce_hsiao_dec u_decoder (
    .code_i          (code),
    .data_o          (weight_o),
    .corrected_o     (corrected),
    .uncorrectable_o (uncorrectable)
  );

  // ERROR EVENTS
  logic ecc_ce_q;
  logic ecc_ue_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      ecc_ce_q <= 1'b0;
      ecc_ue_q <= 1'b0;
    end else begin
      ecc_ce_q <= decode_i & corrected;
      ecc_ue_q <= decode_i & uncorrectable;
    end
  end

  assign ecc_ce_o = ecc_ce_q;
  assign ecc_ue_o = ecc_ue_q;

endmodule
