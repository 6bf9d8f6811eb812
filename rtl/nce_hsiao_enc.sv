// Hsiao (72,64) encoder: the data word with its eight check bits above it.
module nce_hsiao_enc
  import nce_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] data_i,
  output logic [CODE_WIDTH-1:0] code_o
);

  // CHECK ROWS
  // Row r of the check matrix sits in bits 64r+63 to 64r.
  function automatic logic [CHECK_WIDTH*WORD_WIDTH-1:0] check_rows();
    logic [CHECK_WIDTH*WORD_WIDTH-1:0] rows;
    logic [CHECK_WIDTH-1:0] column;
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      column = data_column(bit_index);
      for (int row = 0; row < CHECK_WIDTH; row++) begin
        rows[WORD_WIDTH*row + bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_WIDTH*WORD_WIDTH-1:0] CHECK_ROWS = check_rows();

  logic [CHECK_WIDTH-1:0] check;

  always_comb begin
    for (int row = 0; row < CHECK_WIDTH; row++) begin
      check[row] = ^(data_i & CHECK_ROWS[WORD_WIDTH*row +: WORD_WIDTH]);
    end
  end

  assign code_o = {check, data_i};

endmodule
