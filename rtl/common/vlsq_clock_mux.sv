// =============================================================================
// vlsq_clock_mux.sv : static test clock select
// =============================================================================

module vlsq_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is a static mode pin, so the switch needs no glitch guard
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
