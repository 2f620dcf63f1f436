Vicosa-CBR design review
========================

The plan was reviewed twice before the RTL was written, each time by working
concrete cases through the requirements and the plan alone. The first review
gave R1 to R10, the second S1 to S6. A third review read the constraints,
records and README of the first full pass against the requirements and gave
C1 to C6, and the change of release 1.1 was reviewed for E1 to E4. Each
finding below
has the case that failed, its severity, the fix or the reason for none, and
the testbench run (``+test=NAME``) or flow run that covers it. Every bench
run passes on the RTL in sign-off's ``bench`` check and on the synthesized
and the final netlist in its ``gatesim`` check, so the named cases of R1 to
R6 hold on the routed design too (``runs/signoff-second.rst``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 16-byte frames on both channels each started a 64-byte cell at bank 0,
       so one bank took every write and the reader moved one fragment every
       four cycles (0.25 commits a cycle).
     - serious
     - 16-byte slots. Slot k of a fragment goes to bank (rot + k) mod 4, and
       each writer's bank pointer runs on across fragments. The reader has
       priority on its bank and reads one slot a cycle.
     - ``workload``: ``commits_per_cycle`` must be 1.0, with both writers and
       the reader meeting on one bank.
   * - R2
     - A 9,000-byte fragment needed more cells than a channel's ring held and
       was dropped into an empty buffer.
     - serious
     - One pool of 256 blocks of 64 bytes for both channels, taken as payload
       arrives. A 16,383-byte fragment fits an empty buffer.
     - ``mixed``: 9,000 and 16,383-byte fragments into an empty buffer.
       ``full``: a drop at the header for want of room, counted, with the
       next fragment accepted.
   * - R3
     - While a split SDU was open only its Port-ID could commit, and the loss
       rule cut the SDU in two with nothing lost.
     - serious
     - Every in-order fragment commits at once, and Port-IDs interleave on the
       egress at fragment boundaries with their SDU state in the context
       SRAM.
     - ``mixed``: a split SDU with 40 SDUs of other Port-IDs between its
       fragments, delivered whole, ``TRUNCATED`` 0.
   * - R4
     - Sequence 6 read the expected value before sequence 5 committed, entered
       waiting and was never compared again.
     - serious
     - A new entry compares itself with every entry and with the entry
       committing in its cycle, and holds a successor bit for it. Commits set
       the successor in order.
     - ``striped``: single-fragment SDUs of one Port-ID striped at zero skew,
       ``LOSS`` 0. The merge pipeline model checks the same hazard.
   * - R5
     - After a skip of sequence 10, a late 10 matched again only after
       65,536 fragments and blocked the ring.
     - serious
     - A fragment behind its expected value by signed 16-bit distance is
       dropped, counted and its blocks freed. A skip goes to the smallest
       number ahead.
     - ``loss``: loss followed by the late fragment, and a sequence wrap from
       65,535 to 0.
   * - R6
     - A counter read during ``rst_n`` alone waited for a ``clk_root``
       answer that never came and stalled the fabric.
     - serious
     - The datapath reset state is synchronized into ``hclk``. Accesses that
       need ``clk_root`` get ERROR while it is set, and a waiting one ends
       with ERROR when ``rst_n`` asserts.
     - ``reset_datapath``: a read during ``rst_n``, at its assertion under a
       waiting read, and in the first cycle after it ends.
   * - R7
     - The latency estimate left out the payload fill and the read slot, and
       a lone fragment waited for the lagging channel's skew.
     - moderate
     - The budget counts the fill. The aligner releases the leading channel
       while the other has nothing waiting and the window has room.
     - ``latency``: ``latency_cycles`` at most 40, aligned and with skew.
   * - R8
     - Egress pins at 0.2 um ran off the east end of a 212 um edge.
     - moderate
     - Pitches of 0.336 um (ingress) and 0.192 um (egress), multiples of the
       M5 track.
     - The floorplan check in CI: pin sides, order, pitch, and the centre
       position of ``clk_root`` and ``div_sync``.
   * - R9
     - The merge engine's own figures came to about 16,400 cells against
       11,000 budgeted, so no ``WINDOW`` reached 50,000 cells.
     - moderate
     - The engine is budgeted anew and ``WINDOW`` is chosen from the first
       synthesis.
     - First synthesis cell count by unit, recorded in a run record.
   * - R10
     - In shift, ``scan_clk`` entered after the dividers, so ``clk_root``
       registers saw it about 150 ps late.
     - moderate
     - A delay line matching the divider path on the ``scan_clk`` input of
       the ``clk_d2`` and ``clk_d4`` muxes. Lockup latches where chains
       cross trees.
     - The clock report at SS and FF in both modes passes on the routed
       design (``runs/signoff-second.rst``), and ``make scan_flush`` shifts
       a stream through every chain of the final netlist.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A channel that stopped in mid-payload left the reader waiting for
       slots that never came, and the other channel's traffic was dropped.
     - serious
     - A payload timeout, an early frame start or a ``cw_fail`` payload word
       aborts the fragment. The reader stops at the abort flag, frees the
       fragment's blocks, and reassembly truncates the SDU.
     - ``errors``: a channel stops in mid-payload while the other keeps
       sending, and a frame start cuts a fragment.
   * - S2
     - Reserving a whole fragment at its header dropped every second in-order
       9,000-byte fragment, because the first was freed only after its last
       read.
     - serious
     - Blocks are taken as payload arrives and freed once read, so a fragment
       read while it arrives holds a few blocks.
     - ``mixed``: back-to-back 9,000-byte fragments on one channel, all
       delivered.
   * - S3
     - After a reset the expected numbers restarted at 0 while the sender went
       on at 40,000, and every fragment was late for 25,536 fragments.
     - serious
     - A valid bit per Port-ID, cleared by ``rst_n`` and by ``CMD``. The
       first fragment of an invalid Port-ID is in order and sets the expected
       value.
     - ``loss``: a sender that restarts its numbering after a ``CMD``
       invalidate. ``reset_datapath``: traffic after ``rst_n`` that goes on
       from the sender's old numbers.
   * - S4
     - Two SDUs of one Port-ID could share an egress word, which hid their
       boundary.
     - serious
     - The gearbox closes the word at every LF fragment. A new SDU always
       starts a new word.
     - Every run's scoreboard checks that ``eg_start`` begins a word and
       that ``eg_end`` ends it.
   * - S5
     - One missing fragment held the ring tail, used up the tags and stopped
       every Port-ID until the loss timer expired.
     - serious
     - There is no ring tail. Blocks and tags are freed one by one as they
       are read, so a waiting fragment holds only its own blocks.
     - ``full``: one missing fragment of one Port-ID with heavy traffic on
       another, which flows on.
   * - S6
     - The next-header rule found padding after a payload of 1 to 4 bytes,
       and allowed 12-byte frames with two descriptors in one word.
     - serious
     - The next header lies 8 + max(8, PLI rounded up to 4) bytes on, so a
       non-idle frame is at least 16 bytes.
     - ``striped``: PLI 1 to 8 at every 4-byte offset.

Sign-off review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Global routing of the first pass ended with one M4 gcell edge one
       track over its capacity derated by 25%, beside the address pins of
       bank 1's low SRAM. Bank 0's row register sat about 135 um from its bank,
       near its drivers, and its address ran along the top of the bank row
       into a channel that the core edge closed.
     - minor
     - The bank row stands 4.32 um below the core edge, which opens every
       channel at the top of its pin columns. The global-route stage fails
       on any edge over the derated capacity after repair.
     - ``make route_global`` (``5_1_grt.txt``: 0 edges before and after
       repair), ``runs/route-overflow.rst``
   * - C2
     - ``hresetn`` was bounded like an asynchronous input with its hold check
       cut, although the AHB slave takes it as a synchronous reset, so its
       release into the slave's registers was not timed for hold.
     - moderate
     - ``hresetn`` has the AHB inputs' 2.0 ns budget on ``hclk`` with setup
       and hold checked. Only its path into the configuration's reset
       synchronizer on ``clk_root`` keeps a bound without hold.
     - sign-off ``slack`` in both modes and ``crossings``
       (``runs/signoff-closure.rst``)
   * - C3
     - ``eg_start``, ``eg_end``, ``eg_empty`` and ``eg_port_id`` were unknown
       from power-up until the first egress word, and the four-state check
       saw no word, so a chip-level simulation could read X on them while
       ``eg_valid`` was 0.
     - moderate
     - The framing fields reset to 0 with ``rst_n`` (``cbr_egress``). The
       four-state check covers every output port: the control and framing
       outputs from reset, ``eg_data`` from the first word of a short burst
       of traffic, ``scan_out`` after a scan shift.
     - ``make xcheck_rtl``, ``make xcheck_netlist``, ``make xcheck_fault``
   * - C4
     - Six mutants survived the bench, five of them read as equivalent or not
       observable without an argument that names the logic.
     - minor
     - A directed case for each mutant that a port, counter or status
       register can show, a written argument for each equivalent one, and a
       long test for the aligner's quiet counter.
     - sign-off ``mutants``, ``make quiet_test`` and
       ``make quiet_test_fault`` (``runs/mutants-third.rst``)
   * - C5
     - Setup and hold through the SRAMs rest on typical-only views with a
       doubled derate, and IR drop and power rest on estimated macro power,
       but the README and integration notes did not say so.
     - minor
     - Those figures are marked as estimates in the README's targets table
       and in ``integration.rst``.
     - none (documents)
   * - C6
     - The release margins (hold +4.3 ps, setup +18.5 ps) lie within the
       record's 2% band, so a layout change could pass unseen.
     - minor
     - The layout of this review's changes was signed off with ``--record``,
       and every figure names its run.
     - sign-off ``record`` in the clean-clone run
       (``runs/signoff-closure.rst``)


Release 1.1 review
------------------

The change of release 1.1 was reviewed while its patch and ECO scripts were
being written, from the requirements, the specification and the change, by
working cases through the patched RTL and the release 1.0 database.
Findings E1 to E4 follow. The review also found these sound: exact counts in any steady phase
and after 20 pulses that agree with the phase; a snapshot in the cycle of an
increment returns the count before it; after ``rst_n`` alone, released at 20
offsets over two ``clk_root`` cycles, the first word that counts is the one
of the third ``clk_d2`` edge and none is lost; ``hresetn`` alone leaves the
counts; the cone finder needs its proof, without which the 11 slave
registers are missed; and the new ``clk_d2`` to ``clk_root`` paths, the
wider snapshot multiplexer, the heavier clock leaf (43 to 69 sinks) and the
new shift paths keep positive slack in its placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A ``div_sync`` pulse that moves the phase restarts the dividers while
       ``clk_d2`` is high, and ``capture`` is then true in two consecutive
       ``clk_root`` cycles on one parser word. With 20 such pulses under
       random traffic ``CW_FAIL0`` read 583 against 574 words taken. Release
       1.0's other captures share the term, so its event counters and slot
       writes see the same.
     - medium
     - The specification now requires such a pulse to come with both
       ``chC_valid`` at 0 (``interface.rst``, Clocks and phase). A capture
       once per ``clk_d2`` edge would change every capture cone of the
       writers, which is beyond this ECO, and is left for a later release.
     - the review's trace on the patched RTL; no bench case yet (listed in
       the README)
   * - E2
     - The plan gave the chain growth as 34 and 35 where it is 33 and 36, and
       the integration notes still called chains 7 and 10 odd, though one
       capture register each makes them even.
     - low
     - Both documents give the lengths and parity of release 1.1.
     - ``make scan_flush`` on the ECO netlist (parity column)
   * - E3
     - The copied reset buffers of the new cones hang about 60 to 90 um of
       wire on the release's reset-bypass AO22, since the search for a
       nearer copy follows buffers and not the inverters of that tree. The
       worst slack through the AO22 falls from 113.3 to 60.1 ps in the
       placement estimate.
     - low
     - None in this release: the path keeps positive slack and repair may
       not touch release cells. A later ECO can take the reset from the
       twin's own net.
     - sign-off ``slack`` of the ECO layout (``runs/eco-1.rst``)
   * - E4
     - The access timing said "about 8 ``hclk`` cycles" for a counter read,
       which no test can hold the block to. 300 reads at random offsets all
       took 4 wait states.
     - low
     - The text gives 4 ``hclk`` cycles at the nominal clocks.
     - the review's reads; the bench does not measure wait states (listed in
       the README)

