// =============================================================================
// vlsq_out_queue.sv : output queue of load beats
// =============================================================================

module vlsq_out_queue
  import vlsq_pkg::*;
#(
  parameter int DEPTH = OUT_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  // Registered output command
  input  logic         out_valid,
  input  logic         out_fwd,
  input  logic [1:0]   out_width,
  input  logic [6:0]   out_estart,
  input  logic [6:0]   out_eend,

  // Rows read for it, two cycles later
  input  logic [127:0] sdb_read_data,
  input  logic [127:0] lrb_read_data,
  input  logic         lrb_read_err,

  // Register file port
  input  logic         vrf_ld_ready,
  output logic [127:0] vrf_ld_data,
  output logic [15:0]  vrf_ld_be,
  output logic         vrf_ld_err,

  output logic         idle
);

  // ---------------------------------------------------------------------------
  // Byte enables, carried beside the read
  // ---------------------------------------------------------------------------

  // The range is cut to the slice's 2^shift elements in the first cycle and
  // decoded to byte enables in the second. The slice's first element is the
  // slice number times 2^shift, so the upper bits of a bound tell at once
  // whether it lies below, inside or above the slice.
  function automatic logic [4:0] slice_offset(input logic [6:0] bound,
                                              input logic [1:0] slice,
                                              input int         shift);
    logic [6:0] upper;
    upper = bound >> shift;
    if (upper < 7'(slice)) begin
      return 5'd0;
    end
    if (upper > 7'(slice)) begin
      return 5'(1 << shift);
    end
    return 5'(bound & 7'((1 << shift) - 1));
  endfunction

  logic [4:0] start_offset;
  logic [4:0] end_offset;

  always_comb begin
    unique case (out_width)
      WIDTH_16: begin
        start_offset = slice_offset(out_estart, slice_id, 3);
        end_offset   = slice_offset(out_eend, slice_id, 3);
      end
      WIDTH_32: begin
        start_offset = slice_offset(out_estart, slice_id, 2);
        end_offset   = slice_offset(out_eend, slice_id, 2);
      end
      default: begin
        start_offset = slice_offset(out_estart, slice_id, 4);
        end_offset   = slice_offset(out_eend, slice_id, 4);
      end
    endcase
  end

  logic        read_valid_q;
  logic        read_fwd_q;
  logic [1:0]  read_width_q;
  logic [4:0]  read_start_q;
  logic [4:0]  read_end_q;
  logic [15:0] read_enable;
  logic        beat_valid;
  logic        beat_fwd;
  logic [15:0] beat_enable;

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      logic [4:0] element;
      unique case (read_width_q)
        WIDTH_16: element = 5'(byte_index / 2);
        WIDTH_32: element = 5'(byte_index / 4);
        default:  element = 5'(byte_index);
      endcase
      read_enable[byte_index] = (element >= read_start_q) & (element < read_end_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_fwd_q   <= 1'b0;
      read_width_q <= '0;
      read_start_q <= '0;
      read_end_q   <= '0;
      beat_valid   <= 1'b0;
      beat_fwd     <= 1'b0;
      beat_enable  <= '0;
    end else begin
      read_valid_q <= out_valid;
      read_fwd_q   <= out_valid & out_fwd;
      read_width_q <= out_width;
      read_start_q <= start_offset;
      read_end_q   <= end_offset;
      beat_valid   <= read_valid_q;
      beat_fwd     <= read_fwd_q;
      beat_enable  <= read_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [127:0]            slot_data   [DEPTH];
  logic [15:0]             slot_enable [DEPTH];
  logic [DEPTH-1:0]        slot_err;
  logic [POINTER_BITS-1:0] write_pointer;

  // Every beat is written, even one taken in its first cycle, so that both
  // pointers step past it together
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      slot_data[write_pointer]   <= beat_fwd ? sdb_read_data : lrb_read_data;
      slot_enable[write_pointer] <= beat_enable;
      slot_err[write_pointer]    <= ~beat_fwd & lrb_read_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Head: the ready pin only picks between two prepared values
  // ---------------------------------------------------------------------------

  // The head is shown from a slot, or from the capture flops of the SDB or
  // LRB read while the queue is empty. The read pointer is kept one-hot and
  // the source selects are registered, in one copy for each quarter of the
  // data, so that the data leaves through a shallow AND-OR.
  localparam int COPIES = 4;

  logic [DEPTH-1:0]      head_slot;
  logic [POINTER_BITS:0] stored;
  logic                  stored_empty;

  logic                  not_empty;
  logic [DEPTH-1:0]      head_slot_pop;
  logic [POINTER_BITS:0] stored_hold;
  logic [POINTER_BITS:0] stored_pop;
  logic                  empty_hold;
  logic                  empty_pop;

  // With nothing to take, the popped values equal the held ones
  assign not_empty     = ~stored_empty | beat_valid;
  assign head_slot_pop = not_empty ? {head_slot[DEPTH-2:0], head_slot[DEPTH-1]} : head_slot;
  assign stored_hold   = stored + (POINTER_BITS+1)'(beat_valid);
  assign stored_pop    = not_empty ? stored_hold - 1'b1 : stored_hold;
  assign empty_hold    = (stored_hold == '0);
  assign empty_pop     = (stored_pop == '0);

  // Selects: slots, then SDB capture, then LRB capture
  localparam int SOURCES = DEPTH + 2;

  logic [SOURCES-1:0]              select_hold;
  logic [SOURCES-1:0]              select_pop;
  logic [COPIES-1:0][SOURCES-1:0]  select;

  assign select_hold = {empty_hold & ~read_fwd_q, empty_hold & read_fwd_q, head_slot & {DEPTH{~empty_hold}}};
  assign select_pop  = {empty_pop & ~read_fwd_q, empty_pop & read_fwd_q, head_slot_pop & {DEPTH{~empty_pop}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_slot     <= DEPTH'(1);
      stored        <= '0;
      stored_empty  <= 1'b1;
      select        <= {COPIES{SOURCES'(1) << (DEPTH + 1)}};
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      head_slot    <= vrf_ld_ready ? head_slot_pop : head_slot;
      stored       <= vrf_ld_ready ? stored_pop : stored_hold;
      stored_empty <= vrf_ld_ready ? empty_pop : empty_hold;
      for (int copy = 0; copy < COPIES; copy++) begin
        select[copy] <= vrf_ld_ready ? select_pop : select_hold;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head mux, AND-OR from flops
  // ---------------------------------------------------------------------------

  always_comb begin
    vrf_ld_data = '0;
    vrf_ld_be   = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        vrf_ld_data[32*copy +: 32] |= {32{select[copy][slot]}} & slot_data[slot][32*copy +: 32];
        vrf_ld_be[4*copy +: 4]     |= {4{select[copy][slot]}} & slot_enable[slot][4*copy +: 4];
      end
      vrf_ld_data[32*copy +: 32] |= ({32{select[copy][DEPTH]}} & sdb_read_data[32*copy +: 32])
                                  | ({32{select[copy][DEPTH+1]}} & lrb_read_data[32*copy +: 32]);
      vrf_ld_be[4*copy +: 4]     |= ({4{select[copy][DEPTH]}} & beat_enable[4*copy +: 4])
                                  | ({4{select[copy][DEPTH+1]}} & beat_enable[4*copy +: 4]);
    end
  end

  assign vrf_ld_err = (|(select[0][DEPTH-1:0] & slot_err)) | (select[0][DEPTH+1] & lrb_read_err);

  assign idle = ~out_valid & ~read_valid_q & ~beat_valid & stored_empty;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      never_overfilled: assert (stored_hold <= (POINTER_BITS+1)'(DEPTH));
      one_source: assert ($onehot(select[0]));
      head_one_hot: assert ($onehot(head_slot));
    end
  end

endmodule
