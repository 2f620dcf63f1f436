Vicosa-CBR interface
====================

This page gives what is seen at the ports and registers of ``vicosa_cbr``,
fully enough to verify the block from. The design behind it is in
``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_root``
     - in
     - 1
     -
     - 1,125 MHz reference clock
   * - ``div_sync``
     - in
     - 1
     - ``clk_root``
     - divider phase pulse, see below
   * - ``rst_n``
     - in
     - 1
     - async
     - datapath reset, active low
   * - ``chC_data`` (C = 0, 1)
     - in
     - 128
     - ``clk_d2``
     - FEC-decoded stream, byte 0 in bits 127:120
   * - ``chC_valid``
     - in
     - 1
     - ``clk_d2``
     - ``chC_data`` holds a word
   * - ``chC_frame_start``
     - in
     - 1
     - ``clk_d2``
     - this word begins a PHY frame (valid with ``chC_valid``)
   * - ``chC_sfc``
     - in
     - 16
     - ``clk_d2``
     - superframe count of the frame, read with ``chC_frame_start``
   * - ``chC_cw_fail``
     - in
     - 1
     - ``clk_d2``
     - the FEC could not correct the codeword that holds this word
   * - ``eg_data``
     - out
     - 512
     - ``clk_d4``
     - egress word, first byte in bits 511:504
   * - ``eg_valid``
     - out
     - 1
     - ``clk_d4``
     - ``eg_data`` and its fields are valid
   * - ``eg_ready``
     - in
     - 1
     - ``clk_d4``
     - the neighbour takes the word
   * - ``eg_start``
     - out
     - 1
     - ``clk_d4``
     - first word of an SDU
   * - ``eg_end``
     - out
     - 1
     - ``clk_d4``
     - last word of an SDU
   * - ``eg_empty``
     - out
     - 6
     - ``clk_d4``
     - unused bytes at the end of the word
   * - ``eg_port_id``
     - out
     - 16
     - ``clk_d4``
     - XGEM Port-ID of every byte of the word
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB and configuration reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs, all from registers
   * - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
     - in
     -
     - ``scan_clk``
     - scan shift, held at 0 in functional mode
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, 0 until the chains are stitched

Clocks and phase
----------------

``clk_d2`` and ``clk_d4`` are made inside the block from ``clk_root``. The
ingress is captured on the rising edge of ``clk_d2`` and the egress is driven
and sampled on the rising edge of ``clk_d4``. The neighbours share these
edges through ``div_sync``: when ``div_sync`` is 1 at a ``clk_root`` edge, both
divided clocks rise at the following ``clk_root`` edge, and from then on at
every second (``clk_d2``) and fourth (``clk_d4``) edge. A testbench drives
``div_sync`` for one ``clk_root`` cycle after power-up and derives its own
``clk_d2`` and ``clk_d4`` edges from the same count.

A later pulse that agrees with the running phase changes nothing. A pulse
that moves the phase restarts the dividers while ``clk_d2`` is high, which
stretches that ``clk_d2`` cycle to three ``clk_root`` cycles, and the writers
then take the ingress word of that cycle twice. Such a pulse must therefore
come while ``ch0_valid`` and ``ch1_valid`` are 0, or the word may be counted
twice in every event counter (``CW_FAILC`` included) and its slot written
twice (finding E1).

Ingress stream
--------------

A word is taken when ``chC_valid`` is 1 at a ``clk_d2`` edge. A PHY frame
begins at byte 0 of a word with ``chC_frame_start``, and XGEM frames follow
back to back from there, crossing word boundaries freely. Each XGEM frame is
an 8-byte header and a payload of ``PLI`` bytes padded with zeros to a
multiple of 4 and to at least 8 bytes. A frame with ``PLI`` 0 is 8 bytes long.
The two channels' superframe counts (``chC_sfc``) must lie within 31 of each
other.

.. list-table:: XGEM header, bit 63 first on the wire
   :header-rows: 1

   * - bits
     - field
   * - 63:50
     - PLI, payload length in bytes
   * - 49:48
     - key index (ignored)
   * - 47:32
     - Port-ID
   * - 31:14
     - options, of which bits 15:0 of the field (header bits 29:14) are the
       sequence number
   * - 13
     - LF, last fragment of an SDU
   * - 12:0
     - HEC: BCH(63,12) check bits on header bits 63:13 (generator
       x^12+x^10+x^8+x^5+x^4+x^3+1), then even parity over all 64 bits

