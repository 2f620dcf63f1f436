Release 3.1, the low-power grade: trees through the gates, layout T7
=====================================================================

This record follows ``runs/1250lp-1.rst`` (trial, layouts A and B). Every
run below started from the same synthesis and placement of the patched RTL
(70,546 cells, 60.7% of the core placed) and changed only the tree stage
(``flow/cts.tcl``) or what follows it. Slacks are at SS with 5% OCV and the
grade's uncertainties, hold at FF. Tree-stage arrivals are from
``scripts/clock_report.tcl``'s walk on placement estimates, routed ones on
the extracted routes. Arrivals are midway between early and late, from the
``clk_root`` port.

Layout G, routed
----------------

Layout G is the flow of ``15e206c``: gates on copies of their branch's
driver, moved between the branch's copy and the copy a level above in three
rounds by their lateness (30 ps), SRAM gates 5 um off the pin edge, chains
with the gated flops of each tree first. Global route had no edge over and
``clk_root`` at +0.3 ps before repair.

* The functional routed hold round, repaired to 12 ps, left one ``clk_d2``
  path at 11.95 ps at FF once its 2,248 buffers were routed, and the stage
  stopped. Since ``a99d713`` release 3.1's rounds repair to 14 ps and check
  12 ps as before (``routed_hold_repair_margin``).
* With that, the shift round stopped on one gcell edge over at the top of
  bank 1's pin edge (9 on 8 at x 100.3 um, y 141.4 um).
* The clock report on the database after the functional round failed
  ``clk_root``: 231.9 to 350.3 ps at SS (skew 118.4 ps) and 83.5 ps at FF.
  The ungated registers came at 275.9 to 326.6 ps, the gated groups at
  231.9 to 350.3 ps. Crossings passed (store writes -55.9 to -16.2 ps).

Read at the tree stage, layout G's gated group means already spread from
244.5 to 371.7 ps against ungated registers at 294.6 to 355.3 ps, and the
routed arrivals were 23 ps earlier for both, within 7 ps. So the tree
stage's own estimate is good enough to judge the trees, and the spread came
from the balance rounds: round 3 moved 154 gates, more than round 2, and
nothing checked where the last moves left them.

Tree stage, variants T1 to T8
-----------------------------

Each variant ran the tree stage and, where noted, global route. The
figures are at the tree stage on placement estimates (routed arrivals come
about 23 to 30 ps earlier).

.. list-table::
   :header-rows: 1
   :widths: 22 13 17 17 31

   * - variant
     - delay cells
     - ungated (ps)
     - all sinks, skew (ps)
     - global route, remark
   * - T1: the level whose arrival plus the gate's lead comes nearest the
       tree's mean, two levels only
     - 0
     - 261.1 to 316.2
     - 256.7 to 383.7, 127.0
     - not run; worst gate 52.6 ps off after 4 rounds; bank 3's SRAMs at
       382 to 384 ps
   * - T2: delay cells after each copy, shared by the gates of a branch,
       window 12 ps
     - 32
     - -
     - diverged
     - worst gate 250 ps off: a shared cell slowed with each gate that
       joined it
   * - T3: each gate its own delay cells (BUFx4), window 12 ps
     - 905
     - 304.1 to 360.4
     - 303.9 to 396.3, 92.4
     - not run; over 350 moves a round
   * - T4: as T3, window 25 ps, 4 rounds
     - 818
     - 301.6 to 353.2
     - 301.6 to 364.1, 62.5
     - 1 edge over after repair (136.8, 96.3 um, gated clock nets of the
       writers' FIFO)
   * - T5: as T4 with BUFx2 cells, window 28 ps
     - 560
     - -
     - -
     - 6 edges over: bank 2's back edge (121.4 to 124.3, 134.0 um, data
       nets over the SRAMs) and bank 1's pin edge
   * - T6: as T5, aim the middle of the ungated 1st to 99th percentile,
       window 32 ps
     - 674
     - 301.8 to 359.4
     - 296.6 to 367.0, 70.4
     - 2 edges over at the top of bank 1's pin edge (7 on 6 at 100.3 to
       101.5, 141.9 um)
   * - T7: as T6, SRAM gates 10 um off the pin edge and without delay
       cells
     - 1,222
     - 295.6 to 364.5
     - 295.6 to 377.3, 81.7
     - no edge over; routed below
   * - T8: as T7, window 40 ps
     - 943
     - 297.5 to 367.3
     - 297.5 to 395.0, 97.5
     - 2 edges over at bank 2's pin edge (137.4 to 138.5, 140.8 um)

