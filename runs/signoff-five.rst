Release run of the five releases
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``e6dd7d3``, outside the project folder, with ``build/`` an empty folder
and no ``THREADS`` given, so that every layout was built at the 8 threads
that ``make signoff`` sets. It rebuilds the five releases from synthesis,
runs each release's own checks, compares releases 1.0 to 3.0 with
``signoff/releases.sha256`` and signs the releases off in turn.

Two attempts
------------

The first attempt (02:07 to 02:32) stopped in release 1.1's cone
extraction, ``eco/cones.py``, with ``ModuleNotFoundError: No module named
'z3'``: the machine had been set up afresh without the Python package
``z3-solver``, which the README lists for the ECO. By then releases 2.0,
3.0 and 3.1 had been laid out with their own checks, and release 1.0 was
being laid out. With ``z3-solver`` 5.5.0 installed, the same command was
started again at 02:33 in the same clone. Its stages are redone only where
their inputs' content changed, so it carried on from the files already
built.

Order of the stages
-------------------

Each release's layout, reports and views came first, and the checks that
only read the final netlist and views ran after them, in a make call of
their own. The files' times show it (the first file that each check
wrote, against the final netlist and the views check's report):

.. list-table::
   :header-rows: 1

   * - release
     - final netlist
     - views checked
     - scan flush
     - four-state check
     - views at the chip
   * - 1.0
     - 02:40:08
     - 02:42:22
     - 02:42:26
     - 02:42:22
     - 02:42:30
   * - 1.1
     - 02:47:01
     - 02:48:56
     - 02:49:28
     - 02:49:10
     - 02:49:07
   * - 2.0
     - 02:15:04
     - 02:16:06
     - 02:16:25
     - 02:33:48
     - 02:33:45
   * - 3.0
     - 02:15:58
     - 02:16:56
     - 02:17:16
     - 02:33:59
     - 02:33:57
   * - 3.1
     - 02:22:33
     - 02:24:14
     - 02:24:24
     - 02:35:12
     - 02:35:10

Releases 2.0, 3.0 and 3.1 flushed their chains in the first attempt; the
second ran their other two checks again, since those run on every call.

Results
-------

All eight sums of ``signoff/releases.sha256`` matched::

   build/vicosa_cbr/results/5_3_fill.def: OK
   build/vicosa_cbr/results/6_final.v: OK
   build/vicosa_cbr_eco/results/5_3_fill.def: OK
   build/vicosa_cbr_eco/results/6_final.v: OK
   build/vicosa_cbr_compact/results/5_3_fill.def: OK
   build/vicosa_cbr_compact/results/6_final.v: OK
   build/vicosa_cbr_1250/results/5_3_fill.def: OK
   build/vicosa_cbr_1250/results/6_final.v: OK

Each release's own checks passed: final layout check, 16 of 16 scan chains
flushed, ``XCHECK PASS`` on the routed netlist, the views against the
layout and at the chip (every port bit within 5 ps), and the port timing
comparisons with the release before. Release 3.1's layout gave layout
X8's figures (``1250lp-5.rst``): route timing +28.0 ps setup and +14.2 ps hold
at FF in ``func``, ``clk_root`` 268.9 to 342.9 ps at SS (skew 74.0 ps),
69.4% routed, 6.4% SLVT, 102,716 logic cells.

The sign-off verdicts::

   SIGNOFF PASS vicosa_cbr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vicosa_cbr-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS vicosa_cbr_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vicosa_cbr_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vicosa_cbr_1250_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - release
     - sign-off run
     - minutes
   * - 1.0
     - 02:43 to 03:36
     - 53
   * - 1.1
     - 03:37 to 04:34
     - 57
   * - 2.0
     - 04:35 to 05:29
     - 54
   * - 3.0
     - 05:29 to 06:24
     - 55
   * - 3.1
     - 06:25 to 08:00
     - 95

The clone lay outside the project folder, where the specification's lock
files are not found, so ``lock`` was not applicable; with ``--record`` the
figures are written, not compared, so ``record`` was not applicable
either. The figures written for all five releases are those that
``runs/signoff.csv`` already held (release 3.1's from the run at
``9e65de5``): the file came out unchanged.
CI from a clean clone of ``e6dd7d3`` (``env -i``, empty ``HOME``) passed
in 2,441 s beside release 1.0's sign-off.

Not run
-------

``--release``, which judges the lock and the record, was not run at this
commit.
