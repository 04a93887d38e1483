// Output skid buffer and pin registers towards the PCS.
module csm_out
  import csm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic [127:0] pcs_data,
  output logic         pcs_valid,
  input  logic         pcs_ready
);

  // RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // LOAD CONTROL
  // pcs_ready arrives late in the cycle, so it reaches only the two clock
  // gate enables and the control flops, never a data mux select.
  logic accept;
  logic pin_load;
  logic skid_valid;
  logic skid_valid_next;

  assign accept = in_valid && in_ready;
  assign pin_load = !pcs_valid || pcs_ready;
  assign skid_valid_next = !pin_load && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pcs_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      pcs_valid <= !pin_load || skid_valid || accept;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA REGISTERS
  logic [127:0] skid_data;
  logic         pin_clk;
  logic         skid_clk;

  csm_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      ((pin_load && (skid_valid || accept)) || reset_q),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  csm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((accept && !pin_load) || reset_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge pin_clk) begin
    pcs_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
