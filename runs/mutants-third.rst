Surviving mutants, third round
==============================

Since ``runs/mutants-second.rst`` the RTL has changed only in
``rtl/cbr_egress.sv``, which now resets the framing fields of the egress
word. The mutants check draws from each expression's own text, and its draw
did not move. The same mutants came out under the same numbers, none of them
in the new reset, and the check on the current RTL and bench left the six
survivors of the last round.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 718 s
           note: survivor 1 (all): rtl/cbr_aligner.sv:157: bit 0 of a constant inverted in 'quiet_cycles[channel]', in the logic of u_aligner.quiet_cycles
           note: survivor 12 (all): rtl/cbr_reassembly.sv:283: 'need_cur || need_next' stuck at 1 in '!wb_dirty && (need_cur || need_next)', in the logic of u_reassembly.sram_read
           note: survivor 19 (all): rtl/cbr_reset_sync.sv:12: u_clock_reset.u_reset_cfg.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
           note: survivor 93 (control): rtl/cbr_merge.sv:555: the case match for 'loss_slot <= oldest;' stuck at 1, in the logic of u_merge.loss_slot
           note: survivor 96 (control): rtl/cbr_parser.sv:387: bit 0 of a constant inverted in 'end else if (header_pli[k] == 14'd0 || header_port[k] == 16'hffff) begin', in the logic of u_parser1.accept
           note: survivor 106 (control): rtl/cbr_csr.sv:77: 'copy_req_sync && !copy_ack' inverted as the condition of 'end else if (copy_req_sync && !copy_ack) begin', in the logic of u_csr.cfg_align_timeout

We read each change off sign-off's mutated netlist. Two had been described
too loosely before. Mutant 1 inverts the constant index of channel 0's
counter in its saturation compare, not a bit of 0xFFFFF, and mutant 106 does
more than take the copy early, because the transfer registers in ``hclk``
have no reset. Both are now killed, mutant 1 by a long run outside the
bench. The five survivors other than mutant 1 were first run on sign-off's
mutated netlist in all twelve runs with seeds 2 to 9, and all 480 runs passed.
The four that are still alive were then read through to the ports, and we
found no difference that the specification does not leave open.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 106, copy condition inverted for ALIGN_TIMEOUT (configuration)
     - killed in ``reset_ahb``. With the condition inverted,
       ``cfg_align_timeout`` loads ``copy_align_timeout`` in every cycle but
       the copy's own. That register keeps the last copied value through
       hresetn until the copy that follows the release, so for a few
       ``clk_root`` cycles after ``rst_cfg_n`` is released the aligner runs
       with the ALIGN_TIMEOUT written before the reset. The new case writes
       1,500, lets each channel hold a fragment of a superframe that the other
       has not reached, and holds hresetn from 750 to 2,250 cycles after the
       last frame start. The fragments must not leave within 12,000 cycles.
       The mutant releases both as hresetn ends.
   * - 1, index of channel 0's counter inverted in its saturation compare
       (aligner)
     - killed by the long run ``make quiet_test`` below, outside the bench.
       Channel 0's counter then stops at 0xFFFFF only once channel 1's has,
       and otherwise wraps to 0 after 1,048,576 cycles without a frame start,
       so the channel is no longer quiet. With ALIGN_TIMEOUT at 0xFFFFF and
       LEAD_FREE at 63, a fragment eight superframes ahead on the other
       channel, captured past the counter's range, must leave within the
       40-cycle latency. The case then runs again with channel 1 quiet.
   * - 12, context read in every cycle without a write-back (reassembly)
     - equivalent in what a beat sees. An extra read only fills ``read_word``
       and the read-ahead register. The context memory holds an old copy only
       of the Port-ID whose state is in ``ctx_word``, and the mutant reads
       that Port-ID only as ``next_port`` (``need_cur`` is 0 then), so it is
       the reader's next fragment. Before that fragment's first beat only the
       current fragment's first beat can change the Port-ID, which moves the
       state into ``wb_word``, and ``hit_ctx`` and ``hit_wb`` take priority
       over ``hit_read`` and the read-ahead word in ``base``. The first beat
       then clears ``ahead_valid`` for it, and any later read overwrites the
       register. What remains is a read that can push out a needed read-ahead
       word and delay a beat by a few cycles under gearbox backpressure, where
       the specification sets no cycle timing.
   * - 19, first stage of the hresetn synchronizer into ``clk_root`` stuck at 1
     - equivalent under the reset rules. ``rst_cfg_n`` is released after one
       ``clk_root`` edge instead of two, at most 1.8 ns after hresetn. The
       slave clears ``copy_req`` at every ``hclk`` edge while hresetn is low
       (8 ns covers two edges), and after the release it raises it at the
       second ``hclk`` edge at the earliest, one after ``copy_pending``, so
       4 ns later or more. In the extra cycle ``u_csr`` sees
       ``copy_req_sync`` and ``copy_ack`` at 0 and takes neither branch, and
       its synchronizer loads 0, so every register keeps its reset value. In
       scan mode the bypass passes hresetn directly and the stage is unused.
   * - 93, ``loss_slot`` loaded in every loss state (merge engine)
     - equivalent. The mutant loads ``oldest`` also in DRAIN, SCAN and APPLY.
       In those states no commit is made (``commit_enable`` needs LOSS_IDLE),
       no waiting slot becomes in order before ``loss_done``, and the slots
       that I2 fills during DRAIN are younger, so ``oldest`` stays the slot
       latched in IDLE. The one exception is a commit in the request cycle
       whose successor is that very slot. DRAIN then ends within three
       cycles, because I1 and I2 never stall, and at its end
       ``watch_slot_last`` is still that slot, now in order. Neither
       ``timed_out`` nor the pressure rule holds, and the loss is given up
       before ``loss_slot`` is read.
   * - 96, ``accept`` set by an idle header (parser 1)
     - equivalent. An idle header (PLI 0 or Port-ID 0xFFFF) then sets
       ``accept``, which does nothing but load ``fragment_port``,
       ``fragment_seq``, ``fragment_pli`` and ``fragment_lf``. These are read
       only for queue entries of the running fragment (``write_header_new``
       at 0, while ``fragment_active``). A header is found only once the
       pointer has passed that fragment's payload, so the fragment has ended
       or ends in the same cycle, whose queue writes take the old values.
       Two headers in one word have the idle one first, and the accepted one
       then loads the same ``new_port`` through ``second_found``. The next
       accepted header loads the registers again before anything reads them.