The HEC is a systematic code. Header bits 63:13 are the coefficients of a
data polynomial D(x) of degree 50, bit 63 the highest. Bits 12:1 hold the
remainder of D(x) x^12 divided by the generator, bit 12 its x^11 coefficient.
Bit 0 makes the number of ones in the 64 bits even.

A header is taken when its HEC is clean. A header with a HEC error, or one
that begins in a word with ``chC_cw_fail``, stops the channel until its next
``chC_frame_start`` and counts in ``HEC_FAIL``. A header with PLI 0 is an idle
frame of 8 bytes, whatever its Port-ID. A header with Port-ID 0xFFFF and a
non-zero PLI is skipped with its payload and is never counted in ``FILTERED``.
A Port-ID whose high byte is not ``PORT_BASE`` is skipped with its payload and
counted in ``FILTERED``. A header that the next ``chC_frame_start`` cuts short
is dropped without counting. Any other header starts a fragment of the
Port-ID, which is identified by its low byte.

A channel disabled in ``CTRL`` goes on delineating, but skips every header
with its payload without counting it, so a channel that is enabled again takes
fragments from its next header on. A header that fails its HEC still counts
in ``HEC_FAIL`` on a disabled channel, as a failed word does in ``CW_FAIL``.

A fragment is aborted and counts in ``ABORTED`` when its payload is cut
short: ``chC_frame_start`` arrives before its last byte, ``chC_valid`` is low
for ``PAYLOAD_TIMEOUT`` ``clk_d2`` cycles inside it, or a payload word has
``chC_cw_fail``. A failed word that holds only a fragment's padding does not
abort it. An aborted fragment still commits and counts in ``COMMITTED``. It
counts in ``DROPPED`` only when its Port-ID is dropping, and never in
``LOSS``. After a timeout the channel waits for its next ``chC_frame_start``.
After a ``cw_fail`` abort it goes on with the next header, whose place the PLI
gives. A fragment that finds the buffer, its channel's descriptor store or the
parser's output queue full at its header is dropped whole and counts in
``NO_ROOM``. A fragment that finds no free block in mid-payload is aborted.
``chC_valid`` low is harmless for any time between frames, inside a header or
inside the payload of a skipped frame, and for fewer than ``PAYLOAD_TIMEOUT``
cycles inside a fragment's payload.

Sequence order
--------------

Fragments of one Port-ID leave in sequence-number order, whatever channel they
came on and however the channels are skewed, as long as the disorder fits the
window (``WINDOW`` entries, 16). The aligner holds a channel only at
superframe boundaries, so skew inside a superframe is absorbed only while the
fragments that the leading channel delivers ahead of the lagging one fit the
window. While the other channel is enabled but has neither reached the
superframe nor gone quiet for ``ALIGN_TIMEOUT``, a channel's own disorder is
absorbed only up to 15 - ``LEAD_FREE`` fragments. Fragments of different
Port-IDs keep no order between them.

Each Port-ID has an expected sequence number and a valid bit. After ``rst_n``
and after a ``CMD`` invalidate, the Port-ID is invalid. The first fragment
that reaches the window while it is invalid is in order, whatever its number,
and sets the expected value. It commits and counts in ``COMMITTED`` and in
``DROPPED``. Because a fragment does not show whether it begins an SDU, the
Port-ID goes on dropping its fragments, counted in ``DROPPED``, up to and
including the first one with LF, and its first SDU leaves with the next
fragment. A fragment numbered before the first one that arrives after it is
late. A fragment whose number equals the expected value is in order and
commits. A fragment ahead of it waits. A fragment behind it (the 16-bit
difference, read as signed, is negative) is late, dropped and counted in
``LATE``. A sender must not repeat a sequence number of a Port-ID. A repeat is
late once the first copy has committed.

A fragment is accepted when its descriptor is written into its channel's
descriptor store, in the ``clk_root`` cycle after the parser puts its header
out, so one whose header is still in the parser at an invalidate is accepted
after it. A fragment accepted before a ``CMD`` invalidate of its Port-ID is
late wherever it is at the invalidate (a descriptor store, the insertion
stages or the window). It never commits, never sets or moves the expected
value and never leaves after a fragment accepted later, because the Port-ID's
new numbering says nothing about the old one. For example, with fragments 2
to 4 of Port-ID 0x0034 waiting for fragment 1, a ``CMD`` invalidate turns
them into late drops, and the flow that the sender restarts at 40,449 comes
out from its second SDU on, pauses included.

