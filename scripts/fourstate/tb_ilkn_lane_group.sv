// Four-state reset test of the partition netlist.
`timescale 1ns/1ps
module tb_ilkn_lane_group;

  localparam int LANES = 6;
  localparam real CORE_HALF = 0.417;
  localparam real RX_HALF = 0.621;
  localparam real RX_RESET_NS = 20.0;     // minimum low of rx_rst_n
  localparam int CORE_RESET_CYCLES = 17;  // 14 ns of core_clk
  localparam real SETTLE_NS = 300.0;
  localparam real WINDOW_NS = 100.0;

  logic [LANES-1:0]      rx_clk;
  logic [32*LANES-1:0]   serdes_data;
  logic [LANES-1:0]      serdes_lock;
  logic [LANES-1:0]      serdes_relock;
  logic                  core_clk;
  logic                  core_reset;
  logic                  rx_rst_n;
  logic [LANES-1:0]      lane_valid;
  logic [64*LANES-1:0]   lane_data;
  logic [LANES-1:0]      lane_ctrl;
  logic [LANES-1:0]      lane_sync;
  logic [LANES-1:0]      lane_enable;
  logic [LANES-1:0]      lane_up;
  logic                  csr_sel;
  logic                  csr_write;
  logic [7:0]            csr_addr;
  logic [31:0]           csr_wdata;
  logic [31:0]           csr_rdata;
  logic                  csr_ack;
  logic                  scan_en;
  logic                  test_mode;
  logic [11:0]           scan_in;
  logic [11:0]           scan_out;

  ilkn_lane_group dut (.*);

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(0.1 * lane);
      forever #(RX_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // STIMULUS
  initial begin
    serdes_data = {LANES{32'hA5C3_0F96}};
    csr_sel = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_rst_n = 1'b0;
    core_reset = 1'b1;
  end

  initial begin
    #(RX_RESET_NS);
    rx_rst_n = 1'b1;
  end

  // core_reset is a registered core_clk signal at the top, so it is released
  // just after an edge.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.05;
    core_reset = 1'b0;
  end

  // CHECK
  int unknown;
  initial begin
    unknown = 0;
    #(RX_RESET_NS + SETTLE_NS);
    repeat (int'(WINDOW_NS / (2 * CORE_HALF))) begin
      @(negedge core_clk);
      if ($isunknown({lane_valid, lane_up, lane_enable, lane_ctrl, lane_sync, csr_ack, serdes_lock, serdes_relock})) begin
        if (unknown < 10)
          $display("%t unknown: lane_valid %b lane_up %b lane_enable %b lane_ctrl %b lane_sync %b csr_ack %b serdes_lock %b serdes_relock %b",
                   $realtime, lane_valid, lane_up, lane_enable, lane_ctrl, lane_sync, csr_ack, serdes_lock, serdes_relock);
        unknown++;
      end
    end
    if (unknown > 0)
      $error("FOURSTATE FAIL: control outputs unknown in %0d cycles", unknown);
    else
      $display("FOURSTATE PASS: no control output unknown from %0.1f ns", RX_RESET_NS + SETTLE_NS);
    $finish;
  end

endmodule
