Vicosa-CBR physical flow
========================

Vicosa-CBR is laid out as one flat block with eleven macros: eight
``fakeram_256x64`` banks, two ``fakeregfile_64x64`` descriptor stores and one
``fakeram7_256x32`` context SRAM. The flow takes the RTL through synthesis at
the slow corner (SS, 0.63 V, 100 C), builds the floorplan, places the pins,
macros, taps and power grid, swaps every flop for its scan twin and places
the cells, each step saving a database and a DEF. The tools behind each step
and their versions are listed in ``tools/README.rst``.

Running the stages
------------------

Everything runs from the repository root, and results go to
``build/vicosa_cbr/`` (``results``, ``reports``, ``logs``).

.. code-block:: text

   make synth        # netlist and cell count by unit
   make floorplan    # outline, pins, macros, taps and grid, scan swap
   make place        # global placement, legalization, timing in both modes
   make check        # floorplan and scan check of the placed DEF
   make THREADS=8 place

``THREADS`` (4 by default) sets the threads of every tool. A stage depends on
a stamp that holds the sha256 of its inputs (``scripts/stamp.py``), so it
reruns only when the content of a script, a constraint, the netlist or the
database before it has changed, and touching a file does nothing. When a
stage writes a database identical to the last one, the stages after it are
skipped too.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - synthesis
     - ``tools/synth.tcl``
     - ``1_synth.v``, ``reports/1_synth_units.txt``
   * - outline
     - ``flow/floorplan.tcl``
     - ``2_1_floorplan``
   * - pins
     - ``flow/pins.tcl``
     - ``2_2_pins``
   * - macros, halos, blockages
     - ``flow/macros.tcl``
     - ``2_3_macros``
   * - taps and power grid
     - ``flow/power.tcl``
     - ``2_4_power``
   * - scan swap
     - ``flow/scan.tcl``
     - ``2_5_scan``
   * - placement
     - ``flow/place.tcl``
     - ``3_1_place``
   * - timing after placement
     - ``flow/timing.tcl``
     - ``reports/3_2_timing_func.rpt``, ``reports/3_2_timing_shift.rpt``
   * - floorplan check
     - ``scripts/check_floorplan.tcl``
     - ``reports/3_3_check.txt``

Each database stage also writes a ``.def`` beside its ``.odb``, because
other tools cannot read the router's database.

A stage stops with a non-zero exit when the constraints do not read cleanly
(any warning, such as a name that matches nothing), when an endpoint or a
register is left untimed, when a macro leaves the core, overlaps another or
is off the site and row grid, and when a supply pin is not on its net or the
grid does not reach it (``check_power_grid``, and a via onto the M4 pins of
every macro). The stages read the constraints of ``func``, except the shift
repair stage, which reads those of ``shift``, and the timing, clock and view
stages, which read each mode in turn. An endpoint that only an asynchronous
reset reaches and a ``set_max_delay`` bounds counts as timed. Shift mode has
two of these (the datapath reset state in the AHB slave and its synchronizer),
because the reset synchronizers are bypassed there.

Outline
-------

The outline was sized once, at RTL freeze, from the synthesized netlist, at
53% utilization for cell and macro area together, with a width to height
ratio of 1.6. Cell area is the sum of the LEF outlines of the standard cells
before the scan swap. The die adds 2.16 um on every side (8 rows, 40 sites),
which holds the pins. The floorplan now takes the die from ``die_size`` in
``flow/settings.tcl``, so a later RTL change keeps the outline.

.. code-block:: text

   core area   = (cell area + macro area) / 0.53
   core width  = sqrt(1.6 * core area), then the die is made a width of
                 0.024 + n * 0.096 um so that its centre is on an M5 track
   core height = core area / core width, in whole rows of 0.27 um

The die is also never narrower than the south pins need, 212.6 um. Should the
pins set the width, the core loses rows to keep 53%. For the RTL frozen at
commit ``e086834`` the numbers are:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area
     - 14,390.7 um2 (94,502 cells, 24,373 flops)
   * - macro area
     - 6,437.2 um2 (8 x 702.24, 2 x 234.08, 1 x 351.12)
   * - core
     - 250.776 x 156.600 um (4,644 sites x 580 rows)
   * - die
     - 255.096 x 160.920 um
   * - utilization
     - 53.0% before the scan swap

