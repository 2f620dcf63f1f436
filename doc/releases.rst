Vicosa-CBR releases
===================

Vicosa-CBR is the upstream channel-bonding receiver of one 50G-PON OLT port.
Two FEC-decoded wavelength streams of 128 bits per ``clk_d2`` cycle come in on
the south edge. XGEM frames are delineated and HEC-checked, fragments are
aligned by superframe, put back into sequence order per XGEM Port-ID with one
commit per ``clk_root`` cycle, joined into SDUs and sent out on one 512-bit
valid/ready stream on ``clk_d4``. An AHB-Lite slave holds configuration and
counters. The block is hardened in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C),
and at 1.25 GHz in release 3.0, and instanced eight times by the chip.

Release 1.0 is the first layout, at 1.125 GHz on a die of 41,050.0 um2.
Release 1.1 adds two counters of ingress words with a codeword failure,
made as an ECO on the routed layout of release 1.0. Release 2.0 is a compact
derivative: release 1.1's function laid out afresh on a die 12% smaller.
Release 3.0 is a 1,250 MHz grade of release 2.0, on the same outline with
the same pins. Each release below has its targets against measured figures,
the runs behind them, its hand-off views and the limits it leaves open,
newest first. Release 3.1, a lower-power version of release 3.0, is still
being built, and its targets are kept in the README until it has been
measured.

File paths are given from the folder of this document. Commands, and the
``build/`` folders they write, are given from the repository root.

Release 3.0
-----------

Release 3.0 is release 1.1's RTL (``../rtl/`` with
``../eco/release_1_1.patch``) on release 2.0's die, with the same pins,
order, layers and absolute positions, closed with ``clk_root`` at 800 ps
(1,250 MHz), ``clk_d2`` at 1,600 ps and ``clk_d4`` at 3,200 ps in both modes
and at every corner. The port budgets
keep their absolute figures, and the static IR drop is held to 2.0% per
rail (``../signoff/vicosa_cbr_1250.limits.toml``). ``plan.rst`` (1,250 MHz
grade) gives the budgets of each class of paths, the trees at the crossings,
hold after routing and what the speed costs in area, ``design_review.rst``
(Release 3.0 review) its review, and ``integration.rst`` (Release 3.0)
what the chip sees change. The trial and the first layout are recorded in
``../runs/1250-1.rst``, the sign-off in ``../runs/1250-2.rst``. The grade
builds into ``build/vicosa_cbr_1250`` with ``../flow/1250.tcl`` read over
``../flow/compact.tcl``; ``make THREADS=8 signoff_grade`` builds and signs off
the grade alone, and any stage runs on it with the prefix ``grade_``.

No class of paths needed an RTL change, so the grade has no second patch.
The floorplan is release 2.0's. The flow gained a hold repair on the
extracted routes in each mode, to a 12 ps margin, and its route-timing stage
now stops on any negative slack. Setup repair on global routes runs only
where a setup slack is negative, which leaves releases 1.0 and 2.0 as they
were.

.. image:: layout.png
   :alt: routed 1,250 MHz grade, eight bank SRAMs back to back along the
         north edge

The picture shows the routed design of release 3.0 (cells only, wires
hidden): the eight 256x64 bank SRAMs in four mirrored pairs, back to back
along the north edge, with their logic in the channels between the halves of
each pair and an empty strip above them, the two descriptor stores above
their parsers, and the context SRAM at the east edge. Release 2.0 has the
same floorplan. ``make grade_picture
PICTURE_SOURCE=build/vicosa_cbr_1250/results/5_2_route.def`` makes it.

Layout H of ``../runs/1250-1.rst``, built from ``00a081d`` with 8 threads
(the later commits rebuild its filled DEF and final netlist byte for byte),
passed 26 checks of ``../signoff/vicosa_cbr_1250.toml`` at 800 ps in its
first full sign-off and failed power and IR drop only, because the power
workload ran at release 1.1's period. With the workload named at 800 ps,
``signoff run --only power,ir --record`` passed both (128.4 mW, 1.679%).
The project's own checks of the layout passed (``make grade_checks``: clock
report, final layout check, views at the block and the chip, the drop-in
check of the abstract and pin table, scan shift simulation, four-state
check of the routed netlist), and every planted fault of those checks was
caught on it. Every figure of the table below comes from those runs.

