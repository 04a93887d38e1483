Merge protocol check
====================

The ordering and ownership rules of the reorder buffers and descriptor tables
are checked with two Murphi models before and beside the merge RTL. The
protocol model treats every unit as an independent agent that exchanges
messages, so it covers every interleaving of the two links, the merge and the
abort. The pipeline model steps the merge cycle by cycle with the registers,
stalls and bypasses of the RTL. Both are explicit-state models run with
rumur at the smallest sizes where requests collide.

Both models are run by ``make model``, outside CI. The target generates each
verifier with ``rumur MODEL.m --threads 2 --deadlock-detection stuck``,
compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it in
``build/model``. A verifier that reports an error, or that does not finish
within 300 s, fails the target.

Properties
----------

Both models check these four properties:

- Ownership: no stored byte of a chunk is changed while a descriptor in a
  table, a descriptor on its way, a chunk being read or a read on its way
  still refers to it.
- Data: each part of a returned read that carries stream bytes holds the data
  written for the chunk it belongs to.
- Order: the chunks sent to the packer follow picture order (on each line,
  link 0's slices, then link 1's) within one frame pair, and a frame that
  ends has no gap.
- Deadlock freedom: every state that cannot move is a rest state, in which
  the stimulus is used up, nothing is on its way and the merge waits for a
  table that is empty.

The protocol model also checks the frame pairing:

- Pairing: no frame of two pictures reaches the packer, and after at most one
  disturbance (a lost chunk, a lost or refused VSS, an overflow or an abort
  request) every frame pair that the merge starts holds one picture.
- Recovery: when nothing disturbs the last picture and at most one
  disturbance came before it, the last picture is merged whole.

The pipeline model also checks the scope of an abort:

- Whole frame: a frame whose last chunk was taken before any cause reaches
  the packer whole. No abort drops one of its reads and no flush drops one of
  its packer entries, whatever cause comes later.

Idle fields are undefined in both models (``undefine``), so that states
differ only in what is in use.

Protocol model
--------------

``model/murphi/merge_protocol.m`` has two links, each a source of frames, a
receiver that passes chunks in the Frame state and drops them in Idle, and a
reorder-buffer writer. Chunks are written word by word into a circular buffer
of four 64-bit words (two read entries). The writer sends a chunk's
descriptor after its last word, and a frame descriptor at each VSS. Each link
has its own descriptor table. The alignment unit pairs the VSS of the two
links and raises a frame lag. The merge starts a frame when both heads are
frame descriptors, takes chunks in picture order with the slice and line
checks of the specification, reads each chunk in 128-bit entries (a chunk
that starts at an odd half begins in the second half of its first read), and
releases the chunk's words when its last read returns. Any cause (buffer
overflow, table overflow, line mismatch, lost chunk, frame lag, or an abort
request of another unit) is followed by an abort that clears both tables,
both buffers' pointers, the reads on their way, the descriptors on their way
and the order check. Each receiver then goes to Idle and resumes at its own
next VSS.

The sources keep the skew bound of the specification. A link passes its
bound (the start of its third line, or its last chunk) only after the other
link has sent the VSS of the same picture, and it sends its next VSS only
after the other link has passed its bound. The HSS of a line is sent with the
last chunk of the line before it, and the first with the VSS. The alignment
unit counts the line starts of an unpaired link in Frame and in Idle and lets
an unpaired VSS or a dropped mark expire at the bound. A VSS can be lost to an
uncorrectable header, after which the receiver searches and counts no line
starts until its next VSS. It can also be refused while ``CTRL.enable`` is
low, after which the receiver is in Idle and still counts line starts. The
abort of a cause that comes before the last picture is taken before that
picture's first VSS.

Three switches turn pairing rules off, to show that the checks find the
faults that the rules prevent: ``KEEP_PAIRING`` (an abort clears the
pairing), ``PAIR_IN_ABORT`` (a VSS in the abort cycle is dropped by its
receiver and ignored by the pairing) and ``EXPIRY`` (VSS are paired by count
alone).

Messages that a state does not expect are errors: a release of a chunk that
is not the oldest in its buffer, a release of more words than are in use,
and a read of a word that was never written.

