// Clock and reset unit.
// clk_root is divided by registers on the raw port clock, which have no reset
// so that the divided clocks keep running through rst_n. div_sync is captured
// on the clk_root tree, and that register restarts both the divider and the
// datapath's phase count, so both divided clocks rise at the next clk_root
// edge. Every functional clock then passes a scan mux, and every reset is
// released through a synchronizer in each domain that it reaches, except
// hresetn in hclk.

module cbr_clock_reset (
  input  logic       clk_root,
  input  logic       div_sync,
  input  logic       rst_n,
  input  logic       hclk,
  // hresetn is the synchronous reset of hclk and the asynchronous input of
  // its clk_root synchronizer, both on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic       hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       scan_clk,
  input  logic       scan_mode,
  output logic       clk_root_g,
  output logic       clk_d2_g,
  output logic       clk_d4_g,
  output logic       hclk_g,
  output logic       rst_root_n,
  output logic       rst_d2_n,
  output logic       rst_d4_n,
  output logic       rst_h_n,
  output logic       rst_cfg_n,
  output logic       rst_dp_h,
  output logic [1:0] root_phase
);

  // divider on the raw clk_root
  // The restart comes from the phase register on the tree, which the port
  // budget of div_sync is timed against. It is launched a tree delay after
  // the raw edge and taken at the next raw edge, so the count restarts in the
  // same cycle as root_phase. In scan mode the divider runs free.
  logic       phase_sync_q;
  logic       divider_restart;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       clk_d2_q;
  logic       clk_d4_q;

  assign divider_restart = phase_sync_q & ~scan_mode;
  assign count_next = divider_restart ? 2'd0 : count + 2'd1;

  always_ff @(posedge clk_root) begin
    count    <= count_next;
    clk_d2_q <= ~count_next[0];
    clk_d4_q <= ~count_next[1];
  end

  // divided clock drivers
  logic clk_d2_buffered;
  logic clk_d4_buffered;

  cbr_clock_buffer u_buffer_d2 (
    .clk_in  (clk_d2_q),
    .clk_out (clk_d2_buffered)
  );

  cbr_clock_buffer u_buffer_d4 (
    .clk_in  (clk_d4_q),
    .clk_out (clk_d4_buffered)
  );

  // scan muxes
  logic scan_clk_delayed;

  cbr_clock_delay u_scan_delay (
    .clk_in  (scan_clk),
    .clk_out (scan_clk_delayed)
  );

  cbr_clock_mux u_mux_root (
    .clk_func  (clk_root),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_root_g)
  );

  cbr_clock_mux u_mux_d2 (
    .clk_func  (clk_d2_buffered),
    .clk_scan  (scan_clk_delayed),
    .scan_mode (scan_mode),
    .clk_out   (clk_d2_g)
  );

  cbr_clock_mux u_mux_d4 (
    .clk_func  (clk_d4_buffered),
    .clk_scan  (scan_clk_delayed),
    .scan_mode (scan_mode),
    .clk_out   (clk_d4_g)
  );

  cbr_clock_mux u_mux_h (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_g)
  );

  // divider phase seen by the datapath
  always_ff @(posedge clk_root_g) begin
    phase_sync_q <= div_sync;
    root_phase   <= phase_sync_q ? 2'd0 : root_phase + 2'd1;
  end

  // reset synchronizers
  cbr_reset_sync u_reset_root (
    .clk       (clk_root_g),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_root_n)
  );

  cbr_reset_sync u_reset_d2 (
    .clk       (clk_d2_g),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_d2_n)
  );

  cbr_reset_sync u_reset_d4 (
    .clk       (clk_d4_g),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_d4_n)
  );

  // The slave takes hresetn directly as its synchronous reset, since AHB-Lite
  // releases it on an hclk edge. A synchronizer would hold the slave in reset
  // through an access in the first cycle after the release. In scan mode the
  // port drives these registers directly as well.
  assign rst_h_n = hresetn;

  cbr_reset_sync u_reset_cfg (
    .clk       (clk_root_g),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_n)
  );

  // datapath reset state in hclk
  // No reset here, because a counter read in the first cycle after hresetn
  // must see the real state of rst_n. rst_n is asserted from power-up, which
  // sets this state before any transfer.
  logic datapath_reset_sync;

  cbr_sync u_sync_datapath (
    .clk   (hclk_g),
    .rst_n (1'b1),
    .d     (~rst_n),
    .q     (datapath_reset_sync)
  );

  logic datapath_reset;

  assign datapath_reset = ~rst_n;

  cbr_test_select u_datapath_bypass (
    .func_in   (datapath_reset_sync),
    .test_in   (datapath_reset),
    .test_mode (scan_mode),
    .out       (rst_dp_h)
  );

endmodule
