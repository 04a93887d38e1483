Bassanite-CSM specification
===========================

Bassanite-CSM merges the two DSI links of a phone-to-display bridge into one
DisplayPort 128b/132b stream. Link 0 carries the left half of a compressed
picture and link 1 the right half. The block checks each link's packets,
cuts the compressed payload into chunks, stores the chunks of about three
lines per link, and sends them in picture order (link 0's slices, then link
1's, on every line) as a byte stream in 128-bit words. The words are placed
in the stream's time slots of 64-slot MTPs, Reed-Solomon parity is added, and
the result goes to the PCS, which adds the sync headers.

The block is one flat ASAP7 partition, level and top module ``csm``, with 16
SRAM macros. It is signed off at 1.06 GHz (943 ps) and then, by timing ECO on
the routed database, at 1.10 GHz (909 ps). Ports, registers and the
behaviour seen at them are in the Bassanite-CSM interface specification.
This note covers the units, the sizes and margins, the clocking and the
floorplan.

Data path
---------

.. code-block:: text

   dsi0 -> u_rx0 -> u_dsk0 -> u_rob0 --+
                                       +-> u_merge -> u_pack -> u_frame -> u_fec -> u_out -> pcs
   dsi1 -> u_rx1 -> u_dsk1 -> u_rob1 --+
                  u_align (frame pairing, geometry)      u_regif <-> u_regs (clk_reg / clk_core)

Every unit boundary is registered. From the packer to the pins, transfers
use valid and ready, and every ready is registered in a skid buffer so that
no ready crosses more than one unit in a cycle. The DSI links are valid-only
and are never stalled. ``pcs_ready`` is the only backpressure into the block.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``csm_link_rx``
     - ``u_rx0``, ``u_rx1``
     - Input registers, packet parser at any byte offset, header ECC,
       payload CRC-16, chunk marks, VSS search after a lost framing
   * - ``csm_deskew``
     - ``u_dsk0``, ``u_dsk1``
     - 128-entry FIFO (one ``fakeregfile_128x64``) between the byte stream
       and the reorder buffer's 64-bit writes
   * - ``csm_align``
     - ``u_align``
     - Frame pairing of the two links and the geometry snapshot
   * - ``csm_reorder``
     - ``u_rob0``, ``u_rob1``
     - Six ``fakeram_256x64`` banks per link, chunks stored without gaps
       through a write queue of two words, descriptors, 128-bit reads
   * - ``csm_merge``
     - ``u_merge``
     - Descriptor tables in flops, picture-order reads, buffer release,
       frame abort
   * - ``csm_packer``
     - ``u_pack``
     - Byte funnel into contiguous 128-bit words
   * - ``csm_framer``
     - ``u_frame``
     - 64-slot MTPs, stream words in allocated slots, stuffing elsewhere
   * - ``csm_fec``
     - ``u_fec``
     - Four interleaved Reed-Solomon codewords, two ``fakeram_256x128``
       group buffers
   * - ``csm_out``
     - ``u_out``
     - Output skid buffer and pin registers
   * - ``csm_regs``, ``csm_reg_if``
     - ``u_regs``, ``u_regif``
     - Register file in ``clk_core``, register port in ``clk_reg``

Link receiver
-------------

Each link delivers the byte stream of its high-speed bursts, four bytes a
word, the earliest byte in bits 7:0. Packets follow each other without
padding, so a header can start at any byte offset. The receiver keeps the
byte offset of the next header and parses a header from the last three bytes
of the previous word and the current word.

Packets are those of the DSI specification (section "Packet formats"):

- A header is four bytes: data identifier (virtual channel in bits 7:6, data
  type in bits 5:0), two data bytes and the ECC byte. The ECC byte holds six
  parity bits P0 to P5 in bits 5:0, and bits 7:6 are zero.
- A data type whose low nibble is 9 to F starts a long packet. Its data
  bytes are the word count (least significant byte first), and the header is
  followed by that many payload bytes and a two-byte checksum, least
  significant byte first. Every other data type is a short packet.
- Where a header is expected and its first byte is 0x00, the rest of that
  word is padding that the DSI receiver adds at the end of a burst. The next
  header is expected at byte 0 of the next word.

The ECC covers the 24 header bits D23 to D0 (identifier in D7 to D0). Each
parity bit is the XOR of the data bits whose column holds it:

.. list-table:: Header ECC columns (syndrome bits P5 to P0, in hex)
   :header-rows: 1

   * - Bits
     - Columns
   * - D0 to D7
     - 07 0B 0D 0E 13 15 16 19
   * - D8 to D15
     - 1A 1C 23 25 26 29 2A 2C
   * - D16 to D23
     - 31 32 34 38 1F 2F 37 3B

The syndrome is the received parity XOR the parity computed from the
received data. A zero syndrome is a clean header. A syndrome equal to one
data column is corrected by inverting that bit. A syndrome with a single bit
set is an error in the parity byte alone, and the data is used as received.
Both count as corrected (``ECC_FIXED``). Any other syndrome is uncorrectable
(``ECC_FATAL``).

The checksum is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1, preset to
0xFFFF, processed least significant bit first over the payload bytes in
order, with no final inversion. A long packet with zero payload has the
checksum 0xFFFF. A mismatch is counted in ``CRC_ERROR``. The chunks of that
packet are passed on unchanged, because the stream is never stalled for
errors.

Only packets of virtual channel 0 are used. Those of another channel are
parsed for their length and ignored, and their checksum is not checked.
Header errors are counted for every header parsed outside Search, on any
channel. Bits 7:6 of the ECC byte are ignored.

Frames and lines
~~~~~~~~~~~~~~~~

A frame starts with a VSS short packet (data type 0x01). Every HSS short
packet (0x21) after it starts a line, and the first HSS is line 0. Payload
of compressed-stream long packets (0x0B) within a line is cut into chunks of
``chunk_bytes`` bytes, slice 0 first. A packet may carry several chunks, and
a chunk never spans two packets. All other packets are checked and ignored.

A chunk error is raised, and the frame is aborted, when a compressed
packet's word count is not 0 or 1 to 8 times ``chunk_bytes``, when a line
carries more than the frame's slices per link, or when compressed payload
comes before the frame's first HSS. The check of the word count is made at
the header. An excess slice is found at the first word that carries a byte
of it, not at its packet's header. The receiver goes to Idle at once. A line
with fewer chunks is found by the merge. A compressed packet with no payload
is never an error.

Receiver states
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves
   * - Search
     - Looks at each of the four byte offsets of every word for a VSS header
       with a zero syndrome (no correction). Nothing is passed on.
       ``stat_link_sync`` is low. An abort does not end the search.
     - To Frame at such a header, if ``CTRL.enable`` is set; otherwise to
       Idle at that header.
   * - Idle
     - Parses packets and checks them, passes nothing on.
     - To Frame at a VSS while ``CTRL.enable`` is set. To Search on an
       uncorrectable header.
   * - Frame
     - Parses packets and passes chunks on.
     - To Idle on an abort. To Search on an uncorrectable header.

After a reset the receiver is in Search, and it never uses bytes from
before the reset. A VSS in Frame state with ``CTRL.enable`` low ends the
frame and goes to Idle. Where two clean VSS headers fit in one search window,
the lower byte offset is taken. An abort in the cycle of a VSS drops that
frame. An uncorrectable header leaves the packet length unknown, so the
receiver drops input and searches again. The search includes the windows
that start in the last three bytes of the word in which that header ends. A
VSS that the receiver sees in Frame state ends the previous frame and starts
the next. The frame's geometry is taken at its VSS (see Frame pairing).

Deskew FIFO
-----------

The receiver writes one entry for each word that carries payload bytes of a
chunk, and one frame mark for each accepted VSS. An entry is a 32-bit word
and a 32-bit side band (``deskew_entry_t``): the payload bytes of the word,
where a chunk ends in it, and the line and slice of that chunk. Because
chunks are at least 16 bytes, at most one chunk ends in a word.

The FIFO lets the reorder buffer's writer take the bytes at its own pace.
The writer packs the link's bytes into 64-bit words back to back, across
chunk ends, and passes a word on when it is complete or when a chunk ends in
it. One input word can need two writes, when it completes a word and the
chunk ends in the next one. That second word is passed on from the funnel in
the next cycle. The input word after it adds at most four bytes to the three
or fewer left, so it can neither complete a word nor end a chunk, and it is
taken at the same time. Only a frame mark waits, until every earlier word
has been written, so that the frame descriptor follows the chunk's. The FIFO
therefore holds a few entries at the full input rate.
A write into a full FIFO is an overflow: the entry is lost and the frame is
aborted. An abort empties the FIFO. The head entry is read from the register
file again in every cycle in which it is not taken, because the macro's
output is valid only after a read.

Frame pairing
-------------

Each link drains into its own reorder buffer from its own VSS, so a link
that runs ahead is held in its reorder buffer and not in its FIFO.
``u_align`` pairs the VSS of the two links in the order of their arrival,
within a bound on their skew:

- When a VSS arrives while neither link has an unpaired VSS, the frame
  geometry is snapshot: the pending geometry if one was committed, else the
  current one. The pending set is then taken. The link is unpaired until the
  other link's VSS arrives, and both frames use the same snapshot.
- VSS on both links in the same cycle pair with each other and take one
  snapshot.

The merge starts a frame only when both links' frame descriptors are at the
heads of their tables. A link whose partner is late fills its reorder buffer
and descriptor table, and overflows into an abort if the lag is longer than
they can hold.

Skew bound
~~~~~~~~~~

The later VSS of a picture must arrive before the earlier link's third line
start, that is its third HSS after the VSS. In a frame of one or two lines it
must also arrive before the earlier link's last chunk. Each link's next VSS
must come after the other link has passed that point in the current picture.
Line starts are counted in Frame and in Idle, where headers are parsed, but
not in Search. The geometry of the unpaired frame gives its line count.

We take the count from the reorder buffer. A waiting link keeps every chunk
from its VSS on, so at its third line start it already holds two lines. With
lines of 4096 bytes the buffer holds just under three lines, and it would
overflow during the third line unless the merge freed the first in time. Two
lines is thus about the largest skew that the buffers absorb at the longest
lines, and the bound uses it for every geometry. A descriptor table of 16
entries holds under two lines of eight slices and overflows first, which the
abort rules below cover. The bound counts lines and not cycles, so pictures
of short lines with long gaps keep a skew of many cycles. For example, a
300-cycle skew pairs when the earlier link's first two lines take more than
300 cycles.

An unpaired VSS that reaches the bound expires. Its frame has no partner, so
it is aborted as a frame lag (``ABORT_CAUSE`` bit 8). This brings the links
back into step after a VSS that one receiver takes and the other does not,
such as a VSS lost to an uncorrectable header or a VSS refused because
``CTRL.enable`` changed between the two VSS of a picture. Within the bound,
only the pictures that such a disturbance touches are lost.

.. list-table:: A VSS on link l, with k the other link
   :header-rows: 1

   * - Pairing state
     - Result
   * - Nothing unpaired
     - Link l is unpaired, with a new snapshot
   * - Link k unpaired
     - The two VSS pair
   * - Link k unpaired and marked dropped
     - The two VSS pair, and link l's frame is refused as a frame lag
   * - Link l unpaired
     - The older VSS expires, and the new one is unpaired with the current
       geometry
   * - Link l unpaired, with a VSS on link k in the same cycle
     - The older VSS expires, and the two new VSS pair

Abort
~~~~~

An abort keeps the pairing. It drops every frame whose VSS has arrived and
that the merge has not finished. A VSS in the abort cycle itself is paired
as in any other cycle, and its receiver drops that frame. Whatever is still
unpaired after the abort cycle is marked dropped. The other link's VSS of
that picture is then refused as a frame lag, so both halves are lost and
both links resume at their next VSS with the same picture.

The abort comes some cycles after its cause, so the order of a VSS and an
abort that come within a few cycles of each other is free. The VSS is taken
either before the abort, and its frame is then dropped with its partner's, or
after it, and its frame starts normally.

A dropped mark expires at the same bound but raises no frame lag, because its
frame is already gone. A dropped link is in Idle and passes no chunks, so in a
frame of one or two lines the mark expires at the start of the last line
instead of at the last chunk. A frame lag leaves unpaired only the newer VSS
of a link whose older VSS it expired, and any VSS that arrives between its
cause and its abort. The abort marks such a VSS dropped.

Reorder buffer
--------------

Each link's buffer is 1536 words of 64 bits in six banks of 256 words. The
word address is {row, pair, half}: bank 2 x pair + half, address row. Words
follow each other half first, then pair (0 to 2), then row, so two
consecutive words at an even half lie in the two banks of one pair and are
read in one cycle. The buffer is used as a circular queue.

- Writes: a link's chunks are stored without gaps, so a chunk can start at
  any byte of a word, and one word can hold the end of a chunk and the start
  of the next. A word is written for each chunk that ends in it and once
  more when it is complete. Only the complete word moves the write pointer
  and counts as used. A write goes to one bank.
- Write queue: words wait for their bank in a queue of two. A read takes its
  pair even when the head word wants a bank of it, and the word is written
  in a later cycle. A full queue writes, and a read of that pair is refused
  and offered again in the next cycle.
- Descriptors: when a chunk's last word has been written, the writer sends
  its descriptor (``descriptor_t``, with the start word and the byte within
  it) to the merge in the next cycle. A frame mark gives a frame descriptor
  with the frame's geometry.
- Reads: a 128-bit read takes one pair at one row. A chunk's first read
  starts at its start byte, 0 to 15 within the pair.
- Release: once a chunk's last read has returned, the merge frees the words
  before the one that holds the byte after the chunk, because that word can
  hold the start of the next chunk.
- Overflow: a write that would need a word that is not free is an overflow.
  It is not made, and the frame is aborted.

The read data, its pair select, the link select and the wire to the packer
share one cycle and end in the packer's input queue. That path is the first
to be placed (see Floorplan).

Merge
-----

The merge holds a descriptor table per link in flops, ``DESC_ENTRIES``
entries each (48 as built, 16 to 48 accepted), as a queue in arrival order.
A descriptor arriving at a full table is an overflow and aborts the frame.

A frame starts when both tables have a frame descriptor at their heads and
the previous frame has left the packer's input queue (see Frame abort). The
merge takes the geometry from link 0's (both are the same snapshot) and
removes both. Then, for each of the frame's ``last_line + 1`` active lines,
it reads ``last_slice + 1`` chunks of link 0 and then as many of link 1. The
active line is the line of link 0's first chunk. Every chunk must have the
expected slice index and the same line as the first. A slice out of order,
or a frame descriptor where a chunk is expected, is a lost chunk. A line of
link 1 that differs from link 0's is a line mismatch. A chunk descriptor
where a frame descriptor is expected is a lost chunk too. Each aborts the
frame.

Reads are issued one entry per cycle while the packer's input queue has
room (the merge holds ``PACK_QUEUE`` credits) and the reorder buffer accepts
the read. Each read carries the first and last stream byte of the 16 it
returns. The last read of the frame carries ``frame_end``. When the next
chunk of the same link is already staged and starts in the entry of the
current chunk's last read, that read carries the bytes of both, up to byte
15, and the next chunk goes on from the following entry. A merge that has
fallen behind therefore reads a link's chunks of one line as one run of full
entries.

Frame abort
-----------

An abort drops the frame that its cause belongs to. It is raised by any of
the causes in ``ABORT_CAUSE``, and the merge asserts ``abort`` for one cycle.
Both descriptor tables, both reorder buffers' pointers and both deskew FIFOs
are cleared. A receiver in Frame goes to Idle and resumes at its next VSS,
and one that is searching keeps searching. The frame pairing is kept, as described under Frame pairing. In the abort cycle
the merge offers no read, and a descriptor due in that cycle or the next is
dropped. ``FRAME_ABORTS`` counts aborts, and ``ABORT_CAUSE`` records every
cause seen.

The frame being read is the merge's frame from its start until its last
read's data has gone to the packer. A cause belongs to a later frame in
these cases:

- Every cause, once all chunks of the frame being read have been taken.
- A reorder buffer or table overflow of a link, once that link's table has
  received a frame descriptor after the one of the frame being read.
- A deskew overflow or chunk error of a link, once a frame mark after that
  frame has been written into, or lost at, that link's deskew FIFO.
- A frame lag, because the merge only starts frames that are paired.

The merge counts each link's frame marks and frame descriptors against its
frame starts to tell. A lost chunk or a line mismatch belongs to the frame
being read.

A cause of the frame being read gives ``abort`` within two cycles, together
with a flush of the packer (``pack_flush``). The flush empties the packer's
input queue, fill stage and pending padding word, and the merge gets every
credit back. In the flush cycle the packer neither takes an entry nor
returns a credit. Whole words that have left the fill stage are still sent,
as part of the aborted frame's prefix. A cause that comes while the merge
holds no frame also gives ``abort`` within two cycles, but no flush.

A cause of a later frame is held, and the merge starts no frame while it
waits. Later causes join it. The abort comes in the cycle after the last
read of the frame being read has passed its data to the packer, so that
frame is sent whole. It does not flush the packer, which then holds bytes of
complete frames only. Note that the wait lasts as long as ``pcs_ready``
holds back the last read. The links are never stalled, so a frame whose VSS
arrives during the wait is dropped with the held one, and its overflows join
the held abort.

A frame starts only when the previous frame's reads are done and the
packer's input queue and fill stage hold none of its bytes, so a flush never
drops bytes of another frame. The first read of a frame therefore comes 9 to
11 cycles after the last read of the frame before it. The framer sends
stuffing in the stream's slots while the packer is empty.

An overflow stops writes to the overflowing buffer in the cycle it occurs,
so no stored chunk is overwritten before the abort clears it.

Packer
------

The packer appends the stream bytes of each input entry to a 128-bit word at
its fill pointer, the byte count mod 16. A full word goes to the framer. At
``frame_end`` a partly filled word is padded with zero bytes and sent, so
every frame starts at byte 0 of a word. The fill-pointer update is a loop of
one cycle by architecture. It is a 4-bit add of the entry's byte count and is
written for 909 ps.

Framer
------

An MTP is 64 slots, one 128-bit word per slot, counted 0 to 63. A slot whose
bit is set in the active allocation carries the next packer word, or a
stuffing word if the packer has none. Every other slot carries a stuffing
word. A stuffing word is 16 zero bytes. All 64 slots can be allocated,
because 128b/132b has no MTP header. The allocation is loaded from the
pending set at the start of slot 0, if one was committed. The slot counter
advances with every word the FEC accepts.

FEC encoder
-----------

The FEC groups 62 framer words and adds one parity word, which is sent
first, ahead of its group's data words. Lane l (bits 32 l + 31 to 32 l) of
every word of a group belongs to codeword l. Within a lane the symbol in
bits 7:0 comes first. So each codeword has 248 data symbols and four parity
symbols, a Reed-Solomon code shortened to 252 symbols:

- Field GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1.
- Generator g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), where a is 0x02.
- The first data symbol is the coefficient of the highest power. The parity
  is the remainder of the data polynomial times x^4 divided by g(x).
