// =============================================================================
// vlsq_elem_check.sv : element ranges against older store intervals
// =============================================================================

module vlsq_elem_check
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               stall,
  output logic               stall_up,

  // Element addresses from the generator
  input  logic               in_valid,
  input  logic [7:0][39:0]   in_lo,
  input  logic [7:0][39:0]   in_hi,
  input  logic [7:0]         in_slot_active,
  input  logic [15:0]        in_enable0,
  input  logic [15:0]        in_enable1,
  input  logic               in_merged,
  input  logic               in_indexed,
  input  logic               in_unit,
  input  logic               in_store,
  input  logic [1:0]         in_width,
  input  logic [4:0]         in_entry,
  input  logic [1:0]         in_beat0,
  input  logic [1:0]         in_beat1,
  input  logic               in_last,
  input  logic               in_part,
  input  logic               in_byte_lanes,
  input  logic [5:0]         in_tail,

  // Local store copy
  input  logic [S-1:0][39:0] store_lo,
  input  logic [S-1:0][39:0] store_hi,
  input  logic [S-1:0]       store_valid,
  input  logic               head_wrap,
  input  logic [S-1:0]       at_or_after_head,
  input  logic [S-1:0]       retire_now,

  // Checked pass, held while it hits
  output logic               b_valid,
  output logic               b_hold,
  output logic [7:0][39:0]   b_lo,
  output logic [15:0]        b_enable0,
  output logic [15:0]        b_enable1,
  output logic               b_merged,
  output logic               b_unit,
  output logic               b_store,
  output logic [1:0]         b_width,
  output logic [4:0]         b_entry,
  output logic [1:0]         b_beat0,
  output logic [1:0]         b_beat1,
  output logic               b_last,
  output logic               b_part,
  output logic               b_byte_lanes,
  output logic [15:0]        next_enable0,
  output logic [15:0]        next_enable1,

  output logic               busy
);

  // ===========================================================================
  // C: addresses registered ahead of the compare
  // ===========================================================================

  // A pass held in B stops the stages before it only when D has a pass to
  // give it, so that the gap after a 32-bit pair closes while its second
  // request is sent
  logic d_valid;

  assign stall_up = stall & d_valid;

  logic             c_valid;
  logic [7:0][39:0] c_lo;
  logic [7:0][39:0] c_hi;
  logic [7:0]       c_slot_active;
  logic [15:0]      c_enable0;
  logic [15:0]      c_enable1;
  logic             c_merged;
  logic             c_indexed;
  logic             c_unit;
  logic             c_store;
  logic [1:0]       c_width;
  logic [4:0]       c_entry;
  logic [1:0]       c_beat0;
  logic [1:0]       c_beat1;
  logic             c_last;
  logic             c_part;
  logic             c_byte_lanes;
  logic [5:0]       c_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (!stall_up) begin
      c_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_up) begin
      c_lo          <= in_lo;
      c_hi          <= in_hi;
      c_slot_active <= in_slot_active;
      c_enable0     <= in_enable0;
      c_enable1     <= in_enable1;
      c_merged      <= in_merged;
      c_indexed     <= in_indexed;
      c_unit        <= in_unit;
      c_store       <= in_store;
      c_width       <= in_width;
      c_entry       <= in_entry;
      c_beat0       <= in_beat0;
      c_beat1       <= in_beat1;
      c_last        <= in_last;
      c_part        <= in_part;
      c_byte_lanes  <= in_byte_lanes;
      c_tail        <= in_tail;
    end
  end

  // ---------------------------------------------------------------------------
  // Overlap, two compares per element and store
  // ---------------------------------------------------------------------------

  // An element whose last byte passes 2^40 covers both ends of the space
  logic [7:0] element_wraps;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic top_ones;
      top_ones = &c_lo[slot][39:2];
      unique case (c_width)
        WIDTH_16: element_wraps[slot] = top_ones & (c_lo[slot][1:0] == 2'b11);
        WIDTH_32: element_wraps[slot] = top_ones & (c_lo[slot][1:0] != 2'b00);
        default:  element_wraps[slot] = 1'b0;
      endcase
    end
  end

  // Each 40-bit compare is cut into its upper and lower 20 bits here and
  // joined after the register. Both of a pair's compares take the upper
  // less-than and equal flags and the lower less-or-equal flag.
  typedef struct packed {
    logic upper_less;
    logic upper_equal;
    logic lower_at_most;
  } halves_t;

  function automatic halves_t compare_halves(input logic [39:0] left, input logic [39:0] right);
    halves_t result;
    result.upper_less    = (left[39:20] < right[39:20]);
    result.upper_equal   = (left[39:20] == right[39:20]);
    result.lower_at_most = (left[19:0] <= right[19:0]);
    return result;
  endfunction

  function automatic logic at_most(input halves_t flags);
    return flags.upper_less | (flags.upper_equal & flags.lower_at_most);
  endfunction

  halves_t [S-1:0][7:0] low_below_end;
  halves_t [S-1:0][7:0] high_above_start;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      for (int slot = 0; slot < 8; slot++) begin
        low_below_end[entry][slot]    = compare_halves(c_lo[slot], store_hi[entry]);
        high_above_start[entry][slot] = compare_halves(store_lo[entry], c_hi[slot]);
      end
    end
  end

  // ===========================================================================
  // D: compare halves registered ahead of the OR
  // ===========================================================================

  // A store that retires while the pass waits here is dropped by the valid
  // bit below. A store allocated meanwhile is younger than the pass, so its
  // stale compare result is masked by the age test.
  logic                 d_check;
  halves_t [S-1:0][7:0] d_low_below_end;
  halves_t [S-1:0][7:0] d_high_above_start;
  logic [7:0]           d_wraps;
  logic [7:0]           d_slot_active;
  logic [7:0][39:0]     d_lo;
  logic [15:0]          d_enable0;
  logic [15:0]          d_enable1;
  logic                 d_merged;
  logic                 d_unit;
  logic                 d_store;
  logic [1:0]           d_width;
  logic [4:0]           d_entry;
  logic [1:0]           d_beat0;
  logic [1:0]           d_beat1;
  logic                 d_last;
  logic                 d_part;
  logic                 d_byte_lanes;
  logic [5:0]           d_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_check <= 1'b0;
    end else if (!stall_up) begin
      d_valid <= c_valid;
      d_check <= c_valid & c_indexed;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_up) begin
      d_low_below_end    <= low_below_end;
      d_high_above_start <= high_above_start;
      d_wraps            <= element_wraps;
      d_slot_active      <= c_slot_active;
      d_lo               <= c_lo;
      d_enable0          <= c_enable0;
      d_enable1          <= c_enable1;
      d_merged           <= c_merged;
      d_unit             <= c_unit;
      d_store            <= c_store;
      d_width            <= c_width;
      d_entry            <= c_entry;
      d_beat0            <= c_beat0;
      d_beat1            <= c_beat1;
      d_last             <= c_last;
      d_part             <= c_part;
      d_byte_lanes       <= c_byte_lanes;
      d_tail             <= c_tail;
    end
  end

  // ---------------------------------------------------------------------------
  // Older live stores: from the head up to the tail sent with the command
  // ---------------------------------------------------------------------------

  logic [S-1:0] older;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      logic below_tail;
      below_tail = (5'(entry) < d_tail[4:0]);
      if (head_wrap == d_tail[5]) begin
        older[entry] = store_valid[entry] & at_or_after_head[entry] & below_tail;
      end else begin
        older[entry] = store_valid[entry] & (at_or_after_head[entry] | below_tail);
      end
    end
  end

  logic [S-1:0] hit;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      logic any_overlap;
      any_overlap = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        logic below_end;
        logic above_start;
        below_end   = at_most(d_low_below_end[entry][slot]);
        above_start = at_most(d_high_above_start[entry][slot]);
        any_overlap = any_overlap
                    | (d_slot_active[slot] & (d_wraps[slot] ? (below_end | above_start)
                                                            : (below_end & above_start)));
      end
      hit[entry] = d_check & older[entry] & any_overlap;
    end
  end

  // ===========================================================================
  // B: hit vector registered after the OR, cleared as stores retire
  // ===========================================================================

  // The hold flag is the OR of the next hit vector, so that the TCM port's
  // stall starts from a flop
  logic [S-1:0] b_hit;
  logic [S-1:0] fresh_hit;
  logic [S-1:0] held_hit;
  logic         b_hold_q;

  assign fresh_hit = hit & ~retire_now;
  assign held_hit  = b_hit & ~retire_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid  <= 1'b0;
      b_hit    <= '0;
      b_hold_q <= 1'b0;
    end else if (!stall) begin
      b_valid  <= d_valid;
      b_hit    <= fresh_hit;
      b_hold_q <= |fresh_hit;
    end else begin
      b_hit    <= held_hit;
      b_hold_q <= |held_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      b_lo         <= d_lo;
      b_enable0    <= d_enable0;
      b_enable1    <= d_enable1;
      b_merged     <= d_merged;
      b_unit       <= d_unit;
      b_store      <= d_store;
      b_width      <= d_width;
      b_entry      <= d_entry;
      b_beat0      <= d_beat0;
      b_beat1      <= d_beat1;
      b_last       <= d_last;
      b_part       <= d_part;
      b_byte_lanes <= d_byte_lanes;
    end
  end

  assign b_hold        = b_hold_q;
  assign next_enable0 = d_enable0;
  assign next_enable1 = d_enable1;
  assign busy          = c_valid | d_valid | b_valid;

  // The checks start after the first reset of 3 cycles or more. From a
  // random start the reset pipeline can show a shorter pulse before the
  // pin's reset reaches it, while the other registers hold any value. In the
  // test modes the flops hold scan data, so the checks stop there until the
  // next such reset.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_cycles <= 2'd0;
    end else if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= 2'd0;
    end else begin
      hold_matches_hits: assert (b_hold_q == (|b_hit));
    end
  end

endmodule
