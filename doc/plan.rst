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
     - Frame pairing of the two links, pair tags and the geometry snapshot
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
  A 0x00 byte anywhere else is data: a payload, checksum or ECC byte of
  0x00 starts no padding, also where it lies in the word of its packet's
  header.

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

A chunk error is raised when a compressed packet's word count is not 0 or 1
to 8 times ``chunk_bytes``, when a line carries more than the frame's slices
per link, or when compressed payload comes before the frame's first HSS. The
check of the word count is made at the header. An excess slice is found at
the first word that carries a byte of it, not at its packet's header. In
that cycle the receiver writes an error mark in place of the word's entry
and goes to Idle, so the link's frame ends there. Note that when the excess
slice starts inside the word in which the last slice ends, that word's
bytes of the last slice are lost with it, and the merge drops the frame.
When it starts at a word boundary, every chunk of that line has arrived, so
in the frame's last line the frame is sent whole (see Frame abort). A line with fewer chunks is found by the merge. A compressed
packet with no payload is never an error.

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
       ``stat_link_sync`` is low.
     - To Frame at such a header, if ``CTRL.enable`` is set; otherwise to
       Idle at that header.
   * - Idle
     - Parses packets and checks them, passes nothing on.
     - To Frame at a VSS while ``CTRL.enable`` is set. To Search on an
       uncorrectable header.
   * - Frame
     - Parses packets and passes chunks on.
     - To Idle on a chunk error, and to Search on an uncorrectable header,
       each after writing an error mark.

After a reset the receiver is in Search, and it never uses bytes from
before the reset. A VSS in Frame state with ``CTRL.enable`` low ends the
frame and goes to Idle. Where two clean VSS headers fit in one search window,
the lower byte offset is taken. An uncorrectable header leaves the packet
length unknown, so the receiver drops input and searches again. The search
includes the windows that start in the last three bytes of the word in which
that header ends. A VSS that the receiver sees in Frame state ends the
previous frame and starts the next. The frame's geometry and pair tag are
taken at its VSS (see Frame pairing).

Deskew FIFO
-----------

The receiver writes one entry for each word that carries payload bytes of a
chunk, one frame mark for each accepted VSS, and one error mark for each
chunk error and each uncorrectable header in Frame. An entry is a 32-bit word and a 32-bit side band
(``deskew_entry_t``): the payload bytes of the word, where a chunk ends in
it, and the line and slice of that chunk. A frame mark carries the frame's
geometry in its word and the pair tag in its side band. An error mark
carries no payload. Because chunks are at least 16 bytes, at most one chunk
ends in a word.

The FIFO lets the reorder buffer's writer take the bytes at its own pace.
The writer packs the link's bytes into 64-bit words back to back, across
chunk ends, and passes a word on when it is complete or when a chunk ends in
it. One input word can need two writes, when it completes a word and the
chunk ends in the next one. That second word is passed on from the funnel in
the next cycle. The input word after it adds at most four bytes to the three
or fewer left, so it can neither complete a word nor end a chunk, and it is
taken at the same time. Only a frame mark or an error mark waits, until
every earlier word has been written and every earlier descriptor sent, so
that its descriptor follows the chunk's. The FIFO therefore holds a few
entries at the full input rate. While the writer's buffer is nearly full,
the writer takes no entry, and the FIFO keeps the link's words until reads
free room (see Reorder buffer). The head entry is read from the register
file again in every cycle in which it is not taken, because the macro's
output is valid only after a read.

A write into a full FIFO is an overflow. The entry is lost, and the FIFO
then drops the link's entries up to the next frame mark that it can write.
That mark is written with its error flag set, which tells the writer and
the merge that the link's previous frame was cut short. Only a reset
empties the FIFO.

Frame pairing
-------------

Each link drains into its own reorder buffer from its own VSS, so a link
that runs ahead is held in its reorder buffer, and in its FIFO only while
the buffer is nearly full.
``u_align`` pairs the VSS of the two links in the order of their arrival,
within a bound on their skew:

- When a VSS arrives while neither link has an unpaired VSS, the frame
  geometry is snapshot: the pending geometry if one was committed, else the
  current one. The pending set is then taken. The link is unpaired until the
  other link's VSS arrives, and both frames use the same snapshot.
- VSS on both links in the same cycle pair with each other and take one
  snapshot.

Each VSS also gets an 8-bit pair tag, which its frame mark and frame
descriptor carry. A VSS that pairs with the other link's unpaired VSS takes
that VSS's tag. Every other VSS takes a new tag, the last one given plus 1
(mod 256), and VSS on both links in the same cycle take the same new tag.
Both frames of a pair therefore have one tag, and a frame that never pairs
has a tag of its own.

A link whose partner is late fills its reorder buffer and descriptor table
while the merge waits for the partner's frame descriptor. If the lag is
longer than they can hold, the link's frame overflows and is dropped when
the merge takes it.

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
lines, and the bound uses it for every geometry.

When link 0 leads, its first line is read while link 1's first line
arrives. When link 1 leads, its line can be read only after link 0's, so it
also holds the line that arrives while link 0's line comes in. At a lead of
two lines of 4096 bytes it would hold three whole lines, 1536 words, when
link 0's first line ends. Two measures keep the bound for link 1 as well:

- The merge has the link whose chunk it waits for send that chunk in
  pieces as it is written, so link 0's line is read while it arrives, and
  link 1's first read follows link 0's last word within a few dozen cycles
  (see Merge).
- Link 1's writer stops taking entries when its buffer is nearly full, so
  its words wait in its deskew FIFO until that first read frees room (see
  Reorder buffer).

``make lead-margin`` merges every picture up to the bound with link 1 ahead
at both duties, and finds the largest lead of link 1 held:

.. list-table:: Leads held with link 1 ahead, in input words (``make lead-margin``)
   :header-rows: 1

   * - Chunks a line
     - Bound
     - Largest lead held, 943 ps and 909 ps
     - ``PEAK_ROB_1`` at that lead, 943 ps and 909 ps
   * - 1 x 4096 bytes
     - 2,054
     - 2,053, 2,053
     - 1,529, 1,529
   * - 1 x 3840 bytes
     - 1,926
     - 1,925, 1,925
     - 1,462, 1,471
   * - 1 x 3584 bytes
     - 1,798
     - 1,797, 1,797
     - 1,375, 1,377
   * - 2 x 2048 bytes
     - 2,057
     - 2,056, 2,056
     - 1,529, 1,529
   * - 4 x 1024 bytes
     - 2,063
     - 2,062, 2,062
     - 1,529, 1,529
   * - 8 x 512 bytes
     - 2,075
     - 2,074, 2,074
     - 1,529, 1,529

The bound is the lead that puts link 0's VSS on link 1's third HSS, so
every lead inside it is held. With link 0 ahead every lead inside the bound
is held as well, with ``PEAK_ROB_0`` at most 1,058. Where ``PEAK_ROB_1``
reaches 1,529 the writer held its FIFO. The measurement stops at the bound
and gives no margin beyond it. The bound counts lines and not cycles, so
pictures of short lines with long gaps keep a skew of many cycles. For
example, a 300-cycle skew pairs when the earlier link's first two lines take
more than 300 cycles.

These leads are held with the 48 descriptor entries that the RTL builds. A
table needs an entry for each chunk that its link holds and one for the
frame descriptor, so a smaller table can fill before the buffer, and its
overflow cuts the frame short as any overflow does. When link 1 leads by L
lines of n chunks, its table holds about n x (L + 1) + 1 entries by the time
link 0's first line has been read. A 16-entry table therefore holds link 1
to about 16/n - 1 lines with chunks of 48 bytes or more, which limits the
lead from six slices a line. Smaller chunks are held to less, from five
slices of 32 bytes and from four slices of 16 bytes sent as one packet a
line. When link 0 leads by nearly two lines, its table holds two whole
lines and the frame descriptor. At eight slices that is 17 entries, so a
16-entry table holds link 0 to a lead a few words short of the bound, and
with 16-byte chunks to less from six slices.