The long run
------------

Mutant 1 needs more than a million cycles without a frame start, which is
far past the bench's budget, so ``+test=quiet`` is not listed in
``design.json``. ``tools/long_sim.mk`` builds the bench with the RTL and runs
it. ``make quiet_test`` fails unless the last line is BENCH PASS, and
``make quiet_test_fault`` runs it on a copy of ``cbr_aligner.sv`` under
``build/`` with ``tests/cases/aligner_quiet_wrap.sed`` applied and fails
unless that run fails on the held fragment. Each run takes 2,114,107
``clk_root`` cycles, about 8 s on 4 threads.

.. code-block:: text

   quiet_test:        [939474000] released after 1056000 quiet cycles, latency 28 cycles
   quiet_test_fault:  [941977000] BENCH ERROR fragment on channel 1 held with channel 0 quiet for 1058847 cycles

The same run on sign-off's mutated netlist passed without a mutant and
failed with mutant 1 on, and ``reset_ahb`` there failed with mutant 106 on.

Results
-------

Both runs are ``signoff run signoff/vicosa_cbr.toml --only
design,bench,mutants -j 4``, before the new cases with ``--out so_1`` and
after them with ``--out so_2``. The mutants check took 718 s and 603 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``so_1``
     - ``so_2``
   * - mutants caught, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - RTL simulation of the 12 runs
     - 3.57 s
     - 3.58 s
   * - ``reset_ahb`` run
     - 32,128 cycles
     - 44,674 cycles

The survivors of ``so_2`` are 1, 12, 19, 93 and 96. Mutant 1 stays a
survivor there, because the long run is not part of the bench. The coverage
check on the new bench (``--only design,coverage``) gave 97.7% of lines and
97.6% of branches, as before, and the gate-level check (``--only
design,gatesim``) passed all 24 items on the current synthesized and final
netlists. The mutants check was not tried with another draw. The bench
does not check the new reset values of the framing fields, since no drawn
mutant lies in them.
