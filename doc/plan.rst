Vicosa-CBR design plan
======================

Vicosa-CBR is the upstream channel-bonding receiver of one bonded 50G-PON OLT
port. Two FEC-decoded wavelength streams arrive on the south edge, XGEM frames
are delineated and checked, fragments are aligned by superframe, put back into
sequence order per XGEM Port-ID, joined into SDUs and sent out on one 512-bit
stream. The block is hardened once in ASAP7 for 1.125 GHz at SS (0.63 V, 100 C)
and instanced eight times by the chip. This document is the specification: the
ports, registers and the behaviour seen at them are in ``interface.rst``, and
the review findings with their tests are in ``design_review.rst``.

Background on the XGEM framing is taken from ITU-T G.9804.2, clause 9 (XGEM
framing), whose header layout and HEC code are also those of ITU-T G.987.3,
clause 8.

Data flow
---------

Each channel runs through its own parser on ``clk_d2``. The parser delineates
XGEM frames, checks the HEC, filters Port-IDs and realigns the payload to
16-byte slot words. The slot words and the header fields cross into
``clk_root``, where a channel writer takes a block of the reorder buffer for
each fragment, writes the payload into the banks and writes a 64-bit
descriptor into its channel's descriptor store. The deskew aligner reads both
stores and passes at most one descriptor a cycle to the merge engine, which
puts each Port-ID's fragments back into sequence order and commits one
fragment a cycle. Committed fragments are read out of the banks in commit
order, the reassembly keeps the SDU state of each Port-ID, and the gearbox
packs the bytes into 512-bit words for the ``clk_d4`` egress register.

.. code-block:: text

   ch0 pins -> parser 0 (clk_d2) -> writer 0 -> desc store 0 -+
                                       |                      +-> aligner -> merge engine
   ch1 pins -> parser 1 (clk_d2) -> writer 1 -> desc store 1 -+          (window, expected table)
                                       |                                         |
                                  bank scheduler <--- reader <--- commit queue <-+
                                  4 banks x 2 SRAMs     |
                                                        v
                                  reassembly (context SRAM) -> gearbox -> egress (clk_d4) -> eg pins

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``clk_root``
     - port
     - 888.9 ps
     - writers, aligner read side, merge engine, buffer, reassembly, gearbox, counters
   * - ``clk_d2``
     - divide-by-2 register on ``clk_root``
     - 1,777.8 ps
     - ingress capture and parsers
   * - ``clk_d4``
     - divide-by-4 register on ``clk_root``
     - 3,555.6 ps
     - egress register and skid buffer
   * - ``hclk``
     - port, asynchronous
     - 4,000 ps
     - AHB slave and configuration registers
   * - ``scan_clk``
     - port
     - 10,000 ps
     - every register, in scan shift only

The divider registers run on the raw ``clk_root`` and have no reset, because
the divided clocks must run while the datapath is in reset. ``div_sync`` is
registered once, on the ``clk_root`` tree, where its port budget is timed.
That register restarts both the divider and the datapath's copy of the
divider phase. It is launched a tree delay after the raw edge and taken by
the divider at the next raw edge, so both restart in the same cycle. In the
cycle after the registered ``div_sync`` is 1, both divided clocks rise
together, so the neighbour drives a one-cycle
``div_sync`` pulse aligned with its own divided clock, once after power-up and
whenever it wants to check the phase. A pulse that agrees with the running
phase changes nothing. Until the first pulse the divided clocks have no
defined phase.

Each divided clock is defined on a buffer after its divider register. A clock
mux per functional clock (``clk_root``, ``clk_d2``, ``clk_d4``, ``hclk``)
selects ``scan_clk`` when ``scan_mode`` is 1. The ``scan_clk`` input of the
``clk_d2`` and ``clk_d4`` muxes passes through a delay line that matches the
divider register's clock-to-output and its buffer, so that in shift all trees
see ``scan_clk`` together.

Transfers between related clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three transfers are timed as one ``clk_root`` period with no exception:

* the parser's output register (``clk_d2``) into the writer's capture
  register (``clk_root``), which loads only in the ``clk_root`` cycle that
  follows a ``clk_d2`` edge. The enable comes from a ``clk_root`` copy of the
  divider phase, so each word is captured exactly once.
* the counter event pulses and the configuration fields between ``clk_root``
  and ``clk_d2``, which are registers on both sides.
* the gearbox's output word (``clk_root``) into the egress register
  (``clk_d4``), and the egress's free-space flag back into ``clk_root``.

Because these are one-period paths, whatever the divider register and its mux
add to ``clk_d2`` and ``clk_d4`` comes straight out of them. The ``clk_root``
tree is therefore built longer by the divider path, and the three trees meet
within 80 ps at the crossing registers.

Resets
------

``rst_n`` resets the datapath in ``clk_root``, ``clk_d2`` and ``clk_d4``, and
``hresetn`` resets the AHB slave and the configuration. ``rst_n`` is asserted
asynchronously and released through a two-register synchronizer in each of
its three domains. ``hresetn`` is an AHB reset, which the fabric releases on
an ``hclk`` edge, so the slave takes it directly as a synchronous reset and
can serve a transfer in the first cycle after it. At the port it has the
budget of the AHB inputs, 2.0 ns after the fabric's ``hclk`` edge, and its
setup and hold are checked at the slave's registers like theirs. Its copy in
``clk_root`` goes through a two-register synchronizer for both edges, because
the configuration copy keeps running and takes it as a synchronous reset, so
every configuration register enters and leaves reset at one ``clk_root``
edge. In ``scan_mode`` the synchronizers are bypassed,
so that the reset port controls every register directly. The bypass selects
are kit cells (an AO22 and an inverter) rather than logic for synthesis to
map. A mapped mux took a consensus term, through which the timer still saw
``rst_n`` reach the datapath in functional mode with ``scan_mode`` at 0. In
scan mode the divider runs free, because ``div_sync`` no longer restarts it.

``rst_n`` alone empties the datapath and clears the expected-sequence table
(every Port-ID becomes invalid, see below), the counters and the buffer. It
leaves the configuration as it was, because the ``clk_root`` copy of the
configuration is reset only by ``hresetn``. ``hresetn`` alone returns the
configuration to its defaults in both ``hclk`` and ``clk_root`` and ends any
AHB transfer. The datapath keeps running with the default configuration.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - derived from
   * - ``rst_n``
     - 16 ns
     - 3 ``hclk`` cycles for the ``hclk`` status synchronizer to see it and
       clear a pending request, plus one cycle of margin
   * - ``hresetn``
     - 8 ns
     - 2 ``hclk`` cycles, so that the slave's registers see it on an edge

Both can be asserted at any time, alone or together, and in any cycle of a
transfer between clocks. Ingress words are ignored while ``rst_n`` is
asserted and until the next ``chC_frame_start`` after its release.
``eg_valid`` is 0 during ``rst_n``. ``ahb_hreadyout`` is 1 and no transfer is
accepted during ``hresetn``.

Ingress parser
--------------

The parser registers the channel's inputs on ``clk_d2`` and follows the XGEM
chain from the PHY frame start. Byte 0 of a word is ``chC_data[127:120]``. A
frame starts at byte 0 of the word that carries ``chC_frame_start``. A header
is 8 bytes (PLI 14 bits, key index 2, Port-ID 16, options 18, LF 1, HEC 13)
and can begin at byte 0, 4, 8 or 12, so it can straddle two words. The parser
works on the previous word and the current one, and looks at headers that
begin in the previous word.

The next header follows 8 bytes after a header whose PLI is 0 (an idle frame),
and ``8 + max(8, PLI rounded up to 4)`` bytes after any other, because XGEM
pads a payload to at least 8 bytes. Non-idle frames are therefore at least
16 bytes long, and at most one non-idle header begins in a word. Two headers
can begin in one word only when the first is idle. The pointer update is a
one-cycle loop at ``clk_d2``. The HEC is checked one stage later.

The HEC is the BCH(63,12) code of ITU-T G.987.3 clause 8.1.1.4 on the first
51 header bits, with generator x^12+x^10+x^8+x^5+x^4+x^3+1, followed by one
bit of even parity over all 64 bits. The parser corrects nothing: a non-zero
syndrome or a parity error is a HEC failure.

A HEC failure, or a header that begins in a word flagged by ``chC_cw_fail``,
ends delineation until the next ``chC_frame_start``, and is counted. A
header whose Port-ID is 0xFFFF is idle and is skipped. A header whose Port-ID
high byte differs from ``PORT_BASE`` is filtered: its payload is skipped and
it is counted. A disabled channel keeps delineating and skips every header
without counting it. Every other header starts a fragment, unless the
parser's output queue (8 entries) holds 6 or more, when the fragment is
skipped and counted as no room. Every payload of 16k+1 to 16k+4 bytes (17 to
20, 33 to 36 and so on) gives more slot words than input words, so a long
burst of them at full input rate can fill the queue.

