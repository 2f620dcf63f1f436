// Reset synchronizer: asynchronous assertion, release after two edges

module cbr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan bypass, so the reset port reaches every register directly
  cbr_test_select u_bypass (
    .func_in   (stage[1]),
    .test_in   (rst_in_n),
    .test_mode (scan_mode),
    .out       (rst_out_n)
  );

endmodule
