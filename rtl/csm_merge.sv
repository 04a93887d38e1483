// Merge controller: descriptor tables, picture-order reads, buffer release and frame abort.
module csm_merge
  import csm_pkg::*;
#(
  parameter int DESC_ENTRIES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [1:0]         desc_valid,
  input  descriptor_t        desc_0,
  input  descriptor_t        desc_1,

  output logic [1:0]         read_valid,
  output rob_entry_t         read_entry_0,
  output rob_entry_t         read_entry_1,
  input  logic [1:0]         read_accept,
  input  logic [127:0]       read_data_0,
  input  logic [127:0]       read_data_1,

  output logic [1:0]         free_valid,
  output logic [1:0]         desc_lost,
  output logic [1:0]         piece_request,
  output rob_addr_t          free_addr_0,
  output rob_addr_t          free_addr_1,

  output logic               pack_valid,
  output logic [127:0]       pack_data,
  output pack_side_t         pack_side,
  input  logic               pack_credit,

  input  logic [1:0]         vss,
  input  logic [1:0]         mark_lost,
  input  logic [1:0]         pair_waiting,
  input  logic [TAG_W-1:0]   pair_tag,

  input  logic [CAUSE_W-1:0] abort_request,
  input  logic [1:0]         chunk_error,
  output logic               abort,
  output logic [CAUSE_W-1:0] abort_cause,
  output logic               frame_done,
  output logic               frame_active,
  output logic [5:0]         desc_used_0,
  output logic [5:0]         desc_used_1
);

  localparam int PTR_W = 6;
  localparam int INDEX_W = (DESC_ENTRIES > 32) ? 6 : (DESC_ENTRIES > 16) ? 5 : 4;
  localparam int READS_W = 9;
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(DESC_ENTRIES - 1);
  localparam logic [PTR_W-1:0] FULL = PTR_W'(DESC_ENTRIES);
  localparam int CREDIT_W = 4;
  localparam logic [CREDIT_W-1:0] CREDITS_FULL = CREDIT_W'(PACK_QUEUE);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // CAUSES AND ABORT
  // A cause is reported when it is seen. abort marks each frame that the
  // merge drops, which is the frame that a cause cut short, or a frame that
  // has no partner.
  logic [CAUSE_W-1:0] cause_now;
  logic [1:0]         desc_overflow;
  logic               lost_chunk;
  logic               line_mismatch;
  logic               stray_chunk;        // a chunk descriptor where a frame descriptor is expected
  logic               cut;                // the expected link's frame is cut short
  logic               frame_abort;        // the frame being taken is dropped
  logic               frame_stale;        // the frame being taken is 128 tags old
  logic [1:0]         unpaired;           // this link's head frame has no partner

  always_comb begin
    cause_now = abort_request;
    cause_now[CAUSE_DESC_OVERFLOW_0] = desc_overflow[0];
    cause_now[CAUSE_DESC_OVERFLOW_1] = desc_overflow[1];
    cause_now[CAUSE_LOST_CHUNK] = lost_chunk | stray_chunk;
    cause_now[CAUSE_LINE_MISMATCH] = line_mismatch;
    cause_now[CAUSE_FRAME_LAG] = abort_request[CAUSE_FRAME_LAG] | (|unpaired) | frame_stale;
    cause_now[CAUSE_CHUNK_LENGTH] = |chunk_error;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      abort <= 1'b0;
      abort_cause <= '0;
    end else begin
      abort <= frame_abort | (|unpaired);
      abort_cause <= cause_now;
    end
  end

  // Each table's clock gates take reset from a register of their own, which
  // keeps the reset of the control state off a net of a hundred loads.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= reset | reset_q;
  end

  // DESCRIPTOR TABLES
  // Each table is a queue in arrival order. The head entry is copied into a
  // register so that the order checks never read through the queue. A
  // descriptor that finds the table full cuts the link's frame short, so the
  // table drops the frame's later descriptors and takes the next frame
  // descriptor that fits.
  descriptor_t [1:0]  desc_in;
  descriptor_t [1:0]  head;
  logic [1:0]         head_valid;
  logic [1:0]         pop;
  logic [1:0]         push;
  logic [PTR_W-1:0]   count [2];
  logic [1:0]         table_skip;         // the table drops descriptors up to the next frame descriptor

  assign desc_in[0] = desc_0;
  assign desc_in[1] = desc_1;

  for (genvar l = 0; l < 2; l++) begin : g_table
    descriptor_t [DESC_ENTRIES-1:0] entry;
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_next;
    logic             full;
    logic [PTR_W-1:0] fill;
    logic             several;          // two entries or more
    logic             grow;
    logic             shrink;
    logic             head_load;
    descriptor_t      head_next;
    descriptor_t      head_q;
    logic             head_clk;
    logic             skipping;         // the frame lost a descriptor

    assign table_skip[l] = skipping;

    assign count[l] = fill;
    assign full = fill == FULL;
    assign push[l] = desc_valid[l] & ~full & ~(skipping & ~desc_in[l].frame);
    assign desc_overflow[l] = desc_valid[l] & full;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        skipping <= 1'b0;
      end else if (desc_overflow[l]) begin
        skipping <= 1'b1;
      end else if (push[l] & desc_in[l].frame) begin
        skipping <= 1'b0;
      end
    end

    // entries
    for (genvar i = 0; i < DESC_ENTRIES; i++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      descriptor_t value;

      assign entry_write = push[l] & (write_ptr == PTR_W'(i));

      csm_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | gate_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= desc_in[l];
      end

      assign entry[i] = value;
    end

    // entry after the head
    descriptor_t second;

    always_comb begin
      second = '0;
      for (int i = 0; i < DESC_ENTRIES; i++) begin
        if (read_next[INDEX_W-1:0] == INDEX_W'(i)) begin
          second = second | entry[i];
        end
      end
    end

    // pointers and fill
    // Every candidate is formed from the registered fill, so that a late pop
    // only selects among them.
    assign grow = push[l] & ~pop[l];
    assign shrink = pop[l] & ~push[l];

    always_ff @(posedge clk) begin
      if (reset_q) begin
        write_ptr <= '0;
        read_next <= PTR_W'(1);
        fill <= '0;
        several <= 1'b0;
        head_valid[l] <= 1'b0;
      end else begin
        if (push[l]) begin
          write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
        end
        if (pop[l]) begin
          read_next <= (read_next == LAST_PTR) ? '0 : read_next + 1'b1;
        end
        if (grow) begin
          fill <= fill + 1'b1;
          several <= head_valid[l];
          head_valid[l] <= 1'b1;
        end else if (shrink) begin
          fill <= fill - 1'b1;
          several <= fill > PTR_W'(2);
          head_valid[l] <= several;
        end
      end
    end

    // head prefetch
    // The source of the next head depends on the fill alone, so a pop only
    // opens the clock gate.
    assign head_next = several ? second : desc_in[l];
    assign head_load = pop[l] | (push[l] & ~head_valid[l]);

    csm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load | gate_reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= head_next;
    end

    assign head[l] = head_q;
  end

  assign desc_lost = desc_overflow;
  assign desc_used_0 = count[0];
  assign desc_used_1 = count[1];

  // ORDER
  // Frame start takes both frame descriptors when their pair tags agree, and
  // otherwise drops the older one's frame alone. Then each active line takes
  // last_slice + 1 chunks of link 0 and as many of link 1. Both heads are
  // checked at once and the expected link picks the result.
  logic [LINE_W-1:0]   last_line;
  logic [SLICE_W-1:0]  last_slice;
  logic [LINE_W-1:0]   line_count;
  logic                in_frame;
  logic                frame_start;
  logic                order_link;
  logic [SLICE_W-1:0]  order_slice;
  logic [LINE_W-1:0]   active_line;
  logic                line_start;
  logic                frame_last;
  logic [1:0]          head_frame;
  logic [1:0]          head_error;       // error descriptor
  logic [1:0]          head_cut;         // error descriptor, or frame descriptor after a cut
  logic [1:0]          head_lost;        // the error descriptor follows an uncorrectable header
  logic [1:0]          head_chunk;
  logic [1:0]          slice_wrong;
  logic [1:0]          line_wrong;
  logic [1:0]          expected;         // order_link one-hot, for the checks alone
  logic [1:0]          take_link;
  logic                take;
  logic                take_ready;
  logic                staged_room;
  logic                both_frames;
  logic                paired;
  logic [TAG_W-1:0]    tag_step;
  logic                older_0;          // link 0's head frame came before link 1's
  logic [1:0]          alone;            // the head frame's pairing is decided and the other link has no frame
  logic [1:0]          stale;            // the head frame is 128 tags or more behind the latest
  logic [TAG_W-1:0]    frame_tag;        // tag of the frame being taken
  logic [TAG_W-1:0]    frame_age;
  logic [1:0]          discard;          // the link's descriptors up to its next frame descriptor are dropped
  logic [1:0]          clearing;         // the head is dropped
  logic [1:0]          freeing;          // a dropped chunk is staged to free its words
  logic                read_idle;        // no chunk is staged or being read
  logic [1:0]          error_release;    // an error descriptor is removed and frees up to its pointer
  logic [1:0]          release_wait;     // a flagged frame descriptor was removed and its release is due
  logic [1:0]          frame_release;    // the due release frees up to the frame's first word
  rob_addr_t           release_word [2];

  assign line_start = expected[0] & (order_slice == '0);
  assign frame_last = expected[1] & (order_slice == last_slice) & (line_count == last_line);

  for (genvar l = 0; l < 2; l++) begin : g_check
    assign head_frame[l] = head_valid[l] & head[l].frame;
    assign head_error[l] = head_valid[l] & ~head[l].frame & (head[l].length[LEN_W-1:4] == '0);
    assign head_cut[l] = head_error[l] | (head_frame[l] & head[l].length[0]);
    assign head_lost[l] = head[l].slice[0];
    assign head_chunk[l] = head_valid[l] & ~head[l].frame & (head[l].length[LEN_W-1:4] != '0);
    assign slice_wrong[l] = head[l].frame | (head[l].slice != order_slice);
    assign line_wrong[l] = head[l].line != active_line;
  end

  // checks
  // A head that disagrees now will disagree when it is taken, so the checks
  // do not wait for room in the staging queue. A cut where a chunk is
  // expected drops the frame without a lost chunk, because its cause has
  // been reported already. An empty table that drops descriptors is a cut
  // too: the chunk expected from it was lost, and waiting for the link's
  // next frame descriptor would let the other table overflow meanwhile.
  always_comb begin
    lost_chunk = 1'b0;
    line_mismatch = 1'b0;
    cut = 1'b0;
    if (in_frame) begin
      cut = |(expected & (head_cut | (table_skip & ~head_valid)));
      lost_chunk = (expected[0] & head_valid[0] & ~head_cut[0] & (slice_wrong[0] | (line_wrong[0] & ~line_start)))
                 | (expected[1] & head_valid[1] & ~head_cut[1] & slice_wrong[1])
                 | (|(expected & head_error & head_lost));
      line_mismatch = expected[1] & head_chunk[1] & ~slice_wrong[1] & line_wrong[1];
    end
  end

  // A frame still being taken, or waiting at a head, when 128 newer tags
  // have been given is dropped as a frame lag. Tags in the tables then stay
  // within 127 of each other, so their order is never taken the wrong way
  // round after a long silence of one link or a long stall of the PCS.
  assign frame_age = pair_tag - frame_tag;
  assign frame_stale = in_frame & frame_age[TAG_W-1];
  assign frame_abort = cut | lost_chunk | line_mismatch | frame_stale;

  // A piece leaves the order where it is, and the chunk's last piece moves
  // it on.
  logic taken_more;

  assign taken_more = order_link ? head[1].more : head[0].more;

  assign take_link[0] = expected[0] & head_chunk[0] & ~slice_wrong[0] & (line_start | ~line_wrong[0]) & ~release_wait[0];
  assign take_link[1] = expected[1] & head_chunk[1] & ~slice_wrong[1] & ~line_wrong[1] & ~release_wait[1];
  assign take_ready = in_frame & staged_room & ~frame_stale;
  assign take = take_ready & (|take_link);

  // piece request
  // The link whose chunk the frame waits for, with its table empty, sends
  // the chunk in pieces as it is written.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      piece_request <= '0;
    end else begin
      piece_request <= {2{in_frame}} & expected & ~head_valid;
    end
  end

  // pairing
  // Tags step by one for each frame, so of two unequal tags the older is the
  // one that the other leads by 1 to 127.
  assign both_frames = ~in_frame & (&head_frame);
  assign paired = head[0].start.row == head[1].start.row;
  assign tag_step = head[1].start.row - head[0].start.row;
  assign older_0 = ~tag_step[TAG_W-1];
  assign frame_start = both_frames & paired;
  assign unpaired[0] = (both_frames & ~paired & older_0) | alone[0] | (stale[0] & ~frame_start);
  assign unpaired[1] = (both_frames & ~paired & ~older_0) | alone[1] | (stale[1] & ~frame_start);

  // marks in flight
  // Frame marks on their way from a receiver to its table: counted at the
  // VSS and taken off when the table is offered the frame descriptor or the
  // deskew FIFO loses the mark. A head frame whose VSS no longer waits for a
  // partner is dropped alone once the other link has no frame in its table
  // and none on the way, so a silent link never leaves the other's frames
  // waiting in its table.
  logic [7:0] in_flight [2];

  for (genvar l = 0; l < 2; l++) begin : g_flight
    logic offered;
    logic decided;

    assign offered = desc_valid[l] & desc_in[l].frame;
    assign decided = ~(pair_waiting[l] & (pair_tag == head[l].start.row));
    assign alone[l] = ~in_frame & head_frame[l] & ~head_valid[1-l] & (in_flight[1-l] == '0) & decided;

    logic [TAG_W-1:0] head_age;

    assign head_age = pair_tag - head[l].start.row;
    assign stale[l] = ~in_frame & head_frame[l] & head_age[TAG_W-1];

    always_ff @(posedge clk) begin
      if (reset_q) begin
        in_flight[l] <= '0;
      end else begin
        in_flight[l] <= in_flight[l] + 8'(vss[l]) - 8'(mark_lost[l]) - 8'(offered);
      end
    end
  end

  // dropping
  // Outside a frame, and while a link discards the rest of a dropped frame,
  // every head that is not a frame descriptor is dropped. A chunk goes
  // through the staging queue so that its words are freed in order.
  for (genvar l = 0; l < 2; l++) begin : g_clear
    assign clearing[l] = head_valid[l] & ~head[l].frame & (discard[l] | ~in_frame);

    always_ff @(posedge clk) begin
      if (reset_q) begin
        discard[l] <= 1'b0;
      end else if (frame_abort | unpaired[l]) begin
        discard[l] <= 1'b1;
      end else if (head_frame[l]) begin
        discard[l] <= 1'b0;
      end
    end
  end

  assign stray_chunk = |(head_chunk & ~discard) & ~in_frame;
  assign freeing[0] = clearing[0] & head_chunk[0] & staged_room & ~release_wait[0];
  assign freeing[1] = clearing[1] & head_chunk[1] & staged_room & ~release_wait[1] & ~freeing[0];

  for (genvar l = 0; l < 2; l++) begin : g_pop
    assign pop[l] = frame_start | unpaired[l] | (take_ready & take_link[l]) | error_release[l] | freeing[l];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
    end else if (frame_abort | (take & frame_last & ~taken_more)) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_tag <= head[0].start.row;
      last_line <= head[0].line;
      last_slice <= head[0].slice;
      line_count <= '0;
      order_link <= 1'b0;
      expected <= 2'b01;
      order_slice <= '0;
    end else if (take & ~taken_more) begin
      if (order_slice != last_slice) begin
        order_slice <= order_slice + 1'b1;
      end else begin
        order_slice <= '0;
        order_link <= ~order_link;
        expected <= {expected[0], expected[1]};
        if (order_link) begin
          line_count <= line_count + 1'b1;
        end
      end
    end
    if (take & line_start) begin
      active_line <= head[0].line;
    end
  end

  // STAGING QUEUE
  // Two chunks wait between the checks and the reads, so the checks never
  // depend on a read being accepted in the same cycle. A chunk's bytes are
  // counted across 16-byte entries from its first byte in the start entry.
  // Each place records whether its chunk is dropped and whether it belongs
  // to the frame being taken, which an abort of that frame drops.
  typedef struct packed {
    logic               link;
    rob_entry_t         start;
    logic [3:0]         first_byte;
    logic [READS_W-1:0] reads;            // reads minus one
    logic [3:0]         last_byte;
    logic               frame_last;
  } staged_t;

  logic [3:0]       first_position [2];
  logic [LEN_W-1:0] last_position [2];
  logic         stage_link;
  logic         stage_write;
  staged_t      staged_in;
  staged_t      staged [2];
  logic [1:0]   staged_valid;
  logic [1:0]   staged_discard;
  logic [1:0]   staged_current;
  logic         staged_write;             // slot written next
  logic         staged_read;              // slot read next
  logic         staged_take;

  for (genvar l = 0; l < 2; l++) begin : g_position
    assign first_position[l] = {head[l].start.half, head[l].start_byte};
    assign last_position[l] = LEN_W'(first_position[l]) + head[l].length - 1'b1;
  end

  assign stage_link = in_frame ? order_link : ~freeing[0];
  assign stage_write = take | (|freeing);
  assign staged_in.link = stage_link;
  assign staged_in.start = stage_link ? {head[1].start.row, head[1].start.pair} : {head[0].start.row, head[0].start.pair};
  assign staged_in.first_byte = stage_link ? first_position[1] : first_position[0];
  assign staged_in.reads = stage_link ? READS_W'(last_position[1][LEN_W-1:4]) : READS_W'(last_position[0][LEN_W-1:4]);
  assign staged_in.last_byte = stage_link ? last_position[1][3:0] : last_position[0][3:0];
  assign staged_in.frame_last = in_frame & frame_last & ~taken_more;
  assign staged_room = ~(&staged_valid);

  for (genvar k = 0; k < 2; k++) begin : g_staged
    logic    slot_clk;
    staged_t slot;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_write & (staged_write == 1'(k))) | reset_q),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= staged_in;
    end

    assign staged[k] = slot;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        staged_discard[k] <= 1'b0;
        staged_current[k] <= 1'b0;
      end else if (stage_write & (staged_write == 1'(k))) begin
        staged_discard[k] <= ~in_frame;
        staged_current[k] <= in_frame;
      end else begin
        if (frame_abort & staged_current[k]) begin
          staged_discard[k] <= 1'b1;
        end
        if (frame_start) begin
          staged_current[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      staged_valid <= '0;
      staged_write <= 1'b0;
      staged_read <= 1'b0;
    end else begin
      if (stage_write) begin
        staged_valid[staged_write] <= 1'b1;
        staged_write <= ~staged_write;
      end
      if (staged_take) begin
        staged_valid[staged_read] <= 1'b0;
        staged_read <= ~staged_read;
      end
    end
  end

  // READS
  // The current chunk issues one read a cycle while credits last. A refused
  // read is offered again with the same entry. When the next chunk of the
  // same link starts in the entry of the last read and is already staged,
  // that read carries the bytes of both, and the next chunk goes on from the
  // entry after it. A dropped chunk steps through its entries without reads
  // and frees its words like a read one.
  logic               current_valid;
  logic               current_link;
  logic               current_discard;
  logic               current_current;    // belongs to the frame being taken
  rob_entry_t         current_entry;
  rob_entry_t         entry_after;
  logic [READS_W-1:0] current_left;       // reads after this one
  logic               current_first;
  logic [3:0]         current_first_byte;
  logic [3:0]         current_last_byte;
  logic               current_frame_last;
  logic               current_last_read;  // current_left is zero
  logic               shared;             // the last read also starts the waiting chunk
  logic               accept;
  logic               step;
  logic               advance;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic               current_valid_next;
  logic               current_link_next;
  logic               current_discard_next;
  logic               waiting_discard;
  logic               waiting_current;
  staged_t            waiting;

  // An error descriptor frees the words before its write pointer, which may
  // hold chunks whose descriptors the table lost. It waits until the reads
  // are idle so that no staged chunk of its link is freed after it.
  //
  // A frame descriptor with the release flag (the first that the table took
  // after it lost one of the link's descriptors) frees the words before its
  // frame's first word, which hold the chunks whose descriptors were lost.
  // Its removal makes the release due. Until the reads are idle and the
  // release is made, the link stages no chunk and removes no error
  // descriptor, so its frees stay in order. A second flagged frame
  // descriptor removed meanwhile gives the later word.
  assign read_idle = ~(|staged_valid) & ~current_valid;
  assign frame_release[0] = release_wait[0] & read_idle;
  assign frame_release[1] = release_wait[1] & read_idle & ~release_wait[0];
  assign error_release[0] = clearing[0] & head_error[0] & read_idle & ~(|release_wait);
  assign error_release[1] = clearing[1] & head_error[1] & read_idle & ~(|release_wait) & ~error_release[0];

  for (genvar l = 0; l < 2; l++) begin : g_release
    logic flagged;                        // a flagged frame descriptor is removed

    assign flagged = pop[l] & head_frame[l] & head[l].length[LEN_W-1];

    always_ff @(posedge clk) begin
      if (reset_q) begin
        release_wait[l] <= 1'b0;
      end else if (flagged) begin
        release_wait[l] <= 1'b1;
      end else if (frame_release[l]) begin
        release_wait[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (flagged) begin
        release_word[l] <= head[l].length[$bits(rob_addr_t):1];
      end
    end
  end

  assign waiting = staged[staged_read];
  assign waiting_discard = staged_discard[staged_read];
  assign waiting_current = staged_current[staged_read];
  assign accept = |(read_valid & read_accept);
  assign step = current_valid & current_discard;
  assign advance = accept | step;
  assign staged_take = staged_valid[staged_read] & (~current_valid | (advance & current_last_read));
  assign entry_after.row = (current_entry.pair == 2'd2) ? current_entry.row + 1'b1 : current_entry.row;
  assign entry_after.pair = (current_entry.pair == 2'd2) ? 2'd0 : current_entry.pair + 1'b1;
  assign shared = current_valid & staged_valid[staged_read] & (waiting.link == current_link)
                & (waiting.start == current_entry) & (waiting_discard == current_discard);

  always_comb begin
    current_valid_next = current_valid;
    current_link_next = current_link;
    current_discard_next = current_discard | (frame_abort & current_current);
    if (staged_take) begin
      current_valid_next = 1'b1;
      current_link_next = waiting.link;
      current_discard_next = waiting_discard | (frame_abort & waiting_current);
    end else if (advance & current_last_read) begin
      current_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      current_valid <= 1'b0;
      current_discard <= 1'b0;
      current_current <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      current_discard <= current_discard_next;
      if (staged_take) begin
        current_current <= waiting_current & ~frame_start;
      end else if (frame_start) begin
        current_current <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    current_link <= current_link_next;
    if (staged_take) begin
      if (shared) begin
        current_entry <= entry_after;
        current_left <= waiting.reads - 1'b1;
        current_last_read <= waiting.reads == READS_W'(1);
        current_first <= 1'b0;
      end else begin
        current_entry <= waiting.start;
        current_left <= waiting.reads;
        current_last_read <= waiting.reads == '0;
        current_first <= 1'b1;
      end
      current_first_byte <= waiting.first_byte;
      current_last_byte <= waiting.last_byte;
      current_frame_last <= waiting.frame_last;
    end else if (advance) begin
      current_entry <= entry_after;
      current_left <= current_left - 1'b1;
      current_last_read <= current_left == READS_W'(1);
      current_first <= 1'b0;
    end
  end

  // ABORT OF THE FRAME BEING TAKEN
  // Bytes that the frame has passed to the packer stay there as whole words.
  // An entry marked drop then ends the frame in the packer and removes its
  // partial word, and no read is offered until it has gone.
  logic frame_sent;                       // a read of the frame being taken was accepted
  logic terminate;
  logic terminate_next;
  logic terminate_now;

  assign terminate_now = terminate & ~accept & (credits != '0);
  assign terminate_next = (terminate & ~terminate_now) | (frame_abort & (frame_sent | (accept & current_current)));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_sent <= 1'b0;
      terminate <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_sent <= 1'b0;
      end else if (accept & current_current) begin
        frame_sent <= 1'b1;
      end
      terminate <= terminate_next;
    end
  end

  // credits
  // Whether a credit is left is decided from the registered count, so the
  // accept of this cycle only selects among the cases. Reads wait from the
  // abort cycle until the drop entry has gone.
  logic spend;
  logic credit_left;

  assign spend = accept | terminate_now;
  assign credit_left = (credits > CREDIT_W'(1)) | ((credits == CREDIT_W'(1)) & (~spend | pack_credit))
                     | ((credits == '0) & pack_credit & ~spend);

  always_comb begin
    credits_next = credits;
    if (spend & ~pack_credit) begin
      credits_next = credits - 1'b1;
    end else if (~spend & pack_credit) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits <= CREDITS_FULL;
      read_valid <= '0;
    end else begin
      credits <= credits_next;
      read_valid[0] <= current_valid_next & ~current_link_next & ~current_discard_next & credit_left & ~terminate & ~frame_abort;
      read_valid[1] <= current_valid_next & current_link_next & ~current_discard_next & credit_left & ~terminate & ~frame_abort;
    end
  end

  assign read_entry_0 = current_entry;
  assign read_entry_1 = current_entry;

  // RETURN AND RELEASE
  // Data of a read accepted in one cycle comes from the macros in the next.
  // Each read or step frees the words before the entry after it, and the
  // last one frees the words before the one that holds the byte after the
  // chunk, which may start the next. A chunk's words are thus freed as it
  // is read, not after its last read.
  logic      pack_link;
  rob_addr_t free_addr;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pack_valid <= 1'b0;
      free_valid <= '0;
      frame_done <= 1'b0;
    end else begin
      pack_valid <= accept | terminate_now;
      free_valid[0] <= (advance & ~current_link) | error_release[0] | frame_release[0];
      free_valid[1] <= (advance & current_link) | error_release[1] | frame_release[1];
      frame_done <= accept & current_last_read & current_frame_last;
    end
  end

  // The link select loads in every cycle because it matters only with
  // pack_valid, so its wide fan-out never feeds back into its own input.
  always_ff @(posedge clk) begin
    pack_link <= current_link;
  end

  always_ff @(posedge clk) begin
    if (terminate_now) begin
      pack_side.drop <= 1'b1;
      pack_side.frame_end <= 1'b1;
      pack_side.first_byte <= 4'd0;
      pack_side.last_byte <= 4'd0;
    end else if (accept) begin
      pack_side.drop <= 1'b0;
      pack_side.first_byte <= current_first ? current_first_byte : 4'd0;
      pack_side.last_byte <= (current_last_read & ~shared) ? current_last_byte : 4'd15;
      pack_side.frame_end <= current_last_read & current_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_release[0]) begin
      free_addr <= release_word[0];
    end else if (frame_release[1]) begin
      free_addr <= release_word[1];
    end else if (error_release[0]) begin
      free_addr <= head[0].start;
    end else if (error_release[1]) begin
      free_addr <= head[1].start;
    end else if (advance) begin
      if (~current_last_read | (current_last_byte == 4'd15)) begin
        free_addr <= {entry_after, 1'b0};
      end else if (current_last_byte >= 4'd7) begin
        free_addr <= {current_entry, 1'b1};
      end else begin
        free_addr <= {current_entry, 1'b0};
      end
    end
  end

  assign pack_data = pack_link ? read_data_1 : read_data_0;
  assign free_addr_0 = free_addr;
  assign free_addr_1 = free_addr;

  // FRAME STATUS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= (in_frame & ~frame_abort) | frame_start | (|staged_valid) | current_valid_next
                      | (accept & current_last_read & current_frame_last);
    end
  end

endmodule