A fragment that waits is released by loss when nothing can commit and the
window, a descriptor store or the buffer is full, or when the oldest waiting
fragment has waited ``LOSS_TIMEOUT`` cycles in the window while no fragment of
its Port-ID is in order. The Port-ID of the oldest waiting fragment then
skips to the nearest waiting sequence number ahead of its expected value
(the least 16-bit difference that, read as signed, is not negative),
``LOSS`` counts one, and the Port-ID's open SDU is truncated (below). Its
waiting fragments behind the expected value leave as late. If none of its
waiting fragments lies ahead, nothing is skipped and ``LOSS`` does not
count. A fragment with the skipped number that comes later is late.

SDUs and the egress
-------------------

An SDU is a run of fragments of one Port-ID that ends with a fragment with
LF. Its bytes are the fragments' payloads (``PLI`` bytes each, without
padding), in sequence order. Each egress word carries bytes of one Port-ID,
in order, from byte 0 (bits 511:504) on. The number of valid bytes in every
word is ``64 - eg_empty``. ``eg_start`` marks the first word of an SDU and
``eg_end`` the word that holds its last byte. A new SDU always begins a new
word. Words of different Port-IDs interleave freely, but only at fragment
boundaries.

An SDU is truncated when its Port-ID has a loss, one of its fragments is
aborted, or it grows past ``MAX_SDU`` bytes. The SDU then ends at once with an
``eg_end`` word whose last valid byte is a filler byte 0x00, which the
neighbour's frame check rejects, and ``TRUNCATED`` counts one. If the bytes so
far fill their word, the filler goes alone into a new word. An aborted
fragment leaves an unspecified prefix of its bytes in the SDU ahead of the
filler. An aborted fragment that starts an SDU and has put no byte out
leaves nothing at the egress and is not counted in ``TRUNCATED``. After a loss or abort on a
Port-ID, its fragments are dropped and counted in ``DROPPED`` up to and
including the next fragment with LF, whether or not an SDU was open. An
aborted fragment that has LF itself ends its SDU, so no dropping follows it.
An SDU that grows past ``MAX_SDU`` keeps a prefix of at most ``MAX_SDU`` bytes
ahead of the filler, in whole 16-byte slots, so an SDU whose first slot
passes it is one word with ``eg_start`` and ``eg_end`` that holds the filler
alone. The fragments after the one that passes it, up to and
including the fragment with LF, are dropped and counted in ``DROPPED``, but
the fragment that passes it is not counted there.

The egress follows valid/ready. A word is transferred at a ``clk_d4`` edge
where ``eg_valid`` and ``eg_ready`` are both 1. While ``eg_valid`` is 1 and
``eg_ready`` is 0 the word and its fields hold. ``eg_ready`` may be low for any
time. The block then fills and drops new fragments at their headers (counted
in ``NO_ROOM``), and a fragment that is arriving when the last block is taken
is aborted. ``eg_valid`` is 0 from the first ``clk_d4`` edge after ``rst_n``
asserts.

From the same edge ``eg_start``, ``eg_end``, ``eg_empty`` and ``eg_port_id``
read 0 until the first word after the reset. After that, while ``eg_valid``
is 0, they and ``eg_data`` keep the last word's values. ``eg_data`` has no
reset, and after ``rst_n`` it is undefined until the first word, so a
chip-level simulation must qualify it by ``eg_valid``.

Throughput and latency
----------------------

With both channels carrying 16-byte frames (8-byte payloads) of one Port-ID
without LF, striped in sequence order, the merge engine commits one fragment
every ``clk_root`` cycle and drops nothing. A lone in-order fragment reaches
the egress within 40 ``clk_root`` cycles, from the ``clk_d2`` edge that
captures its first word to the ``clk_d4`` edge that presents its first egress
word, with ``eg_ready`` high and no other traffic, whether or not the other
channel is skewed.

At full input rate, a long burst of payloads of 16k+1 to 16k+4 bytes (17 to
20, 33 to 36 and so on) gives more slot words than input words and fills the
parser's queue, so fragments are dropped and counted in ``NO_ROOM``.

Registers
---------

