// =============================================================================
// vlsq_vrf_ctrl.sv : store-data handshake and output scheduler
// =============================================================================

module vlsq_vrf_ctrl
  import vlsq_pkg::*;
#(
  parameter int L          = LOAD_ENTRIES,
  parameter int BEAT_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // Store-data port
  input  logic                vrf_st_valid,
  output logic                vrf_st_ready,
  input  logic                hold_beats,

  // Beat queue push from dispatch
  input  logic                beat_push,
  input  logic [2:0]          beat_push_kind,
  input  logic [4:0]          beat_push_entry,
  input  logic [1:0]          beat_push_group,
  output logic                beat_space,
  output logic                beat_space_next,

  // Row writes to the slices
  output logic                ctl_wr_valid,
  output logic                ctl_wr_idx,
  output logic [7:0]          ctl_wr_row,

  // Arrival events
  output logic                store_data_done,
  output logic [4:0]          store_data_entry,
  output logic                gather_index_done,
  output logic [4:0]          gather_index_entry,

  // Loads ready for output
  input  logic                forward_start,
  input  logic [4:0]          forward_load,
  input  logic [4:0]          forward_source,
  input  logic                forward_waiting,
  input  logic [L-1:0]        output_pending,
  output logic                output_take,
  output logic [4:0]          output_take_entry,
  output logic                output_done,
  output logic [4:0]          output_done_entry,
  output logic                output_done_forward,
  output logic                forward_busy,
  output logic [2:0]          forward_fits,

  // Load shapes
  input  logic [L-1:0][1:0]   load_width,
  input  logic [L-1:0][1:0]   load_group,
  input  logic [L-1:0][8:0]   load_vstart,
  input  logic [L-1:0][8:0]   load_vend,
  input  logic [L-1:0][4:0]   load_vreg,

  // Output commands to the slices
  output logic                ctl_out_valid,
  output logic                ctl_out_fwd,
  output logic [6:0]          ctl_out_row,
  output logic [1:0]          ctl_out_width,
  output logic [6:0]          ctl_out_estart,
  output logic [6:0]          ctl_out_eend,

  // Load data port handshake
  output logic                vrf_ld_valid,
  input  logic                vrf_ld_ready,
  output logic [4:0]          vrf_ld_vreg,

  // Status
  output logic                beats_idle,
  output logic                idle
);

  localparam int BEAT_POINTER = $clog2(BEAT_DEPTH);

  // ===========================================================================
  // Beat queue
  // ===========================================================================

  logic [BEAT_DEPTH-1:0][2:0] queue_kind;
  logic [BEAT_DEPTH-1:0][4:0] queue_entry;
  logic [BEAT_DEPTH-1:0][1:0] queue_group;
  logic [BEAT_POINTER-1:0]    queue_read;
  logic [BEAT_POINTER-1:0]    queue_write;
  logic [BEAT_POINTER:0]      queue_count;
  logic [BEAT_POINTER:0]      queue_count_next;
  logic [2:0]                 beat_number;

  logic [2:0] head_kind;
  logic [4:0] head_entry;
  logic [2:0] head_beats;
  logic [2:0] head_index_beats;
  logic       head_is_index;
  logic [2:0] head_data_beat;
  logic       accept;
  logic       head_last;

  assign head_kind  = queue_kind[queue_read];
  assign head_entry = queue_entry[queue_read];

  // A gather takes G index beats, a store G data beats, a scatter both
  always_comb begin
    logic [2:0] group_beats;
    group_beats      = 3'd1 << queue_group[queue_read];
    head_index_beats = (head_kind[1:0] == 2'b10) ? group_beats : 3'd0;
    head_beats       = (head_kind == KIND_SCATTER) ? {group_beats[1:0], 1'b0} : group_beats;
  end

  assign accept         = vrf_st_valid & vrf_st_ready;
  assign head_is_index  = (beat_number < head_index_beats);
  assign head_data_beat = beat_number - head_index_beats;
  assign head_last      = (beat_number == head_beats - 3'd1);

  assign queue_count_next = queue_count + {{BEAT_POINTER{1'b0}}, beat_push}
                          - {{BEAT_POINTER{1'b0}}, accept & head_last};
  assign beat_space       = (queue_count < (BEAT_POINTER + 1)'(BEAT_DEPTH));
  assign beat_space_next  = (queue_count_next < (BEAT_POINTER + 1)'(BEAT_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read   <= '0;
      queue_write  <= '0;
      queue_count  <= '0;
      beat_number  <= '0;
      vrf_st_ready <= 1'b0;
    end else begin
      queue_count  <= queue_count_next;
      vrf_st_ready <= ~hold_beats & (queue_count_next != '0);
      if (beat_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (accept) begin
        if (head_last) begin
          queue_read  <= queue_read + 1'b1;
          beat_number <= '0;
        end else begin
          beat_number <= beat_number + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      queue_kind[queue_write]  <= beat_push_kind;
      queue_entry[queue_write] <= beat_push_entry;
      queue_group[queue_write] <= beat_push_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Row write one cycle after the beat
  // ---------------------------------------------------------------------------

  logic [7:0] write_row;

  // IDX rows: loads 0 to 127, stores 128 to 255
  always_comb begin
    if (head_is_index) begin
      write_row = {head_kind[2], head_entry, beat_number[1:0]};
    end else begin
      write_row = {1'b0, head_entry, head_data_beat[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_wr_valid       <= 1'b0;
      ctl_wr_idx         <= 1'b0;
      ctl_wr_row         <= '0;
      store_data_done    <= 1'b0;
      store_data_entry   <= '0;
      gather_index_done  <= 1'b0;
      gather_index_entry <= '0;
    end else begin
      ctl_wr_valid      <= accept;
      store_data_done   <= accept & head_last & head_kind[2];
      gather_index_done <= accept & head_last & (head_kind == KIND_GATHER);
      if (accept) begin
        ctl_wr_idx         <= head_is_index;
        ctl_wr_row         <= write_row;
        store_data_entry   <= head_entry;
        gather_index_entry <= head_entry;
      end
    end
  end

  assign beats_idle = (queue_count == '0);

  // ===========================================================================
  // Output scheduler
  // ===========================================================================

  // Element range of one register beat, clamped to the register
  function automatic logic [13:0] beat_range(input logic [1:0] width, input logic [8:0] vstart,
                                             input logic [8:0] vend, input logic [1:0] beat);
    logic [8:0] first;
    logic [8:0] count;
    logic [8:0] start;
    logic [8:0] stop;
    count = 9'd64 >> width;
    first = {7'd0, beat} << (3'd6 - {1'b0, width});
    if (vstart <= first) begin
      start = 9'd0;
    end else if (vstart - first >= count) begin
      start = count;
    end else begin
      start = vstart - first;
    end
    if (vend <= first) begin
      stop = 9'd0;
    end else if (vend - first >= count) begin
      stop = count;
    end else begin
      stop = vend - first;
    end
    return {start[6:0], stop[6:0]};
  endfunction

  logic       forward_active;
  logic [4:0] forward_entry;
  logic [4:0] forward_row_entry;
  logic [1:0] forward_beat;
  logic [1:0] forward_last;

  logic       lrb_active;
  logic [4:0] lrb_entry;
  logic [1:0] lrb_beat;
  logic [1:0] lrb_last;

  logic [3:0] committed;
  logic [3:0] committed_next;

  logic       pop;
  logic       send_forward;
  logic       send_lrb;
  logic       send;
  logic [4:0] send_load;
  logic [4:0] send_row_entry;
  logic [1:0] send_beat;
  logic       send_last;
  logic [1:0] start_last;

  // Forward beats go first: a new start sends beat 0 in its own cycle. LRB
  // beats also wait while a forward is ready, so that the queues drain until
  // its beats fit.
  assign start_last   = (2'd1 << load_group[forward_load]) - 2'd1;
  assign send_forward = forward_start | forward_active;
  assign send_lrb     = ~send_forward & ~forward_waiting & lrb_active & (committed < 4'd8);
  assign send         = send_forward | send_lrb;

  always_comb begin
    if (forward_start) begin
      send_load      = forward_load;
      send_row_entry = forward_source;
      send_beat      = 2'd0;
      send_last      = (start_last == 2'd0);
    end else if (forward_active) begin
      send_load      = forward_entry;
      send_row_entry = forward_row_entry;
      send_beat      = forward_beat;
      send_last      = (forward_beat == forward_last);
    end else begin
      send_load      = lrb_entry;
      send_row_entry = lrb_entry;
      send_beat      = lrb_beat;
      send_last      = (lrb_beat == lrb_last);
    end
  end

  assign forward_busy = (forward_start & (start_last != 2'd0))
                      | (forward_active & (forward_beat != forward_last));

  // ---------------------------------------------------------------------------
  // LRB load selection, lowest entry first
  // ---------------------------------------------------------------------------

  logic       lrb_free;
  logic [4:0] pick_entry;

  assign lrb_free = ~lrb_active | (send_lrb & send_last);

  always_comb begin
    pick_entry = '0;
    for (int index = L - 1; index >= 0; index--) begin
      if (output_pending[index]) begin
        pick_entry = 5'(index);
      end
    end
  end

  assign output_take       = lrb_free & (|output_pending);
  assign output_take_entry = pick_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_active    <= 1'b0;
      forward_entry     <= '0;
      forward_row_entry <= '0;
      forward_beat      <= '0;
      forward_last      <= '0;
      lrb_active        <= 1'b0;
      lrb_entry         <= '0;
      lrb_beat          <= '0;
      lrb_last          <= '0;
    end else begin
      if (forward_start) begin
        forward_active    <= (start_last != 2'd0);
        forward_entry     <= forward_load;
        forward_row_entry <= forward_source;
        forward_beat      <= 2'd1;
        forward_last      <= start_last;
      end else if (forward_active) begin
        forward_active <= (forward_beat != forward_last);
        forward_beat   <= forward_beat + 2'd1;
      end

      if (output_take) begin
        lrb_active <= 1'b1;
        lrb_entry  <= pick_entry;
        lrb_beat   <= 2'd0;
        lrb_last   <= (2'd1 << load_group[pick_entry]) - 2'd1;
      end else if (send_lrb) begin
        lrb_active <= ~send_last;
        lrb_beat   <= lrb_beat + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  logic [13:0] send_range;
  logic [4:0]  send_vreg;

  assign send_range = beat_range(load_width[send_load], load_vstart[send_load],
                                 load_vend[send_load], send_beat);
  assign send_vreg  = load_vreg[send_load] + {3'd0, send_beat};

  logic [4:0] command_vreg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_out_valid       <= 1'b0;
      ctl_out_fwd         <= 1'b0;
      ctl_out_row         <= '0;
      ctl_out_width       <= '0;
      ctl_out_estart      <= '0;
      ctl_out_eend        <= '0;
      command_vreg        <= '0;
      output_done         <= 1'b0;
      output_done_entry   <= '0;
      output_done_forward <= 1'b0;
    end else begin
      ctl_out_valid <= send;
      output_done   <= send & send_last;
      if (send) begin
        ctl_out_fwd         <= send_forward;
        ctl_out_row         <= {send_row_entry, send_beat};
        ctl_out_width       <= load_width[send_load];
        ctl_out_estart      <= send_range[13:7];
        ctl_out_eend        <= send_range[6:0];
        command_vreg        <= send_vreg;
        output_done_entry   <= send_load;
        output_done_forward <= send_forward;
      end
    end
  end

  // ===========================================================================
  // Copy of the output queue
  // ===========================================================================

  // Commands at the slice pins in cycle t reach the queue heads in t + 3
  logic       delay_valid_1;
  logic       delay_valid_2;
  logic [4:0] delay_vreg_1;
  logic [4:0] delay_vreg_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_1 <= 1'b0;
      delay_valid_2 <= 1'b0;
      delay_vreg_1  <= '0;
      delay_vreg_2  <= '0;
    end else begin
      delay_valid_1 <= ctl_out_valid;
      delay_valid_2 <= delay_valid_1;
      delay_vreg_1  <= command_vreg;
      delay_vreg_2  <= delay_vreg_1;
    end
  end

  logic [7:0][4:0] slot_vreg;
  logic [2:0]      slot_read;
  logic [2:0]      slot_read_next;
  logic [2:0]      slot_write;
  logic [3:0]      slot_count;
  logic [3:0]      slot_count_next;
  logic [4:0]      head_vreg_next;

  assign pop             = vrf_ld_valid & vrf_ld_ready;
  assign slot_count_next = slot_count + {3'd0, delay_valid_2} - {3'd0, pop};
  assign slot_read_next  = slot_read + {2'd0, pop};

  // The head leaves from flops, with the beat written now taken straight in
  assign head_vreg_next = (delay_valid_2 && slot_write == slot_read_next) ? delay_vreg_2
                                                                          : slot_vreg[slot_read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read    <= '0;
      slot_write   <= '0;
      slot_count   <= '0;
      slot_vreg    <= '0;
      vrf_ld_valid <= 1'b0;
      vrf_ld_vreg  <= '0;
    end else begin
      slot_read    <= slot_read_next;
      slot_count   <= slot_count_next;
      vrf_ld_valid <= (slot_count_next != 4'd0);
      vrf_ld_vreg  <= head_vreg_next;
      if (delay_valid_2) begin
        slot_vreg[slot_write] <= delay_vreg_2;
        slot_write            <= slot_write + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Space for forwards
  // ---------------------------------------------------------------------------

  // A forward chosen in cycle t starts at t + 1, after at most one LRB beat
  // sent in t, so it needs its own beats plus one.
  assign committed_next = committed + {3'd0, send} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed    <= '0;
      forward_fits <= '0;
    end else begin
      committed       <= committed_next;
      forward_fits[0] <= (committed_next <= 4'd6);
      forward_fits[1] <= (committed_next <= 4'd5);
      forward_fits[2] <= (committed_next <= 4'd3);
    end
  end

  assign idle = (committed == 4'd0) & ~lrb_active & ~forward_active & ~forward_start
              & ~ctl_out_valid & ~delay_valid_1 & ~delay_valid_2 & (slot_count == 4'd0)
              & beats_idle & ~ctl_wr_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (committed <= 4'd8)
        else $error("output queue overfilled");
      assert (!(forward_start && forward_active))
        else $error("forward started while another is still sending");
      assert (slot_count >= {3'd0, pop})
        else $error("output queue popped while empty");
    end
  end

endmodule
