// Lane copy of the group configuration in the rx clock.
module ilkn_lane_config
  import ilkn_pkg::*;
(
  input  logic                clk,               // ungated lane clock
  input  logic                reset,             // lane rx reset, synchronous
  input  logic                bit_order,         // core_clk, static in use
  input  logic [MF_LEN_W-1:0] mf_length,         // core_clk, held
  input  logic                mf_length_toggle,  // core_clk
  output logic                bit_order_rx,
  output logic [MF_LEN_W-1:0] frame_length
);

  logic length_toggle;
  logic length_seen;

  // SYNCHRONIZERS
  sync_bit u_bit_order_sync (
    .clk      (clk),
    .async_in (bit_order),
    .sync_out (bit_order_rx)
  );

  sync_bit u_length_sync (
    .clk      (clk),
    .async_in (mf_length_toggle),
    .sync_out (length_toggle)
  );

  // QUALIFIED LENGTH
  // mf_length has been stable for at least two cycles when its toggle arrives
  // here, so the bus is taken without a synchronizer of its own.
  always_ff @(posedge clk) begin
    length_seen <= length_toggle;
  end

  // The length is also taken on every cycle of rx reset, because a toggle
  // that changes an even number of times while the lane clock is stopped
  // would otherwise leave the old length, and a lane clock that first starts
  // after the write would leave none. A write that meets the end of reset
  // still arrives as a toggle after it.
  always_ff @(posedge clk) begin
    if (reset || length_toggle != length_seen)
      frame_length <= mf_length;
  end

endmodule
