// Two-flop synchronizer for one level signal.
module csm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset: the source is held at its reset value for longer than two
  // cycles of this clock, which flushes both stages.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], d};
  end

  assign q = stage[1];

endmodule