- In the parity word, lane l carries codeword l's remainder, highest power in
  bits 7:0.

A group is written into one ``fakeram_256x128`` buffer while the previous
group is read from the other, so the FEC accepts 62 words in every 63 and
sends 63. The parity registers of the four codewords take four symbols a
cycle. Their update is a one-cycle loop by architecture, a balanced XOR tree
written for 909 ps.

Note that the code's field, generator and symbol order are those stated
here. They have not been compared with the DisplayPort 2.x FEC bit order,
because no copy of that standard is at hand.

Output
------

``u_out`` holds the word on ``pcs_data`` with ``pcs_valid`` until a cycle
with ``pcs_ready`` high, in which the PCS takes it. Once the first group is
out of the FEC, ``pcs_valid`` stays high.

Rates and sizes
---------------

Input is at most one 32-bit word per link and cycle, 64 bits a cycle in all.
The merge issues at most one 128-bit read a cycle, the packer takes one read
entry a cycle, and the framer and the output send one word a cycle.

A read entry holds 16 stream bytes except at the ends of a run, so the read
rate depends on the chunk length. We count reads for a merge that has fallen
behind, which reads each link's chunks of a line as one run. Such a run of b
bytes needs at most (b + 15) / 16 reads, rounded up, and with one compressed
packet a line its line takes (b + 10) / 4 cycles of input (HSS, packet
header and checksum). The worst case is one
16-byte chunk a line, starting off an entry boundary. A link's writes are its
complete words plus one write for each chunk that ends inside a word, which
is worst for eight 16-byte chunks a line off a word boundary. Read one chunk
at a time, as a merge that keeps up does, the eight-slice 16-byte line would
need 0.93 reads a cycle, which is why runs are joined.

