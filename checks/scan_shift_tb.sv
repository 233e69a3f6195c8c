`timescale 1ns/1ps

// Shifts a random stream through every scan chain of the netlist and compares what leaves each chain with
// what entered it, one chain length earlier. Each SDFH flop drives QN, so a chain of odd length inverts.
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  cacao_fec dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest;
  int failed;
  bit expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom_range(1, 0)));
        scan_in[chain] = sent[chain][cycle];
      end

      // sample 1 ns before the rising edge
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ 1'(LENGTH[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], mismatches[chain], compared[chain]);
      end else begin
        $display("chain %0d: PASS, %0d flops, %0d bits", chain, LENGTH[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains fail", failed, CHAINS);
    end
    $finish;
  end

endmodule
