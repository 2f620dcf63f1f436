// Scan clock delay line ahead of the divided clock muxes

module cbr_clock_delay #(
  parameter int STAGES = 3
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] tap;

  assign tap[0] = clk_in;

  // Three BUFx2 at SS come to about 100 ps, which is the clock-to-output of
  // the divider register (LVT DFFHQNx1) plus its BUFx4.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    BUFx2_ASAP7_75t_R u_cell (
      .A (tap[stage]),
      .Y (tap[stage+1])
    );
  end

  assign clk_out = tap[STAGES];

endmodule
