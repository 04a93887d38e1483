// Reset synchronizer: asynchronous assertion, release on the second edge.
module csm_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test the pin drives the logic directly, so scan controls every reset.
  assign reset = test_mode ? !reset_n_pin : !stage[1];

endmodule
