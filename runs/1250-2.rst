Release 3.0, the 1,250 MHz grade: sign-off
==========================================

Layout H (``runs/1250-1.rst``) was the first layout of the grade through
the full sign-off. Its first two runs failed only in power, IR drop and the
record, all from the configuration. The layout itself was not changed.

First sign-off of layout H
--------------------------

From ``make THREADS=8 signoff_grade`` on layout H (``00a081d``, 8 threads),
in 34 minutes::

   PASS  slack        42 of 42 items passed, 535 s
   ERROR ir           0 of 1 items passed, 1170 s
         error run: the workload's power is not known (period/clk_root: the workload
         test=workload,seed=1 runs clk_root at 0.889 ns, and the mode func signs it off at 0.8 ns ...
   FAIL  power        3 of 4 items passed, 1170 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vicosa_cbr_1250 (not signed off): 26 passed; failed: power, ir, record

The grade signs off with release 1.1's design description, whose
``clk_root`` runs at 888.9 ps in every bench run, while the grade's mode
times it at 800 ps. Power needs the workload at the period of the mode.
The bench takes the period as a plusarg (``+period_ns``), so the grade's
configuration names the workload with ``+period_ns=0.8`` in
``power.workload``, and the other runs keep 888.9 ps. The record had no
row for the new configuration yet.

The second run (``02606b5``, ``--record``, 37 minutes) wrote the record
but wrote the workload as plusargs where sign-off wants the run's name
(``test=workload,seed=1``), so power and IR stopped again before they ran.
With the name in that form, ``signoff run signoff/vicosa_cbr_1250.toml
--only power,ir`` gave:

   PASS  power        4 of 4 items passed, 637 s
   PASS  ir           2 of 2 items passed, 847 s
   figures: power_mw=128.42 ... ir_drop_pct 1.679, ir_drop_mv 11.753

The worst pin is channel 1's descriptor store, as in release 2.0: 1.679%
(11.8 mV) on VSS and 1.581% on VDD, against the grade's 2.0%. Of the
128.4 mW, 74.1 mW are the macros' (their Liberty power and the
specification's figures), 11.9 mW the clock trees and 1.6 mW leakage. The
plan had estimated 129 mW and 1.68% by scaling release 2.0's figures.
``--record`` added ``power_mw`` to the record, which now holds the same 15
figures as the other configurations'. The run that signs the grade off is
the release run below.

Both full runs read the grade's period: sign-off's ``sdc`` check passed
22 items and recorded ``period_ns`` 0.8, and the early sign-off of ``make
ci`` wrote ``create_clock -name clk_root -period 0.800000`` into the
effective SDC of each mode (``timing/func/SS/effective.sdc`` and
``timing/shift/SS/effective.sdc`` of ``build/signoff_1250_early``).

Sign-off figures against release 2.0
------------------------------------