Release 2.0 review
------------------

The plan of the compact derivative (``plan.rst``, Compact derivative) was
reviewed after the trial placements, from the requirements, the
specification, the plan and the trials' figures (``runs/compact-1.rst``),
by working its areas, pins, tracks, clocks and grid through by hand.
Findings D1 to D6 follow. The review also found these sound: the die,
sites, rows and the free-area table recompute (36,089.7 um2, 87.9%); the 834
south pins span 205.584 um and leave 19.3 and 14.7 um to the corners; the die
centre lies on an M5 track; the bank row adds up to 235.16 of 235.224 um;
a 22.2 um channel has about 1,070 derated vertical tracks against 278 bank
pins; the denser M8 and M9 mesh costs no track on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan gave the bank row 4.86 um below the core edge. That puts the
       bank origin at 101.64 um, 24 nm past a multiple of 48 nm, and every
       bank pin halfway between two M4 tracks. The row that the flow takes
       is at 101.52 um, 4.98 um down.
     - medium
     - The plan gives the rule (origin on a multiple of 48 nm) and 4.98 um.
     - detailed routing of the derivative, which stops on a pin without
       access (DRT-0073); the floorplan check does not test the tracks
   * - D2
     - The plan put 69.7 mW of the 118.5 mW in the macros. The
       specification's figures give 8 x 3.0 + 2 x 1.5 + 1.8 = 28.8 mW, so the
       cells draw about 90 mW, and their power density rises by 17%, not 12%.
       (69.7 mW is sign-off's macro figure, which adds the macros' Liberty
       power.)
     - medium
     - The plan gives 28.8 mW and the 17%.
     - sign-off ``power`` and ``ir`` of the derivative
   * - D3
     - The grid change rested on a routed layout with no record, and the
       planned layout (no rows over the banks, a 10.8 um mesh) had not been
       run. The routed utilization was measured on no routed layout, and
       the trials came within 0.5 points of the 70% ceiling.
     - medium
     - The routed layouts E, F and G are recorded with their IR,
       utilization and clock figures. F, the planned layout, was run
       through sign-off, and G, F with the fixes of that sign-off, is the
       layout signed off.
     - ``runs/compact-1.rst``, sign-off of the derivative, ``make
       check_final``
   * - D4
     - At 150.66 um of height no die under the limit is 1.6:1, and the plan
       claimed that 239.760 um would be. A die of 240.408 x 150.120 um has
       1.601, the same core area and its centre on a track.
     - low
     - None: 1.590 is as near 1.6 as release 1.0's 1.585, and the plan now
       states the ratio and why the width differs from the first trials'.
     - the floorplan check (pins, centre), sign-off ``goals``
   * - D5
     - The plan argued only insertion delay for the trees. The crossing
       registers stay beside the ingress pins while the ``clk_root`` sinks
       come closer, so crossing skew, the tightest clock target, could grow.
     - low
     - The plan claims only what the clock report measures, and the run
       record gives the crossing skew of the routed layout.
     - ``make compact_clock_report_route``, sign-off ``clocks``
   * - D6
     - The plan said that nothing changed for the chip, but the outline, the
       absolute pin positions and the supply straps (22 per net at 10.8 um)
       do.
     - low
     - ``integration.rst`` gives the derivative's views, what changed and
       what did not.
     - ``make compact_check_views``, ``make compact_chip_views``

