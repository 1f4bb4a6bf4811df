// =============================================================================
// coronet_vlsq.sv : Coronet-VLSQ block top
// =============================================================================

module coronet_vlsq
  import vlsq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [2:0]   disp_kind,
  input  logic [1:0]   disp_width,
  input  logic [39:0]  disp_base,
  input  logic [23:0]  disp_stride,
  input  logic [1:0]   disp_group,
  input  logic [8:0]   disp_vstart,
  input  logic [8:0]   disp_vend,
  input  logic [4:0]   disp_vreg,
  input  logic         vrf_st_valid,
  output logic         vrf_st_ready,
  input  logic [511:0] vrf_st_data,
  output logic         vrf_ld_valid,
  input  logic         vrf_ld_ready,
  output logic [511:0] vrf_ld_data,
  output logic [63:0]  vrf_ld_be,
  output logic [4:0]   vrf_ld_vreg,
  output logic         vrf_ld_err,
  output logic         tcm0_req_valid,
  output logic         tcm0_req_write,
  output logic [8:0]   tcm0_req_tag,
  output logic [319:0] tcm0_req_addr,
  output logic [15:0]  tcm0_req_be,
  output logic [127:0] tcm0_req_data,
  input  logic         tcm0_req_credit,
  input  logic         tcm0_rsp_valid,
  input  logic [8:0]   tcm0_rsp_tag,
  input  logic         tcm0_rsp_err,
  input  logic [127:0] tcm0_rsp_data,
  output logic         tcm0_rsp_credit,
  output logic         tcm1_req_valid,
  output logic         tcm1_req_write,
  output logic [8:0]   tcm1_req_tag,
  output logic [319:0] tcm1_req_addr,
  output logic [15:0]  tcm1_req_be,
  output logic [127:0] tcm1_req_data,
  input  logic         tcm1_req_credit,
  input  logic         tcm1_rsp_valid,
  input  logic [8:0]   tcm1_rsp_tag,
  input  logic         tcm1_rsp_err,
  input  logic [127:0] tcm1_rsp_data,
  output logic         tcm1_rsp_credit,
  output logic         tcm2_req_valid,
  output logic         tcm2_req_write,
  output logic [8:0]   tcm2_req_tag,
  output logic [319:0] tcm2_req_addr,
  output logic [15:0]  tcm2_req_be,
  output logic [127:0] tcm2_req_data,
  input  logic         tcm2_req_credit,
  input  logic         tcm2_rsp_valid,
  input  logic [8:0]   tcm2_rsp_tag,
  input  logic         tcm2_rsp_err,
  input  logic [127:0] tcm2_rsp_data,
  output logic         tcm2_rsp_credit,
  output logic         tcm3_req_valid,
  output logic         tcm3_req_write,
  output logic [8:0]   tcm3_req_tag,
  output logic [319:0] tcm3_req_addr,
  output logic [15:0]  tcm3_req_be,
  output logic [127:0] tcm3_req_data,
  input  logic         tcm3_req_credit,
  input  logic         tcm3_rsp_valid,
  input  logic [8:0]   tcm3_rsp_tag,
  input  logic         tcm3_rsp_err,
  input  logic [127:0] tcm3_rsp_data,
  output logic         tcm3_rsp_credit,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  localparam int S = STORE_ENTRIES;
  localparam int L = LOAD_ENTRIES;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // Synchronizer, then two plain flops, so every flop of the core and the
  // slices enters and leaves reset on the same edge. The second flop is
  // repeated for each unit, so that each drives a reset tree of its own.
  logic       reset_sync_n;
  logic       reset_pipe_n;
  logic       core_rst_n;
  logic       dispatch_rst_n;
  logic       tracker_rst_n;
  logic       table_rst_n;
  logic       issue_rst_n;
  logic       vrf_rst_n;
  logic       bist_rst_n;
  logic [3:0] slice_rst_n;
  logic [63:0] slice_scan_out;

  vlsq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_pipe_n   <= reset_sync_n;
    core_rst_n     <= reset_pipe_n;
    dispatch_rst_n <= reset_pipe_n;
    tracker_rst_n  <= reset_pipe_n;
    table_rst_n    <= reset_pipe_n;
    issue_rst_n    <= reset_pipe_n;
    vrf_rst_n      <= reset_pipe_n;
    bist_rst_n     <= reset_pipe_n;
    slice_rst_n    <= {4{reset_pipe_n}};
  end

  // ===========================================================================
  // Slice control and status
  // ===========================================================================

  // Control, driven from flops in the units
  logic         ctl_salloc_valid;
  logic [4:0]   ctl_salloc_entry;
  logic [39:0]  ctl_salloc_lo;
  logic [39:0]  ctl_salloc_hi;
  logic         ctl_sret_valid;
  logic [4:0]   ctl_sret_entry;
  logic         ctl_wr_valid;
  logic         ctl_wr_idx;
  logic [7:0]   ctl_wr_row;
  logic         ctl_iss_valid;
  logic [2:0]   ctl_iss_kind;
  logic [1:0]   ctl_iss_width;
  logic [4:0]   ctl_iss_entry;
  logic [1:0]   ctl_iss_beat;
  logic         ctl_iss_last;
  logic         ctl_iss_pair;
  logic [39:0]  ctl_iss_addr;
  logic [23:0]  ctl_iss_stride;
  logic [6:0]   ctl_iss_estart;
  logic [6:0]   ctl_iss_eend;
  logic [5:0]   ctl_iss_tail;
  logic         ctl_out_valid;
  logic         ctl_out_fwd;
  logic [6:0]   ctl_out_row;
  logic [1:0]   ctl_out_width;
  logic [6:0]   ctl_out_estart;
  logic [6:0]   ctl_out_eend;
  logic         ctl_bist_en;
  logic         ctl_bist_clear;
  logic         ctl_bist_write;
  logic         ctl_bist_read;
  logic [7:0]   ctl_bist_addr;
  logic [1:0]   ctl_bist_pattern;

  // Status pins of the slices
  logic [3:0]      slice_iss_credit;
  logic [3:0]      slice_store_done;
  logic [3:0]      slice_store_err;
  logic [3:0]      slice_load_done;
  logic [3:0][4:0] slice_load_entry;
  logic [3:0]      slice_idle;
  logic [3:0][3:0] slice_idx_count;
  logic [3:0][4:0] slice_bist_fail;

  // Status input registers
  logic [3:0]      sts_iss_credit;
  logic [3:0]      sts_store_done;
  logic [3:0]      sts_store_err;
  logic [3:0]      sts_load_done;
  logic [3:0][4:0] sts_load_entry;
  logic [3:0]      sts_idle;
  logic [3:0][3:0] sts_idx_count;
  logic [3:0][4:0] sts_bist_fail;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_iss_credit <= '0;
      sts_store_done <= '0;
      sts_store_err  <= '0;
      sts_load_done  <= '0;
      sts_load_entry <= '0;
      sts_idle       <= '0;
      sts_idx_count  <= '0;
      sts_bist_fail  <= '0;
    end else begin
      sts_iss_credit <= slice_iss_credit;
      sts_store_done <= slice_store_done;
      sts_store_err  <= slice_store_err;
      sts_load_done  <= slice_load_done;
      sts_load_entry <= slice_load_entry;
      sts_idle       <= slice_idle;
      sts_idx_count  <= slice_idx_count;
      sts_bist_fail  <= slice_bist_fail;
    end
  end

  // ===========================================================================
  // Slices
  // ===========================================================================

  logic [3:0][127:0] slice_ld_data;
  logic [3:0][15:0]  slice_ld_be;
  logic [3:0]        slice_ld_err;

  logic [3:0]        tcm_req_valid;
  logic [3:0]        tcm_req_write;
  logic [3:0][8:0]   tcm_req_tag;
  logic [3:0][319:0] tcm_req_addr;
  logic [3:0][15:0]  tcm_req_be;
  logic [3:0][127:0] tcm_req_data;
  logic [3:0]        tcm_req_credit;
  logic [3:0]        tcm_rsp_valid;
  logic [3:0][8:0]   tcm_rsp_tag;
  logic [3:0]        tcm_rsp_err;
  logic [3:0][127:0] tcm_rsp_data;
  logic [3:0]        tcm_rsp_credit;

  assign tcm_req_credit = {tcm3_req_credit, tcm2_req_credit, tcm1_req_credit, tcm0_req_credit};

  // ---------------------------------------------------------------------------
  // Request credits around the core reset
  // ---------------------------------------------------------------------------

  // The crossbar may return request credits while the slices are still in
  // reset. The credits are counted here from the synchronizer's release and
  // passed to each slice once it runs, one a cycle. A pulse seen at the first
  // rising edge of clk after the rst_n pin rises is lost, because the
  // synchronizer still holds the count in reset, and every pulse from the
  // second edge on is counted.
  logic [3:0]      credit_seen;
  logic [3:0][4:0] credit_backlog;
  logic [3:0]      slice_credit;

  always_ff @(posedge clk) begin
    credit_seen <= tcm_req_credit;
  end

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      credit_backlog <= '0;
      slice_credit   <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic [4:0] available;
        available = credit_backlog[port] + {4'd0, credit_seen[port]};
        if (slice_rst_n[port] && available != 5'd0) begin
          slice_credit[port]   <= 1'b1;
          credit_backlog[port] <= available - 5'd1;
        end else begin
          slice_credit[port]   <= 1'b0;
          credit_backlog[port] <= available;
        end
      end
    end
  end
  assign tcm_rsp_valid  = {tcm3_rsp_valid, tcm2_rsp_valid, tcm1_rsp_valid, tcm0_rsp_valid};
  assign tcm_rsp_tag    = {tcm3_rsp_tag, tcm2_rsp_tag, tcm1_rsp_tag, tcm0_rsp_tag};
  assign tcm_rsp_err    = {tcm3_rsp_err, tcm2_rsp_err, tcm1_rsp_err, tcm0_rsp_err};
  assign tcm_rsp_data   = {tcm3_rsp_data, tcm2_rsp_data, tcm1_rsp_data, tcm0_rsp_data};

  assign tcm0_req_valid  = tcm_req_valid[0];
  assign tcm0_req_write  = tcm_req_write[0];
  assign tcm0_req_tag    = tcm_req_tag[0];
  assign tcm0_req_addr   = tcm_req_addr[0];
  assign tcm0_req_be     = tcm_req_be[0];
  assign tcm0_req_data   = tcm_req_data[0];
  assign tcm0_rsp_credit = tcm_rsp_credit[0];
  assign tcm1_req_valid  = tcm_req_valid[1];
  assign tcm1_req_write  = tcm_req_write[1];
  assign tcm1_req_tag    = tcm_req_tag[1];
  assign tcm1_req_addr   = tcm_req_addr[1];
  assign tcm1_req_be     = tcm_req_be[1];
  assign tcm1_req_data   = tcm_req_data[1];
  assign tcm1_rsp_credit = tcm_rsp_credit[1];
  assign tcm2_req_valid  = tcm_req_valid[2];
  assign tcm2_req_write  = tcm_req_write[2];
  assign tcm2_req_tag    = tcm_req_tag[2];
  assign tcm2_req_addr   = tcm_req_addr[2];
  assign tcm2_req_be     = tcm_req_be[2];
  assign tcm2_req_data   = tcm_req_data[2];
  assign tcm2_rsp_credit = tcm_rsp_credit[2];
  assign tcm3_req_valid  = tcm_req_valid[3];
  assign tcm3_req_write  = tcm_req_write[3];
  assign tcm3_req_tag    = tcm_req_tag[3];
  assign tcm3_req_addr   = tcm_req_addr[3];
  assign tcm3_req_be     = tcm_req_be[3];
  assign tcm3_req_data   = tcm_req_data[3];
  assign tcm3_rsp_credit = tcm_rsp_credit[3];

  // Top chains 0 to 7 are stitched in the layout
  assign scan_out[7:0] = '0;

  // Slice chain ends are held low outside test mode, so the long wires from
  // the slices to the west edge carry no path in func and mbist
  assign scan_out[71:8] = slice_scan_out & {64{test_mode}};

  vlsq_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:8]),
    .scan_out         (slice_scan_out[15:0]),
    .vrf_st_data      (vrf_st_data[127:0]),
    .vrf_ld_data      (slice_ld_data[0]),
    .vrf_ld_be        (slice_ld_be[0]),
    .vrf_ld_err       (slice_ld_err[0]),
    .vrf_ld_ready     (vrf_ld_ready),
    .tcm_req_valid    (tcm_req_valid[0]),
    .tcm_req_write    (tcm_req_write[0]),
    .tcm_req_tag      (tcm_req_tag[0]),
    .tcm_req_addr     (tcm_req_addr[0]),
    .tcm_req_be       (tcm_req_be[0]),
    .tcm_req_data     (tcm_req_data[0]),
    .tcm_req_credit   (slice_credit[0]),
    .tcm_rsp_valid    (tcm_rsp_valid[0]),
    .tcm_rsp_tag      (tcm_rsp_tag[0]),
    .tcm_rsp_err      (tcm_rsp_err[0]),
    .tcm_rsp_data     (tcm_rsp_data[0]),
    .tcm_rsp_credit   (tcm_rsp_credit[0]),
    .ctl_slice_id     (2'd0),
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
    .sts_iss_credit   (slice_iss_credit[0]),
    .sts_store_done   (slice_store_done[0]),
    .sts_store_err    (slice_store_err[0]),
    .sts_load_done    (slice_load_done[0]),
    .sts_load_entry   (slice_load_entry[0]),
    .sts_idle         (slice_idle[0]),
    .sts_idx_count    (slice_idx_count[0]),
    .sts_bist_fail    (slice_bist_fail[0])
  );

  vlsq_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:24]),
    .scan_out         (slice_scan_out[31:16]),
    .vrf_st_data      (vrf_st_data[255:128]),
    .vrf_ld_data      (slice_ld_data[1]),
    .vrf_ld_be        (slice_ld_be[1]),
    .vrf_ld_err       (slice_ld_err[1]),
    .vrf_ld_ready     (vrf_ld_ready),
    .tcm_req_valid    (tcm_req_valid[1]),
    .tcm_req_write    (tcm_req_write[1]),
    .tcm_req_tag      (tcm_req_tag[1]),
    .tcm_req_addr     (tcm_req_addr[1]),
    .tcm_req_be       (tcm_req_be[1]),
    .tcm_req_data     (tcm_req_data[1]),
    .tcm_req_credit   (slice_credit[1]),
    .tcm_rsp_valid    (tcm_rsp_valid[1]),
    .tcm_rsp_tag      (tcm_rsp_tag[1]),
    .tcm_rsp_err      (tcm_rsp_err[1]),
    .tcm_rsp_data     (tcm_rsp_data[1]),
    .tcm_rsp_credit   (tcm_rsp_credit[1]),
    .ctl_slice_id     (2'd1),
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
    .sts_iss_credit   (slice_iss_credit[1]),
    .sts_store_done   (slice_store_done[1]),
    .sts_store_err    (slice_store_err[1]),
    .sts_load_done    (slice_load_done[1]),
    .sts_load_entry   (slice_load_entry[1]),
    .sts_idle         (slice_idle[1]),
    .sts_idx_count    (slice_idx_count[1]),
    .sts_bist_fail    (slice_bist_fail[1])
  );

  vlsq_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[55:40]),
    .scan_out         (slice_scan_out[47:32]),
    .vrf_st_data      (vrf_st_data[383:256]),
    .vrf_ld_data      (slice_ld_data[2]),
    .vrf_ld_be        (slice_ld_be[2]),
    .vrf_ld_err       (slice_ld_err[2]),
    .vrf_ld_ready     (vrf_ld_ready),
    .tcm_req_valid    (tcm_req_valid[2]),
    .tcm_req_write    (tcm_req_write[2]),
    .tcm_req_tag      (tcm_req_tag[2]),
    .tcm_req_addr     (tcm_req_addr[2]),
    .tcm_req_be       (tcm_req_be[2]),
    .tcm_req_data     (tcm_req_data[2]),
    .tcm_req_credit   (slice_credit[2]),
    .tcm_rsp_valid    (tcm_rsp_valid[2]),
    .tcm_rsp_tag      (tcm_rsp_tag[2]),
    .tcm_rsp_err      (tcm_rsp_err[2]),
    .tcm_rsp_data     (tcm_rsp_data[2]),
    .tcm_rsp_credit   (tcm_rsp_credit[2]),
    .ctl_slice_id     (2'd2),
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
    .sts_iss_credit   (slice_iss_credit[2]),
    .sts_store_done   (slice_store_done[2]),
    .sts_store_err    (slice_store_err[2]),
    .sts_load_done    (slice_load_done[2]),
    .sts_load_entry   (slice_load_entry[2]),
    .sts_idle         (slice_idle[2]),
    .sts_idx_count    (slice_idx_count[2]),
    .sts_bist_fail    (slice_bist_fail[2])
  );

  vlsq_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[71:56]),
    .scan_out         (slice_scan_out[63:48]),
    .vrf_st_data      (vrf_st_data[511:384]),
    .vrf_ld_data      (slice_ld_data[3]),
    .vrf_ld_be        (slice_ld_be[3]),
    .vrf_ld_err       (slice_ld_err[3]),
    .vrf_ld_ready     (vrf_ld_ready),
    .tcm_req_valid    (tcm_req_valid[3]),
    .tcm_req_write    (tcm_req_write[3]),
    .tcm_req_tag      (tcm_req_tag[3]),
    .tcm_req_addr     (tcm_req_addr[3]),
    .tcm_req_be       (tcm_req_be[3]),
    .tcm_req_data     (tcm_req_data[3]),
    .tcm_req_credit   (slice_credit[3]),
    .tcm_rsp_valid    (tcm_rsp_valid[3]),
    .tcm_rsp_tag      (tcm_rsp_tag[3]),
    .tcm_rsp_err      (tcm_rsp_err[3]),
    .tcm_rsp_data     (tcm_rsp_data[3]),
    .tcm_rsp_credit   (tcm_rsp_credit[3]),
    .ctl_slice_id     (2'd3),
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
    .sts_iss_credit   (slice_iss_credit[3]),
    .sts_store_done   (slice_store_done[3]),
    .sts_store_err    (slice_store_err[3]),
    .sts_load_done    (slice_load_done[3]),
    .sts_load_entry   (slice_load_entry[3]),
    .sts_idle         (slice_idle[3]),
    .sts_idx_count    (slice_idx_count[3]),
    .sts_bist_fail    (slice_bist_fail[3])
  );

  assign vrf_ld_data = slice_ld_data;
  assign vrf_ld_be   = slice_ld_be;
  assign vrf_ld_err  = |slice_ld_err;

  // ===========================================================================
  // Dispatch and intervals
  // ===========================================================================

  logic                          hold_dispatch;
  logic                          hold_beats;

  logic                          store_retire_valid;
  logic [S-1:0]                  store_retire_onehot;
  logic [L-1:0]                  load_free;
  logic [S-1:0]                  store_valid;
  logic [L-1:0]                  load_live;
  logic [L-1:0]                  load_releasing;

  logic                          beat_space;
  logic                          beat_space_next;
  logic                          beat_push;
  logic [2:0]                    beat_push_kind;
  logic [4:0]                    beat_push_entry;
  logic [1:0]                    beat_push_group;

  logic                          table_write;
  logic [5:0]                    table_row;
  desc_entry_t                   table_data;

  logic [S-1:0][39:0]            store_lo;
  logic [S-1:0][39:0]            store_hi;
  logic [S-1:0]                  store_whole;
  logic [S-1:0][FWD_KEY_BITS-1:0] store_key;
  logic [S-1:0]                  store_key_capable;
  logic [L-1:0][39:0]            load_lo;
  logic [L-1:0][39:0]            load_hi;
  logic [L-1:0]                  load_whole;
  logic [L-1:0][1:0]             load_width;
  logic [L-1:0][1:0]             load_group;
  logic [L-1:0][8:0]             load_vstart;
  logic [L-1:0][8:0]             load_vend;
  logic [L-1:0][4:0]             load_vreg;

  logic                          array_write;
  logic                          array_is_store;
  logic [4:0]                    array_entry;
  logic [39:0]                   array_lo;
  logic [39:0]                   array_hi;
  logic                          array_whole;
  logic [FWD_KEY_BITS-1:0]       array_key;
  logic                          array_key_capable;
  logic [1:0]                    array_width;
  logic [1:0]                    array_group;
  logic [8:0]                    array_vstart;
  logic [8:0]                    array_vend;
  logic [4:0]                    array_vreg;

  logic                          row_valid;
  logic                          row_is_store;
  logic [4:0]                    row_entry;
  logic [S-1:0]                  row_store_onehot;
  logic [L-1:0]                  row_load_onehot;
  logic [L-1:0]                  row_load_age;
  logic [2:0]                    row_kind;
  logic [1:0]                    row_group;
  logic [5:0]                    row_tail;
  logic                          row_store_wait;
  logic [4:0]                    row_store_entry;
  logic [L-1:0]                  row_store_on_load;
  logic                          row_forward;
  logic [S-1:0]                  row_forward_hits;
  logic                          early_valid;
  logic                          early_gather;
  logic [4:0]                    early_entry;
  logic [1:0]                    early_group;
  logic [5:0]                    early_tail;

  logic                          bad_desc;
  logic                          dispatch_idle;

  vlsq_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (dispatch_rst_n),
    .test_mode          (test_mode),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_kind          (disp_kind),
    .disp_width         (disp_width),
    .disp_base          (disp_base),
    .disp_stride        (disp_stride),
    .disp_group         (disp_group),
    .disp_vstart        (disp_vstart),
    .disp_vend          (disp_vend),
    .disp_vreg          (disp_vreg),
    .hold               (hold_dispatch),
    .store_retire_valid (store_retire_valid),
    .store_retire_onehot (store_retire_onehot),
    .load_free          (load_free),
    .beat_space         (beat_space),
    .beat_space_next    (beat_space_next),
    .beat_push          (beat_push),
    .beat_push_kind     (beat_push_kind),
    .beat_push_entry    (beat_push_entry),
    .beat_push_group    (beat_push_group),
    .table_write        (table_write),
    .table_row          (table_row),
    .table_data         (table_data),
    .store_valid        (store_valid),
    .load_live          (load_live),
    .load_releasing     (load_releasing),
    .store_lo           (store_lo),
    .store_hi           (store_hi),
    .store_whole        (store_whole),
    .store_key          (store_key),
    .store_key_capable  (store_key_capable),
    .load_lo            (load_lo),
    .load_hi            (load_hi),
    .load_whole         (load_whole),
    .array_write        (array_write),
    .array_is_store     (array_is_store),
    .array_entry        (array_entry),
    .array_lo           (array_lo),
    .array_hi           (array_hi),
    .array_whole        (array_whole),
    .array_key          (array_key),
    .array_key_capable  (array_key_capable),
    .array_width        (array_width),
    .array_group        (array_group),
    .array_vstart       (array_vstart),
    .array_vend         (array_vend),
    .array_vreg         (array_vreg),
    .row_valid          (row_valid),
    .row_is_store       (row_is_store),
    .row_entry          (row_entry),
    .row_store_onehot   (row_store_onehot),
    .row_load_onehot    (row_load_onehot),
    .row_load_age       (row_load_age),
    .row_kind           (row_kind),
    .row_group          (row_group),
    .row_tail           (row_tail),
    .row_store_wait     (row_store_wait),
    .row_store_entry    (row_store_entry),
    .row_store_on_load  (row_store_on_load),
    .row_forward        (row_forward),
    .row_forward_hits   (row_forward_hits),
    .early_valid        (early_valid),
    .early_gather       (early_gather),
    .early_entry        (early_entry),
    .early_group        (early_group),
    .early_tail         (early_tail),
    .ctl_salloc_valid   (ctl_salloc_valid),
    .ctl_salloc_entry   (ctl_salloc_entry),
    .ctl_salloc_lo      (ctl_salloc_lo),
    .ctl_salloc_hi      (ctl_salloc_hi),
    .bad_desc           (bad_desc),
    .idle               (dispatch_idle)
  );

  vlsq_interval_array u_interval_array (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_valid       (array_write),
    .write_is_store    (array_is_store),
    .write_entry       (array_entry),
    .write_lo          (array_lo),
    .write_hi          (array_hi),
    .write_whole       (array_whole),
    .write_key         (array_key),
    .write_key_capable (array_key_capable),
    .write_width       (array_width),
    .write_group       (array_group),
    .write_vstart      (array_vstart),
    .write_vend        (array_vend),
    .write_vreg        (array_vreg),
    .store_lo          (store_lo),
    .store_hi          (store_hi),
    .store_whole       (store_whole),
    .store_key         (store_key),
    .store_key_capable (store_key_capable),
    .load_lo           (load_lo),
    .load_hi           (load_hi),
    .load_whole        (load_whole),
    .load_width        (load_width),
    .load_group        (load_group),
    .load_vstart       (load_vstart),
    .load_vend         (load_vend),
    .load_vreg         (load_vreg)
  );

  // ===========================================================================
  // Order tracker, descriptor table and issue commands
  // ===========================================================================

  logic         store_data_done;
  logic [1:0][4:0] store_data_entry;
  logic [S-1:0] store_data_onehot;
  logic         gather_index_done;
  logic [4:0]   gather_index_entry;

  logic         forward_start;
  logic         forward_start_control;
  logic [4:0]   forward_load;
  logic [4:0]   forward_source;
  logic [1:0]   forward_group;
  logic         forward_waiting;
  logic [L-1:0] output_pending;
  logic [L-1:0] output_first;
  logic [L-1:0] output_take;
  logic         output_done;
  logic [4:0]   output_done_entry;
  logic         output_done_forward;
  logic [4:0]   output_done_source;
  logic         forward_busy;
  logic         forward_room;

  logic         emit_valid;
  logic [4:0]   emit_entry;
  logic [1:0]   emit_beat;
  logic         emit_last;
  logic         table_read;
  logic [5:0]   table_read_row;
  desc_entry_t  table_read_data;

  logic         store_error;
  logic [4:0]   store_error_entry;
  logic         tracker_idle;
  logic         issue_idle;

  vlsq_order_tracker u_order_tracker (
    .clk                 (clk),
    .rst_n               (tracker_rst_n),
    .test_mode           (test_mode),
    .row_valid           (row_valid),
    .row_is_store        (row_is_store),
    .row_entry           (row_entry),
    .row_store_onehot    (row_store_onehot),
    .row_load_onehot     (row_load_onehot),
    .row_load_age        (row_load_age),
    .row_kind            (row_kind),
    .row_group           (row_group),
    .row_tail            (row_tail),
    .row_store_wait      (row_store_wait),
    .row_store_entry     (row_store_entry),
    .row_store_on_load   (row_store_on_load),
    .row_forward         (row_forward),
    .row_forward_hits    (row_forward_hits),
    .early_valid         (early_valid),
    .early_gather        (early_gather),
    .early_entry         (early_entry),
    .early_group         (early_group),
    .early_tail          (early_tail),
    .store_valid         (store_valid),
    .load_live           (load_live),
    .load_releasing      (load_releasing),
    .store_retire_valid  (store_retire_valid),
    .store_retire_onehot (store_retire_onehot),
    .load_free           (load_free),
    .store_data_done     (store_data_done),
    .store_data_entry    (store_data_entry),
    .store_data_onehot   (store_data_onehot),
    .gather_index_done   (gather_index_done),
    .gather_index_entry  (gather_index_entry),
    .forward_start       (forward_start),
    .forward_start_control (forward_start_control),
    .forward_load        (forward_load),
    .forward_source      (forward_source),
    .forward_group       (forward_group),
    .forward_waiting     (forward_waiting),
    .output_pending      (output_pending),
    .output_first        (output_first),
    .output_take         (output_take),
    .output_done         (output_done),
    .output_done_entry   (output_done_entry),
    .output_done_forward (output_done_forward),
    .output_done_source  (output_done_source),
    .forward_busy        (forward_busy),
    .forward_room        (forward_room),
    .emit_valid          (emit_valid),
    .emit_entry          (emit_entry),
    .emit_beat           (emit_beat),
    .emit_last           (emit_last),
    .table_read          (table_read),
    .table_read_row      (table_read_row),
    .sts_iss_credit      (sts_iss_credit),
    .sts_store_done      (sts_store_done),
    .sts_store_err       (sts_store_err),
    .sts_load_done       (sts_load_done),
    .sts_load_entry      (sts_load_entry),
    .ctl_sret_valid      (ctl_sret_valid),
    .ctl_sret_entry      (ctl_sret_entry),
    .store_error         (store_error),
    .store_error_entry   (store_error_entry),
    .idle                (tracker_idle)
  );

  logic [1:0] table_fail;

  vlsq_desc_table u_desc_table (
    .clk          (clk),
    .rst_n        (table_rst_n),
    .write_valid  (table_write),
    .write_row    (table_row),
    .write_data   (table_data),
    .read_valid   (table_read),
    .read_row     (table_read_row),
    .read_data    (table_read_data),
    .bist_en      (ctl_bist_en),
    .bist_clear   (ctl_bist_clear),
    .bist_write   (ctl_bist_write),
    .bist_read    (ctl_bist_read),
    .bist_addr    (ctl_bist_addr),
    .bist_pattern (ctl_bist_pattern),
    .bist_fail    (table_fail)
  );

  vlsq_issue_gen u_issue_gen (
    .clk            (clk),
    .rst_n          (issue_rst_n),
    .emit_valid     (emit_valid),
    .emit_entry     (emit_entry),
    .emit_beat      (emit_beat),
    .emit_last      (emit_last),
    .desc           (table_read_data),
    .ctl_iss_valid  (ctl_iss_valid),
    .ctl_iss_kind   (ctl_iss_kind),
    .ctl_iss_width  (ctl_iss_width),
    .ctl_iss_entry  (ctl_iss_entry),
    .ctl_iss_beat   (ctl_iss_beat),
    .ctl_iss_last   (ctl_iss_last),
    .ctl_iss_pair   (ctl_iss_pair),
    .ctl_iss_addr   (ctl_iss_addr),
    .ctl_iss_stride (ctl_iss_stride),
    .ctl_iss_estart (ctl_iss_estart),
    .ctl_iss_eend   (ctl_iss_eend),
    .ctl_iss_tail   (ctl_iss_tail),
    .idle           (issue_idle)
  );

  // ===========================================================================
  // Register-file data ports
  // ===========================================================================

  logic beats_idle;
  logic vrf_idle;

  vlsq_vrf_ctrl u_vrf_ctrl (
    .clk                 (clk),
    .rst_n               (vrf_rst_n),
    .test_mode           (test_mode),
    .vrf_st_valid        (vrf_st_valid),
    .vrf_st_ready        (vrf_st_ready),
    .hold_beats          (hold_beats),
    .beat_push           (beat_push),
    .beat_push_kind      (beat_push_kind),
    .beat_push_entry     (beat_push_entry),
    .beat_push_group     (beat_push_group),
    .beat_space          (beat_space),
    .beat_space_next     (beat_space_next),
    .ctl_wr_valid        (ctl_wr_valid),
    .ctl_wr_idx          (ctl_wr_idx),
    .ctl_wr_row          (ctl_wr_row),
    .issue_sent          (ctl_iss_valid),
    .issue_indexed       (ctl_iss_kind[1:0] == 2'b10),
    .issue_credit        (sts_iss_credit),
    .idx_count           (sts_idx_count),
    .store_data_done     (store_data_done),
    .store_data_entry    (store_data_entry),
    .store_data_onehot   (store_data_onehot),
    .gather_index_done   (gather_index_done),
    .gather_index_entry  (gather_index_entry),
    .forward_start       (forward_start),
    .forward_start_control (forward_start_control),
    .forward_load        (forward_load),
    .forward_source      (forward_source),
    .forward_group       (forward_group),
    .forward_waiting     (forward_waiting),
    .output_pending      (output_pending),
    .output_first        (output_first),
    .output_take         (output_take),
    .output_done         (output_done),
    .output_done_entry   (output_done_entry),
    .output_done_forward (output_done_forward),
    .output_done_source  (output_done_source),
    .forward_busy        (forward_busy),
    .forward_room        (forward_room),
    .load_width          (load_width),
    .load_group          (load_group),
    .load_vstart         (load_vstart),
    .load_vend           (load_vend),
    .load_vreg           (load_vreg),
    .ctl_out_valid       (ctl_out_valid),
    .ctl_out_fwd         (ctl_out_fwd),
    .ctl_out_row         (ctl_out_row),
    .ctl_out_width       (ctl_out_width),
    .ctl_out_estart      (ctl_out_estart),
    .ctl_out_eend        (ctl_out_eend),
    .vrf_ld_valid        (vrf_ld_valid),
    .vrf_ld_ready        (vrf_ld_ready),
    .vrf_ld_vreg         (vrf_ld_vreg),
    .beats_idle          (beats_idle),
    .idle                (vrf_idle)
  );

  // ===========================================================================
  // BIST and register ring
  // ===========================================================================

  logic              bist_start;
  logic              bist_busy;
  logic              bist_result_request;
  logic              bist_result_aborted;
  logic [MACROS-1:0] bist_result_fail;
  logic              bist_result_acknowledge;
  logic              beats_done;
  logic              core_idle;
  logic              ring_running;

  assign beats_done = beats_idle & dispatch_idle & ~beat_push;
  assign core_idle  = dispatch_idle & tracker_idle & issue_idle & vrf_idle & (&sts_idle);

  vlsq_mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_n              (bist_rst_n),
    .start              (bist_start),
    .beats_done         (beats_done),
    .core_idle          (core_idle),
    .ring_running       (ring_running),
    .top_fail           (table_fail),
    .slice_fail         (sts_bist_fail),
    .hold_dispatch      (hold_dispatch),
    .hold_beats         (hold_beats),
    .ctl_bist_en        (ctl_bist_en),
    .ctl_bist_clear     (ctl_bist_clear),
    .ctl_bist_write     (ctl_bist_write),
    .ctl_bist_read      (ctl_bist_read),
    .ctl_bist_addr      (ctl_bist_addr),
    .ctl_bist_pattern   (ctl_bist_pattern),
    .busy               (bist_busy),
    .result_request     (bist_result_request),
    .result_aborted     (bist_result_aborted),
    .result_fail        (bist_result_fail),
    .result_acknowledge (bist_result_acknowledge)
  );

  vlsq_ring_node u_ring_node (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .bist_start              (bist_start),
    .bist_busy               (bist_busy),
    .bist_result_request     (bist_result_request),
    .bist_result_aborted     (bist_result_aborted),
    .bist_result_fail        (bist_result_fail),
    .bist_result_acknowledge (bist_result_acknowledge),
    .ring_running            (ring_running),
    .store_error             (store_error),
    .store_error_entry       (store_error_entry),
    .bad_desc                (bad_desc)
  );

endmodule
