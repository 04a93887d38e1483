// Frame pairing of the two links and the geometry snapshot at the first VSS of a pair.
module csm_align
  import csm_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [1:0] vss,
  input  logic [1:0] line_start,
  input  logic [1:0] line_end,
  input  geometry_t  geometry_pending,
  input  logic       geometry_pending_valid,
  output logic       geometry_take,

  output geometry_t  frame_geometry_0,
  output geometry_t  frame_geometry_1,
  output logic [TAG_W-1:0] frame_tag_0,
  output logic [TAG_W-1:0] frame_tag_1,
  output logic [1:0] pair_waiting,
  output logic [TAG_W-1:0] pair_tag,
  output logic       frame_lag
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // PAIRING
  logic [1:0] waiting;                       // a VSS waits for its partner
  logic [1:0] waiting_next;
  logic [1:0] expire;
  logic [1:0] lag;
  logic       pair_start;

  assign pair_start = vss != 2'b00 && waiting == 2'b00;
  assign geometry_take = pair_start && geometry_pending_valid;

  // SKEW BOUND
  // A waiting VSS expires at the third line start of its link, or at the end
  // of a one- or two-line frame.
  geometry_t  current;
  logic       short_frame;
  logic [1:0] last_lines;

  assign short_frame = current.last_line[LINE_W-1:1] == '0;
  assign last_lines = {current.last_line[0], !current.last_line[0]};

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [1:0] lines;                       // line starts since the waiting VSS
    logic       start_expire;
    logic       end_expire;

    assign start_expire = line_start[l] && lines >= 2'd2;
    assign end_expire = line_end[l] && short_frame && lines == last_lines;
    assign expire[l] = waiting[l] && (start_expire || end_expire);

    // A VSS pairs with the other link's waiting VSS and otherwise waits,
    // replacing this link's own waiting VSS.
    assign waiting_next[l] = vss[l] ? !vss[1-l] && !waiting[1-l] : waiting[l] && !vss[1-l] && !expire[l];

    // A waiting VSS that is replaced or expires leaves its frame unpaired.
    assign lag[l] = waiting[l] && (vss[l] || (expire[l] && !vss[1-l]));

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

  always_ff @(posedge clk) begin
    if (reset_q) begin
      waiting <= 2'b00;
      frame_lag <= 1'b0;
    end else begin
      waiting <= waiting_next;
      frame_lag <= lag != 2'b00;
    end
  end

  // PAIR TAGS
  // Both frames of a pair carry the same tag, and every other frame a tag of
  // its own, so the merge can tell an unpaired frame from the heads of its
  // tables. A VSS that joins a waiting partner takes the partner's tag.
  logic [TAG_W-1:0] tag;                     // tag of the latest VSS
  logic [TAG_W-1:0] tag_new;
  logic [1:0]       joins;

  assign tag_new = tag + 1'b1;
  assign joins[0] = vss[0] && !vss[1] && waiting[1];
  assign joins[1] = vss[1] && !vss[0] && waiting[0];
  assign frame_tag_0 = joins[0] ? tag : tag_new;
  assign frame_tag_1 = joins[1] ? tag : tag_new;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tag <= '0;
    end else if (vss != 2'b00 && joins == 2'b00) begin
      tag <= tag_new;
    end
  end

  assign pair_waiting = waiting;
  assign pair_tag = tag;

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
