// Reorder buffer of one link: chunk-aligned 64-bit writes into six banks, descriptors and 128-bit reads.
module csm_reorder
  import csm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   abort,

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
  logic        payload;
  logic        chunk_end;
  logic        frame_mark;
  logic [1:0]  first_byte;
  logic [1:0]  last_byte;
  logic [1:0]  tail_byte;
  logic [2:0]  tail_count;                    // bytes of the current chunk, 0 to 4
  logic [1:0]  head_count;                    // bytes of the next chunk, 0 to 3

  assign side = in_entry.side;
  assign entry_data = in_entry.data;
  assign accept = in_valid && in_ready;
  assign frame_mark = side.frame;
  assign payload = side.byte_valid != 4'b0000 && !side.frame;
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

  assign tail_byte = chunk_end ? side.end_byte : last_byte;
  assign tail_count = payload ? 3'({1'b0, tail_byte} - {1'b0, first_byte}) + 3'd1 : 3'd0;
  assign head_count = chunk_end ? last_byte - side.end_byte : 2'd0;

  // FUNNEL
  // The word being filled holds fill bytes. Entry bytes are rotated so that
  // the first one lands at lane fill.
  logic [2:0]  fill;
  logic [63:0] word;
  logic [23:0] spill;                         // last word of a chunk that completed two words
  logic        spill_valid;
  logic [3:0]  total;
  logic [1:0]  rotate;
  logic [31:0] rotated;
  logic [23:0] head_bytes;
  logic [63:0] word_out;
  logic [63:0] word_next;
  logic [23:0] spill_next;
  logic        write_now;
  logic        last_now;
  logic        double;

  assign total = {1'b0, fill} + {1'b0, tail_count};
  assign rotate = fill[1:0] - first_byte;

  always_comb begin
    case (rotate)
      2'd0: rotated = entry_data;
      2'd1: rotated = {entry_data[23:0], entry_data[31:24]};
      2'd2: rotated = {entry_data[15:0], entry_data[31:16]};
      default: rotated = {entry_data[7:0], entry_data[31:8]};
    endcase
  end

  always_comb begin
    case (side.end_byte)
      2'd0: head_bytes = entry_data[31:8];
      2'd1: head_bytes = {8'h00, entry_data[31:16]};
      2'd2: head_bytes = {16'h0000, entry_data[31:24]};
      default: head_bytes = 24'h000000;
    endcase
  end

  // Each byte of the current chunk is flagged, and the flags are rotated
  // with the data. A byte lands on a lane from fill to fill + 3, and a lane
  // past the end of the word is the same lane of the next word.
  logic [3:0] byte_valid;
  logic [3:0] byte_current;
  logic [3:0] rotated_current;
  logic [3:0] window_end;
  logic [7:0] keep;
  logic [7:0] window;
  logic [2:0] spill_window;
  logic [2:0] rollover;

  assign byte_valid = side.byte_valid;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      byte_current[index] = byte_valid[index] && !side.frame && (!side.chunk_end || index <= side.end_byte);
    end
  end

  always_comb begin
    case (rotate)
      2'd0: rotated_current = byte_current;
      2'd1: rotated_current = {byte_current[2:0], byte_current[3]};
      2'd2: rotated_current = {byte_current[1:0], byte_current[3:2]};
      default: rotated_current = {byte_current[0], byte_current[3:1]};
    endcase
  end

  assign window_end = {1'b0, fill} + 4'd4;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      keep[lane] = lane < fill;
      window[lane] = !keep[lane] && lane < window_end;
    end
    for (int lane = 0; lane < 3; lane++) begin
      spill_window[lane] = lane + 8 < window_end;
      rollover[lane] = spill_window[lane] && rotated_current[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        word_out[8*lane +: 8] = word[8*lane +: 8];
      end else if (window[lane] && rotated_current[lane%4]) begin
        word_out[8*lane +: 8] = rotated[8*(lane%4) +: 8];
      end else begin
        word_out[8*lane +: 8] = 8'h00;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane] && !(lane < 3 && rollover[lane%3])) begin
        word_next[8*lane +: 8] = word[8*lane +: 8];
      end else begin
        word_next[8*lane +: 8] = rotated[8*(lane%4) +: 8];
      end
    end
    if (chunk_end) begin
      word_next[23:0] = head_bytes;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (rollover[lane]) begin
        spill_next[8*lane +: 8] = rotated[8*lane +: 8];
      end else begin
        spill_next[8*lane +: 8] = 8'h00;
      end
    end
  end

  assign write_now = accept && payload && (total[3] || chunk_end);
  assign double = accept && chunk_end && total > 4'd8;
  assign last_now = accept && chunk_end && total <= 4'd8;

  logic funnel_clk;

  csm_clock_gate u_funnel_gate (
    .clk         (clk),
    .enable      (accept || reset_q),
    .test_enable (scan_en),
    .gated_clk   (funnel_clk)
  );

  always_ff @(posedge funnel_clk) begin
    word <= word_next;
    spill <= spill_next;
  end

  logic [1:0] spill_bytes;

  always_ff @(posedge clk) begin
    if (reset_q || abort) begin
      fill <= 3'd0;
      spill_valid <= 1'b0;
    end else begin
      if (accept && payload) begin
        fill <= chunk_end ? {1'b0, head_count} : total[2:0];
      end
      spill_valid <= double;
    end
  end

  always_ff @(posedge clk) begin
    spill_bytes <= total[1:0];
  end

  // A spilled word is written in the next cycle. The entry after it brings
  // at most four bytes into an empty funnel, so it cannot complete a word and
  // is taken alongside. Only a frame mark waits, to keep its descriptor last.
  assign in_ready = !(spill_valid && in_entry.side.frame);

  // WRITE STAGE
  // The word waits here for its address, so the entry decode never reaches
  // the pointers, the counters or the bank pins.
  logic        stage_ready;
  logic        stage_last;
  logic [3:0]  stage_bytes;                   // bytes of a chunk's last word, 1 to 8
  logic        stage_mark;
  logic [63:0] stage_data;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    if (reset_q || abort) begin
      stage_ready <= 1'b0;
      stage_last <= 1'b0;
      stage_mark <= 1'b0;
    end else begin
      stage_ready <= write_now || spill_valid;
      stage_last <= last_now || spill_valid;
      stage_mark <= accept && frame_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_valid) begin
      stage_bytes <= {2'b00, spill_bytes};
    end else if (accept) begin
      stage_bytes <= total;
    end
  end

  csm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept || spill_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= spill_valid ? {40'd0, spill} : word_out;
  end

  // WORD ALLOCATION
  rob_addr_t              write_pointer;
  rob_addr_t              write_pointer_next;
  rob_addr_t              chunk_start;
  logic [ROB_COUNT_W-1:0] used;
  logic                   buffer_full;
  logic                   stopped;
  logic                   write;

  assign buffer_full = used[10] && used[9];
  assign write = stage_ready && !buffer_full && !stopped;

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

  always_ff @(posedge clk) begin
    if (reset_q || abort) begin
      write_pointer <= '0;
      chunk_start <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      if (stage_last) begin
        chunk_start <= write_pointer_next;
      end
    end
  end

  // An overflow stops every write until the abort that it causes.
  always_ff @(posedge clk) begin
    if (reset_q || abort) begin
      stopped <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (stage_ready && buffer_full) begin
        stopped <= 1'b1;
      end
      overflow <= stage_ready && buffer_full && !stopped;
    end
  end

  // WORDS IN USE
  // Words from the free pointer to free_addr, taken as rows of six words and
  // the step within a row. A release covers one chunk, at most 512 words, so
  // it never wraps to the row it started from.
  rob_addr_t              free_pointer;
  logic [7:0]             row_step;
  logic [2:0]             free_slot;
  logic [2:0]             pointer_slot;
  logic [ROB_COUNT_W-1:0] freed;
  logic [ROB_COUNT_W-1:0] released;

  assign row_step = free_addr.row - free_pointer.row;
  assign free_slot = {free_addr.pair, free_addr.half};
  assign pointer_slot = {free_pointer.pair, free_pointer.half};
  assign freed = 11'(row_step) * 11'd6 + 11'(free_slot) - 11'(pointer_slot);
  assign released = free_valid ? freed : 11'd0;

  always_ff @(posedge clk) begin
    if (reset_q || abort) begin
      free_pointer <= '0;
      used <= '0;
    end else begin
      if (free_valid) begin
        free_pointer <= free_addr;
      end
      used <= used + 11'(write) - released;
    end
  end

  assign words_used = used;

  // BANK WRITE
  logic [5:0] write_bank;
  logic [2:0] write_pair;

  always_comb begin
    write_bank = '0;
    write_bank[{write_pointer.pair, write_pointer.half}] = write;
    write_pair[0] = write && write_pointer.pair == 2'd0;
    write_pair[1] = write && write_pointer.pair == 2'd1;
    write_pair[2] = write && write_pointer.pair == 2'd2;
  end

  // DESCRIPTORS
  // The length is eight bytes for every earlier word of the chunk plus the
  // bytes of its last word. Frame marks pass the same stage, so descriptors
  // leave in arrival order.
  logic [LEN_W-4:0]   word_count;
  logic [LEN_W-4:0]   word_count_next;
  logic [LEN_W-1:0]   chunk_length;
  geometry_t          mark_geometry;
  logic [LINE_W-1:0]  stage_line;
  logic [SLICE_W-1:0] stage_slice;
  logic               desc_load;
  logic               desc_valid_q;
  descriptor_t        desc_next;
  logic               desc_clk;

  assign word_count_next = word_count + 1'b1;
  assign chunk_length = stage_bytes[3] ? {word_count_next, 3'd0} : {word_count, stage_bytes[2:0]};

  always_ff @(posedge clk) begin
    if (reset_q || abort) begin
      word_count <= '0;
    end else if (write) begin
      word_count <= stage_last ? '0 : word_count_next;
    end
  end

  assign mark_geometry = entry_data[$bits(geometry_t)-1:0];

  always_ff @(posedge clk) begin
    if (accept && frame_mark) begin
      stage_line <= mark_geometry.last_line;
      stage_slice <= mark_geometry.last_slice;
    end else if (accept && side.chunk_end) begin
      stage_line <= side.line;
      stage_slice <= side.slice;
    end
  end

  always_comb begin
    desc_next.frame = stage_mark;
    desc_next.start = stage_mark ? '0 : chunk_start;
    desc_next.length = stage_mark ? '0 : chunk_length;
    desc_next.line = stage_line;
    desc_next.slice = stage_slice;
  end

  assign desc_load = (write && stage_last) || (stage_mark && !stopped);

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
    if (reset_q || abort) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_load;
    end
  end

  assign desc_valid = desc_valid_q && !abort;

  // READ PORT
  // Writes win the bank, and a read of a pair with a write retries.
  logic [2:0] read_pair;
  logic [2:0] read_take;
  logic [2:0] read_select;                    // one-hot pair of the last accepted read

  assign read_pair[0] = read_entry.pair == 2'd0;
  assign read_pair[1] = read_entry.pair == 2'd1;
  assign read_pair[2] = read_entry.pair == 2'd2;
  assign read_take = {3{read_valid}} & read_pair & ~write_pair;
  assign read_accept = read_take != 3'b000;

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
      bank_enable[bank] = write_bank[bank] || read_take[bank/2];
      bank_address[bank] = write_bank[bank] ? write_pointer.row : read_entry.row;
    end
  end

  csm_ram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_bank[0]),
    .address    (bank_address[0]),
    .write_data (stage_data),
    .read_data  (bank_data[0])
  );

  csm_ram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_bank[1]),
    .address    (bank_address[1]),
    .write_data (stage_data),
    .read_data  (bank_data[1])
  );

  csm_ram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (write_bank[2]),
    .address    (bank_address[2]),
    .write_data (stage_data),
    .read_data  (bank_data[2])
  );

  csm_ram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (write_bank[3]),
    .address    (bank_address[3]),
    .write_data (stage_data),
    .read_data  (bank_data[3])
  );

  csm_ram_256x64 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (write_bank[4]),
    .address    (bank_address[4]),
    .write_data (stage_data),
    .read_data  (bank_data[4])
  );

  csm_ram_256x64 u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (write_bank[5]),
    .address    (bank_address[5]),
    .write_data (stage_data),
    .read_data  (bank_data[5])
  );

  // Pair select straight after the macros, on the read path to the packer.
  assign read_data = ({128{read_select[0]}} & {bank_data[1], bank_data[0]})
                   | ({128{read_select[1]}} & {bank_data[3], bank_data[2]})
                   | ({128{read_select[2]}} & {bank_data[5], bank_data[4]});

endmodule
