// Two-stage synchronizer for a level signal from another clock domain.
module nce_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic d_i,
  output logic q_o
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      first_q <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q <= d_i;
      second_q <= first_q;
    end
  end

  assign q_o = second_q;

endmodule
