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
  output rob_addr_t          free_addr_0,
  output rob_addr_t          free_addr_1,

  output logic               pack_valid,
  output logic [127:0]       pack_data,
  output pack_side_t         pack_side,
  input  logic               pack_credit,
  input  logic               pack_empty,
  output logic               pack_flush,

  input  logic [CAUSE_W-1:0] abort_request,
  input  logic [1:0]         chunk_error,
  input  logic [1:0]         deskew_mark,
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

  // ABORT
  logic [CAUSE_W-1:0] cause_next;
  logic [CAUSE_W-1:0] cause_later;        // cause of a frame after the one being read
  logic [CAUSE_W-1:0] cause_now;
  logic [CAUSE_W-1:0] cause_report;
  logic [CAUSE_W-1:0] held;               // causes waiting for the frame's last read
  logic               held_any;           // held is not zero
  logic               release_held;
  logic               abort_next;
  logic               flush_next;
  logic [1:0]         desc_overflow;
  logic [1:0]         desc_overflow_q;
  logic               lost_chunk;
  logic               line_mismatch;
  logic               in_frame;
  logic               frame_start;
  logic               reading;            // the frame has chunks left to read
  logic               clear;
  logic [1:0]         link_later;         // the receiver has passed a later frame mark
  logic [1:0]         table_later;        // the table has seen a later frame descriptor

  // A table overflow joins the causes one cycle late, once an overflowing
  // frame descriptor has been counted, which keeps the descriptor's wide
  // fan-out out of the abort decision. An abort in that cycle has already
  // cleared the lost descriptor, so the late copy is dropped then.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      desc_overflow_q <= '0;
    end else begin
      desc_overflow_q <= desc_overflow;
    end
  end

  always_comb begin
    cause_next = abort_request;
    cause_next[CAUSE_DESC_OVERFLOW_0] = abort_request[CAUSE_DESC_OVERFLOW_0] | (desc_overflow_q[0] & ~abort);
    cause_next[CAUSE_DESC_OVERFLOW_1] = abort_request[CAUSE_DESC_OVERFLOW_1] | (desc_overflow_q[1] & ~abort);
    cause_next[CAUSE_LOST_CHUNK] = abort_request[CAUSE_LOST_CHUNK] | lost_chunk;
    cause_next[CAUSE_LINE_MISMATCH] = abort_request[CAUSE_LINE_MISMATCH] | line_mismatch;
    cause_next[CAUSE_CHUNK_LENGTH] = abort_request[CAUSE_CHUNK_LENGTH] | (|chunk_error);
  end

  // cause frames
  // Once all chunks of the frame are taken, every cause is a later frame's.
  // Before that, an overflow or chunk error of a link is a later frame's when
  // that link has passed a frame mark beyond the frame. Writer causes are
  // judged by the table's frame descriptors and receiver causes by the
  // deskew FIFO's frame marks.
  always_comb begin
    cause_later = '0;
    if (~abort & reading & ~in_frame) begin
      cause_later = '1;
    end else if (~abort & in_frame) begin
      cause_later[CAUSE_ROB_OVERFLOW_0] = table_later[0];
      cause_later[CAUSE_ROB_OVERFLOW_1] = table_later[1];
      cause_later[CAUSE_DESC_OVERFLOW_0] = table_later[0];
      cause_later[CAUSE_DESC_OVERFLOW_1] = table_later[1];
      cause_later[CAUSE_DESKEW_OVERFLOW_0] = link_later[0];
      cause_later[CAUSE_DESKEW_OVERFLOW_1] = link_later[1];
      cause_later[CAUSE_FRAME_LAG] = 1'b1;
      cause_later[CAUSE_CHUNK_LENGTH] = ~(|(chunk_error & ~link_later));
    end
  end

  // decision
  // A held abort is taken once the last read's data has gone to the packer.
  // It leaves the packer alone, which then holds bytes of complete frames
  // only. An abort of the frame being read also flushes the packer.
  assign cause_now = cause_next & ~cause_later;
  assign release_held = held_any & ~reading & ~abort;
  assign abort_next = (|cause_now) | release_held;
  assign flush_next = (|cause_now) & in_frame & ~abort;

  always_comb begin
    cause_report = held | cause_next;
    cause_report[CAUSE_DESC_OVERFLOW_0] = cause_report[CAUSE_DESC_OVERFLOW_0] | desc_overflow[0];
    cause_report[CAUSE_DESC_OVERFLOW_1] = cause_report[CAUSE_DESC_OVERFLOW_1] | desc_overflow[1];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      abort <= 1'b0;
      pack_flush <= 1'b0;
      abort_cause <= '0;
    end else begin
      abort <= abort_next;
      pack_flush <= flush_next;
      abort_cause <= cause_report;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= '0;
      held_any <= 1'b0;
    end else begin
      held <= held | (cause_next & cause_later);
      held_any <= held_any | (|(cause_next & cause_later));
    end
  end

  // frames ahead
  // Frame marks seen at each deskew FIFO and frame descriptors seen at each
  // table, less the frame starts. A count that saturates reads low, which
  // only turns a later cause into an immediate abort.
  logic [2:0] marks_ahead [2];
  logic [2:0] frames_ahead [2];
  logic [1:0] frame_seen;

  function automatic logic [2:0] ahead_next(input logic [2:0] count, input logic up, input logic down);
    if (up & ~down & (count != 3'd7)) begin
      return count + 3'd1;
    end else if (down & ~up & (count != 3'd0)) begin
      return count - 3'd1;
    end
    return count;
  endfunction

  assign frame_seen[0] = desc_valid[0] & desc_0.frame;
  assign frame_seen[1] = desc_valid[1] & desc_1.frame;

  for (genvar l = 0; l < 2; l++) begin : g_ahead
    assign link_later[l] = (marks_ahead[l] != 3'd0) | deskew_mark[l];
    assign table_later[l] = frames_ahead[l] != 3'd0;

    always_ff @(posedge clk) begin
      if (clear) begin
        marks_ahead[l] <= '0;
        frames_ahead[l] <= '0;
      end else begin
        marks_ahead[l] <= ahead_next(marks_ahead[l], deskew_mark[l], frame_start);
        frames_ahead[l] <= ahead_next(frames_ahead[l], frame_seen[l], frame_start);
      end
    end
  end

  // clear equals reset_q | abort. It is a register of its own so that the
  // clearing of the control state and the gating by abort share no net.
  always_ff @(posedge clk) begin
    clear <= reset | (abort_next & ~reset_q);
  end

  // Each table's clock gates take reset from a register of their own, which
  // keeps the reset of the control state off a net of a hundred loads. The
  // gates of link 1 also open in the abort cycle, which is harmless because
  // the abort empties the table.
  logic [1:0] gate_reset;

  always_ff @(posedge clk) begin
    gate_reset[0] <= reset | reset_q;
    gate_reset[1] <= reset | clear;
  end

  // DESCRIPTOR TABLES
  // Each table is a queue in arrival order. The head entry is copied into a
  // register so that the order checks never read through the queue.
  descriptor_t        desc_in [2];
  descriptor_t [1:0]  head;
  logic [1:0]         head_valid;
  logic [1:0]         pop;
  logic [1:0]         push;
  logic [PTR_W-1:0]   count [2];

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

    assign count[l] = fill;
    assign full = fill == FULL;
    assign push[l] = desc_valid[l] & ~abort & ~full;
    assign desc_overflow[l] = desc_valid[l] & ~abort & full;

    // entries
    for (genvar i = 0; i < DESC_ENTRIES; i++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      descriptor_t value;

      assign entry_write = push[l] & (write_ptr == PTR_W'(i));

      csm_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | gate_reset[l]),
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
      if (clear) begin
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
      .enable      (head_load | gate_reset[l]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= head_next;
    end

    assign head[l] = head_q;
  end

  assign desc_used_0 = count[0];
  assign desc_used_1 = count[1];

  // ORDER
  // Frame start takes both frame descriptors. Then each active line takes
  // last_slice + 1 chunks of link 0 and as many of link 1. Both heads are
  // checked at once and the expected link picks the result.
  logic [LINE_W-1:0]   last_line;
  logic [SLICE_W-1:0]  last_slice;
  logic [LINE_W-1:0]   line_count;
  logic                order_link;
  logic [SLICE_W-1:0]  order_slice;
  logic [LINE_W-1:0]   active_line;
  logic                line_start;
  logic                frame_last;
  logic [1:0]          slice_wrong;
  logic [1:0]          line_wrong;
  logic [1:0]          expected;         // order_link one-hot, for the checks alone
  logic [1:0]          take_link;
  logic                take;
  logic                staged_room;
  logic                start_ready;      // the previous frame has left the reads and the packer queue

  assign line_start = expected[0] & (order_slice == '0);
  assign frame_last = expected[1] & (order_slice == last_slice) & (line_count == last_line);

  for (genvar l = 0; l < 2; l++) begin : g_check
    assign slice_wrong[l] = head[l].frame | (head[l].slice != order_slice);
    assign line_wrong[l] = head[l].line != active_line;
  end

  // checks
  // A head that disagrees now will disagree when it is taken, so the checks
  // do not wait for room in the staging queue.
  always_comb begin
    frame_start = 1'b0;
    lost_chunk = 1'b0;
    line_mismatch = 1'b0;
    if (~abort & ~in_frame) begin
      frame_start = start_ready & (&head_valid) & head[0].frame & head[1].frame;
      lost_chunk = (head_valid[0] & ~head[0].frame) | (head_valid[1] & ~head[1].frame);
    end else if (~abort) begin
      lost_chunk = (expected[0] & head_valid[0] & (slice_wrong[0] | (line_wrong[0] & ~line_start)))
                 | (expected[1] & head_valid[1] & slice_wrong[1]);
      line_mismatch = expected[1] & head_valid[1] & ~slice_wrong[1] & line_wrong[1];
    end
  end

  assign take_link[0] = expected[0] & head_valid[0] & ~slice_wrong[0] & (line_start | ~line_wrong[0]);
  assign take_link[1] = expected[1] & head_valid[1] & ~slice_wrong[1] & ~line_wrong[1];
  assign take = ~abort & in_frame & staged_room & (|take_link);
  assign pop[0] = frame_start | (~abort & in_frame & staged_room & take_link[0]);
  assign pop[1] = frame_start | (~abort & in_frame & staged_room & take_link[1]);

  always_ff @(posedge clk) begin
    if (clear) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
    end else if (take & frame_last) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      last_line <= head[0].line;
      last_slice <= head[0].slice;
      line_count <= '0;
      order_link <= 1'b0;
      expected <= 2'b01;
      order_slice <= '0;
    end else if (take) begin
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
  staged_t      staged_in;
  staged_t      staged [2];
  logic [1:0]   staged_valid;
  logic         staged_write;             // slot written next
  logic         staged_read;              // slot read next
  logic         staged_take;

  for (genvar l = 0; l < 2; l++) begin : g_position
    assign first_position[l] = {head[l].start.half, head[l].start_byte};
    assign last_position[l] = LEN_W'(first_position[l]) + head[l].length - 1'b1;
  end

  assign staged_in.link = order_link;
  assign staged_in.start = order_link ? {head[1].start.row, head[1].start.pair} : {head[0].start.row, head[0].start.pair};
  assign staged_in.first_byte = order_link ? first_position[1] : first_position[0];
  assign staged_in.reads = order_link ? READS_W'(last_position[1][LEN_W-1:4]) : READS_W'(last_position[0][LEN_W-1:4]);
  assign staged_in.last_byte = order_link ? last_position[1][3:0] : last_position[0][3:0];
  assign staged_in.frame_last = frame_last;
  assign staged_room = ~(&staged_valid);

  for (genvar k = 0; k < 2; k++) begin : g_staged
    logic    slot_clk;
    staged_t slot;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((take & (staged_write == 1'(k))) | reset_q),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= staged_in;
    end

    assign staged[k] = slot;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      staged_valid <= '0;
      staged_write <= 1'b0;
      staged_read <= 1'b0;
    end else begin
      if (take) begin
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
  // entry after it.
  logic               current_valid;
  logic               current_link;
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
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic               current_valid_next;
  logic               current_link_next;
  staged_t            waiting;

  assign waiting = staged[staged_read];
  assign accept = |(read_valid & read_accept);
  assign staged_take = staged_valid[staged_read] & (~current_valid | (accept & current_last_read));
  assign entry_after.row = (current_entry.pair == 2'd2) ? current_entry.row + 1'b1 : current_entry.row;
  assign entry_after.pair = (current_entry.pair == 2'd2) ? 2'd0 : current_entry.pair + 1'b1;
  assign shared = current_valid & staged_valid[staged_read] & (waiting.link == current_link)
                & (waiting.start == current_entry);

  always_comb begin
    current_valid_next = current_valid;
    current_link_next = current_link;
    if (staged_take) begin
      current_valid_next = 1'b1;
      current_link_next = waiting.link;
    end else if (accept & current_last_read) begin
      current_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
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
    end else if (accept) begin
      current_entry <= entry_after;
      current_left <= current_left - 1'b1;
      current_last_read <= current_left == READS_W'(1);
      current_first <= 1'b0;
    end
  end

  // credits
  // A flush empties the packer queue, so every credit is back.
  always_comb begin
    credits_next = credits;
    if (pack_flush) begin
      credits_next = CREDITS_FULL;
    end else if (accept & ~pack_credit) begin
      credits_next = credits - 1'b1;
    end else if (~accept & pack_credit) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits <= CREDITS_FULL;
      read_valid <= '0;
    end else begin
      credits <= credits_next;
      read_valid[0] <= current_valid_next & ~current_link_next & (credits_next != '0) & ~abort_next & ~abort;
      read_valid[1] <= current_valid_next & current_link_next & (credits_next != '0) & ~abort_next & ~abort;
    end
  end

  assign read_entry_0 = current_entry;
  assign read_entry_1 = current_entry;

  // RETURN AND RELEASE
  // Data of a read accepted in one cycle comes from the macros in the next.
  // Nothing is passed on in the abort cycle. A release frees the words before
  // the one that holds the byte after the chunk, which may start the next.
  logic      pack_link;
  rob_addr_t free_addr;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pack_valid <= 1'b0;
      free_valid <= '0;
      frame_done <= 1'b0;
    end else begin
      pack_valid <= accept & ~abort_next;
      free_valid[0] <= accept & current_last_read & ~current_link & ~abort_next;
      free_valid[1] <= accept & current_last_read & current_link & ~abort_next;
      frame_done <= accept & current_last_read & current_frame_last & ~abort_next;
    end
  end

  // The link select loads in every cycle because it matters only with
  // pack_valid, so its wide fan-out never feeds back into its own input.
  always_ff @(posedge clk) begin
    pack_link <= current_link;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pack_side.first_byte <= current_first ? current_first_byte : 4'd0;
      pack_side.last_byte <= (current_last_read & ~shared) ? current_last_byte : 4'd15;
      pack_side.frame_end <= current_last_read & current_frame_last;
      if (current_last_byte == 4'd15) begin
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
  assign reading = in_frame | (|staged_valid) | current_valid;
  assign start_ready = ~(|staged_valid) & ~current_valid & ~pack_valid & pack_empty & ~held_any;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= ~abort & (in_frame | frame_start | (|staged_valid) | current_valid_next
                      | (accept & current_last_read & current_frame_last & ~abort_next));
    end
  end

endmodule