Both from sign-off of the routed layouts with 8 threads: release 2.0's
layout G (``runs/compact-2.rst``) at 888.9 ps, and layout H at 800 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (888.9 ps)
     - release 3.0 (800 ps)
   * - setup, ``func`` at SS / TT / FF (ps)
     - +62.3 / +174.8 / +206.6
     - +38.0 / +190.8 / +223.9
   * - setup, ``shift`` at SS (ps)
     - +666.9
     - +579.5
   * - hold, ``func`` at SS / TT / FF (ps)
     - +24.7 / +15.1 / +7.2
     - +33.1 / +20.2 / +10.8
   * - hold, ``shift`` at SS / TT / FF (ps)
     - +17.6 / +10.4 / +3.2
     - +33.1 / +20.2 / +10.8
   * - worst setup per clock, routed, SS (ps): ``clk_root``, ``clk_d2``,
       ``clk_d4``, ``hclk`` (route timing)
     - +50.3, +140.7, +297.7, +120.7
     - +31.0, +172.5, +275.4, +463.3
   * - worst slack per class, routed (ps): merge pick loop, other merge,
       AHB-Lite and counters, other ``clk_root``, parser
     - not reported then
     - +60.5, +35.8, +31.0, +41.4, +172.5 (route timing)
   * - crossings, routed (ps): ``clk_d2`` into ``clk_root``, ``clk_root``
       into ``clk_d2``, ``clk_root`` into ``clk_d4``, ``clk_d4`` into
       ``clk_root``
     - not reported then
     - +381.6, +275.9, +275.4, +495.6 (route timing)
   * - worst crossing skew (ps)
     - 56.4 (``shift``)
     - 47.0 (``shift``), 33.7 (``func``)
   * - insertion, latest register at SS (ps): ``clk_root``, ``clk_d2``,
       ``clk_d4``
     - 284.7, 313.2, 252.0
     - 293.4, 320.9, 274.0
   * - SLVT share of logic cells
     - 4.1%
     - 4.1%
   * - logic cells, cell area
     - 109,283, 17,383.1 um2
     - 113,742, 17,645.6 um2
   * - synthesized cells
     - 96,195
     - 97,396
   * - routed utilization (cells and macros over the core)
     - 69.6%
     - 70.3%
   * - wire length
     - 700,485 um
     - 697,109 um
   * - static IR drop, worst rail
     - 1.544%
     - 1.679% (channel 1's descriptor store, VSS)
   * - power on the workload
     - 118.7 mW at 1,125 MHz
     - 128.4 mW at 1,250 MHz
   * - coverage, mutants
     - 97.8% lines, 97.6% branches; 90%, 90%
     - 97.8% lines, 97.6% branches; 90%, 90%

Hold at FF rose from +3.2 to +10.8 ps, in both modes, with the routed hold
rounds. The flow's own route timing read +12.2 ps, so the gap to sign-off
was 1.4 ps on this layout, within the 12 ps margin.

Planted faults on layout H
--------------------------

``make grade_check_faults FAULTS=...`` caught all ten planted faults of the
project's own checks on the grade's layout, the new route-timing fault
(``clk_root`` at 700 ps stops the stage with -66.0 ps) and the equivalence
fault (``u_ahb/_0882_``, an AND2x2 made an OR2x2, NOT-EQUIVALENT with exit
1) included. ``make grade_equiv`` proved the grade's placed netlist equal to
the patched RTL. ``scripts/check_views.py --period 800`` on release 2.0's
views failed as it must (no ``clk_root`` at 800.000 ps in either SDC, and a
minimum period of 838.6 ps at SS).

The checks that end each routed hold round (hold at the 12 ps margin, and
no gcell edge over when the placement is routed globally afresh) got a
planted fault of their own, ``make grade_fault_routed_hold``: the checks
run on the first detailed route, before any routed repair, with the signal
layers cut to M2 to M4. Its first run showed that the fresh global route
judged nothing. The router skips a net that already has wires, so on a
routed database it stored no congestion at all, even on three layers, and
the "0 edges over" of layout H's rounds meant nothing. The check now
destroys every signal net's wires in its own session before it routes
(``9fc3ae5``), and the fault is caught::

   routed hold: under the 12 ps margin after repair: clk_root ff 0.6 ps, clk_d2 ff 9.0 ps,
   clk_d4 ff 9.0 ps, hclk ff 10.2 ps; 27 gcell edges over the derated capacity, first
   22 on 19 at (137.9400, 99.7500) - (138.5100, 100.3200)

With the wires taken off, layout H's final placement, all 3,900 routed hold
buffers included, routed globally at the derated capacity with no edge
over, both after the functional round and after the shift round
(``5_2_2_hold_func.txt``, ``5_2_route.txt``).

The equivalence fault was also caught on the netlists of releases 1.0 and
2.0 and on release 1.1's netlist before layout (``make
eco_fault_equivalence``), each NOT-EQUIVALENT with exit 1 on the swapped
copy after EQUIVALENT on the netlist as built.

CI
--

``make ci`` passed from a clean clone of ``42a373c`` under ``env -i`` with
an empty ``HOME`` in 965 s (16 minutes with the package step), on a machine
that ran release 1.0's sign-off of the release run at the same time, and
in 960 s from ``f6588a9`` before it. The grade's steps took 38 s
(placement), 23 s (equivalence), 17 s (stitching), 357 s (early sign-off)
and 1 s (floorplan check), the four-state check and the quiet run on the
patched RTL 0 s and 8 s. The four-state check read ``ID`` 0x43425202 and
``CW_FAIL0`` and ``CW_FAIL1``, so it ran on the patched RTL.


Release run
-----------

From a clean clone of ``9fc3ae5`` beside the project, with an empty
``build/``, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` ran in 188
minutes and exited 0::

   SIGNOFF PASS vicosa_cbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vicosa_cbr-eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS vicosa_cbr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/vicosa_cbr/results/5_3_fill.def: OK      (and the five other files of signoff/releases.sha256)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each sign-off ran with ``--release``, so the lock and the record were
judged and nothing could stay open. Releases 1.0, 1.1 and 2.0 came out
byte for byte as their release runs. Release 3.0's own checks passed
(clock reports, final check at 70.3% against 71%, views with ``clk_root``
at 800.000 ps, the chip's views, the drop-in check, 16 of 16 chains flushed,
``XCHECK PASS`` on the routed netlist), and its layout came out byte for
byte as layout H:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/vicosa_cbr_1250/results/5_3_fill.def``
     - ``7c21615127ac1b4d0b6d35aebbd239ef7ea9e7763e8d5346d3a8994f2122eea5``
   * - ``build/vicosa_cbr_1250/results/6_final.v``
     - ``50e8fd24b2a6d43ce5ab2bc4546049300ad256a32fb41779ca7bd1b1d5b9f789``

Not checked
-----------

The bench and gate runs of the grade's sign-off run ``clk_root`` at
888.9 ps, release 1.1's design description, and only the power workload
runs at 800 ps. The bench is cycle-based, so only the ratio to ``hclk``
(4.5 against 5) differs from the grade's clocks.