``make shape-margin`` runs the search of ``make lead-margin`` on pictures of
six lines: three to eight slices of 16, 32, 48 and 64 bytes, and six slices
of 680 bytes, seven of 584 and eight of 512, each with one packet a chunk
and with each line in one packet, either link ahead, at both duties. With 48
entries every one of these 216 settings is held up to the bound, with
``PEAK_DESC`` at most 31. With 16 entries the shapes below are limited, and
every other shape measured is held up to the bound. Sizes between 16 and 48
entries have not been measured.

.. list-table:: Largest lead held with 16 entries, in input words, the smaller of 943 ps and 909 ps (``make shape-margin``)
   :header-rows: 1

   * - Chunks a line
     - Bound, a packet a chunk
     - Link 1 ahead
     - Link 0 ahead
     - Bound, a line in one packet
     - Link 1 ahead
     - Link 0 ahead
   * - 4 x 16 bytes
     - 47
     - to the bound
     - to the bound
     - 38
     - 28
     - to the bound
   * - 5 x 16 bytes
     - 58
     - 47
     - to the bound
     - 46
     - 25
     - to the bound
   * - 5 x 32 bytes
     - 98
     - 85
     - to the bound
     - 86
     - 72
     - to the bound
   * - 6 x 16 bytes
     - 69
     - 33
     - 67
     - 54
     - 12
     - 39
   * - 6 x 32 bytes
     - 117
     - 84
     - to the bound
     - 102
     - 61
     - to the bound
   * - 6 x 48 bytes
     - 165
     - 133
     - to the bound
     - 150
     - 112
     - to the bound
   * - 6 x 64 bytes
     - 213
     - 175
     - to the bound
     - 198
     - 163
     - to the bound
   * - 6 x 680 bytes
     - 2,061
     - 1,715
     - to the bound
     - 2,046
     - 1,703
     - to the bound
   * - 7 x 16 bytes
     - 80
     - 30
     - 70
     - 62
     - 9
     - 39
   * - 7 x 32 bytes
     - 136
     - 84
     - to the bound
     - 118
     - 61
     - to the bound
   * - 7 x 48 bytes
     - 192
     - 121
     - to the bound
     - 174
     - 107
     - to the bound
   * - 7 x 64 bytes
     - 248
     - 157
     - to the bound
     - 230
     - 147
     - to the bound
   * - 7 x 584 bytes
     - 2,068
     - 1,327
     - to the bound
     - 2,050
     - 1,316
     - to the bound
   * - 8 x 16 bytes
     - 91
     - 26
     - 71
     - 70
     - 8
     - 42
   * - 8 x 32 bytes
     - 155
     - 71
     - 148
     - 134
     - 50
     - 116
   * - 8 x 48 bytes
     - 219
     - 107
     - 215
     - 198
     - 95
     - 193
   * - 8 x 64 bytes
     - 283
     - 139
     - 279
     - 262
     - 128
     - 258
   * - 8 x 512 bytes
     - 2,075
     - 1,035
     - 2,071
     - 2,054
     - 1,024
     - 2,050

The search runs at one phase of the ready pattern, so a lead in the table
can fail at another phase. At eight 16-byte slices in one packet a line,
``make desc-margin`` runs 14 phases and finds less (see Rates and sizes),
and its figure is the one to design to.

An unpaired VSS that reaches the bound expires and is reported as a frame
lag (``ABORT_CAUSE`` bit 8). Its frame keeps a tag of its own, and the merge
drops it alone when it reaches the head of its table (see Pair tags). This
brings the links back into step after a VSS that one receiver takes and the
other does not, such as a VSS lost to an uncorrectable header or a VSS that
one receiver does not take because ``CTRL.enable`` changed between the two
VSS of a picture. Within the bound, only the pictures that such a
disturbance touches are lost. After a chunk error a link passes no last
chunk, so in a frame of one or two lines its unpaired VSS expires at the
third line start or is replaced by the link's next VSS.

