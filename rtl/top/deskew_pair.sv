// One deskew SRAM with the FIFO control of the two lanes that share it.
module deskew_pair
  import ilkn_pkg::*;
#(
  parameter int SRAM = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,      // holds the checks off
  input  logic                   test_enable,
  input  logic                   even_cycle,

  input  logic [1:0]             word_valid,     // bit 0 first lane, bit 1 second lane
  input  logic [1:0][WORD_W-1:0] word_data,
  input  logic [1:0]             word_ctrl,
  input  logic [1:0]             word_sync,
  input  logic [1:0]             enabled,
  input  logic [1:0]             up,

  input  logic                   hunting,
  input  logic                   flush,
  input  logic                   advance,
  input  logic                   start,
  input  logic                   hold_tick,

  output logic [1:0]             row_word,
  output logic [1:0]             row_data,
  output logic [1:0]             row_sync,
  output logic [1:0]             full_error,
  output logic [1:0]             egress_member,
  output logic [1:0]             egress_ctrl,
  output logic [WORD_W-1:0]      read_data
);

  localparam int LANE_A = sram_lane_a(SRAM);
  localparam int LANE_B = sram_lane_b(SRAM);

  logic [1:0]                 write_turn;
  logic [1:0]                 write_request;
  logic [1:0][FIFO_AW-1:0]    write_address;
  logic [1:0][WORD_W-1:0]     write_data;
  logic [1:0]                 read_request;
  logic [1:0][FIFO_AW-1:0]    read_address;

  assign write_turn = {~even_cycle, even_cycle};

  // LANES
  deskew_lane #(
    .PHASE (lane_phase(LANE_A))
  ) u_lane_a (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_ctrl     (word_ctrl[0]),
    .word_sync     (word_sync[0]),
    .enabled       (enabled[0]),
    .up            (up[0]),
    .write_turn    (write_turn[0]),
    .hunting       (hunting),
    .flush         (flush),
    .advance       (advance),
    .start         (start),
    .hold_tick     (hold_tick),
    .write_request (write_request[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_request  (read_request[0]),
    .read_address  (read_address[0]),
    .row_word      (row_word[0]),
    .row_data      (row_data[0]),
    .row_sync      (row_sync[0]),
    .full_error    (full_error[0]),
    .egress_member (egress_member[0]),
    .egress_ctrl   (egress_ctrl[0])
  );

  deskew_lane #(
    .PHASE (lane_phase(LANE_B))
  ) u_lane_b (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_ctrl     (word_ctrl[1]),
    .word_sync     (word_sync[1]),
    .enabled       (enabled[1]),
    .up            (up[1]),
    .write_turn    (write_turn[1]),
    .hunting       (hunting),
    .flush         (flush),
    .advance       (advance),
    .start         (start),
    .hold_tick     (hold_tick),
    .write_request (write_request[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_request  (read_request[1]),
    .read_address  (read_address[1]),
    .row_word      (row_word[1]),
    .row_data      (row_data[1]),
    .row_sync      (row_sync[1]),
    .full_error    (full_error[1]),
    .egress_member (egress_member[1]),
    .egress_ctrl   (egress_ctrl[1])
  );

  // PORT SELECT
  // The lanes of one SRAM are read in different phases and write on opposite
  // cycles, so each port serves at most one of them.
  logic              ram_write_enable;
  logic [5:0]        ram_write_address;
  logic [WORD_W-1:0] ram_write_data;
  logic              ram_read_enable;
  logic [5:0]        ram_read_address;

  assign ram_write_enable = |write_request;
  assign ram_write_address = even_cycle ? {1'b0, write_address[0]} : {1'b1, write_address[1]};
  assign ram_write_data = even_cycle ? write_data[0] : write_data[1];
  assign ram_read_enable = |read_request;
  assign ram_read_address = read_request[1] ? {1'b1, read_address[1]} : {1'b0, read_address[0]};

  deskew_ram u_ram (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (read_data)
  );

  // CHECKS
  // The checks wait for a reset, because the state is arbitrary before the
  // first one and after a scan shift. The flop has no other load and leaves
  // no cell in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode)
      checks_armed <= 1'b0;
    else if (reset)
      checks_armed <= 1'b1;
  end

  one_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(read_request[0] && read_request[1]));

endmodule
