Release 3.1 with its fixes: layouts V1 to V24
=============================================

Release 3.1's RTL now carries the fixes of ``eco/release_3_1_fixes.patch``
(the egress Port-ID, the late drops of the loss search and of a first
fragment, the open SDU at a first fragment, the aligner's age classes, the
first-slot ``MAX_SDU`` check and the ``hresetn`` synchronizer). Synthesis
gave 74,449 cells against layout T7's 70,535, and the placed design takes
62.6% of the core against 60.7%. This record follows ``runs/1250lp-2.rst``
and covers the layouts built on the new netlist until one met every
target of the flow, and that layout's sign-off. Slacks are at SS, hold at
FF, clock arrivals midway between early and late from the ``clk_root``
port. Every trial ran the flow to the routed clock report in a build
folder of its own, with the settings file of the release read under a
trial file that changed one or two settings; the routing of this flow takes
about three minutes, so a trial took 8 to 10.

Clock slew first
----------------

Layout T7's slew miss (93.1 ps at TT, ``signoff/pending``) came from gates
of 16 to 24 registers that stood far apart, while T7's gates of up to 12
registers read at most 53 ps. So release 3.1 now copies a gate with more
than 12 registers (``gate_tree_sinks`` 12): 1,851 gates and copies in
place of 1,060. Tried first on T7's RTL, that tree routed globally with no
edge over, and the functional hold round then came one track over at
x 134.5 um, y 96.9 um, below bank 2's high SRAM.

The congestion below and between the middle banks
--------------------------------------------------

Every layout of this series that failed stopped on one or two gcell edges
one track over the derated capacity, in global route or a hold round's
fresh global route, always with free tracks below the derating. The spots
were of three kinds: below bank 1's low and bank 2's high SRAMs, where the
read data of banks 0 and 1 runs along the row towards the reader in the
east; the foot of a middle channel; and the top of bank 2's channel, where
the address and control wires cross between the two halves of the bank.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - layout
     - what it changed
     - where it stopped
   * - V1
     - a strip of 6 um below bank 1's low and bank 2's high SRAMs at half
       density
     - placement check: 23 fixed taps under a partial blockage
   * - V2
     - the strip soft (no cells), 3 um
     - global route, 11 on 10 at x 142.5 um, y 99.8 um (the strip's east
       end, the foot of bank 2's pin edge)
   * - V3, V4
     - the placer judging room for wires on the router's derated capacity,
       or routability-driven placement
     - the same placement byte for byte, since the placer saw no
       congestion (its top 1% of bins at 0.82 to 0.84 of the target); the
       same edge
   * - V5
     - 200 rounds for the router after repair in place of 50
     - the same edge
   * - V6
     - no strip
     - global route, 20 on 19 at x 131.7 um, y 98.0 um
   * - V7
     - the strip reaching 10 um into both channels, to their middle
     - routed, both hold rounds clean; clock report: ``clk_root`` insertion
       354.6 ps (limit 350), skew 78.2 ps, the latest sinks behind gearbox
       copies on a late branch, within ``gate_late_max`` of the aim
   * - V8
     - the strip reaching 4 um
     - global route, 9 on 8 at x 100.3 um, y 141.4 um (top of bank 1's pin
       edge)
   * - V9, V10
     - V7 with ``gate_late_max`` 24 and 20 ps
     - global route, at the top of bank 2's channel (x 146 to 148 um,
       y 137 to 148 um)
   * - V11, V12
     - V7 with no gated group after the tree's ungated registers (99th
       percentile) in every balance round, ``gate_late_max`` 32 and 28
     - global route, top of bank 2's channel (x 153.3 um, y 140.8 um;
       x 147.6 um, y 141.9 um)
   * - V13, V14
     - V11, V12 with the tops of the channels of banks 1 and 2 kept free
       of cells for 4 um
     - routed clean; clock report: bank 0's SRAMs at 430 to 434 ps, their
       gates on a feed at 357 ps, the balance 127 to 130 ps off its aim
   * - V15, V16
     - the rule of V11 in the last round only, with and without the
       channel-top strips
     - V15 as V13; V16 stopped in the shift hold round at x 137.4 um,
       y 141.9 um (bank 2's high pin edge, top)
   * - V17, V18
     - V7 with the routed gate resizing on (``routed_gate_slew_max`` 60
       and 70 ps)
     - the resizing split the context SRAM's gate, which has one sink,
       and stopped on a division by zero; mended (an SRAM's gate stays
       whole). Then 215 and 63 gates stepped up, and both stopped in the
       shift hold round at the top of bank 2's channel (x 146 um)
   * - V19, V20
     - V17, V18 with the channel-top strips of banks 1 and 2
     - routed clean; the balance 129.8 ps off its aim, bank 0's SRAMs at
       435 ps
   * - V21, V22
     - the channel-top strip of bank 2 alone, resizing at 70 and 60 ps
     - routed clean; the balance 50.8 ps off its aim after four rounds,
       ``clk_root`` 263 to 359 ps (insertion 358.5 ps, skew 95 to 98 ps)
   * - V23
     - V21 with eight rounds
     - rounds 5 to 8 moved 162 to 180 gates each and the worst grew from
       50.8 to 99.0 ps; the gates went back to round 4's levels (the new
       rule below), routed skew 94.2 ps
   * - V24
     - V23 with a move only for a gain of 15 ps (``gate_move_gain``)
     - every target of the flow met (below)

