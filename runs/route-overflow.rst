Global-route overflow at the bank SRAMs
=======================================

The released layout ends global routing with one M4 gcell edge one track
over its capacity derated by 25% (capacity 6, usage 7), at x 100.3 um,
y 156.2 um, where bank 1's low SRAM meets the channel west of it. The router
reports free tracks on that edge, and detailed routing is clean. Seven nets
cross it. The first is bank 0's row address, whose register
(``u_buffer/bank_row[0][5]``) the placer had put at x 161.7 um, about
130 um east of bank 0, so that its wire runs along the top of banks 1 and
2. The others are repair buffers in the channel east of bank 1 that drive
bank logic to the west.

Three tries held each bank's request registers near their bank with an
inclusive placement region before global placement, and ran from placement
to global routing and its repair (``make route_global``, 6 threads, about
2 minutes each) from the floorplan of the release run of ``9d9bfad``. The
script changes were not committed.

.. list-table:: After repair on the global routes, SS setup and FF hold
   :header-rows: 1

   * - run
     - registers held
     - region
     - edges over derated capacity
     - clk_root setup (ps)
     - clk_root hold FF (ps)
   * - released layout
     - none
     - none
     - 1
     - +11.4
     - +8.5
   * - try A
     - enable, write, row and data (138 a bank)
     - the whole pair, from 20 um below it to the core top
     - 5
     - +27.7
     - +8.4
   * - try B
     - the same 138
     - the channel that the pair's pins face, from 20 um below
     - 4
     - +42.1
     - +8.7
   * - try C
     - enable, write and row (10 a bank)
     - as B
     - 4
     - +24.3
     - +8.7

Each try moved the crowding rather than removing it. In try A the
registers went to the region's outer corners, nearest their drivers, and
their wires crowded under bank 1's low SRAM at its far corner (x 115.7 um,
y 114.0 um). In tries B and C they sat in the channel, and the wires into
it crowded at its mouth below the SRAMs' pin edges (x 84.4 um and
x 100.3 um, y 110 to 114 um). All three gave better setup slack at this
stage, which the released layout does not need.

Three well-founded attempts missed the target, so the released layout
stands, and the miss is listed in ``signoff/pending`` with its figure
(1 track on one edge) and cause. Not tried: a wider channel, which would
move the frozen outline's macros, or a smaller layer derate, which only
changes the measure.
