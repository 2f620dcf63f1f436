First synthesis and the choice of WINDOW
========================================

The whole design was synthesized at the slow corner with registers kept, once
for each of three window sizes, on the first complete RTL, committed as
``13840bb``. The merge engine was still being edited while these runs were
made, so its counts can differ a little from that commit. The clock was missed by far
in every run, so synthesis aimed at area on most paths, and the counts are the
low end of what the final netlist will hold.

.. list-table:: Standard cells by unit
   :header-rows: 1

   * - unit
     - ``WINDOW`` 16
     - ``WINDOW`` 32
     - ``WINDOW`` 48
   * - merge engine
     - 25,145
     - 35,894
     - 54,066
   * - gearbox
     - 13,395
     - 14,173
     - 14,169
   * - block pool
     - 13,416
     - 13,205
     - 13,277
   * - parser 0 and 1
     - 18,341
     - 18,074
     - 17,610
   * - writer 0 and 1
     - 9,710
     - 9,236
     - 7,427
   * - reader
     - 3,520
     - 3,491
     - 3,213
   * - buffer scheduler
     - 3,258
     - 3,352
     - 3,415
   * - egress
     - 2,722
     - 2,725
     - 2,722
   * - register side, AHB slave
     - 2,979
     - 2,784
     - 2,804
   * - aligner, reassembly, clocks, top
     - 4,122
     - 4,120
     - 4,111
   * - total
     - 96,619
     - 107,054
     - 122,825

The plan counted about 50,000 cells. No allowed window gets near it, so
``WINDOW`` is set to 16, the nearest, and the specification now plans about
100,000 placed cells. The largest differences from the estimate are the block
pool (a link table of 256 entries and its read multiplexers, which the first
plan with a ring did not have), the gearbox (rotator, two-word queue and
transfer register) and the parsers' output queues.

Unchecked: the counts move with timing, since synthesis relaxed the clock in
these runs. The figures after timing fixes are in the runs table.
