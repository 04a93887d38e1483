Bassanite-CSM interface specification
=====================================

This is what is seen at the ports and registers of ``csm``. Packet formats,
the chunking rules and the FEC code are given in the Bassanite-CSM
specification and are not repeated here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (1.10 GHz in the ECO revision)
   * - ``clk_reg``
     - in
     - 1
     -
     - Register-port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``dsi0_data``, ``dsi1_data``
     - in
     - 32
     - ``clk_core``
     - Byte stream of link 0 (left half) and link 1 (right half), earliest
       byte in bits 7:0
   * - ``dsi0_valid``, ``dsi1_valid``
     - in
     - 1
     - ``clk_core``
     - The word is valid. There is no ready: the block never stalls a link.
   * - ``pcs_data``
     - out
     - 128
     - ``clk_core``
     - Output word. Stream byte b of the word (b = 0 first) is in bits
       8 b + 7 to 8 b, so lane l (bits 32 l + 31 to 32 l) carries bytes 4 l
       to 4 l + 3.
   * - ``pcs_valid``
     - out
     - 1
     - ``clk_core``
     - ``pcs_data`` holds a word
   * - ``pcs_ready``
     - in
     - 1
     - ``clk_core``
     - The PCS takes the word in a cycle with ``pcs_valid`` and ``pcs_ready``
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Request level and its direction (1 is a write)
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``stat_frame_active``
     - out
     - 1
     - ``clk_core``
     - The merge is taking or reading a frame, or stepping through dropped
       chunks
   * - ``stat_link_sync``
     - out
     - 2
     - ``clk_core``
     - Bit i: link i has packet framing (its receiver is not searching)
   * - ``stat_abort``
     - out
     - 1
     - ``clk_core``
     - High for one cycle for each dropped frame
   * - ``stat_error``
     - out
     - 1
     - ``clk_core``
     - ``ECC_FIXED``, ``ECC_FATAL``, ``CRC_ERROR`` or ``FRAME_ABORTS`` is not
       zero, or an ``ABORT_CAUSE`` bit is set. ``FRAMES_SENT`` and the
       ``PEAK_*`` registers have no effect on it.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use. 1 passes the reset pins straight to the logic.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift. 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - Scan chains. Chain 0 is clocked by ``clk_reg``, chains 1 to 15 by
       ``clk_core``.

All status outputs come straight from flops.

DSI links
---------

A link's byte stream is taken in every cycle with ``dsiN_valid`` high. Gaps
with ``dsiN_valid`` low may fall anywhere, also inside a packet, and are
ignored. The packets of a burst follow each other with no padding. After the
last packet of a burst the DSI receiver fills the word with 0x00 bytes.
Only a 0x00 byte where a header would start begins that fill. A payload,
checksum or ECC byte of 0x00 is data.

The link is never stalled. A frame is received when its VSS arrives while
``CTRL.enable`` is 1. Between frames, and after a chunk error until the
next VSS, no chunk is taken, but headers and checksums are checked and their
errors counted as within a frame. Words are dropped and nothing is counted
while the receiver searches for a VSS and while the core is in reset.

The two VSS of one picture must come close together. The later one must
arrive before the earlier link's third HSS after its VSS, and in a picture
of one or two lines also before the earlier link's last chunk. With the 48
descriptor entries of the RTL, the bound is the same whichever link leads,
at every line length and at either clock (see Skew bound in the
Bassanite-CSM specification). A build with 16 entries holds only the leads
that the Skew bound section gives for it, which are shorter from four
slices a line. Sizes between 16 and 48 entries have not been measured.
The frame of a VSS that finds no partner within this bound is dropped as a
frame lag, and the links come back into step at their next VSS (see Frame
pairing in the Bassanite-CSM specification), also after an outage of one
link of many pictures.

PCS output
----------

``pcs_valid`` is low while the core reset acts (see Resets) and until the
first parity group is complete, about 64 cycles after the reset ends. From
then on it stays high, and the word on ``pcs_data`` is held until the PCS
takes it. Every word is a stream word, a stuffing word (all zero) or a
parity word, in the order given by the MTP slots and the FEC groups of the
specification.

Register port
-------------

A transfer is a four-phase handshake on levels:

