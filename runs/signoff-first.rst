First full sign-off run
=======================

``signoff run signoff/vicosa_cbr.toml -D results=build/final2/results -j 8``
ran every check on the routed database and GDS of ``runs/route-first.rst``
(commit ``887c833``) in 43 minutes. Verdict: SIGNOFF FAIL, 23 checks passed,
6 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, grid, equiv, lvs, bench, coverage, macros, parasitics, slack, corners, gatesim, drc, power, mutants, rtl, exceptions, constrained, sdc, routing, goals
     - pass
   * - structure
     - fail: 3 lockup latches and 35 unread inputs not listed
   * - crossings
     - fail: the handshakes, resets and transfer registers not listed
   * - ir
     - fail: 3.0016% on VDD (limit 3%), at descriptor store 1
   * - clocks
     - fail: divider registers on the clk_root port net, and the div_sync
       capture register clocked 267 ps before the mean clk_root arrival at SS
   * - electrical
     - fail: 13 pins with 332.6 ps slew against 320 ps, and no buffer on the
       clk_root port
   * - record
     - error: no row in ``runs/signoff.csv`` yet

Some lines of the report::

   PASS  slack        42 of 42 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.0016 % (at most 3), 21 mV at u_aligner/g_channel[1].u_store/u_regfile (100.948, 63.6)
   FAIL  clocks       17 of 22 items passed
           fail tree/func: clk_root: drives 5 registers with no tree between
           fail port_skew/func/SS/clk_root: 0.26679 ns (at most 0.044444), u_clock_reset/sync_q$_DFF_P_/CLK at 0.01864, mean 0.2854
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 13 pins over; worst rebuffer9060/A 0.3326 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_root
   figures: setup_slack_ns=0.043914 hold_slack_ns=0.003374 power_mw=118.82 cell_area_um2=17324 wire_length_um=7.3903e+05

Sign-off's own timing agrees with the flow's: +43.9 ps of setup and +3.4 ps of
hold as the worst over modes and corners. Coverage passed its bars, and the
rtl check matched the routed netlist to the RTL, 3,054 of 74,624 points by
random cycles rather than proof (the merge engine's expected values).

What followed:

* structure and crossings: the lockup latches, the unused inputs (the two low
  address bits, HTRANS bit 0, write data above bit 19 and the superframe
  count above bit 5) and every crossing scheme are now listed with their
  reasons in ``signoff/vicosa_cbr.toml``.
* ir: the macro grid now has M5 straps at twice the core density over the
  SRAMs, which the stores needed (commit ``bd73d07``). The flow was rerun from
  synthesis to GDS on it (``build/final3``) and ``--only power,ir`` gave a
  worst drop of 2.08% (14.6 mV) and 118.8 mW. That layout still routed with
  no violation and met timing in the flow's report: clk_root setup +22.6 ps at
  SS, hold +25.9 ps at SS and +7.6 ps at FF, every clock target met.
* structure: with the entries listed, ``--only structure`` passed.
* crossings: with the entries listed, one item still fails. 2,531 paths run
  from rst_n to datapath registers through the scan bypass of the reset
  synchronizers, which functional mode's scan_mode = 0 should cut. They are
  not traced yet and stand in ``signoff/pending``.
* clocks and electrical: still open. The divider registers sit on the raw
  clk_root by design, and a port buffer ahead of them delays clk_d2 by about
  15 ps more than clk_root can follow under its 350 ps limit, which pushed the
  clk_d2 crossings to 84 to 87 ps. The slew misses are on the scan_en tree
  that placement built.
* record: a recording run is still to be made.
