// Deskew FIFO of one link between the receiver and the reorder buffer writer.
module csm_deskew
  import csm_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          write_valid,
  input  deskew_entry_t write_entry,

  output logic          read_valid,
  input  logic          read_ready,
  output deskew_entry_t read_entry,

  output logic          overflow,
  output logic          mark_lost,            // a frame mark found the FIFO full
  output logic          nearly_full           // 112 entries or more
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // POINTERS
  // Both pointers carry a lap bit, so 128 entries read as full.
  logic [7:0] write_pointer;
  logic [7:0] head_pointer;
  logic [7:0] head_next;
  logic       full;
  logic       push;
  logic       pop;
  logic       fetch;
  logic       skipping;                       // entries were lost, the frame is cut short
  logic       skip;
  deskew_entry_t stored;                      // a frame mark after lost entries carries the error flag

  // An entry taken in this cycle frees its place for the write.
  assign pop = read_valid && read_ready;
  assign full = write_pointer[7] != head_pointer[7] && write_pointer[6:0] == head_pointer[6:0] && !pop;
  assign skip = skipping && !write_entry.side.frame;
  assign push = write_valid && !full && !skip;

  always_comb begin
    stored = write_entry;
    stored.side.error = write_entry.side.error || skipping;
  end

  assign head_next = head_pointer + 8'(pop);

  // The head is read again in every cycle it is not taken, because the
  // macro output is only valid in the cycle after a read.
  assign fetch = head_next != write_pointer;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= '0;
      head_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      head_pointer <= head_next;
      read_valid <= fetch;
    end
  end

  // The writer cuts a held frame when the FIFO is this full, before an
  // entry is lost. The 16 places left cover the writer's mark waits.
  logic [7:0] level;

  assign level = write_pointer - head_pointer;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= level > 8'd111;
    end
  end

  // OVERFLOW
  // After a lost entry the rest of the frame is dropped up to the next frame
  // mark that is written, so the writer never joins the pieces of a frame.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      overflow <= 1'b0;
      mark_lost <= 1'b0;
      skipping <= 1'b0;
    end else begin
      overflow <= write_valid && full;
      mark_lost <= write_valid && full && write_entry.side.frame;
      if (write_valid && full) begin
        skipping <= 1'b1;
      end else if (push && write_entry.side.frame) begin
        skipping <= 1'b0;
      end
    end
  end

  // STORAGE
  logic [63:0] ram_read_data;

  csm_fifo_ram_128x64 u_ram (
    .clk           (clk),
    .write         (push),
    .write_address (write_pointer[6:0]),
    .write_data    (stored),
    .read          (fetch),
    .read_address  (head_next[6:0]),
    .read_data     (ram_read_data)
  );

  assign read_entry = ram_read_data;

endmodule
