// Four-state reset test of the top netlist.
`timescale 1ns/1ps
module tb_ilkn_rx;

  localparam int LANES = 24;
  localparam int CHAINS = 60;
  localparam real CORE_HALF = 0.417;
  localparam real RX_HALF = 0.621;
  localparam real REG_HALF = 2.5;
  localparam real SCAN_HALF = 5.0;
  localparam real RX_RESET_NS = 20.0;     // minimum lows of the resets
  localparam real CORE_RESET_NS = 14.0;
  localparam real REG_RESET_NS = 80.0;
  localparam real SETTLE_NS = 300.0;
  localparam real WINDOW_NS = 100.0;

  logic [LANES-1:0]      rx_clk;
  logic [32*LANES-1:0]   serdes_data;
  logic [LANES-1:0]      serdes_lock;
  logic [LANES-1:0]      serdes_relock;
  logic                  core_clk;
  logic                  egress_valid;
  logic [511:0]          egress_data;
  logic [7:0]            egress_ctrl;
  logic [7:0]            egress_mask;
  logic                  egress_aligned;
  logic                  reg_clk;
  logic                  cfg_req;
  logic                  cfg_write;
  logic [11:0]           cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ack;
  logic [31:0]           cfg_rdata;
  logic                  core_rst_n;
  logic                  rx_rst_n;
  logic                  reg_rst_n;
  logic                  scan_clk;
  logic                  scan_en;
  logic                  test_mode;
  logic [CHAINS-1:0]     scan_in;
  logic [CHAINS-1:0]     scan_out;

  ilkn_rx dut (.*);

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(0.05 * lane);
      forever #(RX_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // STIMULUS
  initial begin
    serdes_data = {LANES{32'hA5C3_0F96}};
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  end

  initial begin
    #(RX_RESET_NS);
    rx_rst_n = 1'b1;
  end

  initial begin
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
  end

  // CHECK
  int unknown;
  initial begin
    unknown = 0;
    #(REG_RESET_NS + SETTLE_NS);
    repeat (int'(WINDOW_NS / (2 * CORE_HALF))) begin
      @(negedge core_clk);
      if ($isunknown({egress_valid, egress_aligned, egress_mask, egress_ctrl, cfg_ack, serdes_lock, serdes_relock})) begin
        if (unknown < 10)
          $display("%t unknown: egress_valid %b egress_aligned %b egress_mask %b egress_ctrl %b cfg_ack %b serdes_lock %b serdes_relock %b",
                   $realtime, egress_valid, egress_aligned, egress_mask, egress_ctrl, cfg_ack, serdes_lock, serdes_relock);
        unknown++;
      end
    end
    if (unknown > 0)
      $error("FOURSTATE FAIL: control outputs unknown in %0d cycles", unknown);
    else
      $display("FOURSTATE PASS: no control output unknown from %0.1f ns", REG_RESET_NS + SETTLE_NS);
    $finish;
  end

endmodule
