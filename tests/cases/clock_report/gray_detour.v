// One lane's Gray pointers with a detour on write bit 1 and read bit 2 left unsynchronized.
module gray_detour (
  input        rx_clk,
  input        core_clk,
  input [2:0] write_next,
  input [2:0] read_next,
  output [2:0] write_gray_core,
  output [2:0] read_gray_rx,
  output       read_gray_loose
);

  wire [2:0] write_gray;
  wire [2:0] read_gray;
  wire [4:0] detour;

  // WRITE POINTER
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.write_gray[0]$_DFF_P_  (.CLK(rx_clk), .D(write_next[0]), .QN(write_gray[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.write_gray[1]$_DFF_P_  (.CLK(rx_clk), .D(write_next[1]), .QN(write_gray[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.write_gray[2]$_DFF_P_  (.CLK(rx_clk), .D(write_next[2]), .QN(write_gray[2]));
  assign detour[0] = write_gray[1];
  HB4xp67_ASAP7_75t_R detour_0 (.A(detour[0]), .Y(detour[1]));
  HB4xp67_ASAP7_75t_R detour_1 (.A(detour[1]), .Y(detour[2]));
  HB4xp67_ASAP7_75t_R detour_2 (.A(detour[2]), .Y(detour[3]));
  HB4xp67_ASAP7_75t_R detour_3 (.A(detour[3]), .Y(detour[4]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.u_write_pointer_sync.g_bit[0].u_sync.stage[0]$_DFF_P_  (.CLK(core_clk), .D(write_gray[0]), .QN(write_gray_core[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.u_write_pointer_sync.g_bit[1].u_sync.stage[0]$_DFF_P_  (.CLK(core_clk), .D(detour[4]), .QN(write_gray_core[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.u_write_pointer_sync.g_bit[2].u_sync.stage[0]$_DFF_P_  (.CLK(core_clk), .D(write_gray[2]), .QN(write_gray_core[2]));

  // READ POINTER
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.read_gray[0]$_DFF_P_  (.CLK(core_clk), .D(read_next[0]), .QN(read_gray[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.read_gray[1]$_DFF_P_  (.CLK(core_clk), .D(read_next[1]), .QN(read_gray[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.read_gray[2]$_DFF_P_  (.CLK(core_clk), .D(read_next[2]), .QN(read_gray[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.u_read_pointer_sync.g_bit[0].u_sync.stage[0]$_DFF_P_  (.CLK(rx_clk), .D(read_gray[0]), .QN(read_gray_rx[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_elastic_buffer.u_read_pointer_sync.g_bit[1].u_sync.stage[0]$_DFF_P_  (.CLK(rx_clk), .D(read_gray[1]), .QN(read_gray_rx[1]));
  assign read_gray_rx[2] = 1'b0;
  assign read_gray_loose = read_gray[2];

endmodule
