// Six receive lanes with their group register block.
module ilkn_lane_group
  import ilkn_pkg::*;
(
  input  logic [LANES_PER_GROUP-1:0]        rx_clk,
  input  logic [32*LANES_PER_GROUP-1:0]     serdes_data,
  output logic [LANES_PER_GROUP-1:0]        serdes_lock,
  output logic [LANES_PER_GROUP-1:0]        serdes_relock,
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              rx_rst_n,
  output logic [LANES_PER_GROUP-1:0]        lane_valid,
  output logic [WORD_W*LANES_PER_GROUP-1:0] lane_data,
  output logic [LANES_PER_GROUP-1:0]        lane_ctrl,
  output logic [LANES_PER_GROUP-1:0]        lane_sync,
  output logic [LANES_PER_GROUP-1:0]        lane_enable,
  output logic [LANES_PER_GROUP-1:0]        lane_up,
  input  logic                              csr_sel,
  input  logic                              csr_write,
  input  logic [7:0]                        csr_addr,
  input  logic [31:0]                       csr_wdata,
  output logic [31:0]                       csr_rdata,
  output logic                              csr_ack,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [GROUP_SCAN_CHAINS-1:0]      scan_in,
  output logic [GROUP_SCAN_CHAINS-1:0]      scan_out
);

  logic [MF_LEN_W-1:0]          mf_length;
  logic                         mf_length_toggle;
  logic                         bit_order;
  logic [LANES_PER_GROUP-1:0]   block_lock;
  logic [LANES_PER_GROUP-1:0]   rx_in_reset;
  logic [2*LANES_PER_GROUP-1:0] diag_status;
  logic [5*LANES_PER_GROUP-1:0] lane_events;

  // LANES
  for (genvar lane = 0; lane < LANES_PER_GROUP; lane++) begin : g_lane
    ilkn_lane u_lane (
      .rx_clk           (rx_clk[lane]),
      .serdes_data      (serdes_data[32*lane +: 32]),
      .serdes_lock      (serdes_lock[lane]),
      .serdes_relock    (serdes_relock[lane]),
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .rx_rst_n         (rx_rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .lane_enable      (lane_enable[lane]),
      .bit_order        (bit_order),
      .mf_length        (mf_length),
      .mf_length_toggle (mf_length_toggle),
      .lane_valid       (lane_valid[lane]),
      .lane_data        (lane_data[WORD_W*lane +: WORD_W]),
      .lane_ctrl        (lane_ctrl[lane]),
      .lane_sync        (lane_sync[lane]),
      .lane_up          (lane_up[lane]),
      .block_lock       (block_lock[lane]),
      .rx_in_reset      (rx_in_reset[lane]),
      .diag_status      (diag_status[2*lane +: 2]),
      .events           (lane_events[5*lane +: 5])
    );
  end

  // GROUP REGISTERS
  ilkn_group_registers u_registers (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .csr_sel          (csr_sel),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .csr_ack          (csr_ack),
    .lane_enable      (lane_enable),
    .mf_length        (mf_length),
    .mf_length_toggle (mf_length_toggle),
    .bit_order        (bit_order),
    .block_lock       (block_lock),
    .frame_lock       (lane_up),
    .rx_in_reset      (rx_in_reset),
    .diag_status      (diag_status),
    .lane_events      (lane_events)
  );

  // SCAN
  // The chains are stitched after placement and replace this tie.
  assign scan_out = '0;

endmodule
