Release 2.0, the compact derivative: trial floorplans
=====================================================

Release 2.0 lays release 1.1's RTL out on a die of at most 36,124.0 um2
(``doc/plan.rst``, Compact derivative). Before the plan was fixed, the
patched netlist was placed and globally routed on the goal outline with
release 1.0's stages and settings, and then with one change at a time,
each taken from the congestion report and the paths of the run before.
Every trial ran ``make compact_route_global`` from synthesis (7 or 8
threads), so each includes the tree, repair in both modes and repair on
global routes. The global-route stage fails on any gcell edge over its
capacity derated by 25% after repair.

.. list-table:: Trials to global route, setup at SS after repair on global routes
   :header-rows: 1

   * - trial
     - floorplan
     - area at global route (um2, core)
     - edges over, before and after repair
     - ``clk_root`` setup (ps)
   * - A
     - die 239.760 x 150.660 um, release 1.0's macro rules: bank channels
       14.04 um, 15.1 um between the pairs
     - 24,043, 70%
     - 3 and 3
     - +37.9
   * - B
     - pairs back to back 4.2 um apart, bank channels 22.2 um
     - 23,831, 69%
     - 2 and 2
     - +57.6
   * - D
     - B, with routability-driven placement aiming at 0.8 of capacity
     - 24,048, 70%
     - 1 and 1
     - not kept
   * - C
     - B, with a 3 um strip at half density beside each bank pin edge
     - 23,901, 69%
     - 0 and 0
     - +12.3
   * - C2
     - C, with the bank row moved 0.54 um down onto the M4 tracks
     - 24,042, 70%
     - 0 and 0
     - +40.1
   * - E
     - C2 on a die of 239.544 x 150.660 um
     - 23,919, 69%
     - 0 and 0
     - +22.8

Trial A
-------

With release 1.0's rules the four bank pairs spread over the narrower core
and the gaps between them shrank from 20 to 15.1 um. Three edges were over,
all horizontal, at the west pin edge of bank 1's low SRAM (x 95.2 to
96.3 um, y 134 and 138 um)::

   7 on 6 at (95.1900, 133.9500) - (95.7600, 134.5200)
   3 on 2 at (95.1900, 137.9400) - (95.7600, 138.5100)

A query of the nets over these edges showed the cause. Bank 1's write-data
registers (``u_buffer/bank_data[1][*]``) stood at x 114 to 124 um, in the
gap east of the low SRAM, while that SRAM's pins face west into the bank
channel at x 95.6 um. Their wires (``u_buffer/_0799_``, ``_0800_``,
``_0900_`` to ``wd_in[44]``, ``[45]``, ``[52]``) went round the SRAM and
turned into the pin column from the side that is already full of the
channel's own wires.

Trial B
-------

The pairs were put back to back, 4.2 um apart, which the floorplan's rule
for narrow gaps blocks, and the width went to the channels (22.2 um). Every
bank register can then stand only in a channel that its pins face, or below
the row. Two edges stayed over, again at bank 1's low SRAM (x 100.9 to
102.0 um, y 134 um). The nets there were repair buffers and shared write
multiplexer terms of banks 1 and 2 (``rebuffer3285`` at x 131 um driving
``u_buffer/_6102_`` at x 88 um and ``_5186_`` at x 141 um), which synthesis
shares between banks: their wires cross from one channel to the next and
turn at the pin edge.

Trials D and C
--------------

D kept B's floorplan and let the placer swell cells where its routes run
over 0.8 of capacity. The bank edge cleared, and one edge went over at the
west pin edge of channel 1's descriptor store (x 88.9 um, y 58.7 um), with
more repair area. C instead put a partial blockage, 3 um wide at 50%
density, beside every bank pin edge (half a micron out from the halo, since
the row-end taps there must not lie under it). Global routing ended with no
edge over, before and after repair, and C was taken.

Trial C2 and E
--------------

C's bank row stood off the M4 tracks: detailed routing of C2's predecessor
stopped at once because 1,112 bank pins had no access point (DRT-0073). The
macro stage now puts the bank row on the nearest row below that brings the
pins onto the tracks, which left release 1.0's row where it was (its macro
DEF is byte-identical). C2 then routed globally with no overflow, but
detailed routing left 834 violations, every one a south pin off its M5
track (RightWayOnGridOnly). The die of 239.760 um put its centre, where
``clk_root`` stands, 12 nm off the M5 tracks, and every south pin is placed
at its offset from ``clk_root``. Run E takes a die of 239.544 um, whose
centre lies on a track, in whole sites (4,356) and still 1.6:1 (1.590), at
36,089.7 um2.

E's worst path at global route, after repair, was a ``clk_root`` path at
+22.8 ps; hold was +7.9 ps (``hclk`` at FF).

First routed layouts
--------------------

Run E went on through detailed routing (0 violations), fill and the GDS in
4 minutes on 8 threads. Route timing on the extracted wires gave +25.0 ps
of setup (``clk_root`` at SS) and +8.1 ps of hold (``clk_root`` at FF), and
the clock report met every target. The final check measured 69.5% of the
core. Sign-off's power and IR checks (``--only power,ir``) then gave::

   PASS  power        4 of 4 items passed, 558 s
   PASS  ir           2 of 2 items passed, 732 s
   figures: power_mw=118.51 ... ir_drop_pct=2.0701 ir_drop_mv=14.491

That is within the derivative's 2.1%, but by 0.2 mV. The worst VDD pins
were a clock buffer and a bank cell at y 145.5 um in the strip above bank
0's low SRAM (14.5 mV); the worst VSS pins were the descriptor stores
(13.8 and 12.9 mV) and the context SRAM (9.8 mV). Elsewhere the drop was 3
to 7 mV. A query of the grid showed that the core grid's M5 straps in the
strip start at y 146.05 um, above the strip's first row (145.52 um), so
that row took its current along the M1 and M2 rails from the nearest
channel. Run F therefore has no rows in the strip above each bank SRAM
(the strip was already a soft blockage and carries only wires), and an M8
and M9 mesh at 10.8 um instead of 21.6 um, with 22 M9 straps per net.
Those layers carry no signals, so nothing else moved.

.. list-table:: First routed layouts, route timing on extracted wires
   :header-rows: 1

   * - run
     - setup, ``clk_root`` SS (ps)
     - hold, FF (ps)
     - routed utilization, core
     - logic cells
     - IR drop
   * - E
     - +25.0
     - +8.1
     - 69.5%
     - 109,385
     - 2.070%
   * - F
     - +41.6
     - +7.0
     - 69.9%
     - 109,898
     - see the sign-off record