.. list-table:: Per-cycle rates at full input on both links
   :header-rows: 1

   * - Resource
     - Needed, worst chunk length
     - Available
   * - Reads, both links (one merge read port)
     - 0.62
     - 1
   * - Packer entries
     - 0.62
     - 1
   * - Writes, each link
     - 0.70
     - 1, since a full write queue always writes
   * - Stream words to the framer (at most 7.98 payload bytes a cycle)
     - 0.50
     - 0.98 with ``pcs_ready`` high, 0.56 at the UHBR20 duty

.. list-table::
   :header-rows: 1

   * - Rate
     - 1.06 GHz
     - 1.10 GHz
   * - Input, both links
     - 67.84 Gbps
     - 70.40 Gbps
   * - Output word rate
     - 135.68 Gbps
     - 140.80 Gbps
   * - PCS at four-lane UHBR20 (80 Gbps x 128/132)
     - 77.58 Gbps
     - 77.58 Gbps
   * - ``pcs_ready`` duty at that rate
     - 0.572 (about 4 in 7)
     - 0.551
   * - Stream after parity (62 in 63), all 64 slots
     - 76.35 Gbps
     - 76.35 Gbps
   * - Left for catch-up at full input
     - 8.5 Gbps
     - 5.9 Gbps

A line of one link carries at most 4096 bytes (``chunk_bytes`` x slices),
and a reorder buffer holds 12,288 bytes. Chunks are stored without gaps, so
a buffer holds just under three such lines. A link that starts one line
late therefore leaves the leading link about two lines of room. The backlog
of one line (4096 bytes a link) drains at the 8.5 Gbps spare rate in about
3.9 us, which is about four line times at the full input rate, so a second
lag must not come within that time at full input and full allocation.

