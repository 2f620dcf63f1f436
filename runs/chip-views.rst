Timing views at the chip
========================

``make chip_views`` times each Liberty view between outside registers at the
port budgets and compares every port bit with a flat run of the routed block
at the same mode and corner (``doc/integration.rst``, Chip-level check of the
views). Each of the 12 runs (two modes, three corners, block and chip) is a
session of its own. The check fails where a bit's slack through the view is
more than 5 ps above the block's, or where no path passes the bit.

First run
---------

On the views of the first full pass (written from the layout of
``9d9bfad``) the check failed on 3,645 bit checks, and on this round's views
on 3,691. Every input agreed with the block within 0.65 ps, but every output
of a register on a port clock read optimistic: on this round's views the AHB
outputs in ``func`` by up to 18 ps at SS, and the outputs in ``shift`` by up
to 31 ps. For ``eg_port_id[14]`` at shift SS on the first pass's views, the
block gave 406.5 and 469.9 ps of early and late clock-to-output, the view
430.2 and 450.9 ps.

A view written with the block's derates removed came out with the same
clock-to-output arcs and different setup and hold arcs. So the timer writes
the views' input checks with the derates and their clock-to-output arcs
without them. At the chip the 5% OCV derate goes on every cell's delay arcs,
the block's view included, and that is what the first run had left out. The
chip constraints now derate the block's delay arcs by 5% (check arcs are not
touched), which makes the outputs as slow as the block's run.

With that, the only miss left was ``hresetn`` in ``func``: 436 ps optimistic
at SS into the ``clk_root`` reset synchronizer. The block bounds that path by
2,888.9 ps ignoring clock latency, and the view's arc has the latency netted
out, so no constraint on the view can reproduce it. The chip cuts that path,
the block's run does the same for the comparison, and ``hresetn`` is compared
on its ``hclk`` paths alone. The part inside the block is signed off with the
block, and the part outside is the AHB budget.

Result
------

Views of this round's layout (``build/vicosa_cbr/views``), ``make THREADS=2
chip_views``: every port bit within the tolerance, in 1.5 minutes. The table
gives, for each group, the largest amount by which one bit's view slack
exceeds the block's over the three corners (negative: the view is more
pessimistic).

.. list-table::
   :header-rows: 1

   * - group
     - func setup (ps)
     - func hold (ps)
     - shift setup (ps)
     - shift hold (ps)
   * - ``ingress``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``eg_ready``
     - -1.1
     - 0.0
     - -1.1
     - 0.0
   * - egress outputs
     - -14.1
     - -11.2
     - -0.9
     - +4.1
   * - ``div_sync``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - AHB inputs and ``hresetn``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - AHB outputs
     - -9.0
     - -6.3
     - -1.1
     - +3.2
   * - ``scan_in``
     - not timed
     - not timed
     - 0.0
     - 0.0
   * - ``scan_out``
     - not timed
     - not timed
     - -1.1
     - +1.3

``make chip_views_fault`` removed every arc of ``ch0_valid`` from a copy of
the functional SS view. The check failed on that pin
(``FAIL func ss ingress ch0_valid hold: no path through the view``), as it
must.

Not covered: ``rst_n``, ``scan_en`` and ``scan_mode`` (held or asynchronous),
``hresetn`` in ``shift``, the scan ports in ``func``, the chip's own clock
trees and wires, and any amount by which a view is too pessimistic. The
input and ``scan_in`` hold slacks without a driver are negative in both runs
alike (down to -17.0 ps in ``func`` at SS), which is why the neighbour's own
clock-to-output must cover them (``doc/integration.rst``).
