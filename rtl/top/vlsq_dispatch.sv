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
  input  logic                          test_mode,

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
  input  logic [S-1:0]                  store_retire_onehot,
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
  input  logic [S-1:0]                  store_whole,
  input  logic [S-1:0][FWD_KEY_BITS-1:0] store_key,
  input  logic [S-1:0]                  store_key_capable,
  input  logic [L-1:0][39:0]            load_lo,
  input  logic [L-1:0][39:0]            load_hi,
  input  logic [L-1:0]                  load_whole,

  // Interval array write, two cycles ahead of the row write
  output logic                          array_write,
  output logic                          array_is_store,
  output logic [4:0]                    array_entry,
  output logic [39:0]                   array_lo,
  output logic [39:0]                   array_hi,
  output logic                          array_whole,
  output logic [FWD_KEY_BITS-1:0]       array_key,
  output logic                          array_key_capable,
  output logic [1:0]                    array_width,
  output logic [1:0]                    array_group,
  output logic [8:0]                    array_vstart,
  output logic [8:0]                    array_vend,
  output logic [4:0]                    array_vreg,

  // Row write
  output logic                          row_valid,
  output logic                          row_is_store,
  output logic [4:0]                    row_entry,
  output logic [S-1:0]                  row_store_onehot,
  output logic [L-1:0]                  row_load_onehot,
  output logic [L-1:0]                  row_load_age,
  output logic [2:0]                    row_kind,
  output logic [1:0]                    row_group,
  output logic [5:0]                    row_tail,
  output logic                          row_store_wait,
  output logic [4:0]                    row_store_entry,
  output logic [L-1:0]                  row_store_on_load,
  output logic                          row_forward,
  output logic [S-1:0]                  row_forward_hits,

  // Load in stage D that may issue at once
  output logic                          early_valid,
  output logic                          early_gather,
  output logic [4:0]                    early_entry,
  output logic [1:0]                    early_group,
  output logic [5:0]                    early_tail,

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

  logic            p_valid;
  logic            p_bad;
  logic [2:0]      p_kind;
  logic [1:0]      p_width;
  logic [39:0]     p_base;
  logic [23:0]     p_stride;
  logic [1:0]      p_group;
  logic [8:0]      p_vstart;
  logic [8:0]      p_vend;
  logic [8:0]      p_last;
  logic [3:0][7:0] p_low_index;
  logic [3:0][7:0] p_high_index;
  logic [23:0]     p_low_stride;
  logic [23:0]     p_high_stride;
  logic [7:0]      p_low_sign;
  logic [7:0]      p_high_sign;
  logic [4:0]      p_vreg;

  logic            accept;
  logic            pin_bad;
  logic [9:0]      pin_limit;
  logic [8:0]      pin_last;

  assign accept   = disp_valid & disp_ready;
  assign pin_last = disp_vend - 9'd1;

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

  // A descriptor taken now is assumed to need a store entry, a load entry
  // and beat room, so that ready does not wait for the decode of the pins.
  // It may then drop for one cycle that a smaller need would not have lost.
  logic       next_valid;
  logic       held_can_go;
  logic       taken_can_go;
  logic       ready_next;

  assign next_valid   = accept | (p_valid & ~p_go);
  assign held_can_go  = p_bad | ((p_kind[2] ? (store_used_next < 6'(S)) : (|load_free_next))
                                 & (~p_needs_beats | beat_space_next));
  assign taken_can_go = (store_used_next < 6'(S)) & (|load_free_next) & beat_space_next;
  assign ready_next   = ~hold & (accept ? taken_can_go : (~next_valid | held_can_go));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_ready <= 1'b0;
      p_valid    <= 1'b0;
    end else begin
      disp_ready <= ready_next;
      p_valid    <= next_valid;
    end
  end

  // The strided element indices are put in address order here, so that the
  // products need no swap after the multiply. An element index of a valid
  // descriptor is below 256. Each index is kept four times, one for each
  // quarter of the partial products' bits, the stride once for each product
  // and its sign once for each partial product.
  always_ff @(posedge clk) begin
    if (accept) begin
      p_bad         <= pin_bad;
      p_kind        <= disp_kind;
      p_width       <= disp_width;
      p_base        <= disp_base;
      p_stride      <= disp_stride;
      p_group       <= disp_group;
      p_vstart      <= disp_vstart;
      p_vend        <= disp_vend;
      p_last        <= pin_last;
      p_low_stride  <= disp_stride;
      p_high_stride <= disp_stride;
      p_low_sign    <= {8{disp_stride[23]}};
      p_high_sign   <= {8{disp_stride[23]}};
      p_low_index   <= {4{disp_stride[23] ? pin_last[7:0] : disp_vstart[7:0]}};
      p_high_index  <= {4{disp_stride[23] ? disp_vstart[7:0] : pin_last[7:0]}};
      p_vreg        <= disp_vreg;
    end
  end

  // ===========================================================================
  // Descriptor table, beat queue and status
  // ===========================================================================

  // A register holds 2^(6 - width) elements
  logic [2:0]  p_register_shift;
  logic [8:0]  p_place_mask;
  logic [26:0] p_step;

  assign p_register_shift = 3'd6 - {1'b0, p_width};
  assign p_place_mask     = 9'(7'd63 >> p_width);

  // Unit-stride beats are 64 bytes apart, strided beats N strides
  always_comb begin
    p_step = '0;
    if (p_kind[1:0] == 2'b00) begin
      p_step = 27'd4;
    end else if (p_kind[1:0] == 2'b01) begin
      p_step = {{3{p_stride[23]}}, p_stride} << (2'd2 - p_width);
    end
  end

  assign table_write            = alloc_store | alloc_load;
  assign table_row              = {p_kind[2], p_entry};
  assign table_data.spare       = '0;
  assign table_data.step        = p_step;
  assign table_data.tail        = {tail_wrap, tail_entry};
  assign table_data.vreg        = p_vreg;
  assign table_data.stop_register  = 3'(p_vend >> p_register_shift);
  assign table_data.stop_place     = 6'(p_vend & p_place_mask);
  assign table_data.start_register = 2'(p_vstart >> p_register_shift);
  assign table_data.start_place    = 6'(p_vstart & p_place_mask);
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

  // A strided offset is index times stride. Its eight partial products, and
  // the last element's E - 1 bytes for the high end, are added here in
  // carry-save form only, and stage O adds the two rows that are left,
  // because a 24-bit multiply and its carry chain do not fit in one stage.
  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
  } saved_t;

  function automatic saved_t compress(input logic [35:0] first, input logic [35:0] second,
                                      input logic [35:0] third);
    saved_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  function automatic saved_t multiply(input logic [3:0][7:0] index, input logic [23:0] stride,
                                      input logic [7:0] sign, input logic [1:0] extra);
    logic [7:0][35:0] rows;
    saved_t           level_a;
    saved_t           level_b;
    saved_t           level_c;
    saved_t           level_d;
    saved_t           level_e;
    saved_t           level_f;
    saved_t           level_g;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      rows[bit_number] = ({{12{sign[bit_number]}}, stride} << bit_number)
                       & {{9{index[3][bit_number]}}, {9{index[2][bit_number]}},
                          {9{index[1][bit_number]}}, {9{index[0][bit_number]}}};
    end
    level_a = compress(rows[0], rows[1], rows[2]);
    level_b = compress(rows[3], rows[4], rows[5]);
    level_c = compress(rows[6], rows[7], {34'd0, extra});
    level_d = compress(level_a.sum, level_a.carry, level_b.sum);
    level_e = compress(level_c.sum, level_c.carry, level_b.carry);
    level_f = compress(level_d.sum, level_d.carry, level_e.sum);
    level_g = compress(level_f.sum, level_f.carry, level_e.carry);
    return level_g;
  endfunction

  logic               p_unit;
  logic               p_strided;
  saved_t             p_low_saved;
  saved_t             p_high_saved;
  logic [10:0]        p_unit_start;
  logic [10:0]        p_unit_end;
  logic [10:0]        p_unit_last;
  logic [35:0]        p_index_span;
  logic [3:0]         p_element_bytes;
  logic [1:0]         p_element_last;

  assign p_unit          = (p_kind[1:0] == 2'b00);
  assign p_strided       = (p_kind[1:0] == 2'b01);
  assign p_element_bytes = 4'd1 << p_width;
  assign p_element_last  = 2'd3 >> (2'd2 - p_width);
  assign p_unit_start    = {2'b00, p_vstart} << p_width;
  assign p_unit_end      = {2'b00, p_vend} << p_width;
  assign p_unit_last     = ({2'b00, p_last} << p_width) | {9'd0, p_element_last};

  // Reach of the indices, (2^(8E) - 1) * E + E - 1
  always_comb begin
    case (p_width)
      WIDTH_8:  p_index_span = 36'h0_0000_00FF;
      WIDTH_16: p_index_span = 36'h0_0001_FFFF;
      default:  p_index_span = 36'h3_FFFF_FFFF;
    endcase
  end

  // Unit-stride and indexed offsets need no carry-save row
  always_comb begin
    p_low_saved  = '0;
    p_high_saved = '0;
    if (p_unit) begin
      p_low_saved.sum  = {25'd0, p_unit_start};
      p_high_saved.sum = {25'd0, p_unit_last};
    end else if (p_strided) begin
      p_low_saved  = multiply(p_low_index, p_low_stride, p_low_sign, 2'd0);
      p_high_saved = multiply(p_high_index, p_high_stride, p_high_sign, p_element_last);
    end else begin
      p_high_saved.sum = p_index_span;
    end
  end


  // ===========================================================================
  // Stage O: offsets
  // ===========================================================================

  logic               o_valid;
  logic               o_is_store;
  logic [4:0]         o_entry;
  logic [2:0]         o_kind;
  logic [1:0]         o_width;
  logic [1:0]         o_group;
  logic [8:0]         o_vstart;
  logic [8:0]         o_vend;
  logic [4:0]         o_vreg;
  logic [5:0]         o_tail;
  logic [39:0]        o_base;
  logic [23:0]        o_stride;
  logic [10:0]        o_unit_start;
  logic [10:0]        o_unit_end;
  logic               o_key_capable;
  logic [3:0]         o_element_bytes;
  saved_t             o_low_saved;
  saved_t             o_high_saved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= alloc_store | alloc_load;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_store | alloc_load) begin
      o_is_store     <= p_kind[2];
      o_entry        <= p_entry;
      o_kind         <= p_kind;
      o_width        <= p_width;
      o_group        <= p_group;
      o_vstart       <= p_vstart;
      o_vend         <= p_vend;
      o_vreg         <= p_vreg;
      o_tail         <= {tail_wrap, tail_entry};
      o_base         <= p_base;
      o_stride       <= p_stride;
      o_unit_start   <= p_unit_start;
      o_unit_end     <= p_unit_end;
      o_element_bytes <= p_element_bytes;
      o_low_saved    <= p_low_saved;
      o_high_saved   <= p_high_saved;
    end
  end

  logic [35:0] o_low_offset;
  logic [35:0] o_high_offset;

  // Forwarding needs elements that do not overlap each other
  assign o_key_capable = (o_kind[1:0] == 2'b00)
                       | ((o_kind[1:0] == 2'b01)
                          & ($signed(o_stride) >= $signed({20'd0, o_element_bytes})
                             | $signed(o_stride) <= -$signed({20'd0, o_element_bytes})));

  assign o_low_offset  = o_low_saved.sum + o_low_saved.carry;
  assign o_high_offset = o_high_saved.sum + o_high_saved.carry;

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
  logic [35:0]        m_low_offset;
  logic [35:0]        m_high_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= o_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (o_valid) begin
      m_is_store    <= o_is_store;
      m_entry       <= o_entry;
      m_kind        <= o_kind;
      m_width       <= o_width;
      m_group       <= o_group;
      m_vstart      <= o_vstart;
      m_vend        <= o_vend;
      m_vreg        <= o_vreg;
      m_tail        <= o_tail;
      m_base        <= o_base;
      m_stride      <= o_stride;
      m_unit_start  <= o_unit_start;
      m_unit_end    <= o_unit_end;
      m_key_capable <= o_key_capable;
      m_low_offset  <= o_low_offset;
      m_high_offset <= o_high_offset;
    end
  end

  logic [40:0]             m_low_sum;
  logic [40:0]             m_high_sum;
  logic                    m_whole;
  logic                    m_strided;
  logic [FWD_KEY_BITS-1:0] m_key;

  assign m_low_sum  = {1'b0, m_base} + {{5{m_low_offset[35]}}, m_low_offset};
  assign m_high_sum = {1'b0, m_base} + {{5{m_high_offset[35]}}, m_high_offset};

  // Bit 40 is set on leaving the space in either direction. Such an interval
  // is held as a whole-space flag beside its raw bounds, and so is a gather,
  // because it overlaps every younger store.
  assign m_whole = m_low_sum[40] | m_high_sum[40] | (m_kind == KIND_GATHER);

  // Unit-stride keys compare base and byte range, strided keys the descriptor
  assign m_strided = (m_kind[1:0] == 2'b01);
  assign m_key     = m_strided
                   ? {1'b1, m_base, {2'b00, m_vstart}, {2'b00, m_vend}, m_stride, m_width, m_group}
                   : {1'b0, m_base, m_unit_start, m_unit_end, 24'd0, 2'd0, 2'd0};

  // ===========================================================================
  // Stage C: compare halves against every queued entry
  // ===========================================================================

  // The interval array is written at the end of this stage, so that every
  // older descriptor is in it by the time a younger one compares. An entry
  // whose row is not yet in the tracker is made valid in stage D below.
  logic                    c_valid;
  logic                    c_is_store;
  logic [4:0]              c_entry;
  logic [2:0]              c_kind;
  logic [1:0]              c_width;
  logic [1:0]              c_group;
  logic [8:0]              c_vstart;
  logic [8:0]              c_vend;
  logic [4:0]              c_vreg;
  logic [5:0]              c_tail;
  logic [39:0]             c_lo;
  logic [39:0]             c_hi;
  logic                    c_whole;
  logic [FWD_KEY_BITS-1:0] c_key;
  logic                    c_key_capable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      c_is_store    <= m_is_store;
      c_entry       <= m_entry;
      c_kind        <= m_kind;
      c_width       <= m_width;
      c_group       <= m_group;
      c_vstart      <= m_vstart;
      c_vend        <= m_vend;
      c_vreg        <= m_vreg;
      c_tail        <= m_tail;
      c_lo          <= m_low_sum[39:0];
      c_hi          <= m_high_sum[39:0];
      c_whole       <= m_whole;
      c_key         <= m_key;
      c_key_capable <= m_key_capable;
    end
  end

  // The bounds are registered once more for each group of BOUND_GROUP
  // entries, and the key for each group of KEY_GROUP store entries, so that
  // no register drives more than a few comparators
  localparam int BOUND_GROUP  = 4;
  localparam int KEY_GROUP    = 8;
  localparam int STORE_COPIES = (S + BOUND_GROUP - 1) / BOUND_GROUP;
  localparam int LOAD_COPIES  = (L + BOUND_GROUP - 1) / BOUND_GROUP;
  localparam int KEY_COPIES   = (S + KEY_GROUP - 1) / KEY_GROUP;

  logic [STORE_COPIES-1:0][39:0]           c_store_lo;
  logic [STORE_COPIES-1:0][39:0]           c_store_hi;
  logic [STORE_COPIES-1:0]                 c_store_whole;
  logic [KEY_COPIES-1:0][FWD_KEY_BITS-1:0] c_store_key;
  logic [LOAD_COPIES-1:0][39:0]            c_load_lo;
  logic [LOAD_COPIES-1:0][39:0]            c_load_hi;
  logic [LOAD_COPIES-1:0]                  c_load_whole;

  always_ff @(posedge clk) begin
    if (m_valid) begin
      for (int copy = 0; copy < STORE_COPIES; copy++) begin
        c_store_lo[copy]    <= m_low_sum[39:0];
        c_store_hi[copy]    <= m_high_sum[39:0];
        c_store_whole[copy] <= m_whole;
      end
      for (int copy = 0; copy < KEY_COPIES; copy++) begin
        c_store_key[copy] <= m_key;
      end
      for (int copy = 0; copy < LOAD_COPIES; copy++) begin
        c_load_lo[copy]    <= m_low_sum[39:0];
        c_load_hi[copy]    <= m_high_sum[39:0];
        c_load_whole[copy] <= m_whole;
      end
    end
  end

  assign array_write       = c_valid;
  assign array_is_store    = c_is_store;
  assign array_entry       = c_entry;
  assign array_lo          = c_lo;
  assign array_hi          = c_hi;
  assign array_whole       = c_whole;
  assign array_key         = c_key;
  assign array_key_capable = c_key_capable & c_is_store & (c_kind != KIND_SCATTER);
  assign array_width       = c_width;
  assign array_group       = c_group;
  assign array_vstart      = c_vstart;
  assign array_vend        = c_vend;
  assign array_vreg        = c_vreg;

  // ---------------------------------------------------------------------------
  // Compare halves
  // ---------------------------------------------------------------------------

  // Each 40-bit compare is cut into its upper and lower 20 bits here and
  // joined after the register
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

  halves_t [S-1:0] store_below_end;
  halves_t [S-1:0] store_above_start;
  logic    [S-1:0] store_either_whole;
  logic    [S-1:0] store_key_equal;
  halves_t [L-1:0] load_below_end;
  halves_t [L-1:0] load_above_start;
  logic    [L-1:0] load_either_whole;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      int copy;
      int key_copy;
      copy     = entry / BOUND_GROUP;
      key_copy = entry / KEY_GROUP;
      store_below_end[entry]    = compare_halves(c_store_lo[copy], store_hi[entry]);
      store_above_start[entry]  = compare_halves(store_lo[entry], c_store_hi[copy]);
      store_either_whole[entry] = c_store_whole[copy] | store_whole[entry];
      store_key_equal[entry]    = store_key_capable[entry] & (store_key[entry] == c_store_key[key_copy]);
    end
    for (int entry = 0; entry < L; entry++) begin
      int copy;
      copy = entry / BOUND_GROUP;
      load_below_end[entry]    = compare_halves(c_load_lo[copy], load_hi[entry]);
      load_above_start[entry]  = compare_halves(load_lo[entry], c_load_hi[copy]);
      load_either_whole[entry] = c_load_whole[copy] | load_whole[entry];
    end
  end

  // ===========================================================================
  // Stage D: join the halves, qualify by live entries
  // ===========================================================================

  logic                    d_valid;
  logic [S-1:0]            d_older;
  logic                    d_is_store;
  logic [4:0]              d_entry;
  logic [2:0]              d_kind;
  logic [1:0]              d_group;
  logic [5:0]              d_tail;
  logic [39:0]             d_lo;
  logic [39:0]             d_hi;
  logic                    d_whole;
  logic                    d_key_capable;
  halves_t [S-1:0]         d_store_below_end;
  halves_t [S-1:0]         d_store_above_start;
  logic    [S-1:0]         d_store_either_whole;
  logic    [S-1:0]         d_store_key_equal;
  halves_t [L-1:0]         d_load_below_end;
  halves_t [L-1:0]         d_load_above_start;
  logic    [L-1:0]         d_load_either_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_is_store           <= c_is_store;
      d_entry              <= c_entry;
      d_kind               <= c_kind;
      d_group              <= c_group;
      d_tail               <= c_tail;
      d_lo                 <= c_lo;
      d_hi                 <= c_hi;
      d_whole              <= c_whole;
      d_key_capable        <= c_key_capable;
      d_store_below_end    <= store_below_end;
      d_store_above_start  <= store_above_start;
      d_store_either_whole <= store_either_whole;
      d_store_key_equal    <= store_key_equal;
      for (int entry = 0; entry < S; entry++) begin
        d_older[entry] <= (5'(entry) < c_tail[4:0]);
      end
      d_load_below_end     <= load_below_end;
      d_load_above_start   <= load_above_start;
      d_load_either_whole  <= load_either_whole;
    end
  end

  // H stage holds the row written at the end of this cycle
  logic               h_valid;
  logic               h_is_store;
  logic [4:0]         h_entry;
  logic [2:0]         h_kind;
  logic [1:0]         h_group;
  logic [5:0]         h_tail;
  logic [S-1:0]       h_store_hit;
  logic [L-1:0]       h_load_hit;
  logic [S-1:0]       h_youngest;
  logic [S-1:0]       h_forward_hits;
  logic [4:0]         h_youngest_entry;
  logic               h_forward;
  logic [S-1:0]       h_store_onehot;
  logic [L-1:0]       h_load_onehot;
  logic [S-1:0]       h_store_pending;
  logic [L-1:0]       h_load_pending;
  logic [L-1:0]       h_load_age;

  logic [S-1:0] store_retiring;
  logic [S-1:0] store_live;
  logic [L-1:0] load_compare_live;
  logic [S-1:0] d_store_hit;
  logic [S-1:0] d_key_hit;
  logic [L-1:0] d_load_hit;
  logic         d_any_below;
  logic [S-1:0] d_youngest;
  logic [4:0]   d_youngest_entry;
  logic         d_forward;

  assign store_retiring = store_retire_onehot;

  // An entry that retired during stage C is already invalid here. The row in
  // stage H is older and not yet in the tracker, so it counts as live.
  assign store_live        = (store_valid | h_store_pending) & ~store_retiring;
  assign load_compare_live = (load_live | h_load_pending) & ~load_releasing;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      d_store_hit[entry] = store_live[entry]
                         & (d_store_either_whole[entry]
                            | (at_most(d_store_below_end[entry]) & at_most(d_store_above_start[entry])));
      d_key_hit[entry]   = store_live[entry] & d_store_key_equal[entry];
    end
    for (int entry = 0; entry < L; entry++) begin
      d_load_hit[entry] = load_compare_live[entry]
                        & (d_load_either_whole[entry]
                           | (at_most(d_load_below_end[entry]) & at_most(d_load_above_start[entry])));
    end
  end

  // Youngest hit: highest entry below the tail, else highest above it. Both
  // are found side by side and one is taken. The choice is made here, a
  // cycle before the row write, and a store that retires in stage H is
  // masked there. Stores retire in order, so when the youngest retires every
  // older hit has already gone.
  function automatic logic [S+4:0] highest(input logic [S-1:0] hits);
    logic         above;
    logic [S-1:0] onehot;
    logic [4:0]   entry;
    above  = 1'b0;
    onehot = '0;
    entry  = '0;
    for (int index = S - 1; index >= 0; index--) begin
      onehot[index] = hits[index] & ~above;
      entry         = entry | (onehot[index] ? 5'(index) : 5'd0);
      above         = above | hits[index];
    end
    return {onehot, entry};
  endfunction

  logic [S-1:0] youngest_below;
  logic [S-1:0] youngest_above;
  logic [4:0]   entry_below;
  logic [4:0]   entry_above;

  assign {youngest_below, entry_below} = highest(d_store_hit & d_older);
  assign {youngest_above, entry_above} = highest(d_store_hit & ~d_older);
  assign d_any_below      = |(d_store_hit & d_older);
  assign d_youngest       = d_any_below ? youngest_below : youngest_above;
  assign d_youngest_entry = d_any_below ? entry_below : entry_above;
  assign d_forward        = ~d_is_store & (d_kind != KIND_GATHER) & d_key_capable
                          & (d_any_below ? (|(youngest_below & d_key_hit)) : (|(youngest_above & d_key_hit)));

  // A load with no store hit, or a gather, which takes no store bits, is
  // offered to the issue select a cycle ahead of its row write. The tracker
  // adds the gather's own conditions.
  assign early_valid  = d_valid & ~d_is_store & ((d_kind == KIND_GATHER) | ~(|d_store_hit));
  assign early_gather = (d_kind == KIND_GATHER);
  assign early_entry  = d_entry;
  assign early_group  = d_group;
  assign early_tail   = d_tail;

  // ===========================================================================
  // Stage H: mask, forward choice and row write
  // ===========================================================================

  // The row's entry is decoded a stage early, off the row-write paths, once
  // for the tracker's rows, once for its load age matrix and once for the
  // live entries of stage D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid         <= 1'b0;
      h_forward_hits  <= '0;
      h_store_onehot  <= '0;
      h_load_onehot   <= '0;
      h_store_pending <= '0;
      h_load_pending  <= '0;
      h_load_age      <= '0;
    end else begin
      h_valid        <= d_valid;
      h_forward_hits <= (d_valid & ~d_is_store & (d_kind != KIND_GATHER) & d_key_capable) ? d_key_hit : '0;
      for (int entry = 0; entry < S; entry++) begin
        h_store_onehot[entry]  <= d_valid & d_is_store & (d_entry == 5'(entry));
        h_store_pending[entry] <= d_valid & d_is_store & (d_entry == 5'(entry));
      end
      for (int entry = 0; entry < L; entry++) begin
        h_load_onehot[entry]  <= d_valid & ~d_is_store & (d_entry == 5'(entry));
        h_load_pending[entry] <= d_valid & ~d_is_store & (d_entry == 5'(entry));
        h_load_age[entry]     <= d_valid & ~d_is_store & (d_entry == 5'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      h_is_store    <= d_is_store;
      h_entry       <= d_entry;
      h_kind        <= d_kind;
      h_group       <= d_group;
      h_tail        <= d_tail;
      h_store_hit   <= d_store_hit;
      h_load_hit       <= d_load_hit;
      h_youngest       <= d_youngest;
      h_youngest_entry <= d_youngest_entry;
      h_forward        <= d_forward;
    end
  end

  logic [S-1:0] store_hit;
  logic [L-1:0] load_hit;
  logic         forward;

  // A bit set on an entry retiring now would never clear
  assign store_hit = h_store_hit & ~store_retiring;
  assign load_hit  = h_load_hit & ~load_releasing;
  assign forward   = h_forward & ~(|(h_youngest & store_retiring));

  // Stores retire in order, so waiting for the youngest older overlapping
  // store covers every older one. Gathers and scatters wait for none.
  assign row_store_wait    = (|store_hit) & (h_kind[1:0] != 2'b10);
  assign row_store_entry   = h_youngest_entry;
  assign row_store_on_load = h_is_store ? load_hit : '0;

  assign row_valid        = h_valid;
  assign row_is_store     = h_is_store;
  assign row_entry        = h_entry;
  assign row_store_onehot = h_store_onehot;
  assign row_load_onehot  = h_load_onehot;
  assign row_load_age     = h_load_age;
  assign row_kind         = h_kind;
  assign row_group        = h_group;
  assign row_tail         = h_tail;
  assign row_forward      = forward;

  // Every store the load in this stage might forward from, from a register
  assign row_forward_hits = h_forward_hits;

  // The slices' copy is written from stage D, so it is at their pins while
  // the tracker takes the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_salloc_valid <= 1'b0;
      ctl_salloc_entry <= '0;
      ctl_salloc_lo    <= '0;
      ctl_salloc_hi    <= '0;
    end else begin
      ctl_salloc_valid <= d_valid & d_is_store;
      if (d_valid && d_is_store) begin
        ctl_salloc_entry <= d_entry;
        ctl_salloc_lo    <= d_whole ? '0 : d_lo;
        ctl_salloc_hi    <= d_whole ? '1 : d_hi;
      end
    end
  end

  assign idle = ~p_valid & ~o_valid & ~m_valid & ~c_valid & ~d_valid & ~h_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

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
      assert (!(accept && p_valid && !p_go))
        else $error("descriptor accepted into a stalled port register");
    end
  end

endmodule
