// Byte funnel that packs the merged stream into contiguous 128-bit words.
module csm_packer
  import csm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  pack_side_t   in_side,
  output logic         credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  // RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // INPUT QUEUE
  // The read data arrives at the end of the reorder read path, so every entry
  // takes in_data straight into its flops and is written through its own gate.
  localparam int POINTER_W = $clog2(PACK_QUEUE);

  logic [PACK_QUEUE-1:0] write_select;        // one-hot
  logic [PACK_QUEUE-1:0] read_select;         // one-hot, data select
  logic [POINTER_W-1:0]  read_pointer;        // same entry, side select
  logic [PACK_QUEUE-1:0] entry_full;
  logic [PACK_QUEUE-1:0] entry_write;
  logic [127:0]          select_data [PACK_QUEUE];
  pack_side_t            entry_side [PACK_QUEUE];

  for (genvar i = 0; i < PACK_QUEUE; i++) begin : g_entry
    logic [127:0] data;
    pack_side_t   side;
    logic         entry_clk;

    assign entry_write[i] = in_valid && write_select[i];

    csm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i] || reset_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      side <= in_side;
    end

    assign select_data[i] = read_select[i] ? data : '0;
    assign entry_side[i] = side;
  end

  // Queue head
  // The side fields and the valid bit are selected by a binary copy of the
  // read pointer, so the fill loop does not wait on the 128-bit data select.
  logic         head_valid;
  logic [127:0] head_data;
  pack_side_t   head_side;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < PACK_QUEUE; i++) begin
      head_data = head_data | select_data[i];
    end
  end

  assign head_side = entry_side[read_pointer];
  assign head_valid = entry_full[read_pointer];

  // FILL STAGE
  // The fill pointer is the only state that loops back within a cycle. The
  // funnel sees the rotate amount and byte masks one cycle later, from flops.
  logic        stage_valid;
  logic        stage_load;
  logic        stage_consume;
  logic [3:0]  fill;                          // stream bytes mod 16
  logic [3:0]  span;
  logic [4:0]  fill_sum;
  logic        word_done;
  logic [15:0] below_fill;
  logic [15:0] below_sum;
  logic [15:0] wrap_bytes;

  assign span = head_side.last_byte - head_side.first_byte;
  assign fill_sum = {1'b0, fill} + {1'b0, span} + 5'd1;
  assign word_done = fill_sum[4] || head_side.frame_end;

  assign below_fill = ~(16'hFFFF << fill);
  assign below_sum = fill_sum[4] ? 16'hFFFF : ~(16'hFFFF << fill_sum[3:0]);
  assign wrap_bytes = fill_sum[4] ? ~(16'hFFFF << fill_sum[3:0]) : 16'h0000;

  assign stage_load = head_valid && (!stage_valid || stage_consume);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill <= '0;
    end else if (stage_load) begin
      if (head_side.frame_end) begin
        fill <= '0;
      end else begin
        fill <= fill_sum[3:0];
      end
    end
  end

  // Queue pointers and credits
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_select <= PACK_QUEUE'(1);
      read_select <= PACK_QUEUE'(1);
      read_pointer <= '0;
      entry_full <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[PACK_QUEUE-2:0], write_select[PACK_QUEUE-1]};
      end
      if (stage_load) begin
        read_select <= {read_select[PACK_QUEUE-2:0], read_select[PACK_QUEUE-1]};
        if (read_pointer == POINTER_W'(PACK_QUEUE - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + POINTER_W'(1);
        end
      end
      entry_full <= (entry_full | entry_write) & ~(read_select & {PACK_QUEUE{stage_load}});
      credit <= stage_load;
    end
  end

  // Stage registers
  logic [127:0] stage_data;
  logic [3:0]   stage_rotate;
  logic [15:0]  stage_word_new;               // word bytes from the entry
  logic [15:0]  stage_word_old;               // word bytes from the partial word
  logic [15:0]  stage_next_new;               // partial bytes from the entry
  logic [15:0]  stage_next_old;               // partial bytes kept
  logic         stage_emit;
  logic         stage_pad;
  logic         stage_clk;

  csm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load || reset_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= head_data;
    stage_rotate <= fill - head_side.first_byte;
    stage_word_new <= ~below_fill & below_sum;
    stage_word_old <= below_fill;
    stage_next_new <= head_side.drop ? 16'h0000 : word_done ? wrap_bytes : ~below_fill & below_sum;
    stage_next_old <= word_done ? 16'h0000 : below_fill;
    stage_emit <= word_done && !head_side.drop;
    stage_pad <= head_side.frame_end && !head_side.drop && (|wrap_bytes);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_consume) begin
      stage_valid <= 1'b0;
    end
  end

  // FUNNEL
  // Byte j of the rotated entry is entry byte (j - stage_rotate) mod 16, so
  // the entry's first stream byte lands at the fill pointer.
  logic [127:0] rotate_step [5];

  assign rotate_step[0] = stage_data;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    localparam int SHIFT = 8 << k;
    assign rotate_step[k+1] = stage_rotate[k] ? {rotate_step[k][127-SHIFT:0], rotate_step[k][127:128-SHIFT]} : rotate_step[k];
  end

  // Word and partial word
  // A pending padding word is the partial word alone, selected by the byte
  // masks rather than by a second 128-bit select.
  logic         pad_pending;
  logic [15:0]  word_new;
  logic [15:0]  word_old;
  logic [127:0] word;
  logic [127:0] partial;
  logic [127:0] partial_next;
  logic         partial_clk;

  assign word_new = pad_pending ? 16'h0000 : stage_word_new;
  assign word_old = pad_pending ? 16'hFFFF : stage_word_old;

  for (genvar j = 0; j < 16; j++) begin : g_merge
    assign word[8*j +: 8] = ({8{word_new[j]}} & rotate_step[4][8*j +: 8]) | ({8{word_old[j]}} & partial[8*j +: 8]);
    assign partial_next[8*j +: 8] = ({8{stage_next_new[j]}} & rotate_step[4][8*j +: 8]) | ({8{stage_next_old[j]}} & partial[8*j +: 8]);
  end

  csm_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_consume || reset_q),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // Stalls and padding
  // A frame end that fills one word and leaves bytes over sends them as a
  // second word in the next free cycle, and the stage waits for it.
  logic pad_send;
  logic push;
  logic spare_full;
  logic funnel_room;

  assign stage_consume = stage_valid && !pad_pending && (!stage_emit || funnel_room);
  assign pad_send = pad_pending && funnel_room;
  assign push = (stage_consume && stage_emit) || pad_send;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pad_pending <= 1'b0;
    end else if (stage_consume) begin
      pad_pending <= stage_pad;
    end else if (pad_send) begin
      pad_pending <= 1'b0;
    end
  end

  // OUTPUT SKID BUFFER
  // funnel_room mirrors !spare_full in a flop of its own. The stage stalls on
  // it, so the fill pointer's enable does not wait on the buffer tree of the
  // 128-bit output select, and out_ready reaches only the output registers.
  logic         out_load;
  logic         out_take;
  logic         spare_take;
  logic [127:0] spare_data;
  logic         out_clk;
  logic         spare_clk;

  assign out_load = !out_valid || out_ready;
  assign out_take = out_load && (spare_full || push);
  assign spare_take = !out_load && push;

  csm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  csm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_full ? spare_data : word;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= word;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
      spare_full <= 1'b0;
      funnel_room <= 1'b1;
    end else if (out_load) begin
      out_valid <= spare_full || push;
      spare_full <= 1'b0;
      funnel_room <= 1'b1;
    end else if (push) begin
      spare_full <= 1'b1;
      funnel_room <= 1'b0;
    end
  end

endmodule
