Merge protocol check
====================

We check the frame pairing, the descriptor tables, the reorder buffers and
the frame drops of the merge with two Murphi models. The protocol model
treats each unit as an agent that passes messages, so it covers every
interleaving of the two links, the writers, the tables, the merge and the
packer. The pipeline model steps the merge cycle by cycle with the registers,
stalls and bypasses of the specification. Both are explicit-state models for
rumur at the smallest sizes at which requests collide.

``make model`` runs both outside CI. For each model it generates the
verifier with ``rumur MODEL.m --threads 2 --deadlock-detection stuck``,
compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it in
``build/model``. A verifier that reports an error, or that runs longer than
300 s, fails the target. Idle fields are undefined in both models
(``undefine``), so that states differ only in what is in use.

Properties
----------

Both models check these properties:

- Ownership: a reorder buffer word is never written while a chunk that owns
  it is stored. A chunk is owned from its first write until its release, as
  long as its descriptor is on its way, in a table, staged or being read.
- Release order: each release frees the words from the link's free pointer
  to the end of its chunk, or to the write pointer that an error descriptor
  carries, and every word it frees before its chunk belongs to no owned
  chunk. A release never frees words that are not in use.
- Data: every part of a read that carries stream bytes holds the bytes
  written for the chunk it belongs to.
- Order: the chunks that reach the packer between two frame ends belong to
  one picture and follow picture order (on each line, link 0's slices, then
  link 1's). A frame that ends has no gap, and frames end in picture order.
- Whole delivery: every picture that no fault or overflow of its own
  touched on either link reaches the packer whole, also when frames queued
  ahead of it or behind it are dropped. An overflow is not the picture's own
  when the buffer would have had room without the words that the writer
  stored for a frame after its table had lost one of that frame's
  descriptors. The words of the lost chunk itself count as the overflowing
  picture's own (see Findings).
- Own frame only: the merge drops only a frame that a fault or an overflow
  of its own touched. Each drop covers one frame (a pair, or one unpaired
  frame), and no frame is dropped twice. A drop entry reaches the packer
  only while it holds bytes of an unfinished frame.
- Deadlock freedom: the models come to rest with every frame delivered or
  dropped and nothing on its way. Both tables are then empty, unless a frame
  still waits for a chunk that never came, whose expected table is empty.

Protocol model
--------------

``model/murphi/merge_protocol.m`` has two links. Each link is a source of
pictures, a receiver with its deskew FIFO, and a reorder buffer writer that
packs chunks into a circular buffer of four words (two read entries), of
which one always stays free. The alignment unit gives each VSS its pair
tag. The writer sends a descriptor for each chunk after its last word, a
frame descriptor for each frame mark and, after a cut, an error descriptor
that carries its write pointer. A descriptor that finds its table full is
reported to the writer, which then cuts the frame as on an overflow but
sends no error descriptor. Each link has its own table, and the merge
starts frames, drops unpaired frames, takes chunks in picture order into a
staging queue, reads them in 128-bit entries and steps dropped chunks
through their words. An error descriptor that the merge removes waits until
no chunk is staged or read, and then frees the words before its pointer.

The sources keep the skew bound. A link passes its bound (the start of its
third line, or its last chunk) only after the other link has sent the VSS
of the same picture, and it sends its next VSS only after the other link
has passed its bound. The alignment counts the line starts of a waiting VSS
in Frame and Idle, and a waiting VSS expires at the bound or when its own
link's next VSS replaces it. A frame mark travels to the writer on its own,
so the alignment can pair a VSS while the link's earlier descriptors are
still on their way.

Chunk lengths follow the chunk's place (one or two words), which still
gives chunks that start in the second half of a read entry. One fault can
occur at any point on either link:

- a chunk that never reaches the receiver's output (a line with a chunk
  fewer);
- a chunk error, which gives an error mark and leaves the receiver in Idle
  up to its next VSS;
- a deskew entry lost at a full FIFO, a chunk word or a frame mark, after
  which the FIFO drops entries up to the next frame mark and flags it;
- a VSS lost to an uncorrectable header, after which the receiver searches.
  A receiver in Frame writes an error mark first.

Tables and buffers overflow by themselves at these sizes, and an overflow
counts as touching the picture in which its descriptor or word was lost.

.. list-table:: Protocol model
   :header-rows: 1

   * - Item
     - Value
   * - Buffer, table, staging
     - 4 words (2 read entries, 3 in use at most), 2 descriptors per link, 2
       staged chunks and the chunk being read
   * - Pictures
     - 2 per link, 2 lines of 1 slice, chunks of 1 or 2 words
   * - Faults
     - 1 of the four kinds above, on either link, at any time
   * - Tags
     - 256 values, link 0's frame the older when link 1's tag leads by 1 to
       127

