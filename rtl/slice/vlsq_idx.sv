// =============================================================================
// vlsq_idx.sv : index buffer with holding registers
// =============================================================================

module vlsq_idx #(
  parameter int HOLD_SLOTS = 8,
  parameter int SPILL_LEVEL = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Index beats from the store-data port
  input  logic         wr_valid,
  input  logic         wr_idx,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  // Lookup by the address generator
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_row,
  output logic         hold_hit,
  output logic [127:0] hold_data,
  output logic         read_grant,
  input  logic         read_fire,
  input  logic         consume,
  output logic [127:0] read_data,

  // Occupancy of the holding registers, for the top's index-beat hold
  output logic [3:0]   held_count,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic         bist_fail
);

  localparam int POINTER_BITS = $clog2(HOLD_SLOTS);

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------

  logic [HOLD_SLOTS-1:0]   slot_valid;
  logic [7:0]              slot_row  [HOLD_SLOTS];
  logic [127:0]            slot_data [HOLD_SLOTS];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;

  logic                    arrival;
  logic                    full;
  logic [HOLD_SLOTS-1:0]   match;
  logic                    read_wanted;
  logic                    head_free;
  logic                    forced_write;
  logic                    spill_write;
  logic                    write_fire;
  logic                    head_advance;

  assign arrival = wr_valid & wr_idx;
  assign full    = (count == (POINTER_BITS+1)'(HOLD_SLOTS));

  // Lookup
  always_comb begin
    hold_data = '0;
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      match[slot] = slot_valid[slot] & (slot_row[slot] == lookup_row);
      if (match[slot]) begin
        hold_data = hold_data | slot_data[slot];
      end
    end
  end

  assign hold_hit = lookup_valid & (|match);

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  // A full set of holding registers must spill its oldest beat when a new one
  // arrives. Below that, a spill waits while the command at the generator
  // wants a read, also one held by a stall, so that a backlog of reads after
  // a stall goes first. Neither decision waits for the generator's advance,
  // which is late in the cycle, so the read is refused on every arrival at a
  // full set, also when its oldest position is already free.
  assign read_wanted  = lookup_valid & ~(|match);
  assign head_free    = ~slot_valid[head];
  assign forced_write = arrival & full & ~head_free;
  assign read_grant   = ~(arrival & full);
  assign spill_write  = ~read_wanted & ~head_free & (count >= (POINTER_BITS+1)'(SPILL_LEVEL));
  assign write_fire   = forced_write | spill_write;
  assign head_advance = (count != '0) & (head_free | write_fire);
  assign count_next   = count + (POINTER_BITS+1)'(arrival) - (POINTER_BITS+1)'(head_advance);

  // held_count is a copy of count that drives the status pins alone, so that
  // it can be placed towards them, away from the index buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      held_count <= '0;
    end else begin
      for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
        if (arrival && POINTER_BITS'(slot) == tail) begin
          slot_valid[slot] <= 1'b1;
        end else if (arrival && slot_row[slot] == wr_row) begin
          slot_valid[slot] <= 1'b0;
        end else if (consume && match[slot]) begin
          slot_valid[slot] <= 1'b0;
        end else if (write_fire && POINTER_BITS'(slot) == head) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (arrival) begin
        tail <= tail + 1'b1;
      end
      if (head_advance) begin
        head <= head + 1'b1;
      end
      count      <= count_next;
      held_count <= 4'(count_next);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      slot_row[tail]  <= wr_row;
      slot_data[tail] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  vlsq_ram_256x128 u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (read_fire | write_fire),
    .write_enable (write_fire),
    .row          (write_fire ? slot_row[head] : lookup_row),
    .write_data   (slot_data[head]),
    .read_data    (read_data),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail)
  );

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
      one_access: assert (!(read_fire && write_fire));
      read_granted: assert (!read_fire || (read_grant && lookup_valid && !hold_hit));
      no_overflow: assert (!(arrival && full && !head_advance));
      single_match: assert ($onehot0(match));
    end
  end

endmodule