The payload is shifted by whole 4-byte lanes so that its first byte is byte 0
of a 16-byte slot word, and the parser emits one slot word per ``clk_d2``
cycle at most. A fragment ends as an abort when its payload is cut short:
``chC_frame_start`` arrives before its last byte, ``chC_valid`` stays low for
``PAYLOAD_TIMEOUT`` cycles inside its payload, or a payload word is flagged by
``chC_cw_fail``. The writer then ends the fragment, and the reader treats it
as lost.

Reorder buffer
--------------

The buffer holds 16 KB in four banks, each two ``fakeram_256x64`` with one
address (128 bits a row). It is organised as 256 blocks of four 16-byte
slots. Block ``b`` is row ``b`` of every bank, and slot ``k`` of a fragment is
written to bank ``(rot + k) mod 4``, where ``rot`` is the writer's bank
pointer when the fragment started. Each writer's bank pointer advances by one
with every slot that it writes, across fragment boundaries, so short fragments
rotate over the banks (finding R1).

Blocks are taken as payload arrives, not at the header (second review, case
2). The header takes the fragment's first block, whose number is also the
fragment's tag. Every fourth slot takes the next block, and the writer records
it in the link table. A block is freed as soon as the reader has read its last
slot, or when the fragment is dropped, so a long fragment that is read while
it arrives holds only a few blocks. A 16,383-byte fragment needs 256 blocks
and fits only an empty buffer (finding R2). A header that finds no free block
or a full descriptor store drops its fragment whole and is counted. A
fragment that finds no free block in mid-payload is aborted.

Block pool
~~~~~~~~~~

The pool keeps a bitmap of free blocks, a link table (256 x 8 bits with a
valid bit) and, per block, an end flag and an abort flag. A two-stage
find-first scan over the bitmap keeps one prefetched free block ready for
each writer and serves them alternately. Freeing sets the bitmap bit. The
pool reports the number of free blocks to the merge engine's loss rule.

Channel writer
~~~~~~~~~~~~~~

The writer captures the parser's output in the ``clk_root`` cycle after each
``clk_d2`` edge. At a header it takes its prefetched block, forms the
descriptor and writes it into the channel's descriptor store. Its slot words
go into a staging FIFO of 8 entries (bank, row, data). Each cycle the bank
scheduler writes the head of each staging FIFO into its bank, unless the
reader uses that bank in the cycle or the other writer's head wants it too
(the writers then alternate). The reader has priority, because it must
keep up one slot a cycle. When a slot has been written the writer publishes
the tag and the slot count of the fragment that it is draining, and sets the
block's end flag after the fragment's last slot. A FIFO that is full when a
slot word arrives aborts that fragment.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - Port-ID low byte (the context index)
   * - 55:40
     - sequence number (options bits 15:0)
   * - 39:26
     - PLI
   * - 25:18
     - first block, also the fragment tag
   * - 17:16
     - bank pointer ``rot`` of slot 0
   * - 15
     - LF
   * - 14
     - channel
   * - 13:8
     - superframe count, low 6 bits
   * - 7:0
     - Port-ID high byte, the ``PORT_BASE`` applied at the header

Deskew aligner
--------------

Each writer writes descriptors into its own ``fakeregfile_64x64`` on
``clk_root``, and the aligner reads them on ``clk_root``. The stores are
circular buffers with their pointers in ``clk_root``. Each channel keeps the
superframe count of its last ``chC_frame_start``. The aligner releases a
channel's head descriptor of superframe S when:

* the other channel has reached S, or
* the other channel is disabled in ``CTRL``, or has sent no frame start for
  ``ALIGN_TIMEOUT`` cycles, or
* the other channel's store is empty and the window has more than
  ``LEAD_FREE`` free entries.

The two counts lie within 31 of each other, so the other channel has reached
S when its count is not behind the channel's own (modular 6-bit distance
below 32), when the head is 32 or more superframes behind its own channel's
count, or else when the modular 6-bit distance from S to the other channel's
count is below 32. Each channel counts its held descriptors in four age
classes that move down whenever its count crosses a multiple of 32. A head of
class k was written k turns of 32 superframes ago (the last class takes every
older one), and a head of class 2 or more has waited 32 superframes or more.
After a long ``eg_ready`` stall such heads go out at once.

The last rule keeps a lone in-order fragment from waiting for the skew
(finding R7). Of two releasable heads the one of the older superframe goes
first, otherwise the channels alternate. Descriptors carry only the low six
bits of S, so the aligner keeps bit 6 in the bit that holds the channel
number elsewhere (each store holds one channel, and the aligner puts the
number back) and bit 7 in a register beside each store entry, written with
the descriptor and fetched with it into the head queue.

The counts alone cannot order two heads that have waited far apart, since
any count of fixed width wraps. So every descriptor write also marks the
last descriptor of the other store that is in class 2 or 3. That descriptor
and every one ahead of it are older than the new one, because a class-2
descriptor lies at least 33 superframes behind its channel's count and the
counts lie within 31. A head goes before the other channel's head while the
mark made by the other head's write is still held in its own store. Writes
that find the same descriptor share one mark, and a write that finds no old
descriptor counts as a mark already passed. Each channel counts the marks of
its held descriptors that the other store has already given up, and the
marks left by descriptors already released, so the test is that the other
channel's count of given-up marks is zero. When neither head is marked, the
older was still in class 0 or 1 at the younger one's write, so the two lie
within 95 superframes and their 8-bit counts, read as signed, order them.
A quiet channel's count stands still, so once the other channel has passed
it, every descriptor of the quiet channel counts as old. For example, with
channel 0 holding a head of superframe 7 through a stall and channel 1
sending no fragment for 547 superframes, channel 1's next descriptor finds
channel 0's head in class 3 and marks it, and the head leaves first when
the stall ends, whatever the counts read. Marks and their counts take 2 bits
for each store entry and about 40 registers.

A descriptor is released only when the window has a free entry
counting the ones in the insertion stages.

Sequence merge engine
---------------------

The engine keeps ``WINDOW`` entries (16, see Sizing), an expected sequence number and a
valid bit for each of the 256 Port-IDs, and commits one fragment a cycle. The
expected table is kept in registers, because it is read at insertion and
written at commit in the same cycle.

Insertion
~~~~~~~~~

Stage I1 registers the released descriptor and reads its Port-ID's valid bit
and expected value, with the value of a commit or skip in flight forwarded to
it. Stage I2 decides:

* If the Port-ID is invalid, the fragment is in order and sets the expected
  value to its sequence number (second review, case 3). The block cannot tell
  whether this fragment begins an SDU, so reassembly starts the Port-ID in the
  dropping state and delivers from the SDU after the first fragment with LF.
  A fragment that was sent before the first one but arrives after it is late.
  No entry of an invalid Port-ID waits, because every entry of the Port-ID
  is a drop entry from its invalidate on.
* A fragment accepted before a ``CMD`` invalidate of its Port-ID is late,
  whatever its number (see Invalidate below).
* If its sequence equals the expected value it is in order.
* If it lies behind the expected value by modular 16-bit distance (the
  difference, read as a signed number, is negative), it is late (finding R5).
  It takes a slot as a drop entry that is in order at once, and leaves through
  the normal pick as a drop event, so that its blocks are freed unread and
  the commit queue's room is respected. It is counted when it leaves.
* Otherwise it enters the window waiting.

A new entry also compares its (Port-ID, sequence) with every entry, and with
the entry committing in the same cycle (finding R4), and records which entry
it succeeds and which entry succeeds it.

Commit
~~~~~~

Each entry holds a valid flag, an in-order flag, its descriptor and a row of
the successor matrix (bit j set when entry j has the entry's Port-ID and the
next sequence number). An age matrix orders the entries. Every cycle the
oldest in-order entry commits. Its row of the successor matrix selects the
entry that becomes in order, so the loop is a priority pick, a one-hot select
and an OR, with no adder or comparator in it. The expected table is written
one cycle after the commit. A commit is made only when the commit queue has
room.

Loss
~~~~

Loss is declared when no entry is in order and the window is full, a
descriptor store is full or fewer than 8 blocks are free, counting the
blocks prefetched for the writers as taken. It is also declared
when the oldest waiting entry has waited ``LOSS_TIMEOUT`` cycles since it
entered the window, unless an entry of its own Port-ID is in order, because
skipping past that entry would put a loss event ahead of a fragment that
commits later. Other Port-IDs may go on committing meanwhile. The engine then stops
releases and commits and lets the insertion stages drain. If a fragment that
arrives in the drain is in order, the loss is given up. Otherwise the engine
finds the nearest sequence number ahead of the expected value (the least
16-bit difference that, read as signed, is zero or more) among the entries
of the oldest waiting entry's Port-ID, sets the expected value to it, marks that entry in order and
puts a loss event for the Port-ID into the commit queue. The entries of the
Port-ID behind the expected value become drop entries. It takes at most
``WINDOW`` + 7 cycles. If the search finds the expected number itself in the
window, that entry is marked in order and no loss event is sent, and if no
entry lies ahead, nothing is skipped and no loss event is sent.

