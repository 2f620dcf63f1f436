Release 3.1 with its invalidate and aligner mends: layouts W1 to W9
==================================================================

The fixes of ``eco/release_3_1_fixes.patch`` left two faults. After a
``CMD`` invalidate the fragments of the old flow stayed where they were, in
the window or in a descriptor store, and later steered the Port-ID's new
flow. After a long stall with the channel counts far apart, the aligner
let a head that was far behind its own count go first although the other
channel's head was older. ``eco/release_3_1_order.patch`` mends both
(``doc/plan.rst``, Invalidate and Deskew aligner), and this record covers
the bench runs that show it and the layouts built on the new netlist until
one met every target of the flow, and its sign-off. It follows
``runs/1250lp-3.rst``. Slacks are at SS, hold at FF, clock arrivals midway
between early and late from the ``clk_root`` port. Every layout ran to the
routed clock report at ``THREADS=8``, in about ten minutes.

The invalidate
--------------

An invalidate cleared only the valid bit. With fragments 2 to 4 of Port-ID
0x0034 waiting for 1, the flow that the sender restarted at 40,449 came out
for six SDUs, and once it paused the old fragments were the oldest waiting
ones. The loss search found sequence 2 ahead of the expected value by the
signed 16-bit difference and skipped to it, and the rest of the new flow
was late. With 33 SDUs of 0x003A behind a stalled egress, the fragments
still in channel 0's store reached the window after the invalidate, the
first of them set the expected value, and the new flow was late behind
them.

The mend marks every fragment that was accepted before the invalidate. The
engine finds those in I1, I2 and the window by their Port-ID in the
command's cycle, and makes no commit in it. Those still in the stores carry
their Port-ID's epoch bit, which the invalidate toggles, and are late when
the bit at I1 is stale. A second invalidate of a Port-ID while the stores
still hold fragments from before the first joins a barrier set, which
catches the two toggles that cancel. A loss search on an invalidated
Port-ID is cancelled. With no waiting entry of an invalid Port-ID left, the
clean-up behind a first fragment and the restart of an unknown Port-ID in a
loss could no longer run. An assertion run on both (all twelve bench runs,
seeds 1 and 2) never saw them used, and they were removed.

The aligner
-----------

With channel 0 leading by 28 superframes and ``eg_ready`` low for 39, each
channel's held heads fell behind its own count, channel 0's by 60 and more
and channel 1's by 39. The rule that a head 32 or more behind its own count
goes first sent channel 0's heads out ahead of channel 1's older ones, the
window filled with fragments waiting for channel 1, and the loss that
followed made channel 1's fragments late. Each channel now counts its held
descriptors in four classes of 32 superframes, and the heads are ordered by
their epochs (the channel's epoch less the head's class) and then by their
low five bits. The count of each class is formed with and without a pop, so
that the pop only selects between them.

Bench runs
----------

Each new test failed on the RTL of ``eco/release_3_1_fixes.patch`` for the
rule it checks and passes on the mended RTL (the simulator, seed 1, with
the final testbench)::

   invalidate_ahead    6 of 12 SDUs of Port-ID 0034 left; LATE reads 10, expected 3;
                       LOSS reads 1, expected 0; 6 of 12 SDUs of Port-ID cc35 left
   invalidate_stored   16 of the 33 SDUs sent before the invalidate left ahead of the new flow;
                       19 of 23 SDUs of Port-ID 003a left; LATE reads 30, expected 17
   stall_skewed        LATE reads 6, expected 0; LOSS reads 6, expected 0;
                       skew of 28, stall of 39: 109 of 115 SDUs left
   invalidate_waiting  LATE reads 6, expected 9; LOSS reads 0, expected 1

``invalidate_search`` sweeps a ``CMD`` write over 16 rounds from 20 cycles
before to 40 after ``LOSS_TIMEOUT`` from the first waiting fragment's
header, so that the invalidate lands before, inside and after the loss
search, and checks each round's ``LOSS`` and ``LATE`` and the new flow. On
a copy of the mended RTL with the search's cancellation taken out it fails
in rounds 7 to 10 (seed 1), where the command lands during the probes::

   round 7, CMD write 8 cycles after LOSS_TIMEOUT: the loss search of Port-ID 0087 went on
   after its invalidate, LOSS counts 1 and 7 fragments of the new flow are late

