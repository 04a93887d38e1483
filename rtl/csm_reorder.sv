// Reorder buffer of one link: the link's chunk bytes stored back to back in six 64-bit banks, descriptors and 128-bit reads.
module csm_reorder
  import csm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  deskew_entry_t          in_entry,

  output logic                   desc_valid,
  output descriptor_t            desc,

  input  logic                   read_valid,
  input  rob_entry_t             read_entry,
  output logic                   read_accept,
  output logic [127:0]           read_data,

  input  logic                   free_valid,
  input  rob_addr_t              free_addr,
  input  logic                   desc_lost,     // the merge's table lost a descriptor of this link
  input  logic                   piece_request, // the merge waits on this link's chunk with an empty table
  input  logic                   fifo_full,     // the deskew FIFO is nearly full
  output logic [ROB_COUNT_W-1:0] words_used,
  output logic                   overflow
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ENTRY DECODE
  side_t       side;
  logic [31:0] entry_data;
  logic        accept;
  logic        take;                          // accepted into the funnel
  logic        dropping;                      // the link's frame is cut short, up to its next frame mark
  logic        payload;                       // never set for a mark
  logic        chunk_end;
  logic        frame_mark;
  logic        error_mark;
  logic [1:0]  first_byte;
  logic [1:0]  last_byte;
  logic [2:0]  byte_count;                    // payload bytes, 0 to 4

  assign side = in_entry.side;
  assign entry_data = in_entry.data;
  assign accept = in_valid && in_ready;
  assign take = accept && !dropping;
  assign frame_mark = side.frame;
  assign error_mark = side.error && !side.frame;
  assign payload = side.byte_valid != 4'b0000;
  assign chunk_end = payload && side.chunk_end;

  always_comb begin
    if (side.byte_valid[0]) begin
      first_byte = 2'd0;
    end else if (side.byte_valid[1]) begin
      first_byte = 2'd1;
    end else if (side.byte_valid[2]) begin
      first_byte = 2'd2;
    end else begin
      first_byte = 2'd3;
    end
  end

  always_comb begin
    if (side.byte_valid[3]) begin
      last_byte = 2'd3;
    end else if (side.byte_valid[2]) begin
      last_byte = 2'd2;
    end else if (side.byte_valid[1]) begin
      last_byte = 2'd1;
    end else begin
      last_byte = 2'd0;
    end
  end

  assign byte_count = payload ? 3'({1'b0, last_byte} - {1'b0, first_byte}) + 3'd1 : 3'd0;

  // FUNNEL
  // The word being filled holds fill bytes, and the next chunk goes on in the
  // same word. Entry bytes are rotated so that the first one lands at lane
  // fill, and a lane past the end of the word is the same lane of the next.
  logic [2:0]  fill;
  logic [63:0] word;
  logic [3:0]  total;                         // fill plus the entry's bytes
  logic [3:0]  end_lane;                      // lane of a chunk's last byte, 8 to 10 in the next word
  logic [1:0]  rotate;
  logic [31:0] rotated;
  logic [63:0] word_out;
  logic [63:0] word_next;
  logic        complete;
  logic        write_now;
  logic        last_now;
  logic        spill_now;
  logic        spill_valid;                   // the word after a completed one ends a chunk
  logic [2:0]  spill_lane;

  assign total = {1'b0, fill} + {1'b0, byte_count};
  assign end_lane = {1'b0, fill} + {2'b00, side.end_byte - first_byte};
  assign rotate = fill[1:0] - first_byte;
  assign complete = total[3];

  always_comb begin
    case (rotate)
      2'd0: rotated = entry_data;
      2'd1: rotated = {entry_data[23:0], entry_data[31:24]};
      2'd2: rotated = {entry_data[15:0], entry_data[31:16]};
      default: rotated = {entry_data[7:0], entry_data[31:8]};
    endcase
  end

  // The byte flags are rotated with the data, so the lanes that the next word
  // takes from the entry are known without the byte count.
  logic [3:0] rotated_present;
  logic [2:0] rollover;

  always_comb begin
    case (rotate)
      2'd0: rotated_present = side.byte_valid;
      2'd1: rotated_present = {side.byte_valid[2:0], side.byte_valid[3]};
      2'd2: rotated_present = {side.byte_valid[1:0], side.byte_valid[3:2]};
      default: rotated_present = {side.byte_valid[0], side.byte_valid[3:1]};
    endcase
    for (int lane = 0; lane < 3; lane++) begin
      rollover[lane] = rotated_present[lane] && fill > 3'(lane + 4);
    end
  end

  // Lanes at and above the fill pointer that no byte reaches are written too.
  // They lie past the end of every stored chunk until a later write of the
  // same word fills them.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < fill) begin
        word_out[8*lane +: 8] = word[8*lane +: 8];
      end else begin
        word_out[8*lane +: 8] = rotated[8*(lane%4) +: 8];
      end
      if (lane < fill && !(lane < 3 && rollover[lane%3])) begin
        word_next[8*lane +: 8] = word[8*lane +: 8];
      end else begin
        word_next[8*lane +: 8] = rotated[8*(lane%4) +: 8];
      end
    end
  end

  assign write_now = take && payload && (complete || chunk_end);
  assign last_now = take && chunk_end && !end_lane[3];
  assign spill_now = take && chunk_end && end_lane[3];

  logic funnel_clk;

  csm_clock_gate u_funnel_gate (
    .clk         (clk),
    .enable      (take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (funnel_clk)
  );

  always_ff @(posedge funnel_clk) begin
    word <= word_next;
  end

  logic resume;                               // a frame mark restarts the funnel after a cut
  logic overflow_now;
  logic table_cut;                            // the table lost a descriptor, so the frame is cut here
  logic table_lost;                           // the table lost a descriptor in the last cycle

  always_ff @(posedge clk) begin
    if (reset_q || resume) begin
      fill <= 3'd0;
      spill_valid <= 1'b0;
    end else begin
      if (take && payload) begin
        fill <= total[2:0];
      end
      spill_valid <= spill_now && !overflow_now && !table_cut;
    end
  end

  always_ff @(posedge clk) begin
    spill_lane <= end_lane[2:0];
  end

  // A chunk that ends in the word after a completed one has that word queued
  // in the next cycle, from the funnel. The entry after it adds at most four
  // bytes to the three or fewer left, so it neither completes a word nor ends
  // a chunk and is taken alongside. A mark waits until every earlier word has
  // been written and every earlier descriptor sent, to keep its descriptor
  // last. mark_wait is one flop so that in_ready, which sets the deskew read
  // address, is a single gate after the deskew macro.
  logic mark_wait;
  logic error_pending;                        // an error descriptor is due
  logic error_pending_next;

  logic hold;                                 // the buffer is nearly full

  assign in_ready = !hold && !(mark_wait && (in_entry.side.frame || in_entry.side.error));

  // WRITE QUEUE
  // Two words wait here for their address, so the entry decode never reaches
  // the pointers, the counters or the bank pins. The head word gives its bank
  // to a read of the same pair while the other place is free, and a full
  // queue writes.
  typedef struct packed {
    logic               advance;              // the word is complete
    logic               last;                 // a chunk ends in the word
    logic [2:0]         end_lane;
    logic [LINE_W-1:0]  line;
    logic [SLICE_W-1:0] slice;
    logic [63:0]        data;
  } queued_t;

  queued_t            queue_in;
  queued_t            queued [2];
  queued_t            head;
  logic [1:0]         queue_valid;
  logic               queue_push;
  logic               queue_write;            // place written next
  logic               queue_read;             // place of the head
  logic               queue_full;
  logic               head_valid;
  logic               write;
  logic [LINE_W-1:0]  end_line;
  logic [SLICE_W-1:0] end_slice;

  always_ff @(posedge clk) begin
    if (take && chunk_end) begin
      end_line <= side.line;
      end_slice <= side.slice;
    end
  end

  assign queue_push = write_now || spill_valid;
  assign queue_in.advance = write_now && complete;
  assign queue_in.last = last_now || spill_valid;
  assign queue_in.end_lane = spill_valid ? spill_lane : end_lane[2:0];
  assign queue_in.line = spill_valid ? end_line : side.line;
  assign queue_in.slice = spill_valid ? end_slice : side.slice;
  assign queue_in.data = spill_valid ? word : word_out;

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic    place_clk;
    queued_t place;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      (((take || spill_valid) && queue_write == 1'(k)) || reset_q),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place <= queue_in;
    end

    assign queued[k] = place;
  end

  assign head = queued[queue_read];
  assign head_valid = queue_valid[queue_read];
  assign queue_full = queue_valid == 2'b11;

  // A cut drops the queued words of the frame that it cuts short.
  always_ff @(posedge clk) begin
    if (reset_q || overflow_now || table_cut) begin
      queue_valid <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (write) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= ~queue_read;
      end
      if (queue_push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= ~queue_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mark_wait <= 1'b0;
    end else begin
      mark_wait <= spill_now || queue_push || queue_full || (head_valid && !write) || error_pending_next;
    end
  end

  // MARKS
  // Marks take no word and pass beside the queue, which is empty then. A
  // frame mark after a cut restarts the funnel at a word of its own, so the
  // next chunk never shares a word with bytes of the cut frame. A frame mark
  // that finds no word free for that is cut short at once.
  logic               stage_mark;
  logic               stage_error;
  logic               mark_cut;               // the link's previous frame lost entries at the deskew FIFO
  logic               error_lost;             // the error mark follows an uncorrectable header
  logic [TAG_W-1:0]   mark_tag;
  logic [LINE_W-1:0]  mark_line;
  logic [SLICE_W-1:0] mark_slice;
  geometry_t          mark_geometry;
  logic               restart;
  logic               skip_word;              // a chunk ended inside the word at the write pointer
  logic               restart_room;
  logic               error_load;

  assign mark_geometry = entry_data[$bits(geometry_t)-1:0];
  assign restart = accept && frame_mark && (dropping || side.error);
  assign resume = restart && restart_room;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_mark <= 1'b0;
      stage_error <= 1'b0;
    end else begin
      stage_mark <= accept && frame_mark;
      stage_error <= accept && error_mark && !dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && frame_mark) begin
      mark_cut <= side.error;
      mark_tag <= side.tag;
      mark_line <= mark_geometry.last_line;
      mark_slice <= mark_geometry.last_slice;
    end
    if (accept && error_mark) begin
      error_lost <= side.slice[0];
    end
  end

  // The frame that a table loses a descriptor of is cut here as well, so
  // none of its later words take room that no descriptor will free. The
  // loss comes two cycles after the descriptor was sent, and a frame mark
  // taken in either of those cycles starts the next frame, which the cut
  // then leaves alone.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      table_lost <= 1'b0;
    end else begin
      table_lost <= desc_lost && !(accept && frame_mark);
    end
  end

  assign table_cut = table_lost && !(accept && frame_mark);

  logic dropping_next;

  always_comb begin
    dropping_next = dropping;
    if (resume) begin
      dropping_next = 1'b0;
    end else if (overflow_now || table_cut || (accept && error_mark) || (restart && !restart_room)) begin
      dropping_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      dropping <= 1'b0;
    end else begin
      dropping <= dropping_next;
    end
  end

  // WORD ALLOCATION
  // A word is written again for every chunk that ends in it and once more
  // when it is complete, and the pointer moves on only with the complete word.
  rob_addr_t              write_pointer;
  rob_addr_t              write_pointer_next;
  rob_addr_t              chunk_start;
  logic [2:0]             chunk_start_byte;
  logic [ROB_COUNT_W-1:0] used;
  logic                   buffer_full;
  logic                   write_ready;
  logic                   advance;
  rob_addr_t              pointer_back [2];   // write pointer one and two words back
  logic                   piece_now;          // a piece descriptor is sent
  logic                   marked;             // a mark or error descriptor is sent

  // One word always stays free, so the write pointer meets the free pointer
  // only in an empty buffer and a release up to the write pointer is never
  // taken for none.
  assign buffer_full = used > 11'd1534;
  assign write_ready = head_valid && !buffer_full && !dropping;
  assign advance = write && head.advance;
  assign skip_word = chunk_start == write_pointer && chunk_start_byte != 3'd0;
  assign restart_room = skip_word ? used < 11'd1534 : !buffer_full;

  always_comb begin
    write_pointer_next = write_pointer;
    if (write_pointer.half == 1'b0) begin
      write_pointer_next.half = 1'b1;
    end else if (write_pointer.pair != 2'd2) begin
      write_pointer_next.half = 1'b0;
      write_pointer_next.pair = write_pointer.pair + 2'd1;
    end else begin
      write_pointer_next.half = 1'b0;
      write_pointer_next.pair = 2'd0;
      write_pointer_next.row = write_pointer.row + 8'd1;
    end
  end

  // The skipped word is counted one cycle after the mark, off the path from
  // the deskew macro. The queue is empty until then, so no word is written
  // in that cycle and the skip shares the used count's increment.
  logic skip_pending;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      skip_pending <= 1'b0;
    end else begin
      skip_pending <= resume && skip_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= '0;
      chunk_start <= '0;
      chunk_start_byte <= '0;
    end else if (skip_pending) begin
      write_pointer <= write_pointer_next;
    end else if (resume) begin
      chunk_start <= skip_word ? write_pointer_next : write_pointer;
      chunk_start_byte <= 3'd0;
    end else if (write) begin
      if (head.advance) begin
        write_pointer <= write_pointer_next;
      end
      if (head.last) begin
        chunk_start <= (head.end_lane == 3'd7) ? write_pointer_next : write_pointer;
        chunk_start_byte <= head.end_lane + 3'd1;
      end
    end else if (piece_now) begin
      chunk_start <= pointer_back[1];
      chunk_start_byte <= 3'd0;
    end
  end

  // HOLD AND OVERFLOW
  // Near a full buffer the writer takes no entry, and the deskew FIFO keeps
  // the link's words until reads free room. Seven words stay spare for the
  // queue, the funnel and the one cycle that the hold takes to act, so a
  // held buffer never fills. A dropped frame is never held, so that the
  // frame mark that ends the drop is taken. When the FIFO is nearly full
  // while the writer holds, the frame is cut as on an overflow. That frees
  // its words through the error descriptor even when only the link's next
  // frame descriptor could free the rest.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      hold <= 1'b0;
    end else begin
      hold <= !dropping_next && used > 11'd1527;
    end
  end

  assign overflow_now = ((head_valid && buffer_full) || (hold && fifo_full)) && !dropping;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_now;
    end
  end

  // WORDS IN USE
  // Words from the free pointer to free_addr, taken as rows of six words and
  // the step within a row. A chunk's release covers at most 1024 words, but
  // an error descriptor's can cover up to 1535, whose end may lie in the
  // row it started from, below its start. That count is then short by a
  // whole buffer.
  rob_addr_t              free_pointer;
  logic [7:0]             row_step;
  logic [2:0]             free_slot;
  logic [2:0]             pointer_slot;
  logic [ROB_COUNT_W-1:0] freed;
  logic [ROB_COUNT_W-1:0] released;

  assign row_step = free_addr.row - free_pointer.row;
  assign free_slot = {free_addr.pair, free_addr.half};
  assign pointer_slot = {free_pointer.pair, free_pointer.half};
  logic [ROB_COUNT_W-1:0] freed_rows;
  logic                   freed_wrap;

  assign freed_rows = 11'(row_step) * 11'd6 + 11'(free_slot) - 11'(pointer_slot);
  assign freed_wrap = row_step == 8'd0 && free_slot < pointer_slot;
  assign freed = freed_wrap ? freed_rows + 11'(ROB_WORDS) : freed_rows;
  assign released = free_valid ? freed : 11'd0;

  // Both sums are formed before the write decision, which only selects.
  logic [ROB_COUNT_W-1:0] used_kept;
  logic [ROB_COUNT_W-1:0] used_grown;

  assign used_kept = used - released;
  assign used_grown = used_kept + 11'd1;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      free_pointer <= '0;
      used <= '0;
    end else begin
      if (free_valid) begin
        free_pointer <= free_addr;
      end
      used <= (advance || skip_pending) ? used_grown : used_kept;
    end
  end

  assign words_used = used;

  // BANK ARBITRATION
  // A read takes its pair from the head word unless the queue is full, and
  // the word is written in a later cycle. The read side therefore depends on
  // the request and this unit's flops alone, as with a fixed priority.
  logic [2:0] pointer_pair;                   // one-hot pair of the write pointer
  logic [2:0] write_block;                    // pair that a full queue writes
  logic [2:0] read_pair;
  logic [2:0] read_take;
  logic [5:0] ready_bank;
  logic [5:0] write_bank;

  assign pointer_pair[0] = write_pointer.pair == 2'd0;
  assign pointer_pair[1] = write_pointer.pair == 2'd1;
  assign pointer_pair[2] = write_pointer.pair == 2'd2;
  assign write_block = {3{write_ready && queue_full}} & pointer_pair;

  assign read_pair[0] = read_entry.pair == 2'd0;
  assign read_pair[1] = read_entry.pair == 2'd1;
  assign read_pair[2] = read_entry.pair == 2'd2;
  assign read_take = {3{read_valid}} & read_pair & ~write_block;
  assign read_accept = read_take != 3'b000;
  assign write = write_ready && (read_take & pointer_pair) == 3'b000;

  always_comb begin
    ready_bank = '0;
    ready_bank[{write_pointer.pair, write_pointer.half}] = write_ready;
    for (int bank = 0; bank < 6; bank++) begin
      write_bank[bank] = ready_bank[bank] && !read_take[bank/2];
    end
  end

  // DESCRIPTORS
  // word_count counts the words that the chunk has passed, so the length is
  // eight bytes for each of them plus the lanes up to its last byte, less
  // the lanes before its first.
  logic [LEN_W-4:0] word_count;
  logic [LEN_W-1:0] chunk_length;
  logic             desc_load;
  logic             desc_valid_q;
  descriptor_t      desc_next;
  logic             desc_clk;

  assign chunk_length = {word_count, 3'd0} + LEN_W'(head.end_lane) + LEN_W'(1) - LEN_W'(chunk_start_byte);

  always_ff @(posedge clk) begin
    if (reset_q || resume) begin
      word_count <= '0;
    end else if (write && head.last) begin
      word_count <= (head.advance && head.end_lane != 3'd7) ? 10'd1 : 10'd0;
    end else if (advance) begin
      word_count <= word_count + 10'd1;
    end else if (piece_now) begin
      word_count <= 10'd2;
    end
  end

  // PIECES
  // While the merge waits on this link with an empty table, the chunk being
  // written goes out in pieces, so its reads start before its last word
  // arrives and the other link's buffer is freed sooner. A piece ends two
  // complete words before the write pointer, which keeps the rest of the
  // chunk at 16 bytes or more, the shortest length that the merge takes for
  // a chunk. A piece is sent only in a cycle without a write, so the word
  // count and pointers stand still.
  localparam logic [LEN_W-4:0] PIECE_WORDS = 10'd34;

  logic [LINE_W-1:0]  piece_line;
  logic [SLICE_W-1:0] piece_slice;
  logic [LEN_W-1:0]   piece_length;

  always_ff @(posedge clk) begin
    if (advance) begin
      pointer_back[0] <= write_pointer;
      pointer_back[1] <= pointer_back[0];
    end
    if (write && !head.last) begin
      piece_line <= head.line;
      piece_slice <= head.slice;
    end
  end

  assign piece_length = {word_count - 10'd2, 3'd0} - LEN_W'(chunk_start_byte);
  assign piece_now = piece_request && word_count >= PIECE_WORDS && !write && !marked && !error_pending
                   && !dropping && !resume && !skip_pending && !overflow_now && !table_cut;

  // A frame descriptor's length is 1 when the link's previous frame lost
  // entries at the deskew FIFO. An error descriptor carries the write
  // pointer, before which every word may be freed once the descriptor is
  // removed, also the words of chunks whose descriptors the table lost.
  assign marked = stage_mark || stage_error || error_load;
  assign error_load = error_pending && !stage_mark && !stage_error && !(write && head.last);
  assign error_pending_next = (error_pending && !error_load) || overflow_now || (restart && !restart_room);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= error_pending_next;
    end
  end

  // A table that loses a descriptor skips the link's later descriptors up
  // to the next frame descriptor that it takes, so no descriptor frees the
  // words of the chunks that it lost. That frame descriptor carries a
  // release flag and the frame's first word, before which every word
  // belongs to earlier frames, and the merge frees up to it once the
  // link's earlier chunks are done. A frame whose mark found no room has no
  // word of its own, and its first word is the write pointer.
  logic     loss_seen;                        // a descriptor was lost since the last flagged frame descriptor taken
  rob_addr_t frame_word;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      loss_seen <= 1'b0;
    end else if (desc_lost) begin
      loss_seen <= 1'b1;
    end else if (desc_valid_q && desc.frame && desc.length[LEN_W-1]) begin
      loss_seen <= 1'b0;
    end
  end

  assign frame_word = dropping ? write_pointer : chunk_start;

  always_comb begin
    desc_next.frame = stage_mark;
    desc_next.start = stage_mark ? {mark_tag, 3'b000} : marked ? write_pointer : chunk_start;
    desc_next.start_byte = marked ? '0 : chunk_start_byte;
    desc_next.length = stage_mark ? {loss_seen || desc_lost, frame_word, mark_cut} : marked ? '0
                     : piece_now ? piece_length : chunk_length;
    desc_next.line = stage_mark ? mark_line : marked ? '0 : piece_now ? piece_line : head.line;
    desc_next.slice = stage_mark ? mark_slice : stage_error ? SLICE_W'(error_lost) : marked ? '0
                    : piece_now ? piece_slice : head.slice;
    desc_next.more = piece_now;
  end

  assign desc_load = (write && head.last) || marked || piece_now;

  csm_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load || reset_q),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= desc_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_load;
    end
  end

  assign desc_valid = desc_valid_q;

  // READ PORT
  logic [2:0] read_select;                    // one-hot pair of the last accepted read

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_select <= 3'b001;
    end else if (read_accept) begin
      read_select <= read_pair;
    end
  end

  // BANKS
  logic [5:0]  bank_enable;
  logic [7:0]  bank_address [6];
  logic [63:0] bank_data [6];

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_enable[bank] = ready_bank[bank] || read_take[bank/2];
      bank_address[bank] = read_take[bank/2] ? read_entry.row : write_pointer.row;
    end
  end

  csm_ram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_bank[0]),
    .address    (bank_address[0]),
    .write_data (head.data),
    .read_data  (bank_data[0])
  );

  csm_ram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_bank[1]),
    .address    (bank_address[1]),
    .write_data (head.data),
    .read_data  (bank_data[1])
  );

  csm_ram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (write_bank[2]),
    .address    (bank_address[2]),
    .write_data (head.data),
    .read_data  (bank_data[2])
  );

  csm_ram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (write_bank[3]),
    .address    (bank_address[3]),
    .write_data (head.data),
    .read_data  (bank_data[3])
  );

  csm_ram_256x64 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (write_bank[4]),
    .address    (bank_address[4]),
    .write_data (head.data),
    .read_data  (bank_data[4])
  );

  csm_ram_256x64 u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (write_bank[5]),
    .address    (bank_address[5]),
    .write_data (head.data),
    .read_data  (bank_data[5])
  );

  // Pair select straight after the macros, on the read path to the packer.
  assign read_data = ({128{read_select[0]}} & {bank_data[1], bank_data[0]})
                   | ({128{read_select[1]}} & {bank_data[3], bank_data[2]})
                   | ({128{read_select[2]}} & {bank_data[5], bank_data[4]});

endmodule
