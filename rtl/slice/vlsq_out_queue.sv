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
  input  logic         test_mode,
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
  // Head: both outcomes of the ready pin are registered
  // ---------------------------------------------------------------------------

  // The head is shown from a slot, or from the capture flops of the SDB or
  // LRB read while the queue is empty. The read pointer is kept one-hot. Each
  // cycle the pointer state, the head-mux selects and the head's error flag
  // are registered twice, as they are after a pop and after none, and
  // registered copies of vrf_ld_ready pick one, so the ready pin loads only
  // those copies.
  localparam int COPIES     = 8;
  localparam int DATA_SHARE = 128 / COPIES;
  localparam int BE_SHARE   = 16 / COPIES;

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

  logic [SOURCES-1:0] select_hold;
  logic [SOURCES-1:0] select_pop;

  assign select_hold = {empty_hold & ~read_fwd_q, empty_hold & read_fwd_q, head_slot & {DEPTH{~empty_hold}}};
  assign select_pop  = {empty_pop & ~read_fwd_q, empty_pop & read_fwd_q, head_slot_pop & {DEPTH{~empty_pop}}};

  // Both outcomes
  logic [COPIES+1:0]     taken;
  logic [DEPTH-1:0]      head_slot_popped;
  logic [DEPTH-1:0]      head_slot_held;
  logic [POINTER_BITS:0] stored_popped;
  logic [POINTER_BITS:0] stored_held;
  logic                  empty_popped;
  logic                  empty_held;
  logic [SOURCES-1:0]    select_popped;
  logic [SOURCES-1:0]    select_held;
  logic                  error_popped;
  logic                  error_held;

  // Slot error flags as they stand after this cycle's write
  logic [DEPTH-1:0] slot_err_next;

  always_comb begin
    slot_err_next = slot_err;
    if (beat_valid) begin
      slot_err_next[write_pointer] = ~beat_fwd & lrb_read_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer    <= '0;
      head_slot_popped <= DEPTH'(1);
      head_slot_held   <= DEPTH'(1);
      stored_popped    <= '0;
      stored_held      <= '0;
      empty_popped     <= 1'b1;
      empty_held       <= 1'b1;
      select_popped    <= SOURCES'(1) << (DEPTH + 1);
      select_held      <= SOURCES'(1) << (DEPTH + 1);
      error_popped     <= 1'b0;
      error_held       <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      head_slot_popped <= head_slot_pop;
      head_slot_held   <= head_slot;
      stored_popped    <= stored_pop;
      stored_held      <= stored_hold;
      empty_popped     <= empty_pop;
      empty_held       <= empty_hold;
      select_popped    <= select_pop;
      select_held      <= select_hold;
      error_popped     <= |(select_pop[DEPTH-1:0] & slot_err_next);
      error_held       <= |(select_hold[DEPTH-1:0] & slot_err_next);
    end
  end

  // The copies of the ready pin have no reset, so that the pin meets no gate
  // before them. Both outcomes hold the same values through reset and in the
  // first cycle after it, where the pick therefore makes no difference.
  always_ff @(posedge clk) begin
    taken <= {(COPIES+2){vrf_ld_ready}};
  end

  // Pointer state
  assign head_slot    = taken[COPIES] ? head_slot_popped : head_slot_held;
  assign stored       = taken[COPIES] ? stored_popped : stored_held;
  assign stored_empty = taken[COPIES] ? empty_popped : empty_held;

  // One copy of the selects for each eighth of the data
  logic [COPIES-1:0][SOURCES-1:0] select;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      select[copy] = taken[copy] ? select_popped : select_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Head mux, AND-OR after the pick
  // ---------------------------------------------------------------------------

  always_comb begin
    vrf_ld_data = '0;
    vrf_ld_be   = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        vrf_ld_data[DATA_SHARE*copy +: DATA_SHARE] |= {DATA_SHARE{select[copy][slot]}}
                                                    & slot_data[slot][DATA_SHARE*copy +: DATA_SHARE];
        vrf_ld_be[BE_SHARE*copy +: BE_SHARE]       |= {BE_SHARE{select[copy][slot]}}
                                                    & slot_enable[slot][BE_SHARE*copy +: BE_SHARE];
      end
      vrf_ld_data[DATA_SHARE*copy +: DATA_SHARE] |= ({DATA_SHARE{select[copy][DEPTH]}} & sdb_read_data[DATA_SHARE*copy +: DATA_SHARE])
                                                  | ({DATA_SHARE{select[copy][DEPTH+1]}} & lrb_read_data[DATA_SHARE*copy +: DATA_SHARE]);
      vrf_ld_be[BE_SHARE*copy +: BE_SHARE]       |= ({BE_SHARE{select[copy][DEPTH]}} & beat_enable[BE_SHARE*copy +: BE_SHARE])
                                                  | ({BE_SHARE{select[copy][DEPTH+1]}} & beat_enable[BE_SHARE*copy +: BE_SHARE]);
    end
  end

  // The error flag has a copy of its own, as its path to the pin is the
  // slice's tightest. Both outcomes are formed from registers first, so the
  // ready copy passes a single mux on its way to the pin.
  logic error_if_popped;
  logic error_if_held;

  assign error_if_popped = error_popped | (select_popped[DEPTH+1] & lrb_read_err);
  assign error_if_held   = error_held | (select_held[DEPTH+1] & lrb_read_err);
  assign vrf_ld_err      = taken[COPIES+1] ? error_if_popped : error_if_held;

  assign idle = ~out_valid & ~read_valid_q & ~beat_valid & stored_empty;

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
      never_overfilled: assert (stored_hold <= (POINTER_BITS+1)'(DEPTH));
      one_source: assert ($onehot(select[0]));
      error_of_head: assert (vrf_ld_err == ((|(select[0][DEPTH-1:0] & slot_err)) | (select[0][DEPTH+1] & lrb_read_err)));
      head_one_hot: assert ($onehot(head_slot));
    end
  end

endmodule
