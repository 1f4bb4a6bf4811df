// =============================================================================
// vlsq_ring_node.sv : register ring node and crossing to clk
// =============================================================================

module vlsq_ring_node
  import vlsq_pkg::*;
(
  // Core domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_rst_n,
  input  logic              test_mode,

  // Ring pins
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  // BIST, core side
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_result_request,
  input  logic              bist_result_aborted,
  input  logic [MACROS-1:0] bist_result_fail,
  output logic              bist_result_acknowledge,
  output logic              ring_running,

  // Status events, core side
  input  logic              store_error,
  input  logic [4:0]        store_error_entry,
  input  logic              bad_desc
);

  // ===========================================================================
  // Ring clock and resets
  // ===========================================================================

  // In test mode the ring flops run on clk
  logic rclk;

  vlsq_clock_mux u_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (rclk)
  );

  // Each reset passes a synchronizer and two plain flops in its domain
  logic ring_reset_sync_n;
  logic ring_reset_pipe_n;
  logic ring_local_n;
  logic core_in_ring_sync_n;
  logic core_in_ring_pipe_n;
  logic core_in_ring_n;
  logic ring_in_core_sync_n;
  logic ring_in_core_pipe_n;
  logic ring_in_core_n;

  vlsq_reset_sync u_ring_reset_sync (
    .clk       (rclk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_sync_n)
  );

  vlsq_reset_sync u_core_in_ring_sync (
    .clk       (rclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_in_ring_sync_n)
  );

  vlsq_reset_sync u_ring_in_core_sync (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_in_core_sync_n)
  );

  always_ff @(posedge rclk) begin
    ring_reset_pipe_n   <= ring_reset_sync_n;
    ring_local_n        <= ring_reset_pipe_n;
    core_in_ring_pipe_n <= core_in_ring_sync_n;
    core_in_ring_n      <= core_in_ring_pipe_n;
  end

  always_ff @(posedge clk) begin
    ring_in_core_pipe_n <= ring_in_core_sync_n;
    ring_in_core_n      <= ring_in_core_pipe_n;
  end

  assign ring_running = ring_in_core_n;

  // ===========================================================================
  // Frame handling
  // ===========================================================================

  logic [1:0] position;
  logic       serve;
  logic       write;
  logic [7:0] address;
  logic [7:0] read_value;
  logic [7:0] header_out;
  logic       served_write;

  // Header: done bit set when served, hop count decremented otherwise
  always_comb begin
    header_out = ring_in_data;
    if (!ring_in_data[3]) begin
      if (ring_in_data[6:4] == 3'd0) begin
        header_out[3] = 1'b1;
      end else begin
        header_out[6:4] = ring_in_data[6:4] - 3'd1;
      end
    end
  end

  assign served_write = ring_in_valid & (position == 2'd2) & serve & write;

  always_ff @(posedge rclk) begin
    if (!ring_local_n) begin
      position       <= '0;
      serve          <= 1'b0;
      write          <= 1'b0;
      address        <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        position      <= 2'd0;
        ring_out_data <= '0;
      end else begin
        case (position)
          2'd0: begin
            ring_out_data <= header_out;
            serve         <= ~ring_in_data[3] & (ring_in_data[6:4] == 3'd0);
            write         <= ring_in_data[7];
            position      <= 2'd1;
          end
          2'd1: begin
            ring_out_data <= ring_in_data;
            address       <= ring_in_data;
            position      <= 2'd2;
          end
          default: begin
            ring_out_data <= (serve && !write) ? read_value : ring_in_data;
            position      <= 2'd0;
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic              status_busy;
  logic              status_done;
  logic              status_refused;
  logic              status_lost;
  logic              status_store_error;
  logic              status_bad_desc;
  logic [4:0]        error_entry;
  logic [MACROS-1:0] fail;

  always_comb begin
    case (address)
      REG_ID:           read_value = RING_ID_VALUE;
      REG_STATUS:       read_value = {2'b00, status_bad_desc, status_store_error, status_lost,
                                      status_refused, status_done, status_busy};
      REG_ST_ERR_ENTRY: read_value = {3'b000, error_entry};
      REG_BIST_FAIL0:   read_value = fail[7:0];
      REG_BIST_FAIL1:   read_value = fail[15:8];
      REG_BIST_FAIL2:   read_value = {2'b00, fail[21:16]};
      default:          read_value = 8'h00;
    endcase
  end

  // ---------------------------------------------------------------------------
  // CONTROL crossing, ring side
  // ---------------------------------------------------------------------------

  // Each write toggles the request, and the transfer is done when the
  // acknowledge toggle has come back. Two edges per transfer fit the
  // three ring cycles between frames, which a four-phase handshake does not.
  logic       control_toggle;
  logic       control_start;
  logic       control_acknowledge_sync;
  logic       control_acknowledge_seen;
  logic       control_pending;
  logic       control_write;
  logic       control_taken;
  logic       control_lost;
  logic       control_executed;
  logic       start_write;
  logic       start_refused;
  logic       clear_write;
  logic       core_busy_sync;

  assign control_pending = control_toggle ^ control_acknowledge_sync;
  assign control_write   = served_write & (address == REG_CONTROL);
  assign clear_write     = served_write & (address == REG_CLEAR);
  assign start_write     = control_write & ~control_pending & ring_in_data[0];
  assign start_refused   = status_busy | core_busy_sync | ~core_in_ring_n;
  assign control_taken   = control_write & ~control_pending & core_in_ring_n
                         & ~(ring_in_data[0] & start_refused);

  // The core acknowledges every transfer, also in reset, and says with the
  // acknowledge whether it acted on it. A transfer that the core reset met
  // is lost on both sides or on neither.
  assign control_lost = (control_acknowledge_sync ^ control_acknowledge_seen) & ~control_executed;

  always_ff @(posedge rclk) begin
    if (!ring_local_n) begin
      control_toggle           <= 1'b0;
      control_start            <= 1'b0;
      control_acknowledge_seen <= 1'b0;
    end else begin
      control_acknowledge_seen <= control_acknowledge_sync;
      if (control_taken) begin
        control_toggle <= ~control_toggle;
        control_start  <= ring_in_data[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status and results
  // ---------------------------------------------------------------------------

  logic              result_request_sync;
  logic              result_acknowledge;
  logic              result_arrives;
  logic              error_arrives;
  logic [4:0]        error_arrives_entry;
  logic              bad_arrives;

  assign result_arrives = result_request_sync & ~result_acknowledge;

  always_ff @(posedge rclk) begin
    if (!ring_local_n) begin
      status_busy        <= 1'b0;
      status_done        <= 1'b0;
      status_refused     <= 1'b0;
      status_lost        <= 1'b0;
      status_store_error <= 1'b0;
      status_bad_desc    <= 1'b0;
      error_entry        <= '0;
      fail               <= '0;
      result_acknowledge <= 1'b0;
    end else begin
      result_acknowledge <= result_request_sync;

      // Each event takes effect whatever else happens in its cycle, the
      // start write last. A refused start does not end the running test,
      // whose result still loads the fail bits.
      if (result_arrives) begin
        status_busy <= 1'b0;
        status_done <= 1'b1;
        fail        <= bist_result_fail;
        if (bist_result_aborted) begin
          status_refused <= 1'b1;
        end
      end

      if (control_lost && control_start) begin
        status_busy    <= 1'b0;
        status_done    <= 1'b1;
        status_refused <= 1'b1;
      end

      if (start_write) begin
        status_done    <= 1'b1;
        status_refused <= 1'b1;
        if (!result_arrives) begin
          fail <= '0;
        end
        if (!start_refused) begin
          status_busy    <= 1'b1;
          status_done    <= 1'b0;
          status_refused <= 1'b0;
          fail           <= '0;
        end
      end

      // Lost writes, also those that arrive while the core is in reset
      if ((control_write && (control_pending || (!core_in_ring_n && !ring_in_data[0]))) || control_lost) begin
        status_lost <= 1'b1;
      end else if (clear_write && ring_in_data[3]) begin
        status_lost <= 1'b0;
      end

      // Store errors keep the entry of the first since the last clear
      if (error_arrives) begin
        status_store_error <= 1'b1;
        if (!status_store_error || (clear_write && ring_in_data[4])) begin
          error_entry <= error_arrives_entry;
        end
      end else if (clear_write && ring_in_data[4]) begin
        status_store_error <= 1'b0;
      end

      if (bad_arrives) begin
        status_bad_desc <= 1'b1;
      end else if (clear_write && ring_in_data[5]) begin
        status_bad_desc <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic control_toggle_sync;
  logic control_acknowledge;

  // The acknowledge follows the request through a core reset, so no old
  // request is taken as new once the core leaves reset, and carries whether
  // the core was out of reset to act on it. A ring reset clears both halves.
  vlsq_sync u_control_toggle_sync (
    .clk      (clk),
    .rst_n    (ring_in_core_n),
    .async_in (control_toggle),
    .sync_out (control_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!ring_in_core_n) begin
      control_acknowledge <= 1'b0;
      control_executed    <= 1'b0;
    end else begin
      control_acknowledge <= control_toggle_sync;
      if (control_toggle_sync ^ control_acknowledge) begin
        control_executed <= core_rst_n;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= ring_in_core_n & (control_toggle_sync ^ control_acknowledge) & control_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronizers between the halves
  // ---------------------------------------------------------------------------

  vlsq_sync u_control_acknowledge_sync (
    .clk      (rclk),
    .rst_n    (ring_local_n),
    .async_in (control_acknowledge),
    .sync_out (control_acknowledge_sync)
  );

  vlsq_sync u_busy_sync (
    .clk      (rclk),
    .rst_n    (ring_local_n),
    .async_in (bist_busy),
    .sync_out (core_busy_sync)
  );

  vlsq_sync u_result_request_sync (
    .clk      (rclk),
    .rst_n    (ring_local_n),
    .async_in (bist_result_request),
    .sync_out (result_request_sync)
  );

  // Not cleared by the core reset, which keeps its report up until acknowledged
  vlsq_sync u_result_acknowledge_sync (
    .clk      (clk),
    .rst_n    (ring_in_core_n),
    .async_in (result_acknowledge),
    .sync_out (bist_result_acknowledge)
  );

  vlsq_ring_event #(
    .WIDTH (5)
  ) u_store_error (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .event_valid  (store_error),
    .event_data   (store_error_entry),
    .ring_clk     (rclk),
    .ring_rst_n   (ring_local_n),
    .arrived      (error_arrives),
    .arrived_data (error_arrives_entry)
  );

  vlsq_ring_event #(
    .WIDTH (1)
  ) u_bad_desc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .event_valid  (bad_desc),
    .event_data   (1'b1),
    .ring_clk     (rclk),
    .ring_rst_n   (ring_local_n),
    .arrived      (bad_arrives),
    .arrived_data ()
  );

endmodule
