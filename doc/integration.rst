Vicosa-CBR integration notes
============================

Vicosa-CBR is hardened once and placed eight times on the chip, one copy per
OLT port. Each copy is a 255.096 x 160.920 um block with its supplies on M9
straps. The two FEC-decoded streams, the divider phase and the egress stream
connect on the south edge, and the AHB fabric, scan and resets on the west
edge. This note gives what the chip needs to place, connect,
clock and time the block. Ports and their behaviour are specified in
``interface.rst``.

Views
-----

``make views`` writes every view from the final layout into
``build/vicosa_cbr/views``, and ``make check_views`` checks them against the
layout and against each other. Nothing in this folder is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``vicosa_cbr.gds``
     - the merged layout, cells and macros included
   * - ``vicosa_cbr.lef``
     - abstract: outline, pins, and every used layer from M1 to M9 blocked
       over the die
   * - ``vicosa_cbr_func_ss.lib`` and five more
     - timing views for the modes ``func`` and ``shift`` at SS, TT and FF
   * - ``vicosa_cbr.v``
     - the final netlist, without taps, fill and decap
   * - ``vicosa_cbr.spef``
     - parasitics of the routed signal nets
   * - ``vicosa_cbr_func.sdc``, ``vicosa_cbr_shift.sdc``
     - each mode's constraints as the timer holds them after the clock tree,
       with the port budgets at their reference pins
   * - ``vicosa_cbr_pins.csv``
     - the pin order, edge by edge, with layer and position
   * - ``vicosa_cbr_clock_func.rpt``, ``vicosa_cbr_clock_shift.rpt``
     - insertion delay, skew, and skew at the crossing registers, at SS and FF

Each timing view is written in its own run with only its corner's libraries
loaded, because a view written with the slow corner loaded beside its own
keeps the slow minimum period. The views are written without the SDC's port
drivers, since the chip's own cells drive the ports and would otherwise be
counted twice. The timer leaves exceptions that name ``-to`` or
``-through`` out of the views, so those paths are timed at full strength at
the chip. At the block's ports this affects ``scan_out`` and ``hresetn`` in
``func`` (see Exceptions left out of the views).

The check compares the abstract's outline and pins with the die and the
netlist's ports, the pin table with the abstract, each Liberty cell's pins
with the ports, and the copies with the final results. It also requires
every output's clock-to-output, the ``clk_root`` tree delay and each minimum
period to fall from SS to TT to FF. ``make fault_view_corners`` writes the
fast functional view again with the slow corner loaded beside it, which the
check must fail.

On the release layout (``runs/signoff-closure.rst``) the check passed with
these figures:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst clock-to-output (ps)
     - ``clk_root`` tree delay (ps)
     - ``clk_root`` minimum period (ps)
   * - func
     - SS
     - 707.9
     - 331.6
     - 839.5
   * - func
     - TT
     - 499.7
     - 246.6
     - 638.5
   * - func
     - FF
     - 378.5
     - 200.3
     - 557.8
   * - shift
     - SS
     - 702.5
     - 22.1
     - 195.2

In ``shift`` the ``clk_root`` port drives only the divider, since every
other register runs on ``scan_clk``.

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0
(``doc/plan.rst``, Release 1.1), built by ``make signoff_eco`` into
``build/vicosa_cbr_eco``. Its views come from the same rules and carry the
same names in ``build/vicosa_cbr_eco/views``. The outline, pins and supplies
are those of release 1.0, so the chip replaces the other views and keeps its
floorplan and routing to the block.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against release 1.0
   * - ``vicosa_cbr.lef``, ``vicosa_cbr_pins.csv``, ``vicosa_cbr_func.sdc``
     - identical files
   * - ``vicosa_cbr.gds``, ``vicosa_cbr.v``, ``vicosa_cbr.spef``
     - changed: 748 cells added and 351 removed, 1,751 nets routed again, on
       M1 to M7 only
   * - the six Liberty views
     - changed: the arcs of the AHB inputs and ``ahb_hrdata``, and a few
       ingress and scan arcs
   * - ``vicosa_cbr_shift.sdc``
     - changed: the port budgets' reference pin, which is the register
       nearest the mean arrival, moved to another register of the same tree
   * - the clock reports
     - changed: 70 more registers on the ``clk_root`` tree

