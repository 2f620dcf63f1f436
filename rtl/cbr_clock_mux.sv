// Scan clock select built from kit cells

module cbr_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no MUX2 cell, so an AO22 forms the mux. scan_mode is static
  // in both modes, so the select needs no glitch protection.
  INVx2_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