The descriptor table needs one entry per chunk held plus the frame
descriptor: three lines of eight slices need 25, and 32 entries, the planned
size, cover that. At 16 a table holds under two lines of eight slices, and
the lag that the block absorbs is then set by the table, not by the buffer.
Even with no lag, link 1's table holds its own line while link 0's is read,
plus what arrives while its line is read out. At the UHBR20 duty that is
0.44 of a line, so eight slices of 16 bytes need about 13 entries and leave
a 16-entry table almost no room.
The first placement at 32 entries had 29,212 placed cells, well under the
instance estimate of the hand-off sheet, so we build 48 entries, the largest
size accepted. A buffer holds 48 chunks of 256 bytes, so for chunks of about
256 bytes and more the buffer, not the table, sets the lag absorbed.

Clocks and resets
-----------------

- ``clk_core`` drives everything except ``u_regif``. The DSI receivers and
  the PCS run on the same clock, so the data ports are synchronous.
- ``clk_reg`` (50 MHz, asynchronous) drives ``u_regif`` and its
  synchronizers. The crossings are the request and acknowledge levels of a
  four-phase handshake, each through a two-flop ``csm_sync``, the held
  address, write data and read data, which are stable while those levels
  show them, and the reset synchronizers.
- Each reset is asserted asynchronously and released through
  ``csm_reset_sync`` in its own domain. The logic behind it resets
  synchronously, registered once more in every unit. Every clock gate's
  enable includes its unit's reset, so gated flops are clocked while reset is
  asserted. Only control state is reset.
