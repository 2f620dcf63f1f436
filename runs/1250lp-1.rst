Release 3.1, the low-power grade: trial and layouts A and B
============================================================

Release 3.1 is release 3.0 with clock gates in the RTL
(``eco/release_3_1.patch``) on release 3.0's floorplan and period
(``doc/plan.rst``, Low-power grade). Every run below started from synthesis
of the patched RTL (``make THREADS=8 lp_route_global``, then ``lp_gds``).
Slacks are at SS with 5% OCV and the grade's uncertainties; hold is at FF.
Power is sign-off's ``power`` check alone (``signoff run
signoff/vicosa_cbr_1250_lp.toml --only power``) on the workload at 800 ps.

Synthesis and placement
-----------------------

The patch adds 605 gates (592 on register groups, 13 on SRAM clock pins) and
takes the hold multiplexer out of every gated flop. Synthesis gave 70,546
cells and 18,471 um2 against release 3.0's 97,407 cells and 20,794 um2, with
the same 24,443 registers and the same worst estimated slack (-156.7 ps
against -160.2, the merge engine's clock counter). Placement came to 60.7%
of the core (release 3.0: 67.6%), with ``clk_root`` at -39.6 ps on ideal
clocks (release 3.0: -86.8 ps).

Clock trees, before the trial
-----------------------------

Four ways of building the trees were tried on this placement and read at
the tree stage. The first three were dropped.

.. list-table::
   :header-rows: 1

   * - tree stage
     - result at the tree stage
   * - gates on their trees, a tree below each gate
     - ``clk_root`` tree 330 to 356 ps from the mux, 388 ps of slew at one
       register; trees of 55 to 180 ps below gates of 8 to 200 registers
   * - gates on their trees, leaf buffers below the larger gates
     - ``clk_root`` registers at 0.9 to 1.0 ns (the builder reached the
       gates 898 ps before its last register)
   * - gates taken off for the build, hung on the nearest leaf's input net
     - 189 loads and 384 ps of slew on one branch above the merge table,
       registers up to 706 ps
   * - the same, and gates moved up their branch to match
     - 189 loads again on a shared branch (moves at most four to a net
       still left the first hang's overload)
   * - registers left on the tree for the build, gates hung beside the
       leaf that clocked most of them, copies for groups over 24
     - ``clk_root`` tree 234 to 251 ps from the mux, gate leads 34 to 80 ps
       (median 51): kept

Trial (layout A through global route)
-------------------------------------

The kept tree stage gave 1,060 gates (455 of them copies) and took 146 leaf
buffers out that clocked only gated registers. Functional repair on
placement found 7,753 hold endpoints and inserted 12,053 hold buffers
(release 3.0: 2,177), about 7,000 of them at scan inputs where a chain
passes from an ungated flop into a later gated one.

.. list-table:: Trial on global routes, after repair
   :header-rows: 1

   * - item
     - trial
     - release 3.0, layout H
   * - ``clk_root`` / ``clk_d2`` / ``clk_d4`` setup (ps)
     - +15.0 / +83.2 / +200.6
     - +31.0 routed
   * - hold at FF, every clock (ps)
     - +7.0 to +10.4
     - -
   * - gcell edges over, before and after repair
     - 0 and 0
     - 0 and 0
   * - design area, cells and macros over the core
     - 22,460 um2, 65%
     - 70.3% routed
   * - clock-gate enables, ``clk_root`` / ``clk_d2`` (ps)
     - +27.0 (context SRAM's gate) / +92.2
     - no gates

.. list-table:: Trial, worst slack by class on global routes (ps)
   :header-rows: 1

   * - class
     - setup, SS
     - hold, FF
   * - clock-gate enables
     - +27.0
     - +51.2
   * - merge pick loop
     - +33.2
     - +12.4
   * - other merge engine
     - +20.1
     - +7.0
   * - bank crossbar, write data
     - +32.2
     - +7.1
   * - AHB-Lite, counters
     - +16.9
     - +7.0
   * - parser (``clk_d2``)
     - +83.2
     - +7.0
   * - ``clk_d2`` into ``clk_root``
     - +340.0
     - +23.6

Layout A
--------

Layout A is the trial routed to GDS with release 3.0's routed hold rounds
(12 ps): 4,357 hold buffers in functional mode and 1,785 in shift, and 66.6%
of the core after them (22,939 um2). Sign-off's power check gave
**78.1 mW** (``build/so_lp_A``, 100% of 401,470 pins annotated):

.. list-table:: Power on the workload at 800 ps, TT (mW)
   :header-rows: 1

   * - group
     - release 3.0
     - layout A
     - saving
   * - SRAM macros (Liberty; estimate)
     - 45.32
     - 18.12
     - 27.20
   * - flops and latches
     - 35.07
     - 15.16
     - 19.91
   * - clock tree buffers
     - 11.90
     - 7.15
     - 4.75
   * - clock gates
     - 0
     - 1.86
     - -1.86
   * - other logic
     - 6.89
     - 6.36
     - 0.53
   * - hold buffers
     - 0.44
     - 0.63
     - -0.19
   * - specification's macro figure
     - 28.80
     - 28.80
     - 0
   * - total
     - 128.4
     - 78.1
     - 50.3

The register gates alone (flops, tree and gates) save 22.8 mW, more than
the 18.4 mW needed, so the release meets 110 mW without the SRAM share,
which rests on the abstracts' 1.345 pJ per edge: without that share the
figure would be 105.3 mW.

The clock report on the routed database (``scripts/clock_report.tcl``, run
by hand on layout A) failed four targets:

.. code-block:: text

   clk_root ss       18641     255.0     358.4     311.0    103.3  FAIL skew over 80
   clk_root ff       18641     153.5     248.8     190.8     95.3  FAIL skew over 80
   clk_root -> store    ss        138      33.9      24.2      98.4  FAIL over 80
   gates at ss: 1060, lead 33.8 to 73.2 ps, mean 49.5

The latest sinks were ungated registers (``u_buffer/bank_enable[3]`` at
358.4 ps), clocked from branches that had taken the gates' clock pins
(about 2 fF each) without a larger driver, and the earliest were the SRAM
clock pins, whose gates had been hung one level above their nearest leaf
(255 ps, so the stores' ``wclk`` came 98 ps ahead of their writers).
Layout C takes both causes away.

Layout B, chains with gated flops first
---------------------------------------

Layout B ordered each tree's chain with its gated flops first, gate by gate,
and the ungated ones after, so that no scan input passes from an early flop
to a later one. Functional repair on placement then needed 3,543 hold
buffers (1,777 endpoints) against 12,053, and shift 2,529 against 1,254.
Its global route had two gcell edges one track over at bank 1's pin edge
(7 on 6 at x 100.9 to 102.0 um, y 140.2 um) before repair as well as after,
where layout A had none, and a narrower setup repair on global routes did
not change them. Layout A's power and area leave room for its hold buffers
(about 0.6 mW and 66.6%), so the chain order was put back to layout A's.

Not checked on these layouts: sign-off beyond ``power``, the routed
four-state check, scan flush, the chip views and the planted faults.