From a clean clone of ``9fc3ae5`` beside the project, with an empty
``build/``, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` ran in 188
minutes and exited 0: release 1.0 gave **SIGNOFF PASS** (29 checks), release
1.1 **SIGNOFF PASS** (31), release 2.0 **SIGNOFF PASS** (29), all three byte
for byte as their release runs (``sha256sum --strict -c
signoff/releases.sha256`` OK on all six files), and release 3.0 gave
**SIGNOFF PASS** for ``../signoff/vicosa_cbr_1250.toml`` with 29 checks, the
lock and the record included, so nothing is open. Its filled DEF and final
netlist came out byte for byte as layout H's (``7c216151...``,
``50e8fd24...``), and every own check passed on all four layouts, the
drop-in check of release 3.0's abstract and pin table included. The commits
after ``9fc3ae5`` change only documents (this folder, ``../runs/`` and the
README).

.. list-table:: Release 3.0 against its targets (release 2.0 in parentheses)
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - clock period
     - ``clk_root`` 800 ps, ``clk_d2`` 1,600 ps, ``clk_d4`` 3,200 ps
     - signed off at these periods; the views' minimum ``clk_root`` period
       769.0 ps at SS
     - sign-off ``sdc``, ``slack``; ``make grade_check_views``
   * - setup at SS, TT and FF
     - no negative slack
     - +38.0 ps worst (``func`` at SS; +62.3 ps at 888.9 ps), estimate
       through the SRAMs
     - sign-off ``slack``
   * - hold at SS, TT and FF
     - no negative slack
     - +10.8 ps worst (FF, both modes; +3.2 ps), estimate through the SRAMs
     - sign-off ``slack``
   * - merge pick loop, one ``clk_root`` cycle
     - 776 ps after uncertainty
     - +60.5 ps routed on the worst path into the pick register; the worst
       merge engine path (loss timer) +35.8 ps
     - ``make grade_route_timing`` (``5_5_classes_func.txt``)
   * - insertion delay
     - ``clk_root`` 350 ps, ``clk_d2`` and ``clk_d4`` 420 ps
     - latest register 295.5 ps (``clk_root``, ``shift``), 320.9 ps
       (``clk_d2``), 274.0 ps (``clk_d4``) at SS
     - ``make grade_clock_report_route``
   * - skew in a tree, and at the crossing registers
     - 80 ps
     - 21.2 ps (``clk_d2``), and 47.0 ps (``clk_root`` into ``clk_d4``,
       ``shift``; 56.4 ps) at SS
     - ``make grade_clock_report_route``
   * - utilization
     - 70% routed, 71% where a trial shows no overflow and a clean route
     - 70.3% routed over the core (69.6%); no overflow after repair or in
       either hold round, 0 router violations
     - ``make grade_check_final``, ``make grade_route_detail``
   * - global route
     - no overflow
     - 0 gcell edges over the capacity derated by 25%, before and after
       repair
     - ``make grade_route_global``
   * - static IR drop
     - 2.0% per rail
     - 1.679% (1.544%), estimate from the specification's macro power
     - sign-off ``ir``
   * - power
     - none
     - 128.4 mW on the workload at 1,250 MHz (118.7 mW at 1,125 MHz),
       estimate
     - sign-off ``power``
   * - SLVT share
     - 35% of cells at most
     - 4.1% of 113,742 logic cells (4.1% of 109,283)
     - ``make grade_check_final``
   * - cells
     - 150,000 synthesized
     - 97,396 synthesized, 113,742 routed (96,195 and 109,283)
     - sign-off ``size``, ``placement``
   * - die area, pins
     - 36,124.0 um2 at most; release 2.0's outline and pins
     - 36,089.7 um2, 239.544 x 150.660 um; LEF outline and pin table equal
       to release 2.0's
     - sign-off ``goals``, ``make grade_check``
   * - function
     - release 1.1's bench; equivalence
     - bench, gate-level runs, coverage 97.8% of lines and 97.6% of
       branches, mutants 90% and 90%; placed netlist equal to the patched
       RTL
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``,
       ``equiv``, ``rtl``; ``make grade_equiv``
   * - DRC, LVS
     - none
     - 0 router violations in the route and both hold rounds, sign-off
       ``drc`` and ``lvs`` pass
     - sign-off ``routing``, ``drc``, ``lvs``
   * - scan chains, unknowns after reset, views at the chip
     - every chain shifts; no unknown output; views within 5 ps
     - 16 of 16 chains; none unknown; every port bit within, both modes
       at SS, TT and FF
     - ``make grade_checks``
   * - releases 1.0, 1.1 and 2.0
     - rebuilt byte for byte
     - filled DEF and final netlist of each equal to
       ``../signoff/releases.sha256``
     - ``make signoff`` (``release_sums``)

Release 3.0 views and build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make THREADS=8 grade_checks`` builds release 3.0 and writes its views into
``build/vicosa_cbr_1250/views``. Its LEF and pin table are release 2.0's,
byte for byte, so the chip keeps its floorplan. The GDS, netlist, SPEF and
Liberty views change, and the SDCs carry the 800 ps clocks with the same
port budgets (``integration.rst``, Release 3.0).

``make THREADS=8 signoff_grade`` takes the patched RTL through synthesis at
800 ps and the flow to GDS on release 2.0's floorplan with the routed hold
rounds, runs the project's own checks (``make grade_checks``, with the
drop-in check of the abstract and pin table against release 2.0's views)
and signs off with ``../signoff/vicosa_cbr_1250.toml``. ``make
grade_check_faults`` runs the planted faults of those checks on release 3.0,
the fault of the routed hold checks included.

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``../signoff/pending``, and the testbench keeps no
pending list. These limits remain in release 3.0:

* The two tightest classes of paths, the AHB-Lite and counter paths on
  ``clk_root`` (+31.0 ps routed, +38.0 ps at sign-off) and the ``hclk`` into
  ``clk_root`` bound (+39.9 ps), end on ``u_csr`` registers whose D pins
  carry hold buffers of the ``shift`` repair (up to 280.7 ps at SS). In
  shift the ``hclk`` tree reaches its registers about 120 ps before
  ``clk_root``'s, because only the divided clocks' scan inputs have a delay
  line. A delay line on the ``hclk`` mux would give that time back, but it
  is an RTL change, which the grade did not need (``design_review.rst``,
  F2).
* The grade's sign-off runs the bench and the gate-level runs with
  ``clk_root`` at release 1.1's 888.9 ps, from release 1.1's design
  description; only the power workload runs at 800 ps. The bench is
  cycle-based, so only the ratio of ``hclk`` to ``clk_root`` differs.
* Routed utilization is 70.3% against the grade's ceiling of 71%, raised
  from 70% on the evidence of layout H (no global-route overflow after
  repair or in either hold round, no router violation), which leaves 0.7
  points for a later change on its database.
* The parser's worst path runs through the HEC syndrome in one ``clk_d2``
  cycle and keeps +172.5 ps of its 1,552 ps on SLVT cells there
  (``design_review.rst``, F7).
* The trial's ``shift`` hold was judged on placement estimates only; the
  global-route stage times functional mode.
* CI runs the grade's layout stages through placement, and no longer
  release 2.0's. Only ``make signoff`` rebuilds releases 1.0 and 2.0, and
  compares them with ``../signoff/releases.sha256``.

Release 2.0
-----------

Release 2.0 is release 1.1's RTL (``../rtl/`` with ``../eco/release_1_1.patch``),
synthesized afresh with the release's script and laid out on a die of
239.544 x 150.660 um (36,089.7 um2, 87.9% of release 1.0's 41,050.0 um2),
with every target of the specification at the same limits, and a static IR
drop of 2.1% per rail instead of 3% (``../signoff/vicosa_cbr_compact.limits.toml``).
``plan.rst`` (Compact derivative) derives the outline from the area that
is free for cells and gives the floorplan, ``design_review.rst`` (Release
2.0 review) its review, and ``integration.rst`` (Release 2.0) what the
chip sees change. The trial floorplans and the routed layouts are recorded in
``../runs/compact-1.rst``, the sign-off in ``../runs/compact-2.rst``. The
derivative builds into ``build/vicosa_cbr_compact`` through the same stages
as release 1.0, with ``../flow/compact.tcl`` read over ``../flow/settings.tcl``.

Layout G of ``../runs/compact-2.rst``, built from ``ed55007`` with 8 threads
(the committed scripts rebuild its filled DEF and final netlist byte for
byte), gave **SIGNOFF PASS** for ``../signoff/vicosa_cbr_compact.toml`` with 28
checks, and passed the project's own checks of its layout (``make
compact_checks``: clock report, final layout check, views and their check at
the block and at the chip, scan shift simulation of 16 chains, four-state
check of the routed netlist). Every figure of the table below comes from
that sign-off run or those checks.

From a clean clone of ``a3286c1`` beside the project, with an empty
``build/``, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` then ran in
137 minutes: release 1.0 gave **SIGNOFF PASS** (29 checks), release 1.1
**SIGNOFF PASS** (31 checks), both came out byte for byte as in their
release runs (``../signoff/releases.sha256``), and release 2.0 gave **SIGNOFF
PASS** with 29 checks, the lock and the record included, so nothing is
open. Every own check passed on all three layouts, and release 2.0's layout
came out byte for byte as layout G. The commits after ``a3286c1`` change
only documents (the README, this folder, ``../runs/`` and
``../tools/README.rst``)
and two planted-fault scripts in ``../tests/faults``, which now share one
component edit and write the same files as before. The release run of
release 3.0 (see above) rebuilt release 2.0 byte for byte and signed it off
again.

