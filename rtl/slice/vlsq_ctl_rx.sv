// =============================================================================
// vlsq_ctl_rx.sv : control input registers and issue command queue
// =============================================================================

module vlsq_ctl_rx
  import vlsq_pkg::*;
#(
  parameter int QUEUE_DEPTH = ISSUE_CREDITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Pins
  input  logic [1:0]   ctl_slice_id,
  input  logic         ctl_salloc_valid,
  input  logic [4:0]   ctl_salloc_entry,
  input  logic [39:0]  ctl_salloc_lo,
  input  logic [39:0]  ctl_salloc_hi,
  input  logic         ctl_sret_valid,
  input  logic [4:0]   ctl_sret_entry,
  input  logic         ctl_wr_valid,
  input  logic         ctl_wr_idx,
  input  logic [7:0]   ctl_wr_row,
  input  logic         ctl_iss_valid,
  input  logic [2:0]   ctl_iss_kind,
  input  logic [1:0]   ctl_iss_width,
  input  logic [4:0]   ctl_iss_entry,
  input  logic [1:0]   ctl_iss_beat,
  input  logic         ctl_iss_last,
  input  logic         ctl_iss_pair,
  input  logic [39:0]  ctl_iss_addr,
  input  logic [23:0]  ctl_iss_stride,
  input  logic [6:0]   ctl_iss_estart,
  input  logic [6:0]   ctl_iss_eend,
  input  logic [5:0]   ctl_iss_tail,
  input  logic         ctl_out_valid,
  input  logic         ctl_out_fwd,
  input  logic [6:0]   ctl_out_row,
  input  logic [1:0]   ctl_out_width,
  input  logic [6:0]   ctl_out_estart,
  input  logic [6:0]   ctl_out_eend,
  input  logic         ctl_bist_en,
  input  logic         ctl_bist_clear,
  input  logic         ctl_bist_write,
  input  logic         ctl_bist_read,
  input  logic [7:0]   ctl_bist_addr,
  input  logic [1:0]   ctl_bist_pattern,
  input  logic [127:0] vrf_st_data,

  // Registered groups
  output logic [1:0]   slice_id,
  output logic         salloc_valid,
  output logic [4:0]   salloc_entry,
  output logic [39:0]  salloc_lo,
  output logic [39:0]  salloc_hi,
  output logic         sret_valid,
  output logic [4:0]   sret_entry,
  output logic         wr_valid,
  output logic         wr_idx,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,
  output logic         out_valid,
  output logic         out_fwd,
  output logic [6:0]   out_row,
  output logic [1:0]   out_width,
  output logic [6:0]   out_estart,
  output logic [6:0]   out_eend,
  output logic         bist_en,
  output logic         bist_clear,
  output logic         bist_write,
  output logic         bist_read,
  output logic [7:0]   bist_addr,
  output logic [1:0]   bist_pattern,

  // Command queue head
  output logic         cmd_valid,
  output logic [2:0]   cmd_kind,
  output logic [1:0]   cmd_width,
  output logic [4:0]   cmd_entry,
  output logic [1:0]   cmd_beat,
  output logic         cmd_last,
  output logic         cmd_pair,
  output logic [39:0]  cmd_addr,
  output logic [23:0]  cmd_stride,
  output logic [5:0]   cmd_tail,
  output logic [15:0]  cmd_active,
  output logic [29:0]  cmd_first,
  input  logic         cmd_pop,
  output logic         cmd_idle,

  output logic         sts_iss_credit
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic         iss_valid_q;
  logic [2:0]   iss_kind_q;
  logic [1:0]   iss_width_q;
  logic [4:0]   iss_entry_q;
  logic [1:0]   iss_beat_q;
  logic         iss_last_q;
  logic         iss_pair_q;
  logic [39:0]  iss_addr_q;
  logic [23:0]  iss_stride_q;
  logic [6:0]   iss_estart_q;
  logic [6:0]   iss_eend_q;
  logic [5:0]   iss_tail_q;
  logic [127:0] st_data_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      salloc_valid <= 1'b0;
      sret_valid   <= 1'b0;
      wr_valid     <= 1'b0;
      iss_valid_q  <= 1'b0;
      out_valid    <= 1'b0;
      bist_en      <= 1'b0;
      bist_clear   <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
    end else begin
      salloc_valid <= ctl_salloc_valid;
      sret_valid   <= ctl_sret_valid;
      wr_valid     <= ctl_wr_valid;
      iss_valid_q  <= ctl_iss_valid;
      out_valid    <= ctl_out_valid;
      bist_en      <= ctl_bist_en;
      bist_clear   <= ctl_bist_clear;
      bist_write   <= ctl_bist_write;
      bist_read    <= ctl_bist_read;
    end
  end

  always_ff @(posedge clk) begin
    slice_id     <= ctl_slice_id;
    salloc_entry <= ctl_salloc_entry;
    salloc_lo    <= ctl_salloc_lo;
    salloc_hi    <= ctl_salloc_hi;
    sret_entry   <= ctl_sret_entry;
    wr_idx       <= ctl_wr_idx;
    wr_row       <= ctl_wr_row;
    iss_kind_q   <= ctl_iss_kind;
    iss_width_q  <= ctl_iss_width;
    iss_entry_q  <= ctl_iss_entry;
    iss_beat_q   <= ctl_iss_beat;
    iss_last_q   <= ctl_iss_last;
    iss_pair_q   <= ctl_iss_pair;
    iss_addr_q   <= ctl_iss_addr;
    iss_stride_q <= ctl_iss_stride;
    iss_estart_q <= ctl_iss_estart;
    iss_eend_q   <= ctl_iss_eend;
    iss_tail_q   <= ctl_iss_tail;
    out_fwd      <= ctl_out_fwd;
    out_row      <= ctl_out_row;
    out_width    <= ctl_out_width;
    out_estart   <= ctl_out_estart;
    out_eend     <= ctl_out_eend;
    bist_addr    <= ctl_bist_addr;
    bist_pattern <= ctl_bist_pattern;
  end

  // Store data is written one cycle after its beat, so it is held twice
  always_ff @(posedge clk) begin
    st_data_q1 <= vrf_st_data;
    wr_data    <= st_data_q1;
  end

  // ---------------------------------------------------------------------------
  // Element bounds and first offset of the slice
  // ---------------------------------------------------------------------------

  // The range is cut to the slice's 2^shift elements of the beat for each
  // width, and queued so. It is decoded to the active mask only on the way
  // into the head register, because the width and range registers would be
  // read by every position. The slice's first element is the slice number
  // times 2^shift, so the upper bits of a bound tell at once whether it lies
  // below, inside or above the slice.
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
    unique case (iss_width_q)
      WIDTH_16: begin
        start_offset = slice_offset(iss_estart_q, slice_id, 3);
        end_offset   = slice_offset(iss_eend_q, slice_id, 3);
      end
      WIDTH_32: begin
        start_offset = slice_offset(iss_estart_q, slice_id, 2);
        end_offset   = slice_offset(iss_eend_q, slice_id, 2);
      end
      default: begin
        start_offset = slice_offset(iss_estart_q, slice_id, 4);
        end_offset   = slice_offset(iss_eend_q, slice_id, 4);
      end
    endcase
  end

  // The first element is 4, 8 or 16 times the slice number, so its product
  // with the stride is one add and a shift. Unit-stride lanes step by 2 bytes
  // from byte 16 * slice, and indexed beats add nothing here.
  logic signed [26:0] stride_by_slice;
  logic signed [29:0] iss_first;

  assign stride_by_slice = (slice_id[0] ? 27'($signed(iss_stride_q)) : 27'sd0)
                         + (slice_id[1] ? 27'($signed({iss_stride_q, 1'b0})) : 27'sd0);

  always_comb begin
    unique case (iss_kind_q[1:0])
      2'd0: iss_first = 30'({slice_id, 4'b0000});
      2'd1: begin
        unique case (iss_width_q)
          WIDTH_16: iss_first = 30'(stride_by_slice) <<< 3;
          WIDTH_32: iss_first = 30'(stride_by_slice) <<< 2;
          default:  iss_first = 30'(stride_by_slice) <<< 4;
        endcase
      end
      default: iss_first = '0;
    endcase
  end

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  width;
    logic [4:0]  entry;
    logic [1:0]  beat;
    logic        last;
    logic        pair;
    logic [4:0]  start;
    logic [4:0]  finish;
  } queued_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [23:0] stride;
    logic [5:0]  tail;
    logic [29:0] first;
  } wide_t;

  typedef struct packed {
    queued_t control;
    wide_t   wide;
  } command_t;

  command_t iss_command;

  always_comb begin
    iss_command.control.kind   = iss_kind_q;
    iss_command.control.width  = iss_width_q;
    iss_command.control.entry  = iss_entry_q;
    iss_command.control.beat   = iss_beat_q;
    iss_command.control.last   = iss_last_q;
    iss_command.control.pair   = iss_pair_q;
    iss_command.control.start  = start_offset;
    iss_command.control.finish = end_offset;
    iss_command.wide.addr      = iss_addr_q;
    iss_command.wide.stride    = iss_stride_q;
    iss_command.wide.tail      = iss_tail_q;
    iss_command.wide.first     = iss_first;
  end

  // ---------------------------------------------------------------------------
  // Command queue behind a registered head
  // ---------------------------------------------------------------------------

  // Every command is written into the queue. The head register takes the
  // control fields of the oldest queued one, or of the arriving one directly
  // when the queue is empty, so the generator decides from flops. The wide
  // fields only go to the generator's next register and are read from the
  // queue slot that the head came from, which is not written again before
  // the head leaves, because the top holds one credit per command.
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  width;
    logic [4:0]  entry;
    logic [1:0]  beat;
    logic        last;
    logic        pair;
    logic [15:0] active;
  } control_t;

  function automatic control_t control_of(input queued_t command);
    control_t control;
    control.kind  = command.kind;
    control.width = command.width;
    control.entry = command.entry;
    control.beat  = command.beat;
    control.last  = command.last;
    control.pair  = command.pair;
    for (int position = 0; position < 16; position++) begin
      control.active[position] = (5'(position) >= command.start) & (5'(position) < command.finish);
    end
    return control;
  endfunction

  command_t                queue [QUEUE_DEPTH];
  control_t                head;
  logic [POINTER_BITS-1:0] head_index;
  logic                    head_valid;
  logic                    head_load;
  logic                    head_take;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_hold;
  logic [POINTER_BITS:0]   count_take;

  assign head_load  = ~head_valid | cmd_pop;
  assign head_take  = head_load & ((count != '0) | iss_valid_q);
  assign count_hold = count + (POINTER_BITS+1)'(iss_valid_q);
  assign count_take = count_hold - 1'b1;

  always_ff @(posedge clk) begin
    if (iss_valid_q) begin
      queue[write_pointer] <= iss_command;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head       <= (count != '0) ? control_of(queue[read_pointer].control) : control_of(iss_command.control);
      head_index <= read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      head_valid     <= 1'b0;
      sts_iss_credit <= 1'b0;
    end else begin
      if (iss_valid_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count          <= head_take ? count_take : count_hold;
      head_valid     <= head_take | (head_valid & ~cmd_pop);
      sts_iss_credit <= cmd_pop;
    end
  end

  assign cmd_valid  = head_valid;
  assign cmd_kind   = head.kind;
  assign cmd_width  = head.width;
  assign cmd_entry  = head.entry;
  assign cmd_beat   = head.beat;
  assign cmd_last   = head.last;
  assign cmd_pair   = head.pair;
  assign cmd_active = head.active;
  assign cmd_addr   = queue[head_index].wide.addr;
  assign cmd_stride = queue[head_index].wide.stride;
  assign cmd_tail   = queue[head_index].wide.tail;
  assign cmd_first  = queue[head_index].wide.first;
  assign cmd_idle   = ~iss_valid_q & ~head_valid & (count == '0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks start after the first reset of 3 cycles or more. From a
  // random start the reset pipeline can show a shorter pulse before the
  // pin's reset reaches it, while the other registers hold any value. In the
  // test modes the flops hold scan data, so the checks stop there until the
  // next such reset.
  logic [1:0] reset_cycles = 2'd0;

  // The top holds one issue credit per command in the slice
  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_cycles <= 2'd0;
    end else if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= 2'd0;
    end else begin
      queue_in_range: assert (!(iss_valid_q && !head_take && count == (POINTER_BITS+1)'(QUEUE_DEPTH)))
        else $error("issue command queue overflow");
      pop_of_head: assert (!(cmd_pop && !head_valid))
        else $error("issue command queue underflow");
    end
  end

endmodule