The scan swap and placement repair raise this to 59.5% placed (``make
check`` on the release layout, ``runs/signoff-closure.rst``). The check allows 52% to 65%.

Macros
------

The banks stand in a row along the north edge of the core, at least 4.32 um
(16 rows) below it. The row grid puts their top 4.44 um below the core edge.
Each bank is a pair: the high half (bits 127:64) is mirrored (``MY``) so
that its pins face east, the low half stays upright (``R0``) with its pins
facing west, and the channel between them (14.04 um, 14.06 um on the site
grid)
holds the bank's address, write data and read registers and the hold buffers
that the SRAM inputs need. The four pairs spread evenly from the west edge
of the core to the east edge.

Each SRAM has its address, enable and write pins at the top of its pin
column. With the row against the core edge every channel was closed at the
top, so each wire to those pins, and each wire that ran from one bank to
another along the top, had to turn into M4 beside the pins. The strip above
the row opens the channels there. It is sized to carry the 80 address and
control wires of all four banks twice over on M2 and M4 at the router's 75%
(``runs/route-overflow.rst``).

The descriptor stores sit at 30% of the core height, each centred over the
ingress pins of its channel, store 0 mirrored and store 1 upright so that
their pins face each other across the aligner. The context SRAM is upright
on the east edge at 28% of the core height, above the gearbox and egress
registers.

Every macro has a 2 um halo in which the rows are cut, so no cell lies next
to a macro edge. A gap under 15 um between two macros (or a macro and the
core edge) that no pair of pin edges faces gets a soft blockage, since logic
there would have nowhere to route. In the present floorplan only the strip
above each bank SRAM is that narrow. The pairs are 20.2 um apart, and the
context SRAM is 22.8 um below the banks. All macro corners are on the site
and row grid.

Pins
----

The south edge carries 834 pins on M5, from west to east: channel 0,
channel 1, ``clk_root`` and ``div_sync``, then the egress. Within a bus the
highest bit is furthest west. ``clk_root`` sits exactly on the die centre,
which is an M5 track, and ``div_sync`` one ingress pitch east of it. Every
pitch is a whole number of 48 nm M5 tracks.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - pitch
     - x (um), first to last
   * - ``ch0_*``, ``ch1_*``
     - 294
     - 0.336
     - 27.084 to 125.532
   * - ``clk_root``, ``div_sync``
     - 2
     - 0.336
     - 127.548, 127.884 (die centre 127.548)
   * - ``eg_*``
     - 538
     - 0.192
     - 129.564 to 232.668

The west edge carries 124 pins on M4 at 0.48 um, from north to south: the
AHB inputs and outputs, ``scan_en``, ``scan_mode``, ``scan_in``,
``scan_out``, ``hclk``, ``hresetn``, ``rst_n`` and ``scan_clk``. They run
from y = 87.996 um down to 28.956 um, below the bank row, because the banks
block M4 beside them. The numbers above are
for the outline of the table in the last section and move with it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M5
     - straps over the macros
     - 0.12
     - 2.7
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh and block supply pins
     - 1.6
     - 21.6

Signals use M2 to M7, so the straps below M8 are kept narrow. Over the
macros the M5 straps stand twice as dense, because the narrow descriptor
stores got only one or two core straps, and they cross the M4 supply pins of
every macro, where the macro grid drops vias.
The V6 cuts between M6 and M7 are set 78 nm apart and the V8 cuts 114 nm
apart, because the default via arrays break the kit's cut spacing there.
Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along each row and at both
row ends.

Scan
----

After the grid, each plain flop is rebuilt as its scan twin under the same
name (``DFFHQNx1`` to ``SDFHx1`` and so on), with ``scan_en`` on SE. Until the
chains are stitched, SI joins the flop's own QN. Synthesis uses only flops
that have a twin, so the only plain flops left are the asynchronous flops
of the reset synchronizers (eight), which have none, and the four divider
registers on the raw ``clk_root``, which never move to ``scan_clk``.

Timing after placement
----------------------

The timing stage estimates wires from the placement and times each mode at
the slow corner with ideal clocks, so the reports show the logic and wires
but no clock tree. Each report begins with the worst and total negative
slack of each clock, then the worst paths and the 50 worst ``clk_root``
endpoints.