Release 3.0 review
------------------

The plan of the 1,250 MHz grade (``plan.rst``, 1,250 MHz grade) was
reviewed after its trial and layout H, from the requirements, the grade's
limits against release 2.0's, the plan, the constraints and flow settings,
``runs/1250-1.rst`` and the reports of layout H and of release 2.0. The
review recomputed the plan's figures by hand, timed layout H's routed
database again with the flow's own constraints to read single paths, and
read sign-off's timing and power runs on layout H. Findings F1 to F11
follow. The review also found these sound: the period file and the figures
that follow from it (24, 48 and 96 ps of setup uncertainty, the 800 and
2,800 ps bounds); every budget of the table and every slack that it quotes;
the parser's loss of 172.8 ps against 85.9 ps for ``clk_root``, and release
1.0's -32.2 ps; the area table, whose rows add up to 109,283 and 113,742
cells and 17,383.1 and 17,645.6 um2 (+1.5%); the merge engine's pick loop
at +70.4 ps and the parser loop at +172.5 ps at SS; the restart of the
divider from the ``div_sync`` register at the next raw edge (+239.6 ps into
``count[1]``); hold after the routed rounds, where sign-off gives +10.8 ps
at FF against the flow's +12.2 ps, no endpoint is more than 8.3 ps better
in the flow than at sign-off, and TT (+20.2 ps) lies between SS and FF; the
crossing holds at FF (+23.5 and +33.7 ps); the power and drop scaling
(89.9 x 1,250/1,125 + 28.8 = 128.7 mW, 1.544 x 129/118.7 = 1.68%); and
setup repair on global routes only where a slack is negative, which leaves
releases 1.0 and 2.0 as they were (-145.9 and -90.0 ps before repair).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The grade's sign-off takes release 1.1's design description
       (``build/vicosa_cbr_eco/source/design.json``), whose ``clk_root``
       has a period of 0.88889 ns, so the bench, the gate runs and the
       power workload all run at 1,125 MHz (``+period_ns=0.88889``).
       Sign-off of layout H failed ``power`` on it (``period/clk_root``,
       0.889 ns in the workload against 0.8 ns in the mode), and ``ir``
       could not run without the power. The plan's 129 mW and 1.68% can't
       be measured as configured.
     - high
     - The grade's sign-off configuration passes the workload the grade's
       period (``power.workload`` with ``+period_ns=0.8``). The other bench
       and gate runs keep release 1.1's design description and its
       888.9 ps; the workload runs the grade's ratio of ``hclk`` to
       ``clk_root`` (5 rather than 4.5) and must pass too.
     - sign-off ``power`` and ``ir`` of the grade (``runs/1250-2.rst``)
   * - F2
     - The budget table leaves out the two classes with the least setup
       margin. AHB-Lite and counters on ``clk_root`` have +31.0 ps routed
       (+38.0 ps at sign-off), the worst path of layout H, and the
       ``hclk`` into ``clk_root`` bound has +39.9 ps (+16.1 ps on global
       routes). Both paths carry hold buffers of the shift repair after
       the clock trees. ``u_reset_cfg/stage[1]`` to
       ``u_csr/cfg_max_sdu[4]`` has seven on its D pin (``hold15314`` to
       ``hold15320``, 280.7 ps at SS), and ``u_ahb/access_index[0]`` to
       ``u_csr/access_rdata[31]`` has four (164.4 ps). They mend shift hold
       from ``hclk`` registers such as ``u_ahb/copy_max_sdu[4]``, because
       in shift the ``hclk`` tree's mean arrival is 119.8 ps (SS) and
       73.0 ps (FF) ahead of ``clk_root``'s, and the timer checks those D
       pins although ``scan_en`` holds the flops on SI.
     - medium
     - The plan's table gives both classes and the cause of the buffers. A
       delay line on the ``scan_clk`` input of the ``hclk`` mux, as the
       divided clocks have (finding R10), would give the functional paths
       the time back, but it changes the RTL, which the grade does only for
       a class that cannot close. Both meet, so the line is not added, and
       the README lists it as open.
     - ``5_5_classes_func.txt`` (AHB-Lite and counters, ``hclk`` into
       ``clk_root``), sign-off ``slack``
   * - F3
     - The routed shift round judges the setup cost of its buffers in
       shift alone, where the worst path has +4,397.9 ps, so
       ``-setup_margin 0`` does not protect a functional path. On layout H
       it cost 0.1 ps (+31.1 to +31.0 ps), but the shift repair after the
       clock trees, which works the same way, put the buffers of F2 there.
     - low
     - The plan says that the shift round sees functional setup only
       through the route-timing stage, which stops on any negative slack.
     - functional route timing after the shift round
       (``5_5_timing_func.txt``)
   * - F4
     - The 71% ceiling needs a global route over 70% with no overflow after
       repair, but the global-route stage judged layout H at 23,919 um2
       (69.5% of the core). The cells that took it to 24,085 and then
       24,205 um2 (70.3%) came from the routed hold rounds, whose
       incremental global route sets no layer adjustment (the 25% derate
       is set only in ``flow/global_route.tcl``) and writes no congestion
       report. No route over 70% was judged against the derated capacity.
     - medium
     - Each routed hold round routes its placement globally afresh at the
       global-route stage's 25% derate, with every signal wire taken off in
       its own session first, and stops on any edge over. Layout H's two
       rounds left none, and the plan cites that for the 71%. The first
       version left the wires on, so the router skipped every net; the
       check's planted fault found that (``runs/1250-2.rst``).
     - ``5_2_2_hold_func.txt`` and ``5_2_route.txt`` (``make
       grade_route_detail``), ``make grade_fault_routed_hold``
   * - F5
     - Nothing in the flow holds the 12 ps margin. A round may stop short
       of it where a buffer would cost setup, and the route-timing stage
       fails only below 0 ps. Layout G shows the risk (+5.8 ps in the flow,
       +3.2 ps at sign-off). On layout H the margin held, but a round that
       ended at +4 ps would pass the flow and, with a gap like layout F's
       11.2 ps, fail sign-off at about -7 ps.
     - low
     - Each routed hold round stops when any clock's hold at SS or FF is
       below ``routed_hold_margin`` after repair.
     - ``5_2_2_hold_func.txt`` and ``5_2_route.txt``; layout H's rounds
       ended at +12.2 ps; ``make grade_fault_routed_hold``
   * - F6
     - The merge loop's +35.8 ps (+33.3 ps on layout H's global routes) is
       the worst path of all of ``u_merge``, which ends at
       ``u_merge/watch_expired``, the loss timer's 20-bit subtract and
       compare. That path could take another
       cycle. The pick loop itself (``entry_in_order[15]`` to
       ``entry_in_order[2]``) has +70.4 ps on layout H, and the worst path
       into ``entry_in_order``, from the insertion compare
       (``i2_port[6]``), +60.5 ps. The table's figure says nothing about
       the loop that pipelining cannot split.
     - low
     - The class tables report the pick loop (paths into
       ``entry_in_order``) apart from the rest of the merge engine, and the
       plan quotes both.
     - the class tables of global route and route timing
   * - F7
     - The plan says that the HEC is checked one stage later, but the
       worst ``clk_d2`` path (``u_parser0/header[1][59]`` to
       ``next_lane[9]``, +172.5 ps) runs from the header register through
       the HEC syndrome (22 levels of XOR and XNOR, nearly all SLVT) into
       ``kill``, ``active`` and ``found``. A HEC failure stops the pointer
       in the same cycle, and that path takes 1,337 ps of the 1,552 ps
       budget.
     - low
     - The plan describes the path as built and says that its margin rests
       on SLVT cells there. The delineation rule is not changed.
     - the parser class of route timing; the ``errors`` bench run if the
       rule changes
   * - F8
     - The crossing budget by hand gives more OCV than the plan's 30 ps.
       For ``u_parser0/sl_data[33]`` into ``u_writer0/cap_data[33]`` the
       launch clock arrives at 294.3 and 341.2 ps (early and late) and the
       capture clock at 269.2 and 313.0 ps, so the nominal skew of 26.7 ps
       becomes 67.7 ps with OCV and 4.3 ps of common path. The gearbox pair
       (``u_gearbox/xfer_valid`` into ``u_egress/out_word[15]``) goes from
       13.6 to 52.3 ps. The spread is about 7.5% of the arrival, because
       the slews carry the derate too, so at the 80 ps limit with
       ``clk_root`` at 350 ps the gearbox keeps about 582 ps, not 594. The
       report also contradicts two claims. The divider register, its buffer
       and the mux put ``clk_d2`` 81.8 ps behind ``clk_root`` at the mux
       outputs (162.5 against 80.7 ps, late at SS), its tree is only about
       48 ps shorter, and so ``clk_d2`` arrives 29.5 ps after ``clk_root``
       on average. The trees are slower than release 2.0's (287.6, 317.0
       and 271.5 against 276.2, 308.8 and 248.9 ps at SS), not faster. The worst crossing skew is 47.0 ps in
       shift (``clk_root`` into ``clk_d4``), not 33.7 ps.
     - low
     - The plan takes the measured spread (582 ps left at the limits), says
       that ``clk_d2`` lags ``clk_root``, that the trees are slower than
       release 2.0's, and gives the shift figure. No path is short of
       slack (275.4 to 381.6 ps).
     - the clock reports of both modes (``5_4_clock_func.rpt``,
       ``5_4_clock_shift.rpt``) and the crossing classes
   * - F9
     - The plan gives ``div_sync`` +155.4 ps, the chip views' figure. The
       flow's own timing gives +121.2 ps and sign-off +123.6 ps at SS
       (hold +20.2 ps at FF). Of the 350 ps, 129.3 ps at SS are three hold
       buffers (``hold14551`` to ``hold14553``), which FF hold needs because
       ``phase_sync_q`` is clocked about 23 ps after the mean arrival that
       the budget refers to.
     - low
     - The plan quotes the flow's and sign-off's figures and the buffers.
     - sign-off ``slack``, port budget of ``div_sync``
   * - F10
     - The plan's "cells' 89.9 mW" is 49.0 mW of standard cells and
       40.9 mW of the macros' own Liberty power. The 128.7 mW total stands,
       because both follow the clock, and so does 1.68%, because the worst
       pin (channel 1's descriptor store, 7.7 mW in the drop analysis, 6.2
       of it from Liberty) scales by 1.089. The chip's share,
       0.9% x P / 118.7 mW, stays within 1.0% only up to 131.9 mW. The
       plan cites ``integration.rst``, Release 3.0, which does not exist,
       and the integration notes still give 2.1% and 0.9%.
     - low
     - The plan names the two parts. ``integration.rst``, Release 3.0,
       works the split from sign-off's power and gives the 131.9 mW bound.
     - sign-off ``power`` and ``ir`` of the grade, once F1 is fixed
   * - F11
     - The plan says that the grade leaves 0.7 points for a later change,
       less than release 2.0 did. Release 2.0 left 0.4 points (69.6% under
       70%), so the grade leaves more, and only because its ceiling was
       raised.
     - low
     - The plan says so.
     - the final check (``5_6_check.txt``)