A gate on its branch's copy clocks its registers about 40 ps after the
branch's leaves (its own delay against a leaf's, and the copy's wider net),
and on the upper copy about 30 ps before them, so the two levels alone
leave groups up to 53 ps from the aim (T1), and the per-gate delay cells
fill the step. Every variant with delay cells made the ungated registers
later (mean 300 ps in T1, 328 to 334 ps in T4 to T7), because the upper
copies load the nets above the branches. The global-route misses of T4 to
T8 were one or two tracks each, at SRAM pin edges and over the banks, and
moved with each variant: the bank channels are at the edge of what routes
there, as in release 3.0's layouts F and G. T7 was routed because its
global route was clean and its spread (81.7 ps, 377.3 ps latest) was the
nearest to the targets with the routed arrivals some 25 ps earlier. T8
shows that a wider window does not cut the cells without losing the spread.

Layout T7, routed
-----------------

``a99d713`` (the flow of T7), ``make THREADS=8 lp_build``, 8 threads,
under half an hour from synthesis through the checks.

.. list-table::
   :header-rows: 1

   * - item
     - layout T7
     - release 3.0, layout H
   * - clock gates (with copies), delay cells, branch copies
     - 1,060 (455 copies), 1,222, 47
     - none
   * - ``clk_root`` at SS: earliest, latest, skew (ps)
     - 276.5, 347.8, 71.2
     - 293.4 latest
   * - ``clk_root`` skew at FF (ps)
     - 47.0
     - -
   * - ``clk_d2``, ``clk_d4`` latest at SS, skew (ps)
     - 356.2, 47.7; 300.3, 10.9
     - 320.9; 274.0
   * - crossings at SS (ps): ``clk_d2`` into ``clk_root``, store writes
     - -29.2 to 39.4; 6.1 to 50.1
     - 33.7 worst
   * - gate leads at SS (ps)
     - 26.0 to 68.0, mean 39.9
     - -
   * - setup at SS, route timing (ps): ``clk_root``, ``clk_d2``,
       ``clk_d4``, ``hclk``
     - +23.9, +169.9, +243.2, +404.0
     - +31.0, +172.5, +275.4, +463.3
   * - hold at FF, route timing, every clock (ps)
     - +14.1 to +15.6
     - +12.2
   * - worst class at SS (ps): clock-gate enables ``clk_root`` /
       ``clk_d2``, merge pick loop, other merge engine, AHB-Lite and counters
     - +55.3 / +169.9, +52.6, +23.9, +28.1
     - no gates, +60.5, +35.8, +31.0
   * - hold buffers: placement func / shift, routed func / shift
     - 3,467 / 2,602, 2,630 / 1,850
     - 3,900 routed in all
   * - gcell edges over: global route, fresh routes after each hold round
     - 0, 0, 0
     - 0, 0, 0
   * - routed utilization (cells and macros over the core), SLVT share
     - 64.7%, 5.4% of logic cells
     - 70.3%, 4.1%
   * - logic cells
     - 90,632
     - 113,742
   * - spare cells
     - 154 in 14 clusters, 17.35 um2
     - none
   * - ``hclk`` scan delay line (F2)
     - 10 cells, 224.0 ps at SS against an aim of 218.7 ps
     - none

The project's checks of ``lp_build`` passed on T7: clock report after
routing (every target met in both modes), final check (64.7% of 70.0%),
views check, chip views, scan flush (16 of 16 chains) and the four-state
check of the routed netlist (``XCHECK PASS``). The ECO taps took the 352
loads of each writer on ``root_phase[0]``.

The ``clk_root`` insertion of 347.8 ps leaves 2.2 ps under the 350 ps
target; the latest sink is a gated register of writer 0's FIFO.

Sign-off of layout T7
---------------------

