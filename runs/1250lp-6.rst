Release 3.1 with the aligner's marks and the invalidate slots
=============================================================

The store search of ``eco/release_3_1_search.patch`` left two faults.
The aligner ordered its heads by the sign of the difference of their
10-bit superframe counts, so two heads more than 511 superframes apart,
both of the last class, left the wrong way round. A ``CMD`` write of one
Port-ID was answered only once both stores had been searched, up to 18
``hclk`` cycles where release 1.0 takes 4. ``eco/release_3_1_mends.patch``
mends both, as its header describes. This record
covers the bench runs that show it, the synthesis area and the first
layout. It follows ``runs/1250lp-5.rst``. The runs were made on the RTL and
bench of ``e6b8a30``, where ``flow/1250_lp.mk`` applied the patch. The
commit after it takes the patch out of the build again (below).

The order of far heads
----------------------

Any count of fixed width wraps, so we gave up ordering far heads by their
counts. Every descriptor write marks the last descriptor of the other store
that is two age classes old or more, and a head goes first while the mark
made by the other head's write is held. Unmarked heads lie within 95
superframes, so the aligner keeps 8 bits of each count and drops bits 8 and
9 (256 registers). ``stall_apart`` holds a head of channel 0 through a
stall of 648 superframes while channel 1 sends no fragment for 547 and then
24 fragments of the same Port-ID. On the RTL before the mend, seed 1::

   BENCH ERROR heads 547 superframes apart after a stall: NO_ROOM 0, LOSS 1, LATE 1, expected 0 each, so a store overflowed or the heads left out of superframe order
   BENCH ERROR counter LATE reads 1, expected 0
   BENCH ERROR heads 547 superframes apart after a stall: 23 of 25 SDUs of Port-ID 00ca left

and the same at seeds 2 and 3. It passes on the mended RTL at seeds 1 to 3.
A checker bound into the aligner (``tests/cases/aligner_order_check.sv``)
widens every stored count past its wraps and fails when a head leaves
before an older releasable one. Sign-off's design check refuses a bench
that reaches inside the design (``bench/inside``, CI run of ``56f8e12``),
so it is appended to the patched bench by hand for its runs. On the old
RTL it fires in ``stall_apart``::

   aligner: channel 1's head of superframe 933 left before channel 0's of superframe 386

The answer to CMD
-----------------

The register block now answers a ``CMD`` write at once. Each invalidate of
one Port-ID takes one of eight slots with its own count of rows written
before it in each store, a search pass serves every slot waiting at its
start, and each fetch is checked against every slot. ``invalidate_wait``
holds 52 SDUs behind a stalled egress and writes ``CMD`` twelve times alone
and twelve times back to back. Wait states of each write, seed 1:

.. list-table::
   :header-rows: 1

   * - writes
     - before
     - after
     - limit
   * - alone
     - 9 each
     - 4 each
     - 4
   * - back to back
     - 9, then 10
     - 4, then 5
     - 5

A scratch copy of the test with 90 SDUs, 61 descriptors held on channel 0,
used at most five slots at seeds 1 and 2. ``invalidate_full`` and
``invalidate_random`` now hold the write to 4 wait states, and pass.

The CI run of ``138a85c`` failed sign-off's mutants check of the patched
RTL at 83.3% (25 of 30, at least 85). Two survivors were in the slots: the
fifth slot's row counts never loaded (survivor 1) and a count taken below
zero on a fetch (26). No test had five slots taken with a first invalidate
in the fifth, so ``invalidate_slots`` holds 88 one-fragment SDUs of 22
Port-IDs behind the stalled egress and writes ``CMD`` once for each, back
to back. Up to five slots are taken, and only the SDUs committed ahead of
the writes may leave. It passes at seeds 1 to 3, and fails at each on a
copy with the fifth slot's counts left unloaded (6 to 8 errors). Its first
form kept the held SDUs in an array of queues, which the simulator that
sign-off runs makes into one (CI run of ``78cbdbf``). The other two new
survivors are 25, a constant bit of the quiet counter, which ``make
quiet_test`` covers, and 94, the reset value of ``last_real``, which no
input can show, since the first write after a reset finds no held
descriptor and sets it.

Runs
----

All twelve bench runs, with the release's tests and the two new ones in the
last, passed at seeds 1 and 2 on the final RTL with the checker appended,
and so did ``stall_held_long`` at seed 1. Synthesis gives 78,605 cells and 19,594.7 um2 against
layout X8's 77,086 and 19,380.6 um2, the aligner 1,426.1 um2 against
1,171.9. A first layout at 8 threads (5 minutes to the routed hold round)
kept positive setup on the global routes (``clk_root`` +12.6 ps) but
stopped in the first routed hold round::

   Error: route_hold.tcl, 255 routed hold: 2 gcell edges over the derated capacity, first 7 on 6 at (137.3700, 141.9300) - (137.9400, 142.5000)

