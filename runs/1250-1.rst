Release 3.0, the 1,250 MHz grade: trial and first layout
=========================================================

Release 3.0 is release 1.1's RTL on release 2.0's outline, pins and
floorplan, closed at a ``clk_root`` period of 800 ps
(``doc/plan.rst``, 1,250 MHz grade). Every run below started from synthesis
of the patched RTL with the grade's constraints (``make
grade_route_global`` or later targets, 4 or 8 threads). Slacks are at SS
with 5% OCV and the grade's uncertainties (24, 48 and 96 ps); hold is at FF.

Trial
-----

The trial is release 2.0's flow and settings with only the clock period
changed (``flow/1250.tcl`` holding nothing but the period file). It stopped
at global route, which fails on any gcell edge over its capacity derated by
25% after repair. To read the paths and the layout, the same run was
repeated with that stop turned off in a copy of the stage, on the same
netlist and placement; the figures below come from that copy, and they are
equal to the stopped run's wherever both report.

Synthesis at 800 ps gave 97,407 cells (96,206 for release 2.0 at 888.9 ps)
and a worst estimated slack of -160.2 ps before any repair. After placement,
with ideal clocks, ``clk_root`` missed by 86.8 ps on two endpoints (a merge
table register and a bank data register); ``clk_d2`` had +136.4 ps. Repair
behind the trees brought ``clk_root`` to +34.7 ps on placement estimates.

.. list-table:: Trial on global routes, after repair
   :header-rows: 1

   * - item
     - trial
   * - ``clk_root`` / ``clk_d2`` / ``clk_d4`` setup (ps)
     - +33.5 / +169.9 / +265.2
   * - hold at FF, every clock, functional mode (ps)
     - +8.4 to +9.5
   * - shift hold at FF on placement estimates (ps)
     - +7.1
   * - gcell edges over, before and after repair
     - 0 and 1 (7 wires on 6 tracks at x 137.94, y 103.17 um)
   * - cells and macros over the core
     - 69.5% (standard cells 50.8%, macros 18.7%)
   * - logic cells, SLVT share
     - 109,839, 4.0%

.. list-table:: Trial, worst slack by class of paths on global routes (ps)
   :header-rows: 1

   * - class
     - setup, SS
     - hold, FF
   * - merge engine, all paths (``u_merge`` to ``u_merge``)
     - +33.5
     - +9.5
   * - bank crossbar and write data
     - +47.1
     - +9.5
   * - AHB-Lite and counters (``u_csr``, ``u_ahb`` on ``clk_root``)
     - +56.6
     - +12.7
   * - other ``clk_root``
     - +38.1
     - +8.8
   * - parser (``clk_d2``)
     - +169.9
     - +8.5
   * - ``clk_d2`` into ``clk_root``
     - +366.9
     - +29.7
   * - ``clk_root`` into ``clk_d2``
     - +273.0
     - +20.9
   * - ``clk_root`` into ``clk_d4``
     - +265.2
     - +22.9
   * - ``clk_d4`` into ``clk_root``
     - +497.7
     - +39.6
   * - ``hclk`` into ``clk_root`` (one-period bound)
     - +116.3
     - not timed
   * - scan (shift, placement estimates)
     - +4,380.2
     - +7.1