Stages after placement
----------------------

.. code-block:: text

   make THREADS=8 scan_chains cts repair route_global route_detail fill gds
   make clock_report_route route_timing netlist_final
   make signoff      # all of the above, the project's checks and the sign-off run

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - scan chains
     - ``flow/scan_chains.tcl``
     - ``3_4_scan_chains``, ``reports/3_4_scan_chains.txt``
   * - clock trees
     - ``flow/cts.tcl``
     - ``4_1_cts``
   * - setup and hold repair, then hold in shift
     - ``flow/repair.tcl``, ``flow/repair_shift.tcl``
     - ``4_2_repair``, ``4_3_repair_shift``
   * - clock report on the placement estimate
     - ``scripts/clock_report.tcl``
     - ``reports/4_4_clock_*.txt``
   * - global route and repair on its wires
     - ``flow/global_route.tcl``
     - ``5_1_grt``
   * - detailed route, antenna check, extraction
     - ``flow/detail_route.tcl``
     - ``5_2_route``, ``5_2_route.spef``
   * - clock report and timing on the extracted wires
     - ``scripts/clock_report.tcl``, ``flow/route_timing.tcl``
     - ``reports/5_4_clock_*.txt``, ``reports/5_5_timing_*.rpt``
   * - fillers
     - ``flow/fill.tcl``
     - ``5_3_fill``
   * - final netlist, GDS merge
     - ``flow/netlist.tcl``, ``flow/merge_gds.py``
     - ``6_final.v``, ``6_final.gds``

The 16 chains are stitched after global placement, each walking the flops
of one clock tree as a serpentine of 20-row stripes, with a lockup latch
(``DLLx1``) where a chain passes to another tree. A grade that names macro
masters in ``scan_column_masters`` (release 3.1: the bank SRAMs) has the
core cut into columns at those macros' centres instead, and the walk goes
column by column, up one and down the next, so that a chain crosses a
bank SRAM only where it leaves a column. A synchronizer's second
stage always follows its first, so no chain ends on a first stage.
Placement has already buffered ``scan_en``, and the stage fails if that tree
misses a scan flop or drives more than 48 loads from one cell.

Clock trees
~~~~~~~~~~~

A ``BUFx8`` at the ``clk_root`` pin drives the ``clk_root`` scan mux and the
divider registers. That buffer, the four scan muxes, the two divider
registers of the clocks and their buffers, and the delay line on
``scan_clk`` are swapped to SLVT before the trees are built. They are shared
by every register clock, and the SLVT cells take about 25 ps off each tree.
With ``clock_root_at_pin`` (release 3.1), the scan muxes of ``clk_root``
and the divided clocks, the divider and the delay line first move as one
group to the pin's column, halfway from the pin to the centre of the
register clock pins, since global placement may leave them far towards the
west edge's ``scan_clk`` and ``scan_mode``. The trees are built behind the
scan muxes with LVT buffers, a 70 ps slew aim at SS and 40 ps of skew at
most. The eleven SRAM clock pins are taken off
before the build and each gets a copy of the nearest leaf buffer afterwards,
because the builder would otherwise clock them on a tree of their own, well
ahead of the registers.

The divided clocks reach their muxes a divider register later than
``clk_root``. The root of ``clk_root`` is lengthened by ``BUFx12`` stages
until its mean register arrival comes within 35 ps of the later divided
tree, as long as its latest register stays 10 ps under its 350 ps limit.
The divided trees are then lengthened to come within 35 ps of ``clk_root``.

The clock report measures, at SS and FF in each mode, the insertion delay
from the ``clk_root`` port, the skew within each tree and the skew at the
crossing registers (parser output into writer capture, the configuration
into the parsers' ``clk_d2`` registers, gearbox into egress, egress back
into ``clk_root``, and the descriptor stores). It fails where a
target is over, and writes the register pairs of each crossing to
``*_crossings.txt``, the file that goes to the neighbours.

Repair and routing
~~~~~~~~~~~~~~~~~~