- The core side of the handshake is reset by the register-port reset,
  synchronized into ``clk_core`` (``u_handshake_reset``), and never by the
  core reset. A core reset therefore cannot shorten an acknowledge.

Test
----

Every flop except the reset and handshake synchronizers is a scan flop. The
scan flops of ASAP7 have no asynchronous reset, which is why the logic uses
synchronous resets. Sixteen chains are stitched by location after placement:
chain 0 holds the ``clk_reg`` flops and chains 1 to 15 the ``clk_core``
flops, so no chain crosses a domain and no lockup latch is needed. No chain
ends on a synchronizer. Every register group has an explicit
``csm_clock_gate`` (ICG), whose test enable is ``scan_en``. ``test_mode``
passes the reset pins straight to the logic.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk_core`` period
     - 943 ps (ECO revision 909 ps), synthesis at 909 ps
   * - Uncertainty
     - setup 30 ps, hold 8 ps, at SS and FF
   * - OCV derate
     - 5% early and late on cells and nets, 10% on the typical-only macros
   * - DSI and ``pcs_ready`` input delay
     - 400 ps, also at 909 ps
   * - PCS and status output delay
     - 450 ps, also at 909 ps
   * - Register port
     - 8 ns in and out of 20 ns
   * - Scan shift
     - 10 ns period for both clocks, 2 ns on every port

