Release sign-off run
====================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``e2fb29b``, with ``build/`` an empty folder, in 43.5 minutes: the
flow from synthesis to GDS, the route timing and clock reports, the final
layout check, the scan shift simulation, the four-state check of the final
netlist and the sign-off command. Verdict: SIGNOFF PASS, 27 checks passed.
The run wrote its 15 main figures to ``runs/signoff.csv``, which later runs
are held to.

The filled DEF and the final netlist are identical to those of ``build/r2``
(``runs/signoff-second.rst``), and so are the flow's route and clock
reports. The figures are the same too: setup +18.5 ps and hold +4.3 ps as
the worst over modes and corners, 119.4 mW, 108,548 placed cells.

The clone lay outside the project's own folder, where the specification's
lock files are not found, so ``lock`` was not applicable in this run. It
passes on the same commit in the project's folder
(``signoff run signoff/vicosa_cbr.toml --only lock``: 2 of 2 items).

The last lines of the final layout check and the scan shift simulation,
then the verdict lines of the sign-off command::

   PASSED: every check
   PASS: 16 of 16 chains flush (10 s)
   N/A   lock         (the lock files are not found from the clone)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        17 of 17 items passed, 264 s
   PASS  crossings    9 of 9 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  lvs          7 of 7 items passed, 680 s
   PASS  equiv        6 of 6 items passed, 802 s
   PASS  parasitics   3 of 3 items passed, 871 s
   PASS  electrical   13 of 13 items passed, 871 s
   PASS  slack        42 of 42 items passed, 874 s
   PASS  corners      11 of 11 items passed, 874 s
   PASS  macros       15 of 15 items passed, 957 s
   PASS  power        4 of 4 items passed, 1008 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  gatesim      24 of 24 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  rtl          7 of 7 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1708 s
   PASS  exceptions   3 of 3 items passed, 2158 s
   PASS  constrained  19 of 19 items passed, 2159 s
   PASS  clocks       19 of 19 items passed, 2159 s
   PASS  sdc          22 of 22 items passed, 2159 s
   PASS  routing      6 of 6 items passed, 2214 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vicosa_cbr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
