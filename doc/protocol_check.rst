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

Both models keep the writer without the hold and the pieces of the
specification's Reorder buffer section. In the models a write that finds no
free word is an overflow at once, and a chunk's descriptor is sent only
after its last word. The hold and the pieces are covered by the bench alone
(the ``bound_*`` runs and ``make lead-margin``).

Properties
----------

Both models check these properties:

- Ownership: a reorder buffer word is never written while a chunk that owns
  it is stored. A chunk owns each of its words from the first write until
  the read or step that frees the word, as long as the chunk's descriptor is
  on its way, in a table, staged or being read.
- Release order: each release frees the words from the link's free pointer
  up to a stop word, and none of them belongs to an owned chunk. The stop
  word is the entry after a read or step, the word that holds the byte after
  the chunk for its last read or step, the write pointer that an error
  descriptor carries, or the first word that a flagged frame descriptor
  carries. A release never frees words that are not in use.
- Data: every part of a read that carries stream bytes holds the bytes
  written for the chunk it belongs to.
- Order: the chunks that reach the packer between two frame ends belong to
  one picture and follow picture order (on each line, link 0's slices, then
  link 1's). A frame that ends has no gap, and frames end in picture order.
- Whole delivery: every picture that no fault or overflow of its own
  touched on either link reaches the packer whole, also when frames queued
  ahead of it or behind it are dropped and when an earlier frame lost a
  descriptor. An overflow is not the picture's own when the buffer would
  have had room without the words that wait for a flagged release. These
  are the words of the chunks whose descriptors a table lost, and the words
  that the writer stored for their frame after the loss. With
  ``LOST_WORDS_OWN`` set, the lost chunks' own words count as the
  overflowing picture's own (see Findings).
- Own frame only: the merge drops only a frame that a fault or an overflow
  of its own touched. Each drop covers one frame (a pair, or one unpaired
  frame), and no frame is dropped twice. A drop entry reaches the packer
  only while it holds bytes of an unfinished frame.
- Deadlock freedom: the models come to rest with every frame delivered or
  dropped, nothing on its way and no release due. Both tables are then
  empty, unless a frame still waits for a chunk that never came, whose
  expected table is empty.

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
sends no error descriptor. The writer's next frame descriptor carries the
release flag and the frame's first word (its write pointer), and so does
every later one until the table has taken one.

Each link has its own table, and the merge starts frames, drops unpaired
frames, takes chunks in picture order into a staging queue, reads them in
128-bit entries and steps dropped chunks through their words. Each read
frees the words of the entry that it read, and a chunk's last read or step
frees the rest of the chunk. An error descriptor that the merge removes
waits until no chunk is staged or read, and then frees the words before its
pointer. When the merge removes a flagged frame descriptor, at a frame start
or as an unpaired frame, the link's release is due. The link then stages no
chunk, and no error descriptor of either link is removed, until no chunk is
staged or read. The words before the frame's first word are freed then,
link 0's before link 1's.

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
two steps, in either order. A dropped chunk steps through all its entries
in one move, which frees the same words as its steps one entry at a time.
The drop of a frame whose tag is 128 or more behind the latest is out of
reach, because the model sends only a few frames. The cut after a table
loss reaches the writer before its next word, and a frame mark taken before
the cut starts the next frame, which the cut leaves alone. The RTL still
writes the words that it took up to the cycle of the loss. The merge's cut
at an empty table that still drops descriptors is not in either model.
There the models wait for the link's next frame descriptor, which drops the
same frame later.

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
next frame, which the cut leaves alone. The writer's next frame descriptor
carries the release flag and the frame's first word. That is the word of
the frame's first chunk, or the write pointer when the frame is cut at
once. The packer returns a credit one cycle after each pop. Frames pair by
number, so each frame's tag is its number and a link's next VSS waits for
the other link's VSS of the current frame. Unpaired frames come from lost
frame descriptors.

Only the stalls and bypasses of the specification are modeled:

- A read waits for a credit, for no drop entry to be due and for the
  reorder buffer. It takes its bank pair from the head of the write queue
  unless the queue is full, and then the word is written and the read is
  offered again.
- The last read of a chunk also carries the start of the next staged chunk
  of its link when it starts in the same entry and has the same dropped
  flag.
- A read or step frees the words before the entry after it. The last one
  of a chunk frees the words before the word that holds the byte after the
  chunk.
- A dropped chunk steps through one entry a cycle without reads.
- An error descriptor outside a frame waits at its table's head until no
  chunk is staged or read and no release is due, and then frees the words
  before its pointer.
- A flagged frame descriptor that the merge removes makes its link's
  release due from the next cycle. The link stages no chunk, neither taken
  nor dropped, until the reads are idle. The release then frees the words
  before the frame's first word, link 0's before link 1's, and a second
  flagged frame descriptor removed before it gives its own word.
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
       overflows, each descriptor's length matches its chunk, a chunk's last
       release leaves none of its words outside the word at the new free
       pointer, and a liveness property: from every state the merge can
       come to rest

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

``make model`` fails: the protocol model gives the whole-delivery
counterexample of the open finding below, and the pipeline model gives the
same. ``make model-lost-own`` runs both with ``LOST_WORDS_OWN`` set and
passes. The other runs set constants in a copy of a model. Every run used two
threads, and with two threads the count at which an error is found varies
from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States, time
   * - Protocol model
     - frame dropped without a cause of its own
     - 50,339, 0.3 s
   * - Same, ``LOST_WORDS_OWN``
     - no error
     - 1,649,626, 13 s
   * - Same, ``LOST_WORDS_OWN`` and ``TABLE`` 1
     - no error
     - 1,620,173, 13 s
   * - Same, ``LOST_WORDS_OWN`` and ``LINES`` 3 (expiry at the third line
       start)
     - no error, past the time limit
     - 38,602,085, 344 s
   * - Same, ``LOST_WORDS_OWN`` and ``TABLE_CUT`` false
     - no error
     - 1,858,892, 15 s
   * - Pipeline model
     - frame dropped without a cause of its own
     - 428,339, 12 s
   * - Same, ``LOST_WORDS_OWN``
     - no error
     - 1,274,312, 270 s
   * - Same, ``LOST_WORDS_OWN`` and ``TABLE`` 1
     - no error
     - 1,435,140, 229 s
   * - Same, ``LOST_WORDS_OWN`` and ``TABLE_CUT`` false, without the
       liveness property
     - no error
     - 1,528,433, 49 s

The pipeline model spends about 40 s on the search and the rest on its
liveness property, which leaves it 30 s inside the time limit. Its runs with
a rule turned off (see Switches) check only the invariants and assertions.

Two slices a line (``SLICES`` 2) are not checked in the protocol model,
because that run (with ``LOST_WORDS_OWN``) does not finish within 300 s, with
38 million states explored and 4 million still queued. In the pipeline
model two head frames with unequal tags never meet, because a frame
descriptor is lost only at a full table and no third frame follows. Its
unpaired frames are dropped by the rule for a frame without a partner to
come, and ``TAG_START`` turned off gives no counterexample there
(``LOST_WORDS_OWN`` set, 1,274,312 states without the liveness property, no
error).

Findings
--------

Open: words of lost descriptors cost the next picture at the models' sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a table loss, the link's next frame descriptor that the table takes
carries the release flag and the frame's first word. The merge frees the
words before that word, among them the lost chunks, once it has removed the
flagged descriptor and the reads are idle. The words are therefore gone
before any chunk of the flagged frame is staged, but they still hold room
while that frame's mark looks for a restart word and while its first words
are written. One frame fills the buffer at the models' sizes, so both
models drop a picture on them that no fault touched.

A counterexample of the protocol model:

#. Link 1 loses its VSS of picture 1 to an uncorrectable header, so link
   0's picture 1 has no partner.
#. Link 0 sends picture 1, whose three words fill its buffer. Its table
   holds the frame descriptor and the first chunk's descriptor, and the
   second chunk's descriptor finds it full. Link 0's frame mark of picture
   2 comes before the cut, and its descriptor carries the release flag.
#. The merge drops link 0's picture 1 as unpaired, and the table takes the
   flagged descriptor behind the first chunk's.
#. Link 0's first word of picture 2 finds the buffer full. It holds the
   first chunk, which the merge has not yet stepped, and the lost chunk's
   word, without which there would have been room. The writer cuts picture
   2, and the merge drops it at the error descriptor.

A counterexample of the pipeline model:

#. Link 0 sends frame 1 while link 1 is idle. Its table holds the frame
   descriptor and chunk 0, and in cycle 12 the descriptor of chunk 1 (words
   2 to 4) finds it full. The writer cuts the frame.
#. Link 1 sends frame 1. The merge starts it and reads link 0's chunk 0,
   whose release frees words 0 and 1 in cycle 16.
#. Link 0's frame mark of frame 2 comes in cycle 16. The restart skips word
   4, which holds the end of the lost chunk, and needs one more word. The
   fill at the start of the cycle is four of the five usable words, so
   frame 2 is cut at once, and the merge drops it at the error descriptor.
   Without the lost chunk's words there would have been room. The flag that
   frees them is carried by this frame's own descriptor.

With ``FRAME_RELEASE`` false, so that only the link's next read or error
descriptor frees the lost words, both models give the same counterexamples
(32,372 and 407,456 states). With ``LOST_WORDS_OWN`` set, both models pass
with either rule (protocol model 1,506,312 states in 12 s, pipeline model
1,225,728 states in 40 s without the liveness property, both with
``FRAME_RELEASE`` false). At these sizes the property does not tell the two
rules apart, and ``RELEASE_WAIT`` (see Switches) is the rule of the release
that the models show to be needed.

In the RTL the words that the flag frees are the lost chunks and at most
two words written before the cut, of the 1,535 that a buffer can use. They
hold room until the merge starts or drops the flagged frame. Whether a
picture at full size can overflow on them depends on the chunk size and the
lag between the links, which these models do not cover.

Closed: words of descriptors that a table lost cost the next picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table that overflows drops the rest of its link's frame up to the next
frame descriptor that fits. If the writer went on storing that frame, its
words would belong to no descriptor and would wait for the flagged release.
When the rest of the frame is larger than the room left, the buffer
overflows, and the link's next picture is cut although it arrived whole
and clean.

The mend is a cut in the writer. The merge reports each descriptor that a
table loses (``desc_lost``) to that link's writer, which cuts the frame as
on its own overflow. It drops its queued words and spill, and then the
link's payload up to its next frame mark. No error descriptor is sent,
because the table skips the frame's descriptors anyway. A frame mark taken
in the cycle of the loss or in the next cycle starts the next frame, which
the cut leaves alone.

A counterexample of the protocol model with ``TABLE_CUT`` false,
``TABLE`` 1 and ``LOST_WORDS_OWN`` set (3,609 states):

#. Link 1 loses a word of picture 1 at its deskew FIFO.
#. Link 0's table holds its frame descriptor of picture 1, and the first
   chunk's descriptor finds it full. The writer stores the second chunk all
   the same.
#. The merge starts picture 1. Link 0's first word of picture 2 finds the
   buffer full, which it would not be without the second chunk. The writer
   cuts picture 2.
#. The merge drops picture 1 at link 0's frame descriptor of picture 2,
   starts picture 2 and drops it at link 0's error descriptor, although
   neither link had a fault in picture 2.

The pipeline model with the same settings finds the same (36,637 states).
A link's table still holds the descriptor of frame 1 when the link's first
chunk descriptor arrives, and the second chunk is stored all the same. The
merge drops frame 1 when the link's head is the descriptor of frame 2, and
the link's frame 2 overflows on the second chunk's words. With ``TABLE`` 2
neither model reaches the fault, because a table of two entries loses only
the last chunk descriptor of a frame, or a frame descriptor of the last
picture.

The cut leaves the words of the lost chunk itself, and at most two words
that the writer wrote between sending the descriptor and the cut. The
flagged release frees them (see the open finding above).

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
copy of the model, and each then gives a counterexample. These runs set
``LOST_WORDS_OWN``, so that the open finding does not come first.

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
   * - A link stages nothing while its flagged release is due
       (``RELEASE_WAIT``, both models)
     - Link 0 loses a chunk descriptor of picture 1 at a full table, and
       the merge removes link 0's flagged frame descriptor of picture 2.
       Link 0's first chunk of picture 2 is staged and read, and its
       release moves the free pointer past the frame's first word. The
       flagged release then counts from there round the buffer to that
       word (60,086 and 275,467 states).
     - Release of words not in use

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
  write pointer only once no chunk is staged or read and no flagged release
  is due, so no chunk of its link is freed after it.
- A flagged frame descriptor's release is made once no chunk of either link
  is staged or read, link 0's before link 1's. Until then its link stages
  no chunk, so no later release of the link comes before it.
- The writer flags every frame descriptor after a loss until the table
  takes one, so a flagged descriptor that is itself lost leaves the release
  to the next.
- A reorder buffer keeps one word free, so a release that ends at the write
  pointer never counts as none.
- Frames pair by tags alone. The merge never pairs two frames by their
  place in the tables.