Registers are 32 bits wide, at word addresses. Only word accesses
(``ahb_hsize`` 2) are served. Any other size gets the two-cycle ERROR response
with no wait state, at any address. An unused address reads 0 and ignores
writes, with an OKAY response. Bits outside a register's fields read 0 and
ignore writes. A write to ``ID``, ``STATUS`` or a counter is ignored, with
OKAY and no wait state. A read of ``CMD`` returns 0 with no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43425202
     - block identity and revision, 0x43425201 in release 1.0
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 channel 0 enable, bit 1 channel 1 enable
   * - 0x008
     - ``PORT_BASE``
     - RW
     - 0x0
     - bits 7:0, high byte of the served Port-IDs
   * - 0x00C
     - ``LOSS_TIMEOUT``
     - RW
     - 11,250
     - bits 19:0, ``clk_root`` cycles (10 us)
   * - 0x010
     - ``ALIGN_TIMEOUT``
     - RW
     - 281,250
     - bits 19:0, ``clk_root`` cycles without a frame start (250 us)
   * - 0x014
     - ``LEAD_FREE``
     - RW
     - 8
     - bits 5:0, free window entries above which the leading channel is released
   * - 0x018
     - ``PAYLOAD_TIMEOUT``
     - RW
     - 64
     - bits 11:0, ``clk_d2`` cycles
   * - 0x01C
     - ``MAX_SDU``
     - RW
     - 16,383
     - bits 15:0, bytes
   * - 0x020
     - ``CMD``
     - WO, ``clk_root``
     -
     - write with bit 16 set invalidates every Port-ID, else the Port-ID in bits 7:0
   * - 0x024
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 datapath in reset, bit 1 configuration copy pending
   * - 0x040
     - ``HEC_FAIL0``
     - RO, ``clk_root``
     - 0
     - header failures on channel 0
   * - 0x044
     - ``HEC_FAIL1``
     - RO, ``clk_root``
     - 0
     - header failures on channel 1
   * - 0x048
     - ``FILTERED``
     - RO, ``clk_root``
     - 0
     - headers of other Port-ID bases, both channels
   * - 0x04C
     - ``NO_ROOM``
     - RO, ``clk_root``
     - 0
     - fragments dropped at their header
   * - 0x050
     - ``ABORTED``
     - RO, ``clk_root``
     - 0
     - fragments aborted in their payload
   * - 0x054
     - ``LATE``
     - RO, ``clk_root``
     - 0
     - late fragments
   * - 0x058
     - ``LOSS``
     - RO, ``clk_root``
     - 0
     - loss declarations
   * - 0x05C
     - ``TRUNCATED``
     - RO, ``clk_root``
     - 0
     - SDUs closed with a filler byte
   * - 0x060
     - ``COMMITTED``
     - RO, ``clk_root``
     - 0
     - fragments committed in order
   * - 0x064
     - ``SDU_OUT``
     - RO, ``clk_root``
     - 0
     - egress words with ``eg_end``, truncated ones included
   * - 0x068
     - ``DROPPED``
     - RO, ``clk_root``
     - 0
     - fragments dropped while their Port-ID drops (after its first fragment,
       a loss, an abort or ``MAX_SDU``), up to and including the next LF
   * - 0x06C
     - ``CW_FAIL0``
     - RO, ``clk_root``
     - 0
     - ingress words of channel 0 with ``ch0_cw_fail``, from release 1.1
   * - 0x070
     - ``CW_FAIL1``
     - RO, ``clk_root``
     - 0
     - ingress words of channel 1 with ``ch1_cw_fail``, from release 1.1

Counters are 32 bits, wrap, and are cleared by ``rst_n``. A counter reads the
value at the time the snapshot is taken in ``clk_root``, a few ``hclk`` cycles
after the address phase. Release 1.0 has no ``CW_FAIL0`` and ``CW_FAIL1``. Its
0x06C and 0x070 are unused addresses, so software tells the releases apart by
``ID``.

Codeword failures
~~~~~~~~~~~~~~~~~

``CW_FAILC`` counts the words that channel C takes with ``chC_valid`` and
``chC_cw_fail`` both 1 at a ``clk_d2`` edge. It counts them whether or not the
channel is enabled in ``CTRL``, a frame has started or the word holds a
header. A word with ``chC_cw_fail`` 1 and ``chC_valid`` 0 is not counted.
Each such word adds exactly one, so a run of N failed words adds N.