The port slacks below come from the flat runs of the routed block in ``make
chip_views``, before and after the ECO, worst over each group. Groups not
listed moved by 0.1 ps or less. ``eco/port_timing.py`` writes the full table
into ``build/vicosa_cbr_eco/reports/port_timing.txt``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - group
     - setup (ps), 1.0 and 1.1
     - hold (ps), 1.0 and 1.1
     - largest change of one port (ps)
   * - func SS
     - AHB inputs
     - 1,070.6 and 1,065.8
     - 43.5 and 41.9
     - 55.2 (``ahb_hsize[2]``, setup)
   * - func SS
     - AHB outputs
     - 1,370.3 and 1,369.6
     - 329.2 and 329.7
     - 6.4 (``ahb_hrdata[2]``)
   * - func SS
     - ingress
     - 787.0 and 786.9
     - -17.0 and -16.6
     - 2.8 (``ch0_data[126]``)
   * - func FF
     - AHB inputs
     - 1,500.2 and 1,497.8
     - 9.3 and 8.3
     - 27.6 (``ahb_hsize[2]``)
   * - func FF
     - ingress
     - 908.4 and 908.4
     - -13.1 and -12.6
     - 2.2 (``ch0_data[126]``)
   * - shift SS
     - scan outputs
     - 6,211.8 and 6,211.8
     - 110.8 and 110.9
     - 5.5 (``scan_out[8]``)

The AHB inputs move most because the slave's new decode of the counter
addresses hangs new gates on the address, size and write buffers. The hold
of the ingress and scan inputs is still negative without a driver, as in
release 1.0, and the neighbour's clock-to-output must cover it (Port
budgets).

Release 2.0
-----------

Release 2.0 is release 1.1's function on a die of 239.544 x 150.660 um
(36,089.7 um2, 87.9% of release 1.0's), laid out afresh (``doc/plan.rst``,
Compact derivative). ``make signoff_compact`` builds it into
``build/vicosa_cbr_compact``, whose ``views`` folder holds the same files
under the same names. The chip keeps the block's ports, pin order, edges,
pitches and the offset of every south pin from ``clk_root``, so the wires to
the neighbours still run straight, but it places a smaller outline and
replaces every view.

.. list-table::
   :header-rows: 1

   * - view
     - release 2.0 against release 1.1
   * - ``vicosa_cbr.lef``
     - changed: outline 239.544 x 150.660 um, pins at new absolute
       positions, supply straps as below
   * - ``vicosa_cbr_pins.csv``
     - changed positions only: every south pin 7.776 um further west
       (``clk_root`` at x 119.772 um, the die centre), the west pins
       5.136 um lower; order, layers and pitches unchanged
   * - ``vicosa_cbr.gds``, ``vicosa_cbr.v``, ``vicosa_cbr.spef``
     - changed: a new layout of the same RTL
   * - the six Liberty views
     - changed arcs, same pins and functions (below)
   * - ``vicosa_cbr_func.sdc``, ``vicosa_cbr_shift.sdc``
     - the same clocks, budgets, drivers, loads and exceptions; only the
       budgets' reference pins differ, each the register nearest its
       clock's mean arrival in the new layout
   * - the clock reports
     - changed figures, same targets met

.. list-table:: Pins of release 2.0
   :header-rows: 1

   * - edge
     - group
     - x or y (um)
   * - south
     - channel 0, ``ch0_data[127]`` to ``ch0_cw_fail``
     - x 19.308 to 68.364
   * - south
     - channel 1, ``ch1_data[127]`` to ``ch1_cw_fail``
     - x 68.700 to 117.756
   * - south
     - ``clk_root``, ``div_sync``
     - x 119.772 (the centre), 120.108
   * - south
     - egress, ``eg_data[511]`` to ``eg_ready``
     - x 121.788 to 224.892
   * - west
     - ``ahb_hsel`` to ``scan_clk``
     - y 82.860 down to 23.820

``VDD`` and ``VSS`` are 22 M9 straps each, 1.6 um wide, at 10.8 um per net
rather than 21.6 um, over the full core height. The IR split stays: the
block's drop, fed over its whole straps, is held to 2.1%, and the chip keeps
0.9% down to them (Supplies).

The trees are shorter on the smaller die. Mean register arrivals from the
bare ``clk_root`` pin (``make compact_chip_views``, against release 1.1):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_root``
     - 260.4 (272.1)
     - 197.5 (207.2)
     - 162.3 (170.5)
   * - ``clk_d2``, ingress registers
     - 293.1 (299.8)
     - 220.5 (226.3)
     - 179.7 (185.1)
   * - ``clk_d4``, egress registers
     - 233.2 (246.8)
     - 175.0 (184.9)
     - 142.9 (150.4)
   * - ``hclk``, from the ``hclk`` pin
     - 130.9 (146.8)
     - 99.7 (111.5)
     - 82.0 (91.4)

