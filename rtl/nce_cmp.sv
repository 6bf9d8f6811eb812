// Drain registers and buffer of the four partitions, partner comparison, mismatch register and commit.
module nce_cmp
  import nce_pkg::*;
(
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   test_clock_enable_i,

  // DRAIN PORTS OF THE PARTITIONS
  input  logic [3:0]             drn_valid_i,
  input  logic [DRAIN_WIDTH-1:0] drn_data_i [4],
  input  logic [3:0]             drn_sat_i,

  // JOB
  input  logic                   redundancy_i,
  input  logic                   run_i,

  // DIAGNOSTICS
  input  logic [6:0]             diag_bit_i,
  input  logic [1:0]             diag_part_i,
  input  logic                   diag_arm_i,
  input  logic                   diag_persist_i,
  output logic                   diag_used_o,

  // DRAIN BUFFER OUTPUTS, oldest beat first
  input  logic [3:0]             consume_i,
  output logic [DRAIN_WIDTH-1:0] head_o [4],

  // VERDICT
  output logic                   drained_o,                // last beat of partition 0, cycle L+19
  output logic                   mismatch_o,
  output logic                   commit_o,
  output logic                   saturated_o               // the committed tile clipped
);

  localparam int BEATS = 4;

  // DIAGNOSTIC FLIP
  // BIT below DRAIN_WIDTH flips that data bit of the beat; BIT equal to
  // DRAIN_WIDTH flips the beat's clip flag, so that the comparison of the
  // partners' clip flags can be exercised; higher values flip nothing.
  logic [DRAIN_WIDTH-1:0] flip;
  logic                   flip_sat;
  logic [3:0]             valid_q;
  logic [3:0]             first_beat;

  assign flip = (diag_bit_i < 7'(DRAIN_WIDTH)) ? (DRAIN_WIDTH'(1) << diag_bit_i) : '0;
  assign flip_sat = (diag_bit_i == 7'(DRAIN_WIDTH));
  assign first_beat = drn_valid_i & ~valid_q;
  assign diag_used_o = diag_arm_i & first_beat[diag_part_i];

  // DRAIN REGISTERS AND BUFFER
  // The drain register holds the newest beat and three more follow it, so
  // that the four beats of a tile stay until the requantizer shifts them out
  // at the head. A beat moves on when the next one arrives.
  logic [DRAIN_WIDTH-1:0] drain [4];
  logic [DRAIN_WIDTH-1:0] delayed [4];       // each partition's beat one cycle late
  logic                   drain_sat [4];
  logic                   delayed_sat [4];
  logic [3:0]             tile_sat;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= '0;
    end else begin
      valid_q <= drn_valid_i;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : gen_part
    logic                   drain_clock;
    logic                   buffer_clock;
    logic                   flip_here;
    logic                   sat_in;
    logic [DRAIN_WIDTH-1:0] drain_q;
    logic [DRAIN_WIDTH-1:0] buffer_q [BEATS-1];
    logic                   sat_q;
    logic                   buffer_sat_q;
    logic                   tile_sat_q;

    assign flip_here = (diag_arm_i | diag_persist_i) & first_beat[part] & (diag_part_i == part);
    assign sat_in = drn_sat_i[part] ^ (flip_here & flip_sat);

    nce_clock_gate u_drain_gate (
      .clk_i         (clk_i),
      .enable_i      (drn_valid_i[part]),
      .test_enable_i (test_clock_enable_i),
      .clk_o         (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
      drain_q <= flip_here ? (drn_data_i[part] ^ flip) : drn_data_i[part];
      sat_q <= sat_in;
    end

    nce_clock_gate u_buffer_gate (
      .clk_i         (clk_i),
      .enable_i      ((valid_q[part] & drn_valid_i[part]) | consume_i[part]),
      .test_enable_i (test_clock_enable_i),
      .clk_o         (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_q[0] <= drain_q;
      buffer_sat_q <= sat_q;
      for (int beat = 1; beat < BEATS - 1; beat++) begin
        buffer_q[beat] <= buffer_q[beat-1];
      end
    end

    // Clip flag of the tile, over its four beats
    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        tile_sat_q <= 1'b0;
      end else if (first_beat[part]) begin
        tile_sat_q <= sat_in;
      end else if (drn_valid_i[part]) begin
        tile_sat_q <= tile_sat_q | drn_sat_i[part];
      end
    end

    assign drain[part] = drain_q;
    assign delayed[part] = valid_q[part] ? buffer_q[0] : drain_q;
    assign drain_sat[part] = sat_q;
    assign delayed_sat[part] = valid_q[part] ? buffer_sat_q : sat_q;
    assign tile_sat[part] = tile_sat_q;
    assign head_o[part] = buffer_q[BEATS-2];
  end

  // PARTNER COMPARISON
  // Partition p's beat j, one cycle late, meets partition p+2's beat j in its
  // drain register. The last beat stays in p's drain register for that cycle.
  // The clip flags are compared with the data.
  logic compare;
  logic differ;
  logic failed_q;
  logic mismatch_q;
  logic commit_q;

  assign compare = valid_q[2];
  assign differ = redundancy_i
                & (({delayed_sat[0], delayed[0]} != {drain_sat[2], drain[2]})
                 | ({delayed_sat[1], delayed[1]} != {drain_sat[3], drain[3]}));

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      failed_q <= 1'b0;
      mismatch_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      failed_q <= compare & (failed_q | differ);
      mismatch_q <= run_i & compare & differ & ~failed_q;
      commit_q <= run_i & compare & ~drn_valid_i[2] & ~failed_q & ~differ;
    end
  end

  // A stop in the commit cycle takes the commit back. In redundancy mode
  // only half 0's results are committed, and its partners agreed.
  logic committed;

  assign committed = commit_q & run_i;
  assign drained_o = valid_q[0] & ~drn_valid_i[0];
  assign mismatch_o = mismatch_q;
  assign commit_o = committed;
  assign saturated_o = committed & (|(tile_sat & (redundancy_i ? 4'b0011 : 4'b1111)));

endmodule
