Release 1.1, the first ECO
==========================

Release 1.1 adds the ``CW_FAIL0`` and ``CW_FAIL1`` counters and the new
``ID`` value (``doc/plan.rst``, Release 1.1) as an ECO on the routed
database of release 1.0. This record gives the size of the change, the
frozen check's figures, timing before and after, the steps that failed on
the way and what was not checked.

The change
----------

``eco/release_1_1.patch`` changes five RTL files by 43 lines (two ports
through the parsers and writers, one register in each writer, two counters
and their event registers in the counter block, two constants in the slave)
and the three testbench files. Synthesis of the patched copy gave 96,206
cells against the release's 97,175, and only 3,478 of the 25,977 register
and port endpoints kept the same gates, so the synthesized netlist is no
guide to what changed.

``eco/cones.py`` compared every endpoint of the two netlists on 65,536
random patterns and proved the 694 endpoints of the slave and the counter
block, from ``6_0_cones.txt``::

   endpoints: 25907 before, 25977 after
   new registers: 70
   proved unchanged: 694 in u_ahb/, u_csr/
   undecided: 0
   changed endpoints: 43
   cone cells: 669

From ``6_1_eco.txt``::

   registers added: 70
   cone cells added: 669
   cells removed: 351
   changed registers: 113 endpoints, new registers included
   loads moved to a nearer buffered copy: 60
   nets rerouted: 1330

Frozen check
------------

The sign-off's frozen check compares the ECO layout with release 1.0's
filled DEF. With the committed exceptions (the 351 removed cells and the 70
added registers, ``signoff/vicosa_cbr_eco_frozen.toml``) every kept item
passes::

   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass layer/V7: 0 changes
   ...
   pass listed: 0 frozen.except names that match no change
   figures: cells_added=748 cells_removed=351 cells_resized=0 cells_moved=0 nets_rerouted=1751

The 748 added cells are the 70 registers, the 669 cone cells and 9 buffers
that repair added. Fill was removed and laid again by the ECO, and the
placement item reports no filler among its changes.
To measure which layers changed, the check was run once more with every
layer listed (a scratch copy of the configuration, not committed). Nets
with a changed shape, by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
   * - M1, V1
     - 1,697
   * - M2, V2, M3
     - 1,744, 1,718, 1,724
   * - V3, M4
     - 1,218
   * - V4, M5
     - 739, 740
   * - V5, M6
     - 319
   * - V6, M7
     - 153
   * - V7, M8, V8, M9
     - 0

These are the ECO's targets in ``doc/plan.rst``, as goals in
``signoff/vicosa_cbr_eco.toml``.

Timing before and after
-----------------------

Worst slack of each mode and corner from sign-off's ``slack`` check, release
1.0 against release 1.1, both from the clean-clone run of ``ae9d6d5``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps), 1.0 and 1.1
     - hold (ps), 1.0 and 1.1
   * - func
     - SS
     - +57.3, +57.3
     - +22.0, +22.0
   * - func
     - TT
     - +170.3, +170.6
     - +14.7, +14.7
   * - func
     - FF
     - +203.2, +203.4
     - +6.8, +6.8
   * - shift
     - SS
     - +703.2, +703.2
     - +22.0, +22.0
   * - shift
     - TT
     - +753.1, +753.1
     - +14.7, +14.7
   * - shift
     - FF
     - +782.3, +782.3
     - +6.8, +6.1

The worst paths are those of release 1.0 except for hold in shift at FF,
where a new chain link is now the closest. Port slacks before and after are
in ``doc/integration.rst``, Release 1.1.

Release run
-----------

From a clean clone of ``ae9d6d5`` beside the project folder, with ``build/``
a link to an empty folder, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
took 88 minutes. Release 1.0 came out byte for byte as in its own release
run (filled DEF ``c76f324d...``, final netlist ``0b4c0132...``) and gave::

   SIGNOFF PASS vicosa_cbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO then came out byte for byte as in the project folder (filled DEF
``36c5b9de...``, final netlist ``8b2971ab...``), its own checks passed
(clock report, final layout check, views and their check, chip-level view
check, ``make eco_equiv``, scan shift of 16 chains, four-state check of the
routed netlist), and::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS vicosa_cbr-eco1: 30 passed; not applicable: antenna, levels, faults, record

