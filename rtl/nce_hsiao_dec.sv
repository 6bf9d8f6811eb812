// Hsiao (72,64) decoder: corrects one flipped bit and flags two.
module nce_hsiao_dec
  import nce_pkg::*;
(
  input  logic [CODE_WIDTH-1:0] code_i,
  output logic [WORD_WIDTH-1:0] data_o,
  output logic                  corrected_o,
  output logic                  uncorrectable_o
);

  // CHECK MATRIX
  // Column b of the data bits sits in bits 8b+7 to 8b, row r in 64r+63 to 64r.
  function automatic logic [WORD_WIDTH*CHECK_WIDTH-1:0] data_columns();
    logic [WORD_WIDTH*CHECK_WIDTH-1:0] columns;
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      columns[CHECK_WIDTH*bit_index +: CHECK_WIDTH] = data_column(bit_index);
    end
    return columns;
  endfunction

  localparam logic [WORD_WIDTH*CHECK_WIDTH-1:0] DATA_COLUMNS = data_columns();

  function automatic logic [CHECK_WIDTH*WORD_WIDTH-1:0] check_rows();
    logic [CHECK_WIDTH*WORD_WIDTH-1:0] rows;
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      for (int row = 0; row < CHECK_WIDTH; row++) begin
        rows[WORD_WIDTH*row + bit_index] = DATA_COLUMNS[CHECK_WIDTH*bit_index + row];
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_WIDTH*WORD_WIDTH-1:0] CHECK_ROWS = check_rows();

  logic [WORD_WIDTH-1:0]  data;
  logic [CHECK_WIDTH-1:0] check;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic [CODE_WIDTH-1:0]  error;      // one-hot position of a single error

  assign data = code_i[WORD_WIDTH-1:0];
  assign check = code_i[CODE_WIDTH-1:WORD_WIDTH];

  // SYNDROME
  always_comb begin
    for (int row = 0; row < CHECK_WIDTH; row++) begin
      syndrome[row] = ^(data & CHECK_ROWS[WORD_WIDTH*row +: WORD_WIDTH]) ^ check[row];
    end
  end

  // ERROR POSITION
  always_comb begin
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      error[bit_index] = syndrome == DATA_COLUMNS[CHECK_WIDTH*bit_index +: CHECK_WIDTH];
    end
    for (int row = 0; row < CHECK_WIDTH; row++) begin
      error[WORD_WIDTH + row] = syndrome == CHECK_WIDTH'(1 << row);
    end
  end

  // An odd syndrome that matches no column comes from three or more flipped
  // bits, so it is reported with the even ones as uncorrectable.
  assign data_o = data ^ error[WORD_WIDTH-1:0];
  assign corrected_o = |error;
  assign uncorrectable_o = (syndrome != '0) & ~corrected_o;

endmodule
