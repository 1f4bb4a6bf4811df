// =============================================================================
// vlsq_reset_sync.sv : asynchronous-assert reset synchronizer
// =============================================================================

module vlsq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  // The only asynchronously reset flops of the design
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Test bypass built from kit gates, so that test_mode low blocks rst_in_n
  // at an AND gate. Synthesis mapped a plain mux with a consensus term, which
  // kept rst_in_n on the path to the reset's users in every mode.
  logic select_sync;
  logic bypass_term;
  logic sync_term;

  INVx1_ASAP7_75t_R u_select_invert (
    .A (test_mode),
    .Y (select_sync)
  );

  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A (test_mode),
    .B (rst_in_n),
    .Y (bypass_term)
  );

  AND2x2_ASAP7_75t_R u_sync_gate (
    .A (select_sync),
    .B (sync_q),
    .Y (sync_term)
  );

  OR2x2_ASAP7_75t_R u_join (
    .A (bypass_term),
    .B (sync_term),
    .Y (rst_out_n)
  );

endmodule
