// Divided clock driver, kept as a kit cell so that its output pin is the generated clock source

module cbr_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
