// =============================================================================
// vlsq_slice.sv : one 128-bit lane slice of the queue
// =============================================================================

module vlsq_slice
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [127:0] vrf_st_data,
  output logic [127:0] vrf_ld_data,
  output logic [15:0]  vrf_ld_be,
  output logic         vrf_ld_err,
  input  logic         vrf_ld_ready,
  output logic         tcm_req_valid,
  output logic         tcm_req_write,
  output logic [8:0]   tcm_req_tag,
  output logic [319:0] tcm_req_addr,
  output logic [15:0]  tcm_req_be,
  output logic [127:0] tcm_req_data,
  input  logic         tcm_req_credit,
  input  logic         tcm_rsp_valid,
  input  logic [8:0]   tcm_rsp_tag,
  input  logic         tcm_rsp_err,
  input  logic [127:0] tcm_rsp_data,
  output logic         tcm_rsp_credit,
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
  output logic         sts_iss_credit,
  output logic         sts_store_done,
  output logic         sts_store_err,
  output logic         sts_load_done,
  output logic [4:0]   sts_load_entry,
  output logic         sts_idle,
  output logic [3:0]   sts_idx_count,
  output logic [4:0]   sts_bist_fail
);

  // ===========================================================================
  // Control input registers
  // ===========================================================================

  logic [1:0]   slice_id;
  logic         salloc_valid;
  logic [4:0]   salloc_entry;
  logic [39:0]  salloc_lo;
  logic [39:0]  salloc_hi;
  logic         sret_valid;
  logic [4:0]   sret_entry;
  logic         wr_valid;
  logic         wr_idx;
  logic [7:0]   wr_row;
  logic [127:0] wr_data;
  logic         out_valid;
  logic         out_fwd;
  logic [6:0]   out_row;
  logic [1:0]   out_width;
  logic [6:0]   out_estart;
  logic [6:0]   out_eend;
  logic         bist_en;
  logic         bist_clear;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;

  logic         cmd_valid;
  logic [2:0]   cmd_kind;
  logic [1:0]   cmd_width;
  logic [4:0]   cmd_entry;
  logic [1:0]   cmd_beat;
  logic         cmd_last;
  logic         cmd_pair;
  logic [39:0]  cmd_addr;
  logic [23:0]  cmd_stride;
  logic [5:0]   cmd_tail;
  logic [15:0]  cmd_active;
  logic [29:0]  cmd_first;
  logic         cmd_pop;
  logic         cmd_idle;

  vlsq_ctl_rx u_ctl_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ctl_slice_id     (ctl_slice_id),
    .ctl_salloc_valid (ctl_salloc_valid),
    .ctl_salloc_entry (ctl_salloc_entry),
    .ctl_salloc_lo    (ctl_salloc_lo),
    .ctl_salloc_hi    (ctl_salloc_hi),
    .ctl_sret_valid   (ctl_sret_valid),
    .ctl_sret_entry   (ctl_sret_entry),
    .ctl_wr_valid     (ctl_wr_valid),
    .ctl_wr_idx       (ctl_wr_idx),
    .ctl_wr_row       (ctl_wr_row),
    .ctl_iss_valid    (ctl_iss_valid),
    .ctl_iss_kind     (ctl_iss_kind),
    .ctl_iss_width    (ctl_iss_width),
    .ctl_iss_entry    (ctl_iss_entry),
    .ctl_iss_beat     (ctl_iss_beat),
    .ctl_iss_last     (ctl_iss_last),
    .ctl_iss_pair     (ctl_iss_pair),
    .ctl_iss_addr     (ctl_iss_addr),
    .ctl_iss_stride   (ctl_iss_stride),
    .ctl_iss_estart   (ctl_iss_estart),
    .ctl_iss_eend     (ctl_iss_eend),
    .ctl_iss_tail     (ctl_iss_tail),
    .ctl_out_valid    (ctl_out_valid),
    .ctl_out_fwd      (ctl_out_fwd),
    .ctl_out_row      (ctl_out_row),
    .ctl_out_width    (ctl_out_width),
    .ctl_out_estart   (ctl_out_estart),
    .ctl_out_eend     (ctl_out_eend),
    .ctl_bist_en      (ctl_bist_en),
    .ctl_bist_clear   (ctl_bist_clear),
    .ctl_bist_write   (ctl_bist_write),
    .ctl_bist_read    (ctl_bist_read),
    .ctl_bist_addr    (ctl_bist_addr),
    .ctl_bist_pattern (ctl_bist_pattern),
    .vrf_st_data      (vrf_st_data),
    .slice_id         (slice_id),
    .salloc_valid     (salloc_valid),
    .salloc_entry     (salloc_entry),
    .salloc_lo        (salloc_lo),
    .salloc_hi        (salloc_hi),
    .sret_valid       (sret_valid),
    .sret_entry       (sret_entry),
    .wr_valid         (wr_valid),
    .wr_idx           (wr_idx),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .out_valid        (out_valid),
    .out_fwd          (out_fwd),
    .out_row          (out_row),
    .out_width        (out_width),
    .out_estart       (out_estart),
    .out_eend         (out_eend),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_width        (cmd_width),
    .cmd_entry        (cmd_entry),
    .cmd_beat         (cmd_beat),
    .cmd_last         (cmd_last),
    .cmd_pair         (cmd_pair),
    .cmd_addr         (cmd_addr),
    .cmd_stride       (cmd_stride),
    .cmd_tail         (cmd_tail),
    .cmd_active       (cmd_active),
    .cmd_first        (cmd_first),
    .cmd_pop          (cmd_pop),
    .cmd_idle         (cmd_idle),
    .sts_iss_credit   (sts_iss_credit)
  );

  // ===========================================================================
  // Store interval copy
  // ===========================================================================

  logic [S-1:0][39:0] store_lo;
  logic [S-1:0][39:0] store_hi;
  logic [S-1:0]       store_valid;
  logic               head_wrap;
  logic [S-1:0]       at_or_after_head;
  logic [S-1:0]       retire_now;

  vlsq_store_copy #(
    .S (S)
  ) u_store_copy (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .salloc_valid     (salloc_valid),
    .salloc_entry     (salloc_entry),
    .salloc_lo        (salloc_lo),
    .salloc_hi        (salloc_hi),
    .sret_valid       (sret_valid),
    .sret_entry       (sret_entry),
    .store_lo         (store_lo),
    .store_hi         (store_hi),
    .store_valid      (store_valid),
    .head_wrap        (head_wrap),
    .at_or_after_head (at_or_after_head),
    .retire_now       (retire_now)
  );

  // ===========================================================================
  // Address generation
  // ===========================================================================

  logic             stall;
  logic             stall_up;
  logic             lookup_valid;
  logic [7:0]       lookup_row;
  logic             hold_hit;
  logic [127:0]     hold_data;
  logic             read_grant;
  logic             read_fire;
  logic             consume;
  logic [127:0]     idx_read_data;

  logic             gen_valid;
  logic [7:0][39:0] gen_lo;
  logic [7:0][39:0] gen_hi;
  logic [7:0]       gen_slot_active;
  logic [15:0]      gen_enable0;
  logic [15:0]      gen_enable1;
  logic             gen_merged;
  logic             gen_indexed;
  logic             gen_unit;
  logic             gen_store;
  logic [1:0]       gen_width;
  logic [4:0]       gen_entry;
  logic [1:0]       gen_beat0;
  logic [1:0]       gen_beat1;
  logic             gen_last;
  logic             gen_part;
  logic             gen_byte_lanes;
  logic [5:0]       gen_tail;
  logic             gen_busy;

  vlsq_addr_gen u_addr_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .stall           (stall_up),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_width       (cmd_width),
    .cmd_entry       (cmd_entry),
    .cmd_beat        (cmd_beat),
    .cmd_last        (cmd_last),
    .cmd_pair        (cmd_pair),
    .cmd_addr        (cmd_addr),
    .cmd_stride      (cmd_stride),
    .cmd_tail        (cmd_tail),
    .cmd_active      (cmd_active),
    .cmd_first       (cmd_first),
    .cmd_pop         (cmd_pop),
    .lookup_valid    (lookup_valid),
    .lookup_row      (lookup_row),
    .hold_hit        (hold_hit),
    .hold_data       (hold_data),
    .read_grant      (read_grant),
    .read_fire       (read_fire),
    .consume         (consume),
    .read_data       (idx_read_data),
    .out_valid       (gen_valid),
    .out_lo          (gen_lo),
    .out_hi          (gen_hi),
    .out_slot_active (gen_slot_active),
    .out_enable0     (gen_enable0),
    .out_enable1     (gen_enable1),
    .out_merged      (gen_merged),
    .out_indexed     (gen_indexed),
    .out_unit        (gen_unit),
    .out_store       (gen_store),
    .out_width       (gen_width),
    .out_entry       (gen_entry),
    .out_beat0       (gen_beat0),
    .out_beat1       (gen_beat1),
    .out_last        (gen_last),
    .out_part        (gen_part),
    .out_byte_lanes  (gen_byte_lanes),
    .out_tail        (gen_tail),
    .busy            (gen_busy)
  );

  // ===========================================================================
  // Element check
  // ===========================================================================

  logic             b_valid;
  logic             b_hold;
  logic [7:0][39:0] b_lo;
  logic [15:0]      b_enable0;
  logic [15:0]      b_enable1;
  logic             b_merged;
  logic             b_unit;
  logic             b_store;
  logic [1:0]       b_width;
  logic [4:0]       b_entry;
  logic [1:0]       b_beat0;
  logic [1:0]       b_beat1;
  logic             b_last;
  logic             b_part;
  logic             b_byte_lanes;
  logic [15:0]      next_enable0;
  logic [15:0]      next_enable1;
  logic             check_busy;

  vlsq_elem_check #(
    .S (S)
  ) u_elem_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .stall            (stall),
    .stall_up         (stall_up),
    .in_valid         (gen_valid),
    .in_lo            (gen_lo),
    .in_hi            (gen_hi),
    .in_slot_active   (gen_slot_active),
    .in_enable0       (gen_enable0),
    .in_enable1       (gen_enable1),
    .in_merged        (gen_merged),
    .in_indexed       (gen_indexed),
    .in_unit          (gen_unit),
    .in_store         (gen_store),
    .in_width         (gen_width),
    .in_entry         (gen_entry),
    .in_beat0         (gen_beat0),
    .in_beat1         (gen_beat1),
    .in_last          (gen_last),
    .in_part          (gen_part),
    .in_byte_lanes    (gen_byte_lanes),
    .in_tail          (gen_tail),
    .store_lo         (store_lo),
    .store_hi         (store_hi),
    .store_valid      (store_valid),
    .head_wrap        (head_wrap),
    .at_or_after_head (at_or_after_head),
    .retire_now       (retire_now),
    .b_valid          (b_valid),
    .b_hold           (b_hold),
    .b_lo             (b_lo),
    .b_enable0        (b_enable0),
    .b_enable1        (b_enable1),
    .b_merged         (b_merged),
    .b_unit           (b_unit),
    .b_store          (b_store),
    .b_width          (b_width),
    .b_entry          (b_entry),
    .b_beat0          (b_beat0),
    .b_beat1          (b_beat1),
    .b_last           (b_last),
    .b_part           (b_part),
    .b_byte_lanes     (b_byte_lanes),
    .next_enable0     (next_enable0),
    .next_enable1     (next_enable1),
    .busy             (check_busy)
  );

  // ===========================================================================
  // TCM port
  // ===========================================================================

  logic         drain_read;
  logic [6:0]   drain_row;
  logic         drain_grant;
  logic [127:0] sdb_read_data;
  logic         lrb_write;
  logic [6:0]   lrb_write_row;
  logic [127:0] lrb_write_data;
  logic         lrb_write_low;
  logic         lrb_write_high;
  logic         lrb_write_err;
  logic         port_idle;

  vlsq_tcm_port #(
    .S (S)
  ) u_tcm_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .b_valid        (b_valid),
    .b_hold         (b_hold),
    .b_lo           (b_lo),
    .b_enable0      (b_enable0),
    .b_enable1      (b_enable1),
    .b_merged       (b_merged),
    .b_unit         (b_unit),
    .b_store        (b_store),
    .b_width        (b_width),
    .b_entry        (b_entry),
    .b_beat0        (b_beat0),
    .b_beat1        (b_beat1),
    .b_last         (b_last),
    .b_part         (b_part),
    .b_byte_lanes   (b_byte_lanes),
    .next_enable0   (next_enable0),
    .next_enable1   (next_enable1),
    .stall          (stall),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .drain_grant    (drain_grant),
    .sdb_read_data  (sdb_read_data),
    .lrb_write      (lrb_write),
    .lrb_write_row  (lrb_write_row),
    .lrb_write_data (lrb_write_data),
    .lrb_write_low  (lrb_write_low),
    .lrb_write_high (lrb_write_high),
    .lrb_write_err  (lrb_write_err),
    .tcm_req_valid  (tcm_req_valid),
    .tcm_req_write  (tcm_req_write),
    .tcm_req_tag    (tcm_req_tag),
    .tcm_req_addr   (tcm_req_addr),
    .tcm_req_be     (tcm_req_be),
    .tcm_req_data   (tcm_req_data),
    .tcm_req_credit (tcm_req_credit),
    .tcm_rsp_valid  (tcm_rsp_valid),
    .tcm_rsp_tag    (tcm_rsp_tag),
    .tcm_rsp_err    (tcm_rsp_err),
    .tcm_rsp_data   (tcm_rsp_data),
    .tcm_rsp_credit (tcm_rsp_credit),
    .sts_store_done (sts_store_done),
    .sts_store_err  (sts_store_err),
    .sts_load_done  (sts_load_done),
    .sts_load_entry (sts_load_entry),
    .idle           (port_idle)
  );

  // ===========================================================================
  // Buffers
  // ===========================================================================

  logic [1:0]   sdb_fail;
  logic [1:0]   lrb_fail;
  logic         idx_fail;
  logic [127:0] lrb_read_data;
  logic         lrb_read_err;

  vlsq_sdb u_sdb (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid),
    .wr_idx       (wr_idx),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .forward_read (out_valid & out_fwd),
    .forward_row  (out_row),
    .drain_read   (drain_read),
    .drain_row    (drain_row),
    .drain_grant  (drain_grant),
    .read_data    (sdb_read_data),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (sdb_fail)
  );

  vlsq_lrb u_lrb (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write        (lrb_write),
    .write_row    (lrb_write_row),
    .write_data   (lrb_write_data),
    .write_low    (lrb_write_low),
    .write_high   (lrb_write_high),
    .write_err    (lrb_write_err),
    .read         (out_valid & ~out_fwd),
    .read_row     (out_row),
    .read_data    (lrb_read_data),
    .read_err     (lrb_read_err),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (lrb_fail)
  );

  vlsq_idx u_idx (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid),
    .wr_idx       (wr_idx),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .lookup_valid (lookup_valid),
    .lookup_row   (lookup_row),
    .hold_hit     (hold_hit),
    .hold_data    (hold_data),
    .read_grant   (read_grant),
    .read_fire    (read_fire),
    .consume      (consume),
    .read_data    (idx_read_data),
    .held_count   (sts_idx_count),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (idx_fail)
  );

  assign sts_bist_fail = {idx_fail, lrb_fail, sdb_fail};

  // ===========================================================================
  // Output queue
  // ===========================================================================

  logic out_idle;

  vlsq_out_queue u_out_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .slice_id      (slice_id),
    .out_valid     (out_valid),
    .out_fwd       (out_fwd),
    .out_width     (out_width),
    .out_estart    (out_estart),
    .out_eend      (out_eend),
    .sdb_read_data (sdb_read_data),
    .lrb_read_data (lrb_read_data),
    .lrb_read_err  (lrb_read_err),
    .vrf_ld_ready  (vrf_ld_ready),
    .vrf_ld_data   (vrf_ld_data),
    .vrf_ld_be     (vrf_ld_be),
    .vrf_ld_err    (vrf_ld_err),
    .idle          (out_idle)
  );

  // ===========================================================================
  // Idle status and scan
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= cmd_idle & ~gen_busy & ~check_busy & port_idle & out_idle & ~wr_valid;
    end
  end

  // Chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

endmodule
