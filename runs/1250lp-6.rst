Release 3.1 with the aligner's marks and the invalidate slots
=============================================================

The store search of ``eco/release_3_1_search.patch`` left two faults.
The aligner ordered its heads by the sign of the difference of their
10-bit superframe counts, so two heads more than 511 superframes apart,
both of the last class, left the wrong way round. A ``CMD`` write of one
Port-ID was answered only once both stores had been searched, up to 18
``hclk`` cycles where release 1.0 takes 4. ``eco/release_3_1_mends.patch``
mends both (``doc/plan.rst``, Deskew aligner and Invalidate). This record
covers the bench runs that show it, the synthesis area and the first
layout. It follows ``runs/1250lp-5.rst``. The runs were made on the RTL and
bench of ``138a85c``.

The order of far heads
----------------------

Any count of fixed width wraps, so we gave up ordering far heads by their
counts. Every descriptor write marks the last descriptor of the other store
that is two age classes old or more, and a head goes first while the mark
made by the other head's write is held. Unmarked heads lie within 95
superframes, so the aligner keeps 8 bits of each count and drops bits 8 and
9 (256 registers). ``stall_apart`` holds a head of channel 0 through a
stall of 648 superframes while channel 1 sends no fragment for 547 and then
24 fragments of the same Port-ID. On the RTL before the mend, seed 1::

   BENCH ERROR heads 547 superframes apart after a stall: NO_ROOM 0, LOSS 1, LATE 1, expected 0 each, so a store overflowed or the heads left out of superframe order
   BENCH ERROR counter LATE reads 1, expected 0
   BENCH ERROR heads 547 superframes apart after a stall: 23 of 25 SDUs of Port-ID 00ca left

and the same at seeds 2 and 3. It passes on the mended RTL at seeds 1 to 3.
A checker bound into the aligner (``tests/cases/aligner_order_check.sv``)
widens every stored count past its wraps and fails when a head leaves
before an older releasable one. Sign-off's design check refuses a bench
that reaches inside the design (``bench/inside``, CI run of ``56f8e12``),
so it is appended to the patched bench by hand for its runs. On the old
RTL it fires in ``stall_apart``::

   aligner: channel 1's head of superframe 933 left before channel 0's of superframe 386

The answer to CMD
-----------------

The register block now answers a ``CMD`` write at once. Each invalidate of
one Port-ID takes one of eight slots with its own count of rows written
before it in each store, a search pass serves every slot waiting at its
start, and each fetch is checked against every slot. ``invalidate_wait``
holds 52 SDUs behind a stalled egress and writes ``CMD`` twelve times alone
and twelve times back to back. Wait states of each write, seed 1:

.. list-table::
   :header-rows: 1

   * - writes
     - before
     - after
     - limit
   * - alone
     - 9 each
     - 4 each
     - 4
   * - back to back
     - 9, then 10
     - 4, then 5
     - 5

A scratch copy of the test with 90 SDUs, 61 descriptors held on channel 0,
used at most five slots at seeds 1 and 2. ``invalidate_full`` and
``invalidate_random`` now hold the write to 4 wait states, and pass.

Runs
----

All twelve bench runs, with the release's tests and the two new ones in the
last, passed at seeds 1 and 2 on the final RTL with the checker appended,
and so did ``stall_held_long`` at seed 1. Synthesis gives 78,605 cells and 19,594.7 um2 against
layout X8's 77,086 and 19,380.6 um2, the aligner 1,426.1 um2 against
1,171.9. A first layout at 8 threads (5 minutes to the routed hold round)
kept positive setup on the global routes (``clk_root`` +12.6 ps) but
stopped in the first routed hold round::

   Error: route_hold.tcl, 255 routed hold: 2 gcell edges over the derated capacity, first 7 on 6 at (137.3700, 141.9300) - (137.9400, 142.5000)

Not run at this commit: a routed layout of the mended RTL, its own checks,
its equivalence check and its sign-off, and the bench in Verilator beyond a
lint with the checker. The sign-off bench, coverage and mutants of the
patched RTL run in CI.