The model leaves out the deskew FIFO's depth (a lost entry is a fault), the
skipped word at a restart (its chunks fill whole words), the CRC and ECC
checks, the geometry, a VSS refused while ``CTRL.enable`` is low, shared
reads, the credits and the cause bits. VSS on both links in one cycle are
two steps, in either order. The drop of a frame whose tag is 128 or more
behind the latest is out of reach, because the model sends only a few
frames. The cut after a table loss reaches the writer before its next word,
and a frame mark taken before the cut starts the next frame, which the cut
leaves alone. The RTL still writes the words that it took up to the cycle
of the loss. The merge's cut at an empty table that still drops descriptors
is not in either model. There the models wait for the link's next frame
descriptor, which drops the same frame later.

Pipeline model
--------------

``model/murphi/merge_pipeline.m`` has one rule, a clock cycle, with free
inputs: whether each link's receiver passes a four-byte slot or a frame
mark, whether the packer pops, and one fault (a chunk error of either link,
or a slot lost at either link's deskew FIFO). It holds the merge's
registers: both tables with their skip state, the frame start and pairing
decision, the order checks, the two-entry staging queue with the dropped
and frame flags of each place, the current chunk, the registered read
request, the credits, the drop entry and the registered packer entry and
release.

The stand-ins are a receiver and a reorder buffer writer per link and a
packer queue. The writer packs slots into 64-bit words in a write queue of
two, writes a word for every chunk that ends in it and again when it is
complete, keeps one word free, drops its queue at an overflow, sends an
error descriptor with its write pointer after a cut, and restarts at a word
of its own at the next frame mark, skipping the word at the write pointer
if a chunk ended inside it. In the cycle after its table loses a
descriptor, the writer drops its queue and cuts the frame without an error
descriptor. A frame mark taken in either of these two cycles starts the
next frame, which the cut leaves alone. The packer returns a credit one
cycle after each pop. Frames pair by number, so each frame's tag is its
number and a link's next VSS waits for the other link's VSS of the current
frame. Unpaired frames come from lost frame descriptors.

Only the stalls and bypasses of the specification are modeled:

- A read waits for a credit, for no drop entry to be due and for the
  reorder buffer. It takes its bank pair from the head of the write queue
  unless the queue is full, and then the word is written and the read is
  offered again.
- The last read of a chunk also carries the start of the next staged chunk
  of its link when it starts in the same entry and has the same dropped
  flag.
- A dropped chunk steps through one entry a cycle without reads and frees
  its words as the last read of a chunk does.
- An error descriptor outside a frame waits at its table's head until no
  chunk is staged or read, and then frees the words before its pointer.
- A frame starts in the cycle after the previous frame's last chunk is
  staged, whatever is still staged, read or in the packer.
- The drop entry goes in a cycle with a credit and no accepted read.

Odd frames have two lines of one slice and even frames one line of two
slices, so one run reaches the line checks and the shared read. Each buffer
has a single bank pair, so every read meets the write queue of its link.

.. list-table:: Pipeline model
   :header-rows: 1

   * - Item
     - Value
   * - Buffer, table, queues
     - 6 words (3 read entries, 1 bank pair) and a write queue of 2 per
       link, 2 descriptors per link, 2 staged chunks, 2 credits
   * - Frames
     - 2 per link, 2 chunks per link and frame, of 16 and 20 bytes in turn
   * - Faults
     - 1 chunk error or lost deskew slot, on either link, at any time
   * - Added checks
     - every credit is held exactly once (merge, packer entry on its way,
       queue or returning credit), each link's bytes reach the packer in
       order with each chunk from its first byte, the write queue never
       overflows, each descriptor's length matches its chunk, and a
       liveness property: from every state the merge can come to rest

The packer pops in every cycle in which it holds an entry
(``PACKER_STALLS`` false). A credit then comes back three cycles after its
read, so back-to-back reads still run out of credits and the drop entry
still waits for one. With stalls the model grows to more than six million
states and its liveness check does not finish within the time limit. For
the same reason the model has no wrong line in a descriptor and loses no
frame mark at the deskew FIFO. A line mismatch drops the frame as a cut
does, and tables lose frame descriptors by themselves. The model also
leaves out the alignment itself (see the protocol model), the drop of a
frame 128 tags old, the geometry registers, the line count of a real frame,
the frame status outputs and the cause bits. A frame mark's descriptor
reaches its table one cycle sooner than in the RTL.

Results
-------

``make model`` passes on both models. The other runs below set constants in
a copy of a model. Every run used two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States, time
   * - Protocol model
     - no error
     - 1,500,685, 12 s
   * - Same, ``TABLE`` 1
     - no error
     - 1,386,356, 9 s
   * - Same, ``LINES`` 3 (expiry at the third line start)
     - no error
     - 32,382,673, 275 s
   * - Same, ``TABLE_CUT`` false
     - no error
     - 1,703,711, 13 s
   * - Pipeline model
     - no error
     - 1,250,569, 233 s
   * - Same, ``TABLE`` 1
     - no error
     - 1,464,521, 256 s
   * - Same, ``TABLE_CUT`` false, without the liveness property
     - no error
     - 1,551,723, 45 s

The pipeline model spends about 40 s on the search and the rest on its
liveness property. Its runs with a rule turned off (see Switches) check
only the invariants and assertions. With two threads the count at which
an error is found varies from run to run.

Two slices a line (``SLICES`` 2) were not checked in the protocol model,
because that run did not finish within 300 s (41 million states explored
and 3 million still queued). In the pipeline model two head frames with
unequal tags never meet, because a frame descriptor is lost only at a full
table and no third frame follows. Its unpaired frames are dropped by the
rule for a frame without a partner to come, and ``TAG_START`` turned off
gives no counterexample there (1,250,569 states, no error).

Findings
--------

Closed: words of descriptors that a table lost cost the next picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table that overflows drops the rest of its link's frame up to the next
frame descriptor that fits. If the writer went on storing that frame, its
words would belong to no descriptor, and only the link's next release would
free them: the last read of a later chunk, or the next error descriptor
that the merge removes. When the rest of the frame is larger than the room
left, the buffer overflows, and the next frame mark finds no free word, so
the link's next picture is cut at once and dropped although it arrived
whole and clean.

The mend is a cut in the writer. The merge reports each descriptor that a
table loses (``desc_lost``) to that link's writer, which cuts the frame as
on its own overflow. It drops its queued words and spill, and then the
link's payload up to its next frame mark. No error descriptor is sent,
because the table skips the frame's descriptors anyway. A frame mark taken
in the cycle of the loss or in the next cycle starts the next frame, which
the cut leaves alone.

A counterexample of the protocol model with ``TABLE_CUT`` false and
``TABLE`` 1:

#. Link 1 loses its VSS of picture 1 to an uncorrectable header, so link
   0's picture 1 has no partner and waits in its table until the merge
   drops it.
#. Link 0 sends picture 1. Its table holds the frame descriptor, and the
   first chunk's descriptor finds it full. The writer stores the second
   chunk all the same.
#. Link 0's first word of picture 2 finds the buffer full, which it would
   not be without the second chunk. The writer cuts picture 2.
#. The merge drops link 0's picture 1 as unpaired, starts picture 2 and
   drops it at link 0's error descriptor, although neither link had a
   fault in picture 2.

The pipeline model with the same settings finds the same. A link's table
still holds the descriptor of frame 1 when the link's first chunk
descriptor arrives, and the second chunk is stored all the same. The merge
drops frame 1 when the link's head is the descriptor of frame 2, and the
link's frame 2 overflows on the second chunk's words. With ``TABLE`` 2
neither model reaches the fault, because a table of two entries loses only
the last chunk descriptor of a frame, or a frame descriptor of the last
picture.

The cut leaves the words of the lost chunk itself, and at most two words
that the writer wrote between sending the descriptor and the cut. They
hold room until the link's next release. In the RTL that is at most one
chunk and two words of the 1,535 words that a buffer can use, about the
room of one chunk waiting to be read. The models therefore count an
overflow on these words as the overflowing picture's own, although at
their sizes one chunk can still fill the buffer. If the lost chunk's words
are charged to the lost frame instead, the protocol model finds link 0's
last chunk descriptor of picture 1 lost before the merge starts picture 1,
and link 0's picture 2 cut at its first word (30,132 states).

For the testbench, two stimuli reach the fault at full size, as the bench
tests ``table_cut_16`` and ``table_cut_stall``. Both use 64-byte chunks, 8
slices and 64 lines, all slots, four pictures, and both links send one
word every cycle. Should: picture 1 dropped, and pictures 2 to 4 whole.
Without the writer cut, both drop pictures 1 and 2.

- ``table_cut_16`` (``DESC_ENTRIES`` 16, ``pcs_ready`` high): in picture 1,
  link 1 sends its VSS after link 0's last chunk of line 1 and before link
  0's third line start. Link 0's table then holds its frame descriptor and
  16 chunks before the merge can start, so one descriptor is lost, and the
  writer cuts the rest of picture 1 (62 lines, 31,744 bytes), which would
  otherwise fill link 0's buffer. Link 0 then pauses as long as link 1 was
  late, so that pictures 2 to 4 come in step.
- ``table_cut_stall`` (``DESC_ENTRIES`` 48, links in step): ``pcs_ready``
  is low for 3,000 cycles from picture 1's VSS. Both tables overflow, and
  both writers cut the rest of picture 1 in the same way.

Switches
~~~~~~~~

Each rule below can be turned off by setting its constant to false in a
copy of the model, and each then gives a counterexample.

.. list-table::
   :header-rows: 1

   * - Rule turned off
     - Counterexample
     - Check that failed
   * - A frame starts only when the tags agree (``TAG_START``, protocol
       model)
     - One link's picture 1 never reaches its table, because its VSS is
       lost to an uncorrectable header or its mark at the deskew FIFO. The
       other link's picture 1 and this link's picture 2 then carry
       different tags, and the merge starts them as one frame.
     - Frame of two pictures
   * - A waiting VSS expires at the skew bound (``EXPIRY``, protocol model)
     - Link 0's VSS 1 waits, and link 1 loses its VSS 1 to an uncorrectable
       header. Link 1's VSS 2 then takes the tag of link 0's waiting VSS 1,
       and the merge starts link 0's picture 1 with link 1's picture 2.
     - Frame of two pictures
   * - A drop marks only its own frame's chunks (``OWN_STAGE``, both models)
     - Picture 1 is taken whole and its line 1 chunks are still staged.
       Picture 2 starts at once, and a cut of link 1 (a chunk error or a
       buffer overflow) drops it. The drop also marks picture 1's staged
       chunks, which step through without reads.
     - Clean picture (frame) lost
   * - A drop entry ends a dropped frame in the packer (``END_ENTRY``, both
       models)
     - Picture 1 is dropped after a read of it has reached the packer, for
       example at link 0's next frame descriptor after its table lost a
       chunk descriptor. Picture 2 starts, and its first read joins picture
       1's bytes in the packer.
     - Bytes of two pictures (frames) in one packer frame
   * - A head frame without a partner to come is dropped (``SILENT_DROP``,
       protocol model)
     - One link's frame descriptor of picture 2 is lost at a full table.
       The other link's picture 2 has no partner and stays at the head of
       its table after the last picture.
     - Deadlock
   * - The writer cuts a frame of which a table lost a descriptor
       (``TABLE_CUT``, both models, with ``TABLE`` 1)
     - The counterexample of the closed finding above.
     - Frame dropped without a cause of its own

Lost chunk of link 0 with one slice per line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``last_slice`` 0, a lost link 0 chunk of line 1 lets the merge take
link 0's chunk of line 2 as the active line and read it before it sees link
1's chunk of line 1, whose line differs. The frame is then dropped as a
line mismatch. The prefix that reaches the PCS follows picture order but
has a gap, which the checks allow for a dropped frame.

Decisions
---------

These choices were made for the models and the merge RTL. Each is a rule of
the merge.

- A table is full when it holds ``DESC_ENTRIES`` descriptors at the start of
  the cycle. A descriptor that arrives then is lost, even if the head is
  taken in the same cycle.
- The head of the expected link is judged as soon as it is there, without
  waiting for room in the staging queue. Heads of the other link are not
  judged.
- A frame is being taken from its start until its last chunk is staged. A
  cause that comes after that, such as an error descriptor after the last
  chunk, drops nothing.
- Each staged chunk and the current chunk carry a dropped flag and a flag
  for the frame being taken, which a frame start clears. A drop sets the
  dropped flag only where the second flag is set.
- A read carries the start of the next chunk only when both have the same
  dropped flag, so a read never carries bytes of a dropped chunk after a
  kept one or the reverse.
- The drop entry is sent only if a read of the frame was accepted, also in
  the cycle of the drop. It takes a credit like a read.
- An error mark waits in the deskew FIFO until every earlier word is
  written, as a frame mark does, so its error descriptor follows the last
  complete chunk's.
- An error descriptor that the merge removes frees the words before its
  write pointer only once no chunk is staged or read, so no chunk of its
  link is freed after it.
- A reorder buffer keeps one word free, so a release that ends at the write
  pointer never counts as none.
- Frames pair by tags alone. The merge never pairs two frames by their
  place in the tables.