On the mended RTL it passes with seeds 1 to 10. A command that lands in the
drain, before the probes, is harmless even without the cancellation, since
the probes then see only drops. ``invalidate_waiting``'s second case now
expects the outcome of the new rule, and on the old RTL it fails on it. Skews of 28 and 30 with stalls of
30 and 32 superframes passed on the old RTL too, as a control. Sign-off's
bench runs all twelve runs in its own simulator, the new tests chained
after ``backpressure``: ``signoff run signoff/vicosa_cbr_1250_lp.toml
--only lock,design,bench`` passed, 17 of 17 items, in 326 s on four cores.

Layouts
-------

The trial to global route first stopped on 15 gcell edges one track over
the derated capacity above channel 1's store (x 91.8 to 97.5 um, y 61.6
um), with the aligner's head-class register the worst ``other clk_root``
endpoint (+4.7 ps). With the class counts formed beside the pop it routed
globally with no edge over at +8.6 ps. The layouts then differed in how
the 512 epoch and barrier registers are clocked, since each arrangement
moved the ``clk_root`` tree:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - layout
     - epoch and barrier registers
     - result
   * - W1
     - one gate for all 512
     - routed at 70.3% (over 70%); the ``shift`` repair added 296 um2
       against about 105 before, with 622 scan inputs failing hold by up
       to 53.9 ps at FF; ``clk_root`` 272.8 to 372.9 ps, skew 100.0 ps
   * - W2
     - ungated
     - routed at 69.2%; ``clk_root`` 276.2 to 363.8 ps (skew 87.6 ps), the
       table's gates and I1 latest
   * - W3
     - the epoch in each Port-ID's gated group, the barrier ungated
     - the ``shift`` hold round came one track over at x 82.7 um, y 98.0
       um (the foot of bank 1's SRAMs)
   * - W4
     - as W3, with the unreachable clean-up removed
     - routed at 69.3%; ``clk_root`` insertion 356.5 ps, skew 71.8 ps, the
       epoch registers latest, pulled from their groups by three read
       multiplexers
   * - W5
     - W4 with a balance gain of 20 ps in place of 15
     - insertion 354.6 ps; the balance ended 44.2 ps off its aim against
       44.4 ps, so the gain was not the lever, and it stays 15
   * - W6
     - the epoch ungated beside the valid bits, the barrier ungated
     - ``clk_root`` insertion 351.7 ps; ``clk_d2`` 344.9 to 429.6 ps (skew
       84.7 ps) and both crossings over 80 ps
   * - W7
     - the epoch in sixteen gated groups, the barrier ungated
     - the ``shift`` hold round came four tracks over above bank 2's low
       SRAM (x 134.0 um, y 138.5 um)
   * - W8
     - both in sixteen gated groups of sixteen Port-IDs
     - every target of the flow met (below)
   * - W9
     - the epoch in each Port-ID's group, the barrier in sixteen groups
     - ``clk_root`` insertion 374.5 ps, the epoch registers latest

Two runs of W3's RTL to the tree stage alone, at seven threads (no barrier
set at all, and the barrier in sixteen groups), left the tree 111.7 and
81.1 ps wide, so the barrier set alone was not the cause. What settled it
was keeping the new registers out of the ungated tree and out of the
expected values' groups: with both in groups of their own the table's
gates came back to the tree's middle.

Layout W8
---------

W8 is the release's layout, built by ``make THREADS=8 lp_build`` at
``d3b6ab3`` (its filled DEF and final netlist are byte for byte those of
the first W8 run). The balance ended 41.5 ps off its aim after four rounds.

.. code-block:: text

   tree     corner   sinks  earliest    latest      mean     skew  result
   clk_root ss       19903     287.8     348.1     325.2     60.3  pass
   clk_root ff       19903     175.3     223.5     202.9     48.2  pass
   clk_d2   ss        4691     302.5     356.7     338.7     54.2  pass
   clk_d4   ss        1078     294.2     307.7     305.9     13.5  pass

   pass utilization: 69.1% of 34423 um2 without fillers (standard cells 50.4%, macros 18.7%), at most 70.0%
   pass slvt share: 5343 of 101840 logic cells are SLVT (5.2%, 3.4% of their area), at most 35.0%

Route timing gives +14.7 ps at SS (the epoch bit into channel 0's store,
``other clk_root``), +73.8 ps on the merge pick loop, +43.4 ps on the
clock-gate enables and +14.2 ps of hold at FF. Synthesis gave 76,879 cells
(19,352.0 um2) against V24's 74,438 (19,024.5 um2): the merge engine
3,357.3 um2 against 3,172.7, the aligner 872.3 against 770.1.
The final netlist has 1,915 gates and copies, 2,757 delay cells of the
balance, 14,262 hold buffers and the 154 spares.

