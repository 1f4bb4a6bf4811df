// =============================================================================
// vlsq_store_copy.sv : local copy of the store intervals
// =============================================================================

module vlsq_store_copy
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Allocation and retirement
  input  logic               salloc_valid,
  input  logic [4:0]         salloc_entry,
  input  logic [39:0]        salloc_lo,
  input  logic [39:0]        salloc_hi,
  input  logic               sret_valid,
  input  logic [4:0]         sret_entry,

  // Copy
  output logic [S-1:0][39:0] store_lo,
  output logic [S-1:0][39:0] store_hi,
  output logic [S-1:0]       store_valid,
  output logic               head_wrap,
  output logic [S-1:0]       at_or_after_head,
  output logic [S-1:0]       retire_now
);

  // ---------------------------------------------------------------------------
  // Interval registers, one clock gate per entry
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < S; entry++) begin : g_entry
    logic write_entry;
    logic entry_clk;

    assign write_entry = salloc_valid & (salloc_entry == 5'(entry));

    vlsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [39:0] lo_q;
    logic [39:0] hi_q;

    always_ff @(posedge entry_clk) begin
      lo_q <= salloc_lo;
      hi_q <= salloc_hi;
    end

    assign store_lo[entry] = lo_q;
    assign store_hi[entry] = hi_q;
  end

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < S; entry++) begin : g_retire
    assign retire_now[entry] = sret_valid & (sret_entry == 5'(entry));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      for (int entry = 0; entry < S; entry++) begin
        if (salloc_valid && salloc_entry == 5'(entry)) begin
          store_valid[entry] <= 1'b1;
        end else if (retire_now[entry]) begin
          store_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head pointer, oldest live store
  // ---------------------------------------------------------------------------

  localparam logic [4:0] LAST_ENTRY = 5'(S - 1);

  logic [4:0] head_entry;
  logic [4:0] head_entry_next;
  logic       head_wrap_next;

  always_comb begin
    head_entry_next = head_entry;
    head_wrap_next  = head_wrap;
    if (sret_valid) begin
      if (head_entry == LAST_ENTRY) begin
        head_entry_next = '0;
        head_wrap_next  = ~head_wrap;
      end else begin
        head_entry_next = head_entry + 5'd1;
      end
    end
  end

  // Entries at or above the head, kept decoded for the checker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry       <= '0;
      head_wrap        <= 1'b0;
      at_or_after_head <= '1;
    end else begin
      head_entry <= head_entry_next;
      head_wrap  <= head_wrap_next;
      for (int entry = 0; entry < S; entry++) begin
        at_or_after_head[entry] <= (5'(entry) >= head_entry_next);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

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
      retire_in_order: assert (!sret_valid || sret_entry == head_entry);
      retire_live: assert (!sret_valid || store_valid[$clog2(S)'(sret_entry)]);
    end
  end

  if (S < 32) begin : g_range_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_cycles == 2'd3) begin
        allocate_in_range: assert (!salloc_valid || salloc_entry <= LAST_ENTRY);
      end
    end
  end

endmodule
