// Test-mode select of a static signal, built from kit cells

module cbr_test_select (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,
  output logic out
);

  logic func_select;

  // Written as cells so that synthesis cannot add a consensus term. With
  // test_mode held at 0 the timer then sees no arc from test_in, and a reset
  // bypass stays cut in functional mode.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (func_in),
    .A2 (func_select),
    .B1 (test_in),
    .B2 (test_mode),
    .Y  (out)
  );

endmodule