The overflowing edge lies over the pin edge of bank 2's high SRAM, at the
height of its lowest read-data pins. The seven wires were bank crossbar
nets (``u_buffer``, ``u_writer0`` and four of repair's buffered nets) that
run from bank 1's channel to the read multiplexers at the foot of bank 2's
channel. Over an SRAM only M6 runs horizontally, so such an edge has six
derated tracks.

Two copies of the stage, each with one repair step left out, found the
step that made the crossing. Without ``repair_electrical`` the edge stayed
over. Without setup repair no edge was over, before or after repair. Setup
already met every clock before repair (``clk_root`` +25.2 ps), and the
repair resized 4,863 cells for slack and area and legalised around them,
which moved the ends of those nets. Routing every net again from the start
after repair gave the same edge, so the incremental route was not the
cause. A capacity adjustment over the SRAMs was tried once and dropped at
once: the router took the region's edges as cut to one track, and 356
edges were over.

.. figure:: ../doc/layout_1250_trial.png
   :width: 640

   Trial at global route: placement only, banks at the top, bank 2's high
   SRAM fourth from the west.

Layout H
--------

Layout H is the first layout of the grade through every stage. It differs
from the trial in three ways, each a flow change for the grade:

* setup repair on global routes runs only where some setup slack is
  negative, which releases 1.0 and 2.0 always had there (-145.9 and
  -90.0 ps), so their layouts do not move;
* hold is repaired once more on the extracted routes, functional mode and
  then shift, to a margin of 12 ps, each round rerouting the nets it
  touched (``flow/route_hold.tcl``);
* the route-timing stage stops on any negative slack in its mode at either
  corner.

.. list-table:: Layout H
   :header-rows: 1

   * - item
     - layout H
   * - gcell edges over, before and after repair on global routes
     - 0 and 0
   * - router violations: detailed route, functional hold round, shift
       hold round
     - 0, 0, 0
   * - hold buffers added on the routes: functional, shift
     - 2,265 (4,526 nets rerouted), 1,635 (3,248 nets)
   * - routed ``clk_root`` / ``clk_d2`` / ``clk_d4`` / ``hclk`` setup (ps)
     - +31.0 / +172.5 / +275.4 / +463.3
   * - routed hold at FF, functional and shift (ps)
     - +12.2 and +12.2 (before the rounds: +0.6 and +10.6)
   * - cells and macros over the core
     - 70.3% (standard cells 51.6%)
   * - logic cells, SLVT share
     - 113,742, 4.1%
   * - clock trees at SS: mean insertion ``clk_root``, ``clk_d2``, ``clk_d4``
     - 287.6, 317.0, 271.5 ps; skew within each 20.7, 21.2, 15.3 ps
   * - worst crossing skew (``clk_d2`` into ``clk_root``, SS)
     - 33.7 ps

.. list-table:: Layout H, worst slack by class of paths on extracted routes (ps)
   :header-rows: 1

   * - class
     - setup, SS
     - hold, FF
   * - merge pick loop (into ``u_merge/entry_in_order``)
     - +60.5
     - +15.9
   * - other merge engine paths (loss timer into ``watch_expired``)
     - +35.8
     - +14.8
   * - bank crossbar and write data
     - +68.3
     - +12.2
   * - AHB-Lite and counters on ``clk_root``
     - +31.0
     - +14.8
   * - other ``clk_root``
     - +41.4
     - +14.5
   * - parser (``clk_d2``)
     - +172.5
     - +14.4
   * - ``clk_d2`` into ``clk_root``
     - +381.6
     - +33.7
   * - ``clk_root`` into ``clk_d2``
     - +275.9
     - +23.5
   * - ``clk_root`` into ``clk_d4``
     - +275.4
     - +23.1
   * - ``clk_d4`` into ``clk_root``
     - +495.6
     - +44.7
   * - ``hclk`` into ``clk_root`` (one-period bound)
     - +39.9
     - not timed
   * - scan (shift)
     - +4,397.9
     - +12.2

The trial's merge engine class took every path from ``u_merge`` to
``u_merge``; from layout H on, the class tables report the pick loop, the
paths into ``entry_in_order``, apart from the rest (``doc/design_review.rst``,
F6). The worst path of the merge engine is the loss timer's compare into
``watch_expired``, in both.

The routed hold rounds are what the speed costs in area. Against release
2.0's final layout, ``scripts/cell_mix.py`` on the filled DEFs gives 4,493
more buffers and inverters (+296 um2), 34 fewer other logic cells (-33 um2)
and the same flops; logic moved from RVT to LVT (LVT logic 693 to 1,083
um2). The cells and macros rise from 69.6% to 70.3% of the core, over the
project's 70% ceiling. Layout H had no overflow after repair and ended
every detailed route with no violation, so the grade's final check holds
71% (``flow/1250.tcl``).

``make grade_checks`` passed on layout H: final check, views (``clk_root``
at 800.000 ps in both SDCs, minimum period 769.0 ps at SS), the chip's
views, scan flush and the four-state check of the netlist.

Not checked here
----------------

The trial's shift mode was judged on placement estimates only, since the
global-route stage times functional mode. Layout H's sign-off is recorded in
``runs/1250-2.rst``.