``make THREADS=8 signoff_lp SIGNOFF_FLAGS=--release`` on layout T7 (the
flow of ``a99d713``; the layout was built again by the target, byte for
byte as above), 8 cores, 51 minutes::

   FAIL  clocks       17 of 19 items passed, 2620 s
         fail slew/func/TT: 93.113 ps (at most 60), u_writer0/g_entry[3].data[75]$_DFF_P_/CLK; 345 of 24474 pins over
         fail slew/shift/TT: 93.113 ps (at most 60), u_writer0/g_entry[3].data[75]$_DFF_P_/CLK; 345 of 24474 pins over
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vicosa_cbr_1250_lp (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, power and IR included: ``power_mw`` 80.30 and
static drop 1.709% (11.97 mV). The record has no row for the
configuration until a run with ``--record`` writes one. The clock slew
misses are the gates' own: read on the routes at TT, 52 gates of 16 to 24
registers, all sized ``ICGx3`` by their count, gave 61 to 96 ps at their
registers' clock pins, the worst the copies over writer 0's FIFO, whose
registers stand far apart. The ``ICGx4`` SRAM gates gave at most 47 ps and
the ``ICGx2`` gates of up to 12 registers at most 53 ps. Read on placement
estimates at SS, as the tree stage reads them, every gate over 55 ps at TT
showed more than 70 ps, so the tree stage now steps a gate up a drive
(``ICGx2`` to ``ICGx5``) while its clock pins read over 70 ps there
(``gate_slew_max``): 244 of the 1,060 gates on T7's placement.

Power by group of this run (``make lp_power_groups``, which reads the
run's ``power/instances.tsv``):

.. code-block:: text

   Power by group of build/signoff_1250_lp, on the workload (mW)
   group                      instances  internal switching   leakage     total
   SRAM macros (Liberty)             11     16.64      0.06      1.42     18.12
   flops and latches              24474     14.42      0.66      0.07     15.15
   clock gates                     1060      0.69      0.63      0.00      1.32
   clock tree buffers              1719      4.40      5.44      0.00      9.84
   hold buffers                   12156      0.48      0.15      0.00      0.63
   spare cells                      126      0.00      0.00      0.00      0.00
   other logic                   389527      1.90      4.46      0.08      6.44
   instances                     429073                                   51.50
   added by the configuration                                             28.80
   power_mw                                                               80.30

Clock slew: the attempts
------------------------

Each attempt below kept T7's flow up to the step it changed. The clock slew
is judged by sign-off at TT; the flow reads SS and FF only, so each attempt
aimed below 60 ps at TT through the SS figures it reads.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - attempt
     - what it changed
     - where it stopped
   * - T9: size at the tree stage
     - each gate whose clock pins read over 70 ps at SS on placement
       estimates steps up a drive, to ``ICGx5``, before the balance
       rounds (274 and then 62 gates)
     - the balance rounds then took other levels (1,048 delay cells), and
       the functional hold round's fresh global route came 2 edges over
       (7 on 6) at bank 2's pin edge (137.4 um, 141.4 um)
   * - T10: size on the routes, before the functional hold repair, up to
       the kit's widest ICG (``ICGx8DC``)
     - 156 gates up 176 drive steps, 6 of them to the 2.6 um wide ``DC``
       cells, read on the extracted wires, and routed again with the hold
       buffers
     - one ``clk_root`` hold path at 11.5 ps after the round (repaired on
       the gates' old wires), and 2 edges over at the pin edges of bank 1
       and channel 1's store; with the gates routed in their own pass ahead
       of the hold repair, hold came to +14.3 ps and one edge over (16 on
       15 at 136.8 um, 96.9 um), on the net of a moved ``DC`` gate
   * - T11: as T10 up to ``ICGx5``, and the registers of a gate still over
       split between it and a copy
     - 156 gates up 169 steps, 6 gates split (``clock_gate_copy_11`` and
       ``_354`` to ``_382``), gates routed in their own pass
     - hold +14.3 ps at FF; 2 edges over (4 on 3 and 5 on 4) at the pin
       edges of channel 1's store and bank 1
   * - T12: as T11, with the bank SRAMs' low-density pin strips widened
       from 3 to 4.5 um and given to the stores as well
     - the floorplan and every stage after it
     - global route: 2 edges over after repair (7 on 6) at bank 2's pin
       edge (137.4 um, 102.0 um)

Every miss was one track at an SRAM pin edge or over the banks, and each
change moved it to another edge; T7's own flow passed there by a small
margin. The gates' resizing itself worked: on T10 and T11 every gate read
at most 75 ps at SS on the routes after it. The release is layout T7's
flow, with ``routed_gate_slew_max`` left empty for release 3.1, and the
slew stands in ``signoff/pending`` as ``vicosa_cbr_1250_lp:clocks:slew/*``.
What would remove it at its cause is the gates' placement among their
registers at the tree stage: the writers' FIFO copies take 16 to 20
registers that stand far apart, and smaller clusters there (a lower
``gate_tree_sinks`` for those groups) would cut their wires rather than
drive them harder.

Sign-off of the release layout
------------------------------

The release layout is T7, built again by ``make THREADS=8 signoff_lp
SIGNOFF_FLAGS=--record`` on the flow of ``79a5196`` (with
``routed_gate_slew_max`` empty), byte for byte as T7: the same clock report
(276.5 to 347.8 ps), the same power to the hundredth of a milliwatt. The
run wrote release 3.1's row of ``runs/signoff.csv`` and shows the slew as
open through ``signoff/pending``::

   OPEN  clocks       17 of 19 items passed, 3853 s
         fail slew/func/TT: 93.113 ps (at most 60), u_writer0/g_entry[3].data[75]$_DFF_P_/CLK; 345 of 24474 pins over [open: ...]
         fail slew/shift/TT: 93.113 ps (at most 60), ... [open: ...]
   SIGNOFF OPEN vicosa_cbr_1250_lp (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran beside ``make release_sums``, which rebuilt releases 1.0, 1.1, 2.0
and 3.0 with the same flow, passed their own checks and matched all eight
sums of ``signoff/releases.sha256``.

Before and after
~~~~~~~~~~~~~~~~

Release 3.0 from its release run (``runs/1250-2.rst``), release 3.1 from
the run above and layout T7's own reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - power on the workload (mW)
     - 128.4
     - 80.3 (107.5 without the SRAM share, an estimate)
   * - power by group (mW): macros, flops, tree, gates, hold buffers, other
     - 45.32, 35.07, 11.90, 0, 0.44, 6.89
     - 18.12, 15.15, 9.84, 1.32, 0.63, 6.44
   * - setup, ``func`` at SS / TT / FF (ps)
     - +38.0 / +190.8 / +223.9
     - +29.1 / +165.0 / +207.7
   * - setup, ``shift`` at SS / TT / FF (ps)
     - +579.5 / - / -
     - +577.3 / +640.8 / +677.4
   * - hold, ``func`` at SS / TT / FF (ps)
     - +33.1 / +20.2 / +10.8
     - +22.7 / +21.3 / +12.3
   * - hold, ``shift`` at SS / TT / FF (ps)
     - +33.1 / +20.2 / +10.8
     - +22.7 / +16.5 / +12.3
   * - worst setup per clock, route timing (ps): ``clk_root``, ``clk_d2``,
       ``clk_d4``, ``hclk``
     - +31.0, +172.5, +275.4, +463.3
     - +23.9, +169.9, +243.2, +404.0
   * - worst setup per class, route timing (ps): merge pick loop, other
       merge, AHB-Lite and counters, clock-gate enables
     - +60.5, +35.8, +31.0, no gates
     - +52.6, +23.9, +28.1, +55.3
   * - ``clk_root`` insertion and skew at SS (ps)
     - 293.4 latest
     - 347.8 latest, 71.2 skew
   * - worst crossing skew (ps)
     - 47.0 (``shift``), 33.7 (``func``)
     - 50.1 (store writes, ``func``)
   * - clock slew at TT (ps, limit 60)
     - within the limit
     - 93.1 at 345 pins (open)
   * - hold buffers (instances named ``hold*``)
     - 9,239
     - 12,156
   * - SLVT share of logic cells
     - 4.1%
     - 5.4%
   * - synthesized cells, placed cells, cell area
     - 97,396, 113,742, 17,645.6 um2
     - 70,535, 90,632, 15,725.0 um2
   * - clock gates, delay cells, spare cells
     - none
     - 1,060, 1,222, 154 (17.35 um2)
   * - routed utilization
     - 70.3%
     - 64.7%
   * - wire length
     - 697,109 um
     - 671,967 um
   * - static IR drop, worst rail
     - 1.679%
     - 1.709% (11.97 mV)
   * - bench latency
     - 28 cycles
     - 30 cycles

Not checked on the release layout: a clean-clone ``make THREADS=8
signoff`` of all five releases and ``signoff run
signoff/vicosa_cbr_1250_lp.toml --release``; the TT slew of the routed
resizing (T10, T11 were not signed off); a fault simulation of the gates'
enables; the drop at 107.5 mW.

CI
--

``.ci/run`` from a clean clone of ``e0e76de`` under ``env -i`` with an empty
``HOME``, alone on the machine, passed with ``make ci`` in 1,176 s and
about 19.6 minutes for the whole script, the package step included: within
the 20 minutes, with little to spare. The longest steps were release 1.1's
bench, coverage and mutants (548 s) and release 3.1's early sign-off
(370 s); release 3.1's placement took 39 s, its equivalence 29 s
(EQUIVALENT) and its stitching 31 s. A first run of the same checks beside
a sign-off and a layout build took 1,582 s.