.. list-table:: Protocol model
   :header-rows: 1

   * - Item
     - Value
   * - Buffer, table
     - 4 words (2 read entries), 2 descriptors per link
   * - Frames
     - 2 frames per link, 2 lines of 1 slice, chunks of 1 or 2 words
   * - Faults
     - 1 lost chunk, 1 lost or refused VSS, each on either link, and 1 abort
       request at any time
   * - Links
     - independent within the skew bound
   * - States (``make model``)
     - 2,145,066 states, 8,259,845 rules fired, 14 s with 2 threads

Three larger runs are not part of ``make model``, and none found an error:

.. list-table:: Larger protocol runs
   :header-rows: 1

   * - Setting
     - Covers
     - States, time with 2 threads
   * - ``LINES`` 3
     - expiry at the third line start
     - 20,853,305, 150 s
   * - ``FRAMES`` 3
     - recovery when the disturbance is in the second picture
     - 20,719,765, 142 s
   * - ``SLICES`` 2
     - slice order within a line
     - 75,664,727, 540 s

The model leaves out the deskew FIFOs (a receiver writes straight into its
buffer, so a deskew overflow appears only as an abort request), the geometry
(fixed in the model), the CRC and ECC checks, and three things that are in
the pipeline model: the packer's credits, chunks stored without gaps and the
held abort of a later frame's cause. VSS on both links in one cycle is not one step in
the model. Both orders are explored, and the specification's rule for that
cycle is the order in which the unpaired link's VSS comes first.

Pipeline model
--------------

``model/murphi/merge_pipeline.m`` has one rule, a clock cycle, with five free
inputs: whether each link's receiver passes an input word or a frame mark,
whether the packer takes an entry, whether another unit raises a cause (a
chunk error or deskew overflow of either link, or a frame lag), and whether a
chunk descriptor carries a wrong line. It models the merge's registers: the
two descriptor tables with their counts of frames ahead, the frame start and
order check, the two-entry staging queue between the checks and the reads,
the current chunk, the registered read request, the credits, the registered
packer entry and release, the held cause, the abort and the packer flush.

The stand-ins are a reorder buffer per link and a packer queue. The reorder
buffer stores the link's chunks without gaps, in 4-byte slots that arrive
one a cycle. A word enters the write queue of two when a chunk ends in it and
again when it is complete, and only the complete word moves the write
pointer. The read data appears one cycle after the accepted read, a chunk's
descriptor one cycle after its last word is written, and a frame mark waits
until the write queue is empty. The packer queue returns a credit one cycle
after each pop, and its empty flag is one cycle old.

Only the stalls and bypasses of the specification are in the model:

- A read waits for a credit and for the reorder buffer to accept it. It
  takes its bank pair from the head of the write queue unless the queue is
  full, and then the head word is written and the read is offered again.
- The last read of a chunk also carries the start of the next chunk of its
  link when that chunk is staged and starts in the same entry.
- A release happens in the cycle the last read returns and frees the words
  before the one that holds the byte after the chunk.
- A cause of the frame being read gives an abort and a flush one cycle later
  (two after an overflow). A cause of a later frame is held until the frame
  being read has no reads left, and its abort leaves the packer alone.
- A frame starts only when the previous frame has left the reads and the
  packer and no cause is held.

Odd frames have two lines of one slice and even frames one line of two
slices, so one run reaches both the line checks and the shared read. The
frame pairing itself is in the protocol model. Here an abort moves both links
on to the picture after the latest that either has begun, which is what the
pairing does.

Each buffer has a single bank pair, so every read meets the write queue of
its link. That is the smallest size at which a read and a write collide.
With the three pairs of the RTL, six words are one row, the writer is never a
row ahead at the pair being read, and no read is ever refused.

.. list-table:: Pipeline model
   :header-rows: 1

   * - Item
     - Value
   * - Buffer, table, queues
     - 6 words (3 read entries, 1 bank pair) and a write queue of 2 per link,
       2 descriptors per link, 2 credits
   * - Frames
     - 2 frames per link, 2 chunks per link and frame, chunks of 16 and 20
       bytes in turn
   * - Faults
     - 1 descriptor with a wrong line or 1 cause of another unit, at any time
   * - Added checks
     - every credit is held exactly once outside the flush cycle (merge,
       packer entry on its way, queue or returning credit), each link's bytes
       reach the packer in order and once, the write queue never overflows,
       each descriptor's length matches its chunk, a lost-chunk or
       line-mismatch cause only after a wrong line or a lost descriptor, and a
       liveness property: from every state the merge can come to rest with
       all credits back
   * - States (``make model``)
     - 391,725 states, 5,849,704 rules fired, 104 s with 2 threads

