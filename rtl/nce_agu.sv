// Tile and step address generator, one of three copies that each step from the voted state.
module nce_agu #(
  parameter int STATE_WIDTH = 132
) (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic [STATE_WIDTH-1:0] state_i,                  // voted state of the three copies
  output logic [STATE_WIDTH-1:0] state_o,

  // JOB
  input  logic                   start_i,
  input  logic                   run_i,
  input  logic [7:0]             group_last_i,             // IN_GROUPS - 1
  input  logic [7:0]             pair_last_i,
  input  logic [5:0]             pixel_group_last_i,
  input  logic [7:0]             row_last_i,
  input  logic [9:0]             in_groups_i,
  input  logic [9:0]             tile_weights_i,           // 36 * IN_GROUPS
  input  logic [9:0]             tile_columns_i,           // 4 * IN_GROUPS
  input  logic [9:0]             row_jump_i,               // (IN_W - 3) * IN_GROUPS + 1

  // STALL FLAGS
  input  logic [1:0]             bank_complete_i,
  input  logic [1:0]             unwritten_i,

  // DRAIN
  input  logic                   commit_i,
  input  logic                   mismatch_i,
  output logic                   drain_row_end_o,
  output logic                   drain_bank_o,

  // ISSUE
  output logic                   issue_valid_o,
  output logic                   issue_first_o,
  output logic                   issue_last_o,
  output logic                   issue_bank_o,
  output logic [1:0]             issue_column_o,
  output logic [9:0]             issue_weight_address_o,
  output logic [9:0]             issue_activation_address_o
);

  // STATE
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_RUN,
    PHASE_RESTART
  } phase_t;

  typedef struct packed {
    logic [7:0] row;
    logic [7:0] pair;
    logic [5:0] pixel_group;
    logic [9:0] weight_base;
    logic [9:0] column_base;
  } tile_t;

  typedef struct packed {
    phase_t     phase;
    logic       gap;                   // no issue in this cycle of a step
    tile_t      tile;                  // tile being issued or about to start
    logic [1:0] kernel_row;
    logic [1:0] kernel_column;
    logic [7:0] group;
    logic [1:0] column;
    logic [9:0] weight_address;
    logic [9:0] step_address;          // activation address of column 0 of the step
    logic [9:0] activation_address;
    logic       draining;              // the last tile issued has not committed
    tile_t      drain_tile;
  } state_t;

  state_t state;
  state_t state_q;

  assign state = state_i;

  function automatic state_t begin_tile(state_t base, tile_t tile);
    state_t result;
    result = base;
    result.tile = tile;
    result.kernel_row = '0;
    result.kernel_column = '0;
    result.group = '0;
    result.column = '0;
    result.weight_address = tile.weight_base;
    result.step_address = tile.column_base;
    result.activation_address = tile.column_base;
    return result;
  endfunction

  // TILE ORDER
  tile_t successor;
  logic  last_tile;

  assign last_tile = (state.tile.row == row_last_i)
                   & (state.tile.pair == pair_last_i)
                   & (state.tile.pixel_group == pixel_group_last_i);

  always_comb begin
    successor = state.tile;
    if (state.tile.pixel_group != pixel_group_last_i) begin
      successor.pixel_group = state.tile.pixel_group + 6'd1;
      successor.column_base = state.tile.column_base + tile_columns_i;
    end else begin
      successor.pixel_group = '0;
      successor.column_base = '0;
      if (state.tile.pair != pair_last_i) begin
        successor.pair = state.tile.pair + 8'd1;
        successor.weight_base = state.tile.weight_base + tile_weights_i;
      end else begin
        successor.pair = '0;
        successor.weight_base = '0;
        successor.row = state.tile.row + 8'd1;
      end
    end
  end

  // STEP ORDER
  logic step_end;
  logic tile_end;

  assign step_end = state.column == 2'd3;
  assign tile_end = step_end
                  & (state.group == group_last_i)
                  & (state.kernel_column == 2'd2)
                  & (state.kernel_row == 2'd2);

  state_t     advanced;
  logic [9:0] step_increment;

  always_comb begin
    advanced = state;
    advanced.phase = PHASE_RUN;
    advanced.gap = 1'b1;
    advanced.weight_address = state.weight_address + 10'd1;
    step_increment = 10'd1;
    if (!step_end) begin
      advanced.column = state.column + 2'd1;
      advanced.activation_address = state.activation_address + in_groups_i;
    end else begin
      advanced.column = '0;
      if (state.group != group_last_i) begin
        advanced.group = state.group + 8'd1;
      end else begin
        advanced.group = '0;
        if (state.kernel_column != 2'd2) begin
          advanced.kernel_column = state.kernel_column + 2'd1;
        end else begin
          advanced.kernel_column = '0;
          advanced.kernel_row = state.kernel_row + 2'd1;
          step_increment = row_jump_i;
        end
      end
      advanced.step_address = state.step_address + step_increment;
      advanced.activation_address = advanced.step_address;
    end

    // The finished tile waits for its comparison, and its start is kept for a replay.
    if (tile_end) begin
      advanced = begin_tile(advanced, successor);
      if (last_tile) begin
        advanced.phase = PHASE_IDLE;
      end else begin
        advanced.phase = PHASE_WAIT;
      end
      advanced.draining = 1'b1;
      advanced.drain_tile = state.tile;
    end
  end

  // STALL CHECK
  // The tile before the previous one must be fully written: that is the
  // draining tile plus the committed tiles still waiting for grants, at most one.
  logic bank_ready;
  logic buffer_ready;
  logic issue;

  assign bank_ready = bank_complete_i[state.tile.row[0]];
  assign buffer_ready = (unwritten_i == 2'd0) | ((unwritten_i == 2'd1) & ~state.draining);

  always_comb begin
    case (state.phase)
      PHASE_RUN: issue = ~state.gap;
      PHASE_WAIT: issue = ~state.gap & bank_ready & buffer_ready;
      PHASE_RESTART: issue = 1'b1;
      default: issue = 1'b0;
    endcase
    issue = issue & run_i;
  end

  // NEXT STATE
  state_t next;

  always_comb begin
    next = state;
    if (issue) begin
      next = advanced;
    end else begin
      next.gap = 1'b0;
    end
    if (commit_i) begin
      next.draining = 1'b0;
    end
    if (!run_i) begin
      next.phase = PHASE_IDLE;
    end
    if (start_i) begin
      next = begin_tile(state, '0);
      next.phase = PHASE_WAIT;
      next.gap = 1'b0;
      next.draining = 1'b0;
    end

    // HALT
    // The mismatch register selects the replay start directly, so this
    // multiplexer is the only logic on its path into the copies.
    if (mismatch_i) begin
      next = begin_tile(state, state.drain_tile);
      next.phase = PHASE_RESTART;
      next.gap = 1'b0;
      next.draining = 1'b0;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= '0;
    end else begin
      state_q <= next;
    end
  end

  assign state_o = state_q;

  // OUTPUTS
  assign issue_valid_o = issue;
  assign issue_first_o = (state.column == 2'd0)
                       & (state.group == 8'd0)
                       & (state.kernel_column == 2'd0)
                       & (state.kernel_row == 2'd0);
  assign issue_last_o = tile_end;
  assign issue_bank_o = state.tile.row[0];
  assign issue_column_o = state.column;
  assign issue_weight_address_o = state.weight_address;
  assign issue_activation_address_o = state.activation_address;

  assign drain_row_end_o = (state.drain_tile.pair == pair_last_i)
                         & (state.drain_tile.pixel_group == pixel_group_last_i);
  assign drain_bank_o = state.drain_tile.row[0];

endmodule