The expected table has one write port. A first fragment in I2 writes it, so
the commit of that cycle is held, and throughput is one commit a cycle except
for one cycle each time a Port-ID starts.

Invalidate
~~~~~~~~~~

A ``CMD`` invalidate clears the Port-ID's valid bit, and every fragment of
the Port-ID accepted before it must leave as late. Those inside the engine
are found by their Port-ID in the cycle of the command: the descriptor being
released, I1, I2 and every entry of the window, which becomes a drop entry in
order. No entry commits in that cycle. Those still in the aligner are marked
there. Each store entry has a late bit beside it, cleared at the entry's
write, and each head in the prefetch queue carries one. In the command's
cycle the heads and the entry arriving from the store are marked by their
Port-ID, and an invalidate of every Port-ID sets every late bit of the
stores. A released fragment whose bit is set is late at I1. A loss search
whose Port-ID is invalidated meanwhile ends without a table write, a skip or
an event.

An invalidate of one Port-ID must find that Port-ID's entries in a store
that has one read port. The command takes one of eight slots, which holds
its Port-ID and, for each store, the number of entries written up to the
command's cycle and not yet fetched. The stores are searched in passes. A
pass takes every slot waiting at its start and reads every entry not yet
fetched, the fetches going on from the front as usual and the search
reading from the back in the cycles that the fetches leave free. An entry
read by the search, or fetched, is marked late when a slot has its Port-ID
and counts it among the entries written before its command. A fetch of the
row whose search result arrives in the same cycle takes the mark with it.
The two meet after at most 64 reads, and the pass then frees its slots. The
register block answers the ``CMD`` write at once, and holds it only while
all eight slots are taken. A pass takes at most 67 ``clk_root`` cycles, in
which at most four ``CMD`` writes arrive at the nominal clocks, so a slot is
always free there. Each mark is made for a command that comes after the
entry's write, so a fragment accepted after its own Port-ID's latest
invalidate is judged as usual however often and in whatever order software
writes ``CMD``.

Commit queue and reader
-----------------------

The commit queue (8 entries) carries three kinds of event in order: a
committed fragment, a fragment to drop (late), and a loss on a Port-ID. The
reader takes the fragment's slots in order, one a cycle. It reads slot ``k``
only after the writer has written it, that is when the block's end flag is
set or the writer's published tag and count cover it. After the last slot of
a block it frees the block and follows the link. When the abort flag of the
fragment's tag is set, it stops, tells reassembly, and frees the blocks that
the writer linked. A dropped fragment is walked and freed once the writer has
ended it.

Reassembly
----------

Reassembly keeps, per Port-ID, whether an SDU is open, whether fragments are
being dropped after a loss, the SDU's byte count and the Port-ID high byte of
its last bytes, in one 32-bit word of the ``fakeram7_256x32`` (26 bits
used). It reads the word when the Port-ID changes and
writes it back when the next change comes, and holds the current Port-ID's
state in registers meanwhile.

* A fragment of a Port-ID that is dropping is discarded. If it has LF set,
  the Port-ID stops dropping after it.
* A first fragment starts its Port-ID in the dropping state. The Port-ID's
  state is read for it too (from the registers when it is the current
  Port-ID), and an SDU that it shows open (left by a ``CMD`` invalidate) is
  first closed with the filler and counted as truncated. The
  context SRAM has no reset, so a 256-bit register that ``rst_n`` clears
  tells which words have been written since the reset.
* A loss event, an aborted fragment or an SDU that grows past ``MAX_SDU``
  closes an open SDU at once with an ``eg_end`` word that carries one filler
  byte (0x00), so the neighbour's frame check rejects it, and sets the
  dropping state, unless the fragment in hand has LF and so ends the SDU
  anyway. The SDU is counted as truncated. ``MAX_SDU`` is checked per slot,
  the first slot of an SDU included, and the slot that would pass it is
  dropped with the rest of the SDU. An SDU whose first slot passes it is one
  word with ``eg_start`` and ``eg_end`` that holds the filler alone.
* Otherwise the fragment's bytes go to the gearbox. The first word of an SDU
  has ``eg_start``, the word that holds an LF fragment's last byte has
  ``eg_end``. Each word carries the whole Port-ID of its bytes' header to
  ``eg_port_id``, and a filler word the Port-ID of the bytes it closes.

Gearbox and egress
------------------

The gearbox packs the bytes of consecutive fragments of one Port-ID into a
512-bit word with a 64-lane byte rotator. A word is closed when it is full,
when it holds an LF fragment's last byte (second review, case 4), when the
next fragment has another Port-ID, or when no fragment follows its last byte
in the next cycle. ``eg_empty`` gives the unused bytes of any closed word.
Closed words go into a two-word queue, and the egress register on ``clk_d4``
takes one word per ``clk_d4`` cycle when its two-entry skid buffer has room.
``eg_ready`` is registered, so the skid buffer absorbs the word in flight.

AHB slave and configuration
---------------------------

The slave runs on ``hclk``. Its outputs come from registers. Configuration
registers live in ``hclk``. After each write, and after ``rst_n`` is released,
the slave copies the whole configuration into ``clk_root`` by a
request/acknowledge handshake through two-register synchronizers. Counters
live in ``clk_root`` and are read as a snapshot by the same handshake, and a
command write (invalidating Port-IDs) is passed the same way. The datapath
reset state is synchronized into ``hclk``. While it is set, a counter read or
a command write gets a two-cycle ERROR response, and a pending request is
dropped when ``rst_n`` asserts (finding R6).

Latency
-------

A lone in-order fragment, counted in ``clk_root`` cycles from the ``clk_d2``
edge that captures its header word to the ``clk_d4`` edge that presents its
first egress word:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register, parser (header window, HEC, output)
     - 8
   * - writer capture, descriptor store write and read
     - 4
   * - aligner, insertion I1 and I2, commit
     - 4
   * - commit queue, reader, bank read
     - 3
   * - reassembly and gearbox
     - 3
   * - transfer to ``clk_d4``
     - up to 4
   * - total
     - 26, plus the time the first 64 bytes take to arrive (up to 8)

The limit is 40 cycles, with the channels aligned or skewed.

Sizing
------

The first synthesis of the whole design (slow corner, registers kept) gave
these counts of standard cells, without the 11 macros:

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - cells
     - registers
     - merge engine
   * - 16
     - 96,619
     - 23,959
     - 25,145
   * - 32
     - 107,054
     - 26,394
     - 35,894
   * - 48
     - 122,825
     - 29,852
     - 54,066

No allowed ``WINDOW`` comes near the 50,000 cells first estimated, so
``WINDOW`` is 16, the value nearest to it, and the planned size is corrected
to about 100,000 placed cells. The estimate had counted the buffer at 7,000
cells, but the linked blocks need a 256-entry link table with its read
multiplexers (13,000 cells in the block pool). The gearbox, with its rotator,
word queue and transfer register, takes 13,000 cells against 6,000, and the
parsers with their output queues 9,000 each against 5,500. The expected
table alone is 4,352 registers and a 256-to-1 read multiplexer. The run
record ``runs/window-choice.rst`` has the figures by unit.

Across superframes, a window of 16 holds the disorder that the aligner lets
through, because the aligner holds the leading channel by superframe under
load and releases it early only while the window has more than ``LEAD_FREE``
(8) free entries. The aligner does not hold a channel inside a superframe, so
the window holds the disorder there only up to 16 fragments.

Floorplan
---------

The outline is 1.6:1, fixed at RTL freeze from 53% starting utilization.
The RTL is frozen at commit ``e086834``, and the outline below comes from the
cell area of that RTL's synthesized netlist (94,502 cells, 24,373 registers,
before the scan swap) and the eleven macros. A later RTL change needs a
reason from a report, a review finding or a failing test. The outline stays
as it is after such a change, and the flow takes it from the settings rather
than from the netlist. The one change so far, the reset of the egress
framing fields (finding C3 of the design review), added 69 um2 of cells.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - standard cells
     -
     -
     - 14,390.7
   * - macros
     -
     -
     - 6,437.2
   * - core
     - 250.776
     - 156.600
     - 39,271.5
   * - die
     - 255.096
     - 160.920
     - 41,050.0

The core is (14,390.7 + 6,437.2) / 0.53, made a whole number of sites and
rows, and the die adds 2.16 um on every side for the pins. The south
edge carries channel 0 at its west end, then channel 1, ``clk_root`` and
``div_sync`` at the centre, and the egress to the east. Ingress pins stand at
0.336 um and egress pins at 0.192 um, both whole multiples of the 48 nm M5
track. The west edge carries AHB, scan and reset. The eight bank SRAMs stand
along the north edge in four mirrored pairs, at least 4.32 um below the core
edge so that wires can pass above them, the descriptor stores above their
parsers, and the context SRAM at the east edge above the gearbox. Signals
route on M2 to M7, and M8 and M9 carry the power mesh with the block pins.