With the three bank pairs of the RTL the model has 368,029 states (100 s) and
found no error. The model leaves out the geometry registers (a frame's
geometry follows its number), the line count of a real frame, the frame
status outputs and the buffer's rows. Chunk lengths follow the chunk number.
A slot never straddles a word, so the second write of an input word that
completes one word and ends a chunk in the next is not modeled. That case
gives two writes in consecutive cycles, as a word that a chunk ends in does
in the model.
A link whose buffer has overflowed waits for the abort instead of dropping
its input.

Findings
--------

Each finding below has a concrete stimulus for the testbench.

.. list-table::
   :header-rows: 1

   * - Finding
     - Counterexample
     - Rule
   * - Frame slip after an abort. When an abort falls between the VSS of the
       two links, one link drops its frame and resumes at the next VSS, while
       the other takes the frame whose VSS came after the abort. The next
       frame pair then holds two pictures, and every later pair does too.
       The model shows it with ``KEEP_PAIRING`` and ``EXPIRY`` set to false
       and ``VSS_FAULTS`` at 0.
     - Link 0 sends VSS 1, an abort request follows, link 1 sends VSS 1,
       link 0 drops the rest of frame 1 and sends VSS 2. The merge starts a
       frame with link 0's frame 2 and link 1's frame 1.
     - An abort does not clear the frame pairing. A VSS still unpaired at the
       abort is marked dropped, and the VSS that pairs with a dropped one
       raises a frame lag, so both halves of that picture are dropped.
   * - A VSS in the abort cycle. Its receiver drops the frame, and a
       pairing that ignores the VSS leaves the other link waiting. The abort
       marks that link dropped, and the next picture is refused. The model
       shows it with ``PAIR_IN_ABORT`` set to false.
     - Link 0 sends VSS 1 and the chunk of line 0, an abort request follows,
       link 1's VSS 1 arrives in the abort cycle, link 1 sends frame 1 and
       the abort follows. Link 0 sends the rest of frame 1, and link 1's VSS
       2 is refused as a frame lag, so picture 2 is lost.
     - A VSS in the abort cycle is paired as in any other cycle. Whatever is
       still unpaired after the abort cycle is marked dropped.
   * - A VSS that one receiver loses. With pairing by count, a VSS that one
       receiver takes and the other loses or refuses shifts every later pair
       by one picture, and no check sees it. The model shows it with
       ``EXPIRY`` set to false.
     - Link 0 sends VSS 1, link 1's VSS 1 is lost to an uncorrectable header
       (or refused while ``CTRL.enable`` is low), and both links send frame
       1 whole. Link 1's VSS 2 pairs with link 0's VSS 1, and the merge
       starts a frame with link 0's frame 1 and link 1's frame 2.
     - The skew bound. An unpaired VSS expires at the third line start of
       its link or, in a frame of one or two lines, at its last chunk, and
       its frame is aborted as a frame lag. A dropped mark expires at the
       same bound, or at the last line start in a frame of one or two lines,
       without a frame lag.
   * - A credit for a pop in the flush cycle. The merge sets its credits to
       ``PACK_QUEUE`` in the flush cycle, so a credit pulse in the next cycle
       gives it one credit too many and the packer queue can overflow.
     - A chunk is read, a cause of its frame follows, and the packer pops
       the entry in the flush cycle. The credit returns in the cycle after
       the flush.
     - The packer neither pops nor returns a credit in the flush cycle. The
       merge ignores ``pack_credit`` in the flush cycle.
   * - A write in the abort cycle. If the reorder buffer sends the
       descriptor of a chunk whose last word it writes in the abort cycle,
       the descriptor arrives one cycle after the abort and the merge, now
       idle, finds a chunk where a frame descriptor is expected and aborts
       again.
     - Both links send VSS, an abort request follows, and link 1 writes the
       last word of a chunk in the abort cycle.
     - The reorder buffer sends no descriptor for a word written in the
       abort cycle, whose pointers the abort clears. The merge ignores a
       descriptor that arrives in the abort cycle.
   * - An abort of the next frame cuts a complete frame. An abort that clears
       everything in flight drops the end of a frame whose chunks have all
       been taken when the cause belongs to the next frame. The model shows
       it with ``SCOPED_ABORT`` set to false.
     - Both links send a frame of two lines. Line 0 is read into the packer
       queue while the packer takes nothing, and the merge takes link 1's
       chunk of line 1. A chunk error of link 0 follows, and the abort clears
       the staging queue, the current chunk and the packer queue.
     - An abort drops the frame that its cause belongs to. A cause of a
       later frame is held until the last read of the frame being read has
       passed its data to the packer, and that abort does not flush the
       packer. A frame starts only when the previous frame has left the
       reads and the packer, so a flush never reaches another frame.
   * - A lost chunk of link 0 with one slice per line. The merge takes link
       0's chunk of the next line as the active line and sends it before it
       sees link 1's chunk, whose line differs.
     - With ``last_slice`` 0, link 0 loses its chunk of line 1. The merge
       sends line 0 whole, then link 0's chunk of line 2, then aborts with a
       line mismatch.
     - No change. The chunks sent before an abort follow picture order but
       may have gaps, and the frame is never completed.

