// =============================================================================
// vlsq_dispatch.sv : dispatch port, intervals and dependence compare
// =============================================================================

module vlsq_dispatch
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES,
  parameter int L = LOAD_ENTRIES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Dispatch port
  input  logic                          disp_valid,
  output logic                          disp_ready,
  input  logic [2:0]                    disp_kind,
  input  logic [1:0]                    disp_width,
  input  logic [39:0]                   disp_base,
  input  logic [23:0]                   disp_stride,
  input  logic [1:0]                    disp_group,
  input  logic [8:0]                    disp_vstart,
  input  logic [8:0]                    disp_vend,
  input  logic [4:0]                    disp_vreg,
  input  logic                          hold,

  // Entry bookkeeping
  input  logic                          store_retire_valid,
  input  logic [4:0]                    store_retire_entry,
  input  logic [L-1:0]                  load_free,

  // Beat queue
  input  logic                          beat_space,
  input  logic                          beat_space_next,
  output logic                          beat_push,
  output logic [2:0]                    beat_push_kind,
  output logic [4:0]                    beat_push_entry,
  output logic [1:0]                    beat_push_group,

  // Descriptor table write
  output logic                          table_write,
  output logic [5:0]                    table_row,
  output desc_entry_t                   table_data,

  // Queued entries
  input  logic [S-1:0]                  store_valid,
  input  logic [L-1:0]                  load_live,
  input  logic [L-1:0]                  load_releasing,
  input  logic [S-1:0][39:0]            store_lo,
  input  logic [S-1:0][39:0]            store_hi,
  input  logic [S-1:0][FWD_KEY_BITS-1:0] store_key,
  input  logic [S-1:0]                  store_key_capable,
  input  logic [L-1:0][39:0]            load_lo,
  input  logic [L-1:0][39:0]            load_hi,

  // Row write
  output logic                          row_valid,
  output logic                          row_is_store,
  output logic [4:0]                    row_entry,
  output logic [S-1:0]                  row_store_onehot,
  output logic [L-1:0]                  row_load_onehot,
  output logic [2:0]                    row_kind,
  output logic [1:0]                    row_width,
  output logic [1:0]                    row_group,
  output logic [8:0]                    row_vstart,
  output logic [8:0]                    row_vend,
  output logic [4:0]                    row_vreg,
  output logic [5:0]                    row_tail,
  output logic [39:0]                   row_lo,
  output logic [39:0]                   row_hi,
  output logic [FWD_KEY_BITS-1:0]       row_key,
  output logic                          row_key_capable,
  output logic                          row_store_wait,
  output logic [4:0]                    row_store_entry,
  output logic [L-1:0]                  row_store_on_load,
  output logic                          row_forward,
  output logic [S-1:0]                  row_forward_hits,

  // Store interval to the slices
  output logic                          ctl_salloc_valid,
  output logic [4:0]                    ctl_salloc_entry,
  output logic [39:0]                   ctl_salloc_lo,
  output logic [39:0]                   ctl_salloc_hi,

  // Status
  output logic                          bad_desc,
  output logic                          idle
);

  localparam logic [4:0] LAST_STORE = 5'(S - 1);

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic        p_valid;
  logic        p_bad;
  logic [2:0]  p_kind;
  logic [1:0]  p_width;
  logic [39:0] p_base;
  logic [23:0] p_stride;
  logic [1:0]  p_group;
  logic [8:0]  p_vstart;
  logic [8:0]  p_vend;
  logic [8:0]  p_vend_minus_one;
  logic [4:0]  p_vreg;

  logic        accept;
  logic        pin_bad;
  logic [9:0]  pin_limit;

  assign accept = disp_valid & disp_ready;

  // Malformed check at the pins
  always_comb begin
    pin_limit = 10'd0;
    if (disp_width != 2'd3 && disp_group != 2'd3) begin
      pin_limit = 10'd1 << (4'd6 + {2'b00, disp_group} - {2'b00, disp_width});
    end
    pin_bad = (disp_kind[1:0] == 2'b11)
            | (disp_width == 2'd3)
            | (disp_group == 2'd3)
            | (disp_vstart >= disp_vend)
            | ({1'b0, disp_vend} > pin_limit);
  end

  // ===========================================================================
  // Entry allocation
  // ===========================================================================

  logic [5:0]   store_used;
  logic [5:0]   store_used_next;
  logic [4:0]   tail_entry;
  logic         tail_wrap;
  logic [L-1:0] load_free_q;
  logic [L-1:0] load_free_next;
  logic [L-1:0] load_pick;
  logic [4:0]   load_pick_entry;

  logic         p_needs_beats;
  logic         p_entry_free;
  logic         p_go;
  logic         alloc_store;
  logic         alloc_load;
  logic [4:0]   p_entry;

  assign p_needs_beats = ~p_bad & (p_kind == KIND_GATHER || p_kind[2]);
  assign p_entry_free  = p_kind[2] ? (store_used < 6'(S)) : (|load_free_q);
  assign p_go          = p_valid & (p_bad | (p_entry_free & (~p_needs_beats | beat_space)));
  assign alloc_store   = p_go & ~p_bad & p_kind[2];
  assign alloc_load    = p_go & ~p_bad & ~p_kind[2];

  // Lowest free load entry
  always_comb begin
    load_pick       = '0;
    load_pick_entry = '0;
    for (int index = L - 1; index >= 0; index--) begin
      if (load_free_q[index]) begin
        load_pick       = '0;
        load_pick[index] = 1'b1;
        load_pick_entry = 5'(index);
      end
    end
  end

  assign p_entry = p_kind[2] ? tail_entry : load_pick_entry;

  assign store_used_next = store_used + {5'd0, alloc_store} - {5'd0, store_retire_valid};
  assign load_free_next  = (load_free_q & ~(alloc_load ? load_pick : '0)) | load_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_used  <= '0;
      tail_entry  <= '0;
      tail_wrap   <= 1'b0;
      load_free_q <= '1;
    end else begin
      store_used  <= store_used_next;
      load_free_q <= load_free_next;
      if (alloc_store) begin
        if (tail_entry == LAST_STORE) begin
          tail_entry <= '0;
          tail_wrap  <= ~tail_wrap;
        end else begin
          tail_entry <= tail_entry + 5'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Ready for the next cycle
  // ===========================================================================

  logic       next_valid;
  logic       next_bad;
  logic [2:0] next_kind;
  logic       next_needs_beats;
  logic       next_entry_free;
  logic       next_can_go;
  logic       ready_next;

  assign next_valid       = accept | (p_valid & ~p_go);
  assign next_bad         = accept ? pin_bad : p_bad;
  assign next_kind        = accept ? disp_kind : p_kind;
  assign next_needs_beats = ~next_bad & (next_kind == KIND_GATHER || next_kind[2]);
  assign next_entry_free  = next_kind[2] ? (store_used_next < 6'(S)) : (|load_free_next);
  assign next_can_go      = next_bad | (next_entry_free & (~next_needs_beats | beat_space_next));
  assign ready_next       = ~hold & (~next_valid | next_can_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_ready <= 1'b0;
      p_valid    <= 1'b0;
    end else begin
      disp_ready <= ready_next;
      p_valid    <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      p_bad            <= pin_bad;
      p_kind           <= disp_kind;
      p_width          <= disp_width;
      p_base           <= disp_base;
      p_stride         <= disp_stride;
      p_group          <= disp_group;
      p_vstart         <= disp_vstart;
      p_vend           <= disp_vend;
      p_vend_minus_one <= disp_vend - 9'd1;
      p_vreg           <= disp_vreg;
    end
  end

  // ===========================================================================
  // Descriptor table, beat queue and status
  // ===========================================================================

  assign table_write            = alloc_store | alloc_load;
  assign table_row              = {p_kind[2], p_entry};
  assign table_data.spare       = '0;
  assign table_data.tail        = {tail_wrap, tail_entry};
  assign table_data.vreg        = p_vreg;
  assign table_data.vend        = p_vend;
  assign table_data.vstart      = p_vstart;
  assign table_data.group       = p_group;
  assign table_data.width       = p_width;
  assign table_data.kind        = p_kind;
  assign table_data.stride      = p_stride;
  assign table_data.base        = p_base;

  assign beat_push       = p_go & p_needs_beats;
  assign beat_push_kind  = p_kind;
  assign beat_push_entry = p_entry;
  assign beat_push_group = p_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_desc <= 1'b0;
    end else begin
      bad_desc <= p_go & p_bad;
    end
  end

  // ===========================================================================
  // Offsets from the base
  // ===========================================================================

  logic                p_unit;
  logic                p_strided;
  logic signed [33:0]  p_first_product;
  logic signed [33:0]  p_last_product;
  logic signed [35:0]  p_low_offset;
  logic signed [35:0]  p_high_offset;
  logic [10:0]         p_unit_start;
  logic [10:0]         p_unit_end;
  logic [35:0]         p_index_span;
  logic [3:0]          p_element_bytes;
  logic [1:0]          p_element_last;

  assign p_unit            = (p_kind[1:0] == 2'b00);
  assign p_strided         = (p_kind[1:0] == 2'b01);
  assign p_element_bytes   = 4'd1 << p_width;
  assign p_element_last    = p_strided ? (2'd3 >> (2'd2 - p_width)) : 2'd0;
  assign p_unit_start      = {2'b00, p_vstart} << p_width;
  assign p_unit_end        = {2'b00, p_vend} << p_width;

  // Byte offsets of the first and the last element
  assign p_first_product = $signed({1'b0, p_vstart}) * $signed(p_stride);
  assign p_last_product  = $signed({1'b0, p_vend_minus_one}) * $signed(p_stride);

  // Reach of the indices, (2^(8E) - 1) * E + E - 1
  always_comb begin
    case (p_width)
      WIDTH_8:  p_index_span = 36'h0_0000_00FF;
      WIDTH_16: p_index_span = 36'h0_0001_FFFF;
      default:  p_index_span = 36'h3_FFFF_FFFF;
    endcase
  end

  // Strided offsets are ordered by the sign of the stride in the next stage
  always_comb begin
    if (p_unit) begin
      p_low_offset  = $signed({25'd0, p_unit_start});
      p_high_offset = $signed({25'd0, p_unit_end}) - 36'sd1;
    end else if (p_strided) begin
      p_low_offset  = {{2{p_first_product[33]}}, p_first_product};
      p_high_offset = {{2{p_last_product[33]}}, p_last_product};
    end else begin
      p_low_offset  = '0;
      p_high_offset = $signed(p_index_span);
    end
  end

  // ===========================================================================
  // Stage M: interval with one extra bit
  // ===========================================================================

  logic               m_valid;
  logic               m_is_store;
  logic [4:0]         m_entry;
  logic [2:0]         m_kind;
  logic [1:0]         m_width;
  logic [1:0]         m_group;
  logic [8:0]         m_vstart;
  logic [8:0]         m_vend;
  logic [4:0]         m_vreg;
  logic [5:0]         m_tail;
  logic [39:0]        m_base;
  logic [23:0]        m_stride;
  logic [10:0]        m_unit_start;
  logic [10:0]        m_unit_end;
  logic               m_key_capable;
  logic signed [35:0] m_low_offset;
  logic signed [35:0] m_high_offset;
  logic [1:0]         m_element_last;
  logic               m_negative;

  logic p_key_capable;

  // Forwarding needs elements that do not overlap each other
  assign p_key_capable = p_unit
                       | (p_strided & ($signed(p_stride) >= $signed({20'd0, p_element_bytes})
                                     | $signed(p_stride) <= -$signed({20'd0, p_element_bytes})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= alloc_store | alloc_load;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_store | alloc_load) begin
      m_is_store     <= p_kind[2];
      m_entry        <= p_entry;
      m_kind         <= p_kind;
      m_width        <= p_width;
      m_group        <= p_group;
      m_vstart       <= p_vstart;
      m_vend         <= p_vend;
      m_vreg         <= p_vreg;
      m_tail         <= {tail_wrap, tail_entry};
      m_base         <= p_base;
      m_stride       <= p_stride;
      m_unit_start   <= p_unit_start;
      m_unit_end     <= p_unit_end;
      m_key_capable  <= p_key_capable;
      m_low_offset   <= p_low_offset;
      m_high_offset  <= p_high_offset;
      m_element_last <= p_element_last;
      m_negative     <= p_strided & p_stride[23];
    end
  end

  logic [40:0]             m_low_sum;
  logic [40:0]             m_high_sum;
  logic                    m_outside;
  logic [39:0]             m_lo;
  logic [39:0]             m_hi;
  logic                    m_strided;
  logic [FWD_KEY_BITS-1:0] m_key;

  logic signed [35:0] m_lower;
  logic signed [35:0] m_upper;

  // A negative stride puts the last element lowest
  assign m_lower = m_negative ? m_high_offset : m_low_offset;
  assign m_upper = m_negative ? m_low_offset : m_high_offset;

  assign m_low_sum  = {1'b0, m_base} + {{5{m_lower[35]}}, m_lower};
  assign m_high_sum = {1'b0, m_base} + {{5{m_upper[35]}}, m_upper} + {39'd0, m_element_last};

  // Bit 40 is set on leaving the space in either direction. A gather is
  // held as the whole space, because it overlaps every younger store.
  assign m_outside = m_low_sum[40] | m_high_sum[40] | (m_kind == KIND_GATHER);
  assign m_lo      = m_outside ? '0 : m_low_sum[39:0];
  assign m_hi      = m_outside ? '1 : m_high_sum[39:0];

  // Unit-stride keys compare base and byte range, strided keys the descriptor
  assign m_strided = (m_kind[1:0] == 2'b01);
  assign m_key     = m_strided
                   ? {1'b1, m_base, {2'b00, m_vstart}, {2'b00, m_vend}, m_stride, m_width, m_group}
                   : {1'b0, m_base, m_unit_start, m_unit_end, 24'd0, 2'd0, 2'd0};

  // ===========================================================================
  // Stage I: compare against every queued entry
  // ===========================================================================

  logic                    i_valid;
  logic                    i_is_store;
  logic [4:0]              i_entry;
  logic [2:0]              i_kind;
  logic [1:0]              i_width;
  logic [1:0]              i_group;
  logic [8:0]              i_vstart;
  logic [8:0]              i_vend;
  logic [4:0]              i_vreg;
  logic [5:0]              i_tail;
  logic [39:0]             i_lo;
  logic [39:0]             i_hi;
  logic [FWD_KEY_BITS-1:0] i_key;
  logic                    i_key_capable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      i_is_store    <= m_is_store;
      i_entry       <= m_entry;
      i_kind        <= m_kind;
      i_width       <= m_width;
      i_group       <= m_group;
      i_vstart      <= m_vstart;
      i_vend        <= m_vend;
      i_vreg        <= m_vreg;
      i_tail        <= m_tail;
      i_lo          <= m_lo;
      i_hi          <= m_hi;
      i_key         <= m_key;
      i_key_capable <= m_key_capable;
    end
  end

  // H stage holds the entry written at the end of this cycle
  logic                    h_valid;
  logic                    h_is_store;
  logic [4:0]              h_entry;
  logic [2:0]              h_kind;
  logic [1:0]              h_width;
  logic [1:0]              h_group;
  logic [8:0]              h_vstart;
  logic [8:0]              h_vend;
  logic [4:0]              h_vreg;
  logic [5:0]              h_tail;
  logic [39:0]             h_lo;
  logic [39:0]             h_hi;
  logic [FWD_KEY_BITS-1:0] h_key;
  logic                    h_key_capable;
  logic [S-1:0]            h_store_hit;
  logic [S-1:0]            h_key_hit;
  logic [L-1:0]            h_load_hit;
  logic [S-1:0]            h_older;
  logic [S-1:0]            h_store_onehot;
  logic [L-1:0]            h_load_onehot;

  logic [S-1:0] store_retiring;
  logic [S-1:0] i_store_hit;
  logic [S-1:0] i_key_hit;
  logic [L-1:0] i_load_hit;
  logic [S-1:0] i_older;
  logic         bypass_overlap;
  logic         bypass_key;

  always_comb begin
    store_retiring = '0;
    if (store_retire_valid) begin
      store_retiring[store_retire_entry] = 1'b1;
    end
  end

  assign bypass_overlap = (i_lo <= h_hi) & (h_lo <= i_hi);
  assign bypass_key     = h_key_capable & (h_key == i_key);

  always_comb begin
    for (int index = 0; index < S; index++) begin
      i_store_hit[index] = store_valid[index] & ~store_retiring[index]
                         & (i_lo <= store_hi[index]) & (store_lo[index] <= i_hi);
      i_key_hit[index]   = store_valid[index] & ~store_retiring[index]
                         & store_key_capable[index] & (store_key[index] == i_key);
      if (h_valid && h_is_store && h_entry == 5'(index)) begin
        i_store_hit[index] = bypass_overlap;
        i_key_hit[index]   = bypass_key;
      end
    end
    for (int index = 0; index < L; index++) begin
      i_load_hit[index] = load_live[index] & ~load_releasing[index]
                        & (i_lo <= load_hi[index]) & (load_lo[index] <= i_hi);
      if (h_valid && !h_is_store && h_entry == 5'(index)) begin
        i_load_hit[index] = bypass_overlap;
      end
    end
  end

  // Store entries below the new descriptor's tail, for the youngest search
  always_comb begin
    for (int index = 0; index < S; index++) begin
      i_older[index] = (5'(index) < i_tail[4:0]);
    end
  end

  // ===========================================================================
  // Stage H: mask, forward choice and row write
  // ===========================================================================

  // The row's entry is decoded a stage early, off the row-write paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid        <= 1'b0;
      h_store_onehot <= '0;
      h_load_onehot  <= '0;
    end else begin
      h_valid        <= i_valid;
      h_store_onehot <= '0;
      h_load_onehot  <= '0;
      if (i_valid && i_is_store) begin
        h_store_onehot[i_entry] <= 1'b1;
      end
      if (i_valid && !i_is_store) begin
        h_load_onehot[i_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (i_valid) begin
      h_is_store    <= i_is_store;
      h_entry       <= i_entry;
      h_kind        <= i_kind;
      h_width       <= i_width;
      h_group       <= i_group;
      h_vstart      <= i_vstart;
      h_vend        <= i_vend;
      h_vreg        <= i_vreg;
      h_tail        <= i_tail;
      h_lo          <= i_lo;
      h_hi          <= i_hi;
      h_key         <= i_key;
      h_key_capable <= i_key_capable;
      h_store_hit   <= i_store_hit;
      h_key_hit     <= i_key_hit;
      h_load_hit    <= i_load_hit;
      h_older       <= i_older;
    end
  end

  logic [S-1:0] store_hit;
  logic [L-1:0] load_hit;
  logic [S-1:0] search;
  logic [S-1:0] youngest;
  logic [4:0]   youngest_entry;
  logic         forward;

  // A bit set on an entry retiring now would never clear
  assign store_hit = h_store_hit & ~store_retiring;
  assign load_hit  = h_load_hit & ~load_releasing;

  // Youngest hit: highest entry below the tail, else highest above it
  assign search = (|(store_hit & h_older)) ? (store_hit & h_older) : store_hit;

  always_comb begin
    logic above;
    above          = 1'b0;
    youngest       = '0;
    youngest_entry = '0;
    for (int index = S - 1; index >= 0; index--) begin
      youngest[index] = search[index] & ~above;
      if (search[index] && !above) begin
        youngest_entry = 5'(index);
      end
      above = above | search[index];
    end
  end

  assign forward = ~h_is_store & (h_kind != KIND_GATHER) & h_key_capable
                 & (|(youngest & h_key_hit));

  // Stores retire in order, so waiting for the youngest older overlapping
  // store covers every older one. Gathers and scatters wait for none.
  assign row_store_wait  = (|store_hit) & (h_kind[1:0] != 2'b10);
  assign row_store_entry = youngest_entry;
  assign row_store_on_load = h_is_store ? load_hit : '0;

  assign row_valid          = h_valid;
  assign row_is_store       = h_is_store;
  assign row_entry          = h_entry;
  assign row_store_onehot   = h_store_onehot;
  assign row_load_onehot    = h_load_onehot;
  assign row_kind           = h_kind;
  assign row_width          = h_width;
  assign row_group          = h_group;
  assign row_vstart         = h_vstart;
  assign row_vend           = h_vend;
  assign row_vreg           = h_vreg;
  assign row_tail           = h_tail;
  assign row_lo             = h_lo;
  assign row_hi             = h_hi;
  assign row_key            = h_key;
  assign row_key_capable    = h_key_capable & h_is_store & (h_kind != KIND_SCATTER);
  assign row_forward        = forward;

  // Every store the load in this stage might forward from, early in the cycle
  assign row_forward_hits = (h_valid & ~h_is_store & (h_kind != KIND_GATHER) & h_key_capable)
                          ? h_key_hit : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_salloc_valid <= 1'b0;
      ctl_salloc_entry <= '0;
      ctl_salloc_lo    <= '0;
      ctl_salloc_hi    <= '0;
    end else begin
      ctl_salloc_valid <= h_valid & h_is_store;
      if (h_valid && h_is_store) begin
        ctl_salloc_entry <= h_entry;
        ctl_salloc_lo    <= h_lo;
        ctl_salloc_hi    <= h_hi;
      end
    end
  end

  assign idle = ~p_valid & ~m_valid & ~i_valid & ~h_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && p_valid && !p_go))
        else $error("descriptor accepted into a stalled port register");
    end
  end

endmodule
