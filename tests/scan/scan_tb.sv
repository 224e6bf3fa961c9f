// Shift test of every scan chain of a stitched netlist, with scan_en held high.
`timescale 1ns/1ps
module scan_tb;
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int ONE = LONGEST + 16;     // shift that carries the walking one
  localparam int RANDOM = ONE + LONGEST + 16;
  localparam int SHIFTS = RANDOM + LONGEST + 64;

  logic scan_clk = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // STIMULUS
  // Zeros fill every chain, then a single one walks through, then each chain gets
  // bits of a 16-bit LFSR seeded by its index.
  bit stream [CHAINS][SHIFTS];

  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 40503);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < RANDOM) begin
          stream[chain][shift] = shift == ONE;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][shift] = lfsr[0];
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // After k clock edges the output must show the bit driven k - LENGTH edges
  // earlier, inverted where the chain inverts. The first change after the zeros
  // gives the length seen, whatever the polarity.
  int errors [CHAINS];
  int first_error [CHAINS];
  int arrival [CHAINS];
  logic flushed [CHAINS];                // output once the zeros fill the chain

  initial begin
    int edges;
    int failed;
    string verdict;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      arrival[chain] = -1;
    end

    repeat (4) @(negedge scan_clk);
    reset_n = 1'b1;
    repeat (4) @(negedge scan_clk);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][shift];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      edges = shift + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges == ONE) begin
          flushed[chain] = scan_out[chain];
        end else if (edges > ONE && arrival[chain] < 0 && !$isunknown(flushed[chain]) && scan_out[chain] !== flushed[chain]) begin
          arrival[chain] = edges - ONE;
        end
        if (edges >= LENGTH[chain] && scan_out[chain] !== (stream[chain][edges - LENGTH[chain]] ^ INVERT[chain])) begin
          if (errors[chain] == 0) begin
            first_error[chain] = edges;
          end
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = errors[chain] == 0 && arrival[chain] == LENGTH[chain] ? "PASS" : "FAIL";
      failed += verdict == "FAIL";
      $display("chain %0d: length %0d, %s, %s, %0d of %0d bits wrong%s: %s",
               chain, LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting",
               arrival[chain] < 0 ? "one not seen" : $sformatf("one out after %0d shifts", arrival[chain]),
               errors[chain], SHIFTS - LENGTH[chain] + 1,
               errors[chain] ? $sformatf(" from shift %0d", first_error[chain]) : "", verdict);
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
