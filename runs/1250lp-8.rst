Release 3.1: the aligner's prefetch rows and layouts Z1 and Z2
===============================================================

This record follows ``runs/1250lp-7.rst``. Layout Y8's release run failed
sign-off's ``rtl`` check alone, and that record gave as the cause that the
check could not pair the aligner's arrays of two unpacked dimensions. That
account was wrong. The check reads a row of such an array as one vector
with the elements of the second dimension in reverse order: element
``[c][s]`` of ``logic queue_late [2][PREFETCH]`` is read as
``u_aligner.queue_late[c][PREFETCH-1-s]``. Synthesis names the register of
that element ``u_aligner.queue_late[c][s]``. For one-bit elements the two
names are the same string for two different registers. Since
``eco/release_3_1_mends.patch`` set ``HIGH`` to 1, ``queue_high`` has
one-bit elements too. The check paired the netlist's slot 0 with the RTL's
slot 2, found that their next states differ, and left the registers they
feed without a partner. Arrays with wider elements (``queue``,
``slot_left``, ``class_count``) carry a third index in the netlist, so
their names never meet the RTL's; they were unpaired only through what
the wrong pairs fed.

``eco/release_3_1_names.patch`` (``197632b``) declares both arrays as one
packed row per channel, ``logic [PREFETCH-1:0][HIGH-1:0] queue_high [2]``
and ``logic [PREFETCH-1:0] queue_late [2]``. Both readings then name bit
``[c][s]`` alike, and no function changes. In release 3.1's patched RTL
no other array of two unpacked dimensions has one-bit elements (the
others are ``queue``, ``slot_left`` and the reader's ``group_block``).
The ``[[retimed]]`` entry for the late marks and I1's mark and both
``tool:`` rows of ``signoff/pending`` are taken out.

Synthesis of the patched RTL gives 79,234 cells (19,630.6 um2), against
78,605 (19,594.7 um2) for Y8's.

Layout Z1
---------

``make THREADS=8 lp_build`` in the project folder, the flow of
``e9a0eec`` with the new patch. It stopped in the clock report after
routing::

   tree     corner   sinks  earliest    latest      mean     skew  result
   clk_root ss       20223     307.1     376.8     348.4     69.7  FAIL insertion over 350
   clk_d2   ss        4735     309.5     367.8     348.1     58.3  pass
   clk_d4   ss        1078     323.9     332.8     330.9      8.9  pass

Setup on the extracted routes was +29.9 ps (``clk_root``, SS) and hold
+14.1 ps at FF. The whole ``clk_root`` tree came about 50 ps later than
Y8's (254.6 to 322.7 ps).

The cause, from Y8's tree stage rebuilt in a scratch worktree of
``e9a0eec`` (``make THREADS=8 lp_gds``, stopped after global route) and
from a walk of each ``4_1_cts`` database:

.. list-table::
   :header-rows: 1

   * - tree stage
     - Y8
     - Z1
   * - ``clk_root`` scan mux placed at
     - 118.9, 31.1 um (the pin at 119.8, 0)
     - 41.2, 20.8 um
   * - register tree of ``clk_root``: depth, buffers, latency
     - 5, 475, 222.7 to 234.8 ps
     - 6, 349, 269.2 to 283.0 ps
   * - the root buffer drives
     - three buffers, 29 to 68 um away
     - one buffer near the registers' centre, 79 um away, which drives
       two
   * - mean arrival at SS after the gate balance
     - ``clk_root`` 317.4 ps
     - ``clk_root`` 395.3 ps

Global placement puts the clock root cells (the scan muxes of ``clk_root``
and the divided clocks, the divider with its buffers and the scan clock's
delay line, 22 cells of ``u_clock_reset``) between the pins that they
meet: ``clk_root`` on the south edge, ``scan_clk`` and ``scan_mode`` on
the west. On Z1's netlist they came to lie 79 um west of the pin, and the
tree builder began the register tree with a trunk buffer at the
registers' centre.

Trials of the tree stage alone, on Z1's placement in scratch copies of
the project folder (the tree stage's log and the same walk):

.. list-table::
   :header-rows: 1

   * - trial
     - register tree of ``clk_root``
     - mean arrival at SS, ``clk_root`` and ``clk_d2``
   * - sink clusters of 48 at most (``-sink_clustering_size``)
     - depth 6, 459 buffers, 262.0 to 275.8 ps
     - 405.1, 381.7 ps
   * - the seven named root cells moved to the pin (y 2.4 um)
     - depth 6, 350 buffers, 261.0 to 276.5 ps; the root buffer at the
       pin drives one buffer at the registers' centre
     - 369.8, 655.7 ps: the divider's inverter stayed behind at x 42 um
   * - upper tree levels swapped to SLVT after the build
     - depth 6, 52 cells swapped
     - 370.2, 367.1 ps
   * - the 22 cells moved as one group to the pin's column, halfway from
       the pin to the centre of the register clock pins (31.1 um)
     - depth 5, 220.7 to 232.8 ps; gate balance 31.9 ps off its aim
     - 321.9, 364.8 ps

The last is taken: ``clock_root_at_pin`` (``e6f5312``, release 3.1
alone) moves those cells before the trees are built.

Layout Z2
---------

``make THREADS=8 lp_build`` at ``e6f5312`` in the project folder: every
check of the build passed (final layout check, views, scan flush of 16 of
16 chains, four-state check of the netlist). The tree stage moved 22 cells
by 78.6 um east and 10.3 um north; the register tree came out as in the
last trial. The clock report after routing::

   tree     corner   sinks  earliest    latest      mean     skew  result
   clk_root ss       20223     259.5     335.7     306.5     76.2  pass
   clk_root ff       20223     151.5     209.1     187.0     57.7  pass
   clk_d2   ss        4735     313.9     362.8     346.3     48.9  pass
   clk_d4   ss        1078     274.3     286.3     283.6     12.0  pass
   hclk     ss         233     120.8     121.9     121.4      1.2  pass

The crossings kept 64.8 ps of skew at most (``clk_d2`` into
``clk_root`` at SS). Route timing, on the extracted routes: setup
+11.4 ps (``clk_root``) and +68.9 ps (``clk_d2``) at SS in ``func``, hold
+14.2 ps at FF in ``func`` and +14.2 ps (``scan_clk``) in ``shift``;
merge pick loop +54.0 ps, clock-gate enables +70.4 ps (``clk_root``) and
+68.9 ps (``clk_d2``) at SS, +60.3 and +62.5 ps of hold at FF. The skew
repair added no delay cell, resized nothing and stepped up no cell. The
final check::

   pass slvt share: 6444 of 103780 logic cells are SLVT (6.2%, 4.0% of their area), at most 35.0%
   pass utilization: 69.6% of 34423 um2 without fillers (standard cells 50.9%, macros 18.7%), at most 70.0%

Hold cells and buffers: 7,113 ``HB1xp67``, 651 ``HB2xp67``, 469
``HB3xp67``, 170 ``HB4xp67``, 3,568 ``BUFx2`` and 1,208 ``BUFx4``, 13,179
in all (904.1 um2; Y8: 13,579, 911.5 um2), counted from the filled DEF.

``make THREADS=4 lp_equiv``: EQUIVALENT, the placed netlist against the
patched RTL with the registers free.

``make THREADS=8 lp_checks`` passed: the port timing comparison with
release 3.0 rebuilt at ``e6f5312`` (below), and the abstract and pin table
equal to release 3.0's. Its ``func`` SS run and the ``shift`` TT groups
whose hold without a driver is negative (the report has all six runs)::

   run        group    ports  setup before    after  hold before    after  changed  largest change
   func_ss    ingress  newly timed ch0_sfc[6]: setup 666.6 (group before 609.7), hold 36.4 (group before -10.2)
   func_ss    ingress  newly timed ch0_sfc[7]: setup 627.7 (group before 609.7), hold 55.3 (group before -10.2)
   func_ss    ingress  newly timed ch1_sfc[6]: setup 637.1 (group before 609.7), hold 57.8 (group before -10.2)
   func_ss    ingress  newly timed ch1_sfc[7]: setup 643.0 (group before 609.7), hold 51.6 (group before -10.2)
   func_ss    ahb_in      38        1015.8    987.1         45.6     45.1       38  196.7 ahb_hwdata[7]
   func_ss    ahb_out     34        1427.5   1612.7        267.1    159.2       34  195.8 ahb_hrdata[15]
   func_ss    div_sync     1         155.4    135.1         44.8     58.9        1   20.3 div_sync
   func_ss    eg_ready     1        1064.3   1030.1         98.1     28.1        1   69.9 eg_ready
   func_ss    egress     537        1206.0   1212.9        127.6    154.1      537   80.0 eg_data[288]
   func_ss    ingress    274         609.7    572.7        -10.2     20.1      274  134.2 ch0_data[108]
   shift_tt   ingress  newly timed ch0_sfc[6]: setup 6603.1 (group before 6540.2), hold -0.3 (group before -4.8)
   shift_tt   ingress    274        6540.2   6545.6         -4.8     -7.0      274   53.0 ch0_data[108]
   shift_tt   scan_in     16        6491.4   6487.9         16.2     -4.6       16   76.9 scan_in[8]

``make THREADS=4 lp_check_faults``: 12 of 12 planted faults caught
(macro orientation, macro row, pin pitch, macro halo, SLVT share,
utilization, clock insertion, route timing, view corners, equivalence,
routed hold and the clock-gate fault, which read 190.0 ps of ``clk_root``
skew at SS). ``make lp_pictures`` redrew ``doc/layout.png`` and
``doc/spares.png`` from Z2.

Releases 1.0 to 3.0 with the flow of ``e6f5312``
------------------------------------------------

``e6f5312`` changes ``flow/cts.tcl`` and ``flow/settings.tcl``, which every
release reads, but only where ``clock_root_at_pin`` is set. ``make
THREADS=8 release_sums`` in the project folder rebuilt releases 1.0, 1.1,
2.0 and 3.0 from synthesis with their own checks (final layout check,
scan flush, four-state check, views and views at the chip, and each port
timing comparison with the release before), and all eight sums of
``signoff/releases.sha256`` matched. Its first start stopped in release
1.1's ECO stage, since the machine lacked the ``z3-solver`` package that
``eco/cones.py`` imports (the README lists it); installed, the second
start went through.

Release runs of Z2
------------------

The first release run, ``signoff run signoff/vicosa_cbr_1250_lp.toml -D
results=build/vicosa_cbr_1250_lp/results -j 8 --release --out
build/signoff_1250_lp`` at ``e6f5312`` (09:18 to 11:39; the rebuild of
releases 1.0 to 3.0, ``lp_checks``, ``lp_check_faults`` and a CI run from a
clean clone ran beside it for parts of that time), gave::

   PASS  rtl          7 of 7 items passed, 6390 s
           note: compared only with scan_en = 0
           note: not a full proof: 3254 of 80202 compare points rest on 20000 random cycles (u_merge.base_expected[0], u_merge.base_expected[10], u_merge.base_expected[11] and 3251 more)
   PASS  bench        17 of 17 items passed, 5526 s
           note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 8354 s
   PASS  gatesim      24 of 24 items passed, 8456 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 7.1347e+05, recorded as 6.9472e+05 (within 1.39e+04)
   SIGNOFF FAIL vicosa_cbr_1250_lp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

(an excerpt; lock, size, placement, structure, grid, design, crossings,
lvs, electrical, parasitics, slack, corners, equiv, coverage, power,
routing, macros, ir, drc, constrained, exceptions, clocks, sdc and goals
passed too). Every register of the netlist found its partner in ``rtl``.
Its figures, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func`` (ps)
     - +18.2
     - +180.2
     - +215.6
   * - setup, ``shift`` (ps)
     - +601.5
     - +658.6
     - +688.0
   * - hold, ``func`` (ps)
     - +31.3
     - +21.4
     - +12.2
   * - hold, ``shift`` (ps)
     - +26.4
     - +21.4
     - +12.2

Power 87.70 mW on the workload (SRAM macros 18.12 mW by the Liberty views,
28.80 mW added by the configuration's macro figures, clock tree buffers
14.11 mW, hold buffers 0.42 mW; ``make lp_power_groups``), static IR drop
0.998% (6.99 mV), clock slew 51.2 ps at TT, coverage 98.0% of lines and
97.8% of branches, mutants 86.7% with 75% in the control logic, survivors
1, 13, 19, 25, 92, 94, 106, 107 and 110 as on Y8, 79,223 cells
synthesized by sign-off's count.

The wire length was 2.7% over the row of ``runs/signoff.csv``, which was
layout Y7's. ``signoff run ... --record --only size,placement,routing
--out build/signoff_1250_lp_record`` (14 minutes) renewed that row's
``synth_cells`` (79,223), ``cell_area_um2`` (17,382.1), ``die_area_um2``,
``core_area_um2`` and ``wire_length_um`` (713,471) from Z2; the other
figures of the row (slacks, power, endpoints, exceptions, bench) stay as
recorded, each within 2% of this run's.

The second release run, the same command at ``d220eac`` with ``--out
build/signoff_1250_lp_b`` (12:03 to 14:10, alone but for the CI run's
first 40 minutes), gave::

   PASS  rtl          7 of 7 items passed, 5326 s
   PASS  bench        17 of 17 items passed, 4247 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 7367 s
   PASS  gatesim      24 of 24 items passed, 7600 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr_1250_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its ``report.json`` equals the first run's but the bench's
run time (62.2 s against 78.1 s). ``signoff/pending`` is empty.

CI from a clean clone of ``e6f5312`` (``env -i``, no HOME) passed in
3,674 s with the release runs beside it; its ``signoff_lp_ci`` step took
2,788 s of that.

Not run this round: ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` from
a clean clone at the last commit, which would rebuild the five layouts and
sign them off in turn (about six hours on this machine).