The port slacks below come from the flat runs of the routed block in ``make
compact_chip_views``, against release 1.1's, worst over each group.
``eco/port_timing.py`` writes the full table into
``build/vicosa_cbr_compact/reports/port_timing.txt``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - group
     - setup (ps), 1.1 and 2.0
     - hold (ps), 1.1 and 2.0
   * - func SS
     - AHB inputs
     - 1,065.8 and 1,083.4
     - 41.9 and 46.2
   * - func SS
     - AHB outputs
     - 1,369.6 and 1,382.2
     - 329.7 and 282.8
   * - func SS
     - ingress
     - 786.9 and 746.8
     - -16.6 and -16.1
   * - func SS
     - egress
     - 1,540.7 and 1,576.2
     - 158.2 and 149.3
   * - func SS
     - ``div_sync``
     - 252.6 and 213.7
     - 35.7 and 69.7
   * - func FF
     - ingress
     - 908.4 and 887.7
     - -12.6 and -13.4
   * - func FF
     - egress
     - 1,706.5 and 1,717.7
     - 72.8 and 68.6
   * - shift SS
     - scan inputs
     - 6,466.2 and 6,364.2
     - -13.3 and +3.0
   * - shift SS
     - scan outputs
     - 6,211.8 and 6,110.1
     - 110.9 and 159.3

Without a driver the ingress hold stays below zero, as in release 1.1
(-16.1 ps at SS), and the neighbour's clock-to-output must cover it (Port
budgets). The scan inputs now have a port buffer where a chain's first flop
met the pin directly, so their hold is positive in ``shift``. The ingress
setup budget lost 40 ps to the new layout and keeps 746.8 ps. Sign-off
times every port with the specification's driver and load and passes
(``runs/compact-2.rst``).

Release 3.0
-----------

Release 3.0 is the 1,250 MHz grade of release 2.0: the same function and
the same outline and pins, closed with ``clk_root`` at 800 ps
(``doc/plan.rst``, 1,250 MHz grade). ``make signoff_grade`` builds it into
``build/vicosa_cbr_1250``, whose ``views`` folder holds the same files under
the same names. The chip takes the grade's LEF in place of release 2.0's
with no other change to its floorplan, and replaces the other views.

.. list-table::
   :header-rows: 1

   * - view
     - release 3.0 against release 2.0
   * - ``vicosa_cbr.lef``, ``vicosa_cbr_pins.csv``
     - unchanged: outline 239.544 x 150.660 um, every pin at the same
       place on the same layer, the same M9 supply straps
   * - ``vicosa_cbr.gds``, ``vicosa_cbr.v``, ``vicosa_cbr.spef``
     - changed: a new layout of the same RTL, with 113,742 cells
       (109,283)
   * - the six Liberty views
     - changed arcs, same pins and functions, related to ``clk_root`` at
       800 ps (below)
   * - ``vicosa_cbr_func.sdc``, ``vicosa_cbr_shift.sdc``
     - ``clk_root`` 800 ps, ``clk_d2`` 1,600 ps and ``clk_d4`` 3,200 ps,
       setup uncertainty 24, 48 and 96 ps, and the one-period bounds of
       ``rst_n``, ``hresetn`` and the ``hclk`` handshakes at 800 and
       2,800 ps; the port budgets keep their absolute figures
   * - the clock reports
     - changed figures, same targets met

The neighbours' budgets do not change (ingress input 700 ps, egress output
and ``eg_ready`` input 1,600 ps, ``div_sync`` 450 ps, AHB-Lite 2.0 ns), so
the block keeps less of each shorter period. ``div_sync`` keeps 350 ps
inside the block instead of 439 ps, and the ingress, whose budget is part
of a ``clk_d2`` period, keeps 900 ps instead of 1,077.8 ps.

The trees are a little longer than release 2.0's. Mean register arrivals
from the bare ``clk_root`` pin (``make grade_chip_views``, release 2.0 in
parentheses):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_root``
     - 271.9 (260.4)
     - 205.2 (197.5)
     - 167.1 (162.3)
   * - ``clk_d2``, ingress registers
     - 301.3 (293.1)
     - 224.9 (220.5)
     - 181.5 (179.7)
   * - ``clk_d4``, egress registers
     - 255.8 (233.2)
     - 190.3 (175.0)
     - 154.2 (142.9)
   * - ``hclk``, from the ``hclk`` pin
     - 136.6 (130.9)
     - 104.5 (99.7)
     - 86.7 (82.0)

