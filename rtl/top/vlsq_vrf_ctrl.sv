// =============================================================================
// vlsq_vrf_ctrl.sv : store-data handshake and output scheduler
// =============================================================================

module vlsq_vrf_ctrl
  import vlsq_pkg::*;
#(
  parameter int S           = STORE_ENTRIES,
  parameter int L           = LOAD_ENTRIES,
  parameter int BEAT_DEPTH  = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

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

  // Indexed issue commands, their credits and the slices' holding registers,
  // for the index-beat hold
  input  logic                issue_sent,
  input  logic                issue_indexed,
  input  logic [3:0]          issue_credit,
  input  logic [3:0][3:0]     idx_count,

  // Arrival events
  output logic                store_data_done,
  output logic [1:0][4:0]     store_data_entry,
  output logic [S-1:0]        store_data_onehot,
  output logic                gather_index_done,
  output logic [4:0]          gather_index_entry,

  // Loads ready for output
  input  logic                forward_start,
  input  logic                forward_start_control,
  input  logic [4:0]          forward_load,
  input  logic [4:0]          forward_source,
  input  logic [1:0]          forward_group,
  input  logic                forward_waiting,
  input  logic [L-1:0]        output_pending,
  input  logic [L-1:0]        output_first,
  output logic [L-1:0]        output_take,
  output logic                output_done,
  output logic [4:0]          output_done_entry,
  output logic                output_done_forward,
  output logic [4:0]          output_done_source,
  output logic                forward_busy,
  output logic                forward_room,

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
  logic [BEAT_POINTER-1:0]    queue_write;
  logic [BEAT_POINTER:0]      queue_count;
  logic [BEAT_POINTER:0]      queue_count_next;
  logic [2:0]                 beat_number;
  logic [2:0]                 beat_number_next;

  // The head descriptor is kept in registers, so that the handshake decodes
  // no queue entry late in the cycle
  logic [2:0] head_kind;
  logic [4:0] head_entry;
  logic [1:0] head_group;

  logic [2:0] head_beats;
  logic [2:0] head_index_beats;
  logic       head_is_index;
  logic [1:0] head_data_beat;
  logic       accept;
  logic       head_last;
  logic       head_advance;

  // A gather takes G index beats, a store G data beats, a scatter both
  function automatic logic [5:0] beat_counts(input logic [2:0] kind, input logic [1:0] group);
    logic [2:0] group_beats;
    logic [2:0] index_beats;
    logic [2:0] all_beats;
    group_beats = 3'd1 << group;
    index_beats = (kind[1:0] == 2'b10) ? group_beats : 3'd0;
    all_beats   = (kind == KIND_SCATTER) ? {group_beats[1:0], 1'b0} : group_beats;
    return {index_beats, all_beats};
  endfunction

  assign {head_index_beats, head_beats} = beat_counts(head_kind, head_group);

  assign accept         = vrf_st_valid & vrf_st_ready;
  assign head_is_index  = (beat_number < head_index_beats);
  assign head_data_beat = 2'(beat_number - head_index_beats);
  assign head_last      = (beat_number == head_beats - 3'd1);
  assign head_advance   = accept & head_last;

  assign queue_count_next = queue_count + {{BEAT_POINTER{1'b0}}, beat_push}
                          - {{BEAT_POINTER{1'b0}}, head_advance};
  assign beat_number_next = head_advance ? 3'd0 : beat_number + {2'd0, accept};

  // Room after this cycle is taken as room for one more push, one slot short
  // of exact, so that it does not wait for this cycle's push and beat
  assign beat_space      = (queue_count < (BEAT_POINTER + 1)'(BEAT_DEPTH));
  assign beat_space_next = (queue_count < (BEAT_POINTER + 1)'(BEAT_DEPTH - 1));

  // Descriptor at the read pointer and the one after it, either from the
  // queue or from the push of this cycle
  logic [BEAT_POINTER-1:0] read_following;
  logic [BEAT_DEPTH-1:0]   following_onehot;
  logic [2:0]              kind_at_read;
  logic [4:0]              entry_at_read;
  logic [1:0]              group_at_read;
  logic [2:0]              kind_following;
  logic [4:0]              entry_following;
  logic [1:0]              group_following;
  logic [2:0]              head_kind_next;
  logic [4:0]              head_entry_next;
  logic [1:0]              head_group_next;

  // The head is in registers, so the queue is read only at the entry after
  // it, whose pointer is a register of its own, also kept one-hot

  always_comb begin
    if (queue_count == '0) begin
      kind_at_read  = beat_push_kind;
      entry_at_read = beat_push_entry;
      group_at_read = beat_push_group;
    end else begin
      kind_at_read  = head_kind;
      entry_at_read = head_entry;
      group_at_read = head_group;
    end
    if (read_following == queue_write) begin
      kind_following  = beat_push_kind;
      entry_following = beat_push_entry;
      group_following = beat_push_group;
    end else begin
      kind_following  = '0;
      entry_following = '0;
      group_following = '0;
      for (int slot = 0; slot < BEAT_DEPTH; slot++) begin
        if (following_onehot[slot]) begin
          kind_following  = kind_following | queue_kind[slot];
          entry_following = entry_following | queue_entry[slot];
          group_following = group_following | queue_group[slot];
        end
      end
    end
  end

  assign head_kind_next  = head_advance ? kind_following : kind_at_read;
  assign head_entry_next = head_advance ? entry_following : entry_at_read;
  assign head_group_next = head_advance ? group_following : group_at_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_following   <= BEAT_POINTER'(1);
      following_onehot <= BEAT_DEPTH'(2);
      queue_write    <= '0;
      queue_count <= '0;
      beat_number <= '0;
      head_kind   <= '0;
      head_entry  <= '0;
      head_group  <= '0;
    end else begin
      queue_count <= queue_count_next;
      beat_number <= beat_number_next;
      head_kind   <= head_kind_next;
      head_entry  <= head_entry_next;
      head_group  <= head_group_next;
      if (beat_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (head_advance) begin
        read_following   <= read_following + 1'b1;
        following_onehot <= {following_onehot[BEAT_DEPTH-2:0], following_onehot[BEAT_DEPTH-1]};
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
  // Index beats held in the slices
  // ---------------------------------------------------------------------------

  // Each slice keeps index beats in 8 holding registers until its indexed
  // command takes them, and a beat that arrives at a full set pushes the
  // oldest into the single-port IDX. idx_count is the slice's count of the
  // cycle before. A beat accepted in the next cycle reaches the slice two
  // cycles later, behind the beats accepted in this cycle and the three
  // before it, which the count does not yet hold. An indexed credit that
  // comes in now is a beat taken that the count does not yet show, and the
  // beats taken until the new beat arrives are reckoned as the indexed
  // credits of the last four cycles. A beat is held while that leaves some
  // slice a full set, and while a slice reports a full set. In a backed-up
  // 8-bit gather stream the credits come from IDX reads, which free no
  // holding register, so the reckoning alone would keep such a set full.
  localparam int HOLD_SLOTS     = 8;
  localparam int CREDIT_WINDOW  = 4;
  localparam int RECORD_POINTER = $clog2(ISSUE_CREDITS);

  logic [ISSUE_CREDITS-1:0]         record_indexed;
  logic [RECORD_POINTER-1:0]        record_write;
  logic [3:0][RECORD_POINTER-1:0]   record_read;
  logic [3:0]                       index_returned;
  logic [3:0][CREDIT_WINDOW-2:0]    credit_recent;
  logic [2:0]                       index_accepted;
  logic                             index_accept;
  logic [3:0][4:0]                  set_if_held;
  logic [3:0]                       set_full;
  logic [3:0]                       full_if_held;
  logic [3:0]                       full_if_taken;

  assign index_accept = accept & head_is_index;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      index_returned[slice] = issue_credit[slice] & record_indexed[record_read[slice]];
      set_if_held[slice]    = 5'(idx_count[slice]) + 5'($countones(index_accepted))
                            - 5'($countones(credit_recent[slice]))
                            - {3'd0, index_returned[slice], 1'b0};
      set_full[slice]       = (idx_count[slice] == 4'(HOLD_SLOTS));
      full_if_held[slice]   = set_full[slice] | ~set_if_held[slice][4] & (set_if_held[slice] >= 5'(HOLD_SLOTS));
      full_if_taken[slice]  = set_full[slice] | ~set_if_held[slice][4] & (set_if_held[slice] >= 5'(HOLD_SLOTS - 1));
    end
  end

  // Ready for the next cycle, worked out for a beat taken now and for none,
  // so that vrf_st_valid only picks one. A head that moves on to the next
  // descriptor, or comes from an empty queue, is taken as an index beat, so
  // that no queue entry is decoded here.
  function automatic logic ready_after(input logic taken);
    logic                  advance;
    logic [BEAT_POINTER:0] count_after;
    logic                  full_after;
    logic                  index_after;
    advance     = taken & head_last;
    count_after = queue_count + {{BEAT_POINTER{1'b0}}, beat_push} - {{BEAT_POINTER{1'b0}}, advance};
    full_after  = (taken & head_is_index) ? |full_if_taken : |full_if_held;
    index_after = advance | (queue_count == '0)
                | ((head_kind[1:0] == 2'b10) & ((beat_number + {2'd0, taken}) < (3'd1 << head_group)));
    return ~hold_beats & (count_after != '0) & ~(index_after & full_after);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write   <= '0;
      record_read    <= '0;
      credit_recent  <= '0;
      index_accepted <= '0;
    end else begin
      if (issue_sent) begin
        record_write <= record_write + 1'b1;
      end
      index_accepted <= {index_accepted[1:0], index_accept};
      for (int slice = 0; slice < 4; slice++) begin
        credit_recent[slice] <= {credit_recent[slice][CREDIT_WINDOW-3:0], index_returned[slice]};
        if (issue_credit[slice]) begin
          record_read[slice] <= record_read[slice] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_sent) begin
      record_indexed[record_write] <= issue_indexed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrf_st_ready <= 1'b0;
    end else begin
      vrf_st_ready <= vrf_st_valid ? ready_after(vrf_st_ready) : ready_after(1'b0);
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
      write_row = {1'b0, head_entry, head_data_beat};
    end
  end

  // A store's data arrival goes out twice, once for each half of the
  // tracker's loads, and decoded for its stores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_wr_valid       <= 1'b0;
      ctl_wr_idx         <= 1'b0;
      ctl_wr_row         <= '0;
      store_data_done    <= 1'b0;
      store_data_entry   <= '0;
      store_data_onehot  <= '0;
      gather_index_done  <= 1'b0;
      gather_index_entry <= '0;
    end else begin
      ctl_wr_valid      <= accept;
      store_data_done   <= head_advance & head_kind[2];
      gather_index_done <= head_advance & (head_kind == KIND_GATHER);
      for (int store = 0; store < S; store++) begin
        store_data_onehot[store] <= head_advance & head_kind[2] & (head_entry == 5'(store));
      end
      if (accept) begin
        ctl_wr_idx         <= head_is_index;
        ctl_wr_row         <= write_row;
        store_data_entry   <= {2{head_entry}};
        gather_index_entry <= head_entry;
      end
    end
  end

  assign beats_idle = (queue_count == '0);

  // ===========================================================================
  // Output scheduler
  // ===========================================================================

  // Element range of one register beat, clamped to the register. An element
  // number splits into its register (the upper bits) and its place in the
  // register (the lower bits), so the clamp needs no subtraction.
  function automatic logic [13:0] beat_range(input logic [1:0] width, input logic [8:0] vstart,
                                             input logic [8:0] vend, input logic [1:0] beat);
    logic [2:0] register_shift;
    logic [6:0] count;
    logic [8:0] place_mask;
    logic [8:0] start_register;
    logic [8:0] stop_register;
    logic [6:0] start;
    logic [6:0] stop;
    register_shift = 3'd6 - {1'b0, width};
    count          = 7'd64 >> width;
    place_mask     = {2'd0, count - 7'd1};
    start_register = vstart >> register_shift;
    stop_register  = vend >> register_shift;
    if (start_register < {7'd0, beat}) begin
      start = 7'd0;
    end else if (start_register > {7'd0, beat}) begin
      start = count;
    end else begin
      start = 7'(vstart & place_mask);
    end
    if (stop_register < {7'd0, beat}) begin
      stop = 7'd0;
    end else if (stop_register > {7'd0, beat}) begin
      stop = count;
    end else begin
      stop = 7'(vend & place_mask);
    end
    return {start, stop};
  endfunction

  // A load's shape, kept in registers while its beats are sent
  typedef struct packed {
    logic [1:0] width;
    logic [8:0] vstart;
    logic [8:0] vend;
    logic [4:0] vreg;
  } shape_t;

  shape_t forward_load_shape;
  shape_t pick_shape;
  shape_t forward_shape;
  shape_t lrb_shape;

  logic       forward_active;
  logic       forward_sending;
  logic [4:0] forward_entry;
  logic [4:0] forward_row_entry;
  logic [1:0] forward_beat;
  logic [1:0] forward_last;

  logic       lrb_active;
  logic [4:0] lrb_entry;
  logic [1:0] lrb_beat;
  logic [1:0] lrb_last;

  logic         lrb_free;
  logic         take;
  logic [L-1:0] pick_onehot;
  logic [4:0]   pick_entry;
  logic [1:0]   pick_group;

  logic       pop;
  logic [3:0] committed;
  logic       send_forward;
  logic       lrb_open;
  logic       lrb_start;
  logic       lrb_final;
  logic       send_lrb;
  logic       send;
  logic [4:0] send_load;
  logic [4:0] send_row_entry;
  logic [1:0] send_beat;
  logic       send_last;
  logic [1:0] start_last;

  assign forward_load_shape = '{width:  load_width[forward_load],
                                vstart: load_vstart[forward_load],
                                vend:   load_vend[forward_load],
                                vreg:   load_vreg[forward_load]};

  // Forward beats go first: a new start sends beat 0 in its own cycle. LRB
  // beats also wait while a forward is ready, so that the queues drain until
  // its beats fit. The LRB side reads its own copy of the forward start. A
  // load taken while no LRB load is being sent sends its beat 0 at once.
  assign start_last   = (2'd1 << forward_group) - 2'd1;
  assign send_forward = forward_start | forward_active;
  assign lrb_open     = ~forward_start_control & ~forward_active & ~forward_waiting & (committed < 4'd8);
  assign lrb_start    = lrb_open & ~lrb_active & (|output_pending);
  assign lrb_final    = (lrb_beat == lrb_last);
  assign send_lrb     = lrb_open & lrb_active;
  assign send         = send_forward | send_lrb | lrb_start;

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
    end else if (lrb_active) begin
      send_load      = lrb_entry;
      send_row_entry = lrb_entry;
      send_beat      = lrb_beat;
      send_last      = lrb_final;
    end else begin
      send_load      = pick_entry;
      send_row_entry = pick_entry;
      send_beat      = 2'd0;
      send_last      = (pick_group == 2'd0);
    end
  end

  // The next forward is chosen only after every beat of this one is sent,
  // so that the choice reads registers alone
  assign forward_busy = forward_start_control | forward_active;

  // ---------------------------------------------------------------------------
  // LRB load selection, oldest first
  // ---------------------------------------------------------------------------

  assign lrb_free = ~lrb_active | (send_lrb & lrb_final);

  // The oldest pending load picks its shape by an AND-OR over one-hot bits.
  // A lowest-entry pick would let younger loads in low entries hold it back
  // without bound.
  always_comb begin
    pick_onehot = output_first;
    pick_entry  = '0;
    pick_group  = '0;
    pick_shape  = '0;
    for (int index = 0; index < L; index++) begin
      if (pick_onehot[index]) begin
        pick_entry = pick_entry | 5'(index);
        pick_group = pick_group | load_group[index];
        pick_shape = pick_shape | {load_width[index], load_vstart[index], load_vend[index], load_vreg[index]};
      end
    end
  end

  assign take        = lrb_free & (|output_pending);
  assign output_take = take ? pick_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_active    <= 1'b0;
      forward_sending   <= 1'b0;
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
        forward_sending   <= (start_last != 2'd0);
        forward_entry     <= forward_load;
        forward_row_entry <= forward_source;
        forward_beat      <= 2'd1;
        forward_last      <= start_last;
      end else if (forward_active) begin
        forward_active  <= (forward_beat != forward_last);
        forward_sending <= (forward_beat != forward_last);
        forward_beat    <= forward_beat + 2'd1;
      end

      if (take) begin
        lrb_active <= ~lrb_start | (pick_group != 2'd0);
        lrb_entry  <= pick_entry;
        lrb_beat   <= {1'b0, lrb_start};
        lrb_last   <= (2'd1 << pick_group) - 2'd1;
      end else if (send_lrb) begin
        lrb_active <= ~lrb_final;
        lrb_beat   <= lrb_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_start) begin
      forward_shape <= forward_load_shape;
    end
    if (take) begin
      lrb_shape <= pick_shape;
    end
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  // Beat 0 of a new load starts at element 0, so its range is the load's
  // own range clamped to one register. Later beats take their shape from
  // registers. The four ranges are worked out side by side and chosen last.
  function automatic logic [13:0] first_range(input shape_t shape);
    logic [8:0] count;
    logic [6:0] start;
    logic [6:0] stop;
    count = 9'd64 >> shape.width;
    start = (shape.vstart >= count) ? count[6:0] : shape.vstart[6:0];
    stop  = (shape.vend >= count) ? count[6:0] : shape.vend[6:0];
    return {start, stop};
  endfunction

  logic [13:0] start_range;
  logic [13:0] forward_range;
  logic [13:0] pick_range;
  logic [13:0] lrb_range;
  logic [13:0] send_range;
  logic [4:0]  send_vreg;
  logic [1:0]  send_width;

  assign start_range   = first_range(forward_load_shape);
  assign pick_range    = first_range(pick_shape);
  assign forward_range = beat_range(forward_shape.width, forward_shape.vstart, forward_shape.vend,
                                     forward_beat);
  assign lrb_range     = beat_range(lrb_shape.width, lrb_shape.vstart, lrb_shape.vend, lrb_beat);

  // The choice reads its own copy of the forward's state
  always_comb begin
    if (forward_start) begin
      send_range = start_range;
      send_vreg  = forward_load_shape.vreg;
      send_width = forward_load_shape.width;
    end else if (forward_sending) begin
      send_range = forward_range;
      send_vreg  = forward_shape.vreg + {3'd0, forward_beat};
      send_width = forward_shape.width;
    end else if (lrb_active) begin
      send_range = lrb_range;
      send_vreg  = lrb_shape.vreg + {3'd0, lrb_beat};
      send_width = lrb_shape.width;
    end else begin
      send_range = pick_range;
      send_vreg  = pick_shape.vreg;
      send_width = pick_shape.width;
    end
  end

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
      output_done_source  <= '0;
    end else begin
      ctl_out_valid <= send;
      output_done   <= send & send_last;
      if (send) begin
        ctl_out_fwd         <= send_forward;
        ctl_out_row         <= {send_row_entry, send_beat};
        ctl_out_width       <= send_width;
        ctl_out_estart      <= send_range[13:7];
        ctl_out_eend        <= send_range[6:0];
        command_vreg        <= send_vreg;
        output_done_entry   <= send_load;
        output_done_forward <= send_forward;
        output_done_source  <= send_row_entry;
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

  // vrf_ld_ready arrives late, so every register that it moves is loaded
  // with one of two values prepared without it
  logic [7:0][4:0] slot_vreg;
  logic [2:0]      slot_read;
  logic [2:0]      slot_write;
  logic [3:0]      slot_count;
  logic [2:0]      read_if_taken;
  logic [3:0]      count_if_held;
  logic [3:0]      count_if_taken;
  logic [4:0]      head_if_held;
  logic [4:0]      head_if_taken;

  assign pop            = vrf_ld_valid & vrf_ld_ready;
  assign read_if_taken  = slot_read + {2'd0, vrf_ld_valid};
  assign count_if_held  = slot_count + {3'd0, delay_valid_2};
  assign count_if_taken = count_if_held - {3'd0, vrf_ld_valid};

  // The head leaves from flops, with the beat written now taken straight in
  assign head_if_held  = (delay_valid_2 && slot_write == slot_read) ? delay_vreg_2
                                                                    : slot_vreg[slot_read];
  assign head_if_taken = (delay_valid_2 && slot_write == read_if_taken) ? delay_vreg_2
                                                                        : slot_vreg[read_if_taken];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read    <= '0;
      slot_write   <= '0;
      slot_count   <= '0;
      slot_vreg    <= '0;
      vrf_ld_valid <= 1'b0;
      vrf_ld_vreg  <= '0;
    end else begin
      slot_read    <= vrf_ld_ready ? read_if_taken : slot_read;
      slot_count   <= vrf_ld_ready ? count_if_taken : count_if_held;
      vrf_ld_valid <= vrf_ld_ready ? (count_if_taken != 4'd0) : (count_if_held != 4'd0);
      vrf_ld_vreg  <= vrf_ld_ready ? head_if_taken : head_if_held;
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
  // sent in t, so it needs its own beats plus one. Every forward waits for
  // room for four beats, so that the flag does not enter the select.
  logic [3:0] committed_if_held;
  logic [3:0] committed_if_taken;

  assign committed_if_held  = committed + {3'd0, send};
  assign committed_if_taken = committed_if_held - {3'd0, vrf_ld_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed    <= '0;
      forward_room <= 1'b0;
    end else begin
      committed    <= vrf_ld_ready ? committed_if_taken : committed_if_held;
      forward_room <= vrf_ld_ready ? (committed_if_taken <= 4'd3) : (committed_if_held <= 4'd3);
    end
  end

  assign idle = (committed == 4'd0) & ~lrb_active & ~forward_active & ~forward_start
              & ~ctl_out_valid & ~delay_valid_1 & ~delay_valid_2 & (slot_count == 4'd0)
              & beats_idle & ~ctl_wr_valid;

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
      assert (committed <= 4'd8)
        else $error("output queue overfilled");
      assert (!(forward_start && forward_active))
        else $error("forward started while another is still sending");
      assert (slot_count >= {3'd0, pop})
        else $error("output queue popped while empty");
    end
  end

endmodule