.. list-table:: A VSS on link l, with k the other link
   :header-rows: 1

   * - Pairing state
     - Result
   * - Nothing unpaired
     - Link l is unpaired, with a new snapshot and a new tag
   * - Link k unpaired
     - The two VSS pair, and link l takes link k's tag
   * - Link l unpaired
     - The older VSS expires as a frame lag, and the new one is unpaired
       with the older one's snapshot and a new tag
   * - Link l unpaired, with a VSS on link k in the same cycle
     - The older VSS expires as a frame lag, and the two new VSS pair with a
       new tag

Pair tags
~~~~~~~~~

The merge compares the tags when no frame is being taken and both table
heads are frame descriptors. Equal tags start the frame (see Merge). With
unequal tags the older frame is dropped alone. Its frame descriptor is
removed, and its link drops descriptors up to its next frame descriptor. A
new tag is the last one plus 1, so link 0's frame is taken as the older
when link 1's tag leads it by 1 to 127 (mod 256), and link 1's frame
otherwise. The drop counts as an abort and reports a frame lag once more.
The other head stays and is compared with the dropped link's next frame
descriptor, so unpaired frames that wait in one table are dropped one at a
time, oldest first.

A head frame is also dropped alone, without a frame descriptor at the other
head, once its pairing is decided and the other link has no frame left to
give. The merge counts each link's frame marks on their way to its table:
one more at the receiver's VSS, one less when the table is offered the
frame descriptor or the deskew FIFO loses the mark. When no frame is being
taken, a head frame whose VSS no longer waits for a partner in ``u_align``
is dropped if the other table is empty and the other link has no mark on
the way. Only a VSS that the receiver takes counts, and the count and the
pairing state change at the same clock edge after it, so a head is never
judged alone between the two. Like a drop for unequal tags, this counts as
an abort and reports a frame lag. A link that passes no VSS for many pictures (one that stays in
Search, for example) therefore leaves no unpaired frames waiting in the
other link's table, and the links pair again at the silent link's next VSS.
A frame still being taken, or a frame descriptor at a head outside a
frame, whose tag is 128 or more behind the latest tag that ``u_align`` gave
is dropped as a frame lag. This happens only after a stall of the PCS, or a
silence of one link in the middle of a frame, of more than a hundred
pictures. It keeps every tag in the tables within 127 of the others, so the
order of two heads is never taken the wrong way round.

Reorder buffer
--------------

Each link's buffer is 1536 words of 64 bits in six banks of 256 words. The
word address is {row, pair, half}: bank 2 x pair + half, address row. Words
follow each other half first, then pair (0 to 2), then row, so two
consecutive words at an even half lie in the two banks of one pair and are
read in one cycle. The buffer is used as a circular queue. One word always
stays free, so at most 1535 words are in use and the write pointer meets
the free pointer only in an empty buffer. A release up to a write pointer
(see the error descriptor below) is therefore never taken for none.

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
  its descriptor (``descriptor_t``) to the merge in the next cycle. A frame
  mark gives a frame descriptor, and a cut in the writer an error
  descriptor (see the table below).
- Pieces: while ``piece_request`` from the merge is high, the writer sends
  the chunk being written as a piece once 34 of its words are complete, in
  a cycle without a write. A piece ends two complete words before the write
  pointer, so the rest of the chunk stays 16 bytes or longer, and the chunk
  goes on from there. Its last descriptor is an ordinary chunk descriptor.
- Reads: a 128-bit read takes one pair at one row. A chunk's first read
  starts at its start byte, 0 to 15 within the pair.
- Release: each read of a chunk, and each step of a dropped chunk, frees
  the words before the entry after it, so a chunk's words come free as it
  is read. The last read or step frees the words before the one that holds
  the byte after the chunk, because that word can hold the start of the
  next chunk.