The port slacks below come from the flat runs of the routed block in ``make
grade_chip_views``, against release 2.0's, worst over each group
(``build/vicosa_cbr_1250/reports/port_timing.txt`` has the full table).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - group
     - setup (ps), 2.0 and 3.0
     - hold (ps), 2.0 and 3.0
   * - func SS
     - AHB inputs
     - 1,083.4 and 1,015.8
     - 46.2 and 45.6
   * - func SS
     - AHB outputs
     - 1,382.2 and 1,427.5
     - 282.8 and 267.1
   * - func SS
     - ingress
     - 746.8 and 609.7
     - -16.1 and -10.2
   * - func SS
     - egress
     - 1,576.2 and 1,206.0
     - 149.3 and 127.6
   * - func SS
     - ``eg_ready``
     - 1,415.2 and 1,064.3
     - 36.6 and 98.1
   * - func SS
     - ``div_sync``
     - 213.7 and 155.4
     - 69.7 and 44.8
   * - func FF
     - ingress
     - 887.7 and 729.9
     - -13.4 and -10.7
   * - func FF
     - egress
     - 1,717.7 and 1,363.7
     - 68.6 and 61.1
   * - shift SS
     - scan inputs
     - 6,364.2 and 6,401.6
     - 3.0 and 22.7
   * - shift SS
     - scan outputs
     - 6,110.1 and 6,197.3
     - 159.3 and 162.8

The ingress, egress and ``eg_ready`` setup slacks fall by about the periods
that the grade takes away (177.8 ps of ``clk_d2``, 355.6 ps of ``clk_d4``),
since their budgets stay. The ingress hold is still negative without a
driver, as before, and the neighbour's clock-to-output must cover it (Port
budgets). Sign-off times every port with the specification's driver and
load and passes (``runs/1250-2.rst``).

The grade draws 128.4 mW on the workload at 1,250 MHz (sign-off's
estimate, with the specification's macro figures), against 118.7 mW for
release 2.0 at 1,125 MHz. The block's own static drop, fed over its M9
straps, is 1.679% on the worst rail, held to 2.0%. The chip's drop down to
the straps was planned at 0.9% for 118.7 mW per block and grows with the
current to 0.9% x 128.4 / 118.7 = 0.97%, so the two add up to 2.65%, within
the 3% of each rail. The split holds up to 131.9 mW per block, where the
chip's share reaches 1.0%.

Release 3.1
-----------

Release 3.1 is release 3.0 with clock gating and spare cells, for lower
power, and with the fixes of seven faults that releases 1.0 to 3.0 carry
(``README.rst``): release 1.1's function otherwise (``ID`` 0x43425202), the
same outline, pins and clocks, closed at 800 ps (``doc/plan.rst``,
Low-power grade). The functional SDC bounds ``hresetn`` into the new
configuration synchronizer in place of the old one's clear pins. For the
chip's software, a ``CMD`` invalidate now also turns every fragment of the
Port-ID accepted before it into a late drop, wherever it is in the block,
so the Port-ID's new flow starts clean however long the egress has been
stalled and whatever other Port-IDs are invalidated meanwhile
(``doc/interface.rst``, Sequence order). A ``CMD`` write takes 4 ``hclk``
cycles at the nominal clocks, as in release 3.0, and the stores are searched
after it is answered (Access timing). The aligner now keeps bits 6 and 7 of
``ch0_sfc`` and ``ch1_sfc``, which release 3.0 left unconnected, so those
four inputs are timed in ``func`` within the ingress budget like the six
below them, above the worst ingress input of release 3.0 (port slacks
below). ``make signoff_lp`` builds it into
``build/vicosa_cbr_1250_lp``,
whose ``views`` folder holds the same files under the same names. ``make
lp_drop_in`` compares its abstract and pin table with release 3.0's, byte
for byte, so the chip keeps its floorplan and routing to the block and
replaces the other views.

.. list-table::
   :header-rows: 1

   * - view
     - release 3.1 against release 3.0
   * - ``vicosa_cbr.lef``, ``vicosa_cbr_pins.csv``
     - unchanged, equal byte for byte (``make lp_drop_in``)
   * - ports, clocks, ``vicosa_cbr_func.sdc`` and ``vicosa_cbr_shift.sdc``
     - unchanged ports and clocks; the SDC files are written from the same
       constraints, with release 3.1's reference registers for the port
       budgets
   * - ``vicosa_cbr.gds``, ``vicosa_cbr.v``, ``vicosa_cbr.spef``
     - changed: a new layout of the patched RTL (layout Z2), with 103,780
       logic cells in the final check and 154 spare cells
   * - the six Liberty views
     - changed arcs, same pins and functions; the views carry no power
       figures, so the chip's power estimate takes the figure below
   * - the clock reports
     - changed figures, same targets met (``clk_root`` 259.5 to 335.7 ps at
       SS, skew 76.2 ps)

The neighbours' budgets do not change. Mean register arrivals from the
bare ``clk_root`` pin, measured on layout V24 before the mends (``make
lp_chip_views``, release 3.0 in parentheses), are later, since the gated
registers hang a gate below the tree's branches. On layout Z2 the
clock report after routing gives ``clk_root`` a mean of 306.5 ps at SS;
its arrivals were not tabulated.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_root``
     - 293.3 (271.9)
     - 221.0 (205.2)
     - 181.0 (167.1)
   * - ``clk_d2``, ingress registers
     - 304.6 (301.3)
     - 226.4 (224.9)
     - 182.5 (181.5)
   * - ``clk_d4``, egress registers
     - 278.5 (255.8)
     - 208.0 (190.3)
     - 168.8 (154.2)
   * - ``hclk``, from the ``hclk`` pin
     - 122.8 (136.6)
     - 94.0 (104.5)
     - 77.6 (86.7)

The port slacks below come from the flat runs of the routed block in ``make
lp_chip_views``, against release 3.0's, worst over each group (the
``block_MODE_CORNER.txt`` files in ``build/vicosa_cbr_1250_lp/chip_views``;
``eco/port_timing.py`` stops at the first port below its floor, below).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - group
     - setup (ps), 3.0 and 3.1
     - hold (ps), 3.0 and 3.1
   * - func SS
     - AHB inputs
     - 1,015.8 and 987.1
     - 45.6 and 45.1
   * - func SS
     - AHB outputs
     - 1,427.5 and 1,612.7
     - 267.1 and 159.2
   * - func SS
     - ingress
     - 609.7 and 572.7
     - -10.2 and 20.1
   * - func SS
     - ``ch0_sfc[7:6]``, ``ch1_sfc[7:6]``
     - not timed and 627.7
     - not timed and 36.4
   * - func SS
     - egress
     - 1,206.0 and 1,212.9
     - 127.6 and 154.1
   * - func SS
     - ``eg_ready``
     - 1,064.3 and 1,030.1
     - 98.1 and 28.1
   * - func SS
     - ``div_sync``
     - 155.4 and 135.1
     - 44.8 and 58.9
   * - func FF
     - ingress
     - 729.9 and 717.3
     - -10.7 and 3.0
   * - shift SS
     - AHB inputs
     - 5,711.3 and 5,780.2
     - 155.6 and 36.0
   * - shift TT
     - ingress
     - 6,540.2 and 6,545.6
     - -4.8 and -7.0
   * - shift TT
     - scan inputs
     - 6,491.4 and 6,487.9
     - 16.2 and -4.6
   * - shift TT
     - ``ch0_sfc[6]``
     - not timed and 6,603.1
     - not timed and -0.3
   * - shift FF
     - scan inputs
     - 6,542.9 and 6,522.9
     - 4.6 and 4.8
   * - shift FF
     - egress
     - 6,571.7 and 6,589.8
     - 21.9 and 9.8

