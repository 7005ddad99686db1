// Reset synchronizer that asserts and releases on edges of its own clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // Assertion is synchronous too, so that a reset of one domain never lands
  // between timed edges of the other domain.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