No ownership, data, order or deadlock error was found with the rules of the
specification and the rules above. To confirm that the checks can fail, each
of these changes to the pipeline model was seen to give a counterexample:

.. list-table:: Changes to the pipeline model
   :header-rows: 1

   * - Change
     - Check that failed
   * - Releasing one word too many
     - Release of words of another chunk
   * - Releasing the word that holds the next chunk's first byte
     - Release of words not in use
   * - Keeping the credits through a flush
     - Every credit is held once
   * - The packer popping in the flush cycle (``PACKER_POP_IN_FLUSH``)
     - Every credit is held once
   * - The reorder buffer writing in the abort cycle (``WRITE_IN_ABORT``)
     - Order check without a fault
   * - Reads that take the bank pair even from a full write queue
     - Write queue overflow
   * - Every cause aborting at once with a flush (``SCOPED_ABORT`` false)
     - Whole frame
   * - Frames starting while the previous frame is read (``START_WAIT``
       false)
     - Whole frame

Decisions
---------

These choices were made for the models and the merge RTL. Each is a rule of
the merge.

- A descriptor table holds ``DESC_ENTRIES`` descriptors, the head included.
  The head register is a copy of the oldest entry.
- A table is full when it holds ``DESC_ENTRIES`` descriptors at the start of
  the cycle. A descriptor that arrives then is an overflow, even if the head
  is taken in the same cycle.
- The head of the expected link is checked as soon as it is there, not when
  it is taken. A wrong slice or a frame descriptor gives a lost chunk alone.
  A link 0 chunk whose line differs from the first chunk of its active line
  is a lost chunk, and a link 1 chunk whose line differs is a line mismatch.
- With the merge idle, a chunk descriptor at either head is a lost chunk at
  once, without waiting for the other link.
- A frame starts only when the staging queue, the current chunk and the
  packer entry on its way are empty, the packer's empty flag is set and no
  cause is held. Up to two checked chunks wait in a staging queue between the
  checks and the reads.
- A cause in the cycle in which the last chunk of a frame is taken can still
  drop that frame. From the next cycle on, every cause belongs to a later
  frame.
- A held abort does not flush, so the merge keeps its credits, and the
  packer pops and returns credits in that abort cycle as in any other.
- No read is offered in the abort cycle. A read accepted in the cycle of the
  cause returns its data in the abort cycle, where it is dropped, because the
  merge drives no ``pack_valid``, ``free_valid`` or ``frame_done`` in the
  abort cycle.
- An abort request that arrives in the abort cycle gives a second abort,
  without a flush, in the next cycle. The merge's own checks are off in the
  abort cycle.
- ``frame_active`` is high from the cycle after the frame start through the
  cycle of ``frame_done``, and low in the cycle after an abort.
- The skew bound counts line starts, not cycles, because real lines take
  very different times. The last chunk bounds frames of one or two lines
  only, where the third line start never comes.
- A partner VSS in the cycle of the third line start or of the last chunk
  still pairs.
