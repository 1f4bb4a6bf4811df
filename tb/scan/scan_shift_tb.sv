// =============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;

  // Each chain gets 0011 until its own switch cycle, 8 cycles apart from
  // chain to chain so that two swapped chains differ, then 1100 long enough
  // to leave the chain, then bits of its own generator for twice the
  // longest chain, so that an output of up to that length shows its source
  localparam int FLUSH_END  = 4 * ((MAX_LENGTH + 3) / 4) + 4;
  localparam int RANDOM_AT  = FLUSH_END + 8 * CHAINS + 4 * ((MAX_LENGTH + 3) / 4) + 8;
  localparam int PEEK_SPAN  = 16;
  localparam int CYCLES     = RANDOM_AT + 2 * MAX_LENGTH + PEEK_SPAN;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"
  `include "scan_peek.svh"

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic        stimulus [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic pattern_bit(int chain, int cycle);
    logic flush;
    flush = cycle[1];
    if (cycle < FLUSH_END + 8 * chain) begin
      return flush;
    end
    if (cycle < RANDOM_AT) begin
      return ~flush;
    end
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // After edge t, position p holds the bit shifted in at edge t - p,
  // inverted once by each flop up to it, since the kit's scan flop has QN alone
  function automatic logic expected_at(int chain, int position, int cycle);
    int entered;
    entered = cycle - position;
    if (entered < 0) begin
      return 1'bx;
    end
    return stimulus[chain][entered] ^ logic'((position + 1) % 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int errors;
  int out_errors [CHAINS];
  int order_errors [CHAINS];
  logic observed [CHAINS][CYCLES];

  initial begin
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    errors    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain) * 32'h0101_0101 + 1);
      out_errors[chain] = 0;
      order_errors[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = pattern_bit(chain, cycle);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 4);

      // The chain's output after edge t is the bit of edge t - L + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        observed[chain][cycle] = scan_out[chain];
        want = expected_at(chain, LENGTH[chain] - 1, cycle);
        if (want !== 1'bx && scan_out[chain] !== want) begin
          out_errors[chain]++;
          if (out_errors[chain] <= 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], want);
          end
        end
      end

      // Every flop of the chain file holds its bit over the last cycles
      if (cycle >= CYCLES - PEEK_SPAN) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if (peek[BASE[chain] + position] !== expected_at(chain, position, cycle)) begin
              order_errors[chain]++;
              if (order_errors[chain] <= 3) begin
                $display("chain %0d position %0d cycle %0d: flop holds %b, expected %b", chain, position,
                         cycle, peek[BASE[chain] + position], expected_at(chain, position, cycle));
              end
            end
          end
        end
      end
      #(PERIOD_NS / 4) clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_errors[chain] > 0) begin
        $display("SCAN chain %0d FAIL: %0d output mismatches, length %0d in the chain file; %s", chain,
                 out_errors[chain], LENGTH[chain], fitted_length(chain));
        errors++;
      end
      if (order_errors[chain] > 0) begin
        $display("SCAN chain %0d FAIL: %0d flop values differ from the chain file's order", chain,
                 order_errors[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, FLOPS, CYCLES);
    end else begin
      $error("SCAN FAIL: %0d findings over %0d chains", errors, CHAINS);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Diagnosis
  // ---------------------------------------------------------------------------

  // The input, length and inversion that the output fits, if any
  function automatic string fitted_length(int chain);
    for (int offset = 0; offset < CHAINS; offset++) begin
      int source;
      source = (chain + offset) % CHAINS;
      for (int length = 1; length <= 2 * MAX_LENGTH; length++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          bit fits;
          fits = 1'b1;
          for (int cycle = length - 1; cycle < CYCLES && fits; cycle++) begin
            if (observed[chain][cycle] !== (stimulus[source][cycle - length + 1] ^ logic'(inversion))) begin
              fits = 1'b0;
            end
          end
          if (fits) begin
            return $sformatf("the output fits scan_in[%0d] through %0d stages with %0s inversion count",
                             source, length, inversion ? "an odd" : "an even");
          end
        end
      end
    end
    return "the output fits no input";
  endfunction

endmodule