These are layout Z2's (``make THREADS=8 lp_checks`` at ``e6f5312``,
``runs/1250lp-8.rst``). ``div_sync`` keeps 135.1 ps of setup at SS,
20.3 ps less than in release 3.0, within the same budget: the shift
rounds' hold buffers on its path, which both modes time, are held against
functional setup only by the last routed stage (``doc/plan.rst``, Area).
The ingress inputs keep 572.7 ps of setup at SS and +20.1 ps of hold
without a driver (release 3.0: 609.7 and -10.2 ps). The four ``chC_sfc``
inputs timed for the first time, bits 6 and 7, have 627.7 to 666.6 ps of
setup in ``func`` at SS, above release 3.0's worst ingress input, which the
comparison with release 3.0's figures (``eco/port_timing.py``) asks of a
newly timed input in all six runs. The hold repairs take each budget's
reference register on the wires that they time (``doc/plan.rst``, Hold).
Without a driver, three groups read negative hold in ``shift`` at TT: the
ingress inputs -7.0 ps (release 3.0: -4.8 ps), the scan inputs -4.6 ps
(release 3.0: +16.2 ps) and ``ch0_sfc[6]`` -0.3 ps; at SS and FF every
group keeps positive hold in both modes, as does every other group at
TT.

Power and supplies
~~~~~~~~~~~~~~~~~~

Release 3.1 draws 87.7 mW on the workload at 1,250 MHz (sign-off's
estimate in the first release run of layout Z2, with the specification's
macro figures), against 128.4 mW for release 3.0. Of the 40.7 mW saved,
27.2 mW come from gating the SRAM clocks and rest on the abstracts' energy
per clock edge, an estimate; without them the block would draw 114.9 mW,
over its 110.0 mW. The Liberty views carry no power figures, so the chip's
budget takes these.

The block's own static drop, fed over its M9 straps, is 0.998% (6.99 mV)
on the worst rail at 87.7 mW, held to 2.0%. The chip's drop down to the
straps was planned at 0.9% for 118.7 mW per block and scales with the
current to 0.9% x 87.7 / 118.7 = 0.66%, so the two add up to 1.66%, within
the 3% of each rail. Should the SRAM estimate fail entirely (114.9 mW), the
chip's share would be 0.87%, and the block's own drop, if it grew in
proportion, about 1.31%, 2.18% together; that case is not analysed.