- Hold: when 1528 words or more are in use, the writer takes no entry from
  the deskew FIFO in the next cycle, and the link's words wait there. The
  seven spare words cover the words in the queue and the funnel and the
  cycle that the hold takes to act, so a held buffer never fills. A frame
  that the writer drops is never held, so the frame mark that ends the drop
  is always taken.
- Overflow: when the FIFO holds 112 entries or more while the writer holds,
  the link's frame is cut short. The 16 places left in the FIFO cover the
  mark waits that follow. A write that would need a word that is not free
  is an overflow too. It is not made, so no stored chunk is overwritten.

.. list-table:: Descriptors
   :header-rows: 1

   * - Kind
     - ``frame``
     - ``start``, ``start_byte``
     - ``length``
     - ``line``, ``slice``
   * - Chunk
     - 0
     - First word of the chunk and its first byte in that word
     - Bytes, 16 to 4096
     - Line and slice of the chunk
   * - Piece
     - 0
     - First word of the piece and its first byte in that word
     - Bytes, 249 to 4080
     - Line and slice of the chunk
   * - Frame
     - 1
     - Pair tag in ``start.row``, else 0
     - Bit 0 is 1 if the mark carries the error flag. Bit 12 is the
       release flag and bits 11:1 the frame's first word
     - ``last_line`` and ``last_slice`` of the frame
   * - Error
     - 0
     - Write pointer when the descriptor is sent, ``start_byte`` 0
     - 0
     - 0

``more`` is 1 in a piece and 0 in every other descriptor.

A cut ends the link's frame after its last complete chunk, and pieces of
the cut chunk that were sent are dropped with the frame. After a reorder
buffer overflow the queued words are dropped, an error descriptor follows
the frame's last chunk descriptor, and the link's payload is dropped up to
its next frame mark. An error mark from the receiver gives an error
descriptor, unless the frame is cut already, and the same drop. A cut in
the deskew FIFO reaches the writer only as the error flag of the next frame
mark, and the frame descriptor's length of 1 tells the merge.

At the next frame mark after a cut, and at a frame mark with the error
flag, the funnel restarts at a word of its own, so the new frame's first
chunk shares no word with bytes of the cut frame. The word at the write
pointer is skipped when a chunk ended inside it. The words of the cut chunk
and the skipped word are freed when the merge removes the error
descriptor, which frees every word before the write pointer that it
carries, or with the link's next release, whichever comes first. If no
word is free for the restart, the new frame is cut at once. Its frame
descriptor is then followed by an error descriptor, and the drop goes on to
the link's next frame mark.

A descriptor that finds its table full is lost, and the writer cuts the
frame without an error descriptor, since the table skips the link's
descriptors up to the next frame descriptor that fits. The next frame
descriptor that the writer sends after a loss carries the release flag and
the frame's first word (the write pointer when the frame is cut at once),
and later frame descriptors carry them until the table has taken one. The
words before that word belong to earlier frames, among them the lost
chunks and the rest of the cut frame, so the merge frees them when it
removes the flagged descriptor (see Frame abort). A buffer therefore never
stays full with no descriptor left to free it. The lost words still hold
room until the merge starts or drops the flagged frame, while that frame's
mark looks for a restart word and its first words are written.

The read data, its pair select, the link select and the wire to the packer
share one cycle and end in the packer's input queue. That path is the first
to be placed (see Floorplan).

Merge
-----

The merge holds a descriptor table per link in flops, ``DESC_ENTRIES``
entries each (48 as built, 16 to 48 accepted), as a queue in arrival order.
A descriptor arriving at a full table is lost, which is an overflow. The
table then drops the link's chunk and error descriptors up to the next frame
descriptor that fits, so the frame is cut short there. The merge also tells
the link's writer, which cuts the frame as on an overflow of its own buffer,
so none of the frame's later words hold room that no descriptor will free.
A frame mark that the writer takes in the cycle of the loss or in the cycle
after starts the next frame, which the cut leaves alone.