The record's rows of ``vicosa_cbr-eco1`` were written by that run and
committed, and ``signoff run signoff/vicosa_cbr_eco.toml --release`` on the
same results then took 42 minutes::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr-eco1: 31 passed; not applicable: antenna, levels, faults

The checks that do not apply say why::

   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

Steps that failed on the way
----------------------------

#. Random patterns alone found only the 32 bits of the snapshot register.
   The slave's decode of 0x06C and 0x070 needs about 20 address and
   control bits at once, which no pattern reached, and ``ID`` differs only
   on a read of address 0. The equivalence check of the release netlist against the
   patched RTL stopped at the first difference (``ahb_hrdata[0]``) and
   named no other point. The endpoints of the slave and the counter block
   are now also compared by proof (z3), which found the 11 slave registers.
#. The first comparison saw 656 changed gearbox and reorder registers. The
   netlist reader took no concatenation, so the SRAMs' bus outputs looked
   undriven and got other random values in each netlist. With buses read,
   none of them differ.
#. The first cones ran through the reset-bypass cells that the RTL
   instantiates (``u_clock_reset/u_reset_root/u_bypass``) and would have
   copied them, with new paths from ``rst_n``. Cones now end at any cell
   that keeps its RTL name in both netlists.
#. Moving loads to the nearest buffered copy moved a new buffer's input to
   its own output. The constraint read of the route stage failed::

      Warning: There are 5 combinational loops in the design.

   New cells are no longer taken as copies.
#. ``repair_timing`` after the first global route resized 6,136 release
   cells (1,856 up, 4,014 to another threshold) and rebuilt 4 cones to mend
   19 endpoints of the new counters, and the next incremental route then
   removed the wires of 7,268 nets. Every release cell is now dont_touch
   during repair, which then sized 204 new cells, added 5 buffers and
   rerouted nothing else.
#. The chain tracer stopped after 251 flops of chain 0, where repair had
   put an inverter pair between two chain flops. It now passes inverters
   as well as buffers, and then reproduces the release's chain report.
#. The first sign-off of the ECO layout took the patched RTL's own
   synthesis as ``files.synth``, and ``equiv`` could not decide the parser
   registers after 48 minutes::

      ERROR equiv        5 of 6 items passed, 2877 s
              error registers: 2439 of 24443 registers' next states are undecided: u_parser0.filtered, ...

   The final netlist keeps release 1.0's gates almost everywhere, which
   that synthesis does not. ``eco/synth_netlist.tcl`` now makes the same
   edit on release 1.0's synthesized netlist, which gives the ECO's
   netlist before layout (97,614 cells). ``make eco_equiv`` proves it equal
   to the patched RTL, guided by the release synthesis's stages
   (EQUIVALENT in 75 s), and sign-off's ``equiv`` then proved the final
   netlist equal to it in 120 s. Sign-off's ``rtl`` check compares the
   final netlist with the patched RTL directly and passed, with 3,068 of
   74,831 compare points resting on random cycles.

Not checked
-----------

* The bench has no case with a ``div_sync`` pulse that moves the phase
  (finding E1), does not wrap a counter and does not measure the wait
  states of a counter read (E4).
* The ECO stage has no hold repair of its own. Hold on the new paths is
  judged by sign-off at SS and FF, and the run met it.
* The ECO stage does not fail on global-route overflow, as the release's
  global-route stage does. Neither congestion report was written in this
  run, which the router does only where an edge is over its derated
  capacity.
* ``quiet_test``, the long run for the aligner's quiet counter, runs on
  release 1.0's RTL only. The patch leaves the aligner as it is, and
  mutant 1 survives the patched bench as it did release 1.0's.
* Of the project's planted faults, ``scan_flush_fault`` (both kinds),
  ``xcheck_fault`` (both runs, on the patched four-state bench) and
  ``chip_views_fault`` were run on the ECO layout in the project folder and
  each was caught. ``check_faults`` plants faults in the floorplan and
  final-layout checks of release 1.0's stages and was not run on the ECO;
  ``quiet_test_fault`` concerns release 1.0's RTL.
