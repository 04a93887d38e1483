// Frame pairing of the two links and the geometry snapshot at the first VSS of a pair.
module csm_align
  import csm_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       abort,

  input  logic [1:0] vss,
  input  logic [1:0] line_start,
  input  logic [1:0] line_end,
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
  logic [1:0] waiting;                       // a VSS waits for its partner
  logic [1:0] dropped;                       // an abort dropped the waiting frame
  logic [1:0] waiting_next;
  logic [1:0] dropped_next;
  logic [1:0] expire;
  logic [1:0] lag;
  logic       pair_start;

  assign pair_start = vss != 2'b00 && waiting == 2'b00;
  assign geometry_take = pair_start && geometry_pending_valid;

  // SKEW BOUND
  // A waiting VSS expires at the third line start of its link, or at the end
  // of a one- or two-line frame. A dropped link passes no chunks, so its mark
  // expires at the start of its last line instead.
  geometry_t  current;
  logic       short_frame;
  logic [1:0] drop_limit;
  logic [1:0] last_lines;

  assign short_frame = current.last_line[LINE_W-1:1] == '0;
  assign drop_limit = short_frame ? {1'b0, current.last_line[0]} : 2'd2;
  assign last_lines = {current.last_line[0], !current.last_line[0]};

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [1:0] lines;                       // line starts since the waiting VSS
    logic       start_expire;
    logic       end_expire;

    assign start_expire = line_start[l] && lines >= (dropped[l] ? drop_limit : 2'd2);
    assign end_expire = line_end[l] && !dropped[l] && short_frame && lines == last_lines;
    assign expire[l] = waiting[l] && (start_expire || end_expire);

    // A VSS pairs with the other link's waiting VSS and otherwise waits,
    // replacing this link's own waiting VSS.
    assign waiting_next[l] = vss[l] ? !vss[1-l] && !waiting[1-l] : waiting[l] && !vss[1-l] && !expire[l];
    assign dropped_next[l] = abort ? waiting_next[l] : dropped[l] && waiting_next[l] && !vss[l];

    // A frame lag refuses the partner of a dropped frame, and aborts a frame
    // that is still held when its VSS expires.
    assign lag[l] = waiting[l] && (dropped[l] ? vss[1-l] && !vss[l] : vss[l] || (expire[l] && !vss[1-l]));

    always_ff @(posedge clk) begin
      if (reset_q) begin
        lines <= 2'd0;
      end else if (vss[l]) begin
        lines <= 2'd0;
      end else if (waiting[l] && line_start[l]) begin
        lines <= lines + 2'd1;
      end
    end
  end

  // An abort keeps the pairing. It drops every frame whose VSS has come, and
  // a VSS in its own cycle counts as one of them, so whatever still waits is
  // marked dropped.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      waiting <= 2'b00;
      dropped <= 2'b00;
      frame_lag <= 1'b0;
    end else begin
      waiting <= waiting_next;
      dropped <= dropped_next;
      frame_lag <= lag != 2'b00 && !abort;
    end
  end

  // GEOMETRY SNAPSHOT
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
