// Scan shift through every chain of scan_dut, against each chain's length and parity
`timescale 1ps/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk       (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 10 ns
  always #5000 clk = ~clk;

  function automatic logic [31:0] step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  logic [31:0] spec [2*CHAINS];
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];
  int          length [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first [CHAINS];
  int          longest;
  int          pattern;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FATAL no +chains file");
      $finish;
    end
    $readmemh(chain_file, spec);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = spec[2*k];
      sent[k] = 32'h1234_5678 + 32'(k) * 32'h0101_0101;
      expected[k] = sent[k];
      checked[k] = 0;
      mismatches[k] = 0;
      first[k] = -1;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    // The pattern is longer than every chain, and each chain is checked over
    // the whole of it, starting exactly its own length after the first bit.
    pattern = longest + 64;
    for (int cycle = 0; cycle < longest + pattern; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && checked[k] < pattern) begin
          if (scan_out[k] !== (expected[k][0] ^ spec[2*k+1][0])) begin
            if (mismatches[k] == 0) begin
              first[k] = cycle;
            end
            mismatches[k]++;
          end
          expected[k] = step(expected[k]);
          checked[k]++;
        end
        scan_in[k] = sent[k][0];
        sent[k] = step(sent[k]);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d checked %0d mismatches %0d first %0d", k, checked[k], mismatches[k], first[k]);
    end
    $finish;
  end

endmodule