The port budgets leave 513 ps (input) and 463 ps (output) at 943 ps, and 479
and 429 ps at 909 ps, after uncertainty. So the DSI inputs and the PCS
outputs are registered at the pins with no logic in between. The reorder read
path has 943 - 30 - 240 (macro clock to output with derate) - 25 (setup),
about 650 ps, for the pair and link select and the wire to the packer.

Placement, tree and repair run at 943 ps with a 20 ps setup margin, and
synthesis at 909 ps, so that paths repaired to zero at 943 ps are not the
ECO's work. From the first routed run we count the endpoints under 34 ps of
slack at 943 ps (the ECO's 3.8% step) and the cells on their paths, against
the ECO's budget of 4% of instances. SLVT is used only by repair and held to
25% of instances at base closure, under the 32% limit.

The ECO on the routed database swaps threshold flavours only. The kit's
LVT, RVT and SLVT masters of a cell differ only in their implant layers, so
a swap keeps every pin, wire and via, and the routed database needs no new
routing. A first ECO that inserted buffers and rerouted their nets broke 465
untouched nets in its incremental detailed route (``route_943_c``). Setup
comes from RVT to LVT and LVT to SLVT swaps, hold from the reverse, on cells
off the clock tree; each batch of swaps is kept only if the other corner
keeps its slack. The base's hold cells are held too, because the repair
counts a plain buffer of the same function as one of their flavours. For hold a scan flop may also take RVT, because its clock
pin loads the tree with 0.52 fF against 0.54 fF at LVT. Hold misses that no
swap reaches get hold cells in the post-route repair before the ECO, and a
port register that the routed wires leave more than 38 ps late gets a
larger clock gate there and a faster clock path in the ECO. Only the
touched nets are routed again, and that route must end clean. When the
router stops on a pin without an access point, the stage runs again with
that pin's net unrouted as well.

The SRAMs hang on siblings of their nearest leaf buffers after the tree is
built, and registers that port-register balancing lifts above their leaf
move to siblings of that net's driver, so that no tree net carries both
buffers and sinks far apart (``runs/first_pass_943.rst``).

Floorplan
---------

The outline follows from the first synthesis: core area = (standard-cell area
+ 11,798 um2 of macros) / 0.56, about 3:2 with the long axis east-west. Data
flows west to east.

- West band: ``u_rx0`` and ``u_dsk0`` in the north half, ``u_rx1`` and
  ``u_dsk1`` in the south half, beside their pins. The FIFO macros' pins face
  east.
- Reorder banks in two rows of six: link 0's along the north edge, link 1's
  along the south edge, flush with the core edge. Macros stand in facing
  pairs, one mirrored, so that two pin edges share one channel.
- Middle band between the rows: ``u_merge`` to the west, ``u_pack`` and
  ``u_frame`` in the centre. This region is wire-bound and its routing is
  judged on the congestion map at global route first.
- East band: ``u_fec`` with its two buffers side by side, pins facing the
  logic, then ``u_out`` at the east pins.
- ``u_regs`` and ``u_regif`` at the north-west, below the register-port pins.
- Pins on the west and east edges on M4 and M6, on the north edge on M5 and
  M7, none on the south edge.

The power grid has M1 and M2 followpin rails, sparse M5, M6 and M7 straps
shared with signal routing, and an M8 and M9 mesh that carries power only.
Block supply pins are the M9 straps. Each macro gets an M5 grid over its M4
supply pins. Signals are routed on M1 to M7.

The block keeps the whole 2% static drop of the hand-off sheet, measured
from the bridge's supply bumps: sign-off feeds each rail at bump sites on a
50 um grid (VDD and VSS offset by 25 um), each as points on the M9 straps
under a 16 um pad. This is a single level, so the limit is not shared out
and there is no flat-timing script.