Release 1.1
-----------

Release 1.1 adds ``CW_FAIL0`` and ``CW_FAIL1``, which count the ingress words
that arrive with ``chC_cw_fail``, so that software can tell a failing optical
channel from a framing fault, and ``ID`` reads 0x43425202. Nothing else
changes at the ports or registers (``interface.rst``). Release 1.0 was
already signed off and handed over, so the change is made as an ECO on its
routed database. Release 1.0's RTL, constraints and flow stay as they are,
and ``make`` still builds release 1.0 byte for byte.

Each failed word is counted the way ``HEC_FAIL`` events are. The parser's
input register holds ``chC_valid`` and ``chC_cw_fail`` for one ``clk_d2``
cycle, and the parser gives their AND to the writer. The writer samples it in
the ``clk_root`` cycle after the ``clk_d2`` edge (``cap_cw_fail``, beside
``cap_hec_fail``), so each word is seen exactly once whatever the divider
phase. The counter block registers the event ahead of its adder, like the
other events, and counters 11 and 12 join the snapshot multiplexer. The
slave decodes 0x06C and 0x070 as counter reads. The change adds 70 registers:
two captures, four event registers (the upper bit of each is constant 0,
since one event comes a cycle) and 64 counter bits.

The ECO copies only the logic that changed into the routed database:

#. ``eco/release_1_1.patch`` is applied to a copy of ``rtl/`` and ``tb/``,
   and the copy is synthesized with the release's script.
#. ``eco/cones.py`` compares every register input and output port of the
   two synthesized netlists on 65,536 random patterns, with registers,
   macros and ports as the common inputs. Because random values rarely reach
   a wide address decode, the registers of the AHB slave and the counter
   block are also compared by proof. The 43 registers whose next state
   changed (the snapshot register, and the slave's state, response, ``ID``
   and access registers) and the 70 new ones get their cones from the new
   netlist, 669 cells, which end at registers, macros, ports and the
   reset-bypass cells that the RTL instantiates.
#. ``eco/netlist.tcl`` puts these cones into the routed database and
   removes the cells of the old cones that nothing else reads. Each new
   register takes the clock leaf, ``scan_en`` net and scan chain position of
   a twin next to it (``counter[10]`` bit k for counters 11 and 12, the
   writer's ``cap_hec_fail`` for ``cap_cw_fail``). New cells start at the
   mean position of the cells they connect to and are legalized with every
   release cell locked, and loads on a buffered signal move to the nearest
   buffer's copy. Repair may size and buffer only new cells and nets, and
   the touched nets are routed again, globally and then in detail.
#. The release's rules then fill the layout, write the GDS and views and run
   the project's own checks on it.

The ECO's own targets are the figures of the sign-off's frozen check, as
measured on the first complete ECO (``runs/eco-1.rst``), and every release
1.0 target applies unchanged.

.. list-table::
   :header-rows: 1

   * - ECO target
     - value
   * - cells added (new cones, registers, repair buffers)
     - 748 or fewer
   * - cells removed (old cones)
     - 351 or fewer
   * - release cells resized or moved
     - none
   * - nets rerouted
     - 1,751 or fewer
   * - ports, pins, pin order, outline
     - unchanged
   * - placement and clock tree
     - unchanged but for the removed cells and added registers that the
       ECO lists
   * - V7, M8, V8 and M9, which only the power grid uses
     - unchanged

The chains grow by the new registers where their twins stand: chain 7 by 1
to 1,524, chain 10 by 33 to 1,556 and chain 11 by 36 to 1,558 flops, so a
full shift takes 1,558 ``scan_clk`` cycles in place of 1,523. Chains 7 and
10 turn from odd to even and no longer return their data inverted (finding
E2).

Compact derivative (release 2.0)
--------------------------------

The chip places eight instances of the block, so its area counts eight
times. Release 2.0 is release 1.1's function, with the same RTL (``rtl/``
with ``eco/release_1_1.patch``), synthesized afresh with the release's
script and laid out on a smaller outline. The ports, registers, clocks,
constraints and every target stay as they are. The derivative has its own
limits, which are release 1.0's with two changes: the die may take at most
36,124.0 um2 (88% of 41,050.0 um2), and static IR drop is held to 2.1% per
rail, because the chip keeps 0.9% of the 3% for its own grid down to the
block's M9 straps (``integration.rst``, Supplies) and the same power is drawn
from less area.

Outline
~~~~~~~

The cut does not fall evenly over the core. The bank row, its halos and the
strip above it keep their height, so the rows that are free for cells lose
more than the die does. The outline is derived from that free area, which
the macro stage reports (``2_3_macros.txt``): the rows left by the halos,
less the share that soft and partial blockages keep free.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - die (um)
     - 255.096 x 160.920
     - 239.544 x 150.660
   * - die area (um2)
     - 41,050.0
     - 36,089.7 (87.9%)
   * - core (um)
     - 250.776 x 156.600, 4,644 sites x 580 rows
     - 235.224 x 146.340, 4,356 sites x 542 rows
   * - core area (um2)
     - 39,271.5
     - 34,422.7
   * - macros, and halos and strips without rows (um2)
     - 6,437.2 and 2,340.8
     - 6,437.2 and 2,738.5
   * - blocked in rows (um2)
     - 325.0
     - 519.9
   * - free for cells (um2)
     - 30,168.5
     - 24,727.1 (82.0% of release 1.1's)
   * - synthesized cells (um2)
     - 14,460.1
     - 14,469.1
   * - starting utilization, core
     - 53.2%
     - 60.7%
   * - placed utilization, core
     - 59.5%
     - 67.6%
   * - routed utilization, core (cells and macros, no fill)
     - 61.3%
     - 69.6%
   * - routed cells over the free area
     - 58.5%
     - 70.9%

The height is the release's less 10.26 um (38 rows), and the ratio is
1.590, as near 1.6 as release 1.0's 1.585. At this height no die under the
area limit reaches 1.6:1 exactly (239.77 um would give 1.591). The width is
239.544 um rather than the 239.760 um of the first trials, because
``clk_root`` stands at the die centre and must lie on an M5 track. The M5
tracks are 48 nm apart from 12 nm, and 239.760 um put the centre 12 nm off
them, so that every south pin, spaced from ``clk_root``, missed its track
and the router stopped at the pins. The
south pins keep release 1.0's pitches and their offsets from ``clk_root``
(-100.464 to +105.120 um), so the chip's wires to the neighbours still run
straight. The 834 pins take 205.6 um of the edge and leave 19.3 um to the
west corner and 14.7 um to the east one.

The routed cells fill 70.9% of the free area, against 58.5% in release 1.1.
The project's routed ceiling of 70% is held over the core (cells and
macros), where the final check measures it (69.6%, layout G of ``runs/compact-2.rst``). The free area above
also counts the pin-edge strips at half, and a trial placement with them
had no global-route overflow after repair (``runs/compact-1.rst``).

Macros
~~~~~~

The trial placements on the compact outline (``runs/compact-1.rst``) decided
the arrangement of the banks. With release 1.0's arrangement scaled in,
the gaps between the bank pairs shrank to 15.1 um, and the placer put bank
1's write-data registers in the gap east of its low SRAM, whose pins face
west into the bank channel. Their wires went round the SRAM and crowded the
M4 edges beside its pins. In release 2.0 the pairs therefore stand back to
back, 4.2 um apart, which the soft blockage of narrow gaps keeps empty, and
the width that the gaps had goes to the bank channels (22.2 um instead of
14.04 um), which every bank pin faces. Each bank's data and control logic
can then only stand in its own channel or below the row.

A strip 3 um wide beside each pin edge, half a micron out from the halo, is
a partial blockage that holds cells to half density, so that the wires that
turn into the pins there find tracks. Without it, global routing left two
M4 edges one track over at bank 1's low SRAM, where wires from bank 2's
channel reached its write-data pins. Routability-driven placement alone
moved the overflow to the descriptor store of channel 1 instead.

The bank row stands at least 4.32 um below the core edge, as in release 1.0,
and then on the nearest row below that puts the bank pins on the M4 tracks.
The pins lie 12 nm above a multiple of 48 nm from the macro's origin, so the
origin must stand on a multiple of 48 nm: 101.52 um in release 2.0, 4.98 um
below the core edge (4.44 um in release 1.0). The descriptor stores and the context SRAM keep
release 1.0's rules: the stores at 30% of the core height over the middle
of their channel's ingress pins, the context SRAM at the east edge.

The bank registers are placed by timing, as in release 1.0, without
regions. Release 1.0's regions moved the crowding to the regions' corners
(``runs/route-overflow.rst``), and on the compact outline the back-to-back
pairs already keep each bank's logic between its own two SRAMs.

Power grid
~~~~~~~~~~

