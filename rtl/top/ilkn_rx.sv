// Top of the 24-lane Interlaken receiver: deskew, alignment, egress and registers.
module ilkn_rx
  import ilkn_pkg::*;
(
  input  logic [LANES-1:0]        rx_clk,
  input  logic [32*LANES-1:0]     serdes_data,
  output logic [LANES-1:0]        serdes_lock,
  output logic [LANES-1:0]        serdes_relock,

  input  logic                    core_clk,
  output logic                    egress_valid,
  output logic [SLOTS*WORD_W-1:0] egress_data,
  output logic [SLOTS-1:0]        egress_ctrl,
  output logic [SLOTS-1:0]        egress_mask,
  output logic                    egress_aligned,

  input  logic                    reg_clk,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    core_rst_n,
  input  logic                    rx_rst_n,
  input  logic                    reg_rst_n,
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // CLOCKS
  // scan_clk is the only clock root in test mode. It enters here and reaches
  // the partitions on their core_clk pins.
  logic core_clock;
  logic register_clock;

  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_test    (core_clock),
    .select_test (test_mode),
    .clk_out     (register_clock)
  );

  // RESETS
  // The synchronized core reset is registered once more, and that single flop
  // resets the top and all four partitions, so the core domain leaves reset
  // in one cycle.
  logic core_reset_n_sync;
  logic core_reset;
  logic register_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n_sync)
  );

  always_ff @(posedge core_clock) begin
    core_reset <= ~core_reset_n_sync;
  end

  reset_sync u_reg_reset_sync (
    .clk         (register_clock),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (register_reset_n)
  );

  // PARTITIONS
  logic [LANES-1:0]        lane_valid;
  logic [WORD_W*LANES-1:0] lane_data;
  logic [LANES-1:0]        lane_ctrl;
  logic [LANES-1:0]        lane_sync;
  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_up;
  logic [GROUPS-1:0]       csr_sel;
  logic [GROUPS-1:0]       csr_write;
  logic [GROUPS-1:0][7:0]  csr_addr;
  logic [GROUPS-1:0][31:0] csr_wdata;
  logic [GROUPS-1:0][31:0] csr_rdata;
  logic [GROUPS-1:0]       csr_ack;

  ilkn_lane_group u_group_0 (
    .rx_clk        (rx_clk[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_data   (serdes_data[0*32*LANES_PER_GROUP +: 32*LANES_PER_GROUP]),
    .serdes_lock   (serdes_lock[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_relock (serdes_relock[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .core_clk      (core_clock),
    .core_reset    (core_reset),
    .rx_rst_n      (rx_rst_n),
    .lane_valid    (lane_valid[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_data     (lane_data[0*WORD_W*LANES_PER_GROUP +: WORD_W*LANES_PER_GROUP]),
    .lane_ctrl     (lane_ctrl[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_sync     (lane_sync[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_enable   (lane_enable[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_up       (lane_up[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .csr_sel       (csr_sel[0]),
    .csr_write     (csr_write[0]),
    .csr_addr      (csr_addr[0]),
    .csr_wdata     (csr_wdata[0]),
    .csr_rdata     (csr_rdata[0]),
    .csr_ack       (csr_ack[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 0*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 0*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  ilkn_lane_group u_group_1 (
    .rx_clk        (rx_clk[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_data   (serdes_data[1*32*LANES_PER_GROUP +: 32*LANES_PER_GROUP]),
    .serdes_lock   (serdes_lock[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_relock (serdes_relock[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .core_clk      (core_clock),
    .core_reset    (core_reset),
    .rx_rst_n      (rx_rst_n),
    .lane_valid    (lane_valid[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_data     (lane_data[1*WORD_W*LANES_PER_GROUP +: WORD_W*LANES_PER_GROUP]),
    .lane_ctrl     (lane_ctrl[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_sync     (lane_sync[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_enable   (lane_enable[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_up       (lane_up[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .csr_sel       (csr_sel[1]),
    .csr_write     (csr_write[1]),
    .csr_addr      (csr_addr[1]),
    .csr_wdata     (csr_wdata[1]),
    .csr_rdata     (csr_rdata[1]),
    .csr_ack       (csr_ack[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 1*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 1*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  ilkn_lane_group u_group_2 (
    .rx_clk        (rx_clk[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_data   (serdes_data[2*32*LANES_PER_GROUP +: 32*LANES_PER_GROUP]),
    .serdes_lock   (serdes_lock[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_relock (serdes_relock[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .core_clk      (core_clock),
    .core_reset    (core_reset),
    .rx_rst_n      (rx_rst_n),
    .lane_valid    (lane_valid[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_data     (lane_data[2*WORD_W*LANES_PER_GROUP +: WORD_W*LANES_PER_GROUP]),
    .lane_ctrl     (lane_ctrl[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_sync     (lane_sync[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_enable   (lane_enable[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_up       (lane_up[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .csr_sel       (csr_sel[2]),
    .csr_write     (csr_write[2]),
    .csr_addr      (csr_addr[2]),
    .csr_wdata     (csr_wdata[2]),
    .csr_rdata     (csr_rdata[2]),
    .csr_ack       (csr_ack[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 2*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 2*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  ilkn_lane_group u_group_3 (
    .rx_clk        (rx_clk[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_data   (serdes_data[3*32*LANES_PER_GROUP +: 32*LANES_PER_GROUP]),
    .serdes_lock   (serdes_lock[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .serdes_relock (serdes_relock[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .core_clk      (core_clock),
    .core_reset    (core_reset),
    .rx_rst_n      (rx_rst_n),
    .lane_valid    (lane_valid[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_data     (lane_data[3*WORD_W*LANES_PER_GROUP +: WORD_W*LANES_PER_GROUP]),
    .lane_ctrl     (lane_ctrl[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_sync     (lane_sync[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_enable   (lane_enable[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .lane_up       (lane_up[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .csr_sel       (csr_sel[3]),
    .csr_write     (csr_write[3]),
    .csr_addr      (csr_addr[3]),
    .csr_wdata     (csr_wdata[3]),
    .csr_rdata     (csr_rdata[3]),
    .csr_ack       (csr_ack[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 3*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 3*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // DESKEW FIFOS
  logic                         even_cycle;
  logic [LANES-1:0]             enable_mask;
  logic [LANES-1:0]             lanes_up;
  logic                         hunting;
  logic                         flush;
  logic                         advance;
  logic                         start;
  logic                         aligned;
  logic                         error_event;
  logic                         aligned_event;
  logic                         hold_tick;
  logic [LANES-1:0]             row_word;
  logic [LANES-1:0]             row_data;
  logic [LANES-1:0]             row_sync;
  logic [LANES-1:0]             full_error;
  logic [LANES-1:0]             lane_member;
  logic [LANES-1:0]             lane_egress_ctrl;
  logic [SRAMS-1:0][WORD_W-1:0] read_data;

  always_ff @(posedge core_clock) begin
    if (core_reset)
      even_cycle <= 1'b1;
    else
      even_cycle <= ~even_cycle;
  end

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_pair
    localparam int LANE_A = sram_lane_a(sram);
    localparam int LANE_B = sram_lane_b(sram);

    logic [1:0] pair_row_word;
    logic [1:0] pair_row_data;
    logic [1:0] pair_row_sync;
    logic [1:0] pair_full_error;
    logic [1:0] pair_member;
    logic [1:0] pair_ctrl;

    deskew_pair #(
      .SRAM (sram)
    ) u_pair (
      .clk           (core_clock),
      .reset         (core_reset),
      .test_mode     (test_mode),
      .test_enable   (scan_en),
      .even_cycle    (even_cycle),
      .word_valid    ({lane_valid[LANE_B], lane_valid[LANE_A]}),
      .word_data     ({lane_data[WORD_W*LANE_B +: WORD_W], lane_data[WORD_W*LANE_A +: WORD_W]}),
      .word_ctrl     ({lane_ctrl[LANE_B], lane_ctrl[LANE_A]}),
      .word_sync     ({lane_sync[LANE_B], lane_sync[LANE_A]}),
      .enabled       ({enable_mask[LANE_B], enable_mask[LANE_A]}),
      .up            ({lanes_up[LANE_B], lanes_up[LANE_A]}),
      .hunting       (hunting),
      .flush         (flush),
      .advance       (advance),
      .start         (start),
      .hold_tick     (hold_tick),
      .row_word      (pair_row_word),
      .row_data      (pair_row_data),
      .row_sync      (pair_row_sync),
      .full_error    (pair_full_error),
      .egress_member (pair_member),
      .egress_ctrl   (pair_ctrl),
      .read_data     (read_data[sram])
    );

    assign row_word[LANE_A] = pair_row_word[0];
    assign row_word[LANE_B] = pair_row_word[1];
    assign row_data[LANE_A] = pair_row_data[0];
    assign row_data[LANE_B] = pair_row_data[1];
    assign row_sync[LANE_A] = pair_row_sync[0];
    assign row_sync[LANE_B] = pair_row_sync[1];
    assign full_error[LANE_A] = pair_full_error[0];
    assign full_error[LANE_B] = pair_full_error[1];
    assign lane_member[LANE_A] = pair_member[0];
    assign lane_member[LANE_B] = pair_member[1];
    assign lane_egress_ctrl[LANE_A] = pair_ctrl[0];
    assign lane_egress_ctrl[LANE_B] = pair_ctrl[1];
  end

  // ALIGNER
  lane_aligner u_aligner (
    .clk           (core_clock),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .lane_enable   (lane_enable),
    .lane_up       (lane_up),
    .row_word      (row_word),
    .row_data      (row_data),
    .row_sync      (row_sync),
    .full_error    (full_error),
    .enable_mask   (enable_mask),
    .lanes_up      (lanes_up),
    .hunting       (hunting),
    .flush         (flush),
    .advance       (advance),
    .start         (start),
    .aligned       (aligned),
    .error_event   (error_event),
    .aligned_event (aligned_event),
    .hold_tick     (hold_tick)
  );

  // EGRESS
  logic egress_aligned_next;

  egress_mux u_egress (
    .clk            (core_clock),
    .reset          (core_reset),
    .start          (start),
    .aligned        (aligned),
    .read_data      (read_data),
    .lane_member    (lane_member),
    .lane_ctrl      (lane_egress_ctrl),
    .egress_valid   (egress_valid),
    .egress_data    (egress_data),
    .egress_ctrl    (egress_ctrl),
    .egress_mask    (egress_mask),
    .egress_aligned (egress_aligned),
    .aligned_next   (egress_aligned_next)
  );

  // REGISTERS
  logic        top_access;
  logic        top_write;
  logic [7:0]  top_address;
  logic [31:0] top_write_data;
  logic [31:0] top_read_data;

  register_port u_register_port (
    .register_clock   (register_clock),
    .register_reset_n (register_reset_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .top_access       (top_access),
    .top_write        (top_write),
    .top_address      (top_address),
    .top_write_data   (top_write_data),
    .top_read_data    (top_read_data),
    .csr_sel          (csr_sel),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

  top_registers u_top_registers (
    .clk                (core_clock),
    .reset              (core_reset),
    .access             (top_access),
    .write              (top_write),
    .address            (top_address),
    .write_data         (top_write_data),
    .read_data          (top_read_data),
    .aligned            (egress_aligned),
    .lanes_up           (lanes_up),
    .lanes_enabled      (enable_mask),
    .lanes_up_next      (lane_up),
    .lanes_enabled_next (lane_enable),
    .aligned_next       (egress_aligned_next),
    .error_event        (error_event),
    .aligned_event      (aligned_event)
  );

endmodule