Setup and hold are repaired in functional mode at SS and FF behind the
trees, hold again in shift, and both once more on the global routes. The
functional hold repairs may also add the cells that ``hold_cells`` names
although ``dont_use`` bars them (release 3.1: the kit's ``HB`` hold
cells); the shift repairs add plain buffers only, because their delay on
a path that functional mode shares is not held against functional setup.
The constraints choose each port budget's reference register when they are
read; with ``budgets_on_wires`` (release 3.1) each stage behind the trees
reads the placement estimate or its start's extracted routes first, so
that the register is chosen on the latencies the stage times. Both
modes hold ``scan_en`` by case analysis, which leaves the timer no slew on
its tree, so slew and capacitance repair lifts that case while it runs and
keeps 15% of slew margin. Clock nets route on M4 to M7 and signals on M2 to
M7. Global routing must end with no edge over its capacity derated by 25%,
which the stage checks in the router's congestion report after repair,
before detailed routing starts,
and the detailed route stage stops on any router violation or antenna
violation. Only plain fillers are placed, because decap cells carry M1
shapes that can break spacing to the wires beside them.

Checks of the final layout
--------------------------

.. list-table::
   :header-rows: 1

   * - command
     - checks
   * - ``make clock_report_route``
     - insertion delay, skew in each tree and at the crossings, both modes, SS and FF
   * - ``make scan_flush``
     - every chain traced in ``6_final.v`` and shifted through in simulation, bit for bit
   * - ``make check_final``
     - utilization, SLVT share and cell counts of the filled layout
       (``5_6_check.txt``)
   * - ``make quiet_test``
     - the bench's long run of the aligner's quiet counter, past its 20-bit
       range on each channel (about 2.1 million ``clk_root`` cycles)
   * - ``make xcheck_rtl``, ``make xcheck_netlist``
     - no output unknown after reset, in four states from unknown registers:
       control and framing outputs from reset, ``eg_data`` from the first
       word of a short burst of traffic, ``scan_out`` after a scan shift
   * - ``make check_views``
     - the hand-off views against the final layout and each other, see
       ``integration.rst``
   * - ``make chip_views``
     - each view timed between outside registers at the port budgets,
       against a flat run of the routed block, see ``integration.rst``
   * - ``make scan_flush_fault``, ``make xcheck_fault``,
       ``make fault_view_corners``, ``make chip_views_fault``,
       ``make quiet_test_fault``, ``make check_faults``
     - the same checks on planted faults, which they must catch

Hand-off views
--------------

``make views`` writes the abstract, the pin table, a Liberty view for each
mode at SS, TT and FF, each mode's constraints as timed, and copies of the
GDS, the final netlist, the SPEF and the clock report into
``build/vicosa_cbr/views``. Each Liberty view is written in a run of its
own with only its corner's libraries loaded (``VIEW_CORNER``) and without
the SDC's port drivers. The abstract blocks every used layer over the whole
die, so the chip routes around the block and reaches the pins from the
edges.


ECO stages
----------

Release 1.1 is made from release 1.0's routed database by the stages of
``eco/eco.mk``, in ``build/vicosa_cbr_eco`` (``plan.rst``, Release 1.1).

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - patched copy of ``rtl/`` and ``tb/``
     - ``eco/release_1_1.patch``, ``eco/design.py``
     - ``source/``, with its ``design.json``
   * - synthesis of the copy
     - the release's synthesis script
     - ``1_synth.v``
   * - changed registers and their cones
     - ``eco/cones.py``
     - ``6_0_cones.tcl``, ``6_0_cones.txt``
   * - the edit on the release's synthesized netlist
     - ``eco/synth_netlist.tcl``, ``eco/patch.tcl``
     - ``1_synth_eco.v``, proved against the patched RTL by
       ``make eco_equiv``
   * - the edit on the routed database, legalization, repair of new
       cells, incremental global route
     - ``eco/netlist.tcl``, ``eco/patch.tcl``
     - ``6_1_eco_grt.odb``, ``6_1_eco.txt``, ``6_1_eco_cells.txt``
   * - detailed route of the touched nets, extraction, chain report
     - ``eco/route.tcl``, ``eco/chains.tcl``
     - ``5_2_route.odb``, ``5_2_route.spef``, ``3_4_scan_chains.txt``
   * - fill, GDS, views and every check of the final layout
     - the release's rules, called with ``BUILD=build/vicosa_cbr_eco``
     - as for release 1.0