1. The master sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` rises.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``.
   After a read ``reg_rdata`` takes the value in the ``clk_reg`` cycle in
   which ``reg_ack`` rises, and at no other time.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may be raised once
   ``reg_ack`` is low.

Access times are counted in rising ``clk_reg`` edges from the last edge
before ``reg_req`` rises. ``reg_ack`` rises at the fifth edge, so a master
that samples on rising edges first sees it high at the sixth. If the master
then lowers ``reg_req``, it sees ``reg_ack`` low five edges later (it falls
at the fourth). An access therefore takes eleven edges in all.

The access itself is made in ``clk_core`` at some point between the rise of
``reg_req`` and the rise of ``reg_ack``, so a commit can take effect, and a
counter can be cleared, before ``reg_ack`` is seen. Only one access is in
flight, so requests never meet inside the block. A register written and
read by the master is also updated by the core in some cases, and those
cases are given below.

Registers
---------

Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - 0x43534D01
     - Block identifier and version
   * - 0x0004
     - ``CTRL``
     - read, write
     - 0
     - Bit 0 ``enable``: receivers start frames at VSS
   * - 0x0008
     - ``STATUS``
     - read
     - 0
     - Bit 0 frame active (as ``stat_frame_active``), bits 2:1 link sync,
       bit 3 geometry pending, bit 4 allocation pending
   * - 0x0010
     - ``GEOM_CHUNK``
     - read, write
     - 512
     - Bits 12:0 ``chunk_bytes`` (16 to 4096), staged
   * - 0x0014
     - ``GEOM_FRAME``
     - read, write
     - 0x001F0001
     - Bits 2:0 ``last_slice`` (slices per link minus one), bits 27:16
       ``last_line`` (active lines per frame minus one), staged. A line of
       one link, ``chunk_bytes`` x (``last_slice`` + 1) bytes, must not
       exceed 4096, the line that the reorder buffers are sized for. The
       registers accept larger values, and the behaviour with them is not
       defined.
   * - 0x0018
     - ``GEOM_COMMIT``
     - write
     -
     - Any write copies the staged geometry into the pending set
   * - 0x0020
     - ``SLOT_LOW``
     - read, write
     - 0xFFFFFFFF
     - Allocation of slots 31 to 0 (bit i is slot i), staged
   * - 0x0024
     - ``SLOT_HIGH``
     - read, write
     - 0xFFFFFFFF
     - Allocation of slots 63 to 32, staged
   * - 0x0028
     - ``SLOT_COMMIT``
     - write
     -
     - Any write copies the staged allocation into the pending set
   * - 0x0030
     - ``ABORT_CAUSE``
     - read, write 1 to clear
     - 0
     - Bit per cause, set when the cause is seen (table below)
   * - 0x0040, 0x0044
     - ``ECC_FIXED_0``, ``_1``
     - read, write clears
     - 0
     - Corrected headers of link 0 and link 1, 16 bits, saturating
   * - 0x0048, 0x004C
     - ``ECC_FATAL_0``, ``_1``
     - read, write clears
     - 0
     - Uncorrectable headers, 16 bits, saturating
   * - 0x0050, 0x0054
     - ``CRC_ERROR_0``, ``_1``
     - read, write clears
     - 0
     - Long packets with a checksum mismatch, 16 bits, saturating
   * - 0x0058
     - ``FRAME_ABORTS``
     - read, write clears
     - 0
     - Dropped frames, 16 bits, saturating
   * - 0x005C
     - ``FRAMES_SENT``
     - read, write clears
     - 0
     - Frames whose last chunk has gone to the packer, 16 bits, saturating
   * - 0x0060, 0x0064
     - ``PEAK_ROB_0``, ``_1``
     - read, write clears
     - 0
     - Highest number of reorder-buffer words in use (0 to 1535)
   * - 0x0068, 0x006C
     - ``PEAK_DESC_0``, ``_1``
     - read, write clears
     - 0
     - Highest number of descriptor-table entries in use

.. list-table:: ``ABORT_CAUSE`` bits
   :header-rows: 1

   * - Bit
     - Cause
   * - 0, 1
     - Reorder buffer overflow, link 0, link 1
   * - 2, 3
     - Descriptor table overflow, link 0, link 1
   * - 4, 5
     - Deskew FIFO overflow, link 0, link 1
   * - 6
     - Line mismatch between the links
   * - 7
     - Lost chunk (slice out of order, a frame start where a chunk is
       expected, a chunk where a frame start is expected, or an
       uncorrectable header inside a frame)
   * - 8
     - Frame lag (a link's VSS that the other link's VSS did not meet
       within the skew bound, set when it expires and again when its frame
       is dropped)
   * - 9
     - Chunk length (word count not a multiple of ``chunk_bytes``, too many
       slices in a line, or compressed payload before the first HSS)

An abort drops one frame, the frame that its cause belongs to, as set out
under Frame abort in the Bassanite-CSM specification. That is both halves of
a picture, or a half that found no partner. A link whose frame was cut
short resumes at its next VSS. Frames ahead of the dropped one and frames
after it are merged whole unless a cause of their own drops them. A prefix
of whole stream words of the dropped frame may be sent. A cause that comes
after the last chunk of its link's frame (an extra packet after the last
line, for example) sets its ``ABORT_CAUSE`` bit and drops nothing. An
abort never waits for another frame, however long ``pcs_ready`` holds the
output back.

Staged settings
~~~~~~~~~~~~~~~

Geometry and slot allocation are written in three steps: the staged
registers, a commit, and a load. A write to a staged register changes only
that register. A commit copies every staged register of its set into the
pending set at once and marks it pending. The load copies the pending set
into use and clears the mark:

- Geometry loads at the next frame start, that is the first VSS of a frame
  pair (see the specification), and applies to both links' frames.
- Allocation loads at the start of the next slot 0.

So each frame follows exactly one geometry and each MTP exactly one
allocation. Writes to staged registers after a commit wait for the next
commit. A second commit before the load replaces the pending set. A commit in
the same cycle as a load loads the old pending set and leaves the new one
pending. Settings in use after reset are the reset values of the staged
registers.

Same-cycle cases
~~~~~~~~~~~~~~~~

- A write to a counter in the same cycle as its event: the counter becomes
  1.
- A write of 1 to an ``ABORT_CAUSE`` bit in the same cycle as that cause:
  the bit stays 1.
- A read of a counter in the cycle of an event returns the value before the
  event.
- A write to a ``PEAK_*`` register loads the occupancy of that cycle.
- ``reg_rdata`` changes only on reads. After a write it still shows the value
  of the last read.
- ``GEOM_CHUNK`` keeps bits 12:0 as written. Values outside 16 to 4096 are
  not checked, and the receivers' behaviour with them is not defined. Commit
  registers and unused bits read 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_core_n`` alone
     - The reset reaches the outputs at the second ``clk_core`` edge after
       the pin falls. Up to that edge ``pcs_valid``, ``pcs_data`` and the
       status outputs work as before, so the PCS can take a word at each of
       the first two edges. From then on every core register is at its
       reset value, DSI input is dropped, ``pcs_valid`` is low, and a
       register request waits unacknowledged. A request already
       acknowledged completes its handshake.
     - DSI words in the first two ``clk_core`` cycles after ``rst_core_n``
       rises are dropped, and words from the sixth cycle on are taken.
       Between, either can happen, because the release passes a two-flop
       synchronizer. Receivers start in Search. A waiting register request
       is performed on the reset values.
   * - ``rst_reg_n`` alone
     - The reset reaches ``reg_ack`` at the second ``clk_reg`` edge after
       the pin falls, so a master still sees its old level at the first two
       edges. From then on ``reg_ack`` is low and the handshake returns to
       idle. The stream is not disturbed.
     - A request is performed normally, also one raised during the reset,
       but ``reg_ack`` is not seen high before the ninth rising ``clk_reg``
       edge after release. The release passes a two-flop synchronizer, so
       when it falls within the first flop's setup and hold window around
       an edge, every count below is one edge longer. A request raised
       after the first edge takes eight edges (nine), one raised after the
       second takes seven (eight), one raised after the third takes six
       (seven), and from the fourth edge on the usual six apply.
   * - Both
     - As both rows above.
     - As both rows above.

A write acknowledged before or during a core reset is lost, because the
register returns to its reset value. A write whose request is still waiting
when the core reset ends is performed. A write in progress when ``rst_reg_n``
falls is performed or not, depending on whether the core had seen the
request, and software must repeat it. No port accepts a transfer while the
logic behind it is in reset.