Test
~~~~

Every gate is the kit's ICG with its test enable on ``scan_en``, so shift
clocks every flop, and ``make lp_scan_flush`` shifts all 16 chains of the
routed netlist through the gates. In capture (``scan_en`` low) a gate
passes the clock only where its enable is high, as in function. The gates
add these stuck-at faults, counted from layout Z2's final netlist, with
1,851 gates (605 in the RTL and 1,246 copies), and not by a fault
simulation:

.. list-table::
   :header-rows: 1

   * - fault
     - faults
     - seen by
   * - ``SE`` stuck-at-0
     - 1,851
     - shift: the group's flops clock only where their enable happens to be
       high, which a chain flush sees
   * - ``SE`` stuck-at-1
     - 1,851
     - capture only: the group loads in a cycle where its enable is low,
       with new data at D
   * - ``ENA`` stuck-at-1
     - 1,851
     - capture only, as ``SE`` stuck-at-1
   * - ``ENA`` stuck-at-0
     - 1,851
     - capture only: the group holds in a cycle where its enable is high
       and D differs from Q

So 5,553 gate faults cannot be seen by shift and need capture patterns
that set each enable low and high with changing data, and the 1,246 copies'
enables share their original gate's logic, so their faults can only be
told apart by the copy's own registers. The latches inside the gates are
transparent while the clock is low and are set by the first low phase in
reset; the four-state checks of the RTL and of the routed netlist (``make
lp_xcheck_rtl``, ``lp_xcheck_netlist``) see every output known after reset.

Spare cells
~~~~~~~~~~~

154 spare cells stand in 14 clusters of 11 (two ``DFFHQNx1``, two each of
``NAND2x1``, ``NOR2x1`` and ``INVx1``, one ``AO21x1``, one ``OR2x2`` and a
tie-low cell): one at each writer's capture registers and twelve on a 4 x 3
grid over the core (``doc/plan.rst``, Spare cells). Their inputs are tied
low, their outputs open, and their flops are clocked by ``clk_root`` and
are on no scan chain. A later fix in the metal layers reconnects them; the
fix of review finding E1 needs one flop and four gates in each writer's
cluster, and moves the input of that writer's ECO tap
(``eco_tap_writer0``, ``eco_tap_writer1``), which carries its 352 loads of
``root_phase[0]``.

.. image:: spares.png
   :width: 480px
   :alt: the core with the 14 spare clusters in red, the writers' capture
         registers in green and the ECO taps in blue

The picture (``make lp_pictures``, from the filled DEF of layout Z2) shows
the twelve grid clusters, the two clusters at the writers' capture
registers (green) and the two ECO taps with writer 1's inverter (blue).

Pins
----

Pins are 24 nm wide and 84 nm deep, on M5 along the south edge and on M4
along the west edge. Buses run from their highest bit down.

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - x or y (um)
     - pitch (um)
   * - south
     - ``ch0_data``, ``ch0_valid``, ``ch0_frame_start``, ``ch0_sfc``,
       ``ch0_cw_fail``
     - x 27.084 to 76.140
     - 0.336
   * - south
     - ``ch1_data``, ``ch1_valid``, ``ch1_frame_start``, ``ch1_sfc``,
       ``ch1_cw_fail``
     - x 76.476 to 125.532
     - 0.336
   * - south
     - ``clk_root``, ``div_sync``
     - x 127.548 (the centre), 127.884
     - 0.336
   * - south
     - ``eg_data``, ``eg_valid``, ``eg_start``, ``eg_end``, ``eg_empty``,
       ``eg_port_id``, ``eg_ready``
     - x 129.564 to 232.668
     - 0.192
   * - west
     - AHB (``ahb_hsel`` at the top to ``ahb_hresp``), ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``, ``hclk``, ``hresetn``,
       ``rst_n``, ``scan_clk``
     - y 87.996 down to 28.956
     - 0.480

The neighbours' pins should face these in the same order, so that the
ingress and egress buses reach the block without crossing. The west group
stays below the bank SRAMs, whose M4 obstructions cover the upper west edge.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, alternating at
21.6 um per net and running the full core height (y 2.151 to 158.769 um).
The chip feeds them from above. Sign-off took the block's static drop with
the straps fed over their whole length, at 2.089% on the workload
(``runs/signoff-closure.rst``, an estimate from the specification's macro
power), so the chip's own drop down to M9 adds to that. Of the 3% budget
that leaves the chip 0.9% down to the block's M9 straps. There is no second supply and no power switch.

Clocks
------

``clk_root`` enters at the centre of the south edge. The block divides it
into ``clk_d2`` and ``clk_d4`` itself, and its trees are balanced from the
``clk_root`` port. The chip only has to give the block's ``clk_root`` pin
the same arrival as the neighbours' clocks, less the block's insertion
delay.