The routed and filled results take the release's stage names, so that the
release's rules serve the ECO unchanged. The list of removed cells and
added registers becomes ``reports/frozen.toml``, which the sign-off's
``rebuilt`` check compares with ``signoff/vicosa_cbr_eco_frozen.toml``.

Compact derivative
------------------

Release 2.0 runs every stage above on release 1.1's patched RTL in
``build/vicosa_cbr_compact``. ``flow/compact.mk`` calls the Makefile again
with ``BUILD=build/vicosa_cbr_compact``, the patched copy of the RTL from
``eco/eco.mk`` and ``FLOW_VARIANT=compact``, so that ``flow/settings.tcl``
reads ``flow/compact.tcl`` after its own values, and every stage's stamp
includes that file. Any release target runs on the derivative with the
prefix ``compact_`` (``make compact_place``, ``make compact_gds``).

The derivative's settings differ from release 1.0's in these values. Each
shared script takes them with a default that keeps release 1.0's commands,
so release 1.0 and 1.1 still build byte for byte, which ``make signoff``
checks against ``signoff/releases.sha256``.

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.0
     - release 2.0
     - stage
   * - ``die_size``
     - 255.096 x 160.920
     - 239.544 x 150.660
     - floorplan
   * - ``target_utilization``, ``placed_utilization_max``
     - 0.53, 0.65
     - 0.607, 0.68
     - floorplan check
   * - ``bank_channel``
     - 14.04 um
     - 22.2 um, pairs back to back
     - macros
   * - ``pin_strip_width``, ``pin_strip_density``
     - none
     - 3 um at 50% beside each bank pin edge
     - macros (removed again before fill)
   * - ``rows_over_banks``
     - rows in the strip above the banks
     - no rows there
     - macros
   * - ``scan_input_buffers``
     - no port buffer on a scan input that meets one flop
     - a port buffer there
     - clock trees
   * - ``mesh_pitch``
     - 21.6 um
     - 10.8 um
     - power grid

Two rules changed for both. The bank row now stands on the nearest row
that also puts the bank pins on the M4 tracks (release 1.0's row already
did), and the fill stage removes partial blockages before it places
fillers (release 1.0 has none). The floorplan check also requires a signal
pin of each macro on the M4 tracks.

1,250 MHz grade
---------------

Release 3.0 runs the derivative's stages in ``build/vicosa_cbr_1250`` with
``FLOW_VARIANT=1250``. ``flow/1250.tcl`` reads ``flow/compact.tcl`` first,
so the grade keeps release 2.0's floorplan, and then sets its own values.
Any stage runs on the grade with the prefix ``grade_`` (``make
grade_place``, ``make grade_route_global``).

.. list-table::
   :header-rows: 1

   * - setting
     - releases 1.0 to 2.0
     - release 3.0
     - stage
   * - ``grade_sdc``
     - ``constraints/vicosa_cbr_1125.sdc`` (888.89 ps)
     - ``constraints/vicosa_cbr_1250.sdc`` (800 ps)
     - synthesis, every layout stage, the chip's views
   * - ``routed_hold_margin``
     - none
     - 12 ps
     - routing
   * - ``routed_utilization_max``, ``slvt_share_max``
     - 0.70, 0.35
     - 0.71, 0.35
     - final check

With a routed hold margin, routing runs in three stages. Detailed routing
writes ``5_2_1_detail``. ``flow/route_hold.tcl`` then repairs hold on the
extracted wires in functional mode (``5_2_2_hold_func``) and in shift
(``5_2_route``). A round places only its new buffers, destroys the wires of
every net that gained or lost a pin, and lets the global and detailed
router lay those again. It stops on a router violation, on a clock whose
hold stays under the margin at SS or FF, and on any gcell edge over the
derated capacity when its placement is routed globally afresh.

Three rules changed for every level. Setup repair on global routes runs
only where a setup slack is negative there, which releases 1.0 and 2.0
always had. The route-timing stage stops on any negative slack in its
mode. Both route-timing and global route write the worst slack of each
class of paths (``5_1_classes.txt``, ``5_5_classes_MODE.txt``) from
``flow/path_classes.tcl``.
