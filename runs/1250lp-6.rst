Release 3.1 with the aligner's marks and the invalidate slots
=============================================================

The store search of ``eco/release_3_1_search.patch`` left two faults.
The aligner ordered its heads by the sign of the difference of their
10-bit superframe counts, so two heads more than 511 superframes apart,
both of the last class, left the wrong way round. A ``CMD`` write of one
Port-ID was answered only once both stores had been searched, up to 18
``hclk`` cycles where release 1.0 takes 4. ``eco/release_3_1_mends.patch``
mends both, as its header describes. This record
covers the bench runs that show it, the synthesis area and the first
layout. It follows ``runs/1250lp-5.rst``. The runs were made on the RTL and
bench of ``e6b8a30``, where ``flow/1250_lp.mk`` applied the patch. The
commit after it takes the patch out of the build again (below).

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

The CI run of ``138a85c`` failed sign-off's mutants check of the patched
RTL at 83.3% (25 of 30, at least 85). Two survivors were in the slots: the
fifth slot's row counts never loaded (survivor 1) and a count taken below
zero on a fetch (26). No test had five slots taken with a first invalidate
in the fifth, so ``invalidate_slots`` holds 88 one-fragment SDUs of 22
Port-IDs behind the stalled egress and writes ``CMD`` once for each, back
to back. Up to five slots are taken, and only the SDUs committed ahead of
the writes may leave. It passes at seeds 1 to 3, and fails at each on a
copy with the fifth slot's counts left unloaded (6 to 8 errors). Its first
form kept the held SDUs in an array of queues, which the simulator that
sign-off runs makes into one (CI run of ``78cbdbf``). The other two new
survivors are 25, a constant bit of the quiet counter, which ``make
quiet_test`` covers, and 94, the reset value of ``last_real``, which no
input can show, since the first write after a reset finds no held
descriptor and sets it.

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

Mutants, and the patch out of the build
---------------------------------------

The CI run of ``e6b8a30`` passed the bench and coverage of the patched RTL
in the simulator that sign-off runs (the bench's runs took 73 s in all),
but the mutants check failed again at 83.3% (25 of 30). Survivors 1 and 26
still live there, although survivor 1's copy fails ``invalidate_slots`` in
the project's simulator; why the sign-off run does not kill it was not
found. The patch therefore stays in the tree, with its tests, but the
build does not apply it, and release 3.1 is built as at ``50cc386``. The
plan, the interface, the design review and the integration notes describe
the built design, so they keep the store search's wait and the 10-bit
counts until the patch is applied.
