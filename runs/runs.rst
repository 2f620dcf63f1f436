Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Placement
timing uses the placer's wire estimate and ideal clocks, because no clock
tree is built yet. Hold, overflow and DRC need a clock tree and routing and
are not measured yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_root (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area
     - record
   * - first synthesis, ``WINDOW`` 16, 32, 48
     - ``13840bb``
     - synthesis
     - -706, -846, -876
     - not recorded
     - not run
     - not run
     - not run
     - 96,619 / 107,054 / 122,825 cells
     - ``window-choice.rst``
   * - first placement
     - ``6ecac63``
     - global and detailed placement
     - +27.4
     - 0
     - not run
     - not run
     - not run
     - 101,285 cells, 59.2% of 39,255 um2
     - ``place-first.rst``
   * - first route
     - ``887c833``
     - detailed route, fill, GDS
     - +39.7
     - 0
     - +26.5 SS, +7.2 FF
     - 3 tracks
     - 0
     - 108,515 cells
     - ``route-first.rst``
   * - first full sign-off
     - ``887c833``
     - sign-off, 23 of 29 checks pass
     - +43.9 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 3 tracks
     - 0
     - 17,324 um2 of cells
     - ``signoff-first.rst``
   * - macro grid for IR drop
     - ``bd73d07``
     - GDS, sign-off power and ir
     - +22.6
     - 0
     - +25.9 SS, +7.6 FF
     - not recorded
     - 0
     - IR drop 2.08%
     - ``signoff-first.rst``
   * - ``clk_root`` port buffer, no SLVT at the roots
     - uncommitted, before ``c24c82a``
     - clock tree, clock report failed
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - clk_root insertion 352.2 ps at SS, limit 350
     - ``signoff-second.rst``
   * - SLVT roots, ``scan_clk`` delay line left RVT
     - uncommitted, before ``c24c82a``
     - clock tree, clock report failed in shift
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - clk_d2 into clk_root 81.4 ps at SS in shift, limit 80
     - ``signoff-second.rst``
   * - second full sign-off
     - ``5e7da05``
     - sign-off, 28 of 29 checks pass, record open
     - +18.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1 track over the derated capacity on one edge
     - 0
     - 108,548 cells, 17,442 um2
     - ``signoff-second.rst``
   * - release sign-off, fresh clone
     - ``e2fb29b``
     - ``make signoff``, SIGNOFF PASS, figures recorded in ``signoff.csv``
     - +18.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1 track over the derated capacity on one edge
     - 0
     - 108,548 cells, 17,442 um2
     - ``signoff-release.rst``
   * - bench with cases for surviving mutants
     - ``e31ebab``
     - sign-off lock, design, bench, coverage, mutants, gatesim, goals
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 90% and 85%, coverage 97.7% and 97.6%
     - ``mutants-second.rst``
   * - sign-off of ``build/r2`` again, corrected sign-off command
     - ``dfa1e99``
     - sign-off, SIGNOFF PASS, 29 checks, record within 2%
     - +18.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1 track over the derated capacity on one edge
     - 0
     - 108,548 cells, 17,442 um2
     - ``signoff-handoff.rst``
   * - release sign-off with the hand-off views, fresh clone
     - ``9d9bfad``
     - ``make signoff`` with views, SIGNOFF PASS, ``signoff.csv`` unchanged
     - +18.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1 track over the derated capacity on one edge
     - 0
     - 108,548 cells, 17,442 um2
     - ``signoff-handoff.rst``
   * - sign-off of the release layout with the own pending row
     - ``9d0444a``
     - sign-off, SIGNOFF PASS, 29 checks, record within 2%
     - +18.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1 track over the derated capacity on one edge, listed as pending
     - 0
     - 108,548 cells, 17,442 um2
     - ``signoff-handoff.rst``
   * - bank registers held near their banks, three tries
     - ``9d0444a`` with uncommitted placement regions
     - global route and its repair
     - +27.7, +42.1, +24.3 (global routes)
     - 0
     - +8.4, +8.7, +8.7 at FF (global routes)
     - 5, 4 and 4 edges over the derated capacity, against 1
     - not run
     - 61% utilization
     - ``route-overflow.rst``
   * - egress reset and ``hresetn`` on ``hclk``, bank row against the core
       edge
     - ``f661351``
     - global route and its repair
     - +46.1 (global routes)
     - 0
     - +8.3 at FF (global routes)
     - 4 edges over the derated capacity before repair, 2 after
     - not run
     - 97,175 synthesized cells
     - ``route-overflow.rst``
   * - try W, bank channel 20.04 um
     - ``f661351`` with an uncommitted setting
     - global route and its repair
     - +26.5 (global routes)
     - 0
     - not recorded
     - 5 edges before repair, 3 after
     - not run
     - 61% utilization
     - ``route-overflow.rst``
   * - try T, bank row 4.32 um below the core edge
     - ``f1c28d2``
     - detailed route, fill, GDS, views
     - +39.9 (global routes), +49.4 (route timing)
     - 0
     - +8.4 at FF (global routes)
     - 0 before and after repair
     - 0
     - 111,144 cells, 61.2% routed
     - ``route-overflow.rst``
   * - sign-off of try T without the bench checks
     - ``a04a973``
     - sign-off, 22 checks pass, ``sdc`` fails on ``hresetn``
     - +57.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 111,144 cells, 17,433 um2
     - ``signoff-closure.rst``
   * - chip-level view check
     - ``9a2da16``
     - ``make chip_views`` on the views of try T
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3,691 bit checks failed before the chip derate, none after
     - ``chip-views.rst``
   * - mutants on the third-round bench
     - ``4055f48``
     - sign-off bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 90% and 90%, coverage 97.7% and 97.6%
     - ``mutants-third.rst``
   * - release 1.0, clean clone
     - ``bb2e463``
     - ``make signoff`` with ``--record``, SIGNOFF PASS, 28 checks with the
       lock; then ``--release``
     - +57.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0 before and after repair
     - 0
     - 111,144 cells, 17,433 um2, 61.2% routed
     - ``signoff-closure.rst``
   * - release 1.1, first complete ECO, in a scratch folder
     - ``ce8b375`` with the ECO scripts uncommitted
     - ECO netlist, placement, incremental global and detailed route,
       fill, GDS, views
     - +37.0 (global routes), +49.4 (route timing)
     - 0
     - +7.0 at FF (route timing)
     - none reported after the incremental route and after repair
     - 0
     - 748 cells added, 351 removed, 61.3% routed
     - ``eco-1.rst``
   * - sign-off of that ECO with an empty frozen exception list
     - as above
     - sign-off of the logic, timing, layout and deck groups; ``frozen``
       and ``equiv`` fail
     - +57.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 2,439 registers undecided in ``equiv``
     - ``eco-1.rst``
   * - release 1.0 and 1.1, clean clone
     - ``ae9d6d5``
     - ``make signoff`` with ``--record``: SIGNOFF PASS for release 1.0
       (28 checks) and for the ECO (30 checks, frozen included); then
       ``--release`` on the ECO
     - +57.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - none reported
     - 0
     - 111,541 cells, 17,491 um2, 61.3% routed; 748 added, 351 removed,
       1,751 nets rerouted
     - ``eco-1.rst``
   * - release 2.0, trial floorplans A to E
     - ``3ce72c2`` with the derivative's scripts uncommitted
     - global route after repair, on the compact outline
     - +37.9 (A), +57.6 (B), +12.3 (C), +40.1 (C2), +22.8 (E), global routes
     - 0
     - +7.9 at FF (E)
     - 3, 2, 1 (D), 0 (C), 0 (C2), 0 (E) edges over after repair
     - C2: 834 south pins off their M5 track in detailed routing
     - 23,831 to 24,048 um2 at global route, 69% to 70% of the core
     - ``compact-1.rst``
   * - release 2.0, first routed layout E
     - as above
     - GDS, route timing, clock report, sign-off ``power`` and ``ir``
     - +25.0 (route timing)
     - 0
     - +8.1 at FF (route timing)
     - 0 before and after repair
     - 0
     - 109,385 cells, 69.5% routed; IR drop 2.070% against 2.1%
     - ``compact-1.rst``
   * - release 2.0, layout F (no rows over the banks, 10.8 um mesh)
     - ``c6f8ec6``
     - full sign-off: FAIL on ``lvs`` (wells), ``electrical`` and
       ``slack`` (hold on ``scan_in[10]``), 25 passed
     - +49.1 (sign-off)
     - 0
     - -24.6 in ``shift`` at SS (sign-off)
     - 0 before and after repair
     - 0 router violations; 312 n-wells without a tap
     - 109,898 cells, 69.9% routed; IR drop 1.544%
     - ``compact-2.rst``
   * - release 2.0, layout G (fill over the strips, scan input buffers)
     - ``ed55007``
     - full sign-off with ``--record``: SIGNOFF PASS, 28 checks; own
       checks of the layout pass
     - +62.3 (sign-off)
     - 0
     - +3.2 in ``shift`` at FF (sign-off)
     - 0 before and after repair
     - 0
     - 109,283 cells, 17,383 um2, 69.6% routed, 36,089.7 um2 die; IR drop
       1.544%
     - ``compact-2.rst``
   * - releases 1.0, 1.1 and 2.0, clean clone
     - ``a3286c1``
     - ``make signoff`` with ``--release``: SIGNOFF PASS for release 1.0
       (29 checks), 1.1 (31) and 2.0 (29); releases 1.0 and 1.1 byte for
       byte as their release runs
     - +62.3 (release 2.0, sign-off)
     - 0
     - +3.2 (release 2.0, sign-off)
     - none
     - 0
     - release 2.0 as layout G: 109,283 cells, 69.6% routed, 36,089.7 um2
     - ``compact-2.rst``
   * - release 3.0, trial at 800 ps
     - ``fb65258`` with the grade's scripts uncommitted
     - global route after repair, on release 2.0's floorplan
     - +33.5 (global routes)
     - 0
     - +8.4 at FF (global routes)
     - 0 before, 1 after repair (7 on 6 over bank 2's SRAM)
     - not routed
     - 109,839 cells, 69.5% of the core, SLVT 4.0%
     - ``1250-1.rst``
   * - release 3.0, trial copies without one repair step each, and with a
       capacity cut over the SRAMs
     - as the trial, stage scripts edited in copies
     - global route after repair
     - +25.2 before repair (both copies)
     - 0
     - not judged
     - 0 without setup repair, 1 without electrical repair, 356 with the
       capacity cut (dropped)
     - not routed
     - not recorded apart
     - ``1250-1.rst``
   * - release 3.0, layout H (setup repair on global routes only on a
       miss, routed hold rounds)
     - ``00a081d``, unchanged by ``02606b5``
     - full sign-off: FAIL on ``power`` and ``ir`` (workload at 888.9 ps)
       and ``record``, 26 passed; own checks pass
     - +31.0 (route timing), +38.0 (sign-off)
     - 0
     - +12.2 at FF (route timing), +10.8 (sign-off)
     - 0 before and after repair; 0 in both hold rounds
     - 0 in the route and both hold rounds
     - 113,742 cells, 17,646 um2, 70.3% routed, SLVT 4.1%
     - ``1250-1.rst``, ``1250-2.rst``
   * - releases 1.0 to 3.0, clean clone
     - ``9fc3ae5``
     - ``make signoff`` with ``--release``: SIGNOFF PASS for release 1.0
       (29 checks), 1.1 (31), 2.0 (29) and 3.0 (29); releases 1.0 to 2.0
       byte for byte as their release runs, 3.0 as layout H
     - +38.0 (release 3.0, sign-off)
     - 0
     - +10.8 (release 3.0, sign-off)
     - none
     - 0
     - release 3.0 as layout H: 113,742 cells, 70.3% routed, 128.4 mW, IR
       drop 1.679%
     - ``1250-2.rst``
   * - release 3.1, trial and layouts A and B (clock gates, gated-first
       chains)
     - ``d575120`` and before
     - trial to global route; A routed to GDS with sign-off ``power``
       alone; B to global route
     - +15.0 (trial, global route)
     - 0
     - +7.0 at FF (trial, global route)
     - 0 (trial, A); 1 to 2 edges at bank 1's pin edge (B)
     - not run
     - 70,546 synthesized cells; A 66.6% routed, 78.1 mW, clock report
       failed (358.4 ps, skew 103.3 ps)
     - ``1250lp-1.rst``
   * - release 3.1, layout G and tree variants T1 to T8
     - ``15e206c``, then the tree stage edited in turn
     - G routed, failed in the shift hold round and the clock report (skew
       118.4 ps); variants to the tree stage or global route
     - +0.3 (G, global route)
     - 0
     - 11.95 at FF (G, under the 12 ps margin)
     - 0 to 6 edges, at SRAM pin edges (table in the record)
     - not judged
     - tree spreads 62.5 to 127.0 ps at the tree stage
     - ``1250lp-2.rst``
   * - release 3.1, layout T7 (gates balanced by level and own delay
       cells)
     - ``a99d713``
     - full sign-off: FAIL on ``clocks`` (slew 93.1 ps at TT) and
       ``record``, 27 passed; own checks and planted faults pass
     - +23.9 (route timing), +29.1 (sign-off)
     - 0
     - +14.1 at FF (route timing), +12.3 (sign-off)
     - 0 before and after repair; 0 in both hold rounds
     - 0
     - 90,632 cells, 15,725 um2, 64.7% routed, SLVT 5.4%, 80.3 mW, IR
       drop 1.709%
     - ``1250lp-2.rst``
   * - release 3.1, clock slew attempts T9 to T12
     - flow of ``a99d713`` with the stage edited in turn
     - each stopped on one track over at an SRAM pin edge, in a hold
       round's fresh global route or at global route
     - not routed to the end
     - 0
     - +14.3 at FF after the round (T11)
     - 1 to 2 edges each
     - 0
     - gates met 75 ps at SS on the routes (T10, T11)
     - ``1250lp-2.rst``
   * - release 3.1 with its fixes, layouts V1 to V23
     - ``01d98f0``, then the floorplan, tree and routed-gate settings edited
       in turn
     - global route or the hold rounds (one or two edges over, below the
       middle banks or at the top of bank 2's channel), or the routed
       clock report (insertion 354.6 to 441.7 ps, skew 78.2 to 155.4 ps)
     - +16.5 (V7, global route)
     - 0
     - not judged
     - 0 to 3 edges (table in the record)
     - 0 where routed
     - 74,449 synthesized cells, 1,851 gates and copies
     - ``1250lp-3.rst``
   * - release 3.1 with its fixes, layout V24
     - ``9c556b0``
     - full sign-off with ``--release``: SIGNOFF PASS, 29 checks; own
       checks and planted faults pass
     - +11.6 (route timing), +20.3 (sign-off)
     - 0
     - +14.2 at FF (route timing), +12.4 (sign-off)
     - 0 before and after repair; 0 in both hold rounds
     - 0
     - 98,250 cells, 16,812 um2, 67.9% routed, SLVT 6.2%, 85.5 mW, IR
       drop 1.207%; ``clk_root`` 270.3 to 335.1 ps (skew 64.8 ps), clock
       slew 53.5 ps at TT
     - ``1250lp-3.rst``
   * - release 3.1 with its invalidate and aligner mends, layouts W1 to W7
       and W9
     - ``d3b6ab3``'s RTL with the table's epoch and barrier registers
       clocked in turn by one gate, ungated, beside the expected values
       or in groups
     - routed utilization (W1, 70.3%), the ``shift`` hold round (W3, W7)
       or the routed clock report (insertion 351.7 to 374.5 ps, skew up to
       100.0 ps)
     - +8.6 (trial, global route)
     - 0
     - not judged
     - 0 to 4 edges (table in the record)
     - 0 where routed
     - 76,879 synthesized cells with the final RTL
     - ``1250lp-4.rst``
   * - release 3.1 with its mends, layout W8
     - ``d3b6ab3``
     - full sign-off with ``--record``, then with ``--release`` (SIGNOFF
       PASS, 29 checks, at ``c749ee9`` and ``b5427eb``); own checks and
       planted faults pass
     - +14.7 (route timing), +22.9 (sign-off)
     - 0
     - +14.2 at FF (route timing), +11.0 (sign-off)
     - 0 before and after repair; 0 in both hold rounds
     - 0
     - 101,840 logic cells, 17,244 um2, 69.1% routed, SLVT 5.2%, 86.2 mW,
       IR drop 1.066%; ``clk_root`` 287.8 to 348.1 ps (skew 60.3 ps),
       clock slew 47.7 ps at TT
     - ``1250lp-4.rst``
   * - release 3.1 with the store search, layouts X1 to X7
     - ``27ffada`` (RTL of each as in the record)
     - routed clock report, or the stage that stopped
     - +14.1 to +28.0 (route timing, where reached)
     - 0 where reached
     - +14.1 to +14.2 at FF where reached
     - 1 to 10 edges one track over in X1, X2, X5 and X6 (table in the
       record)
     - 0 where routed
     - ``clk_root`` 285.6 to 361.7 ps (X3), 261.6 to 342.9 ps (X4, skew
       81.3 ps), 283.2 to 375.1 ps (X7)
     - ``1250lp-5.rst``
   * - release 3.1 with the store search, layout X8
     - ``01af63b``, sign-off at ``9e65de5``
     - sign-off with ``--record`` at ``9e65de5``: SIGNOFF FAIL, 27 checks
       passed, ``rtl`` failed on seven registers; own checks and planted
       faults pass
     - +28.0 (route timing), +30.9 (sign-off)
     - 0
     - +14.2 at FF (route timing), +13.2 (sign-off)
     - 0 before and after repair; 0 in both hold rounds and the skew repair
     - 0
     - 102,716 logic cells, 69.4% routed, SLVT 6.4%, 86.9 mW,
       IR drop 0.893%;
       ``clk_root`` 268.9 to 342.9 ps (skew 74.0 ps)
     - ``1250lp-5.rst``
   * - the five releases from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--record``
     - ``e6dd7d3``
     - SIGNOFF PASS for all five releases (lock not judged from the
       clone)
     - as each release's record
     - 0
     - as each release's record
     - as each release's record
     - 0
     - eight sums match; release 3.1 with layout X8's figures
     - ``signoff-five.rst``
   * - release 3.1 with the aligner's marks and the invalidate slots, first
       layout
     - ``56f8e12``
     - first routed hold round, stopped on 2 global-route edges over
       capacity
     - +12.6 (global routes, before repair)
     - 0
     - -9.1 at FF (global routes, before repair)
     - 2 edges in the routed hold round
     - not run
     - 78,605 cells, 19,594.7 um2 synthesized; sign-off mutants of the
       patched RTL 83.3% (CI of ``e6b8a30``), so the patch is not applied
     - ``1250lp-6.rst``
   * - release 3.1, layouts Y1 to Y6 of the mended RTL (scan columns,
       ``HB`` hold cells)
     - ``4871b80``'s sources with the flow changes of ``4daef60``
     - Y1 stopped in the routed hold round; Y2 70.1% routed; Y3 clock
       report failed; Y4 to Y6 route timing failed on ``div_sync``
     - -43.0, -25.3, -9.3 (Y4 to Y6, route timing)
     - not recorded
     - not recorded
     - Y1: 7 tracks on 6 at two edges; Y2 to Y6: 0
     - not run
     - Y2: 24,123 um2 after the hold rounds; ``clk_root`` skew 88.3 ps
       on Y3
     - ``1250lp-6.rst``
   * - release 3.1, layout Y7
     - ``4871b80``
     - ``lp_build`` passed; ``lp_equiv`` EQUIVALENT
     - +11.8 (route timing)
     - 0
     - +14.2 at FF (route timing)
     - 0
     - 0
     - 101,352 logic cells, 69.0% routed, SLVT 7.0%
     - ``1250lp-6.rst``
   * - release 3.1, layout Y7, sign-off of nine checks with ``--record``
     - ``4871b80``
     - nine checks pass; release 3.1's row of ``signoff.csv`` renewed
       (``c389e58``)
     - +17.2 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - not run
     - 86.8 mW, 78,594 cells synthesized (sign-off's count)
     - ``1250lp-6.rst``
   * - release 3.1, layout Y7, release run
     - ``ef18d3f``
     - sign-off ``electrical`` failed (slew of three ``HB1xp67``, 366 to
       404 ps against 320 ps); run stopped
     - passed (``slack``)
     - 0
     - passed (``slack``)
     - 0
     - not run
     - 13 checks passed before the stop
     - ``1250lp-7.rst``
   * - release 3.1, layout Y7 with the slew step
     - ``3565690``
     - ``lp_build`` passed; ``lp_checks`` stopped in the port timing
       comparison (``ch0_sfc[7:6]``, ``ch1_sfc[7:6]`` 11.1 to 52.0 ps
       below release 3.0's worst ingress setup)
     - +11.8 (route timing)
     - 0
     - +14.2 at FF (route timing)
     - 0
     - 0
     - 69.0% routed
     - ``1250lp-6.rst``, ``1250lp-7.rst``
   * - the five releases from a clean clone, ``make -k THREADS=8 signoff
       SIGNOFF_FLAGS=--release``
     - ``3565690``
     - eight sums match; release 1.0 SIGNOFF PASS (29 checks); release
       3.1 stopped in ``lp_checks``; release 1.1's sign-off killed for
       memory, chain ended
     - as each release's record
     - 0
     - as each release's record
     - 0
     - 0 (release 1.0)
     - releases 1.1, 2.0 and 3.0 not signed off in this run
     - ``1250lp-7.rst``
   * - release 3.1, layout Y8 (port budgets chosen on the wires)
     - ``0b2815f``
     - ``lp_build``, ``lp_checks`` (``chC_sfc[7:6]`` 671.7 to 680.5 ps
       against 609.7 ps), ``lp_equiv`` and ``lp_check_faults`` (12 of 12)
       passed
     - +22.9 (route timing)
     - 0
     - +14.4 at FF (route timing)
     - 0
     - 0
     - 102,219 logic cells, 69.2% routed, SLVT 6.8%
     - ``1250lp-7.rst``
   * - releases 1.0 to 3.0 rebuilt, ``make THREADS=8 release_sums``
     - ``0b2815f``
     - every release's own checks passed; eight sums match
     - not run
     - not run
     - not run
     - 0
     - not run
     - byte for byte as their release runs
     - ``1250lp-7.rst``
   * - release 3.1, layout Y8, release run
     - ``0b2815f``
     - every check passed but ``rtl`` (4 of 6 items) and ``gatesim``,
       which was running when the kernel killed the run for memory
     - passed (``slack``)
     - 0
     - passed (``slack``)
     - 0
     - 0 (``drc``)
     - 452 of 25,738 registers' next states differ in ``rtl``
     - ``1250lp-7.rst``
   * - release 3.1, layout Y8, ``rtl`` alone with the aligner's arrays
       under ``[[retimed]]``
     - ``50acc4c``
     - ``rtl`` failed, 4 of 6 items
     - not run
     - not run
     - not run
     - not run
     - not run
     - 445 of 25,731 registers' next states differ; the entry taken out
       at ``6da6140``
     - ``1250lp-7.rst``
   * - release 3.1, layout Y8, release run
     - ``50acc4c``
     - SIGNOFF FAIL: 28 checks pass, ``rtl`` fails (4 of 6 items);
       ``tool:`` rows in ``signoff/pending``
     - +29.4 (sign-off)
     - 0
     - +11.6 at FF (sign-off)
     - 0
     - 0 (``drc``)
     - 86.78 mW, IR drop 1.065%, 445 of 25,731 registers differ in
       ``rtl``
     - ``1250lp-7.rst``
   * - release 3.1, layout Z1 (the aligner's prefetch arrays in packed
       rows)
     - ``197632b``
     - clock report after routing: ``clk_root`` insertion 376.8 ps at SS,
       over 350 ps
     - +29.9 (route timing)
     - 0
     - +14.1 at FF (route timing)
     - 0
     - not run
     - 79,234 cells synthesized
     - ``1250lp-8.rst``
   * - release 3.1, trials of the tree stage on Z1's placement (sink
       clusters, root cells at the pin, SLVT upper levels, root cells
       moved as a group)
     - ``197632b``
     - tree stage only; only the group move gave a register tree of
       five levels (220.7 to 232.8 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clk_root`` mean arrival at SS 321.9 ps with the group move,
       369.8 to 405.1 ps without
     - ``1250lp-8.rst``
   * - release 3.1, layout Z2 (clock root cells moved before the trees)
     - ``e6f5312``
     - ``lp_build``, ``lp_checks`` (``chC_sfc[7:6]`` 627.7 to 666.6 ps
       against 609.7 ps), ``lp_equiv`` and ``lp_check_faults`` (12 of 12)
       passed
     - +11.4 (route timing)
     - 0
     - +14.2 at FF (route timing)
     - 0
     - 0
     - 103,780 logic cells, 69.6% routed, SLVT 6.2%
     - ``1250lp-8.rst``
   * - releases 1.0 to 3.0 rebuilt, ``make THREADS=8 release_sums``
     - ``e6f5312``
     - every release's own checks passed; eight sums match
     - not run
     - not run
     - not run
     - 0
     - not run
     - byte for byte as their release runs
     - ``1250lp-8.rst``
   * - release 3.1, layout Z2, first release run
     - ``e6f5312``
     - SIGNOFF FAIL: 28 checks pass, ``rtl`` 7 of 7; ``record`` fails on
       the wire length (2.7% over layout Y7's row)
     - +18.2 (sign-off)
     - 0
     - +12.2 at FF (sign-off)
     - 0
     - 0 (``drc``)
     - 87.70 mW, IR drop 0.998%, 79,223 cells synthesized
     - ``1250lp-8.rst``
   * - release 3.1, layout Z2, record row renewed (``--record --only
       size,placement,routing``)
     - ``d220eac``
     - SIGNOFF PARTIAL, three checks, five figures written
     - not run
     - not run
     - not run
     - not run
     - not run
     - wire length 713,471 um
     - ``1250lp-8.rst``
   * - release 3.1, layout Z2, second release run
     - ``d220eac``
     - SIGNOFF PASS, 29 checks, nothing open
     - +18.2 (sign-off)
     - 0
     - +12.2 at FF (sign-off)
     - 0
     - 0 (``drc``)
     - 87.70 mW, IR drop 0.998%
     - ``1250lp-8.rst``
