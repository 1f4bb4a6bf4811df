// =============================================================================
// vlsq_order_tracker.sv : dependence state, issue, drain and retirement
// =============================================================================

module vlsq_order_tracker
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES,
  parameter int L = LOAD_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Row write from dispatch
  input  logic                row_valid,
  input  logic                row_is_store,
  input  logic [4:0]          row_entry,
  input  logic [S-1:0]        row_store_onehot,
  input  logic [L-1:0]        row_load_onehot,
  input  logic [L-1:0]        row_load_age,
  input  logic [2:0]          row_kind,
  input  logic [1:0]          row_group,
  input  logic [5:0]          row_tail,
  input  logic                row_store_wait,
  input  logic [4:0]          row_store_entry,
  input  logic [L-1:0]        row_store_on_load,
  input  logic                row_forward,
  input  logic [S-1:0]        row_forward_hits,

  // Load in dispatch stage D, one cycle ahead of its row
  input  logic                early_valid,
  input  logic                early_gather,
  input  logic [4:0]          early_entry,
  input  logic [1:0]          early_group,
  input  logic [5:0]          early_tail,

  // Entry state for dispatch
  output logic [S-1:0]        store_valid,
  output logic [L-1:0]        load_live,
  output logic [L-1:0]        load_releasing,
  output logic                store_retire_valid,
  output logic [S-1:0]        store_retire_onehot,
  output logic [L-1:0]        load_free,

  // Arrival events
  input  logic                store_data_done,
  input  logic [1:0][4:0]     store_data_entry,
  input  logic [S-1:0]        store_data_onehot,
  input  logic                gather_index_done,
  input  logic [4:0]          gather_index_entry,

  // Output scheduler
  output logic                forward_start,
  output logic                forward_start_control,
  output logic [4:0]          forward_load,
  output logic [4:0]          forward_source,
  output logic [1:0]          forward_group,
  output logic                forward_waiting,
  output logic [L-1:0]        output_pending,
  output logic [L-1:0]        output_first,
  input  logic [L-1:0]        output_take,
  input  logic                output_done,
  input  logic [4:0]          output_done_entry,
  input  logic                output_done_forward,
  input  logic [4:0]          output_done_source,
  input  logic                forward_busy,
  input  logic                forward_room,

  // Issue sequencer
  output logic                emit_valid,
  output logic [4:0]          emit_entry,
  output logic [1:0]          emit_beat,
  output logic                emit_last,
  output logic                table_read,
  output logic [5:0]          table_read_row,

  // Slice status, registered at the top
  input  logic [3:0]          sts_iss_credit,
  input  logic [3:0]          sts_store_done,
  input  logic [3:0]          sts_store_err,
  input  logic [3:0]          sts_load_done,
  input  logic [3:0][4:0]     sts_load_entry,

  // Store retirement to the slices
  output logic                ctl_sret_valid,
  output logic [4:0]          ctl_sret_entry,

  // Status
  output logic                store_error,
  output logic [4:0]          store_error_entry,
  output logic                idle
);

  localparam logic [4:0] LAST_STORE = 5'(S - 1);

  function automatic logic [4:0] next_store(input logic [4:0] entry);
    return (entry == LAST_STORE) ? 5'd0 : entry + 5'd1;
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  // Stores, a ring in dispatch order
  logic [S-1:0]        st_valid;
  logic [S-1:0][1:0]   st_group;
  logic [S-1:0]        st_data;
  logic [S-1:0]        st_drained;
  logic [S-1:0]        st_wait;
  logic [S-1:0][4:0]   st_wait_entry;
  logic [S-1:0][L-1:0] store_on_load;
  logic [S-1:0][5:0]   forward_count;
  logic                forward_row_q;
  logic [4:0]          forward_row_load_q;
  logic [4:0]          forward_row_source_q;

  logic [S-1:0]        drain_onehot;
  logic [4:0]          drain_entry;
  logic                store_candidate_q;
  logic [4:0]          retire_candidate;
  logic [S-1:0]        candidate_onehot;
  logic [3:0][5:0]     done_count;
  logic [3:0][4:0]     done_pointer;
  logic                retire_q;
  logic [4:0]          retire_entry_q;
  logic [S-1:0]        retire_onehot_q;
  logic [4:0]          retire_store_entry_q;
  logic [1:0][4:0]     retire_load_entry_q;

  // Loads, in any entry order
  logic [L-1:0]        ld_valid;
  logic [L-1:0]        ld_gather;
  logic [L-1:0]        ld_forward;
  logic [L-1:0][1:0]   ld_group;
  logic [L-1:0][5:0]   ld_tail;
  logic [L-1:0]        ld_wait;
  logic [L-1:0][4:0]   ld_source;
  logic [L-1:0]        ld_source_data;
  logic [L-1:0]        ld_issued;
  logic [L-1:0]        ld_released;
  logic [L-1:0][3:0]   ld_done;
  logic [L-1:0]        ld_index;
  logic [L-1:0]        ld_stores_sent;
  logic [L-1:0]        ld_pending;
  logic [L-1:0]        release_q;
  logic [L-1:0]        lrb_free_q;
  logic [L-1:0]        forward_free_q;
  logic [L-1:0]        tcm_candidate_q;
  logic [L-1:0]        forward_candidate_q;

  // The candidates are kept in copies, one for each group of SELECT_GROUP
  // rows of the select, so that no candidate drives every row
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_GROUP  = L / SELECT_COPIES;

  logic [SELECT_COPIES-1:0][L-1:0] tcm_candidate_copy;
  logic [SELECT_COPIES-1:0][L-1:0] forward_candidate_copy;
  logic [L-1:0][L-1:0] load_older;

  // Sequencer and credits
  logic                seq_valid;
  logic                seq_is_store;
  logic [4:0]          seq_entry;
  logic [1:0]          seq_beat;
  logic [1:0]          seq_last;
  logic [3:0][3:0]     credit;
  logic                credit_ok;
  logic                prefer_store;

  // ===========================================================================
  // Decoded events
  // ===========================================================================

  logic [S-1:0] store_row;
  logic [L-1:0] load_row;
  logic [S-1:0] data_arrives;
  logic [L-1:0] index_arrives;
  logic [L-1:0] take_onehot;

  assign take_onehot = output_take;
  logic [L-1:0] free_now;
  logic         forward_free_any;
  logic [4:0]   forward_free_source;

  assign store_row = row_store_onehot;
  assign load_row  = row_load_onehot;

  assign data_arrives = store_data_onehot;

  always_comb begin
    index_arrives = '0;
    if (gather_index_done) begin
      index_arrives[gather_index_entry] = 1'b1;
    end
  end

  // A load is freed once its last output command is out. A forward's store
  // comes with it from the output scheduler.
  assign free_now = forward_free_q | lrb_free_q;

  // ===========================================================================
  // Load age
  // ===========================================================================

  // One flop per pair: bit (l, j) with j < l is set when j is older than l
  for (genvar load = 0; load < L; load++) begin : g_age_row
    assign load_older[load][load] = 1'b0;
    for (genvar other = 0; other < load; other++) begin : g_age_pair
      logic other_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          other_older <= 1'b0;
        end else if (row_load_age[load]) begin
          other_older <= ld_valid[other] & ~free_now[other];
        end else if (row_load_age[other]) begin
          other_older <= ~(ld_valid[load] & ~free_now[load]);
        end
      end

      assign load_older[load][other] = other_older;
      assign load_older[other][load] = ~other_older;
    end
  end

  // ===========================================================================
  // Issue verdict
  // ===========================================================================

  logic [L-1:0] tcm_select;
  logic [L-1:0] forward_select;
  logic         any_tcm;
  logic         any_forward;
  logic         issue_free;
  logic         store_go;
  logic         load_go;
  logic         early_ready;
  logic         early_go;
  logic         early_q;
  logic         held_valid;
  logic [4:0]   held_entry;
  logic [1:0]   held_group;
  logic [L-1:0] held_older;
  logic         held_take;
  logic         held_go;
  logic         held_q;
  logic         forward_go;

  // Oldest first: a candidate wins when no older one is a candidate
  always_comb begin
    for (int load = 0; load < L; load++) begin
      int copy;
      copy = load / SELECT_GROUP;
      tcm_select[load]     = tcm_candidate_q[load]
                           & ~(|(tcm_candidate_copy[copy] & load_older[load]));
      forward_select[load] = forward_candidate_q[load]
                           & ~(|(forward_candidate_copy[copy] & load_older[load]));
    end
  end

  assign any_tcm     = |tcm_candidate_q;
  assign any_forward = |forward_candidate_q;
  assign issue_free  = ~seq_valid | ((seq_beat == seq_last) & credit_ok);
  assign store_go    = store_candidate_q & issue_free & (prefer_store | ~(any_tcm | held_valid));
  assign held_go     = held_valid & issue_free & ~store_go & ~(|(tcm_candidate_q & held_older));
  assign load_go     = any_tcm & issue_free & ~store_go & ~held_go;
  assign forward_go  = any_forward & forward_room & ~forward_busy;

  // ===========================================================================
  // Issue sequencer
  // ===========================================================================

  logic       emit;
  logic [4:0] tcm_entry;
  logic [4:0] forward_entry;
  logic [1:0] tcm_group;
  logic [1:0] select_group;
  logic [4:0] select_source;

  assign emit = seq_valid & credit_ok;

  always_comb begin
    tcm_entry     = '0;
    forward_entry = '0;
    tcm_group     = '0;
    select_group  = '0;
    select_source = '0;
    for (int load = 0; load < L; load++) begin
      tcm_entry     = tcm_entry | (tcm_select[load] ? 5'(load) : 5'd0);
      forward_entry = forward_entry | (forward_select[load] ? 5'(load) : 5'd0);
      tcm_group     = tcm_group | (tcm_select[load] ? ld_group[load] : 2'd0);
      select_group  = select_group | (forward_select[load] ? ld_group[load] : 2'd0);
      select_source = select_source | (forward_select[load] ? ld_source[load] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid    <= 1'b0;
      seq_is_store <= 1'b0;
      seq_entry    <= '0;
      seq_beat     <= '0;
      seq_last     <= '0;
      prefer_store <= 1'b0;
      early_q      <= 1'b0;
      held_q       <= 1'b0;
      held_valid   <= 1'b0;
    end else begin
      early_q <= early_go;
      held_q  <= held_take;
      if (held_take) begin
        held_valid <= 1'b1;
      end else if (held_go) begin
        held_valid <= 1'b0;
      end
      if (store_go) begin
        seq_valid    <= 1'b1;
        seq_is_store <= 1'b1;
        seq_entry    <= drain_entry;
        seq_beat     <= '0;
        seq_last     <= (2'd1 << st_group[drain_entry]) - 2'd1;
      end else if (load_go) begin
        seq_valid    <= 1'b1;
        seq_is_store <= 1'b0;
        seq_entry    <= tcm_entry;
        seq_beat     <= '0;
        seq_last     <= (2'd1 << tcm_group) - 2'd1;
      end else if (held_go) begin
        seq_valid    <= 1'b1;
        seq_is_store <= 1'b0;
        seq_entry    <= held_entry;
        seq_beat     <= '0;
        seq_last     <= (2'd1 << held_group) - 2'd1;
      end else if (early_go) begin
        seq_valid    <= 1'b1;
        seq_is_store <= 1'b0;
        seq_entry    <= early_entry;
        seq_beat     <= '0;
        seq_last     <= (2'd1 << early_group) - 2'd1;
      end else if (emit) begin
        seq_valid <= (seq_beat != seq_last);
        seq_beat  <= seq_beat + 2'd1;
      end
      if (store_candidate_q && (any_tcm || held_valid) && issue_free) begin
        prefer_store <= ~prefer_store;
      end
    end
  end

  assign emit_valid     = emit;
  assign emit_entry     = seq_entry;
  assign emit_beat      = seq_beat;
  assign emit_last      = (seq_beat == seq_last);
  assign table_read     = seq_valid;
  assign table_read_row = {seq_is_store, seq_entry};

  // Issue credits, one per command in each slice's queue
  logic [3:0][3:0] credit_next;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_next[slice] = credit[slice] - {3'd0, emit} + {3'd0, sts_iss_credit[slice]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit    <= {4{4'(ISSUE_CREDITS)}};
      credit_ok <= 1'b1;
    end else begin
      credit    <= credit_next;
      credit_ok <= (credit_next[0] != 4'd0) & (credit_next[1] != 4'd0)
                 & (credit_next[2] != 4'd0) & (credit_next[3] != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Stores that have left every slice's command queue
  // ---------------------------------------------------------------------------

  // Commands leave each queue in issue order, so a store has sent its
  // requests in a slice once that slice has returned the credit of its last
  // command. At most 8 commands are outstanding per slice, so 5-bit counts
  // tell passed from pending. The oldest waiting store's count is kept in a
  // register beside the queue, and the sent count in four copies a cycle
  // late, one for each quarter of the load rows. The count at a load's tail
  // stays there until a younger store has sent its requests, which takes
  // longer than that, so no match is missed.
  logic [4:0]       emit_count;
  logic [3:0][4:0]  return_count;
  logic [15:0][4:0] sent_queue;
  logic [15:0]      sent_following_onehot;
  logic [4:0]       sent_following_count;
  logic [3:0]       sent_write;
  logic [4:0]       sent_level;
  logic             sent_push;
  logic             sent_pop;
  logic [4:0]       sent_head;
  logic [4:0]       sent_head_next;
  logic [4:0]       sent_entry;
  logic             sent_wrap;
  logic [3:0][5:0]  sent_position_copy;

  assign sent_push      = emit & seq_is_store & (seq_beat == seq_last);

  always_comb begin
    sent_pop = (sent_level != 5'd0);
    for (int slice = 0; slice < 4; slice++) begin
      logic [4:0] distance;
      distance = return_count[slice] - sent_head;
      sent_pop = sent_pop & (distance != 5'd0) & ~distance[4];
    end
  end

  // The count after the oldest waiting store, read through a one-hot pointer
  always_comb begin
    sent_following_count = '0;
    for (int slot = 0; slot < 16; slot++) begin
      sent_following_count = sent_following_count | (sent_following_onehot[slot] ? sent_queue[slot] : 5'd0);
    end
  end

  always_comb begin
    sent_head_next = sent_head;
    if (sent_pop) begin
      sent_head_next = (sent_level == 5'd1) ? emit_count : sent_following_count;
    end else if (sent_level == 5'd0) begin
      sent_head_next = emit_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_count            <= '0;
      return_count          <= '0;
      sent_following_onehot <= 16'd2;
      sent_write            <= '0;
      sent_level            <= '0;
      sent_head             <= '0;
      sent_entry            <= '0;
      sent_wrap             <= 1'b0;
      sent_position_copy    <= '0;
    end else begin
      sent_head <= sent_head_next;
      if (emit) begin
        emit_count <= emit_count + 5'd1;
      end
      for (int slice = 0; slice < 4; slice++) begin
        return_count[slice] <= return_count[slice] + {4'd0, sts_iss_credit[slice]};
      end
      if (sent_push) begin
        sent_write <= sent_write + 4'd1;
      end
      if (sent_pop) begin
        sent_following_onehot <= {sent_following_onehot[14:0], sent_following_onehot[15]};
        if (sent_entry == LAST_STORE) begin
          sent_entry <= '0;
          sent_wrap  <= ~sent_wrap;
        end else begin
          sent_entry <= sent_entry + 5'd1;
        end
      end
      sent_level         <= sent_level + {4'd0, sent_push} - {4'd0, sent_pop};
      sent_position_copy <= {4{sent_wrap, sent_entry}};
    end
  end

  always_ff @(posedge clk) begin
    if (sent_push) begin
      sent_queue[sent_write] <= emit_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue from dispatch stage D
  // ---------------------------------------------------------------------------

  // The load in dispatch stage D issues when nothing in the tracker competes.
  // Its row, written in the next cycle, is then marked issued. A gather also
  // needs its index beats and every older store sent, as in the tracker.
  assign early_ready = early_valid
                     & (~early_gather | ((ld_index[early_entry] | index_arrives[early_entry])
                                         & (sent_position_copy[0] == early_tail)));
  assign early_go    = early_ready & issue_free & ~any_tcm & ~store_candidate_q & ~held_valid;

  // A load that is ready in stage D but finds the sequencer busy, a store
  // ready to drain or a candidate in the tracker waits in the held register,
  // its row marked issued. It goes once no older load is a candidate. From
  // its row it would go two cycles later at the earliest, and every load
  // behind it would miss stage D in the same way, so that a gather stream
  // that once fell behind stayed two cycles behind.
  assign held_take = early_ready & ~early_go & (~held_valid | held_go);

  always_ff @(posedge clk) begin
    if (held_take) begin
      held_entry <= early_entry;
      held_group <= early_group;
    end
  end

  // Loads older than the held one, each dropped when its entry is freed or
  // written again
  always_ff @(posedge clk) begin
    if (held_take) begin
      held_older <= ld_valid_next;
    end else begin
      held_older <= held_older & ~load_row & ~free_now;
    end
  end

  // ===========================================================================
  // Forward start
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_start         <= 1'b0;
      forward_start_control <= 1'b0;
      forward_load          <= '0;
      forward_source <= '0;
      forward_group  <= '0;
    end else begin
      forward_start         <= forward_go;
      forward_start_control <= forward_go;
      if (forward_go) begin
        forward_load   <= forward_entry;
        forward_source <= select_source;
        forward_group  <= select_group;
      end
    end
  end

  // ===========================================================================
  // Store retirement
  // ===========================================================================

  logic       retire_done_all;
  logic       retire_next;
  logic       candidate_ready;

  always_comb begin
    retire_done_all = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      retire_done_all = retire_done_all & (done_count[slice] > {5'd0, retire_q});
    end
  end

  // The candidate is the oldest store that is not retiring now. It is kept
  // in registers, also one-hot, and moves on as it retires. A load written
  // now, or counted only from the next cycle, may forward from it.
  always_comb begin
    candidate_ready = 1'b0;
    for (int store = 0; store < S; store++) begin
      candidate_ready = candidate_ready
                      | (candidate_onehot[store] & st_valid[store] & st_drained[store]
                         & (forward_count[store] == 6'd0) & ~row_forward_hits[store]);
    end
  end

  assign retire_next = candidate_ready & retire_done_all
                     & ~(forward_row_q & (forward_row_source_q == retire_candidate));

  // The retiring entry is also kept decoded, and in copies for the compares
  // of the store rows and of each half of the load rows, so that no register
  // drives every row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q             <= 1'b0;
      retire_entry_q       <= '0;
      retire_onehot_q      <= '0;
      retire_store_entry_q <= '0;
      retire_load_entry_q  <= '0;
      retire_candidate     <= '0;
      candidate_onehot     <= S'(1);
    end else begin
      retire_q        <= retire_next;
      retire_onehot_q <= retire_next ? candidate_onehot : '0;
      if (retire_next) begin
        retire_entry_q         <= retire_candidate;
        retire_store_entry_q   <= retire_candidate;
        retire_load_entry_q[0] <= retire_candidate;
        retire_load_entry_q[1] <= retire_candidate;
        retire_candidate       <= next_store(retire_candidate);
        candidate_onehot       <= {candidate_onehot[S-2:0], candidate_onehot[S-1]};
      end
    end
  end

  assign ctl_sret_valid     = retire_q;
  assign ctl_sret_entry     = retire_entry_q;
  assign store_retire_valid = retire_q;
  assign store_retire_onehot = retire_onehot_q;

  // Acknowledged stores per slice, in issue order
  logic       error_found;
  logic [4:0] error_entry;

  always_comb begin
    error_found = 1'b0;
    error_entry = '0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (sts_store_done[slice] && sts_store_err[slice]) begin
        error_found = 1'b1;
        error_entry = done_pointer[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count        <= '0;
      done_pointer      <= '0;
      store_error       <= 1'b0;
      store_error_entry <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        done_count[slice] <= done_count[slice] + {5'd0, sts_store_done[slice]} - {5'd0, retire_q};
        if (sts_store_done[slice]) begin
          done_pointer[slice] <= next_store(done_pointer[slice]);
        end
      end
      store_error <= error_found;
      if (error_found) begin
        store_error_entry <= error_entry;
      end
    end
  end

  // ===========================================================================
  // Store entries
  // ===========================================================================

  logic [S-1:0]        st_valid_next;
  logic [S-1:0]        st_data_next;
  logic [S-1:0]        st_drained_next;
  logic [S-1:0]        st_wait_next;
  logic [S-1:0][L-1:0] store_on_load_next;
  logic [S-1:0]        drain_onehot_next;
  logic [S-1:0]        store_ready_next;

  assign drain_onehot_next = store_go ? {drain_onehot[S-2:0], drain_onehot[S-1]} : drain_onehot;

  // Beats may arrive before the row write, since the entry is taken at the
  // port register, so arrival flags clear when the entry is freed
  always_comb begin
    for (int store = 0; store < S; store++) begin
      st_valid_next[store]   = (st_valid[store] & ~retire_onehot_q[store])
                             | store_row[store];
      st_data_next[store]    = (st_data[store] & ~retire_onehot_q[store])
                             | data_arrives[store];
      st_drained_next[store] = ~store_row[store]
                             & (st_drained[store] | (store_go & drain_onehot[store]));
      if (store_row[store]) begin
        st_wait_next[store]       = row_store_wait;
        store_on_load_next[store] = row_store_on_load;
      end else begin
        st_wait_next[store]       = st_wait[store]
                                  & ~(retire_q & (st_wait_entry[store] == retire_store_entry_q));
        store_on_load_next[store] = store_on_load[store] & ~release_q;
      end

      // A store written now has no data yet, so its row stays off this path
      store_ready_next[store] = ~store_row[store]
                              & st_valid[store] & ~retire_onehot_q[store]
                              & (st_data[store] | data_arrives[store])
                              & ~(st_drained[store] | (store_go & drain_onehot[store]))
                              & ~(st_wait[store] & ~(retire_q & (st_wait_entry[store] == retire_store_entry_q)))
                              & ~(|(store_on_load[store] & ~release_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid          <= '0;
      st_data           <= '0;
      st_drained        <= '0;
      st_wait           <= '0;
      store_on_load     <= '0;
      store_candidate_q <= 1'b0;
      drain_onehot      <= S'(1);
      drain_entry       <= '0;
    end else begin
      st_valid          <= st_valid_next;
      st_data           <= st_data_next;
      st_drained        <= st_drained_next;
      st_wait           <= st_wait_next;
      store_on_load     <= store_on_load_next;
      drain_onehot      <= drain_onehot_next;
      store_candidate_q <= |(drain_onehot_next & store_ready_next);
      if (store_go) begin
        drain_entry <= next_store(drain_entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int store = 0; store < S; store++) begin
      if (store_row[store]) begin
        st_group[store]      <= row_group;
        st_wait_entry[store] <= row_store_entry;
      end
    end
  end

  // A store with a forward still to be read keeps its SDB rows. The count
  // and the new load's source data are taken one cycle after the row write,
  // off the dispatch compare path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_row_q        <= 1'b0;
      forward_row_load_q   <= '0;
      forward_row_source_q <= '0;
      forward_count        <= '0;
    end else begin
      forward_row_q <= row_valid & ~row_is_store & row_forward;
      if (row_valid && !row_is_store) begin
        forward_row_load_q   <= row_entry;
        forward_row_source_q <= row_store_entry;
      end
      for (int store = 0; store < S; store++) begin
        forward_count[store] <= forward_count[store]
                              + {5'd0, forward_row_q & (forward_row_source_q == 5'(store))}
                              - {5'd0, forward_free_any & (forward_free_source == 5'(store))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_free_any    <= 1'b0;
      forward_free_source <= '0;
    end else begin
      forward_free_any    <= output_done & output_done_forward;
      forward_free_source <= output_done_source;
    end
  end

  // ===========================================================================
  // Load entries
  // ===========================================================================

  logic [L-1:0]        ld_valid_next;
  logic [L-1:0]        ld_forward_next;
  logic [L-1:0]        ld_gather_next;
  logic [L-1:0]        ld_wait_next;
  logic [L-1:0]        ld_source_data_next;
  logic [L-1:0]        ld_issued_next;
  logic [L-1:0]        ld_index_next;
  logic [L-1:0]        ld_stores_sent_next;
  logic [L-1:0]        ld_tail_reached;
  logic [L-1:0][3:0]   ld_done_next;
  logic [L-1:0]        release_next;
  logic [L-1:0]        tcm_candidate_next;
  logic [L-1:0]        forward_candidate_next;
  logic                source_data_late;

  assign source_data_late = forward_row_q & st_data[forward_row_source_q];

  always_comb begin
    for (int load = 0; load < L; load++) begin
      ld_valid_next[load]   = (ld_valid[load] & ~free_now[load]) | load_row[load];
      ld_forward_next[load] = load_row[load] ? row_forward : ld_forward[load];
      ld_gather_next[load]  = load_row[load] ? (row_kind == KIND_GATHER) : ld_gather[load];
      ld_issued_next[load]  = load_row[load] ? (early_q | held_q)
                                             : (ld_issued[load] | (tcm_select[load] & load_go)
                                                                | (forward_select[load] & forward_go));
      ld_index_next[load]   = (ld_index[load] & ~free_now[load]) | index_arrives[load];

      // The youngest older overlapping store, or the forward source
      if (load_row[load]) begin
        ld_wait_next[load]        = row_store_wait;
        ld_source_data_next[load] = 1'b0;
      end else begin
        ld_wait_next[load]        = ld_wait[load]
                                  & ~(retire_q & (ld_source[load] == retire_load_entry_q[load / (L / 2)]));
        ld_source_data_next[load] = ld_source_data[load]
                                  | (store_data_done & (store_data_entry[load / (L / 2)] == ld_source[load]))
                                  | (source_data_late & (forward_row_load_q == 5'(load)));
      end

      // Every older store has sent its requests once the sent count reaches
      // the tail. The count moves by one a cycle, so no value is skipped. For
      // a queued load the match is registered first, because the count drives
      // every load.
      if (load_row[load]) begin
        ld_stores_sent_next[load] = (sent_position_copy[load / (L / 4)] == row_tail);
      end else begin
        ld_stores_sent_next[load] = ld_stores_sent[load] | ld_tail_reached[load];
      end

      if (load_row[load]) begin
        ld_done_next[load] = '0;
      end else begin
        ld_done_next[load] = ld_done[load];
        for (int slice = 0; slice < 4; slice++) begin
          if (sts_load_done[slice] && sts_load_entry[slice] == 5'(load)) begin
            ld_done_next[load][slice] = 1'b1;
          end
        end
      end

      // Released from the dependence bits when all four slices have the
      // responses, or in the cycle after a forward issues
      release_next[load] = ld_valid[load] & ~ld_released[load] & ~release_q[load] & ~load_row[load]
                         & (ld_forward[load] ? (forward_select[load] & forward_go)
                                             : (&ld_done_next[load]));

      tcm_candidate_next[load]     = ld_valid_next[load] & ~ld_forward_next[load] & ~ld_issued_next[load]
                                   & (ld_gather_next[load] ? (ld_index_next[load] & ld_stores_sent_next[load])
                                                           : ~ld_wait_next[load]);
      forward_candidate_next[load] = ld_valid_next[load] & ld_forward_next[load] & ~ld_issued_next[load]
                                   & ld_source_data_next[load];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid            <= '0;
      ld_forward          <= '0;
      ld_gather           <= '0;
      ld_wait             <= '0;
      ld_source_data      <= '0;
      ld_issued           <= '0;
      ld_released         <= '0;
      ld_done             <= '0;
      ld_index            <= '0;
      ld_stores_sent      <= '0;
      ld_tail_reached     <= '0;
      ld_pending          <= '0;
      release_q           <= '0;
      lrb_free_q          <= '0;
      forward_free_q      <= '0;
      tcm_candidate_q        <= '0;
      forward_candidate_q    <= '0;
      tcm_candidate_copy     <= '0;
      forward_candidate_copy <= '0;
    end else begin
      ld_valid       <= ld_valid_next;
      ld_forward     <= ld_forward_next;
      ld_gather      <= ld_gather_next;
      ld_wait        <= ld_wait_next;
      ld_source_data <= ld_source_data_next;
      ld_issued      <= ld_issued_next;
      ld_index       <= ld_index_next;
      ld_stores_sent <= ld_stores_sent_next;
      for (int load = 0; load < L; load++) begin
        ld_tail_reached[load] <= ~load_row[load] & (sent_position_copy[load / (L / 4)] == ld_tail[load]);
      end
      ld_done        <= ld_done_next;
      release_q      <= release_next;
      for (int load = 0; load < L; load++) begin
        ld_released[load] <= ~load_row[load] & (ld_released[load] | release_q[load]);
        ld_pending[load]  <= ~load_row[load] & ~take_onehot[load]
                           & (ld_pending[load] | (release_next[load] & ~ld_forward[load]));
        lrb_free_q[load]     <= output_done & ~output_done_forward & (output_done_entry == 5'(load));
        forward_free_q[load] <= output_done & output_done_forward & (output_done_entry == 5'(load));

        tcm_candidate_q[load]     <= tcm_candidate_next[load];
        forward_candidate_q[load] <= forward_candidate_next[load];
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          tcm_candidate_copy[copy][load]     <= tcm_candidate_next[load];
          forward_candidate_copy[copy][load] <= forward_candidate_next[load];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int load = 0; load < L; load++) begin
      if (load_row[load]) begin
        ld_group[load]  <= row_group;
        ld_tail[load]   <= row_tail;
        ld_source[load] <= row_store_entry;
      end
    end
  end

  // ===========================================================================
  // Outputs to dispatch and status
  // ===========================================================================

  assign store_valid    = st_valid;
  assign load_live      = ld_valid & ~ld_released;
  assign load_releasing = release_q;
  assign load_free      = free_now;
  assign output_pending  = ld_pending;
  assign forward_waiting = |forward_candidate_q;

  // Oldest load pending output
  always_comb begin
    for (int load = 0; load < L; load++) begin
      output_first[load] = ld_pending[load] & ~(|(ld_pending & load_older[load]));
    end
  end

  assign idle = ~(|st_valid) & ~(|ld_valid) & ~seq_valid & ~retire_q & ~forward_start
              & (credit == {4{4'(ISSUE_CREDITS)}});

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
      assert (!(store_go && !st_valid[drain_entry]))
        else $error("drain of an empty store entry");
      assert (!(row_valid && row_is_store && st_valid[row_entry]
                && !(retire_q && retire_entry_q == row_entry)))
        else $error("store row written over a live entry");
      assert (!(row_valid && !row_is_store && ld_valid[row_entry] && !free_now[row_entry]))
        else $error("load row written over a live entry");
      assert (!early_q || (row_valid && !row_is_store && row_entry == seq_entry && !seq_is_store))
        else $error("load issued from stage D has no row written after it");
      assert (!held_q || (row_valid && !row_is_store && row_entry == held_entry))
        else $error("held load has no row written after it");
      assert (!(held_valid && tcm_candidate_q[held_entry]))
        else $error("held load is also a candidate in the tracker");
      assert (!(retire_q && forward_count[retire_entry_q] != 6'd0))
        else $error("store retired with a forward still to be read");
      assert (sent_level <= 5'd9)
        else $error("more stores waiting to be sent than commands in a queue");
      assert ((ld_pending == '0) || $onehot(output_first))
        else $error("output pick is not exactly one pending load");
      for (int slice = 0; slice < 4; slice++) begin
        assert (credit[slice] <= 4'(ISSUE_CREDITS))
          else $error("issue credit above its start value");
      end
    end
  end

endmodule