The derivative draws the same power (118.5 mW on the workload, estimated,
of which the specification's macro figures make 28.8 mW) from a core 12%
smaller. The macros keep their area, so the cells' power density rises by
about 17%. The drop limit is 2.1% per rail (14.7 mV at the typical 0.7 V)
instead of 3%. On release 1.0's grid the first routed layout
of the derivative dropped 2.070% (14.5 mV), with no margin left. The drop
had two peaks:

* a clock buffer and a bank cell placed by repair in the strip above bank 0's
  low SRAM (14.5 mV on VDD). The core grid's M5 straps stop short of the
  macro grid's halo, so the first rows of the strip were fed only along
  their M1 and M2 rails from the nearest channel;
* the descriptor stores (13.8 mV on VSS), whose 1.5 mW each reach the mesh
  through their own M4 pins and the macro grid.

Everywhere else the drop was 3 to 7 mV, most of it in the M7 and M8 straps
between the 21.6 um mesh crossings. The derivative therefore has no rows in
the strip above the bank SRAMs, which was already kept free of placement by
a soft blockage and carries only wires, and its M8 and M9 mesh stands at
10.8 um instead of 21.6 um. M8 and M9 carry no signals, so the denser mesh
costs no routing, and the M9 straps remain the block's supply pins, now 22
per net. M1 to M7 keep release 1.0's straps, so the signal layers lose no
more tracks.

Clock trees and timing
~~~~~~~~~~~~~~~~~~~~~~

The trees are built by the release's stages with the release's settings and
must meet the same targets (``clock_report``): insertion delay, skew within
each tree and the crossing skew between ``clk_root`` and the divided clocks.
The crossing registers stay beside the ingress pins while the far
``clk_root`` sinks come closer, so a shorter ``clk_root`` tree would widen
the crossing skew rather than narrow it. The clock report of each routed
layout therefore judges the crossings at SS and FF in both modes
(``runs/compact-1.rst``). Setup and hold are repaired by the release's
stages at SS and FF.

1,250 MHz grade (release 3.0)
-----------------------------

The chip's next product runs its PLL at 1,250 MHz, so each port's merge
engine commits 1.25 rather than 1.125 G fragments per second. Release 3.0
is a faster grade of release 2.0 for it: release 1.1's function (``rtl/``
with ``eco/release_1_1.patch``), on release 2.0's die, with its pins, order,
layers and absolute positions unchanged, so that the chip can take the
grade's LEF in place of release 2.0's. ``clk_root`` has a period of 800 ps
in both modes, ``clk_d2`` 1,600 ps and ``clk_d4`` 3,200 ps, with setup
uncertainty at 3% of each (24, 48 and 96 ps). ``hclk``, ``scan_clk``, the
port budgets in absolute figures and the area bound stay as they were. The
grade has its own limits, in which the static drop is held to 2.0% per rail
(Power below).

The period is set once, in ``constraints/vicosa_cbr_1250.sdc``, which
synthesis, every layout stage and sign-off read ahead of each mode's
constraints. Releases 1.0 to 2.0 read ``constraints/vicosa_cbr_1125.sdc`` in
the same place. The divided clocks, the uncertainties and every bound of one
``clk_root`` period (``rst_n``, the ``hresetn`` bound into ``clk_root`` and
the ``hclk`` handshakes) follow from that figure.

Budgets
~~~~~~~

The worst paths of each class were read on the trial and on layout H, the
first routed layout (``runs/1250-1.rst``). The budget of a class is the
time that its paths have for the launch register's clock-to-output, logic,
wires and the capture register's setup, after the capture clock's
uncertainty. 5% OCV on the data path (late) and on the capture clock
(early) and the skew between the two registers then come off, and both
show in the routed slack.

.. list-table::
   :header-rows: 1

   * - class
     - timed over
     - budget (ps)
     - trial, global route (ps)
     - layout H, routed (ps)
   * - merge pick loop (into ``u_merge/entry_in_order``)
     - one ``clk_root`` period
     - 800 - 24 = 776
     - not reported apart
     - +60.5
   * - other merge engine paths (loss timer into ``watch_expired``)
     - one ``clk_root`` period
     - 776
     - +33.5
     - +35.8
   * - AHB-Lite and counters on ``clk_root`` (``u_csr``, ``u_ahb``)
     - one ``clk_root`` period
     - 776
     - +56.6
     - +31.0 (+38.0 at sign-off, the worst of the layout)
   * - ``hclk`` into ``clk_root``, handshake and transfer registers
     - ``set_max_delay`` of one ``clk_root`` period, no latency
     - 800
     - +116.3
     - +39.9
   * - parser loop (``clk_d2``)
     - one ``clk_d2`` period
     - 1,600 - 48 = 1,552
     - +169.9
     - +172.5
   * - ``clk_d2`` into ``clk_root`` (parser output to writer capture)
     - one ``clk_root`` period
     - 800 - 24 = 776
     - +366.9
     - +381.6
   * - ``clk_root`` into ``clk_d2`` (counter events, configuration)
     - one ``clk_root`` period
     - 800 - 48 = 752
     - +273.0
     - +275.9
   * - ``clk_root`` into ``clk_d4`` (512-bit gearbox word to egress)
     - one ``clk_root`` period
     - 800 - 96 = 704
     - +265.2
     - +275.4
   * - ``div_sync`` to its register on the ``clk_root`` tree
     - 800 less the 450 ps outside
     - 350 - 24 = 326
     - not reported
     - +121.2 (+123.6 at sign-off)

The merge engine's pick of the next fragment is the mission's known risk, a
one-cycle loop that pipelining cannot split. At 800 ps it keeps 776 ps.
On layout H the loop from ``entry_in_order`` back to itself has +70.4 ps
(timed by the review, ``design_review.rst``, F6), and the worst path into
``entry_in_order``, which starts at the insertion compare, +60.5 ps. The
worst path of the merge engine as a whole is the loss timer's 20-bit
subtract and compare into ``watch_expired``, at +35.8 ps.

The parser loses more than ``clk_root`` in absolute terms (177.8 ps of
period less 5 ps of uncertainty, against 88.9 less 3), and its worst path
runs from the header register through the HEC syndrome (22 levels of XOR
and XNOR) into the delineation state and the lane pointer, because a HEC
failure stops the pointer in the same cycle. That path takes 1,337 ps of
the 1,552 ps on layout H, and its margin rests on the SLVT cells that
synthesis put on the syndrome. The first routed layout of release 1.0 had
+140.6 ps there at 1,777.8 ps (``runs/route-first.rst``), which would be
-32.2 ps at 1,600 ps; synthesis at the new period restructured the path.

The two tightest classes are the AHB-Lite and counter paths on ``clk_root``
and the ``hclk`` into ``clk_root`` bound. Both end on ``u_csr`` registers
whose D pins carry hold buffers of the shift repair (seven on
``cfg_max_sdu[4]``, 280.7 ps at SS). In shift the ``hclk`` tree reaches its
registers about 120 ps (SS) ahead of ``clk_root``'s, because only the
divided clocks' scan inputs have a delay line that matches the divider
path, and the timer checks those D pins in shift although ``scan_en`` holds
the flops on their scan inputs. A matching delay line on the ``hclk`` mux
would give the functional paths the time back, but it is an RTL change,
and both classes meet (+31.0 and +39.9 ps), so the grade has none.

No class needed an RTL change, so the grade has no second patch.

``div_sync`` keeps 326 ps inside the block, of which three hold buffers
take 129.3 ps at SS, because the phase register is clocked about 23 ps
after the mean arrival that the budget refers to and needs them for hold at
FF. Sign-off leaves +123.6 ps.

Clock trees at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-period crossings lose whatever the divider register, its buffer
and the scan mux add to ``clk_d2`` and ``clk_d4``. The trees are built as in
release 2.0 and held to the same targets: insertion delay at most 350 ps
for ``clk_root`` and 420 ps for the divided clocks, and skew within a tree
and at the crossing registers at most 80 ps. Useful skew is not used.

The divider path puts ``clk_d2`` 81.8 ps behind ``clk_root`` at the mux
outputs (late, SS), and the tree builder makes up only part of it, so
``clk_d2`` reaches its registers 29.5 ps after ``clk_root`` on average.
Layout H's trees are a little slower than release 2.0's (mean insertion
287.6, 317.0 and 271.5 ps at SS, against 276.2, 308.8 and 248.9 ps), with
skews within a tree of 20.7, 21.2 and 15.3 ps. The worst crossing skew is
47.0 ps, ``clk_root`` into ``clk_d4`` in shift (33.7 ps in functional
mode).

OCV widens a crossing beyond its nominal skew, since the two trees share
only their first stages. On the worst ``clk_d2`` into ``clk_root`` pair of
layout H the nominal 26.7 ps becomes 67.7 ps with the derate, and on the
gearbox pair 13.6 ps becomes 52.3 ps, about 7.5% of the arrival because the
slews take the derate too. With the crossing skew at its 80 ps limit and
``clk_root`` at 350 ps, the gearbox crossing would still keep about
704 - 80 - 42 = 582 ps for a register-to-register path with little logic.
Every crossing class has 275 ps or more on layout H.