A frame starts in any cycle in which no frame is being taken and both heads
are frame descriptors with equal tags (see Pair tags). It waits for no
read, staged chunk or packer entry, so the read port goes on with the
staged chunks of the frame before and does not idle between frames. The
merge takes the geometry from link 0's descriptor (both are the same
snapshot) and removes both. Then, for each of the frame's ``last_line + 1``
active lines, it takes ``last_slice + 1`` chunks of link 0 and then as many
of link 1 into a staging queue of two chunks. The active line is the line
of link 0's first chunk. Every chunk must have the expected slice index and
the same line as the first. The frame is being taken until its last chunk
is staged or it is dropped (see Frame abort).

While the frame waits for a chunk of a link whose table is empty, the merge
raises that link's ``piece_request``. A piece is checked, staged and read
like a chunk, but it leaves the expected link and slice where they are, so
the next descriptor of that link is another piece or the chunk's last
part. The reads of a long chunk thus start while it arrives, and the other
link's first read follows its last word closely (see Skew bound). The
request comes only while the table is empty, so pieces take at most one
entry of a table at a time.

Reads are issued one entry per cycle while the packer's input queue has
room (the merge holds ``PACK_QUEUE`` credits) and the reorder buffer accepts
the read. Each read carries the first and last stream byte of the 16 it
returns. The last read of the frame carries ``frame_end``. When the next
chunk of the same link is already staged and starts in the entry of the
current chunk's last read, that read carries the bytes of both, up to byte
15, and the next chunk goes on from the following entry. A dropped chunk
(see Frame abort) never shares a read with a kept one. A merge that has
fallen behind therefore reads a link's chunks of one line as one run of full
entries.

Frame abort
-----------

An abort drops exactly one frame: the frame that its cause cut short, a
frame without a partner, or a frame 128 tags old (see Pair tags). The merge asserts ``abort``
for one cycle for each dropped frame, and ``FRAME_ABORTS`` counts them. An
``ABORT_CAUSE`` bit is set when its cause is seen, also when no frame is
dropped for it. The tables, reorder buffers and deskew FIFOs keep their
contents, so the frames before and after the dropped one are merged whole
unless a cause of their own drops them.

Each cut leaves a mark in its link's descriptors, after the frame's last
complete chunk:

- A chunk error, an uncorrectable header in Frame or a reorder buffer
  overflow gives an error descriptor.
- A deskew FIFO overflow gives the link's next frame descriptor a length of
  1. If the lost entries include a frame mark, that frame is missing on
  this link, and its partner is dropped as unpaired.
- A descriptor table overflow drops the frame's later descriptors and
  cuts the frame in the writer. The merge finds the cut when the expected
  link's table is empty and still drops descriptors, or when the next frame
  descriptor comes where a chunk is expected. If the lost descriptor is a
  frame descriptor, its partner is dropped as unpaired.

While a frame is taken, only the head of the link whose chunk is expected
is judged, and each of these drops the frame:

- An error descriptor, a frame descriptor of length 1, or an empty table
  that drops descriptors after an overflow is a cut. No further cause is
  reported for it, except a lost chunk for the error descriptor that
  follows an uncorrectable header.
- A frame descriptor of length 0, or a chunk with the wrong slice, is a lost
  chunk (bit 7). So is a link 0 chunk other than slice 0 whose line differs
  from that of slice 0.
- A link 1 chunk with the expected slice and a line that differs from link
  0's is a line mismatch (bit 6).

A cut on the other link is found when that link is next expected. When the
frame being taken is dropped:

- Both links drop their descriptors up to their next frame descriptor.
- Chunks of the frame that are staged or being read are marked dropped.
  They step through their entries without reads, one a cycle, and free
  their words as read chunks do.
- Chunks of earlier frames that are still staged are read normally.
- Bytes of the frame that have reached the packer are not recalled. The
  whole words among them are sent, so the PCS can receive a prefix of whole
  words of the dropped frame. If any read of the frame was accepted, the
  merge then sends one packer entry marked drop (``drop`` and ``frame_end``
  set), which ends the frame in the packer and removes its partial word. No
  read is offered until that entry has gone.