.. list-table:: Clock trees of the release layout in ``func`` (``make clock_report_route``), from the port
   :header-rows: 1

   * - tree
     - mean arrival SS (ps)
     - mean arrival FF (ps)
     - skew SS (ps)
   * - ``clk_root``
     - 287.5
     - 177.6
     - 30.1
   * - ``clk_d2``
     - 315.4
     - 192.3
     - 14.9
   * - ``clk_d4``
     - 262.4
     - 157.6
     - 9.5
   * - ``hclk``
     - 158.7
     - 96.8
     - 3.9

The port budgets count from each clock's mean register arrival. Measured
from the bare ``clk_root`` pin, without the port buffer, these are the
arrivals that the chip balances the neighbours' clocks against: the FEC
neighbour's ``clk_d2`` against the ingress registers, and the egress
neighbour's ``clk_d4`` against the egress registers.

.. list-table:: Mean register arrival from the bare pin in ``func`` (``make chip_views``, release layout)
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_root``
     - 271.9
     - 207.0
     - 170.4
   * - ``clk_d2``, ingress registers
     - 299.7
     - 226.3
     - 185.1
   * - ``clk_d4``, egress registers
     - 246.8
     - 184.9
     - 150.4
   * - ``hclk``, from the ``hclk`` pin
     - 146.5
     - 111.3
     - 91.3

The neighbour drives ``div_sync`` as a one-cycle pulse aligned with its own
divided clock, once after power-up and whenever it wants to check the phase
(``plan.rst``, Clocks). Until the first pulse the divided clocks have no
defined phase, so the ingress and egress are not in step with the
neighbours. ``div_sync`` is taken by one register on the ``clk_root`` tree.
Its hold requirement in the SS view of the release layout is 136 to 211 ps
from the ``clk_root`` pin, depending on the input slew, which a driver
clocked by the same chip tree meets by its own tree delay.

Port budgets
------------

Each budget counts from the mean arrival of the block's registers on that
clock, so it is the time the neighbour's path may take from its own clock
edge, when the chip balances that edge to the block's registers. Inputs are
driven by a ``BUFx2_ASAP7_75t_L`` (clocks by a ``BUFx4_ASAP7_75t_L``) and
every port sees 5 fF.

.. list-table:: ``func``
   :header-rows: 1

   * - ports
     - clock
     - input or output delay, max (ps)
     - min (ps)
   * - ``ch0_*``, ``ch1_*``
     - ``clk_d2`` (1,777.8 ps)
     - 700
     - 0
   * - ``eg_ready``, and the ``eg_*`` outputs
     - ``clk_d4`` (3,555.6 ps)
     - 1,600
     - 0
   * - ``div_sync``
     - ``clk_root`` (888.9 ps)
     - 450
     - 0
   * - ``ahb_*``, ``hresetn``
     - ``hclk`` (4,000 ps)
     - 2,000
     - 0
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``scan_clk`` (10,000 ps)
     - 3,000
     - 0
   * - ``rst_n``
     - none
     - 888.9 to any register, no hold check
     -

In ``shift`` every data port is timed against ``scan_clk`` with 3,000 ps
either way, and the resets get 7,000 ps.

Resets and scan
---------------

``rst_n`` and ``hresetn`` may be asserted at any time, alone or together.
Their minimum lengths are 16 ns and 8 ns (``plan.rst``, Resets).
``hresetn`` is taken as a synchronous reset by the AHB slave, so the fabric
must release it on an ``hclk`` edge, as AHB-Lite requires, within the AHB
input budget of 2,000 ps. Its setup and hold are checked at the slave's
registers. Its path into the configuration's reset synchronizer on
``clk_root`` is bounded by 2,888.9 ps from the fabric's edge (the budget plus
one ``clk_root`` period) without a hold check.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
lockup latches where a chain passes from one clock tree to the next. In test,
``scan_mode`` at 1 puts every register but the divider on ``scan_clk``, and
``scan_en`` selects the scan inputs. The scan flops have only an inverted
output, so a chain with an odd number of flops returns its data inverted.
On the release 1.0 layout the shift simulation of ``make scan_flush`` found
chains of 1,522 flops (even, chains 0, 2, 4, 6, 9, 11 and 13) and 1,523
flops (odd, the rest), with three lockup latches in all. Release 1.1 puts
its 70 new registers on chains 7 (1,524 flops), 10 (1,556) and 11 (1,558),
so chains 7 and 10 become even and return their data as shifted in, and a
full shift takes 1,558 cycles. In functional use ``scan_mode`` and
``scan_en`` must be tied to 0.

Timing at the chip
------------------

