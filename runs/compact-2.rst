Release 2.0, the compact derivative: sign-off
=============================================

Layout F (``runs/compact-1.rst``), the planned floorplan with no rows over
the bank SRAMs and the 10.8 um mesh, was the first to go through the full
sign-off. It passed 25 checks and failed three, each with one cause. Layout
G mended them, and this record also holds the derivative's figures against
release 1.1.

First sign-off, layout F
------------------------

From ``signoff run signoff/vicosa_cbr_compact.toml`` on F (commit
``c6f8ec6``, 8 threads)::

   FAIL  lvs          6 of 7 items passed, 481 s
         fail wells: 312 n-wells reach no tap (fill every row): 209.547,134.73 um, ...
   FAIL  electrical   12 of 13 items passed, 497 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
   FAIL  slack        39 of 42 items passed, 503 s
         fail hold/shift/SS: -0.024558 ns (at least 0), scan_in[10] to u_merge/u_table/expected[1148]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed, 1487 s
   figures: ... setup_slack_ns=0.049069 hold_slack_ns=-0.024558 ...

The wells: a query of one failing row (y 134.73 um, bank 3's channel)
listed the cells from tap to tap and found two gaps, 200.88 to 203.958 um
and 215.136 to 218.16 um, exactly the pin-edge strips. Placement leaves the
partial blockages at half density, and the filler placement then filled
none of their sites, so the n-wells of the channel's middle reached no tap.
The fill stage now removes partial blockages before it places fillers; they
only steer placement. Release 1.0 has none, so its fill is unchanged.

The port: chain 10's first flop (``u_merge/u_table/expected[1148]``, at
x 44.7 um) took ``scan_in[10]`` straight from the west pin. The clock
stage puts a buffer at every input that does not drive exactly one buffer,
inverter or register, and counted the flop's scan input as a register
input, while sign-off counts it as logic. Without a buffer the route of
about 60 um also lost the hold margin that placement-time repair had left
(+6.8 ps at SS there, -13.4 ps after routing in the flow's own report), and
no later stage repairs hold in ``shift``. The clock stage now buffers a
port whose one load is a scan input, which gave 32 port buffers in place of
28, and the routed ``shift`` hold at SS came to +25.2 ps in a trial folder.
Release 1.0 has no port that meets a scan input directly (its sign-off
passed ``port_buffers``), so its clock stage is unchanged.

IR drop on F, with the grid of the plan, was 10.81 mV (1.54%) at the worst
pin, a descriptor store on VSS, against 14.49 mV (2.07%) for E; the strip
above the banks no longer appears among the worst pins.

Sign-off of layout G
--------------------

Layout G is F with both fixes, built from synthesis with 8 threads
(``ed55007``; the committed settings rebuild it byte for byte). Its flow
gave 32 port buffers, no global-route edge over before or after repair,
+50.3 ps of setup at SS and +5.8 ps of ``shift`` hold at FF in route
timing, and 69.6% routed utilization. ``signoff run
signoff/vicosa_cbr_compact.toml --record`` then gave, in 33 minutes::

   PASS  lvs          7 of 7 items passed, 370 s
   PASS  electrical   13 of 13 items passed, 592 s
   PASS  slack        42 of 42 items passed, 597 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=36090 core_area_um2=34423 cell_area_um2=17383
     wire_length_um=7.0049e+05 power_mw=118.73 setup_slack_ns=0.062252 hold_slack_ns=0.003228 ...
   SIGNOFF PASS vicosa_cbr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold is +3.2 ps, in ``shift`` at FF, against +6.1 ps in release
1.1. The flow repairs ``shift`` hold with a 5 ps margin on placement
estimates only, and routing took part of it.

Against release 1.1
-------------------

Release 1.1's figures come from its release run (``runs/eco-1.rst``),
release 2.0's from layout G's sign-off and own checks. Slacks are sign-off's,
worst over each mode and corner; clock figures are the clock report's on the
extracted routes, at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - die (um), area (um2)
     - 255.096 x 160.920, 41,050.0
     - 239.544 x 150.660, 36,089.7 (87.9%)
   * - core area, free for cells (um2)
     - 39,271.5, 30,168.5
     - 34,422.7, 24,727.1
   * - placed utilization over the core
     - 59.5% (release 1.0)
     - 67.6%
   * - routed utilization over the core, cells over the free area
     - 61.3%, 58.5%
     - 69.6%, 70.9%
   * - logic cells routed, cell area (um2)
     - 111,541, 17,491
     - 109,283, 17,383
   * - wire length (um)
     - 747,971
     - 700,485
   * - setup at SS, TT and FF, ``func`` (ps)
     - +57.3, +170.6, +203.4
     - +62.3, +174.8, +206.6
   * - setup at SS, TT and FF, ``shift`` (ps)
     - +703.2, +753.1, +782.3
     - +666.9, +729.4, +764.4
   * - hold at SS, TT and FF, ``func`` (ps)
     - +22.0, +14.7, +6.8
     - +24.7, +15.1, +7.2
   * - hold at SS, TT and FF, ``shift`` (ps)
     - +22.0, +14.7, +6.1
     - +17.6, +10.4, +3.2
   * - insertion delay, latest register: ``clk_root`` (``func``,
       ``shift``), ``clk_d2``, ``clk_d4`` (ps)
     - 299.0, 315.5, 318.8, 264.0
     - 284.7, 299.7, 313.2, 252.0
   * - skew in the ``clk_root`` tree (ps)
     - 30.0
     - 26.2
   * - skew at the crossing registers, worst (ps)
     - 32.7 (``func``), 48.0 (``shift``, ``clk_root`` into ``clk_d4``)
     - 44.4 (``func``), 56.4 (``shift``, ``clk_root`` into ``clk_d4``)
   * - static IR drop (limit)
     - 2.089% (3%)
     - 1.544% (2.1%)
   * - power on the workload (estimate)
     - 119.2 mW
     - 118.7 mW
   * - SLVT share of logic cells
     - 3.8%
     - 3.5%

The crossing skew grew, as finding D5 expected, and stays within the 80 ps
target at SS and FF in both modes. Setup improved with the shorter wires.

Release run
-----------

From a clean clone of ``a3286c1`` beside the project, with an empty
``build/``, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` ran in 137
minutes and ended with exit 0::

   SIGNOFF PASS vicosa_cbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vicosa_cbr-eco1: 31 passed; not applicable: antenna, levels, faults
   build/vicosa_cbr/results/5_3_fill.def: OK
   build/vicosa_cbr/results/6_final.v: OK
   build/vicosa_cbr_eco/results/5_3_fill.def: OK
   build/vicosa_cbr_eco/results/6_final.v: OK
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, so the verdicts also stand for the
release bars. Every own check of the three layouts passed before its
sign-off. The filled DEF and final netlist of each release:

.. list-table::
   :header-rows: 1

   * - release
     - ``5_3_fill.def``
     - ``6_final.v``
   * - 1.0
     - ``c76f324d9c50d517...``
     - ``0b4c01320cb1120e...``
   * - 1.1
     - ``36c5b9de1c1d5651...``
     - ``8b2971ab53fd2542...``
   * - 2.0
     - ``c5d8ccdabc12dd92...``
     - ``81f3d73fe0908a10...``

Releases 1.0 and 1.1 equal their release runs and ``signoff/releases.sha256``,
and release 2.0 equals layout G as built in the project folder.

What was not checked
--------------------

The derivative's scripts passed ``make compact_checks`` (clock report, final
check, views and their check, the chip-level view runs, the scan shift
simulation of its 16 chains and the four-state check of the routed
netlist). The planted faults of the project's checks were run on layout G
too (``make compact_check_faults``, ``compact_scan_flush_fault``,
``compact_chip_views_fault``): each was caught but the equivalence fault,
which could not be planted, because ``tests/faults/gate_swap.py`` finds no
AND2 within five gates of ``ahb_hreadyout`` in the patched netlist. That
fault was seen to catch on release 1.0's netlist; the derivative's
equivalence check itself passed (``make compact_equiv``, EQUIVALENT).
``make quiet_test`` runs on release 1.0's RTL, as for release 1.1. Only one
seed and thread count (8) was used for each layout.