Outside a frame, every head that is not a frame descriptor is dropped. An
error descriptor is removed once no chunk is staged or being read, and its
link's words before the write pointer that it carries are freed then. When
the merge removes a frame descriptor with the release flag, at a frame
start or as an unpaired frame, the link stages no chunk and no error
descriptor is removed until no chunk is staged or being read. The link's
words before the frame's first word are then freed, so its releases stay in
order. A
chunk descriptor is staged as a dropped chunk so that its words are freed in
order. Such a chunk is reported as a
lost chunk unless it belongs to a dropped frame, and no abort is counted for
it. A cause whose mark comes after the last chunk of its link's frame, such
as an extra packet after the last line, therefore drops nothing.

Packer
------

The packer appends the stream bytes of each input entry to a 128-bit word at
its fill pointer, the byte count mod 16. A full word goes to the framer. At
``frame_end`` a partly filled word is padded with zero bytes and sent, so
every frame starts at byte 0 of a word. An entry marked drop carries no
bytes. It ends the frame, and the partly filled word is removed instead of
sent. The fill-pointer update is a loop of one cycle by architecture. It is
a 4-bit add of the entry's byte count and is written for 909 ps.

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
header and checksum). The worst case is one 16-byte chunk a line, starting
off an entry boundary. A link's writes are its complete words plus one
write for each chunk that ends inside a word, which is worst for eight
16-byte chunks a line off a word boundary. Read one chunk at a time, as a
merge that keeps up does, the eight-slice 16-byte line would need 0.93 reads
a cycle, which is why runs are joined.

The table heads give one cycle to each frame start and one to each chunk
taken into the staging queue. A frame start takes no chunk, but the read
port goes on with the staged chunks meanwhile, so frame starts cost
table-head cycles and no reads. The worst case is a picture of one line of
eight 16-byte slices, which is 35.5 input words a link and needs 17
table-head cycles. The smallest picture, one 16-byte chunk a link in one
line, is 7.5 input words a link (VSS, HSS, packet header, chunk and
checksum). It needs 3 table-head cycles and 2 reads, or 4 reads when the
chunks start off an entry boundary. With four 16-byte slices in the line a
picture is 19.5 input words a link and needs 9 table-head cycles and at most
10 reads.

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
   * - Table-head cycles (frame starts and chunk takes)
     - 0.48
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
and a reorder buffer holds 12,280 bytes. Chunks are stored without gaps, so
a buffer holds just under three such lines. A link that starts one line
late therefore leaves the leading link about two lines of room. A link that
is late stays late for the rest of its frame at full input, because the
merge cannot send a line before it has arrived, so a second lag adds to the
first. The 8.5 Gbps spare rate clears only a backlog on the output side,
such as the one that a stall of ``pcs_ready`` leaves: one line (4096 bytes
a link) drains in about 3.9 us, which is about four line times at the full
input rate.

The descriptor table needs one entry per chunk held plus the frame
descriptor: three lines of eight slices need 25, and 32 entries, the planned
size, cover that. At 16 entries the table, not the buffer, sets the lag
that the block absorbs from four slices a line of 16-byte chunks, five of
32 bytes and six of 48 bytes or more (see Skew bound).

Even with no lag, link 1's table holds its own line while link 0's line is
read, plus what arrives while its own line is read out. With eight slices of
16 bytes, one packet a line and the links in step at the UHBR20 duty, link
1's table peaks at 15 entries at 943 ps and at 16 at 909 ps (``make
desc-margin``, each run over 14 phases of the ready pattern). A 16-entry
table then absorbs a lead of link 1 of at most 5 input words at 943 ps,
about one chunk, and none at 909 ps, where a lead of one word overflows it.
A user who builds 16 entries must therefore keep the lead within the
figures of Skew bound, and at this shape within these few words.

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
flows west to east. The outline is now held at the die limit, so the start
utilization follows the synthesized area (0.570 with the RTL of release
1.4), and ``make check-floorplan`` accepts 0.01 below the target to 0.02
above it.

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
