Closure sign-off and release 1.0
================================

The first full pass (``runs/signoff-handoff.rst``) passed the sign-off
command but left items open, which the design review lists as C1 to C6
(``doc/design_review.rst``). This record gives each one's failing lines, the
fix and the figures before and after, then the release run.

C1, global-route overflow
-------------------------

Before, after repair on the global routes::

   violation type: Horizontal congestion
     srcs: net:net1684 net:net3473 net:net6271 net:net7278 net:net7576 ...
     comment: capacity:6 usage:7 congestion:1
     bbox = (100.3200, 156.1800) - (100.8900, 156.7500) on Layer -

Cause, tries and fix are in ``runs/route-overflow.rst``: the bank row now
stands below the core edge, so every channel is open at the top of its pin
columns, and the global-route stage fails on any edge over the derated
capacity. After, in ``5_1_grt.txt`` of the release run::

   gcell edges over the derated capacity: 0 before repair, 0 after

C2, ``hresetn`` timing
----------------------

Before, the func SDC had ``set_max_delay 888.89 -ignore_clock_latency`` and
``set_false_path -hold`` from ``hresetn``, and crossings took the slave's
use of it on the reason alone::

   note: listed with a reason, and not verified: other/hresetn, other/*

``hresetn`` now has the AHB inputs' budget on ``hclk`` (2,000 ps max, 0 min)
with setup and hold checked. Its path into the configuration's reset
synchronizer on ``clk_root`` keeps a bound of 2,888.9 ps (the budget plus one
``clk_root`` period) without hold, and the ``other`` crossing entry is gone.
The first sign-off of the new layout then failed ``sdc``, since no locked
port entry names ``hresetn``::

   FAIL  sdc          21 of 22 items passed
           fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)

The project's configuration now gives ``hresetn`` the AHB budget, and
``sdc`` passed (22 of 22) on the same layout. Crossings pass with 8 items,
``other/*`` (``scan_out``) being the only entry taken on its reason. The
flat run of the chip-level check gives ``hresetn`` into the AHB slave
+1,298.2 ps of setup at SS and +51.3 ps of hold at FF, without a port
driver.

C3, unknown values at the egress
--------------------------------

Before, in ``xcheck_netlist.txt``::

   xcheck: 1024 clk_root and 228 hclk samples, 0 valid egress words
   xcheck: eg_start, eg_end or eg_empty unknown in 1024 samples with eg_valid 0 (not counted)

The egress framing fields now reset with ``rst_n``. The four-state check
sends a short burst of traffic and shifts the scan chains at the end. After,
on the routed netlist of the release run::

   xcheck: SDU_OUT read 00000005 OKAY at  1656.000 ns
   xcheck: 2048 clk_root and 455 hclk samples, 10 valid egress words, 5 with eg_start, 5 with eg_end
   xcheck: eg_data checked in 2016 clk_root samples from the first egress word
   xcheck: scan_out checked in 64 scan_clk samples after 2048 shift cycles
   XCHECK PASS

The RTL change moved synthesis more than its size suggests. The netlist
grew from 94,502 to 97,175 cells, and the synthesis estimate went from +1 ps
to -44 ps, on a 20-bit subtraction in the merge engine's loss timer that
was now mapped as a ripple chain. Placement of the new netlist gave
+10.7 ps on ``clk_root`` against -38.2 ps before, so the change was kept.
The outline is now taken from the settings, since the floorplan would
otherwise have sized a larger die from the larger cell area.

C4, surviving mutants
---------------------

``runs/mutants-third.rst``: mutant 106 is killed in ``reset_ahb``, mutant 1
by ``make quiet_test`` outside the bench, and mutants 12, 19, 93 and 96 are
argued equivalent. Mutants went from 90% and 85% (control) to 90% and 90%.

C5, estimates
-------------

Setup and hold through the SRAMs, IR drop and power are marked as estimates
in the README's targets table and in ``doc/integration.rst``. Sign-off says
so too::

   note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
   note: the power of fakeregfile_64x64, fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

C6, margins and the record
--------------------------

The layout moved, so the release run renewed ``runs/signoff.csv`` with
``--record``.

.. list-table:: Main figures, first full pass against release 1.0
   :header-rows: 1

   * - figure
     - first pass (``9d9bfad``)
     - release 1.0
   * - setup slack, worst over modes and corners
     - +18.5 ps
     - +57.3 ps
   * - hold slack, worst over modes and corners
     - +4.3 ps
     - +6.8 ps
   * - global-route edges over the derated capacity
     - 1
     - 0
   * - synthesized cells
     - 94,502
     - 97,175
   * - placed cells
     - 108,548
     - 111,144
   * - cell area
     - 17,442 um2
     - 17,433 um2
   * - wire length
     - 750,185 um
     - 738,354 um
   * - power on the workload (estimate)
     - 119.4 mW
     - 119.0 mW
   * - static IR drop (estimate)
     - 2.088%
     - 2.089%
   * - exceptions, and endpoints they cover
     - 16, 6,444
     - 17, 6,216

Release run
-----------

The release run was made in a clean clone of ``bb2e463`` beside the
project's folder, so that the specification's lock files are found, with
``build/`` a link to an empty folder. ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` took 47.6 minutes: synthesis to GDS, the hand-off
views and their two checks, the clock report, the final layout check, the
scan shift simulation, the four-state check of the routed netlist, the long
quiet run, and the sign-off command. Its filled DEF, final netlist and clock
reports are byte-identical to those of the project folder's build at
``a04a973``, on which the first sign-off of this round ran. The project's
own checks ended with::

   PASSED: every check                          (final layout check)
   PASSED: every check                          (view check)
   PASSED: every port bit within tolerance      (chip-level view check)
   PASS: 16 of 16 chains flush (9 s)            (scan shift simulation)
   XCHECK PASS                                  (four-state check, routed netlist)
   BENCH PASS                                   (quiet run, 2,114,107 cycles)

and the sign-off command with::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 566 s
   PASS  crossings    8 of 8 items passed, 635 s
   PASS  coverage     3 of 3 items passed, 732 s
   PASS  slack        42 of 42 items passed, 785 s
   PASS  gatesim      24 of 24 items passed, 1353 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  mutants      2 of 2 items passed, 1746 s
   PASS  sdc          22 of 22 items passed, 2132 s
   PASS  routing      6 of 6 items passed, 2353 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vicosa_cbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 16 checks passed too (design, size, placement, structure, grid,
equiv, lvs, parasitics, electrical, corners, power, macros, rtl,
exceptions, constrained, clocks). The 15 figures went into
``runs/signoff.csv``.

Then ``signoff run signoff/vicosa_cbr.toml -D
results=build/vicosa_cbr/results --release`` ran on the same results, with
its own output folder, in 39 minutes. Every check passed again, the record
now compared with the figures just written, and nothing was open::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  sdc          22 of 22 items passed, 2089 s
   PASS  routing      6 of 6 items passed, 2322 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vicosa_cbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run in the release run: ``make check`` (the floorplan check of the
placed design, run by ``make ci`` and on the same placement in the project
folder, 59.5%), the planted faults, and the protocol models. The faults
were run apart on the same layout and RTL, and each was caught:
``make check_faults`` (all eight, 3.7 minutes with ``make equiv``),
``make scan_flush_fault`` (chains 0 and 8, and 8), ``make xcheck_fault``
(in ``make ci``), ``make chip_views_fault`` and ``make quiet_test_fault``.
The protocol models were not run this round, since nothing they model
changed.
