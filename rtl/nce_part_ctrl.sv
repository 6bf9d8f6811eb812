// Issue pipeline, step timing and drain sequence of one partition.
module nce_part_ctrl
  import nce_pkg::*;
(
  input  logic                clk_i,
  input  logic                rst_ni,
  input  logic                iss_valid_i,
  input  logic                iss_first_i,
  input  logic                iss_last_i,
  input  logic                halt_i,
  output logic                read_o,
  output logic                capture_o,
  output logic                decode_o,
  output logic [CHANNELS-1:0] weight_write_o,
  output logic                copy_o,
  output logic                multiply_o,
  output logic [2:0]          byte_o,
  output logic                accumulate_o,
  output logic                clear_o,
  output logic                drain_o,
  output logic [PIXELS-1:0]   beat_o,
  output logic                drn_valid_o
);

  localparam int ROW_WIDTH = $clog2(CHANNELS);
  localparam logic [ROW_WIDTH-1:0] LAST_ROW = ROW_WIDTH'(CHANNELS - 1);
  localparam logic [2:0] LAST_BYTE = 3'd7;

  // ISSUE REGISTERS
  logic                 issue_valid_q;
  logic                 halt_q;
  logic [ROW_WIDTH-1:0] issue_row_q;
  logic                 issue_first_q;   // read of the first step of a tile
  logic                 issue_last_q;

  // halt_i arrives 3.3 ns into the cycle, so it ends on these two D pins
  // beside the port and nowhere else.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      issue_valid_q <= 1'b0;
      halt_q <= 1'b0;
    end else begin
      issue_valid_q <= iss_valid_i & ~halt_i;
      halt_q <= halt_i;
    end
  end

  // The row count follows a halted issue too. The replay starts again with
  // iss_first_i, which sets it back to row 0.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      issue_row_q <= '0;
      issue_first_q <= 1'b0;
      issue_last_q <= 1'b0;
    end else if (iss_valid_i) begin
      issue_last_q <= iss_last_i;
      if (iss_first_i) begin
        issue_row_q <= '0;
        issue_first_q <= 1'b1;
      end else if (issue_row_q == LAST_ROW) begin
        issue_row_q <= '0;
        issue_first_q <= 1'b0;
      end else begin
        issue_row_q <= issue_row_q + 1'b1;
      end
    end
  end

  // READ TOKENS
  // Every read that passed the issue register is decoded and reports its
  // error event, an abandoned one too.
  logic                 capture_valid_q;
  logic                 decode_valid_q;
  logic [ROW_WIDTH-1:0] capture_row_q;
  logic [ROW_WIDTH-1:0] decode_row_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      capture_valid_q <= 1'b0;
      decode_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= issue_valid_q;
      decode_valid_q <= capture_valid_q;
    end
  end

  // Rows are read only with their token.
  always_ff @(posedge clk_i) begin
    capture_row_q <= issue_row_q;
    decode_row_q <= capture_row_q;
  end

  // STEP TOKENS
  // The last row of a step carries the copy token. The registered halt clears
  // it and every later token of the abandoned tile, so that nothing of that
  // tile acts from the cycle of the replay's first issue on. halt_i has
  // already stopped the issue in its own cycle.
  logic capture_copy_q;
  logic decode_copy_q;
  logic copy_q;
  logic capture_first_q;
  logic decode_first_q;
  logic copy_first_q;
  logic capture_last_q;
  logic decode_last_q;
  logic copy_last_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      capture_copy_q <= 1'b0;
      decode_copy_q <= 1'b0;
      copy_q <= 1'b0;
    end else begin
      capture_copy_q <= issue_valid_q & (issue_row_q == LAST_ROW);
      decode_copy_q <= capture_copy_q & ~halt_q;
      copy_q <= decode_copy_q & ~halt_q;
    end
  end

  // Step attributes are read only with their token.
  always_ff @(posedge clk_i) begin
    capture_first_q <= issue_first_q;
    capture_last_q <= issue_last_q;
    decode_first_q <= capture_first_q;
    decode_last_q <= capture_last_q;
    copy_first_q <= decode_first_q;
    copy_last_q <= decode_last_q;
  end

  // MAC SEQUENCE
  logic       multiply_q;
  logic [2:0] byte_q;
  logic       step_first_q;
  logic       step_last_q;
  logic       accumulate_q;
  logic       clear_q;
  logic       drain_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      multiply_q <= 1'b0;
      accumulate_q <= 1'b0;
      clear_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      multiply_q <= (copy_q | (multiply_q & (byte_q != LAST_BYTE))) & ~halt_q;
      accumulate_q <= multiply_q & ~halt_q;
      clear_q <= multiply_q & step_first_q & (byte_q == '0) & ~halt_q;
      drain_q <= multiply_q & step_last_q & (byte_q == LAST_BYTE) & ~halt_q;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      byte_q <= '0;
    end else if (copy_q) begin
      byte_q <= '0;
    end else if (multiply_q) begin
      byte_q <= byte_q + 1'b1;
    end
  end

  // Held for the eight MACs of the step.
  always_ff @(posedge clk_i) begin
    if (copy_q) begin
      step_first_q <= copy_first_q;
      step_last_q <= copy_last_q;
    end
  end

  // DRAIN SEQUENCE
  // A drain that has started runs to its end whatever the halt does.
  logic [PIXELS-1:0] beat_q;
  logic              drn_valid_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      beat_q <= '0;
      drn_valid_q <= 1'b0;
    end else begin
      beat_q <= {beat_q[PIXELS-2:0], drain_q};
      drn_valid_q <= |beat_q;
    end
  end

  // OUTPUTS
  always_comb begin
    for (int row = 0; row < CHANNELS; row++) begin
      weight_write_o[row] = decode_valid_q & (decode_row_q == ROW_WIDTH'(row));
    end
  end

  assign read_o = issue_valid_q;
  assign capture_o = capture_valid_q;
  assign decode_o = decode_valid_q;
  assign copy_o = copy_q;
  assign multiply_o = multiply_q;
  assign byte_o = byte_q;
  assign accumulate_o = accumulate_q;
  assign clear_o = clear_q;
  assign drain_o = drain_q;
  assign beat_o = beat_q;
  assign drn_valid_o = drn_valid_q;

endmodule
