// ============================================================================
// dce_clock_mux.sv : test clock multiplexer
// ============================================================================

module dce_clock_mux (
  input  logic func_clock,
  input  logic test_clock,
  input  logic test_select,
  output logic clock
);

  // The 7.5-track library has no two-input multiplexer, so the select is
  // built from AO22 and an inverter. Kit cells keep synthesis from
  // restructuring the clock path and give the constraints fixed pin names.
  logic func_select;

  INVx1_ASAP7_75t_R u_select (
    .A (test_select),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clock),
    .A2 (func_select),
    .B1 (test_clock),
    .B2 (test_select),
    .Y  (clock)
  );

endmodule
