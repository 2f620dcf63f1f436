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
