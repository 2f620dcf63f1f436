First placement of the whole design
===================================

The flow ran from synthesis through global and detailed placement on commit
``6ecac63`` with ``make BUILD=build/final THREADS=4 place check`` (41 s on
4 threads). Timing is at SS with the placer's wire estimate, 5% OCV, the
specification's uncertainty and scan flops in place. Clocks are ideal, since
no tree is built yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, registers
     - 94,579, 24,374 (plus 11 macros)
   * - placed cells (taps and macros aside)
     - 101,285
   * - SLVT share of placed cells
     - 7.4%
   * - core, die
     - 250.668 x 156.600 um, 255.000 x 160.920 um
   * - utilization at the floorplan, after placement
     - 53.0%, 59.2%
   * - clk_root worst slack (func)
     - +27.4 ps
   * - clk_d2, clk_d4, hclk worst slack (func)
     - +192.7, +361.9, +1,052.6 ps
   * - clk_root, scan_clk worst slack (shift)
     - +528.9, +5,872.6 ps

The worst clk_root path is inside the merge engine's loss search: the scan
index register decodes to 25 loads, selects an entry's sequence number and
compares it (``u_merge/scan_index[0]`` to ``u_merge/probe_hit``, 805.6 ps of
833.0 ps). The next are the reader's link register fed from the commit queue
count (+33.4 ps) and the merge engine's event descriptor (+38.7 ps). The
commit loop itself is not among the worst paths.

Earlier syntheses of the first RTL missed clk_root by 700 to 850 ps. Their
worst paths were the merge engine's insertion compare feeding the successor
matrix in one cycle, and the register side's counters, which synthesis had
built as long carry chains after it gave up on the clock. The merge engine was
reworked for timing before this run. Synthesis also timed the reset ports
as late-switching data and relaxed the whole clock for them, so they are cut
from synthesis timing only (the router and sign-off bound them by
``set_max_delay``). With that cut removed, the placed worst slack was -71 ps.

Not checked in this run: hold (no clock tree), routing, IR drop and the clock
targets. The floorplan check passed every item (pin sides, order and pitch,
``clk_root`` at the die centre, macro orientation and halos, scan flops on
``scan_en``, layers).
