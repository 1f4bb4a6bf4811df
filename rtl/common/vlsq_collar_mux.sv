// =============================================================================
// vlsq_collar_mux.sv : BIST collar mux built from kit cells
// =============================================================================

module vlsq_collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] test_value,
  input  logic [WIDTH-1:0] functional_value,
  output logic [WIDTH-1:0] macro_value
);

  // One AO22 a pin, so that the select meets each functional path at one
  // cell. A plain mux was merged by synthesis into the address and data
  // decode ahead of it, which put up to six select-controlled cells between
  // a functional register and an SRAM pin.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    AO22x1_ASAP7_75t_R u_mux (
      .A1 (select),
      .A2 (test_value[index]),
      .B1 (select_n),
      .B2 (functional_value[index]),
      .Y  (macro_value[index])
    );
  end

endmodule
