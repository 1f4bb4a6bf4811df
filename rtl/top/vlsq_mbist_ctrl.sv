// =============================================================================
// vlsq_mbist_ctrl.sv : March C- controller for all 22 macros
// =============================================================================

module vlsq_mbist_ctrl
  import vlsq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Start from the ring node
  input  logic                start,

  // Quiet conditions
  input  logic                beats_done,
  input  logic                core_idle,
  input  logic                ring_running,

  // Sticky fail flags
  input  logic [1:0]          top_fail,
  input  logic [3:0][4:0]     slice_fail,

  // Port holds
  output logic                hold_dispatch,
  output logic                hold_beats,

  // BIST bus to every collar
  output logic                ctl_bist_en,
  output logic                ctl_bist_clear,
  output logic                ctl_bist_write,
  output logic                ctl_bist_read,
  output logic [7:0]          ctl_bist_addr,
  output logic [1:0]          ctl_bist_pattern,

  // Result to the ring domain, held until acknowledged
  output logic                busy,
  output logic                result_request,
  output logic                result_aborted,
  output logic [MACROS-1:0]   result_fail,
  input  logic                result_acknowledge
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_BEATS,
    STATE_QUIESCE,
    STATE_SELECT,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_RELEASE,
    STATE_REPORT_WAIT,
    STATE_REPORT_HOLD,
    STATE_REPORT_END
  } state_t;

  // Settling waits, in cycles
  localparam logic [3:0] IDLE_CYCLES    = 4'd4;
  localparam logic [3:0] SELECT_CYCLES  = 4'd8;
  localparam logic [3:0] DRAIN_CYCLES   = 4'd12;
  localparam logic [3:0] RELEASE_CYCLES = 4'd8;

  state_t     state;
  logic [3:0] wait_count;
  logic       start_pending;

  // ===========================================================================
  // March C- sequence
  // ===========================================================================

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic [7:0] row;
  logic       phase;
  logic       background;

  logic       single_op;
  logic       descending;
  logic       op_read;
  logic       op_value;
  logic       row_last;
  logic       element_last;
  logic       march_last;

  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign op_read      = (element != 3'd0) & ~phase;
  assign row_last     = descending ? (row == 8'd0) : (row == 8'd255);
  assign element_last = row_last & (single_op | phase);
  assign march_last   = element_last & (element == 3'd5) & background;

  // Value read or written: reads of elements 2 and 4 expect 1, writes of 1 and 3 put 1
  always_comb begin
    case (element)
      3'd1, 3'd3: op_value = phase;
      3'd2, 3'd4: op_value = ~phase;
      default:    op_value = 1'b0;
    endcase
  end

  // ===========================================================================
  // State machine
  // ===========================================================================

  logic march_step;

  assign march_step = (state == STATE_MARCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      wait_count    <= '0;
      start_pending <= 1'b0;
      element       <= '0;
      row           <= '0;
      phase         <= 1'b0;
      background    <= 1'b0;
    end else begin
      if (start && state >= STATE_REPORT_WAIT) begin
        start_pending <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_BEATS;
          end
        end

        STATE_BEATS: begin
          if (beats_done) begin
            state      <= STATE_QUIESCE;
            wait_count <= '0;
          end
        end

        STATE_QUIESCE: begin
          if (!core_idle) begin
            wait_count <= '0;
          end else if (wait_count == IDLE_CYCLES) begin
            state      <= STATE_SELECT;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        STATE_SELECT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == SELECT_CYCLES) begin
            state      <= STATE_MARCH;
            element    <= '0;
            row        <= '0;
            phase      <= 1'b0;
            background <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (march_last) begin
            state      <= STATE_DRAIN;
            wait_count <= '0;
          end else if (element_last) begin
            element    <= (element == 3'd5) ? 3'd0 : element + 3'd1;
            background <= background | (element == 3'd5);
            row        <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            phase      <= 1'b0;
          end else if (single_op || phase) begin
            row   <= descending ? row - 8'd1 : row + 8'd1;
            phase <= 1'b0;
          end else begin
            phase <= 1'b1;
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES) begin
            state      <= STATE_RELEASE;
            wait_count <= '0;
          end
        end

        STATE_RELEASE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == RELEASE_CYCLES) begin
            state <= STATE_REPORT_WAIT;
          end
        end

        // The ring side may still be acknowledging an earlier report
        STATE_REPORT_WAIT: begin
          if (!result_acknowledge && !result_request) begin
            state <= STATE_REPORT_HOLD;
          end
        end

        STATE_REPORT_HOLD: begin
          if (result_acknowledge) begin
            state <= STATE_REPORT_END;
          end
        end

        STATE_REPORT_END: begin
          if (!result_acknowledge) begin
            state         <= (start_pending || start) ? STATE_BEATS : STATE_IDLE;
            start_pending <= 1'b0;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ===========================================================================
  // Report to the ring domain
  // ===========================================================================

  // The request, its data and an abort owed to the ring side are kept
  // through a core reset, so that the ring side never loads flags that the
  // reset clears in the same handshake, and a test that the reset cuts is
  // reported as aborted even while the core stays in reset. A ring reset
  // clears them with the ring registers. A start that the reset meets in the
  // same cycle counts as a test begun, because the ring side has taken it.
  logic test_owed;
  logic abort_owed;
  logic raise;

  assign test_owed = start | start_pending | ((state >= STATE_BEATS) & (state <= STATE_REPORT_WAIT));
  assign raise     = ~result_request & ~result_acknowledge & (abort_owed | (state == STATE_REPORT_HOLD));

  always_ff @(posedge clk) begin
    if (!ring_running) begin
      abort_owed     <= 1'b0;
      result_request <= 1'b0;
      result_aborted <= 1'b0;
    end else begin
      if (!rst_n && test_owed) begin
        abort_owed <= 1'b1;
      end else if (raise) begin
        abort_owed <= 1'b0;
      end

      if (result_request) begin
        result_request <= ~result_acknowledge;
      end else if (raise) begin
        result_request <= 1'b1;
        result_aborted <= abort_owed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == STATE_DRAIN && wait_count == DRAIN_CYCLES) begin
      result_fail <= {slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0], top_fail};
    end else if (raise && abort_owed) begin
      result_fail <= '0;
    end
  end

  // busy crosses to the ring clock, so it leaves a register and not the
  // state decode, whose bits may glitch on a transition. It falls in the
  // cycle the report is raised and not later, so that the ring side never
  // refuses a start once BIST_BUSY has cleared.
  always_ff @(posedge clk) begin
    busy <= ~raise & (rst_n & (state >= STATE_BEATS) & (state <= STATE_REPORT_WAIT)
                      | rst_n & (state == STATE_REPORT_HOLD) & ~result_request
                      | ring_running & (abort_owed | ~rst_n & test_owed));
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  logic selected;
  logic reporting;

  assign selected = (state == STATE_SELECT) | (state == STATE_MARCH) | (state == STATE_DRAIN);

  // The ports stay closed until the ring side has taken the result and
  // cleared BIST_BUSY, but not through a ring reset, which stops no traffic
  assign reporting = ((state == STATE_REPORT_WAIT) | (state == STATE_REPORT_HOLD)) & ring_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bist_en      <= 1'b0;
      ctl_bist_clear   <= 1'b0;
      ctl_bist_write   <= 1'b0;
      ctl_bist_read    <= 1'b0;
      ctl_bist_addr    <= '0;
      ctl_bist_pattern <= '0;
      hold_dispatch    <= 1'b0;
      hold_beats       <= 1'b0;
    end else begin
      ctl_bist_en      <= selected;
      ctl_bist_clear   <= (state == STATE_SELECT) & (wait_count == 4'd0);
      ctl_bist_write   <= march_step & ~op_read;
      ctl_bist_read    <= march_step & op_read;
      ctl_bist_addr    <= row;
      ctl_bist_pattern <= {background, op_value};
      hold_dispatch    <= (state >= STATE_BEATS) & (state <= STATE_RELEASE) | reporting
                        | (state == STATE_IDLE) & start;
      hold_beats       <= (state >= STATE_QUIESCE) & (state <= STATE_RELEASE) | reporting;
    end
  end

endmodule