Not run at this commit: a routed layout of the mended RTL, its own checks,
its equivalence check and its sign-off, and the bench in Verilator beyond a
lint with the checker. The sign-off bench, coverage and mutants of the
patched RTL run in CI.

Mutants, and the patch out of the build
---------------------------------------

The CI run of ``e6b8a30`` passed the bench and coverage of the patched RTL
in the simulator that sign-off runs (the bench's runs took 73 s in all),
but the mutants check failed again at 83.3% (25 of 30). Survivors 1 and 26
still live there, although survivor 1's copy fails ``invalidate_slots`` in
the project's simulator; why the sign-off run does not kill it was not
found. The patch therefore stays in the tree, with its tests, but the
build does not apply it, and release 3.1 is built as at ``50cc386``. The
plan, the interface, the design review and the integration notes describe
the built design, so they keep the store search's wait and the 10-bit
counts until the patch is applied.

The patch in the build
----------------------

``4871b80`` applies the patch in the build again. The mutants that
sign-off draws are narrower than the copies we had made in the project's
simulator, which is why they lived:

* Survivor 26 lets slot 1's channel-0 count go below zero on a fetch.
  The old tests never fetched a row while a slot was pending, since they
  stalled the egress.
* Survivor 1 turns slot 4's channel-1 count into a decrement of its old
  value when slot 4 is taken in a cycle in which channel 1 fetches. Our
  copy had left both channels' counts unloaded.
* ``invalidate_slots`` took five slots at the nominal period, where we ran
  it, but only four at the grade's 800 ps, where sign-off runs every bench
  (``slot_watch``, a monitor bound into the aligner for that run alone).

``invalidate_slots`` now holds 24 Port-IDs with four SDUs each, so the
store is full (four SDUs dropped for room at seeds 1 to 3, counted in
``NO_ROOM``) and a pass reads about 61 rows; five slots are taken at both
periods. ``invalidate_flowing`` is new: one channel runs 18 superframes
behind the other, so the leading store holds about 54 descriptors that
every pass reads while the lagging channel flows; in four rounds of one to
four back-to-back ``CMD`` writes, the last is of a Port-ID whose new flow
follows at once on the lagging channel, and its slot (the first, second or
third) is still pending after every row written before it has been
fetched. It runs with each channel lagging. In the project's simulator at
the grade's period:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``invalidate_slots``, seeds 1 to 3
     - ``invalidate_flowing``, seeds 1 and 2
   * - patched
     - pass
     - pass
   * - slot 1's channel-0 count allowed below zero (survivor 26)
     - not run
     - 12 errors each
   * - slot 4's channel-1 count decremented at a take with a fetch
       (survivor 1)
     - not run
     - pass
   * - slot 4's counts never loaded (our earlier copy)
     - 8 errors each
     - not run

Sign-off of the patched RTL at ``4871b80``'s sources, ``signoff run
signoff/vicosa_cbr_1250_lp.toml --only design,bench,coverage,mutants``
(bench and coverage from the run before the last change of
``invalidate_flowing``, mutants from a run of their own after it)::

   PASS  bench        17 of 17 items passed
         note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         (26 of 30 caught, 3 of them by a hang; 15 of 20 in control logic)

Survivors: 1 (above: no test takes slot 4 in a cycle in which channel 1
fetches with a non-zero old count), 25 and 94 of the aligner (as before),
and 13, 19, 92, 106, 107 and 110.

The order checker fired at the grade's period in ``reset_ahb``, whose case
of channel counts 32 apart restarts both sources at a new base: it had
widened each channel's first count on its own, so the two widened counts
stood 256 apart while the raw counts were equal. ``48022cf`` widens a
channel's first count, or one that jumps, next to the other channel's, and
prints a pair with a head written while both channels ran more than 31
apart as not judged. With it appended, all twelve bench runs of the
design description and ``stall_held_long`` pass at seed 1, and the twelve
at seed 2, in the project's simulator on the patched RTL (two and six pairs not
judged in ``reset_ahb`` at seeds 1 and 2, all in its case of channel
counts 32 apart, none elsewhere), and it still fires in ``stall_apart`` on
the RTL before the marks.

Layouts Y1 to Y7
----------------

