// Reed-Solomon encoder that sends a parity word ahead of every group of stream words.
module csm_fec
  import csm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  localparam int ROW_W = 6;
  localparam logic [ROW_W-1:0] GROUP_END = ROW_W'(FEC_DATA_WORDS);

  // RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // INPUT REGISTER
  // in_ready is computed a cycle ahead from the next group state, so one
  // register is enough and no skid entry is needed.
  logic         accept;
  logic         absorb;
  logic         word_valid;
  logic         word_valid_next;
  logic [127:0] word;
  logic         word_clk;

  assign accept = in_valid && in_ready;

  csm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept || reset_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= in_data;
  end

  // GROUP STATE
  // The group being received is written at write_row of buffer write_buffer.
  // The previous group goes out as its parity word and then rows 0 to 61 of
  // the other buffer, and read_row stops at GROUP_END. The buffers swap once
  // both groups are through.
  logic             write_buffer;
  logic [ROW_W-1:0] write_row;
  logic [ROW_W-1:0] write_row_next;
  logic [ROW_W-1:0] read_row;
  logic [ROW_W-1:0] read_row_next;
  logic             parity_due;               // parity word not yet issued
  logic             parity_due_next;
  logic             issue;
  logic             issue_parity;
  logic             issue_read;
  logic             swap;

  // The parity word is taken from the remainders in the cycle after its
  // issue, so no word is absorbed until then.
  assign absorb = word_valid && !parity_due && (write_row != GROUP_END);

  assign write_row_next = write_row + ROW_W'(absorb);
  assign read_row_next = read_row + ROW_W'(issue_read);
  assign parity_due_next = parity_due && !issue_parity;
  assign swap = (write_row_next == GROUP_END) && (read_row_next == GROUP_END);
  assign word_valid_next = (word_valid && !absorb) || accept;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_ready <= 1'b0;
      word_valid <= 1'b0;
      write_buffer <= 1'b0;
      write_row <= '0;
      read_row <= GROUP_END;
      parity_due <= 1'b0;
    end else begin
      in_ready <= !word_valid_next || (!parity_due_next && (write_row_next != GROUP_END));
      word_valid <= word_valid_next;
      if (swap) begin
        write_buffer <= !write_buffer;
        write_row <= '0;
        read_row <= '0;
        parity_due <= 1'b1;
      end else begin
        write_row <= write_row_next;
        read_row <= read_row_next;
        parity_due <= parity_due_next;
      end
    end
  end

  // PARITY REGISTERS
  logic [127:0] parity;

  for (genvar l = 0; l < 4; l++) begin : g_codeword
    csm_rs_parity u_parity (
      .clk       (clk),
      .reset     (reset_q),
      .scan_en   (scan_en),
      .absorb    (absorb),
      .first     (write_row == '0),
      .symbols   (word[32*l +: 32]),
      .remainder (parity[32*l +: 32])
    );
  end

  // GROUP BUFFERS
  logic [1:0]   buffer_enable;
  logic [7:0]   buffer_address [2];
  logic [127:0] buffer_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_buffer == 1'(b)) begin
        buffer_enable[b] = absorb;
        buffer_address[b] = 8'(write_row);
      end else begin
        buffer_enable[b] = issue_read;
        buffer_address[b] = 8'(read_row);
      end
    end
  end

  csm_ram_256x128 u_buffer_0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (!write_buffer),
    .address    (buffer_address[0]),
    .write_data (word),
    .read_data  (buffer_data[0])
  );

  csm_ram_256x128 u_buffer_1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (write_buffer),
    .address    (buffer_address[1]),
    .write_data (word),
    .read_data  (buffer_data[1])
  );

  // READ ISSUE
  // A word is issued only if the output register and its skid entry can
  // hold it when it arrives a cycle later, whatever out_ready does then.
  logic         take;
  logic         room;
  logic         arrival_valid;
  logic         arrival_parity;
  logic         arrival_buffer;
  logic [127:0] arrival_data;
  logic         skid_valid;

  assign take = out_valid && out_ready;
  assign room = take || !(skid_valid || (out_valid && arrival_valid));
  assign issue = room && (read_row != GROUP_END);
  assign issue_parity = issue && parity_due;
  assign issue_read = issue && !parity_due;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    arrival_parity <= parity_due;
    arrival_buffer <= !write_buffer;
  end

  assign arrival_data = arrival_parity ? parity : buffer_data[arrival_buffer];

  // OUTPUT REGISTER AND SKID
  logic         out_load;
  logic         skid_load;
  logic [127:0] skid_data;
  logic         out_clk;
  logic         skid_clk;

  assign out_load = (!out_valid || out_ready) && (skid_valid || arrival_valid);
  assign skid_load = arrival_valid && !(out_load && !skid_valid);

  csm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || reset_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  csm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || reset_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : arrival_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= arrival_data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid && !out_ready) || skid_valid || arrival_valid;
      if (out_valid && !out_ready) begin
        skid_valid <= skid_valid || arrival_valid;
      end else begin
        skid_valid <= skid_valid && arrival_valid;
      end
    end
  end

endmodule
