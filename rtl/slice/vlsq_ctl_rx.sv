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
  // Active elements of this slice
  // ---------------------------------------------------------------------------

  logic [15:0] iss_active;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic [6:0] element;
      logic       present;
      unique case (iss_width_q)
        WIDTH_16: begin
          element = {2'b00, slice_id, position[2:0]};
          present = (position < 8);
        end
        WIDTH_32: begin
          element = {3'b000, slice_id, position[1:0]};
          present = (position < 4);
        end
        default: begin
          element = {1'b0, slice_id, position[3:0]};
          present = 1'b1;
        end
      endcase
      iss_active[position] = present & (element >= iss_estart_q) & (element < iss_eend_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Offset of the slice's first element
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [2:0]              queue_kind   [QUEUE_DEPTH];
  logic [1:0]              queue_width  [QUEUE_DEPTH];
  logic [4:0]              queue_entry  [QUEUE_DEPTH];
  logic [1:0]              queue_beat   [QUEUE_DEPTH];
  logic                    queue_last   [QUEUE_DEPTH];
  logic                    queue_pair   [QUEUE_DEPTH];
  logic [39:0]             queue_addr   [QUEUE_DEPTH];
  logic [23:0]             queue_stride [QUEUE_DEPTH];
  logic [5:0]              queue_tail   [QUEUE_DEPTH];
  logic [15:0]             queue_active [QUEUE_DEPTH];
  logic [29:0]             queue_first  [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (iss_valid_q) begin
      queue_kind[write_pointer]   <= iss_kind_q;
      queue_width[write_pointer]  <= iss_width_q;
      queue_entry[write_pointer]  <= iss_entry_q;
      queue_beat[write_pointer]   <= iss_beat_q;
      queue_last[write_pointer]   <= iss_last_q;
      queue_pair[write_pointer]   <= iss_pair_q;
      queue_addr[write_pointer]   <= iss_addr_q;
      queue_stride[write_pointer] <= iss_stride_q;
      queue_tail[write_pointer]   <= iss_tail_q;
      queue_active[write_pointer] <= iss_active;
      queue_first[write_pointer]  <= iss_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      sts_iss_credit <= 1'b0;
    end else begin
      if (iss_valid_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (cmd_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count          <= count + (POINTER_BITS+1)'(iss_valid_q) - (POINTER_BITS+1)'(cmd_pop);
      sts_iss_credit <= cmd_pop;
    end
  end

  assign cmd_valid  = (count != '0);
  assign cmd_kind   = queue_kind[read_pointer];
  assign cmd_width  = queue_width[read_pointer];
  assign cmd_entry  = queue_entry[read_pointer];
  assign cmd_beat   = queue_beat[read_pointer];
  assign cmd_last   = queue_last[read_pointer];
  assign cmd_pair   = queue_pair[read_pointer];
  assign cmd_addr   = queue_addr[read_pointer];
  assign cmd_stride = queue_stride[read_pointer];
  assign cmd_tail   = queue_tail[read_pointer];
  assign cmd_active = queue_active[read_pointer];
  assign cmd_first  = queue_first[read_pointer];
  assign cmd_idle   = ~iss_valid_q & ~cmd_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The top holds one issue credit per queue entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(iss_valid_q && !cmd_pop && count == (POINTER_BITS+1)'(QUEUE_DEPTH)))
        else $error("issue command queue overflow");
      assert (!(cmd_pop && !cmd_valid))
        else $error("issue command queue underflow");
    end
  end

endmodule
