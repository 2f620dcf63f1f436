Sign-off with the hand-off views
================================

Two runs. The first took the layout of ``build/r2`` (``signoff-second.rst``)
through the whole sign-off command again, after a correction of the command
(version 1.6d), with the bench of commit ``dfa1e99``. The second was the
release run of commit ``9d9bfad``, which adds the hand-off views and their
check to ``make signoff``.

Sign-off of ``build/r2`` again
------------------------------

``signoff run signoff/vicosa_cbr.toml -D results=build/r2/results -j 8``
in the project's folder gave SIGNOFF PASS with 29 checks passed in 44
minutes. ``lock`` passed, and ``record`` compared the run's figures with
``runs/signoff.csv`` and found all 17 items within 2%. Setup and hold slack,
power and cell counts were those of the release run of ``e2fb29b``
(``signoff-release.rst``).

Release run of ``9d9bfad``
--------------------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``9d9bfad``, with ``build/`` empty, in 54 minutes: the flow from
synthesis to GDS, the route timing and clock reports, the final layout
check, the views and their check, the scan shift simulation, the four-state
check of the final netlist and the sign-off command. Verdict: SIGNOFF PASS,
27 checks passed. The clone lay outside the project's folder, so ``lock``
was not applicable there. It passed on the same commit in the project's
folder (2 of 2 items). The run wrote ``runs/signoff.csv`` again, and the
file came out unchanged.

``flow/corners.tcl``, which every stage after placement reads, changed in
this commit so that it loads a single corner when a view asks for it. The
filled DEF and the final netlist still came out identical to those of
``build/r2``, and the six timing views to those written from ``build/r2``
by the same scripts before the commit.

With the project's own row for the global-route edge in
``signoff/pending`` (commit ``9d0444a``), the whole command ran once more in
the project's folder on the clone's results, and gave SIGNOFF PASS with 29
checks passed, ``lock`` and ``record`` included. The row names no check of
the command, so the verdict stays a pass.

Views
-----

``make check_views`` passed on the clone's views::

   pass abstract: 958 signal pins, die 255.096 x 160.92 um, supplies on M9
   pass pin table: 958 rows, one a port bit, layers as in the abstract
   pass corner order func: worst clock-to-output ss 693.5 ps, tt 489.0 ps, ff 371.7 ps, clk_root tree ss 344.8 ps, tt 254.8 ps, ff 205.9 ps, clk_root minimum period ss 874.3 ps, tt 664.5 ps, ff 577.3 ps
   pass corner order shift: worst clock-to-output ss 682.3 ps, tt 482.2 ps, ff 367.7 ps, clk_root tree ss 24.8 ps, tt 18.5 ps, ff 15.3 ps, clk_root minimum period ss 223.6 ps, tt 161.7 ps, ff 126.4 ps
   pass constraints func: clk_root at 888.890 ps, drivers and port budgets present
   pass copies: vicosa_cbr.gds, vicosa_cbr.spef, vicosa_cbr.v equal to the final results
   PASSED: every check

Written with the slow and fast corners loaded together, the fast functional
view had the fast arcs but the slow minimum periods: 874.3 ps on
``clk_root`` for 577.3 ps, and the same on ``hclk``. Nothing else in the
file differed. That is why each view is written in a run of its own, and
why the check compares minimum periods between corners.
``make fault_view_corners`` plants exactly that view, and the check caught
it in the clone::

   view_corners: caught: FAIL corner order func: ff not faster than tt on minimum period of clk_root, hclk

Not checked: whether the views time the block as flat timing does. No
chip-level run reads them here, and the sign-off command does not compare a
block's Liberty with its layout. The views leave out exceptions that name
``-to`` or ``-through``, which makes them tighter than the block's SDC
(``doc/integration.rst``).

The verdict lines of the release run::

   PASS  slack        42 of 42 items passed, 1018 s
   PASS  corners      11 of 11 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  lvs          7 of 7 items passed, 756 s
   PASS  routing      6 of 6 items passed, 2677 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vicosa_cbr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
