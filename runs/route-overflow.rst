Global-route overflow at the bank SRAMs
=======================================

The layout of ``9d9bfad`` ended global routing with one M4 gcell edge one
track over its capacity derated by 25% (capacity 6, usage 7), at x 100.3 um,
y 156.2 um, beside the pins of bank 1's low SRAM. Detailed routing was clean,
and the miss stood in ``signoff/pending``. This record covers its cause, the
tries of the first pass and the fix.

Cause
-----

A query of the routed database of ``9d9bfad`` (instances with their
positions, nets with their pins) gave the picture below. Each fakeram_256x64
has its pins on one edge: read data in the lower 18 um, write data in the
middle, and the eight address pins, enable, write and clock at the top, from
38.2 to 41.7 um of its 42 um height. The bank row stood against the core
edge, 0.12 um below it, so every channel was closed at the top.

The row register of bank 0, ``u_buffer/bank_row[0][5]``, stood at
x 162 um, in bank 2's channel. Its fan-in and fan-out:

.. list-table::
   :header-rows: 1

   * - pin
     - cell
     - position (um)
   * - D, from the row mux (AO32, AO332)
     - ``u_buffer/_5989_``, ``_5988_``
     - 163, 156 and 166, 155
   * - mux input, writer 0 staging row
     - ``u_writer0/fifo_row[7][5]``
     - 188, 146
   * - mux input, writer 1 staging row
     - ``u_writer1/fifo_row[6][5]``
     - 166, 142
   * - mux input, reader row
     - ``rebuffer11584``
     - 195, 129
   * - QN, through a repair inverter
     - ``rebuffer1684``
     - 120, 158
   * - load, ``addr_in[5]`` of both halves of bank 0
     - ``g_bank[0].u_high``, ``g_bank[0].u_low``
     - pin edges at x 18.9 and 32.9

Every bank register sits on buses that go to all four banks (the reader's
row, both writers' staging heads), so wire length does not hold it near its
own bank, while timing does pull it towards its drivers: the reader's row
path was the tightest in synthesis (``u_reader/current[21]`` to
``u_buffer/bank_row[3][1]``, +9.3 ps). The mean x of each bank's row
register was 163, 162, 165 and 192 um, against channel centres at 26, 94,
161 and 229 um. Bank 0's address therefore ran 140 um along the top of the
row to the top of bank 0's pin column. The six other nets over the edge
were of the bank data and read muxes, placed at the top of bank 1's channel,
and repair buffers placed there too, such as ``rebuffer7278`` at
x 89.9 um driving loads at x 157 um. All of them had to turn into M4 in the
few tracks beside the address pins, at the closed end of the channel.

Tries
-----

The first pass tried three placement regions that held each bank's
registers near their bank (run from the floorplan of ``9d9bfad``, placement
to global route, 6 threads). They moved the crowding to the regions' corners
and the channel mouths and gave 5, 4 and 4 edges over. This round tried a
change of a different kind each time, from the netlist and constraints of
this round (egress reset, ``hresetn`` on ``hclk``), placement to global route
with repair (``make route_global``, 4 threads). The baseline of this netlist
gave 4 edges over before repair and 2 after, at the top of bank 2's high
SRAM (x 136.8 to 138.5 um, y 151.6 um, and x 153.3 um, y 152.2 um).

.. list-table:: Global route of this round, SS setup after repair
   :header-rows: 1

   * - run
     - change
     - edges over, before repair
     - edges over, after repair
     - clk_root setup (ps)
   * - baseline
     - none
     - 4
     - 2
     - +46.1
   * - W
     - bank channel 20.04 um instead of 14.04, from the 278 pins that face it
     - 5
     - 3
     - +26.5
   * - T
     - bank row 4.32 um (16 rows) below the core edge
     - 0
     - 0
     - +39.9

Try W gave the channel more tracks but narrowed the gaps between the pairs
to 12.2 um, which the floorplan then blocks, and its edges over moved to the
middle of bank 2's write data pins (x 149.9 um, y 141.4 um) and the top of
bank 1's low SRAM. Try T opens every channel at its top: the wires to the
address and control pins, and those that run from bank to bank, now reach
the pins from above as well as from below, and the router's tightest area
moved to the foot of bank 2's high SRAM, beside its channel's mouth, at
93% of what detailed routing can fill. The strip is sized to carry the 80 address and control wires of all
four banks twice over on M2 and M4 at 75% of their tracks. Its part over each
SRAM is blocked for cells by the floorplan's narrow-gap rule, and its part
over the channels holds cells.

Fix
---

T is taken (``flow/settings.tcl``, ``bank_top_gap``). The floorplan check
now expects the banks 4.32 um below the north edge, and the global-route
stage fails on any edge over the derated capacity after repair, so the miss
can no longer pass unseen. The bank registers still sit near their drivers
(bank 0's row register at x 165 um in try T). Their wires now run in the
strip, and the channels keep their tracks for the data pins.
