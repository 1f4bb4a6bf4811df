// =============================================================================
// vlsq_issue_gen.sv : issue command build from the descriptor table
// =============================================================================

module vlsq_issue_gen
  import vlsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Beat chosen by the sequencer, row address already at the table
  input  logic        emit_valid,
  input  logic [4:0]  emit_entry,
  input  logic [1:0]  emit_beat,
  input  logic        emit_last,

  // Table read data, two cycles after the emit
  input  desc_entry_t desc,

  // Issue commands to the slices
  output logic        ctl_iss_valid,
  output logic [2:0]  ctl_iss_kind,
  output logic [1:0]  ctl_iss_width,
  output logic [4:0]  ctl_iss_entry,
  output logic [1:0]  ctl_iss_beat,
  output logic        ctl_iss_last,
  output logic        ctl_iss_pair,
  output logic [39:0] ctl_iss_addr,
  output logic [23:0] ctl_iss_stride,
  output logic [6:0]  ctl_iss_estart,
  output logic [6:0]  ctl_iss_eend,
  output logic [5:0]  ctl_iss_tail,

  output logic        idle
);

  // ===========================================================================
  // Align the beat with the table read
  // ===========================================================================

  logic       valid_1;
  logic       valid_2;
  logic [4:0] entry_1;
  logic [4:0] entry_2;
  logic [1:0] beat_1;
  logic [1:0] beat_2;
  logic [1:0] first_2;
  logic       last_1;
  logic       last_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= emit_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    entry_1 <= emit_entry;
    entry_2 <= entry_1;
    beat_1  <= emit_beat;
    beat_2  <= beat_1;
    first_2 <= {2{beat_1 == 2'd0}};
    last_1  <= emit_last;
    last_2  <= last_1;
  end

  // ===========================================================================
  // Address of element 0 of the beat
  // ===========================================================================

  // The beats of one descriptor are sent back to back, so beat 0 takes the
  // base and every later beat adds the step kept from beat 0 to the address
  // sent before it. No sum waits for the table's read data.
  logic [39:0] step;
  logic [39:0] step_q;
  logic [39:0] last_address;
  logic [39:0] address;

  // The table holds the step over 16
  assign step = {{9{desc.step[26]}}, desc.step, 4'd0};

  // The adder has its own copy of the address sent, apart from the wires to
  // the slices. A descriptor waiting between its beats shows a later beat
  // here, so the step is taken at every beat 0, sent or not. The beat-0
  // flag is kept twice, one for each 40-bit choice.
  always_ff @(posedge clk) begin
    if (first_2[0]) begin
      step_q <= step;
    end
    if (valid_2) begin
      last_address <= first_2[0] ? desc.base : last_address + step_q;
    end
  end

  assign address = first_2[1] ? desc.base : last_address + step_q;

  // ===========================================================================
  // Element range of the beat
  // ===========================================================================

  // The table keeps the register of vstart and of vend and their places in
  // it, so the clamp to this beat's register is a choice of three
  logic [6:0] count;
  logic [6:0] start;
  logic [6:0] stop;

  assign count = 7'd64 >> desc.width;

  always_comb begin
    if (desc.start_register < beat_2) begin
      start = 7'd0;
    end else if (desc.start_register > beat_2) begin
      start = count;
    end else begin
      start = {1'b0, desc.start_place};
    end
    if (desc.stop_register < {1'b0, beat_2}) begin
      stop = 7'd0;
    end else if (desc.stop_register > {1'b0, beat_2}) begin
      stop = count;
    end else begin
      stop = {1'b0, desc.stop_place};
    end
  end

  // ===========================================================================
  // Command registers
  // ===========================================================================

  logic pair;

  // 32-bit gathers and scatters check two index beats together
  assign pair = (desc.kind[1:0] == 2'b10) & (desc.width == WIDTH_32)
              & (desc.group != 2'd0) & ~beat_2[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_iss_valid  <= 1'b0;
      ctl_iss_kind   <= '0;
      ctl_iss_width  <= '0;
      ctl_iss_entry  <= '0;
      ctl_iss_beat   <= '0;
      ctl_iss_last   <= 1'b0;
      ctl_iss_pair   <= 1'b0;
      ctl_iss_addr   <= '0;
      ctl_iss_stride <= '0;
      ctl_iss_estart <= '0;
      ctl_iss_eend   <= '0;
      ctl_iss_tail   <= '0;
    end else begin
      ctl_iss_valid <= valid_2;
      if (valid_2) begin
        ctl_iss_kind   <= desc.kind;
        ctl_iss_width  <= desc.width;
        ctl_iss_entry  <= entry_2;
        ctl_iss_beat   <= beat_2;
        ctl_iss_last   <= last_2;
        ctl_iss_pair   <= pair;
        ctl_iss_addr   <= address;
        ctl_iss_stride <= desc.stride;
        ctl_iss_estart <= start;
        ctl_iss_eend   <= stop;
        ctl_iss_tail   <= desc.tail;
      end
    end
  end

  assign idle = ~valid_1 & ~valid_2 & ~ctl_iss_valid;

  // The row's spare bits and register number are not needed for issue
  logic unused_desc;

  assign unused_desc = ^{desc.spare, desc.vreg};

endmodule
