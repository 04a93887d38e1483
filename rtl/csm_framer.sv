// Places the packed stream into the allocated slots of 64-slot MTPs.
module csm_framer
  import csm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  input  logic [63:0]  slot_pending,
  input  logic         slot_pending_valid,
  output logic         slot_take,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  // RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // INPUT SKID BUFFER
  // in_ready comes from a flop, so the packer never sees the slot decision.
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_load;
  logic         head_take;
  logic         in_spare_full;
  logic [127:0] in_spare_data;
  logic         in_spare_take;
  logic         in_accept;
  logic         word_take;
  logic         head_clk;
  logic         in_spare_clk;

  assign in_ready = !in_spare_full;
  assign in_accept = in_valid && !in_spare_full;
  assign head_load = !head_valid || word_take;
  assign head_take = head_load && (in_spare_full || in_accept);
  assign in_spare_take = !head_load && in_accept;

  csm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  csm_clock_gate u_in_spare_gate (
    .clk         (clk),
    .enable      (in_spare_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (in_spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= in_spare_full ? in_spare_data : in_data;
  end

  always_ff @(posedge in_spare_clk) begin
    in_spare_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid <= 1'b0;
      in_spare_full <= 1'b0;
    end else if (head_load) begin
      head_valid <= in_spare_full || in_accept;
      in_spare_full <= 1'b0;
    end else if (in_accept) begin
      in_spare_full <= 1'b1;
    end
  end

  // SLOTS
  // A word is formed whenever the output stage has room, and every formed
  // word is one slot. The FEC takes the words in the same order.
  logic        form;
  logic [5:0]  slot;
  logic [63:0] allocation;
  logic        allocated;
  logic        allocation_clk;
  logic        out_spare_full;

  assign form = !out_spare_full && !reset_q;

  // slot_take is driven in the cycle that samples slot_pending, so it is not a
  // flop output. A registered pulse would clear a commit made in that cycle.
  assign slot_take = form && slot == 6'd0 && slot_pending_valid;
  assign allocated = slot_take ? slot_pending[0] : allocation[slot];
  assign word_take = form && allocated && head_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot <= 6'd0;
    end else if (form) begin
      slot <= slot + 6'd1;
    end
  end

  csm_clock_gate u_allocation_gate (
    .clk         (clk),
    .enable      (slot_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (allocation_clk)
  );

  always_ff @(posedge allocation_clk) begin
    if (reset_q) begin
      allocation <= '1;
    end else begin
      allocation <= slot_pending;
    end
  end

  // Stuffing is the all-zero word
  logic [127:0] formed_data;

  assign formed_data = word_take ? head_data : '0;

  // OUTPUT SKID BUFFER
  logic         out_load;
  logic         out_take;
  logic         out_spare_take;
  logic [127:0] out_spare_data;
  logic         out_clk;
  logic         out_spare_clk;

  assign out_load = !out_valid || out_ready;
  assign out_take = out_load && (out_spare_full || form);
  assign out_spare_take = !out_load && form;

  csm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  csm_clock_gate u_out_spare_gate (
    .clk         (clk),
    .enable      (out_spare_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (out_spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_spare_full ? out_spare_data : formed_data;
  end

  always_ff @(posedge out_spare_clk) begin
    out_spare_data <= formed_data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
      out_spare_full <= 1'b0;
    end else if (out_load) begin
      out_valid <= out_spare_full || form;
      out_spare_full <= 1'b0;
    end else if (form) begin
      out_spare_full <= 1'b1;
    end
  end

endmodule
