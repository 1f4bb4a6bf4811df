// =============================================================================
// vlsq_interval_array.sv : store and load intervals in gated flops
// =============================================================================

module vlsq_interval_array
  import vlsq_pkg::*;
#(
  parameter int S = STORE_ENTRIES,
  parameter int L = LOAD_ENTRIES
) (
  input  logic                           clk,
  input  logic                           test_mode,

  // Row write
  input  logic                           write_valid,
  input  logic                           write_is_store,
  input  logic [4:0]                     write_entry,
  input  logic [39:0]                    write_lo,
  input  logic [39:0]                    write_hi,
  input  logic                           write_whole,
  input  logic [FWD_KEY_BITS-1:0]        write_key,
  input  logic                           write_key_capable,
  input  logic [1:0]                     write_width,
  input  logic [1:0]                     write_group,
  input  logic [8:0]                     write_vstart,
  input  logic [8:0]                     write_vend,
  input  logic [4:0]                     write_vreg,

  // Store entries
  output logic [S-1:0][39:0]             store_lo,
  output logic [S-1:0][39:0]             store_hi,
  output logic [S-1:0]                   store_whole,
  output logic [S-1:0][FWD_KEY_BITS-1:0] store_key,
  output logic [S-1:0]                   store_key_capable,

  // Load entries
  output logic [L-1:0][39:0]             load_lo,
  output logic [L-1:0][39:0]             load_hi,
  output logic [L-1:0]                   load_whole,
  output logic [L-1:0][1:0]              load_width,
  output logic [L-1:0][1:0]              load_group,
  output logic [L-1:0][8:0]              load_vstart,
  output logic [L-1:0][8:0]              load_vend,
  output logic [L-1:0][4:0]              load_vreg
);

  // Contents are qualified by the tracker's valid bits, so they have no reset

  // ===========================================================================
  // Store entries
  // ===========================================================================

  for (genvar entry = 0; entry < S; entry++) begin : g_store
    logic enable;
    logic gated_clk;

    assign enable = write_valid & write_is_store & (write_entry == 5'(entry));

    vlsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    logic [39:0]             lo_q;
    logic [39:0]             hi_q;
    logic                    whole_q;
    logic [FWD_KEY_BITS-1:0] key_q;
    logic                    key_capable_q;

    always_ff @(posedge gated_clk) begin
      lo_q          <= write_lo;
      hi_q          <= write_hi;
      whole_q       <= write_whole;
      key_q         <= write_key;
      key_capable_q <= write_key_capable;
    end

    assign store_lo[entry]          = lo_q;
    assign store_hi[entry]          = hi_q;
    assign store_whole[entry]       = whole_q;
    assign store_key[entry]         = key_q;
    assign store_key_capable[entry] = key_capable_q;
  end

  // ===========================================================================
  // Load entries
  // ===========================================================================

  for (genvar entry = 0; entry < L; entry++) begin : g_load
    logic enable;
    logic gated_clk;

    assign enable = write_valid & ~write_is_store & (write_entry == 5'(entry));

    vlsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    logic [39:0] lo_q;
    logic [39:0] hi_q;
    logic        whole_q;
    logic [1:0]  width_q;
    logic [1:0]  group_q;
    logic [8:0]  vstart_q;
    logic [8:0]  vend_q;
    logic [4:0]  vreg_q;

    always_ff @(posedge gated_clk) begin
      lo_q     <= write_lo;
      hi_q     <= write_hi;
      whole_q  <= write_whole;
      width_q  <= write_width;
      group_q  <= write_group;
      vstart_q <= write_vstart;
      vend_q   <= write_vend;
      vreg_q   <= write_vreg;
    end

    assign load_lo[entry]     = lo_q;
    assign load_hi[entry]     = hi_q;
    assign load_whole[entry]  = whole_q;
    assign load_width[entry]  = width_q;
    assign load_group[entry]  = group_q;
    assign load_vstart[entry] = vstart_q;
    assign load_vend[entry]   = vend_q;
    assign load_vreg[entry]   = vreg_q;
  end

endmodule