The event crosses into ``clk_root`` like the other ingress events. The
parser's input register holds the word for one ``clk_d2`` cycle, the channel
writer samples it once, at the ``clk_root`` edge after the ``clk_d2`` edge,
and an event register ahead of the adder follows. A word taken at ``clk_d2``
edge E is in the counter from the third ``clk_root`` edge after E. The
snapshot copies the counter at a ``clk_root`` edge, so a snapshot at the same
edge as an increment returns the count before it, and the increment shows in
the next read. A read never returns a partly updated value, because the whole
counter is copied in one cycle.

``rst_n`` clears the counters within two ``clk_root`` cycles of its assertion,
and they stay 0 while it is asserted. Words taken meanwhile are not counted,
and a read gets the ERROR response, as for every counter. After the release
the ``clk_root`` side leaves reset first, so no word that the parser takes is
lost. The first word that can count is the one taken at the third ``clk_d2``
edge after the release (the fourth where the release falls close to an edge),
whether or not a frame start has come. ``hresetn`` alone does not touch the counters.

Access timing
~~~~~~~~~~~~~

A read or write of a register marked RO or RW without ``clk_root`` completes
with no wait state. A read of a counter, or a write of ``CMD``, holds
``ahb_hreadyout`` low until the ``clk_root`` side has answered (4 ``hclk``
cycles at the nominal clocks for an access alone, and at most 5 for one that
directly follows another), then gives the data with OKAY. This holds for a
``CMD`` invalidate of one Port-ID too, since the stores are searched for its
fragments after the write has been answered. At other clocks, where more
than four such writes can arrive within one search pass of 67 ``clk_root``
cycles, a write can wait for a free slot of the search. While the datapath
is in reset (``STATUS`` bit 0), such an access gets the two-cycle ERROR response
instead, and one that is waiting when ``rst_n`` asserts ends with it too.
Because ``STATUS`` bit 0 follows ``rst_n`` through a synchronizer, such an
access can also get ERROR in the first 3 ``hclk`` cycles after ``rst_n`` is
released. Every other access is served from the first ``hclk`` cycle after
``hresetn`` is released.
A ``STATUS`` read whose address phase ends at the fourth ``hclk`` edge after
``rst_n`` asserts or is released, or later, shows the change in bit 0.

A configuration write takes effect in ``clk_root`` with all fields at once.
``STATUS`` bit 1 reads 1 from the access after a configuration write until the
new values apply in ``clk_root``, at most 8 ``hclk`` cycles at the nominal
clocks. Traffic runs on meanwhile. A parser applies a new ``PORT_BASE`` or
channel enable from its next header on, and a fragment already accepted is
finished under the old values. Every egress word carries the Port-ID of its
bytes' header, whatever ``PORT_BASE`` is written or reset meanwhile. The sequence and SDU state is kept per low
byte of the Port-ID, so a ``PORT_BASE`` change is followed by a ``CMD``
invalidate of every Port-ID. After ``rst_n`` is released the configuration is
kept, since only ``hresetn`` resets it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - both channels start a fragment in one ``clk_d2`` cycle
     - both are taken in the same ``clk_root`` cycle, each with its own free
       block. Their relative order is free, because they are of different
       channels.
   * - a commit and the insertion of a fragment of the same Port-ID in one cycle
     - the inserted fragment is judged against the expected value after the
       commit. The fragment that follows the committed one is in order at once.
   * - two writers and the reader want one bank in one cycle
     - the reader goes first, then the writers alternate. Writes wait in their
       staging FIFO, and nothing is seen at the ports.
   * - a counter read or ``CMD`` write while ``rst_n`` is asserted
     - ERROR response, with no wait for ``clk_root``
   * - ``rst_n`` asserts while a counter read waits
     - the read ends with ERROR within 4 ``hclk`` cycles
   * - a configuration write under traffic
     - the new values apply from the next header of each channel, and in the
       merge engine and reassembly from the cycle of the copy. No fragment is
       split between two configurations in a parser.
   * - a ``CMD`` invalidate of a Port-ID that has fragments in the block
       or an SDU open
     - every fragment of the Port-ID accepted before the invalidate leaves as
       late (``LATE``), in order or waiting, and no fragment commits in the
       cycle of the invalidate. The first fragment accepted after it is taken
       as the first of the Port-ID. An open SDU of the Port-ID ends with an
       ``eg_end`` word whose last valid byte is the filler (``TRUNCATED``
       counts one) before the Port-ID's next SDU begins.
   * - ``rst_n`` and ``hresetn`` together
     - each side resets as when alone. No order between them is needed.