Hold after routing
~~~~~~~~~~~~~~~~~~

Releases 1.0 to 2.0 repair hold on placement and global-route estimates
only, and release 2.0 signed off with +3.2 ps of shift hold at FF. The
grade repairs hold once more where the wires are known:

* detailed routing writes ``5_2_1_detail``, and hold is then repaired on the
  extracted routes, first in functional mode (``5_2_2_hold_func``), then in
  shift (``5_2_route``). Each round places only new buffers, reroutes the
  nets that gained or lost a pin, and stops on any router violation;
* the margin is 12 ps. The flow's routed hold differed from sign-off's by
  2.6 ps on release 2.0's layout G and by 11.2 ps on layout F
  (``runs/compact-2.rst``), so 12 ps covers the largest gap seen, rounded
  up;
* the route-timing stage stops on any negative slack, setup or hold, in its
  mode at SS or FF. It is shared, and releases 1.0 to 2.0 pass it with the
  slacks they always had.

Each round also stops when any clock's hold at SS or FF stays below the
margin after repair, and the placement with its buffers is then routed
globally afresh at the derated capacity of the global-route stage, which
must leave no edge over. The rounds added 2,265 and 1,635 buffers on layout
H. The shift round sees functional setup only through the route-timing
stage that follows, since in shift the worst path has over 4 ns; on layout
H it cost 0.1 ps. Sign-off gave +10.8 ps of hold at FF against the flow's
+12.2 ps.

Setup repair on global routes runs only where some setup slack is
negative. The trial met every clock before that repair (+25.2 ps), and the
repair's resizing of 4,863 cells left one gcell edge over bank 2's SRAM one
track over (``runs/1250-1.rst``). Releases 1.0 and 2.0 miss there before
repair, so their flow does not change.

Threshold voltage and area
~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells may make up to 35% of the logic cells. Synthesis and repair
used few: 4.1% on layout H (4.1% in release 2.0), and the logic moved from
RVT to LVT instead. The speed costs area mostly in hold buffers.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - layout H
   * - logic cells
     - 109,283
     - 113,742 (+4,459)
   * - buffers and inverters
     - 33,375, 2,070.4 um2
     - 37,868, 2,366.2 um2
   * - other logic
     - 51,462, 6,402.5 um2
     - 51,428, 6,369.1 um2
   * - flops and latches
     - 24,446, 8,910.2 um2
     - 24,446, 8,910.3 um2
   * - logic cell area
     - 17,383.1 um2
     - 17,645.6 um2 (+1.5%)
   * - cells and macros over the core
     - 69.6%
     - 70.3%

Layout H is 0.3 points over the project's routed ceiling of 70%. Its
global route had no overflow after repair, its detailed route and both
hold rounds ended with no violation, and its final placement, hold buffers
included, routed globally at the derated capacity with no edge over
(``runs/1250-2.rst``). The grade's final check therefore holds 71%
(``flow/1250.tcl``), and its floorplan check keeps release 2.0's placed
ceiling of 68%. The ceilings come from each level's settings, with release
1.0's as the default. The grade leaves 0.7 points under its own ceiling,
more than release 2.0's 0.4, but only because the ceiling was raised.

Floorplan and power
~~~~~~~~~~~~~~~~~~~

The floorplan is release 2.0's: outline, pins, macro places, channels,
pin-edge strips, rows and grid. No path called for a change inside it.

Release 2.0 drew 118.7 mW on the workload and dropped 1.544% on its grid.
Of the power, 28.8 mW are the specification's fixed macro figures, and the
other 89.9 mW (49.0 mW of standard cells and 40.9 mW of the macros' own
Liberty power) follow the clock. Scaled by 1,250/1,125 the grade should
draw about 129 mW, a little more with its extra buffers, and drop about
1.544 x 129 / 118.7 = 1.68%, under the grade's 2.0%. The chip's own drop
down to the M9 straps was set at 0.9% for 118.7 mW per block and grows in
proportion, so it stays within 1.0%, and the two within 3%, up to
131.9 mW per block (``integration.rst``, Release 3.0). Sign-off runs the
workload at the grade's period (``power.workload`` in
``signoff/vicosa_cbr_1250.toml``), and its figures are in
``runs/1250-2.rst``.

Low-power grade (release 3.1)
-----------------------------

Eight ports of release 3.0 at 128.4 mW each take about 1.03 W, and the chip
allows 110 mW per port at 1,250 MHz on the same workload and floorplan.
Release 3.1 is release 3.0 with clock gating: release 1.1's function with
``eco/release_3_1.patch`` on top of ``eco/release_1_1.patch``, release
3.0's die, pins, clocks and SDC files, every limit of release 3.0, power on
the workload of at most 110.0 mW, and the project's routed ceiling of 70%
again. It also carries spare cells for a later fix in the metal layers
alone, the fixes of six faults of the earlier releases
(``eco/release_3_1_fixes.patch``, described in the sections above), for
which the functional SDC bounds ``hresetn`` into its new synchronizer, and
the mends of the invalidate and of the aligner's head choice
(``eco/release_3_1_order.patch``), the store search
(``eco/release_3_1_search.patch``) and the aligner's marks with the
invalidate slots (``eco/release_3_1_mends.patch``), all described under
Invalidate and Deskew aligner. Its settings are ``flow/1250_lp.tcl``, read over release 3.0's, and it builds
in ``build/vicosa_cbr_1250_lp``.

