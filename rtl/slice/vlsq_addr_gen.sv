// =============================================================================
// vlsq_addr_gen.sv : eight element addresses per cycle
// =============================================================================

module vlsq_addr_gen
  import vlsq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                stall,

  // Command queue head
  input  logic                cmd_valid,
  input  logic [2:0]          cmd_kind,
  input  logic [1:0]          cmd_width,
  input  logic [4:0]          cmd_entry,
  input  logic [1:0]          cmd_beat,
  input  logic                cmd_last,
  input  logic                cmd_pair,
  input  logic [39:0]         cmd_addr,
  input  logic [23:0]         cmd_stride,
  input  logic [5:0]          cmd_tail,
  input  logic [15:0]         cmd_active,
  input  logic [29:0]         cmd_first,
  output logic                cmd_pop,

  // Index buffer
  output logic                lookup_valid,
  output logic [7:0]          lookup_row,
  input  logic                hold_hit,
  input  logic [127:0]        hold_data,
  input  logic                read_grant,
  output logic                read_fire,
  output logic                consume,
  input  logic [127:0]        read_data,

  // Element ranges to the checker
  output logic                out_valid,
  output logic [7:0][39:0]    out_lo,
  output logic [7:0][39:0]    out_hi,
  output logic [7:0]          out_slot_active,
  output logic [15:0]         out_enable0,
  output logic [15:0]         out_enable1,
  output logic                out_merged,
  output logic                out_indexed,
  output logic                out_unit,
  output logic                out_store,
  output logic [1:0]          out_width,
  output logic [4:0]          out_entry,
  output logic [1:0]          out_beat0,
  output logic [1:0]          out_beat1,
  output logic                out_last,
  output logic                out_part,
  output logic                out_byte_lanes,
  output logic [5:0]          out_tail,

  output logic                busy
);

  // ===========================================================================
  // D: decode the queue head into one or two passes
  // ===========================================================================

  logic        d_unit;
  logic        d_strided;
  logic        d_indexed;
  logic        d_store;
  logic        d_two_parts;
  logic        d_active_low;
  logic        d_active_high;
  logic        d_part;
  logic        d_final;
  logic [23:0] d_stride;
  logic [7:0]  d_slot_active;
  logic [15:0] d_enable;
  logic        d_need_read;
  logic        d_go;
  logic        part_q;

  assign d_unit        = (cmd_kind[1:0] == 2'd0);
  assign d_strided     = (cmd_kind[1:0] == 2'd1);
  assign d_indexed     = (cmd_kind[1:0] == 2'd2);
  assign d_store       = cmd_kind[2];
  assign d_two_parts   = (d_strided | d_indexed) & (cmd_width == WIDTH_8);
  assign d_active_low  = |cmd_active[7:0];
  assign d_active_high = |cmd_active[15:8];

  // An 8-bit beat sends each half of its elements that has one active, and at
  // least one pass so that its completion is still counted
  assign d_part  = d_two_parts & (part_q | (~d_active_low & d_active_high));
  assign d_final = ~d_two_parts | d_part | ~d_active_high;

  // Unit-stride lanes are 2-byte steps from byte 16 * slice
  assign d_stride = d_unit ? 24'd2 : cmd_stride;

  // Slot activity and byte enables
  always_comb begin
    if (d_two_parts) begin
      d_slot_active = d_part ? cmd_active[15:8] : cmd_active[7:0];
      for (int lane = 0; lane < 8; lane++) begin
        d_enable[2*lane]   = d_slot_active[lane];
        d_enable[2*lane+1] = 1'b0;
      end
    end else begin
      unique case (cmd_width)
        WIDTH_16: d_slot_active = cmd_active[7:0];
        WIDTH_32: d_slot_active = {4'b0000, cmd_active[3:0]};
        default:  d_slot_active = cmd_active[7:0];
      endcase
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        unique case (cmd_width)
          WIDTH_16: d_enable[byte_index] = cmd_active[byte_index/2];
          WIDTH_32: d_enable[byte_index] = cmd_active[byte_index/4];
          default:  d_enable[byte_index] = cmd_active[byte_index];
        endcase
      end
    end
  end

  // Index row: gathers use load entries 0 to 31, scatters 32 to 63
  assign lookup_valid = cmd_valid & d_indexed;
  assign lookup_row   = {d_store, cmd_entry, cmd_beat};
  assign d_need_read  = d_indexed & ~hold_hit;
  assign d_go         = cmd_valid & ~stall & (~d_need_read | read_grant);
  assign read_fire    = d_go & d_need_read;
  assign consume      = d_go & d_indexed & hold_hit & d_final;
  assign cmd_pop      = d_go & d_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_q <= 1'b0;
    end else if (d_go) begin
      part_q <= ~d_final;
    end
  end

  // ===========================================================================
  // M: base of the pass and stride products
  // ===========================================================================

  logic         m_valid;
  logic         m_wait_read;
  logic [127:0] m_index;
  logic         m_unit;
  logic         m_indexed;
  logic         m_store;
  logic         m_two_parts;
  logic [1:0]   m_width;
  logic [4:0]   m_entry;
  logic [1:0]   m_beat;
  logic         m_last;
  logic         m_pair;
  logic         m_part;
  logic         m_second_half;
  logic [39:0]  m_addr;
  logic [23:0]  m_stride;
  logic [29:0]  m_first;
  logic [7:0]   m_slot_active;
  logic [15:0]  m_enable;
  logic [5:0]   m_tail;

  // A read launched from D returns to its capture flop in the second cycle
  // after it, which is M's second cycle or G's first
  logic m_first_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid       <= 1'b0;
      m_wait_read   <= 1'b0;
      m_first_cycle <= 1'b0;
    end else if (!stall) begin
      m_valid       <= d_go;
      m_wait_read   <= read_fire;
      m_first_cycle <= 1'b1;
    end else begin
      m_first_cycle <= 1'b0;
      if (!m_first_cycle) begin
        m_wait_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      m_unit        <= d_unit;
      m_indexed     <= d_indexed;
      m_store       <= d_store;
      m_two_parts   <= d_two_parts;
      m_width       <= cmd_width;
      m_entry       <= cmd_entry;
      m_beat        <= cmd_beat;
      m_last        <= cmd_last & d_final;
      m_pair        <= cmd_pair;
      m_part        <= d_part;
      m_second_half <= d_part & d_strided;
      m_addr        <= cmd_addr;
      m_stride      <= d_stride;
      m_first       <= cmd_first;
      m_slot_active <= d_slot_active;
      m_enable      <= d_enable;
      m_tail        <= cmd_tail;
    end
  end

  // Index beat of the pass in M: from a holding register, or from a read that
  // returned while M was held
  logic m_read_returned;

  assign m_read_returned = m_wait_read & ~m_first_cycle;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (d_go && hold_hit) begin
        m_index <= hold_data;
      end
    end else if (m_read_returned) begin
      m_index <= read_data;
    end
  end

  // Base: element 0 of the pass, or the base of an indexed beat
  logic [39:0] m_base;

  assign m_base = m_addr
                + 40'($signed(m_first))
                + (m_second_half ? 40'($signed({m_stride, 3'b000})) : 40'd0);

  // Lane steps from the base to the first byte of each element
  logic signed [7:0][27:0] m_lane_low;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      m_lane_low[slot] = 28'($signed(m_stride) * $signed({1'b0, 3'(slot)}));
    end
  end

  // ===========================================================================
  // G: index words, element offsets and element byte ranges
  // ===========================================================================

  logic                    g_valid;
  logic [3:0]              g_use_fresh;
  logic [127:0]            g_saved;
  logic                    g_unit;
  logic                    g_indexed;
  logic                    g_store;
  logic                    g_two_parts;
  logic [1:0]              g_width;
  logic [4:0]              g_entry;
  logic [1:0]              g_beat;
  logic                    g_last;
  logic                    g_pair;
  logic                    g_part;
  logic [1:0][39:0]        g_base;
  logic signed [7:0][27:0] g_lane_low;
  logic [7:0]              g_slot_active;
  logic [15:0]             g_enable;
  logic [5:0]              g_tail;

  // First beat of a 32-bit pair waits here for the second
  logic         pair_pending;
  logic         pair_pending_next;
  logic [127:0] pair_index;
  logic [3:0]   pair_slot_active;
  logic [15:0]  pair_enable;
  logic [1:0]   pair_beat;
  logic         g_merged;

  assign pair_pending_next = g_valid ? g_pair : pair_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_pending <= 1'b0;
    end else if (!stall) begin
      pair_pending <= pair_pending_next;
    end
  end

  // Operand selects, decoded one stage ahead and held once for each slot,
  // because together they drive 320 bits
  logic [7:0] select_stride;
  logic [7:0] select_byte_low;
  logic [7:0] select_byte_high;
  logic [7:0] select_half;
  logic [7:0] select_word;
  logic [7:0] select_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid          <= 1'b0;
      g_use_fresh      <= '0;
      g_merged         <= 1'b0;
      select_stride    <= '0;
      select_byte_low  <= '0;
      select_byte_high <= '0;
      select_half      <= '0;
      select_word      <= '0;
      select_pair      <= '0;
    end else if (!stall) begin
      g_valid          <= m_valid;
      g_use_fresh      <= {4{m_wait_read & m_first_cycle}};
      g_merged         <= m_valid & ~m_pair & pair_pending_next;
      select_stride    <= {8{~m_indexed}};
      select_byte_low  <= {8{m_indexed & (m_width == WIDTH_8) & ~m_part}};
      select_byte_high <= {8{m_indexed & (m_width == WIDTH_8) & m_part}};
      select_half      <= {8{m_indexed & (m_width == WIDTH_16)}};
      select_word      <= {8{m_indexed & (m_width == WIDTH_32) & ~(~m_pair & pair_pending_next)}};
      select_pair      <= {8{m_indexed & (m_width == WIDTH_32) & ~m_pair & pair_pending_next}};
    end else begin
      g_use_fresh <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      g_unit        <= m_unit;
      g_indexed     <= m_indexed;
      g_store       <= m_store;
      g_two_parts   <= m_two_parts;
      g_width       <= m_width;
      g_entry       <= m_entry;
      g_beat        <= m_beat;
      g_last        <= m_last;
      g_pair        <= m_pair;
      g_part        <= m_part;
      g_base        <= {2{m_base}};
      g_lane_low    <= m_lane_low;
      g_slot_active <= m_slot_active;
      g_enable      <= m_enable;
      g_tail        <= m_tail;
    end
  end

  // The capture flop is reloaded by the next read, so a held pass keeps its
  // own copy of the index beat
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (m_read_returned) begin
        g_saved <= read_data;
      end else if (!m_wait_read) begin
        g_saved <= m_index;
      end
    end else if (g_use_fresh[0]) begin
      g_saved <= read_data;
    end
  end

  logic [127:0] g_index;

  // The fresh-read flag is held once for each word of the index beat, since
  // the element adds follow the pick in this stage
  for (genvar word = 0; word < 4; word++) begin : g_word
    assign g_index[32*word +: 32] = g_use_fresh[word] ? read_data[32*word +: 32] : g_saved[32*word +: 32];
  end

  always_ff @(posedge clk) begin
    if (!stall && g_valid && g_pair) begin
      pair_index       <= g_index;
      pair_slot_active <= g_slot_active[3:0];
      pair_enable      <= g_enable;
      pair_beat        <= g_beat;
    end
  end

  // Offsets from the base to the low byte of each element
  logic [7:0][39:0] g_offset;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [39:0] index_offset;
      logic [31:0] own_word;
      logic [31:0] pair_word;
      own_word     = (slot < 4) ? g_index[32*slot +: 32] : g_index[32*(slot-4) +: 32];
      pair_word    = pair_index[32*(slot % 4) +: 32];
      index_offset = ({40{select_byte_low[slot]}}  & {32'd0, g_index[8*slot +: 8]})
                   | ({40{select_byte_high[slot]}} & {32'd0, g_index[64 + 8*slot +: 8]})
                   | ({40{select_half[slot]}}      & {23'd0, g_index[16*slot +: 16], 1'b0})
                   | ({40{select_word[slot]}}      & {6'd0, own_word, 2'b00})
                   | ({40{select_pair[slot]}}      & {6'd0, ((slot < 4) ? pair_word : own_word), 2'b00});
      g_offset[slot] = ({40{select_stride[slot]}} & 40'($signed(g_lane_low[slot]))) | index_offset;
    end
  end

  // The last byte of an element is its first plus the size less one, for
  // strided and indexed elements alike. The base is held twice, one copy
  // for each half of the slots, to keep the load on its flops small.
  logic [39:0] g_size_less_one;

  always_comb begin
    unique case (g_width)
      WIDTH_16: g_size_less_one = 40'd1;
      WIDTH_32: g_size_less_one = 40'd3;
      default:  g_size_less_one = 40'd0;
    endcase
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign out_lo[slot] = g_base[slot/4] + g_offset[slot];
    assign out_hi[slot] = g_base[slot/4] + g_offset[slot] + g_size_less_one;
  end

  // The pass leaves for the checker, the first beat of a pair with the second
  assign out_valid       = g_valid & ~g_pair;
  assign out_merged      = g_merged;
  assign out_slot_active = g_merged ? {g_slot_active[3:0], pair_slot_active} : g_slot_active;
  assign out_enable0     = g_merged ? pair_enable : g_enable;
  assign out_enable1     = g_enable;
  assign out_indexed     = g_indexed;
  assign out_unit        = g_unit;
  assign out_store       = g_store;
  assign out_width       = g_width;
  assign out_entry       = g_entry;
  assign out_beat0       = g_merged ? pair_beat : g_beat;
  assign out_beat1       = g_beat;
  assign out_last        = g_last;
  assign out_part        = g_part;
  assign out_byte_lanes  = g_two_parts;
  assign out_tail        = g_tail;

  assign busy = m_valid | g_valid | pair_pending | part_q;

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
      pair_is_wide_index: assert (!(cmd_valid && cmd_pair) || (d_indexed && cmd_width == WIDTH_32));
      pair_completed: assert (!(g_valid && g_pair && pair_pending));
      merged_alike: assert (g_merged == (g_valid && pair_pending && !g_pair));
      last_not_paired: assert (!(g_valid && g_pair && g_last));
    end
  end

endmodule
