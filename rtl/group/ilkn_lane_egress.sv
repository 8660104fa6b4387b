// Core-side read of a lane's elastic buffer onto the lane word outputs.
module ilkn_lane_egress
  import ilkn_pkg::*;
(
  input  logic              clk,            // core_clk
  input  logic              core_reset,
  input  logic              rx_reset,       // rx reset seen in the core clock
  input  logic              lane_enable,
  input  logic              frame_locked,   // synchronized
  input  logic              read_empty,
  input  logic [65:0]       read_entry,
  output logic              read_enable,
  output logic              lane_valid,
  output logic [WORD_W-1:0] lane_data,
  output logic              lane_ctrl,
  output logic              lane_sync,
  output logic              lane_up
);

  logic read_gap;
  logic deliver;

  // READ PACING
  // At most one read every two cycles. During a core reset alone the buffer
  // keeps draining and the words are dropped, so no pointer moves back.
  assign read_enable = !read_empty && !read_gap && !rx_reset;
  assign deliver = read_enable && lane_enable && !core_reset;

  always_ff @(posedge clk) begin
    read_gap <= read_enable;
  end

  // LANE OUTPUTS
  always_ff @(posedge clk) begin
    lane_valid <= deliver;
    lane_data <= deliver ? read_entry[65:2] : '0;
    lane_ctrl <= deliver && read_entry[1];
    lane_sync <= deliver && read_entry[0];
  end

  always_ff @(posedge clk) begin
    lane_up <= frame_locked && !rx_reset && !core_reset;
  end

endmodule