V7 showed that the strip below the middle banks must reach into the
channels: ended at the SRAMs' edges it only moved the miss to its end.
V13 to V24 showed that the top of bank 2's channel, where every later miss
stood, routes once its rows there hold no cells, and that the same strip
in bank 1's channel changes the tree so that bank 0's SRAM gates land on a
late feed. What was left was the gate balance: with a gain of 10 ps its
rounds moved 90 to 180 gates each and did not settle, so a move must now
gain 15 ps, and the balance runs up to eight rounds and ends on the levels
that measured best (``flow/cts.tcl``).

Layout V24
----------

V24's settings are release 3.1's (``flow/1250_lp.tcl``): gates copied
above 12 registers, eight balance rounds with a gain of 15 ps, the soft
strip of 3 um below bank 1's low and bank 2's high SRAMs reaching 10 um
into both channels, the top 4 um of bank 2's channel free of cells, and
the functional routed hold round stepping up each gate over 70 ps at SS
(52 gates up 57 steps, none split).

.. code-block:: text

   gate balance, round 7: worst 33.5 ps from the aim, 5 gates moved
   gate balance, round 8: worst 37.2 ps from the aim, 4 gates moved
   gate balance, after 8 rounds: worst 32.8 ps from the aim

   tree     corner   sinks  earliest    latest      mean     skew  result
   clk_root ss       19389     270.3     335.1     309.0     64.8  pass
   clk_root ff       19389     155.6     203.6     188.3     48.0  pass
   clk_d2   ss        4691     285.6     343.5     320.2     57.9  pass
   clk_d4   ss        1078     283.0     297.1     294.2     14.1  pass

Tests of the fixes
------------------

Each of the five datapath fixes has a bench test, written from the
interface and the failing cases, which was seen to fail on the RTL before
the fixes, for the rule it checks, and to pass after them (simulator, seed
1, and seeds 2 to 5 with the same verdicts):

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - test
     - checks
     - before the fixes
   * - ``port_base_held``
     - every word of an SDU held at the stalled egress keeps Port-ID 0x0005
       across a ``PORT_BASE`` write, and 0x6205 across ``hresetn`` alone
     - ``eg_port_id 6205 from word 3 of an SDU that began as Port-ID
       0005``; 13 of 15 words with another Port-ID
   * - ``invalidate_waiting``
     - fragments 2 to 6 waiting at a ``CMD`` invalidate never come out
       after the newer SDUs; a waiting fragment that follows the first one
       commits; ``LATE`` 6, ``LOSS`` 0
     - ``unexpected SDU of Port-ID 00f1, 170 bytes`` after the last SDU
       sent; ``LATE`` 0, ``LOSS`` 2
   * - ``invalidate_open``
     - an SDU open at a ``CMD`` invalidate of one or of every Port-ID ends
       with the filler before the next SDU; ``TRUNCATED`` 1, then 3
     - ``eg_start on Port-ID 00f8 while its SDU of 127 bytes is still
       open``; ``TRUNCATED`` 0
   * - ``stall_long``
     - after ``eg_ready`` low for 24 and for 44 superframes, all 36 SDUs of
       the 4th to 15th superframe come out and ``NO_ROOM`` stays
     - after 44 superframes: 0 of 36 SDUs, 72 fragments dropped for room
   * - ``max_sdu_small``
     - with ``MAX_SDU`` 6, SDUs of 7 and 17 bytes keep at most 6 bytes and
       the filler; ``TRUNCATED`` 2
     - the 7-byte SDU whole, the 17-byte one as 16 bytes and the filler;
       ``TRUNCATED`` 1