Its floorplan is release 3.0's with two soft strips for the fixed
netlist, each where one track over stopped several of its layouts: 3 um
below bank 1's low and bank 2's high SRAMs, reaching 10 um into both
channels, where the read data of banks 0 and 1 runs east along the row,
and the top 4 um of bank 2's channel, where the address and control wires
cross between its halves (``runs/1250lp-3.rst``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 3.0's sign-off power run, on the workload at 800 ps at TT, lists
each instance (``power/instances.tsv``). Grouped by
``scripts/power_groups.py`` (``make lp_power_groups
POWER_OUT=build/so_1250_power``, on ``signoff run
signoff/vicosa_cbr_1250.toml --only power`` of release 3.0's rebuilt
layout, byte for byte its release run's), it gives:

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - SRAM macros (Liberty)
     - 11
     - 43.84
     - 0.07
     - 1.42
     - 45.32
   * - flops and latches
     - 24,446
     - 34.23
     - 0.77
     - 0.06
     - 35.07
   * - clock tree buffers
     - 611
     - 2.82
     - 9.07
     - 0.00
     - 11.90
   * - other logic
     - 79,446
     - 1.99
     - 4.82
     - 0.08
     - 6.89
   * - hold buffers
     - 9,239
     - 0.33
     - 0.12
     - 0.00
     - 0.44
   * - specification's macro figure
     - 11
     -
     -
     -
     - 28.80

The instances sum to 99.6 mW, and with the fixed 28.8 mW to the 128.4 mW of
sign-off. Each finding of the release's brief holds. The macros' internal
power is the abstracts' 1.345 pJ on each clock edge, charged whatever
``ce_in`` is: 13 clock pins x 2 x 1.345 pJ x 1.25 GHz = 43.7 mW. The flops'
power is almost all clock-pin power, about 1.4 uW a flop, spent every cycle
on flops that mostly hold their value. The clock tree's is mostly the
switching of its nets. The datapath logic takes under 7 mW.

So 110 mW needs 18.4 mW off the instances. Gating the SRAM clocks by their
access can give about half of the macros' 43.7 mW, but all of that rests
on the abstracts' energy, which is an estimate. The register gates must
carry their own share: the flops of the arrays below and the tree leaves
above them. Every figure that rests on the SRAM abstracts is marked as an
estimate below and in the runs.

Power of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout T7 (``runs/1250lp-2.rst``), grouped the same way from its sign-off
power run (``make lp_power_groups``), against release 3.0 (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 3.0
     - release 3.1 (T7)
     - change
     - lever
   * - SRAM macros (Liberty; estimate)
     - 45.32
     - 18.12
     - -27.20
     - SRAM clock gates
   * - flops and latches
     - 35.07
     - 15.15
     - -19.92
     - register gates
   * - clock tree buffers (with the gates' copies and delay cells)
     - 11.90
     - 9.84
     - -2.06
     - register gates
   * - clock gates
     - 0
     - 1.32
     - +1.32
     - register and SRAM gates
   * - hold buffers
     - 0.44
     - 0.63
     - +0.19
     -
   * - other logic
     - 6.89
     - 6.44
     - -0.45
     - hold multiplexers taken out
   * - specification's macro figure
     - 28.80
     - 28.80
     - 0
     -
   * - total (sign-off ``power_mw``)
     - 128.42
     - 80.30
     - -48.12
     -

The register gates save 20.7 mW net of their own 1.3 mW (flops, tree and
gates), the SRAM clock gates 27.2 mW, all of which rests on the abstracts'
1.345 pJ a clock edge and is an estimate. Without the SRAM share the
release would draw 80.30 + 27.20 = 107.5 mW, still within 110.0 mW.

Clock gates
~~~~~~~~~~~

Each gate is the kit's ICG behind ``rtl/cbr_clock_gate.sv``, with its test
enable on ``scan_en``, so that every flop shifts in scan. A gated register
loads unconditionally on its gated clock, so its hold multiplexer goes out
of the D path. The gate's enable is the group's load enable, or that enable
or ``!rst_n`` where the group has a synchronous reset, so that no register
keeps its state through a reset.

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - flops
     - enable
     - reset seen
     - gates in RTL
   * - ``cbr_merge_table``
     - ``expected[p]``
     - 4,096
     - ``write_hot[p]``
     - none
     - 256
   * - ``cbr_block_pool``
     - ``link[b]``
     - 2,048
     - ``link_hit0[b] || link_hit1[b]``
     - none
     - 256
   * - ``cbr_writer`` (each)
     - FIFO entry ``k``: bank, row, data, tag, index
     - 1,248
     - ``push && write_pointer == k``
     - none
     - 8
   * - ``cbr_parser`` (each)
     - queue entry ``i``
     - 1,512
     - ``write_enable[i]``
     - none
     - 8
   * - ``cbr_parser`` (each)
     - ``tail``; ``prior_data``, ``prior_cw_fail``; fragment fields
     - 168
     - ``in_valid``; ``word_valid``; ``accept``
     - none
     - 3
   * - ``cbr_gearbox``
     - ``in_mem[k]``; ``out_mem[k]``
     - 1,632
     - ``in_push && in_tail == k``; ``out_push && out_tail == k``
     - none
     - 6
   * - ``cbr_gearbox``
     - ``word``
     - 512
     - ``!rst_n || (m_valid && advance)``
     - synchronous ``rst_n``
     - 1
   * - ``cbr_buffer``
     - ``bank_data[bank]``
     - 512
     - ``write0_hit || write1_hit``
     - none
     - 4
   * - ``cbr_merge``
     - input stages ``i1_*``, ``i2_*``; entry fields ``[i]``
     - 1,393
     - ``accept``; ``i1_valid``; ``i2_valid && insert_slot[i]``
     - none
     - 18
   * - ``cbr_csr``
     - ``counter[index]``
     - 416
     - ``!rst_n || increment[index] != 0``
     - synchronous ``rst_n``
     - 13
   * - SRAM clocks
     - 8 bank halves (``en``), 2 stores (``wclk`` by ``wr_en``, ``rclk``
       by ``rd_en``), context (``en``)
     - 11 macros
     - the macro's own enable
     - none
     - 13

That is 592 register gates over 16,500 flops, two thirds of them, and 13
SRAM gates. The macro models act on an edge only when their enable is
high, so a clock gated by that enable changes nothing at their outputs.
Left as they were: the merge pick loop (``older``, ``follows``, the entry
selection), the crossing registers of the 128-bit transfers and of the
gearbox (``xfer_*``, the writers' ``cap_*``, the parsers' ``hd_*`` and
``sl_*``), the egress skid (its enable needs ``eg_ready``), the gearbox's
``r_*`` and ``m_*`` stages (enabled almost every cycle), groups of one to
eight flops per enable (``known[]``, ``link_valid``, ``end_flag``,
``abort_flag``, ``bank_row``), and ``set_port``/``set_seq``, whose enable
comes late through ``fresh``.

Enable budget
~~~~~~~~~~~~~

The gate's clock pin sees the edge ahead of its registers by the gate's
own delay, the lead, and the enable must be set up at the gate's latch
before that edge. At 800 ps, with 24 ps of setup uncertainty, 5% late
derate on the data path and the launch clock, and the gate's setup time,
the enable has

    800 - 24 - lead - t_setup(ICG) - 0.05 x (launch latency + path)

against a register's D pin, which has the same less its own setup and
without the lead. With a launch latency near 330 ps, a lead of 35 to 80 ps
(median 51 ps on the trial's tree) and a gate setup of about 20 ps at SS,
an enable has about 630 ps of logic after its launch register's
clock-to-output, some 60 to 100 ps less than a D pin. Every enable above
comes from registers through at most a few gates of decode, or through
logic that already closed at 800 ps with that much to spare. The enables
that came closest, through the parsers' header decision chain and
``entry_count`` at ``clk_d2``, have 1,600 ps. The class tables of global
route and route timing give the clock-gate enables classes of their own
(``clock-gate enables`` for ``clk_root``, ``clk_d2`` and ``clk_d4``). The
trial's worst was +27.0 ps at the context SRAM's gate, and on the routed
layout T7 the enables keep +55.3 ps (``clk_root``, the context SRAM's gate
again) and +169.9 ps (``clk_d2``) at SS, and +54.0 ps of hold at FF
(``runs/1250lp-2.rst``).

Trees through the gates
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder reaches a gate's clock pin early by its guess of the
depth below it. With every gate on its tree, the first trial's ``clk_root``
tree came out 100 ps later than release 3.0's, with 388 ps of slew at one
register; with leaf buffers below the gates its registers came at 0.9 to
1.0 ns. So ``flow/cts.tcl`` builds the trees without the gates: every
gated register stays on the tree net that its gate hangs from, and the
builder places leaves among them as for any register. After the build each
gate takes its registers back and stands beside the leaf that clocked most
of them. A gate with more than 12 registers is copied with the same
enables, one copy for each cluster of up to 12, since one gate that drove
leaf buffers across a whole array clocked them up to 228 ps after its clock
pin, and gates of 16 to 24 registers that stood far apart gave up to
93.1 ps of slew at TT on layout T7 against 53 ps for those of up to 12.
Each gate drives two, three or four by its load, and leaves that clock
only gated registers go. On the routes, the functional hold round steps up
each gate whose clock pins see more than 70 ps at SS, about 52 ps at TT. A gate into an SRAM clock pin stands at the pin,
10 um out from the pin edge: at the edge, and at 5 um, its three inputs
crowded the top of the pin edge one track over at global route.

Hung on the leaves' input nets, the gates' clock pins loaded each branch
above the leaves with about 30 more pins, which the builder had sized
without, and layout A's ungated registers came 60 ps later than release
3.0's. So the gates hang on copies of their branch's driver (BUFx24), one
at the branch's level and one a level higher, each at the centre of the
gates it drives. A gate on its branch's copy clocks its registers about 40
ps after the branch's leaves do (its own delay against a leaf's, and the
copy's wider net), and on the upper copy about 30 ps before them, so
neither level alone puts every group within the skew limit. Each gate may
therefore take one or two delay cells of its own (BUFx2) after either copy.
In up to eight rounds, each gate whose registers come more than 32 ps from
its tree's aim (the middle of its ungated registers' arrivals, 1st to 99th
percentile) moves to the level that brings them nearest it, where that
gains at least 15 ps, and the gates end on the levels of the round that
measured best. All arrivals of a round are read before any gate moves. With
a gain of 10 ps the rounds of the fixed netlist moved 90 to 180 gates each
without settling. SRAM gates take the copies alone, without delay cells. A delay cell
shared by the gates of a branch slowed with each gate that joined it and
the rounds diverged, so each gate has its own. The runs of these choices
are in ``runs/1250lp-2.rst``.

Before the trees are built, the clock root cells (the scan muxes of
``clk_root`` and the divided clocks, the divider and the scan clock's
delay line) move as one group to the ``clk_root`` pin's column, halfway
from the pin to the centre of the register clock pins
(``clock_root_at_pin``, release 3.1 alone). Global placement puts them
between the pins that they meet, ``clk_root`` on the south edge and
``scan_clk`` and ``scan_mode`` on the west. On the first layout with the
aligner's prefetch arrays in packed rows they lay 79 um west of the pin,
the builder began the ``clk_root`` register tree with a trunk buffer, one
level more than before, and the tree's insertion at SS after routing came
to 376.8 ps against the 350 ps limit; moved, the tree has five levels and
layout Z2 reaches 335.7 ps (``runs/1250lp-8.rst``).

``scripts/clock_report.tcl`` walks a tree through a gate from its clock
input to its gated output, counts only register and macro clock pins as
sinks, and gives each gate's lead at SS and FF. Crossings into and out of
gated registers and the stores' ``wclk`` pins are found through the gates
as before. A planted fault, two delay cells behind one merge-table gate
(``make lp_check_faults``, fault ``clock_gate``), must fail the
``clk_root`` skew at both corners.

Scan and reset
~~~~~~~~~~~~~~

The gates pass the clock while ``scan_en`` is high, so shift clocks every
flop. The chains group flops by tree through the gates, so a gate's output
costs no lockup latch, and within a tree the gated flops come first, gate
by gate, ahead of the ungated ones. A gated flop is clocked later than its
tree's ungated flops, and a chain that passed from an ungated flop into a
gated one took a hold buffer at the scan input: about 7,000 of the first
trial's 12,053 functional hold buffers were such scan inputs. Passing from
late to early flops costs nothing, since shift setup has 10 ns.

The timer passes no rising edge through a gate whose test enable is held
at 1, so in the flow's shift mode every gated register would have no clock
(sign-off times them). With gates in the netlist, the flow's constraint
read holds the scan flops' SE pins at 1 in place of ``scan_en``
(``shift_through_gates`` in ``flow/common.tcl``). This is the flow's own
view of shift; sign-off reads the shift SDC as it stands.

The gate's latch is transparent while its clock is low. Under reset the
enables of the gated groups with a synchronous reset are high, and the
other enables come from registers that the reset clears, so every latch
holds a known value after the first low phase of its clock in reset. The
four-state checks of the RTL and the routed netlist (``make lp_xcheck_rtl``,
``lp_xcheck_netlist``) must see every output known.

A gate's enable reaches no flop, so a stuck-at fault on it is seen only
through the registers it gates. Stuck-at-1 on an enable leaves the group
loading every cycle, which shift cannot tell from the good circuit, and
only a capture cycle with the enable low and new data at D shows it.
Stuck-at-0 stops the group in capture but not in shift (``scan_en``
overrides it). The integration notes count them.

Spare cells
~~~~~~~~~~~

The spares are sized from the fix of review finding E1: a ``div_sync``
pulse that moves the phase makes ``capture = !root_phase[0]`` true in two
consecutive ``clk_root`` cycles, and each writer's captures take the same
parser word twice. The fix, in each writer, is a flop that remembers a
capture in the last cycle and blocks the next one:

    taken  <= capture_new && rst_n        (one flop on clk_root)
    capture_new = !root_phase[0] && !taken

With the kit's DFFHQN, whose output is inverted, that is one flop, one
NOR2 for ``capture_new`` (``root_phase[0]`` and the inverted flop output),
one INV on the flop output, and one NAND2 and one INV for the reset term:
a flop and four gates per writer. ``capture_new`` takes over the loads of
the writer's present ``capture`` net, which a metal change reconnects.

Each spare cluster holds two DFFHQNx1, two NAND2x1, two NOR2x1, two INVx1,
one AO21x1, one OR2x2 and a tie-low cell (1.24 um2). One cluster stands at
the centre of each writer's ``cap_*`` registers, within about 20 um of
every capture register, so the fix adds at most about 40 um of wire to a
net that today has over 100 ps to spare. Twelve more stand at the centres
of a 4 x 3 grid over the core, 58.8 um by 48.8 um apart, so any point of
the core has a cluster within about 54 um, a fix of up to two flops and
eight gates. Fourteen clusters are 154 cells and 17.4 um2.

The spares go in at the start of the clock tree stage, after stitching, so
no chain takes a spare flop. Each spare flop's clock is on the ``clk_root``
register net ahead of the build, so the tree clocks it like any register
and every check sees a timed register with a clock. Its D and every spare
gate input are on the cluster's tie-low cell, and the outputs are open: no
path starts at a spare, no endpoint is added that lacks a clock, and no
exception names them. They are kept out of repair (dont_touch). Sign-off
judges them as any cell: equivalence sees registers that drive nothing,
LVS sees their cells and ties, and power counts their clock pins (about
28 x 1.4 uW).
``doc/spares.png`` (``make lp_pictures``) shows where they sit on layout
T7, beside the writers' capture registers and their ECO taps.

Area
~~~~

Layout H is at 70.3% of the core (about 24,199 of 34,422.7 um2), so
release 3.1 must come back at least 103 um2 before it adds gates, latches
and spares. The gates remove the hold multiplexer of every gated flop:
synthesis of the patched RTL gives 18,471 um2 against release 3.0's
20,794 (cells 70,546 against 97,407), 2,323 um2 less with the 605 gates
in. The tree stage copies gates for the larger groups and adds the spares
(17.4 um2), and the balance of the trees adds a delay cell or two to many
gates (1,222 BUFx2 on layout T7, 89.1 um2). The chains' gated-first
order costs no lockup latch (three, as in release 3.0). Layout T7 routed
at 64.7% of the core (``runs/1250lp-2.rst``). The fixes of the datapath
add 3,914 cells to synthesis (74,449). The invalidate and aligner mends
with the store search bring it to 77,086 cells (19,380.6 um2, 356.1 um2
more than with the fixes alone), mostly the late and upper superframe bits
of the 128 store entries with their write and read multiplexers, and
layout X8 routed at 69.4% (``runs/1250lp-5.rst``), under the 70%
ceiling. The aligner's marks and the eight invalidate slots add 214.1 um2
to synthesis (19,594.7 um2, 78,605 cells), with the 256 registers of
superframe bits 8 and 9 gone. On the layout flow of X8 that netlist routed
at 70.1%, with 14,911 hold buffers (``BUFx2`` and ``BUFx4``, 1,173 um2)
in it. The kit's hold cells (``HB1xp67`` to ``HB4xp67``), which
``dont_use`` bars with the smallest drive strengths, give a ``BUFx2``'s
delay or more on 80% of its area, and the functional hold repairs now use
them. Declared as packed rows, the aligner's one-bit prefetch arrays
bring synthesis to 79,234 cells (19,630.6 um2), and layout Z2 has 13,179
hold cells and buffers (904.1 um2) and routes at 69.6%
(``runs/1250lp-8.rst``). The shift repairs keep plain buffers, since
their delay on a path that functional mode shares is not held against
functional setup.

The scan chains of release 3.1 walk the core column by column between the
bank SRAMs' centres rather than in stripes across it (``doc/flow.rst``
describes both). In stripes they crossed each bank SRAM once in each
stripe for each clock tree, and 129 of the 324 nets that spanned bank 2's
high SRAM on the first layout of the mended RTL were scan links; that
layout stopped one track over at the SRAM's pin edge in its routed hold
round.

The shift rounds' buffers on ``div_sync``'s path, which both modes time,
are held against shift setup alone, and on three layouts of the mended RTL
they took the path 9.3 to 43.0 ps below functional setup while shift hold
kept 37.6 ps at FF. The skew repair on the routed database therefore also
resizes, once a path misses functional setup, the cells of the paths under
10 ps, with no buffer added or removed (on layout Z2 none missed, and
``div_sync`` keeps 135.1 ps without a driver). The HB cells are weak
drivers, and no slew repair runs after the hold rounds, so the same stage
then steps up every cell whose output is over its slew limit on the
extracted wires, a hold cell to a ``BUFx2`` and a buffer to the next drive
(none on layout Z2).

Hold
~~~~

The routed hold rounds keep release 3.0's 12 ps margin. The gaps between
the flow's routed hold and sign-off's were 11.2 ps on layout F, 2.6 ps on
layout G and 1.4 ps on layout H, and 12 ps still covers the largest. The
rounds repair to 14 ps and then check 12 ps: repaired to 12 ps, one
``clk_d2`` path of release 3.1's first routed layout came out at 11.95 ps
once the round's 2,248 new buffers were routed.
``hclk``'s scan input now has a delay line, which the tree stage sizes so
that in shift ``hclk``'s registers are clocked with ``clk_root``'s (F2):
BUFx2 cells between ``scan_clk`` and the ``hclk`` mux's scan input until
the ``hclk`` tree's registers come within 10 ps of ``clk_root``'s by the
depths of the two trees at SS (nine cells on the trial).

The port budgets refer each input and output to the register nearest its
clock's mean arrival, which the constraints choose when they are read.
The stages behind the tree read their wires first, the placement estimate
or the extracted routes, so that the register is chosen on the latencies
they then time (``budgets_on_wires``, release 3.1 alone). The hold
repairs then pad an input only for the hold that the wired latencies ask
for; on layout Z2 bits 6 and 7 of both superframe counts keep 627.7 to
666.6 ps of setup against release 3.0's worst ingress input, 609.7 ps
(``runs/1250lp-8.rst``).

Skew repair
~~~~~~~~~~~

After the two hold rounds a last routed stage (``flow/clock_eco.tcl``)
looks at the ``clk_root`` tree as the clock report does. Every register
that hangs straight on a leaf of the ungated tree and arrives more than
75 ps ahead of the tree's latest sink at SS gets a delay cell
(``BUFx2``) in front of its clock pin, 5 ps inside the 80 ps skew limit.
Only the new cells move in legalisation, only their nets are routed again,
and the stage then makes the hold rounds' checks (the 12 ps margin in
``func`` and no gcell edge over in a fresh global route). A register alone
on a leaf is clocked well ahead of the rest, and the tree builder leaves
one now and then: on the layout of the store search it was one loss-search
register, 7.3 ps ahead of the next sink, which took the skew to 81.3 ps
(``runs/1250lp-5.rst``).
