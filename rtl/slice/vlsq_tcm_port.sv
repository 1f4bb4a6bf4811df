// =============================================================================
// vlsq_tcm_port.sv : TCM requests, credits, responses and completion
// =============================================================================

module vlsq_tcm_port
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES,
  parameter int L = LOAD_ENTRIES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Checked pass
  input  logic             b_valid,
  input  logic             b_hold,
  input  logic [7:0][39:0] b_lo,
  input  logic [15:0]      b_enable0,
  input  logic [15:0]      b_enable1,
  input  logic             b_merged,
  input  logic             b_unit,
  input  logic             b_store,
  input  logic [1:0]       b_width,
  input  logic [4:0]       b_entry,
  input  logic [1:0]       b_beat0,
  input  logic [1:0]       b_beat1,
  input  logic             b_last,
  input  logic             b_part,
  input  logic             b_byte_lanes,
  input  logic [15:0]      next_enable0,
  input  logic [15:0]      next_enable1,
  output logic             stall,

  // Store data buffer drain read
  output logic             drain_read,
  output logic [6:0]       drain_row,
  input  logic             drain_grant,
  input  logic [127:0]     sdb_read_data,

  // Load return buffer write
  output logic             lrb_write,
  output logic [6:0]       lrb_write_row,
  output logic [127:0]     lrb_write_data,
  output logic             lrb_write_low,
  output logic             lrb_write_high,
  output logic             lrb_write_err,

  // TCM pins
  output logic             tcm_req_valid,
  output logic             tcm_req_write,
  output logic [8:0]       tcm_req_tag,
  output logic [319:0]     tcm_req_addr,
  output logic [15:0]      tcm_req_be,
  output logic [127:0]     tcm_req_data,
  input  logic             tcm_req_credit,
  input  logic             tcm_rsp_valid,
  input  logic [8:0]       tcm_rsp_tag,
  input  logic             tcm_rsp_err,
  input  logic [127:0]     tcm_rsp_data,
  output logic             tcm_rsp_credit,

  // Completion status
  output logic             sts_store_done,
  output logic             sts_store_err,
  output logic             sts_load_done,
  output logic [4:0]       sts_load_entry,

  output logic             idle
);

  // ===========================================================================
  // B: one request a cycle, two for a 32-bit pair
  // ===========================================================================

  logic        half_q;
  logic        need_first_q;
  logic        need_second_q;
  logic        has_credit_q;
  logic        second_half;
  logic [15:0] current_enable;
  logic [1:0]  current_beat;
  logic        need_request;
  logic        final_half;
  logic [4:0]  credits;
  logic        go;
  logic        send;
  logic        pass_done;

  assign second_half    = b_merged & half_q;
  assign current_enable = second_half ? b_enable1 : b_enable0;
  assign current_beat   = second_half ? b_beat1 : b_beat0;
  assign need_request   = second_half ? need_second_q : need_first_q;
  assign final_half     = ~b_merged | half_q;

  // The credit is taken here, three cycles ahead of the pins for a store
  // and two or three for a load, so that the drain read and the stages after
  // it never stall
  assign go        = b_valid & ~b_hold & (~need_request | (has_credit_q & (~b_store | drain_grant)));
  assign send      = go & need_request;
  assign pass_done = go & final_half;
  assign stall     = b_valid & ~pass_done;

  assign drain_read = send & b_store;
  assign drain_row  = {b_entry, current_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
    end else if (go) begin
      half_q <= ~final_half;
    end
  end

  // Lane activity of each half, decoded as the pass enters B
  always_ff @(posedge clk) begin
    if (!stall) begin
      need_first_q  <= |next_enable0;
      need_second_q <= |next_enable1;
    end
  end

  // Lane start addresses: a 32-bit element takes two lanes, the odd one 2 bytes up
  logic [7:0][39:0] lane_base;
  logic             wide_elements;

  assign wide_elements = ~b_unit & (b_width == WIDTH_32);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (wide_elements) begin
        lane_base[lane] = b_lo[(second_half ? 4 : 0) + lane/2];
      end else begin
        lane_base[lane] = b_lo[lane];
      end
    end
  end

  // ===========================================================================
  // T1, T2: drain read in flight, then lane placement
  // ===========================================================================

  logic             t1_valid;
  logic             t1_write;
  logic [8:0]       t1_tag;
  logic [15:0]      t1_enable;
  logic [7:0][39:0] t1_lane_base;
  logic             t1_wide;
  logic             t1_byte_lanes;
  logic             t2_valid;
  logic             t2_write;
  logic [8:0]       t2_tag;
  logic [15:0]      t2_enable;
  logic [7:0][39:0] t2_addr;
  logic [7:0]       t2_carry;
  logic             t2_byte_lanes;

  // A load reads no SDB row, so its request goes from B straight to T2
  // whenever T1 is empty. Requests still reach the pins in order.
  logic skip_t1;

  assign skip_t1 = send & ~b_store & ~t1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      t1_valid <= send & ~skip_t1;
      t2_valid <= t1_valid | skip_t1;
    end
  end

  // The odd lane of a 32-bit element addresses its upper half, 2 bytes up.
  // The lower 20 bits are stepped here and the carry is added to the upper
  // 20 bits on the way into the pins register.
  function automatic logic [327:0] place_lanes(input logic [7:0][39:0] base, input logic wide);
    logic [7:0][39:0] addr;
    logic [7:0]       carry;
    for (int lane = 0; lane < 8; lane++) begin
      addr[lane]  = base[lane];
      carry[lane] = 1'b0;
      if (wide && lane[0]) begin
        {carry[lane], addr[lane][19:1]} = {1'b0, base[lane][19:1]} + 20'd1;
      end
    end
    return {carry, addr};
  endfunction

  logic [7:0][39:0] t1_addr;
  logic [7:0]       t1_carry;
  logic [7:0][39:0] b_addr;
  logic [7:0]       b_carry;

  assign {t1_carry, t1_addr} = place_lanes(t1_lane_base, t1_wide);
  assign {b_carry, b_addr}   = place_lanes(lane_base, wide_elements);

  always_ff @(posedge clk) begin
    t1_write      <= b_store;
    t1_tag        <= {b_store, b_entry, current_beat, b_part};
    t1_enable     <= current_enable;
    t1_lane_base  <= lane_base;
    t1_wide       <= wide_elements;
    t1_byte_lanes <= b_byte_lanes;
    if (t1_valid) begin
      t2_write      <= t1_write;
      t2_tag        <= t1_tag;
      t2_enable     <= t1_enable;
      t2_addr       <= t1_addr;
      t2_carry      <= t1_carry;
      t2_byte_lanes <= t1_byte_lanes;
    end else begin
      t2_write      <= b_store;
      t2_tag        <= {b_store, b_entry, current_beat, b_part};
      t2_enable     <= current_enable;
      t2_addr       <= b_addr;
      t2_carry      <= b_carry;
      t2_byte_lanes <= b_byte_lanes;
    end
  end

  logic [319:0] pin_addr;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pin_addr[40*lane +: 40] = {t2_addr[lane][39:20] + 20'(t2_carry[lane]), t2_addr[lane][19:0]};
    end
  end

  // Write data from the drain read, captured in this cycle
  logic [127:0] t2_data;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (t2_byte_lanes) begin
        t2_data[16*lane +: 16] = {8'h00, sdb_read_data[8*(t2_tag[0] ? lane + 8 : lane) +: 8]};
      end else begin
        t2_data[16*lane +: 16] = sdb_read_data[16*lane +: 16];
      end
    end
  end

  // ===========================================================================
  // Request register at the pins
  // ===========================================================================

  // The request is registered inverted. The kit's flops have an inverted
  // output only, which then drives the pin with no gate after the flop.
  logic         pin_valid_n;
  logic         pin_write_n;
  logic [8:0]   pin_tag_n;
  logic [15:0]  pin_be_n;
  logic [319:0] pin_addr_n;
  logic [127:0] pin_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_n <= 1'b1;
      pin_write_n <= 1'b1;
      pin_tag_n   <= '1;
      pin_be_n    <= '1;
    end else begin
      pin_valid_n <= ~t2_valid;
      pin_write_n <= ~(t2_valid & t2_write);
      pin_tag_n   <= t2_valid ? ~t2_tag : '1;
      pin_be_n    <= t2_valid ? ~t2_enable : '1;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr_n <= ~pin_addr;
    pin_data_n <= ~t2_data;
  end

  assign tcm_req_valid = ~pin_valid_n;
  assign tcm_req_write = ~pin_write_n;
  assign tcm_req_tag   = ~pin_tag_n;
  assign tcm_req_be    = ~pin_be_n;
  assign tcm_req_addr  = ~pin_addr_n;
  assign tcm_req_data  = ~pin_data_n;

  // Request credits
  logic credit_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q  <= 1'b0;
      credits      <= '0;
      has_credit_q <= 1'b0;
    end else begin
      credit_in_q  <= tcm_req_credit;
      credits      <= credits + 5'(credit_in_q) - 5'(send);
      has_credit_q <= (credits + 5'(credit_in_q) - 5'(send)) != '0;
    end
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  logic         rsp_valid_q;
  logic [8:0]   rsp_tag_q;
  logic         rsp_err_q;
  logic [127:0] rsp_data_q;
  logic         rsp_write;
  logic [4:0]   rsp_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= tcm_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q  <= tcm_rsp_tag;
    rsp_err_q  <= tcm_rsp_err;
    rsp_data_q <= tcm_rsp_data;
  end

  assign rsp_write = rsp_tag_q[8];
  assign rsp_entry = rsp_tag_q[7:3];

  // Load data into its row; an 8-bit part fills one macro's half of the row
  logic [L-1:0] byte_lanes_q;
  logic [63:0]  packed_bytes;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      packed_bytes[8*lane +: 8] = rsp_data_q[16*lane +: 8];
    end
  end

  assign lrb_write      = rsp_valid_q & ~rsp_write;
  assign lrb_write_row  = rsp_tag_q[7:1];
  assign lrb_write_data = byte_lanes_q[rsp_entry] ? {packed_bytes, packed_bytes} : rsp_data_q;
  assign lrb_write_low  = ~byte_lanes_q[rsp_entry] | ~rsp_tag_q[0];
  assign lrb_write_high = ~byte_lanes_q[rsp_entry] | rsp_tag_q[0];
  assign lrb_write_err  = rsp_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_lanes_q <= '0;
    end else if (send && !b_store) begin
      byte_lanes_q[b_entry] <= b_byte_lanes;
    end
  end

  // Response credits: four after reset, then one for each response taken
  logic [3:0] credits_owed;
  logic       credit_pulse;

  assign credit_pulse = (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed   <= 4'(RSP_CREDITS);
      tcm_rsp_credit <= 1'b0;
    end else begin
      credits_owed   <= credits_owed + 4'(rsp_valid_q) - 4'(credit_pulse);
      tcm_rsp_credit <= credit_pulse;
    end
  end

  // ===========================================================================
  // Load completion, any order
  // ===========================================================================

  logic [L-1:0][3:0] load_count;
  logic [L-1:0]      load_last;
  logic [L-1:0]      load_finished;
  logic              finish_response;
  logic              finish_pass;

  // At most one load finishes on a response, after its last pass, and at
  // most one at a last pass that sends nothing. Both are decoded from the
  // response register and the pass's entry, ahead of the late pass_done.
  logic rsp_load;
  logic rsp_ends_load;
  logic pass_count_clear;

  assign rsp_load         = rsp_valid_q & ~rsp_write;
  assign rsp_ends_load    = rsp_load & (load_count[rsp_entry] == 4'd1);
  assign pass_count_clear = (load_count[b_entry] == '0) | (rsp_ends_load & (rsp_entry == b_entry));
  assign finish_response  = rsp_ends_load & load_last[rsp_entry];
  assign finish_pass      = pass_done & b_last & ~b_store & ~send & pass_count_clear;

  // Loads are reported in the order of their last passes, each in the
  // cycle in which it has finished and every older load has gone. A load
  // then waits at most for the slowest response of the loads before it.
  // Any pick that puts finished loads first lets a run of responses hold a
  // load that finished at its pass beyond the slices that serve it.
  logic [L-1:0][4:0] wait_entry;
  logic [4:0]        wait_head;
  logic [4:0]        wait_tail;
  logic [5:0]        wait_count;
  logic [4:0]        head_entry;
  logic              wait_any;
  logic              head_done;
  logic              wait_push;
  logic              wait_pop;
  logic              report_valid;
  logic [4:0]        report_entry;

  // The head finished earlier, which cleared its last-pass flag, or its
  // final response is in the response register now
  assign wait_any     = (wait_count != '0);
  assign head_done    = ~load_last[head_entry] | (rsp_ends_load & (rsp_entry == head_entry));
  assign wait_pop     = wait_any & head_done;
  assign wait_push    = pass_done & b_last & ~b_store & (wait_any | ~finish_pass);
  assign report_valid = wait_pop | (finish_pass & ~wait_any);
  assign report_entry = wait_any ? head_entry : b_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_head  <= '0;
      wait_tail  <= '0;
      wait_count <= '0;
    end else begin
      wait_head  <= wait_head + 5'(wait_pop);
      wait_tail  <= wait_tail + 5'(wait_push);
      wait_count <= wait_count + 6'(wait_push) - 6'(wait_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_entry[wait_tail] <= b_entry;
    end
  end

  // Head entry in a register of its own, so that its flag is read through
  // one multiplexer. A pass that finds the queue empty, or about to be,
  // becomes the head.
  always_ff @(posedge clk) begin
    if (!wait_any || (wait_pop && wait_count == 6'd1)) begin
      head_entry <= b_entry;
    end else if (wait_pop) begin
      head_entry <= wait_entry[wait_head + 5'd1];
    end
  end

  logic [L-1:0][3:0] load_count_next;
  logic [L-1:0]      load_last_next;

  // The counts one up and one down are formed ahead, so that the late send
  // only picks one
  function automatic logic [3:0] step_count(input logic [3:0] count, input logic up, input logic down);
    logic [3:0] count_up;
    logic [3:0] count_down;
    count_up   = count + 4'd1;
    count_down = count - 4'd1;
    unique case ({up, down})
      2'b10:   return count_up;
      2'b01:   return count_down;
      default: return count;
    endcase
  endfunction

  always_comb begin
    for (int entry = 0; entry < L; entry++) begin
      load_count_next[entry] = step_count(load_count[entry],
                                          send && !b_store && b_entry == 5'(entry),
                                          rsp_valid_q && !rsp_write && rsp_entry == 5'(entry));
      load_last_next[entry]  = load_last[entry] | (pass_done && b_last && !b_store && b_entry == 5'(entry));
      load_finished[entry]   = load_last_next[entry] & (load_count_next[entry] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
      load_last  <= '0;
    end else begin
      load_count <= load_count_next;
      load_last  <= load_last_next & ~load_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_load_done  <= 1'b0;
      sts_load_entry <= '0;
    end else begin
      sts_load_done <= report_valid;
      if (report_valid) begin
        sts_load_entry <= report_entry;
      end
    end
  end

  // ===========================================================================
  // Store completion, in issue order
  // ===========================================================================

  // The entry to report next is kept one-hot
  logic [S-1:0][3:0] store_count;
  logic [S-1:0]      store_last;
  logic [S-1:0]      store_err;
  logic [S-1:0]      store_settled;
  logic [S-1:0]      report_slot;
  logic              store_report;

  for (genvar entry = 0; entry < S; entry++) begin : g_settled
    assign store_settled[entry] = store_last[entry] & (store_count[entry] == '0);
  end

  assign store_report = |(report_slot & store_settled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count    <= '0;
      store_last     <= '0;
      store_err      <= '0;
      report_slot    <= S'(1);
      sts_store_done <= 1'b0;
      sts_store_err  <= 1'b0;
    end else begin
      for (int entry = 0; entry < S; entry++) begin
        logic acknowledged;
        acknowledged = rsp_valid_q && rsp_write && rsp_entry == 5'(entry);
        store_count[entry] <= step_count(store_count[entry], send && b_store && b_entry == 5'(entry), acknowledged);
        if (store_report && report_slot[entry]) begin
          store_last[entry] <= 1'b0;
          store_err[entry]  <= 1'b0;
        end else begin
          if (pass_done && b_last && b_store && b_entry == 5'(entry)) begin
            store_last[entry] <= 1'b1;
          end
          if (acknowledged && rsp_err_q) begin
            store_err[entry] <= 1'b1;
          end
        end
      end
      sts_store_done <= store_report;
      sts_store_err  <= |(report_slot & store_settled & store_err);
      if (store_report) begin
        report_slot <= {report_slot[S-2:0], report_slot[S-1]};
      end
    end
  end

  // ===========================================================================
  // Idle and checks
  // ===========================================================================

  assign idle = ~b_valid & ~t1_valid & ~t2_valid & ~tcm_req_valid & ~rsp_valid_q
              & ~credit_pulse & (load_count == '0) & (load_last == '0) & ~wait_any
              & (store_count == '0) & (store_last == '0);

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
      credit_range: assert (!(credit_in_q && credits == 5'd31));
      credit_held: assert (!send || credits != '0);
      credit_flag: assert (has_credit_q == (credits != '0));
      need_flags: assert (!b_valid || (need_first_q == |b_enable0 && need_second_q == |b_enable1));
      load_response_expected: assert (!(rsp_valid_q && !rsp_write) || load_count[rsp_entry] != '0);
      store_response_expected: assert (!(rsp_valid_q && rsp_write) || store_count[rsp_entry] != '0);
      finish_entries: assert (load_finished == ((finish_response ? (L'(1) << rsp_entry) : L'(0))
                                              | (finish_pass ? (L'(1) << b_entry) : L'(0))));
      wait_room: assert (!(wait_push && !wait_pop && wait_count == 6'(L)));
    end
  end

  if (S < 32) begin : g_range_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_cycles == 2'd3) begin
        store_entry_range: assert (!(b_valid && b_store) || b_entry <= 5'(S - 1));
      end
    end
  end

endmodule