Sign-off takes twelve bench runs at most, and the first sign-off run of
V24 failed its design check on 17. The five tests now run after
``backpressure`` in the bench's last run, each from both resets after the
one before has drained; the chained run passes on the fixed RTL and fails
on the RTL before the fixes. The twelve earlier runs and the quiet run pass
on both.

The fault of the ``hresetn`` crossing has no test, since a zero-delay
simulation cannot show it. Sign-off's crossing check takes the new
synchronizer (``u_clock_reset.u_sync_cfg.meta``) through its own entry in
release 3.1's configuration.

Sign-off of layout V24
----------------------

``make THREADS=8 signoff_lp SIGNOFF_FLAGS=--record`` on V24 passed every
check but ``clocks``, which failed only on the pending row of layout T7's
slew: nothing failed under it any more (53.5 ps at TT against 60). The row
went, and ``make THREADS=8 signoff_lp SIGNOFF_FLAGS=--release`` at
``03cecdf`` gave::

   PASS  slack        42 of 42 items passed, 634 s
   PASS  clocks       19 of 19 items passed, 2365 s
   PASS  gatesim      24 of 24 items passed, 2383 s
   PASS  mutants      2 of 2 items passed, 2649 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr_1250_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power by group of that run (``make lp_power_groups``):

.. code-block:: text

   group                      instances  internal switching   leakage     total
   SRAM macros (Liberty)             11     16.64      0.07      1.42     18.12
   flops and latches              25382     15.37      0.68      0.07     16.12
   clock gates                     1851      1.17      0.65      0.01      1.83
   clock tree buffers              3061      6.23      7.18      0.00     13.42
   hold buffers                   13387      0.49      0.18      0.00      0.67
   other logic                   355004      1.97      4.44      0.08      6.49
   added by the configuration                                             28.80
   power_mw                                                               85.45

The clock tree takes 3.6 mW more than on T7 (1,851 gates and copies, 2,534
delay cells against 1,060 and 1,222), and the fixes' registers 1.0 mW.
Its own checks (``lp_build``, ``lp_checks``, ``lp_equiv``,
``lp_check_faults``) pass, with 12 of 12 planted faults caught, and
``make release_sums`` rebuilt releases 1.0 to 3.0 with the flow of
``9c556b0`` and matched all eight sums. Mutant survivors on the fixed RTL
are 2, 13, 19, 91, 104, 105 and 108; none has a test yet.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - layout T7
     - layout V24
   * - synthesized cells
     - 70,535
     - 74,438
   * - routed utilization
     - 64.7%
     - 67.9%
   * - setup at SS, hold at FF (sign-off, ps)
     - +29.1, +12.3
     - +20.3, +12.4
   * - ``clk_root`` at SS (ps), skew
     - 276.5 to 347.8, 71.2
     - 270.3 to 335.1, 64.8
   * - clock slew at TT (ps, limit 60)
     - 93.1
     - 53.5
   * - power on the workload (mW)
     - 80.3
     - 85.5
   * - static IR drop
     - 1.709%
     - 1.207%
   * - sign-off
     - SIGNOFF OPEN (slew pending)
     - SIGNOFF PASS with ``--release``

CI from a clean clone of ``1b009eb``, under ``env -i`` with an empty
``HOME`` and alone on the machine: ``make ci`` passed in 1,282 s, over the
20-minute aim. Release 3.1's bench, coverage and mutants (692 s) and its
early sign-off (359 s) take most of it.

Not run: the full release run from a clean clone (``make THREADS=8
signoff``), which signs off all five releases in turn.
