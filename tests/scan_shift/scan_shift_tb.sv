// ============================================================================
// scan_shift_tb.sv : known streams shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // A pseudo-random segment, then a single one in zeros, each as long as
  // the longest chain plus the margin.
  localparam int SEGMENT = LONGEST + MARGIN;
  localparam int CYCLES  = 2 * SEGMENT;

  // Shift mode
  logic              clock     = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  `include "design.svh"

  // Streams
  bit stream [CHAINS][CYCLES];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = cycle < SEGMENT ? state[0] : cycle == SEGMENT;
      end
    end
  end

  // Shift and compare
  int compared [CHAINS];
  int wrong    [CHAINS];
  int first    [CHAINS];
  int arrival  [CHAINS];

  initial begin
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain]    = 0;
      first[chain]    = -1;
      arrival[chain]  = -1;
    end

    // Inputs change at the falling edge. After the rising edge of cycle c,
    // the output of a chain of n flops holds the bit driven in cycle
    // c - n + 1, inverted when the chain inverts. The last one seen after
    // the pseudo-random segment is the walking one, which gives the length
    // that the chain shows.
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge clock);
      @(negedge clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!TRACED[chain] || cycle < length_of(chain) - 1) begin
          continue;
        end
        expected = stream[chain][cycle - length_of(chain) + 1] ^ INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first[chain] < 0) begin
            first[chain] = cycle;
          end
        end
        if (cycle >= SEGMENT && (scan_out[chain] ^ INVERTED[chain]) === 1'b1) begin
          arrival[chain] = cycle - SEGMENT + 1;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("RESULT chain %0d compared %0d wrong %0d first %0d arrival %0d",
               chain, compared[chain], wrong[chain], first[chain], arrival[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
