// Reset of one lane's rx side, from the rx reset pin and the lane enable.
module ilkn_lane_reset (
  input  logic clk,             // ungated lane clock
  input  logic rx_rst_n,
  input  logic test_mode,
  input  logic lane_enable,     // core_clk
  output logic rx_reset,
  output logic crossing_reset
);

  logic       port_rst_n;
  logic       enable_rx;
  logic       reset_request;
  logic [2:0] hold_count;
  logic [2:0] reset_delay;

  // SYNCHRONIZERS
  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rx_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  sync_bit u_enable_sync (
    .clk      (clk),
    .async_in (lane_enable),
    .sync_out (enable_rx)
  );

  assign reset_request = !port_rst_n || !enable_rx;

  // MINIMUM LENGTH
  // A request of any length holds the lane in reset for at least eight cycles,
  // so that the delayed crossing reset below always takes effect.
  always_ff @(posedge clk) begin
    if (reset_request)
      hold_count <= 3'd7;
    else if (hold_count != 3'd0)
      hold_count <= hold_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    rx_reset <= reset_request || (hold_count != 3'd0);
  end

  // CROSSING RESET
  // The elastic buffer write pointer and the event toggles are reset three
  // cycles after the rest of the lane. The core side has then seen rx_reset
  // and ignores both, so neither the pointer jump nor a toggle returning to 0
  // is taken as data or as an event.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[1:0], rx_reset};
  end

  assign crossing_reset = rx_reset && reset_delay[2];

endmodule
