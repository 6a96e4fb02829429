`timescale 1ns/1ps
// Scan shift through every chain of a gate-level mtp_tile or mtp (SCAN_TOP)

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1024;
  localparam real HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // aclk is the same 10 ns wave as clk, so both domains shift in phase.
`ifdef SCAN_TOP
  mtp dut (
    .clk(clk),
    .aclk(clk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mtp_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HALF_PERIOD) clk = ~clk;

  // traced length and inversions a chain, length 0 for a chain not traced
  int unsigned length [CHAINS];
  int unsigned inversions [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic        stream [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    int failed;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      inversions[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      state[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0101_0f35);
    end

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN ERROR no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inversions[chain] = chain_inversions;
      end
    end
    $fclose(file);

    // one xorshift stream a chain
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        stream[c][t] = state[c][0];
      end
    end

    // After t rising edges a chain of length L shows the bit that went in
    // before edge t - L, inverted if the chain has an odd count of inversions.
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] != 0 && t >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (stream[c][t - length[c]] ^ inversions[c][0])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) first_mismatch[c] = t;
          end
        end
        scan_in[c] = stream[c][t];
      end
      @(negedge clk);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) continue;
      if (mismatches[c] != 0 || compared[c] == 0) failed++;
      $display("SCAN chain %0d length %0d inversions %0d compared %0d mismatches %0d first %0d %s",
               c, length[c], inversions[c], compared[c], mismatches[c], first_mismatch[c],
               (mismatches[c] == 0 && compared[c] != 0) ? "PASS" : "FAIL");
    end
    $display("SCAN DONE failed %0d", failed);
    $finish;
  end

endmodule
