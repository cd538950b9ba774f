// Scan shift through every chain of a stitched bgs_lane or bgs_top netlist
`timescale 1ps/1ps

module bgs_scan_tb;

  // N_CHAINS, CHAIN_LENGTH and CHAIN_INVERTED come from the level's scan_chains.tsv.
  `include "scan_chains.svh"

  localparam int SHIFT_PERIOD = 10_000;
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 96;
  localparam int PATTERN_BITS = WALK_BITS + RANDOM_BITS;

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < N_CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
    end
    return longest;
  endfunction

  // The extra cycles let a wrong chain show the length that it really has.
  localparam int SEARCH_CYCLES = 64;
  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS + SEARCH_CYCLES;

  logic clk = 1'b0;
  logic [N_CHAINS-1:0] scan_in = '0;
  wire  [N_CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  logic hclk = 1'b0;
  always #(SHIFT_PERIOD / 2) hclk = ~hclk;

  bgs_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  bgs_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // patterns
  // Every chain gets a walking one at its own offset, then random bits, so no pattern
  // reads the same backwards and a chain one flop short or long cannot match.
  bit pattern [N_CHAINS][PATTERN_BITS];
  logic observed [N_CHAINS][SHIFT_CYCLES];

  function automatic bit pattern_bit(int chain, int cycle);
    return (cycle >= 0 && cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
  endfunction

  function automatic bit shifted_through(int chain, int length, bit inverted);
    for (int j = length; j < length + PATTERN_BITS && j < SHIFT_CYCLES; j++) begin
      if (observed[chain][j] !== (pattern_bit(chain, j - length) ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failures = 0;

  initial begin
    for (int c = 0; c < N_CHAINS; c++) begin
      for (int k = 0; k < WALK_BITS; k++) begin
        pattern[c][k] = (k == (c % WALK_BITS));
      end
      for (int k = WALK_BITS; k < PATTERN_BITS; k++) begin
        pattern[c][k] = $urandom_range(1);
      end
    end

    // Inputs change on the falling edge and outputs are sampled there, before the next
    // rising edge moves the chains.
    for (int j = 0; j < SHIFT_CYCLES; j++) begin
      @(negedge clk);
      for (int c = 0; c < N_CHAINS; c++) begin
        observed[c][j] = scan_out[c];
        scan_in[c] = pattern_bit(c, j);
      end
    end

    for (int c = 0; c < N_CHAINS; c++) begin
      if (CHAIN_LENGTH[c] < 1) begin
        failures++;
        $display("chain %0d: no flops listed", c);
      end else if (shifted_through(c, CHAIN_LENGTH[c], CHAIN_INVERTED[c])) begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through", c, CHAIN_LENGTH[c],
                 CHAIN_INVERTED[c] ? "inverting" : "not inverting", PATTERN_BITS);
      end else begin
        int seen_length = -1;
        bit seen_inverted = 1'b0;
        failures++;
        for (int length = 1; length < SHIFT_CYCLES && seen_length < 0; length++) begin
          for (int inverted = 0; inverted < 2 && seen_length < 0; inverted++) begin
            if (length + PATTERN_BITS <= SHIFT_CYCLES && shifted_through(c, length, inverted)) begin
              seen_length = length;
              seen_inverted = inverted;
            end
          end
        end
        if (seen_length > 0) begin
          $display("chain %0d: expected %0d flops, %s, but the pattern came out after %0d, %s", c,
                   CHAIN_LENGTH[c], CHAIN_INVERTED[c] ? "inverting" : "not inverting",
                   seen_length, seen_inverted ? "inverting" : "not inverting");
        end else begin
          $display("chain %0d: expected %0d flops, the pattern never came out (broken link or stuck output)",
                   c, CHAIN_LENGTH[c]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN-CHECK PASS %s: %0d chains shifted, longest %0d flops", SCAN_LEVEL, N_CHAINS, longest_chain());
    end else begin
      $error("SCAN-CHECK FAIL %s: %0d of %0d chains wrong", SCAN_LEVEL, failures, N_CHAINS);
    end
    $finish;
  end

endmodule
