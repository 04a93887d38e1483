Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was worked through as a concrete case. A second reading of the plan and the
requirements gave the findings R2-1 to R2-5. The table keeps the failing
case, its severity, what was changed, and the bench run or flow run that
covers it. M-1 came from the protocol model and changed the plan's abort
rule, so the changed rule was checked by the model again. M-2 to M-5 came
from legal input at the ports. M-2 and M-3 changed the plan's pairing rules,
which the protocol model checked again with a lost and a refused VSS. M-4
changed the scope of an abort and M-5 the way short chunks are stored and
read, and the pipeline model checked both changes. M-6 came from legal
input at the ports as well and changed the scope of an abort once more, the
frame start and the frame pairing. M-7 was found while the specification of
that change was written. The change was then reviewed in the same way as
the first plan, by a reviewer who had no part in it and was given only the
requirements and the plan, which gave R3-1 to R3-10. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With ``pcs_ready`` held low, a link fills its 1536-word buffer in
       about 3,072 cycles and keeps writing until a line boundary,
       overwriting stored chunks. Nothing frees the aborted frame's space,
       and the packer's leftover bytes lead the next frame.
     - serious
     - An overflow blocks the write in the same cycle and aborts the frame
       that it belongs to. The abort clears both descriptor tables, both
       buffers' pointers and both deskew FIFOs. It flushes the packer when
       the aborted frame is being read, and no frame starts while the packer
       holds bytes of the frame before.
     - ``+test=overflow``
   * - DR-2
     - A descriptor entry's clock gate opens only on a write, so a core
       reset leaves its valid bit set and a stale chunk is read later.
     - serious
     - Every clock gate's enable includes its unit's reset.
     - ``+test=core_reset``, the four-state reset check
   * - DR-3
     - A geometry write lands mid-frame while the links are in different
       lines, and a slot write lands at slot 20, so a frame or an MTP mixes
       two settings.
     - serious
     - Staged registers with a commit. Geometry loads at the next frame
       pair start and travels with the frame descriptors. The allocation
       loads at slot 0.
     - ``+test=config``
   * - DR-4
     - A core reset drops the acknowledge while the request is high, a
       3 ns pulse that ``clk_reg`` may or may not see.
     - serious
     - The core side of the handshake is reset only by the register-port
       reset, synchronized into ``clk_core``. A write acknowledged before or
       during a core reset is lost, as the interface specification says.
     - ``+test=core_reset`` (several ``clk_reg`` phases)
   * - DR-5
     - After a header with two bit errors the word count is unknown. The
       parser reads payload as headers and locks onto a false one.
     - serious
     - The receiver drops input and searches every byte offset of every
       word for a VSS with a zero syndrome, with correction off.
     - ``+test=header_errors``
   * - DR-6
     - A chunk's odd last word waits for a partner that comes only after
       blanking, and the merge reads an unwritten word.
     - serious
     - A word is written as soon as a chunk ends in it, and again when it
       is complete. A chunk's descriptor is sent only after the write of its
       last word.
     - ``+test=odd_sizes``
   * - DR-7
     - The catch-up rate ignored the PCS rate and the parity overhead, and
       a workload with ``pcs_ready`` always high can never build a backlog.
     - serious
     - Rates, catch-up and the lag absorbed are derived in the
       specification from the UHBR20 rate, the allocation and the parity.
     - ``+test=uhbr_lag``
   * - DR-8
     - With every M9 strap a feed, sign-off sees only the block's own drop,
       about 0.2%, and cannot fail.
     - serious
     - Sign-off feeds each rail at bump sites on a 50 um grid as points
       under a 16 um pad. The integration notes state the assumption.
     - sign-off ``ir`` check: 1.29% VDD, 1.90% VSS on ``route_943_f``
       with bumps at 25 and 50 um, then 1.34% and 1.38% with the map moved
       17 um west (``ir_f_bumps``, ``runs/ir_943.rst``); 1.34% and 1.39%
       on ``route_943_j`` and ``route_943_k``
   * - DR-9
     - Closing the base at exactly 943 ps leaves repaired paths at zero
       slack, and the wide funnel and slot paths spend the ECO's 4% budget.
     - serious
     - Synthesis at 909 ps, placement, tree and repair at 943 ps with a
       20 ps margin. Each routed run counts endpoints under 34 ps of slack
       and the cells on their paths.
     - placement runs (synthesis and margin); ``make eco-paths`` on each
       final database: 40 endpoints, 343 cells, 0.73% on ``route_943_f``;
       75, 592, 1.20% on ``route_943_i``; 155, 668, 1.36% on
       ``route_943_j``; 156, 690, 1.41% on ``route_943_k``, and 0
       endpoints after the ECO rounds of ``eco909_k``
   * - DR-10
     - The port-register skew limit is 5% of the period, 47 ps at 943 ps
       but 45 ps at 909 ps, and the tree is frozen for the ECO.
     - minor
     - The tree stage takes the port registers as sign-off counts them
       (231) and balances them to within 20 ps of the mean at both
       corners.
     - sign-off ``clocks`` check of ``route_943_f`` (missed, 101.1 ps on a
       scan chain's first flop, which the tree stage did not count), of
       ``route_943_i`` (missed, 51.6 ps at SS on DSI input registers) and
       of ``route_943_j`` (met: 25.5 ps at SS, 23.1 ps at FF, after a
       balance judged pass by pass at 20 ps, ``runs/closure_943_j.rst``)
       and of ``route_943_k`` (met: 29.4 ps at SS, 16.8 ps at FF,
       ``runs/closure_943_k.rst``)
   * - DR-11
     - The shift SDC's 2 ns port delays seem to undercut the 8 ns
       register-port budget.
     - none
     - No change. The register-port budget applies in ``func``. In
       ``shift`` every port is held to the shift budget.
     - sign-off ``sdc`` check in both modes
   * - R2-1
     - The framer put an MTP header in slot 0, which in 128b/132b is a
       payload slot, so a sink set to slots 0 to 31 takes the header as
       stream data, and a 64-slot allocation cannot be met.
     - serious
     - No MTP header. All 64 slots can be allocated, and the stream rate
       has no 63/64 factor.
     - ``+test=slots``
   * - R2-2
     - A link a line late at frame start held the other link's words in a
       128-entry FIFO, which overflowed after 128 cycles and lost about 900
       words, while the reorder buffer sized for the lag stayed empty.
       Deskew overflow was not an abort cause.
     - serious
     - Each link drains into its reorder buffer from its own VSS. The merge
       pairs the frames and checks lines. A deskew overflow aborts.
     - ``+test=lag_ready``, ``+test=uhbr_lag``
   * - R2-3
     - Packets in a burst are not word-aligned, so after a 4,096-byte
       packet a VSS straddles two words and a search at word boundaries
       never finds it.
     - serious
     - The interface specification states that packets are back to back at
       any byte offset. The parser and the VSS search work at all four
       byte offsets.
     - ``+test=header_errors``, ``+test=odd_sizes``
   * - R2-4
     - The leading link processes the start of a frame with the previous
       geometry before the common frame start is known.
     - serious
     - One snapshot at the first VSS of a frame pair, used by both links at
       their own VSS.
     - ``+test=config``
   * - R2-5
     - A geometry or slot change takes several writes, and a frame start or
       MTP boundary between them loads half a setting.
     - serious
     - Each set has a commit register. A set loads only after a commit, and
       writes after the commit wait for the next one.
     - ``+test=config``
   * - M-1
     - Found by the protocol model, not by a reviewer. An abort that falls
       between the two links' VSS clears the pairing, so one link drops the
       frame that the other takes, and from then on every pair holds frame
       N + 1 of one link with frame N of the other, with no check that sees
       it.
     - serious
     - An abort keeps the pairing. The partner of a dropped frame is refused
       as a frame lag, and both links resume at their next VSS. This change
       of the plan was checked again by the protocol model.
     - ``make model`` (protocol model), ``+test=overflow``
   * - M-2
     - A chunk error aborts link 0's frame, and link 1's VSS of the same
       picture reaches the pairing in the abort cycle. Its receiver drops
       the frame, but the pairing ignores the VSS, so link 0 is marked
       dropped and the next clean picture is refused as a frame lag. With
       both links paired and link 1's next VSS in the abort cycle, link 0's
       next VSS starts a pair that no picture completes.
     - serious
     - A VSS in the abort cycle is paired as in any other cycle, and
       whatever is still unpaired after the abort is marked dropped. The
       order of a VSS and an abort a few cycles apart is free.
     - ``make model`` (protocol model), ``+test=abort_vss_wait``,
       ``+test=abort_vss_next``
   * - M-3
     - Link 0 loses a VSS to a two-bit header error, or ``CTRL.enable`` is
       set between the two VSS of a picture. The pairing counts VSS alone,
       so every later pair joins two pictures and no error shows it. With
       pictures longer than a reorder buffer, the waiting link overflows,
       its dropped mark refuses the other link's next VSS, and no picture is
       merged again.
     - serious
     - A skew bound of two lines, set by the reorder buffer. An unpaired VSS
       expires at its link's third line start, or at the last chunk of a
       frame of one or two lines, and its frame is aborted as a frame lag.
       A dropped mark expires at the same bound without a frame lag.
     - ``make model`` (protocol model), ``+test=lost_vss``,
       ``+test=lost_vss_long``, ``+test=enable_late``
   * - M-4
     - Link 0's last chunk of a complete frame is followed at once by the
       VSS of the next picture and a compressed packet before any HSS, a
       chunk error of that picture. The merge is still reading the complete
       frame, and the abort clears the staging queue, the current chunk, the
       reorder buffers' pointers and the packer. With 64-byte chunks, four
       slices and two lines, 704 of the frame's 1024 bytes reach the PCS and
       ``FRAMES_SENT`` does not count it. With ``pcs_ready`` low, 32 bytes
       get out.
     - serious
     - The abort is scoped to its frame. A cause of a later frame is held
       until the last read of the frame being read has passed its data to
       the packer, and that abort leaves the packer alone. A cause of the
       frame being read aborts at once and flushes the packer. A frame
       starts only when the previous frame's reads are done and the packer
       holds none of its bytes.
     - ``make model`` (pipeline model), ``+test=next_abort`` and
       ``+test=next_abort_stall`` in the run
       ``+test=abort_vss_wait,abort_vss_next,lost_vss,lost_vss_long,enable_late,next_abort,next_abort_stall``
   * - M-5
     - Chunks of 17 to 40 bytes at the rated input, for example 17-byte
       chunks in eight slices of eight lines with a word on each link in
       every cycle, or 24 to 40-byte chunks with ``pcs_ready`` at the UHBR20
       duty. Each chunk started a new word and a read carried one chunk, so
       a 17-byte chunk took two reads, and a write won every bank conflict,
       which refused 294 of 1,010 reads. The merge carried less than
       arrived, and link 1's descriptor table overflowed (``ABORT_CAUSE``
       bit 3) with 48 entries as with 16.
     - serious
     - Chunks are stored without gaps. Words wait for their bank in a write
       queue of two, and a read takes its pair unless the queue is full. One
       read carries the end of a chunk and the start of the next chunk of
       the same link. The specification derives the read and write rates
       that this needs against those available.
     - the run ``+test=rate_17,rate_18,rate_24,rate_33,rate_40,rate_48,rate_64``,
       ``make bench-entries16``
   * - M-6
     - Three cases at the ports. With ``pcs_ready`` low from before the
       first VSS, four whole pictures queued, and a compressed packet before
       the first HSS of picture 5 on one link, pictures 2 to 4 and 6 were
       lost as well (``FRAMES_SENT`` 1), because the abort cleared every
       table, buffer pointer and FIFO. Pictures of one 16-byte chunk a link
       at full input overflowed the tables after about 210 pictures, because
       a frame started only when the reads and the packer were empty. With
       16 entries, eight 16-byte slices in step at the UHBR20 duty
       overflowed link 1's table in one of four runs.
     - serious
     - Nothing is cleared by an abort. A cause cuts its link's frame short
       with a mark in the link's descriptors, and the merge drops that frame
       when it reaches the mark, so frames ahead of it and behind it are
       merged whole. A frame starts as soon as both heads are frame
       descriptors with the same pair tag. Chunks of a dropped frame step
       through the reads without data, and a drop entry removes its partial
       word from the packer.
     - ``+test=abort_queued_0``, ``+test=abort_queued_1``,
       ``+test=start_rate_1``, ``+test=start_rate_4``,
       ``+test=slices8_in_step``, ``+test=slices8_in_step_split``,
       ``+test=header_errors``, ``+test=overflow``, ``make bench-entries16``
   * - M-7
     - One link loses the VSS of five or more pictures in a row to
       uncorrectable headers and stays in Search. With 3-bit pair tags the
       other link's unpaired frames waited in its table for a frame
       descriptor at the other head, and when the silent link came back the
       tags no longer ordered the two heads, so halves of different
       pictures were merged from then on.
     - serious
     - Tags are 8 bits. A head frame whose pairing is decided is dropped
       alone when the other link has no frame in its table and no frame
       mark on the way.
     - ``+test=silent_link_0``, ``+test=silent_link_1``
   * - R3-1
     - Link 1 leads with 4096-byte lines by up to the skew bound of two
       lines. Its line 0 can be read only after link 0's line 0, so link 1
       holds three lines and more before it frees a word, and its buffer
       overflows for a lead of more than about 1,140 cycles at the UHBR20
       duty. Every picture is lost while the lead lasts. With link 0
       leading, the buffer holds the lag.
     - serious
     - Each read frees the words before the entry after it, so link 1's
       line comes free as it is read. The merge has the link whose chunk it
       waits for send that chunk in pieces as it arrives, and link 1's
       writer holds its deskew FIFO while its buffer is nearly full instead
       of overflowing. Either link is held up to the bound at every line
       length and both duties.
     - ``+test=bound_4096``, ``+test=bound_3840``, ``+test=bound_3584``,
       ``+test=bound_2048x2``, ``+test=bound_512x8``, each with a ``_909``
       case at the 909 ps duty, ``+test=lead_4096``, ``+test=lead_2048``, ``make lead-margin``
   * - R3-2
     - The tables fill with 16-byte chunks while ``pcs_ready`` is low, the
       buffer fills further with chunks whose descriptors were lost, and a
       geometry of 4096-byte chunks follows. Once the known chunks are read,
       no chunk fits and no descriptor is left to free the lost chunks'
       words, so every later picture is cut.
     - serious
     - An error descriptor carries the writer's pointer, and its removal
       frees the link's words before it. One word of each buffer always
       stays free, so the pointer of a full buffer is never taken for an
       empty one. The first frame descriptor that a table takes after a
       loss carries the frame's first word, and its removal frees the lost
       chunks' words before the next picture needs them.
     - ``+test=buffer_release``, ``+test=table_loss_16``,
       ``+test=table_loss_48``
   * - R3-3
     - An uncorrectable header inside a frame sends the receiver to Search
       with no mark, so the merge waits for that link's next VSS while the
       other link fills its buffer and loses the next picture too.
     - medium
     - The receiver writes an error mark when it leaves Frame for Search,
       and the merge drops the frame at once as a lost chunk.
     - ``+test=fatal_in_frame``
   * - R3-4
     - One link stops in the last line of a frame. The frame stays the one
       being taken, so the other link's frames wait, and when the link comes
       back 256 pictures later the 8-bit tags have wrapped and halves of
       different pictures are merged.
     - serious
     - A frame being taken, or one at a head, that is 128 tags behind the
       latest is dropped as a frame lag.
     - ``+test=stop_mid_frame``
   * - R3-5
     - The rates section said a second lag must not come within 3.9 us of
       the first. A late link stays late for its whole frame, so a second
       lag adds to the first, and the spare rate clears only an output-side
       backlog.
     - medium
     - The text is corrected.
     - none, text only
   * - R3-6
     - Link 1 sends an extra line whose chunk starts in the entry of the
       frame's last read. If joined, that read would carry bytes of the
       dropped chunk into the frame.
     - medium
     - The RTL joins only chunks that are both kept or both dropped, and
       the specification now says so.
     - ``+test=extra_line``
   * - R3-7
     - Search takes any VSS header with a zero syndrome, whatever its data
       bytes, so compressed payload scanned after a lost framing can give
       false VSS headers.
     - medium
     - None in this change, which leaves the receivers' search as it was.
       Listed open in the README.
     - none
   * - R3-8
     - The pairing table gave the current geometry for a VSS that replaces
       its own link's unpaired VSS, next to a rule that takes the pending
       set.
     - low
     - The row now says that the new VSS keeps the older one's snapshot.
     - none, text only
   * - R3-9
     - An excess slice that starts inside the word of the last slice's end
       takes that word's bytes of the last slice with it, so whether the
       frame is dropped depends on the byte alignment.
     - low
     - The specification states both outcomes.
     - none, text only
   * - R3-10
     - The active line is taken from link 0's slice 0, so a line with no
       chunks on both links is found only at the end of the frame.
     - low
     - None. The frame is still dropped, after some of its whole words have
       gone out, which the abort rules allow.
     - none
