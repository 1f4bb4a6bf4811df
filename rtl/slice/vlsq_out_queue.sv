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

  logic [15:0] enable;

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      logic [6:0] element;
      unique case (out_width)
        WIDTH_16: element = {2'b00, slice_id, 3'(byte_index / 2)};
        WIDTH_32: element = {3'b000, slice_id, 2'(byte_index / 4)};
        default:  element = {1'b0, slice_id, 4'(byte_index)};
      endcase
      enable[byte_index] = (element >= out_estart) & (element < out_eend);
    end
  end

  logic        read_valid_q;
  logic        read_fwd_q;
  logic [15:0] read_enable_q;
  logic        beat_valid;
  logic        beat_fwd;
  logic [15:0] beat_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      read_fwd_q    <= 1'b0;
      read_enable_q <= '0;
      beat_valid    <= 1'b0;
      beat_fwd      <= 1'b0;
      beat_enable   <= '0;
    end else begin
      read_valid_q  <= out_valid;
      read_fwd_q    <= out_fwd;
      read_enable_q <= enable;
      beat_valid    <= read_valid_q;
      beat_fwd      <= read_fwd_q;
      beat_enable   <= read_enable_q;
    end
  end

  // Beat in the capture flops this cycle
  logic [127:0] beat_data;
  logic         beat_err;

  assign beat_data = beat_fwd ? sdb_read_data : lrb_read_data;
  assign beat_err  = ~beat_fwd & lrb_read_err;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [127:0]            slot_data   [DEPTH];
  logic [15:0]             slot_enable [DEPTH];
  logic                    slot_err    [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    stored_empty;

  // Every beat is written, even one taken in its first cycle, so that both
  // pointers step past it together
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      slot_data[write_pointer]   <= beat_data;
      slot_enable[write_pointer] <= beat_enable;
      slot_err[write_pointer]    <= beat_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers: the ready pin only picks between two prepared values
  // ---------------------------------------------------------------------------

  logic                    not_empty;
  logic [POINTER_BITS-1:0] read_pointer_hold;
  logic [POINTER_BITS-1:0] read_pointer_pop;
  logic [POINTER_BITS:0]   stored_hold;
  logic [POINTER_BITS:0]   stored_pop;
  logic                    empty_hold;
  logic                    empty_pop;

  // With nothing to take, the popped values equal the held ones
  assign not_empty         = ~stored_empty | beat_valid;
  assign stored_hold       = stored + (POINTER_BITS+1)'(beat_valid);
  assign stored_pop        = not_empty ? stored_hold - 1'b1 : stored_hold;
  assign read_pointer_hold = read_pointer;
  assign read_pointer_pop  = not_empty ? read_pointer + 1'b1 : read_pointer;
  assign empty_hold        = (stored_hold == '0);
  assign empty_pop         = (stored_pop == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      stored_empty  <= 1'b1;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= vrf_ld_ready ? read_pointer_pop : read_pointer_hold;
      stored       <= vrf_ld_ready ? stored_pop : stored_hold;
      stored_empty <= vrf_ld_ready ? empty_pop : empty_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Head mux, select from flops
  // ---------------------------------------------------------------------------

  assign vrf_ld_data = stored_empty ? beat_data   : slot_data[read_pointer];
  assign vrf_ld_be   = stored_empty ? beat_enable : slot_enable[read_pointer];
  assign vrf_ld_err  = stored_empty ? beat_err    : slot_err[read_pointer];

  assign idle = ~out_valid & ~read_valid_q & ~beat_valid & stored_empty;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      never_overfilled: assert (stored_hold <= (POINTER_BITS+1)'(DEPTH));
    end
  end

endmodule
