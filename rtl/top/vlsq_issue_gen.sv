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
    last_1  <= emit_last;
    last_2  <= last_1;
  end

  // ===========================================================================
  // Address of element 0 of the beat
  // ===========================================================================

  logic        unit;
  logic        strided;
  logic [2:0]  shift;
  logic [39:0] stride_wide;
  logic [39:0] addend_low;
  logic [39:0] addend_high;
  logic [39:0] address;

  assign unit        = (desc.kind[1:0] == 2'b00);
  assign strided     = (desc.kind[1:0] == 2'b01);
  assign shift       = 3'd6 - {1'b0, desc.width};
  assign stride_wide = {{16{desc.stride[23]}}, desc.stride};

  // Unit-stride: base + 64b. Strided: base + b * N * stride. Indexed: base.
  always_comb begin
    addend_low  = '0;
    addend_high = '0;
    if (unit) begin
      addend_low = {32'd0, beat_2, 6'd0};
    end else if (strided) begin
      if (beat_2[0]) begin
        addend_low = stride_wide << shift;
      end
      if (beat_2[1]) begin
        addend_high = stride_wide << (shift + 3'd1);
      end
    end
  end

  assign address = desc.base + addend_low + addend_high;

  // ===========================================================================
  // Element range of the beat
  // ===========================================================================

  logic [8:0] count;
  logic [8:0] first;
  logic [8:0] start;
  logic [8:0] stop;

  assign count = 9'd64 >> desc.width;
  assign first = {7'd0, beat_2} << shift;

  always_comb begin
    if (desc.vstart <= first) begin
      start = 9'd0;
    end else if (desc.vstart - first >= count) begin
      start = count;
    end else begin
      start = desc.vstart - first;
    end
    if (desc.vend <= first) begin
      stop = 9'd0;
    end else if (desc.vend - first >= count) begin
      stop = count;
    end else begin
      stop = desc.vend - first;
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
        ctl_iss_estart <= start[6:0];
        ctl_iss_eend   <= stop[6:0];
        ctl_iss_tail   <= desc.tail;
      end
    end
  end

  assign idle = ~valid_1 & ~valid_2 & ~ctl_iss_valid;

endmodule