Release 3.1 review
------------------

The plan of the low-power grade (``plan.rst``, Low-power grade) was
reviewed after its trial, from the requirements, the block's specification
and limits, the plan, the clock-gating patch, the flow changes and the
trial's reports. The review recomputed the figures it quotes from the RTL,
the Liberty files and the reports, and timed a small netlist of one gate
and two flops with the shift constraint to see the premise of the flow's
shift view. Findings P1 to P5 follow, and P6 to P10 are the five hazards
that the release's brief names, each with the run that shows it handled.
P11 was found later, by sign-off, and is listed with them.
The review also found these sound: the patch loads every gated group on
exactly the condition of its old hold multiplexer, the block pool and bank
data keep port 0's priority, and the CSR counters and the gearbox word take
``!rst_n`` into their enables, so the counters still clear within one
``clk_root`` edge of ``rst_n`` and stay 0 while it is asserted; the groups
without a reset had none before; the enable budget (about 657 ps to an
enable against the trial's +27.0 ps at SS and +51.2 ps at FF); the area of
the gates (1,060 gates and copies, 305.5 um2) and spares (154 cells,
17.35 um2), and the 53.8 um that no core point is further from a spare
cluster; and a gate whose test enable is held at 1 leaves its flops
unclocked in the open timer, which the flow's shift view works round.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ``clk_root`` insertion came out about 100 ps later than release
       3.0's even with the gates taken aside for the build: the latest
       register at the tree stage was at 459.7 ps on the trial and 437.9 ps
       on a later build, against 336.3 ps for release 3.0, and layout A
       routed at 358.4 ps with 103.3 ps of skew. The gates' clock pins had
       loaded the branches above the leaves (about 30 on each) that the
       builder sized without them.
     - serious
     - The gates hang on copies of their branch's driver, at the branch's
       level or one above, each gate with up to two delay cells of its own,
       chosen in rounds on measured arrivals so that each group comes
       within 32 ps of the middle of its tree's ungated registers
       (``flow/cts.tcl``). Layout T7 routed at 276.5 to 347.8 ps (71.2 ps)
       at SS.
     - the clock report after routing (``5_4_clock_func.rpt``) of layout T7,
       ``runs/1250lp-2.rst``
   * - P2
     - Skew at the crossing registers with gated leaves was not measured.
       ``clk_root``'s latest sink grew by 101.5 ps at the tree stage, while
       ``clk_d2`` grew by 30.0 ps and ``clk_d4`` by 7.8 ps, and release
       3.0's routed crossing skews of 23 to 34 ps leave under 50 ps.
     - medium
     - The clock report walks through the gates, so the crossings into and
       out of gated registers and the stores' ``wclk`` pins are measured on
       every routed layout, and a planted fault behind one gate must fail
       it at both corners.
     - ``make lp_clock_report_route``; ``make lp_check_faults``
       (``clock_gate``)
   * - P3
     - The E1 fix could not be made by reconnecting one writer's capture
       net, since synthesis shares ``root_phase[0]``'s buffer tree between
       both writers (352 loads each), the gearbox and the clock block, and
       18 of its nets carried loads of both writers.
     - serious
     - The floorplan stage gives each writer an ECO tap, a kept BUFx4 on
       ``root_phase[0]``'s output that takes the writer's 352 loads (those
       behind an inverter through its own inverter). The fix moves the
       tap's input pin to a spare gate's output (``plan.rst``, Spare cells).
     - the floorplan log (``ECO tap eco_tap_writer0: 352 loads``); the
       equivalence and sign-off runs of layout T7 (``equiv`` 6 of 6)
   * - P4
     - The plan did not show that register gating alone saves the 18.4 mW
       needed. If the 16,500 gated flops never clocked they would save at
       most 23.6 mW, and the 1,060 gates and copies cost about 2.0 mW.
     - medium
     - Sign-off's power run gives each group: on layout A the registers,
       their tree and the gates saved 22.8 mW net of the gates (1.86 mW),
       so 110 mW holds without the SRAM share (105.3 mW).
     - sign-off ``power`` on layouts A and T7: on T7 the register gates
       save 20.7 mW net, and without the SRAM share the release draws
       107.5 mW (``runs/1250lp-1.rst``, ``runs/1250lp-2.rst``)
   * - P5
     - The plan sent the reader to a run record that did not exist, so the
       hold-buffer counts of the two chain orders were recorded nowhere.
     - low
     - ``runs/1250lp-1.rst`` records the trial and layouts A and B, with a
       row in ``runs/runs.rst``.
     - ``runs/1250lp-1.rst``
   * - P6
     - A gate's clock pin counted as a leaf in the clock report, so gated
       registers and macros were never measured, crossings into them
       dropped out, and the stores' crossing set (the ``wclk`` pins among
       ``clk_root``'s sinks) came out empty.
     - serious
     - The report walks from a gate's clock input to its gated output,
       counts only register and macro clock pins as sinks, and gives each
       gate's lead. The tree stage builds through the gates as in P1.
     - ``make lp_clock_report_route``; fault ``clock_gate`` in
       ``make lp_check_faults``
   * - P7
     - The gates, their copies, lockup latches and spares add area to a
       layout that was 0.3 points over the project's 70% ceiling.
     - medium
     - The gates take the hold multiplexer out of every gated flop, which
       takes synthesis from 20,794 to 18,471 um2. The final check holds the
       release to 70% from its settings.
     - the final check (``5_6_check.txt``) of layout T7: 64.7% of 70.0%
   * - P8
     - A spare flop with its clock tied off stops every stage's constraint
       check, and one placed before stitching joins a chain.
     - medium
     - The spares go in at the start of the tree stage, after stitching,
       with their flops on the ``clk_root`` register net ahead of the build
       and every input on a tie-low cell. No exception names them.
     - every stage's constraint read after the tree; ``make lp_scan_flush``
       (16 chains)
   * - P9
     - A gate whose enable left out a synchronous reset would keep stale
       state through ``rst_n`` (a ``known`` entry still 1, say).
     - serious
     - Every gated group with a synchronous reset has ``!rst_n`` in its
       enable (the gearbox word and the CSR counters); the other groups had
       no reset before the patch.
     - the locked bench's reset cases (``reset_datapath``, ``reset_min``,
       ``reset_ahb``) on the RTL and both netlists in sign-off's ``bench``
       and ``gatesim``; ``make lp_xcheck_rtl``, ``lp_xcheck_netlist``
   * - P10
     - The SRAM share of the saving rests on the abstracts' 1.345 pJ on
       every clock edge, which is an estimate.
     - medium
     - The plan and the runs give the power with and without the SRAM
       share, and mark that share as an estimate.
     - sign-off ``power`` by group (``runs/1250lp-2.rst``)
   * - P11
     - Found by sign-off after the review: gates sized by their count of
       registers (``ICGx3`` for 13 to 24) gave up to 93.1 ps of clock slew
       at TT on layout T7, over the 60 ps limit, at 345 clock pins behind
       52 gates whose registers stand far apart (writer 0's FIFO copies).
     - serious
     - A gate with more than 12 registers is copied, one copy for each
       cluster, and the functional routed hold round steps up each gate
       whose clock pins see over 70 ps at SS on the extracted wires
       (``routed_gate_slew_max``), with strips below the middle banks and
       at the top of bank 2's channel that keep the routes under the
       derated capacity.
     - sign-off ``clocks`` of layout V24: 53.5 ps at TT
       (``runs/1250lp-3.rst``); T7 and the attempts T9 to T12 in
       ``runs/1250lp-2.rst``

Release 3.1 fixes
-----------------

The fixes of release 3.1 (``eco/release_3_1_fixes.patch``) change the
plan's descriptor, aligner, loss, insertion and reassembly rules and the
``hresetn`` synchronizer, so those sections were reviewed again, from the
requirements, the plan and the interface alone. Findings Q1 to Q15 follow.
The review also found these sound: a 7-bit count of held descriptors covers
a store of 64 and the prefetch queue, a count that wraps from 65,535 to 0
crosses a multiple of 32 as it should, the three release rules are exact
while the counts lie within 31 of each other, and ``hresetn``'s minimum of
8 ns is nine ``clk_root`` cycles, more than the synchronizer's two stages.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - After a ``CMD`` invalidate a waiting entry ahead of the new first
       fragment stays. With ``PORT_BASE`` changed and every Port-ID
       invalidated, an old entry of low byte 0x05 at sequence 20,000 waits
       while the new flow starts at 10. At ``LOSS_TIMEOUT`` the loss skips
       to 20,000, truncates the new SDU and makes the new flow late. An old
       entry at 11 would join the new flow.
     - high
     - Every fragment accepted before the invalidate leaves as late, in the
       window, the insertion stages and the stores (plan, Invalidate).
     - ``invalidate_ahead``, ``invalidate_stored``, ``invalidate_waiting``
   * - Q2
     - An old in-order entry held back by a full commit queue commits after
       the first fragment has written the expected table, and moves the
       expected value past the new flow.
     - medium
     - As Q1: the in-order entry turns into a drop at the invalidate.
     - ``invalidate_stored`` (old SDUs held at the stalled egress)
   * - Q3
     - Two fragments of an invalid Port-ID released in consecutive cycles:
       stage I1 forwards a commit or skip in flight, and the plan does not
       say that it forwards a first fragment's write, so the second could be
       taken as a first fragment too.
     - medium
     - To be settled against the RTL and stated in the plan.
     - open; no test
   * - Q4
     - "The smallest sequence number ahead" read by value or by distance
       gives different skips across the wrap (expected 65,530 with 65,535
       and 3 waiting).
     - medium
     - The plan and the interface say the nearest ahead, by the least
       16-bit difference.
     - text; no test across the wrap
   * - Q5
     - A loss search on a Port-ID that a ``CMD`` invalidate makes invalid
       in its course: whether the skip sets the valid bit is not stated.
     - medium
     - The search is cancelled and writes nothing (plan, Invalidate).
     - ``invalidate_search`` (16 CMD writes swept across the search)
   * - Q6
     - The interface did not give the late drops of a loss nor the case
       with nothing ahead, and "the oldest fragment" could be an in-order
       one.
     - low
     - The interface now gives both and says the oldest waiting fragment.
     - text; ``invalidate_waiting`` counts ``LOSS`` 0 and ``LATE``
   * - Q7
     - The filler of an SDU left open must carry the Port-ID high byte of
       its bytes, and the plan's context word had no place for it.
     - medium
     - The context word holds it (26 of its 32 bits used).
     - ``port_base_held``, ``invalidate_open``
   * - Q8
     - One SDU can take a fragment under the old and one under the new
       ``PORT_BASE`` before the invalidate lands, and the plan does not
       say whether a word closes on a change of the high byte.
     - low
     - The gearbox closes a word on a change of the whole Port-ID; the
       interface asks for the invalidate after a ``PORT_BASE`` change.
     - open; no test
   * - Q9
     - A first fragment of the Port-ID held in registers: read from the
       SRAM alone, its open SDU would be missed.
     - medium
     - The state is read from the registers for the current Port-ID.
     - ``invalidate_open`` (one Port-ID open at the invalidate)
   * - Q10
     - An SDU left open by an invalidate closes only when its low byte comes
       again, which after a ``PORT_BASE`` change may be never.
     - low
     - None in this release.
     - open; no test
   * - Q11
     - After a stall with the counts 30 apart, the rule that a head 32 or
       more behind goes first releases channel 0's superframes 60 to 68
       ahead of channel 1's 50 to 60, and a striped Port-ID fills the
       window with later numbers and loses.
     - medium
     - A head goes first while the mark that the other head's write left
       on it is held, and unmarked heads are ordered by their 8-bit
       superframe counts (plan, Deskew aligner).
     - ``stall_skewed`` (skew 28 with a stall of 39, skew 30 with 35)
   * - Q12
     - A quiet channel's age classes follow only its own count, so once the
       other count is 32 or more ahead, its held heads read as not
       reached, and "such heads go out at once" fails.
     - medium
     - None in this release; the interface asks for counts within 31.
     - open; no test
   * - Q13
     - "32 or more behind its own count" can be read as the oldest class
       alone or also a younger head with a 6-bit lag of 32 or more, and the
       class of a descriptor written in a crossing cycle is not stated.
     - medium
     - To be stated in the plan from the RTL.
     - open; ``stall_long`` covers one case
   * - Q14
     - The interface does not define a slot, so "whole 16-byte slots"
       gives two readings for fragments under 16 bytes (``MAX_SDU`` 20 with
       12-byte fragments).
     - medium
     - To be defined in the interface.
     - ``max_sdu_small`` (single fragments of 6 to 17 bytes)
   * - Q15
     - An SDU that begins with an aborted fragment whose first slot passes
       ``MAX_SDU`` may or may not put out a filler, by the reader's timing.
     - low
     - To be stated as free in the interface.
     - open; no test

Invalidate and aligner mends
----------------------------

The mends of Q1 and Q11 (``eco/release_3_1_order.patch``) were read again
against the interface's sequence rules and the aligner's release rules.
These findings follow from that reading. N5 was checked by a simulation run
with assertions on the two removed paths (all twelve bench runs, seeds 1 and
2), which never fired. N1 is mended in ``eco/release_3_1_search.patch``, and
N2 and N6 in ``eco/release_3_1_mends.patch``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - N1
     - A Port-ID of the barrier set is invalidated again before the stores
       have given up what they held at the barrier. The barrier moves, and
       the fragments of the set's other Port-IDs accepted after their own
       invalidate and still held at the move leave as late.
     - medium
     - The epoch bits and the barrier went. The command marks every held
       descriptor of its Port-ID late, those in the store by a search
       through the read port (plan, Invalidate).
     - ``invalidate_repeat`` (a second invalidate of one Port-ID, and an
       invalidate of every Port-ID followed by one of a single Port-ID),
       ``invalidate_full``, ``invalidate_random``
   * - N2
     - A head held more than about 96 superframes behind its channel's
       count is taken as of the last class, so two such heads can be
       ordered wrongly.
     - medium
     - Every write marks the last old descriptor of the other store, and a
       head whose mark from the other head's write is held goes first.
       Unmarked heads lie within 95 superframes and are ordered by their
       8-bit counts (plan, Deskew aligner, ``eco/release_3_1_mends.patch``).
     - ``stall_held`` (skew 29 with a stall of 124 superframes, skew 30
       with 126), ``stall_apart`` (heads 548 superframes apart), and
       ``tests/cases/aligner_order_check.sv`` appended to every bench run
       by hand (``runs/1250lp-6.rst``);
       ``stall_held_long`` (124, 128 and 480 superframes) outside the
       sign-off runs
   * - N3
     - A header still in the parser's queue at the invalidate is accepted
       after it, and its fragment counts as one of the new flow.
     - low
     - Stated in the interface (Sequence order).
     - text
   * - N4
     - No fragment commits in the cycle of an invalidate.
     - low
     - One cycle of throughput for each ``CMD`` write.
     - text
   * - N5
     - The clean-up of waiting entries behind a first fragment and the
       restart of an invalid Port-ID in a loss search can no longer occur,
       since no entry of an invalid Port-ID waits.
     - low
     - Both paths were removed.
     - assertion run (above)
   * - N6
     - A ``CMD`` write of one Port-ID is answered only once the stores have
       been searched, up to 66 ``clk_root`` cycles later with a full store.
     - low
     - The write is answered at once. Each invalidate takes one of eight
       slots, and the search passes serve the slots after the answer
       (plan, Invalidate, ``eco/release_3_1_mends.patch``).
     - ``invalidate_wait`` (twelve writes alone, 4 wait states, and twelve
       back to back, 5), ``invalidate_full`` and ``invalidate_random`` (4
       wait states), ``invalidate_slots`` (five slots taken, a first
       invalidate in the fifth), ``invalidate_flowing`` (a slot pending
       after every row written before its write has been fetched)
