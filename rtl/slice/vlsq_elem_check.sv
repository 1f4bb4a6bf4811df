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
  input  logic               stall,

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
  output logic [15:0]        c_enable0_out,
  output logic [15:0]        c_enable1_out,

  output logic               busy
);

  // ===========================================================================
  // C: addresses registered ahead of the compare
  // ===========================================================================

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
    end else if (!stall) begin
      c_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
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
  // Older live stores: from the head up to the tail sent with the command
  // ---------------------------------------------------------------------------

  logic [S-1:0] older;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      logic below_tail;
      below_tail = (5'(entry) < c_tail[4:0]);
      if (head_wrap == c_tail[5]) begin
        older[entry] = store_valid[entry] & at_or_after_head[entry] & below_tail;
      end else begin
        older[entry] = store_valid[entry] & (at_or_after_head[entry] | below_tail);
      end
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

  logic [S-1:0] hit;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      logic any_overlap;
      any_overlap = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        logic low_below_end;
        logic high_above_start;
        logic overlap;
        low_below_end    = (c_lo[slot] <= store_hi[entry]);
        high_above_start = (store_lo[entry] <= c_hi[slot]);
        overlap = element_wraps[slot] ? (low_below_end | high_above_start)
                                      : (low_below_end & high_above_start);
        any_overlap = any_overlap | (c_slot_active[slot] & overlap);
      end
      hit[entry] = c_valid & c_indexed & older[entry] & any_overlap;
    end
  end

  // ===========================================================================
  // B: hit vector registered after the OR, cleared as stores retire
  // ===========================================================================

  logic [S-1:0] b_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_hit   <= '0;
    end else if (!stall) begin
      b_valid <= c_valid;
      b_hit   <= hit & ~retire_now;
    end else begin
      b_hit   <= b_hit & ~retire_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      b_lo         <= c_lo;
      b_enable0    <= c_enable0;
      b_enable1    <= c_enable1;
      b_merged     <= c_merged;
      b_unit       <= c_unit;
      b_store      <= c_store;
      b_width      <= c_width;
      b_entry      <= c_entry;
      b_beat0      <= c_beat0;
      b_beat1      <= c_beat1;
      b_last       <= c_last;
      b_part       <= c_part;
      b_byte_lanes <= c_byte_lanes;
    end
  end

  assign b_hold        = |b_hit;
  assign c_enable0_out = c_enable0;
  assign c_enable1_out = c_enable1;
  assign busy   = c_valid | b_valid;

endmodule