Each layout ran the whole flow from synthesis (``make lp_build``; Y1 to Y6
at 6 or 7 threads, Y7 at 8 threads, in a worktree of the commit that
follows ``4871b80`` and then copied into the project's ``build/``). The
synthesis is the same in all: 78,605 cells, 19,594.7 um2.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - Y1
     - the flow of ``7d3d874``
     - stopped in the functional routed hold round, 7 tracks on 6 at two
       gcell edges at bank 2's high SRAM, (137.37, 141.93) - (138.51,
       142.50), as the first layout of the last record
   * - Y2
     - scan chains walked column by column between the bank SRAMs' centres
     - no edge over in either hold round; every check of the flow passed
       but the final one: utilization 70.1% of the core (24,123 um2 after
       the hold rounds)
   * - Y3
     - columns over the banks' rows alone, stripes above and below
     - no edge over; the same area (24,123 um2); the clock report failed,
       ``clk_root`` skew 88.3 ps at SS
   * - Y4
     - Y2 with the ``HB`` hold cells free for every hold repair
     - 23,704 um2 after the hold rounds; route timing -43.0 ps at SS on
       ``div_sync`` to ``u_clock_reset/phase_sync_q``
   * - Y5
     - ``HB`` cells for the functional hold repairs only
     - 23,759 um2; route timing -25.3 ps on the same path
   * - Y6
     - ``HB1xp67`` alone
     - 23,823 um2; route timing -9.3 ps on the same path, now without an
       ``HB`` cell: ten plain buffers, four from the shift rounds
   * - Y7
     - Y5 with the skew repair resizing the cells of paths under 10 ps once
       a path misses functional setup
     - every check of ``lp_build`` passed (below)

On Y1, 129 of the 324 nets that spanned bank 2's high SRAM above its foot
were scan links (a count by net bounding box on ``5_2_1_detail``): the
stripe walk crosses every bank SRAM once in each 20-row stripe for each
clock tree, and the top stripe of the banks' rows crossed where the
overflow was. With the columns, 14 scan links span that SRAM on Y2's
scan-stitched placement. On Y2 the hold buffers were 11,971 ``BUFx2`` and
2,940 ``BUFx4`` (1,173 um2); on Y7 they are 7,514 ``HB1xp67``, 756
``HB2xp67``, 440 ``HB3xp67``, 69 ``HB4xp67``, 2,854 ``BUFx2`` and 853
``BUFx4`` (834 um2).

The ``div_sync`` path is timed in both modes. On Y6 its shift hold at FF
was +37.6 ps and its functional hold +72.3 ps after the shift rounds had
added their buffers, so the path was padded beyond either need, by rounds
that do not see functional setup. A trial of the resizing on Y6's
database at 0 ps margin turned one ``BUFx4`` into a ``BUFx2`` and brought
the path to +3.0 ps; Y7 aims for 10 ps and turned an ``HB2xp67`` and a
``BUFx4`` on it into ``BUFx2`` cells::

   0 delay cells
     hold15287: HB2xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
     hold24854: BUFx4_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
   2 cells resized for setup

Layout Y7
---------

The first release run of Y7 (``signoff run ... --release`` at
``ef18d3f``) failed sign-off's electrical check: three ``HB1xp67`` in a
chain, added by the routed functional hold round, had 366 to 404 ps of
slew at SS in both modes, against 320 ps. We stopped that run and
``3565690`` lets the skew repair step up every cell over its slew limit on
the extracted wires; on Y7 it turned the three into ``BUFx2`` cells, with
the stage's slacks unchanged (+11.8 ps setup at SS, +14.2 ps hold at FF)
and ``make THREADS=8 lp_build`` passing again. The figures below are from
that build.

``make THREADS=8 lp_build``: route timing +11.8 ps at SS (``other
clk_root``, ``u_aligner/g_channel[1].stale[6]``), hold +14.2 ps at FF,
merge pick loop +59.2 ps, clock-gate enables +43.9 ps at SS and +57.5 ps
of hold at FF, no gcell edge over in the hold rounds or the skew repair::

   tree     corner   sinks  earliest    latest      mean     skew  result
   clk_root ss       20223     254.0     322.1     299.1     68.1  pass
   clk_d2   ss        4735     283.1     340.8     321.2     57.7  pass
   clk_d4   ss        1078     260.8     278.2     274.3     17.4  pass

   pass slvt share: 7125 of 101352 logic cells are SLVT (7.0%, 4.5% of their area), at most 35.0%
   pass utilization: 69.0% of 34423 um2 without fillers (standard cells 50.3%, macros 18.7%), at most 70.0%

The views, the scan flush of all 16 chains and the four-state check of the
netlist passed. ``make lp_equiv`` gave EQUIVALENT. ``make lp_checks``
stopped in the port timing comparison with release 3.0: the inputs
``ch0_sfc[6]``, ``[7]``, ``ch1_sfc[6]`` and ``[7]``, timed for the first
time, have 571.6 to 588.6 ps of setup in ``func`` at SS against release
3.0's ingress worst of 609.7 ps (11.1 to 52.0 ps short over the six runs),
while the release's own ingress inputs now reach down to 540.0 ps, their
paths padded for hold (``doc/integration.rst``). Release 3.0 was rebuilt
with this commit's stage scripts in the same folder, and its filled DEF
and final netlist matched ``signoff/releases.sha256``.