Own checks on W8: ``lp_build`` passed (clock reports, route timing, final
check, views, scan flush of all chains, four-state check of the netlist),
and ``lp_quiet_test`` and ``lp_xcheck_rtl`` passed on the new RTL.
``lp_equiv`` (the placed netlist against the RTL) gave EQUIVALENT, and
``lp_check_faults`` caught 12 of 12 planted faults, run in a second build
folder on the first W8 run, whose filled DEF and final netlist are those of
the release's.

Sign-off
--------

``make THREADS=8 signoff_lp SIGNOFF_FLAGS=--record`` at ``d3b6ab3`` gave
SIGNOFF PASS, 28 checks, and renewed release 3.1's row of
``runs/signoff.csv`` (``c749ee9``)::

   PASS  slack        42 of 42 items passed, 1401 s
   PASS  bench        17 of 17 items passed, 1519 s
   PASS  power        4 of 4 items passed, 1763 s
   PASS  ir           2 of 2 items passed, 2098 s
   SIGNOFF PASS vicosa_cbr_1250_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make THREADS=8 signoff_lp SIGNOFF_FLAGS=--release`` then gave SIGNOFF
PASS, 29 checks and nothing open, at ``c749ee9`` and again at ``b5427eb``
with ``invalidate_search`` in the bench (coverage 97.9% of lines and
97.8% of branches there, the other figures unchanged)::

   PASS  slack        42 of 42 items passed, 664 s
   PASS  clocks       19 of 19 items passed, 2636 s
   PASS  gatesim      24 of 24 items passed, 2695 s
   PASS  mutants      2 of 2 items passed, 2895 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr_1250_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup is +22.9 ps at SS (the epoch bit from writer 0's capture into
its store), hold +11.0 ps at FF (bank 0's write data), clock slew 47.7 ps
at TT, power 86.24 mW and IR drop 1.066% (7.46 mV). Coverage was 97.8% of
lines and 97.6% of branches before ``invalidate_search``, and mutants 86.7% (26 of 30, two proved
equivalent) and 80% on the control logic. The survivors are 2, 13, 19, 30,
92, 105, 106 and 109. Survivor 30 is new: it takes away the mark of a
fragment released in the very cycle of an invalidate, which decides only
when that fragment's epoch has been toggled twice while the barrier does
not hold it, and no test aims a release at that cycle.

Power by group (``make lp_power_groups``):

.. code-block:: text

   group                      instances  internal switching   leakage     total
   SRAM macros (Liberty)             11     16.64      0.07      1.42     18.12
   flops and latches              25896     15.38      0.67      0.07     16.13
   clock gates                     1915      1.22      0.66      0.01      1.89
   clock tree buffers              3300      6.61      7.41      0.00     14.03
   hold buffers                   14262      0.51      0.18      0.00      0.70
   other logic                   342522      1.96      4.55      0.08      6.58
   added by the configuration                                             28.80
   power_mw                                                               86.24

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - layout V24
     - layout W8
   * - synthesized cells
     - 74,438
     - 76,879
   * - routed utilization
     - 67.9%
     - 69.1%
   * - setup at SS, hold at FF (sign-off, ps)
     - +20.3, +12.4
     - +22.9, +11.0
   * - ``clk_root`` at SS (ps), skew
     - 270.3 to 335.1, 64.8
     - 287.8 to 348.1, 60.3
   * - ``clk_d2`` at SS (ps), skew
     - 285.6 to 343.5, 57.9
     - 302.5 to 356.7, 54.2
   * - clock slew at TT (ps, limit 60)
     - 53.5
     - 47.7
   * - gates and copies, delay cells, hold buffers
     - 1,851, 2,534, 13,387
     - 1,915, 2,757, 14,262
   * - power on the workload (mW)
     - 85.5
     - 86.2
   * - static IR drop
     - 1.207%
     - 1.066%
   * - mutants, all and control
     - 90%, 80%
     - 86.7%, 80%

Not checked: a release in the very cycle of a second invalidate (survivor
30) has no test. The barrier's
move (N1) and heads older than about 96 superframes (N2) are argued in the
plan, not simulated.

CI from a clean clone of ``b5427eb`` (``env -i``, ``HOME`` empty), with the
release run of ``b5427eb`` beside it: ``make ci`` passed in 1,448 s, over
the 20-minute aim; release 3.1's bench, coverage and mutants took 940 s of
it.