The chip times the block through its Liberty view of each mode and corner,
with three settings of its own:

* The chip's 5% OCV derate goes on the block's delay arcs as on any cell
  (``set_timing_derate -early 0.95`` and ``-late 1.05 -cell_delay`` on the
  instance). The timer writes the views' setup and hold arcs with the
  block's own derates, but their clock-to-output arcs without them, so the
  chip's derate is what makes the outputs as slow as the block's run.
* Every arc of a view is related to the block's ``clk_root`` pin, also for
  ports whose registers run on ``clk_d2`` or ``clk_d4``. Paths from the
  neighbours' ``clk_d2`` into the block take a multicycle of 2 at the end
  (hold 1), those from ``clk_d4`` 4 (hold 3), and those out to ``clk_d4``
  4 at the start (hold 3), each with the setup uncertainty of its own clock
  (53 and 107 ps).
* The budgets count from the late edge of the block's reference register
  for setup and its early edge for hold (``clk_d2`` at SS on the release
  layout: 323.2 ps late and 277.0 ps early from the bare pin). The clock
  reports' arrivals include a ``BUFx4_ASAP7_75t_L`` at the port.

With a budget of 0 and no driver, ingress and ``scan_in`` hold is met only
by the neighbour's own clock-to-output, which the chip must keep above
17.0 ps at SS and 13.6 ps at FF (``runs/chip-views.rst``).

Exceptions left out of the views
--------------------------------

The timer leaves out of the views every exception that names ``-to`` or
``-through``. All of them are in ``vicosa_cbr_func.sdc``:

.. list-table::
   :header-rows: 1

   * - exception
     - at the chip
   * - ``set_max_delay 888.89 -ignore_clock_latency -from [get_clocks hclk]
       -to [get_clocks clk_root]``, with ``set_false_path -hold`` on the same
       clocks
     - Safe to leave out. Both cover synchronizer paths inside the block,
       which the views do not contain. No AHB input reaches a ``clk_root``
       register without an ``hclk`` register first, and every AHB input bit
       gives the same slack through the view as in the block.
   * - ``set_max_delay 888.89 -ignore_clock_latency -from [get_clocks
       clk_root] -to [get_clocks hclk]``, with ``set_false_path -hold``
     - Safe to leave out, for the same reason. No AHB output is driven from
       a ``clk_root`` register.
   * - ``set_max_delay 10000 -ignore_clock_latency -to [get_ports
       scan_out[*]]``, with ``set_false_path -hold``
     - The chip must add them for ``func``: in that mode the view gives
       ``scan_out`` an ordinary clock-to-output arc, while the tester reads
       it in shift alone. The chip bounds paths through the block's
       ``scan_out`` pins by 10,000 ps, ignoring latency, without hold.
   * - ``set_max_delay 2888.89 -ignore_clock_latency -from [get_ports
       hresetn] -to`` the configuration's reset synchronizer
     - The chip cuts paths through ``hresetn`` into ``clk_root``
       (``set_false_path -through`` the pin ``-to [get_clocks clk_root]``).
       The bound ignores clock latency, which the view's arc has netted out,
       so through the view it would read 436 ps too easy at SS. The
       part inside the block is signed off with the block, and the part
       outside is the AHB budget, which the ``hclk`` arcs of ``hresetn``
       check with setup and hold.

Chip-level check of the views
-----------------------------

``make chip_views`` times each view between registers of the neighbours
and compares every port bit with a flat run of the routed block at the same
mode and corner, each corner in a session of its own. The wrapper
(``chip/make_wrapper.py``) is generated from the view's pins, with a
``DFFHQNx1_ASAP7_75t_L`` launching every data input and capturing every
data output. A launching register's clock-to-output is set to the input
budget (0 for hold), and a capturing register's setup to the output budget
(hold 0), so the arrival at each pin is the block's own. The neighbours'
clocks are generated from ``clk_root``, ``hclk`` or ``scan_clk`` with the
block's divider phase, and their latency is the early and late arrival of
the register that the budgets refer to. The chip constraints
(``chip/vicosa_cbr_chip.sdc``) hold the three settings and the two added
exceptions above. The check fails where a view's slack is more than 5 ps
above the block's, or where a bit has no path through the view. A view
that is more pessimistic than the block is reported but passes.
``make chip_views_fault`` removes the arcs of ``ch0_valid`` from a copy of
the functional SS view, which the check must fail. ``make signoff`` runs
the check.

Hold inside the block was signed off with a ``BUFx4_ASAP7_75t_L`` model on
each clock port. The views carry only the port arcs, so timing through them
does not see the internal paths again. A flat run at the chip, with the
chip's own cells driving ``clk_root``, times those paths afresh and can read
their hold a few picoseconds apart from the block's run.
