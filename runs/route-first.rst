First routed database
=====================

The whole flow ran from synthesis to GDS on commit ``887c833`` with
``make BUILD=build/final2 THREADS=8 place scan_chains cts repair route_global
route_detail route_timing clock_report clock_report_route gds`` in 7 minutes.
Before it, detailed routing stopped at once on the first try. The
floorplan had put the two descriptor stores 36 nm and the context SRAM 12 nm
off the M4 track grid, so 475 of their pins had no access point. The macro
stage now moves each of them up to the lowest row that puts its pins on
tracks, which gave the run below.

Timing is from the flow's own report on the extracted routes, one corner at a
time, with 5% OCV and the specification's uncertainty.

.. list-table:: Slack (ps), worst of each clock
   :header-rows: 1

   * - clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - clk_root
     - +39.7
     - +26.5
     - +200.4
     - +7.2
   * - clk_d2
     - +140.6
     - +29.1
     - +359.0
     - +8.5
   * - clk_d4
     - +300.0
     - +27.0
     - +519.9
     - +7.1
   * - hclk
     - +62.3
     - +32.2
     - +190.2
     - +10.5

Shift mode meets setup and hold at both corners (scan_clk hold +22.6 ps at SS
and +6.0 ps at FF). On the global routes, before their repair, clk_root read
-51.1 ps over 17 endpoints, and repair there took it to the figures above.

.. list-table:: Clock trees, func, from the clk_root port (ps)
   :header-rows: 1

   * - tree
     - corner
     - latest
     - skew
     - limit
   * - clk_root
     - SS / FF
     - 297.3 / 177.1
     - 25.8 / 18.1
     - 350, 80
   * - clk_d2
     - SS / FF
     - 348.4 / 199.8
     - 16.9 / 11.2
     - 420, 80
   * - clk_d4
     - SS / FF
     - 302.6 / 169.0
     - 8.5 / 6.9
     - 420, 80

The skew between clk_root and the divided clocks at the crossing registers is
53.7 to 65.1 ps from clk_d2 into clk_root at SS, the tightest of all, and
within 22 ps for clk_d4. Every target passed in both modes at both corners
(``clock_report`` and ``clock_report_route``).

Other figures: 16 scan chains with 3 lockup latches; 108,515 cells after
routing (taps, fillers and macros aside), 2.8% of them SLVT; global route
with 3 tracks over on 3 gcell edges, all with real tracks free; detailed
route with 0 violations, 739,032 um of wire and 1,143,353 vias, nothing above
M7; 0 antenna violations.

Known misses of the first partial sign-off of a scratch copy of this flow,
still open: the divider registers hang on the clk_root port net with no tree
between, the div_sync capture register is clocked about 280 ps before the
mean of the clk_root registers (sign-off's port skew), and clk_root has no
port buffer. A buffer there delays clk_d2 by about 15 ps more than clk_root
can follow under its 350 ps limit. The full sign-off of this layout is recorded in ``signoff-first.rst``.
