// Shared sizes and the Hsiao (72,64) check matrix of the engine.
package nce_pkg;

  // ARRAY
  localparam int CHANNELS = 4;                     // output channels per partition
  localparam int PIXELS = 4;                       // pixel columns per partition
  localparam int ACC_WIDTH = 24;
  localparam int DRAIN_WIDTH = CHANNELS * ACC_WIDTH;
  localparam int REPLAY_LIMIT = 3;

  // MEMORIES
  localparam int WORD_WIDTH = 64;
  localparam int CHECK_WIDTH = 8;
  localparam int CODE_WIDTH = WORD_WIDTH + CHECK_WIDTH;
  localparam int BUFFER_ADDR_WIDTH = 10;           // 1024 codewords per buffer

  // HSIAO (72,64) COLUMNS
  // Data bits 0 to 55 take the 3-of-8 columns in ascending order of their value,
  // bits 56 to 63 the complements of the cyclic triples {j, j+1, j+2}. Every row
  // then has weight 27 and every column odd weight.
  function automatic logic [7:0] data_column(input int bit_index);
    int count;
    logic [7:0] column;
    count = 0;
    column = '0;
    if (bit_index < 56) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 3) begin
          if (count == bit_index) begin
            column = value[7:0];
          end
          count++;
        end
      end
    end else begin
      column = ~((8'd1 << ((bit_index - 56) % 8)) |
                 (8'd1 << ((bit_index - 55) % 8)) |
                 (8'd1 << ((bit_index - 54) % 8)));
    end
    return column;
  endfunction

  function automatic logic [CHECK_WIDTH-1:0] check_bits(input logic [WORD_WIDTH-1:0] data);
    logic [CHECK_WIDTH-1:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ data_column(bit_index);
      end
    end
    return check;
  endfunction

endpackage
