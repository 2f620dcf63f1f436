Surviving mutants, second round
===============================

The mutants check of ``runs/signoff-second.rst`` caught 26 of 30 mutants
over all modules and 14 of 20 in control logic, and ten survived. Each was
run on its own against the bench, on sign-off's mutated netlist and on a
hand-edited copy of the RTL. Four directed cases were added to existing runs,
and the other six were read through to the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 94, ``copy_pending`` never cleared (AHB slave)
     - killed in ``ahb``: a configuration write while the previous copy is
       still in progress. The second copy is lost and PORT_BASE stays 0.
   * - 107, read-ahead Port-ID match stuck at 0 (reassembly)
     - killed in ``striped``: an SDU in two fragments behind a 1,000-byte
       fragment, with two new Port-IDs between its fragments. The stale
       read-ahead word reopens the SDU.
   * - 108, abort match on the second tag stuck at 0 (block pool)
     - killed in ``errors``: a fragment held out of order on channel 0 for 20
       to 23 blocks, then an aborted fragment on channel 1 whose blocks
       include block 25. The reader hangs on it.
   * - 27, link-valid write address bit inverted (block pool)
     - killed in ``full``: with the egress stalled, a 16,383-byte fragment
       takes every block up to 255 and is aborted. The free-buffer check after
       it sees the blocks that were not freed.
   * - 1, constant bit inverted in the quiet counter (aligner)
     - not killed. It shows only after 1,048,575 cycles without a frame start
       on the other channel, about 17 s of simulation on the RTL, past the
       bench's time budget.
   * - 12, context read on every free cycle (reassembly)
     - equivalent. An extra read only refills the read-ahead register, and
       the context and write-back registers take priority over it.
   * - 19, first stage of the hresetn synchronizer into clk_root stuck at 1
     - not observable. The configuration reset in clk_root ends one cycle
       earlier, while every register already holds its default and no copy
       can arrive.
   * - 93, ``loss_slot`` loaded in every state (merge engine)
     - equivalent. Outside the idle loss state the window is frozen, so the
       oldest entry is the one already latched.
   * - 96, constant bit inverted in the idle rule of ``accept`` (parser 1)
     - equivalent. An idle header then loads registers that are never read
       before the next accepted header loads them again.
   * - 106, copy condition inverted for ALIGN_TIMEOUT (configuration)
     - not observable. The clk_root copy takes the value two or three cycles
       early, inside the delay that the specification leaves open.

With the new cases, ``signoff run ... --only lock,design,bench,coverage,
mutants,gatesim,goals`` on the layout of ``build/r2`` gave 27 of 30 mutants
(90%) and 17 of 20 in control logic (85%), with 97.7% of lines and 97.6% of
branches covered and every run passing on the RTL and on both netlists.
The survivors of that run are 1, 12, 19, 93, 96 and 106 from the table.
The bench check gave 3.77 s of RTL simulation for the 12 runs, against
3.57 s before.
