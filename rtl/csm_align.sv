// Frame pairing of the two links and the geometry snapshot at the first VSS of a pair.
module csm_align
  import csm_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       abort,

  input  logic [1:0] vss,
  input  geometry_t  geometry_pending,
  input  logic       geometry_pending_valid,
  output logic       geometry_take,

  output geometry_t  frame_geometry_0,
  output geometry_t  frame_geometry_1,
  output logic       frame_lag
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // PAIRING
  logic [1:0] waiting;
  logic       pair_start;
  logic [1:0] waiting_next;

  assign pair_start = vss != 2'b00 && waiting == 2'b00 && !abort;
  assign geometry_take = pair_start && geometry_pending_valid;

  // A VSS on one link ends the other link's wait.
  assign waiting_next[0] = (waiting[0] || (vss[0] && !waiting[1])) && !vss[1];
  assign waiting_next[1] = (waiting[1] || (vss[1] && !waiting[0])) && !vss[0];

  // An abort keeps the pairing and marks a waiting link's frame as dropped.
  // Its partner's VSS is then refused as a frame lag, and both links resume at
  // their next VSS. Clearing the pairing instead would pair one link's frame
  // with the other link's next frame from then on.
  logic [1:0] dropped;
  logic       partner_dropped;

  assign partner_dropped = (vss[0] && dropped[1]) || (vss[1] && dropped[0]);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      waiting <= 2'b00;
      dropped <= 2'b00;
    end else if (abort) begin
      dropped <= dropped | waiting;
    end else begin
      waiting <= waiting_next;
      dropped <= dropped & waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_lag <= 1'b0;
    end else begin
      frame_lag <= ((vss & waiting) != 2'b00 || partner_dropped) && !abort;
    end
  end

  // GEOMETRY SNAPSHOT
  geometry_t current;
  geometry_t snapshot;
  logic      current_clk;

  csm_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (geometry_take || reset_q),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (reset_q) begin
      current <= GEOMETRY_RESET;
    end else if (geometry_take) begin
      current <= geometry_pending;
    end
  end

  // Only the cycle of a link's VSS is captured, so the snapshot need not
  // look at vss itself.
  assign snapshot = waiting == 2'b00 && geometry_pending_valid ? geometry_pending : current;
  assign frame_geometry_0 = snapshot;
  assign frame_geometry_1 = snapshot;

endmodule
