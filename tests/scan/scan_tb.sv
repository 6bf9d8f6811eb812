// Scan shift of every chain of a netlist, checked bit for bit after exactly its traced length.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 40;
  localparam int MARGIN = 16;
  localparam real HALF_PERIOD = 20.0;   // 25 MHz shift clock

  logic shift_clk = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  scan_dut dut (
    .shift_clk_i (shift_clk),
    .scan_en_i   (scan_en),
    .test_mode_i (test_mode),
    .scan_in_i   (scan_in),
    .scan_out_o  (scan_out)
  );

  always #(HALF_PERIOD) shift_clk = ~shift_clk;

  // CHAIN LENGTHS
  logic [15:0] lengths [PORTS];
  int longest = 0;
  int flush = 0;

  // PATTERN
  // Each chain first shifts zeros, then a marker of two ones and an
  // alternating tail, N + MARGIN bits in all. Chain b starts b cycles later
  // than chain 0, so two chains of one length swapped at the ports fail.
  function automatic logic stimulus(input int chain, input int shift);
    int start;
    int position;
    start = flush + chain;
    position = shift - start;
    if (position < 0 || position >= int'(lengths[chain]) + MARGIN) begin
      return 1'b0;
    end
    return position < 2 ? 1'b1 : position[0];
  endfunction

  initial begin : shift
    string path;
    int total;
    int chains = 0;
    int failed_chains = 0;
    int mismatches [PORTS];
    int first_mismatch [PORTS];

    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan shift: FAIL no +lengths=FILE given");
    end
    foreach (lengths[i]) lengths[i] = '0;
    $readmemh(path, lengths);
    foreach (lengths[i]) begin
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      if (lengths[i] != 0) chains++;
      if (int'(lengths[i]) > longest) longest = int'(lengths[i]);
    end
    if (chains == 0) begin
      $fatal(1, "scan shift: FAIL %s names no chain", path);
    end
    flush = longest + MARGIN;
    total = flush + PORTS + 2 * (longest + MARGIN);

    // Each negative edge first compares what the shifts so far have brought
    // to the outputs, then presents the next bit. Bit s reaches the output
    // after exactly N rising edges, so it is compared at falling edge s + N.
    for (int shift = 0; shift < total; shift++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < PORTS; chain++) begin
        int length;
        length = int'(lengths[chain]);
        if (length == 0) continue;
        if (shift >= length && scan_out[chain] !== stimulus(chain, shift - length)) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = shift;
          mismatches[chain]++;
        end
        scan_in[chain] = stimulus(chain, shift);
      end
    end

    // RESULTS
    for (int chain = 0; chain < PORTS; chain++) begin
      if (lengths[chain] == 0) continue;
      if (mismatches[chain] == 0) begin
        $display("scan chain %0d: %0d flops, %0d pattern bits, PASS", chain, lengths[chain],
                 int'(lengths[chain]) + MARGIN);
      end else begin
        failed_chains++;
        $display("scan chain %0d: %0d flops, %0d pattern bits, FAIL %0d mismatches from shift %0d",
                 chain, lengths[chain], int'(lengths[chain]) + MARGIN, mismatches[chain],
                 first_mismatch[chain]);
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan shift: FAIL %0d of %0d chains", failed_chains, chains);
    end
    $display("scan shift: PASS %0d chains, %0d shifts", chains, total);
    $finish;
  end

endmodule
