// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Held inactive in test mode, so that scan shift does not depend on it.
  assign sync_rst_n = stage[1] | test_mode;

endmodule