.. list-table:: Release 2.0 against its targets (release 1.1 in parentheses)
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - die area
     - 36,124.0 um2 at most, 1.6:1, whole sites and rows
     - 36,089.7 um2 (87.9% of release 1.0's), 239.544 x 150.660 um (1.590)
     - sign-off ``goals``, ``make compact_check``
   * - south pins
     - release 1.0's order, pitches and offsets from ``clk_root``
     - 834 pins, offsets -100.464 to +105.120 um, ``clk_root`` at the die centre on an M5 track
     - ``make compact_check``
   * - setup at SS
     - no negative slack
     - +62.3 ps worst over modes (+57.3 ps), estimate through the SRAMs
     - sign-off ``slack``
   * - hold at SS, TT and FF
     - no negative slack
     - +3.2 ps worst (``shift`` at FF; +6.1 ps), estimate through the SRAMs
     - sign-off ``slack``
   * - insertion delay
     - ``clk_root`` 350 ps, ``clk_d2`` and ``clk_d4`` 420 ps
     - latest register 299.7 ps (``clk_root``, ``shift``), 313.2 ps (``clk_d2``), 252.0 ps (``clk_d4``) at SS
     - ``make compact_clock_report_route``
   * - skew in a tree, and at the crossing registers
     - 80 ps
     - 26.2 ps (``clk_root``), and 56.4 ps (``clk_root`` into ``clk_d4``, ``shift``; 48.0 ps) at SS
     - ``make compact_clock_report_route``
   * - utilization
     - 70% at most routed
     - 60.7% at the floorplan, 67.6% placed, 69.6% routed over the core (61.3%); routed cells 70.9% of the area free for cells (58.5%)
     - ``make compact_check``, ``make compact_check_final``
   * - global route
     - no overflow
     - 0 gcell edges over the capacity derated by 25%, before and after repair
     - ``make compact_route_global``
   * - static IR drop
     - 2.1% per rail
     - 1.544% (2.089% in release 1.1 against 3%), estimate from the specification's macro power
     - sign-off ``ir``
   * - power
     - none
     - 118.7 mW on the workload (119.2 mW), estimate
     - sign-off ``power``
   * - SLVT share
     - 35% of cells at most
     - 4.1% of 109,283 logic cells
     - ``make compact_check_final``
   * - cells
     - 150,000 synthesized
     - 96,195 synthesized, 109,283 routed (111,541)
     - sign-off ``size``, ``placement``
   * - function
     - release 1.1's bench; equivalence
     - bench, gate-level runs, coverage 97.8% of lines and 97.6% of branches, mutants 90% and 90%; final netlist equal to the synthesized one and to the RTL
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``equiv``, ``rtl``; ``make compact_equiv``
   * - DRC, LVS
     - none
     - 0 router violations, sign-off ``drc`` and ``lvs`` pass
     - sign-off ``routing``, ``drc``, ``lvs``
   * - scan chains
     - every chain shifts
     - 16 of 16 chains of 1,526 and 1,527 flops
     - ``make compact_scan_flush``
   * - no output unknown after reset
     - every output port
     - none unknown on the routed netlist
     - ``make compact_xcheck_netlist``
   * - views at the chip
     - no port slack more optimistic than the block's by over 5 ps
     - every port bit within, both modes at SS, TT and FF
     - ``make compact_chip_views``
   * - releases 1.0 and 1.1
     - rebuilt byte for byte
     - filled DEF and final netlist of both equal to
       ``../signoff/releases.sha256``
     - ``make signoff`` (``release_sums``)

Release 2.0 views and build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make THREADS=8 compact_checks`` builds release 2.0 and writes its views
into ``build/vicosa_cbr_compact/views``. The outline, absolute pin positions
and supply straps change, and with them every view, the SDCs only in their
budgets' reference pins. The pin order, edges, pitches, offsets from
``clk_root``, ports and the SDCs' clocks and budgets do not
(``integration.rst``, Release 2.0).

``make THREADS=8 signoff_compact`` takes the patched RTL through its
synthesis and the flow to GDS on the compact outline, runs the project's
own checks (``make compact_checks``) and signs off with
``../signoff/vicosa_cbr_compact.toml``. Any stage or check of the flow runs
on release 2.0 under its name with the prefix ``compact_`` (``make
compact_place``, ``make compact_route_global``, ``make compact_check``).

Open in release 2.0
~~~~~~~~~~~~~~~~~~~

These limits remain in release 2.0, whose layout is unchanged:

* Hold keeps +3.2 ps at FF in ``shift``, against +6.1 ps in release 1.1.
  Its flow repairs hold on placement and global-route estimates only; the
  routed hold rounds and the route-timing stop of release 3.0 do not
  change release 2.0's layout, which must stay byte for byte.
* Routed utilization is 69.6% against the 70% ceiling.
* The outline is 1.590:1. No die under the area limit at this height is
  1.6:1; a die of 240.408 x 150.120 um would be 1.601 (``design_review.rst``,
  D4) and was not tried. Release 3.0 keeps the outline.

Release 1.1
-----------

Release 1.1 adds ``CW_FAIL0`` and ``CW_FAIL1`` at 0x06C and 0x070 and reads
``ID`` 0x43425202 (``interface.rst``). It is an ECO on release 1.0's
routed database: ``../eco/release_1_1.patch`` changes a copy of the RTL and the
testbench, and the ECO copies the logic that changed into the layout, which
stays as it was elsewhere (``plan.rst``, Release 1.1). From a clean
clone of ``ae9d6d5`` with an empty ``build/``, ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.0 byte for byte (its filled DEF
and final netlist have the sums of the release 1.0 run), gave **SIGNOFF
PASS** for it, built the ECO, ran the project's own checks on the ECO
layout and gave **SIGNOFF PASS** for ``../signoff/vicosa_cbr_eco.toml`` with
30 checks, the frozen check included, in 88 minutes in all.
``signoff run signoff/vicosa_cbr_eco.toml --release`` on the same results
then gave SIGNOFF PASS with 31 checks, the lock and the record included,
and nothing open (``../runs/eco-1.rst``). The figures of release 1.1
below come from that run. ``make ci`` passed from a clean clone of
``ae9d6d5`` with an empty ``HOME`` in 14 minutes. After ``ae9d6d5`` the
README, this folder, ``../runs/`` and the record changed, and ``f29a4e2`` to
``8a74470`` merged repeated code (one set of equivalence command lines
and one recipe for both checks, one scan-path walk and one legalization
step in the ECO) and added the missing ``../eco/patch.tcl`` to the stamp of
the ECO's layout stage. With them the ECO came out byte for byte as in the
release run, ``make equiv`` and ``make eco_equiv`` gave EQUIVALENT again,
and ``make ci`` passed from a clean clone of ``8a74470`` with an empty
``HOME`` in 15 minutes. The full sign-off was not run again after them.

.. list-table:: Release 1.1 against its targets
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - release cells moved or resized
     - none
     - none
     - sign-off ``frozen``
   * - cells added, removed; nets rerouted
     - 748, 351, 1,751 at most (``plan.rst``)
     - 748, 351, 1,751
     - sign-off ``frozen``, ``goals``
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed cells
     - unchanged
     - sign-off ``frozen``
   * - layers V7, M8, V8, M9
     - unchanged
     - unchanged; M1 to M7 changed on 153 (M7) to 1,744 (M2) nets
     - sign-off ``frozen``
   * - setup at SS
     - no negative slack
     - +57.3 ps worst over modes and corners, as in release 1.0 (estimate
       through the SRAMs)
     - sign-off ``slack``
   * - hold at SS, TT and FF
     - no negative slack
     - +6.1 ps worst (``shift`` at FF, +6.8 ps in release 1.0; estimate
       through the SRAMs)
     - sign-off ``slack``
   * - equivalence with the patched RTL
     - proved
     - the ECO's netlist before layout proved equal to the patched RTL, and
       the final netlist to it; sign-off ``rtl`` passes
     - ``make eco_equiv``, sign-off ``equiv`` and ``rtl``
   * - static IR drop
     - 3% per rail
     - 2.089%, as in release 1.0 (estimate, from the specification's
       macro power); power 119.2 mW on the workload (estimate)
     - sign-off ``ir``
   * - cells
     - 150,000 synthesized
     - 97,614 in the ECO's netlist before layout, 111,541 routed, 61.3%
       utilization, SLVT 3.8%
     - sign-off ``size``, ``placement``
   * - coverage, mutants of the patched RTL
     - 90%; 85% and 70%
     - 97.8% of lines, 97.6% of branches; 90.0%, 90.0%
     - sign-off ``coverage``, ``mutants``
   * - scan chains
     - every chain shifts
     - 16 of 16, of 1,522 to 1,558 flops
     - ``make scan_flush``
   * - no output unknown after reset
     - every output port, ``CW_FAIL0`` and ``CW_FAIL1`` read known
     - none unknown on the RTL and the routed netlist
     - ``make xcheck_netlist``
   * - skew in a tree, and at the crossing registers
     - 80 ps
     - 30.0 ps (``clk_root``, 18,613 registers), and 32.7 ps (``clk_d2`` into
       ``clk_root``) at SS
     - ``make clock_report_route``
   * - views at the chip
     - within 5 ps of the block
     - every port bit, both modes at SS, TT and FF
     - ``make chip_views``

Release 1.1 views and build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make THREADS=8 eco_checks`` builds release 1.1 from release 1.0's routed
database and writes the same views into ``build/vicosa_cbr_eco/views``. Its
LEF, pin table and functional SDC are identical to release 1.0's, so the
chip keeps its floorplan and replaces the GDS, netlist, SPEF and Liberty
views (``integration.rst``, Release 1.1).

``make THREADS=8 signoff_eco`` applies the patch, synthesizes it, runs the
ECO on release 1.0's routed database (``make eco_route``), runs the
project's own checks (``make eco_checks``, with ``make eco_equiv``) and
signs off with ``../signoff/vicosa_cbr_eco.toml``. ``make
eco_fault_equivalence`` runs the equivalence fault on release 1.1's netlist
before layout.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

These limits remain in release 1.1, and so in releases 2.0 and 3.0, whose
RTL and bench are release 1.1's:

* A ``div_sync`` pulse that moves the divider phase makes the writers take
  one ingress word twice (``design_review.rst``, E1), in release 1.0 as
  in 1.1. The specification now asks for both channels idle at such a
  pulse. The bench has no case with a moving pulse, and a capture once per
  ``clk_d2`` edge is left for a later release.
* The bench checks ``CW_FAIL0`` and ``CW_FAIL1`` in the ``errors``, ``ahb``
  and ``reset_datapath`` runs only, places the failed words under traffic
  at word-aligned frames rather than at random, releases ``rst_n`` at one
  offset only, and does not wrap a counter. It does not measure the wait
  states of a counter read (E4).
* The new cones' reset inputs hang on the release's reset-bypass cell
  rather than on a nearby buffer of its tree (E3). The path keeps positive
  slack at sign-off.
* The ECO stage does not fail on a global-route overflow as the release's
  global-route stage does. The run wrote no congestion report, so none
  was over the capacity.
* The patched RTL is judged by sign-off's ``rtl`` check, of which 3,068 of
  74,831 compare points rest on random cycles (as in release 1.0), and by
  ``make eco_equiv``, a full proof of the ECO's netlist before layout.
  Sign-off's ``equiv`` compares the final netlist with that netlist, since
  against the patched RTL's own synthesis 2,439 registers stayed undecided
  (``../runs/eco-1.rst``).

Release 1.0
-----------

Release 1.0 was built from commit ``bb2e463``. From a clean clone of it,
with an empty ``build/``, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
rebuilt every result from synthesis to GDS and the hand-off views, ran the
project's own checks and gave **SIGNOFF PASS** with 28 checks, the lock
included, and ``../signoff/pending`` empty, in 48 minutes.
``signoff run signoff/vicosa_cbr.toml --release`` on the same results then
gave SIGNOFF PASS with 29 checks, the record included, and nothing open
(``../runs/signoff-closure.rst``). Every figure of the table below comes from
that run unless another run is named. Release 1.0's RTL, constraints, flow
scripts and settings have not changed since. Its sign-off entries moved
unchanged into ``../signoff/vicosa_cbr_common.toml``, which release 1.1 shares,
and the run of ``ae9d6d5`` rebuilt release 1.0 byte for byte and signed it
off again.

The RTL was frozen at ``e086834`` and changed once since, to reset the
egress framing fields (``design_review.rst``, C3). ``../rtl/`` is now
locked, and release 1.1 changes only a copy of it, through
``../eco/release_1_1.patch``. The outline, fixed at
RTL freeze from 53% starting utilization at 1.6:1, is a core of 250.776 x
156.600 um in a die of 255.096 x 160.920 um (41,050.0 um2), and the
specification's limits hold it as a goal.

.. list-table:: Release 1.0 against its targets
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - merge commits per cycle, sustained
     - 1.0
     - 1.00
     - bench ``workload`` in sign-off
   * - latency, lone in-order fragment
     - 40 cycles
     - 28 cycles, aligned and skewed
     - bench ``latency`` in sign-off
   * - setup at SS, ``clk_root`` 888.9 ps
     - no negative slack
     - +57.3 ps worst over modes and corners (estimate through the SRAMs,
       whose views are typical only)
     - sign-off ``slack``
   * - hold at SS, TT and FF
     - no negative slack
     - +6.8 ps worst over modes and corners (estimate through the SRAMs)
     - sign-off ``slack``
   * - insertion delay from the ``clk_root`` port
     - ``clk_root`` 350 ps, ``clk_d2`` and ``clk_d4`` 420 ps
     - latest register 315.4 ps (``clk_root``, shift), 318.8 ps
       (``clk_d2``), 264.0 ps (``clk_d4``) at SS
     - ``make clock_report_route``
   * - skew in a tree, and at the crossing registers
     - 80 ps
     - 30.1 ps, and 33.3 ps (``clk_d2`` into ``clk_root``) at SS
     - ``make clock_report_route``
   * - SLVT share
     - 35% of cells at most
     - 3.9% of 111,144 logic cells
     - ``make check_final``
   * - utilization
     - 53% at the start, 70% at most routed
     - 53.2% at the floorplan, 59.5% placed, 61.2% routed
     - ``make check``, ``make check_final``
   * - global route
     - no overflow
     - 0 gcell edges over the capacity derated by 25%, before and after
       repair
     - ``make route_global``
   * - static IR drop
     - 3% per rail
     - 2.089% (estimate, from the specification's macro power)
     - sign-off ``ir``
   * - power
     - none
     - 119.0 mW on the workload (estimate, macro power estimated)
     - sign-off ``power``
   * - cells
     - 150,000 synthesized (1.5 times the planned 100,000)
     - 97,175 synthesized, 111,144 routed
     - sign-off ``size``, ``placement``
   * - coverage
     - 90% of lines and branches
     - 97.7% of lines, 97.6% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of 30, 70% of 20 in control logic
     - 90.0%, 90.0% (``../runs/mutants-third.rst``)
     - sign-off ``mutants``
   * - DRC, LVS
     - none
     - 0 router violations, sign-off ``drc`` and ``lvs`` pass
     - sign-off ``routing``, ``drc``, ``lvs``
   * - no output unknown after reset
     - every output port
     - none unknown on the RTL and the routed netlist (``eg_data`` checked
       from the first word, ``scan_out`` after a scan shift)
     - ``make xcheck_rtl``, ``make xcheck_netlist``
   * - scan chains
     - every chain shifts
     - 16 of 16 chains of 1,522 and 1,523 flops
     - ``make scan_flush``
   * - views at the chip
     - no port slack more optimistic than the block's by over 5 ps
     - every port bit within, both modes at SS, TT and FF
     - ``make chip_views``

Latency is judged by sign-off's goal on the bench figure, so it has no check
of the project's own. Setup and hold on paths through the SRAMs rest on the
macros' typical-only timing views with twice the cells' derate, and IR drop
and power rest on the specification's estimated macro power, so those
figures are estimates.

Release 1.0 views and build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make THREADS=8 views`` writes the hand-off views of release 1.0 into
``build/vicosa_cbr/views``: the merged GDS, the abstract LEF, Liberty views
of the ``func`` and ``shift`` modes at SS, TT and FF, the final netlist, its
SPEF, each mode's SDC as timed, the pin table (``vicosa_cbr_pins.csv``) and
the clock and crossing skew reports. ``make check_views`` checks them against
the layout and each other, and ``make chip_views`` times them at the chip
against the block's own timing. ``integration.rst`` says how the chip
places, supplies, clocks and times the block, and lists the constraints that
the chip must add.

In ``make THREADS=8 signoff``, release 1.0 comes first: the flow to GDS, the
route timing and clock reports, the final layout check, the views and their
check at the block, and only then, in a make call of its own, the views'
check at the chip, the scan shift simulation and the four-state check of
the netlist, which read the final netlist and views without naming them as
prerequisites; beside these the long quiet run, and last the full sign-off
with ``../signoff/vicosa_cbr.toml``. Every later release builds in the same
two steps. ``make THREADS=8 signoff_release`` runs the same for release 1.0
alone.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

These limits of release 1.0 remain:

* Five mutants survive the sign-off bench. Four are argued equivalent in
  ``../runs/mutants-third.rst``, from the RTL and a seed sweep, not by proof.
  Mutant 1 (the aligner's quiet counter) is killed by ``make quiet_test``,
  a run of about 2.1 million cycles outside the bench's time budget.
* The bench does not check that the egress framing fields read 0 between
  ``rst_n`` and the first word. The four-state check sees them known.
* The scan shift simulation is two-state and zero-delay, so a lockup latch
  of the wrong polarity would pass it. Shift timing in sign-off covers that.
* The chip-level check does not time ``rst_n``, ``scan_en``, ``scan_mode``,
  ``hresetn`` in shift or the scan ports in ``func``, and does not judge a
  view that is too pessimistic (``../runs/chip-views.rst``).
* The bank registers still sit near their drivers rather than their banks.
  Their wires now run in the strip above the bank row
  (``../runs/route-overflow.rst``).
