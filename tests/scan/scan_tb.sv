// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  `include "scan_expect.svh"

  function automatic int longest_chain();
    int longest = 0;
    foreach (LENGTHS[chain]) begin
      if (LENGTHS[chain] > longest) begin
        longest = LENGTHS[chain];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = LONGEST + 64;
  localparam int REPORTED = 8;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic              expected;
  int                compared;
  int                mismatches;

  scan_dut dut (.*);

  // Shift clock, 10 ns
  always #5 clock = ~clock;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
    end
    $display("scan: shifting %0d bits into %0d chains of %s", CYCLES, CHAINS, LEVEL);

    // Drive at the falling edge, compare 1 ns later
    compared = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTHS[chain]) begin
          continue;
        end
        expected = pattern[cycle - LENGTHS[chain]][chain] ^ INVERTED[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          if (mismatches < REPORTED) begin
            $display("scan: chain %0d bit %0d out %b, expected %b", chain, cycle - LENGTHS[chain],
                     scan_out[chain], expected);
          end
          mismatches++;
        end
      end
      if (cycle % 256 == 255) begin
        $display("scan: %0d of %0d bits shifted, %0d mismatches", cycle + 1, CYCLES, mismatches);
      end
      @(negedge clock);
    end

    $display("scan: %0d bits compared, %0d mismatches", compared, mismatches);
    $finish;
  end

endmodule
