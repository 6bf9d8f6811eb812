// Ping-pong activation buffer: two banks of three SRAMs, bank mux, decoder and launch registers of both halves.
module nce_abuf
  import nce_pkg::*;
(
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  test_clock_enable_i,

  // ISSUE (loaded at the end of the cycle)
  input  logic                  read_i,
  input  logic                  read_bank_i,
  input  logic [9:0]            read_address_i,
  input  logic [1:0]            read_column_i,

  // FILL
  input  logic                  fill_write_i,              // address, one cycle before the data
  input  logic                  fill_bank_i,
  input  logic [9:0]            fill_address_i,
  input  logic                  fill_data_valid_i,
  input  logic [CODE_WIDTH-1:0] fill_data_i,

  // LAUNCH REGISTERS OF HALF 0 AND HALF 1
  output logic [1:0]            act_load_o,
  output logic [1:0][1:0]            act_col_o,
  output logic [1:0][WORD_WIDTH-1:0] act_data_o,
  output logic                  corrected_o,
  output logic                  uncorrectable_o
);

  // BANK ADDRESS REGISTERS
  // A bank reads for half 0 in the issue cycle and for half 1 in the next
  // one, at the same address.
  logic [9:0] address_q [2];
  logic [1:0] write_q;
  logic       first_read_q;
  logic       second_read_q;
  logic       read_bank_q;
  logic [1:0] read_column_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      first_read_q <= 1'b0;
      second_read_q <= 1'b0;
      read_bank_q <= 1'b0;
      read_column_q <= '0;
      write_q <= '0;
    end else begin
      first_read_q <= read_i;
      second_read_q <= first_read_q;
      if (read_i) begin
        read_bank_q <= read_bank_i;
        read_column_q <= read_column_i;
      end
      write_q[0] <= fill_write_i & ~fill_bank_i;
      write_q[1] <= fill_write_i & fill_bank_i;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_address
    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        address_q[bank] <= '0;
      end else if (read_i && read_bank_i == bank) begin
        address_q[bank] <= read_address_i;
      end else if (fill_write_i && fill_bank_i == bank) begin
        address_q[bank] <= fill_address_i;
      end
    end
  end

  // BANKS
  logic            reading;
  logic [1:0]      bank_request;
  logic [1:0]      bank_write;
  logic [63:0]     low_rdata [2];
  logic [63:0]     high_rdata [2];
  logic [7:0]      check_rdata [2];

  assign reading = first_read_q | second_read_q;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign bank_write[bank] = write_q[bank] & fill_data_valid_i;
    assign bank_request[bank] = (reading & (read_bank_q == bank)) | bank_write[bank];

    nce_sram_512x64 u_low (
      .clk_i   (clk_i),
      .req_i   (bank_request[bank] & ~address_q[bank][9]),
      .we_i    (bank_write[bank]),
      .addr_i  (address_q[bank][8:0]),
      .wdata_i (fill_data_i[WORD_WIDTH-1:0]),
      .rdata_o (low_rdata[bank])
    );

    nce_sram_512x64 u_high (
      .clk_i   (clk_i),
      .req_i   (bank_request[bank] & address_q[bank][9]),
      .we_i    (bank_write[bank]),
      .addr_i  (address_q[bank][8:0]),
      .wdata_i (fill_data_i[WORD_WIDTH-1:0]),
      .rdata_o (high_rdata[bank])
    );

    nce_sram_1024x16 u_check (
      .clk_i   (clk_i),
      .req_i   (bank_request[bank]),
      .we_i    (bank_write[bank]),
      .addr_i  (address_q[bank]),
      .wdata_i (fill_data_i[CODE_WIDTH-1:WORD_WIDTH]),
      .rdata_o (check_rdata[bank])
    );
  end

  // ACCESS CYCLE
  logic       access_valid_q;
  logic       access_half_q;
  logic       access_bank_q;
  logic       access_high_q;
  logic [1:0] access_column_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      access_valid_q <= 1'b0;
      access_half_q <= 1'b0;
      access_bank_q <= 1'b0;
      access_high_q <= 1'b0;
      access_column_q <= '0;
    end else begin
      access_valid_q <= reading;
      access_half_q <= second_read_q;
      access_bank_q <= read_bank_q;
      access_high_q <= address_q[read_bank_q][9];
      access_column_q <= read_column_q;
    end
  end

  // CAPTURE REGISTERS
  // Each macro output goes straight into its own register, since the SRAM
  // leaves less than 2.3 ns of the cycle.
  logic [63:0] low_word [2];
  logic [63:0] high_word [2];
  logic [7:0]  check_byte [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_capture
    logic        bank_access;
    logic        low_clock;
    logic        high_clock;
    logic        check_clock;
    logic [63:0] low_q;
    logic [63:0] high_q;
    logic [7:0]  check_q;

    assign bank_access = access_valid_q & (access_bank_q == bank);

    nce_clock_gate u_low_gate (
      .clk_i         (clk_i),
      .enable_i      (bank_access & ~access_high_q),
      .test_enable_i (test_clock_enable_i),
      .clk_o         (low_clock)
    );

    nce_clock_gate u_high_gate (
      .clk_i         (clk_i),
      .enable_i      (bank_access & access_high_q),
      .test_enable_i (test_clock_enable_i),
      .clk_o         (high_clock)
    );

    nce_clock_gate u_check_gate (
      .clk_i         (clk_i),
      .enable_i      (bank_access),
      .test_enable_i (test_clock_enable_i),
      .clk_o         (check_clock)
    );

    always_ff @(posedge low_clock) begin
      low_q <= low_rdata[bank];
    end

    always_ff @(posedge high_clock) begin
      high_q <= high_rdata[bank];
    end

    always_ff @(posedge check_clock) begin
      check_q <= check_rdata[bank];
    end

    assign low_word[bank] = low_q;
    assign high_word[bank] = high_q;
    assign check_byte[bank] = check_q;
  end

  // BANK MUX AND DECODE
  logic       capture_valid_q;
  logic       capture_half_q;
  logic       capture_bank_q;
  logic       capture_high_q;
  logic [1:0] capture_column_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      capture_valid_q <= 1'b0;
      capture_half_q <= 1'b0;
      capture_bank_q <= 1'b0;
      capture_high_q <= 1'b0;
      capture_column_q <= '0;
    end else begin
      capture_valid_q <= access_valid_q;
      capture_half_q <= access_half_q;
      capture_bank_q <= access_bank_q;
      capture_high_q <= access_high_q;
      capture_column_q <= access_column_q;
    end
  end

  logic [CODE_WIDTH-1:0] code;
  logic [WORD_WIDTH-1:0] decoded;
  logic                  corrected;
  logic                  uncorrectable;

  assign code[WORD_WIDTH-1:0] = capture_high_q ? high_word[capture_bank_q] : low_word[capture_bank_q];
  assign code[CODE_WIDTH-1:WORD_WIDTH] = check_byte[capture_bank_q];

  nce_hsiao_dec u_decoder (
    .code_i          (code),
    .data_o          (decoded),
    .corrected_o     (corrected),
    .uncorrectable_o (uncorrectable)
  );

  // LAUNCH REGISTERS
  logic [1:0] load_q;
  logic       corrected_q;
  logic       uncorrectable_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_q <= '0;
      corrected_q <= 1'b0;
      uncorrectable_q <= 1'b0;
    end else begin
      load_q[0] <= capture_valid_q & ~capture_half_q;
      load_q[1] <= capture_valid_q & capture_half_q;
      corrected_q <= capture_valid_q & corrected;
      uncorrectable_q <= capture_valid_q & uncorrectable;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_launch
    logic            launch;
    logic            launch_clock;
    logic [1:0]      column_q;
    logic [63:0]     data_q;

    assign launch = capture_valid_q & (capture_half_q == half);

    nce_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (launch),
      .test_enable_i (test_clock_enable_i),
      .clk_o         (launch_clock)
    );

    always_ff @(posedge launch_clock) begin
      column_q <= capture_column_q;
      data_q <= decoded;
    end

    assign act_col_o[half] = column_q;
    assign act_data_o[half] = data_q;
  end

  assign act_load_o = load_q;
  assign corrected_o = corrected_q;
  assign uncorrectable_o = uncorrectable_q;

endmodule
