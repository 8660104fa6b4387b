// Register block of a lane group on the csr bus.
module ilkn_group_registers
  import ilkn_pkg::*;
(
  input  logic                         clk,               // core_clk
  input  logic                         core_reset,
  input  logic                         csr_sel,
  input  logic                         csr_write,
  input  logic [7:0]                   csr_addr,
  input  logic [31:0]                  csr_wdata,
  output logic [31:0]                  csr_rdata,
  output logic                         csr_ack,
  output logic [LANES_PER_GROUP-1:0]   lane_enable,
  output logic [MF_LEN_W-1:0]          mf_length,
  output logic                         mf_length_toggle,
  output logic                         bit_order,
  input  logic [LANES_PER_GROUP-1:0]   block_lock,
  input  logic [LANES_PER_GROUP-1:0]   frame_lock,
  input  logic [LANES_PER_GROUP-1:0]   rx_in_reset,
  input  logic [2*LANES_PER_GROUP-1:0] diag_status,
  input  logic [5*LANES_PER_GROUP-1:0] lane_events
);

  localparam logic [7:0] ADDR_LANE_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_MF_LENGTH = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DIAG_STATUS = 8'h04;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;     // 8 addresses a lane
  localparam int COUNTERS = 5;

  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        register_write;
  logic        length_ok;
  logic        reset_seen;
  logic        counter_space;
  logic [2:0]  counter_lane;
  logic [2:0]  counter_index;
  logic [15:0] counts [LANES_PER_GROUP][COUNTERS];
  logic [15:0] counter_read;
  logic [21:0] read_data;
  logic [21:0] read_bits;

  // BUS INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else begin
      request <= csr_sel;
    end
  end

  always_ff @(posedge clk) begin
    write <= csr_write;
    address <= csr_addr;
    write_data <= csr_wdata;
  end

  assign register_write = request && write;

  // CONFIGURATION
  assign length_ok = (write_data >= 32'(MF_LEN_MIN)) && (write_data <= 32'(MF_LEN_MAX));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_enable <= '1;
      mf_length <= MF_LEN_W'(MF_LEN_RESET);
      bit_order <= 1'b0;
    end else if (register_write) begin
      if (address == ADDR_LANE_ENABLE)
        lane_enable <= write_data[LANES_PER_GROUP-1:0];
      if (address == ADDR_MF_LENGTH && length_ok)
        mf_length <= write_data[MF_LEN_W-1:0];
      if (address == ADDR_CONTROL)
        bit_order <= write_data[0];
    end
  end

  // The lanes take mf_length again whenever this toggle moves. It also moves
  // in the first cycle after a core reset, so that every lane reloads the
  // reset value.
  always_ff @(posedge clk) begin
    reset_seen <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      mf_length_toggle <= 1'b0;
    else if (reset_seen || (register_write && address == ADDR_MF_LENGTH && length_ok))
      mf_length_toggle <= !mf_length_toggle;
  end

  // COUNTERS
  assign counter_space = (address[7:6] == 2'b00) && (address[5:4] != 2'b00);
  assign counter_lane = address[5:3] - 3'd2;
  assign counter_index = address[2:0];

  for (genvar lane = 0; lane < LANES_PER_GROUP; lane++) begin : g_lane
    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
      ilkn_error_counter u_counter (
        .clk         (clk),
        .reset       (core_reset),
        .clear       (register_write && address == ADDR_COUNTERS + 8'(8 * lane + counter)),
        .event_pulse (lane_events[5 * lane + counter]),
        .count       (counts[lane][counter])
      );
    end
  end

  // READ
  always_comb begin
    counter_read = 16'd0;
    for (int lane = 0; lane < LANES_PER_GROUP; lane++)
      for (int counter = 0; counter < COUNTERS; counter++)
        if (counter_lane == 3'(lane) && counter_index == 3'(counter))
          counter_read = counts[lane][counter];
  end

  always_comb begin
    read_data = 22'd0;
    if (counter_space)
      read_data = 22'(counter_read);
    else if (address == ADDR_LANE_ENABLE)
      read_data = 22'(lane_enable);
    else if (address == ADDR_MF_LENGTH)
      read_data = 22'(mf_length);
    else if (address == ADDR_CONTROL)
      read_data = 22'(bit_order);
    else if (address == ADDR_STATUS)
      read_data = 22'(block_lock) | (22'(frame_lock) << 8) | (22'(rx_in_reset) << 16);
    else if (address == ADDR_DIAG_STATUS)
      read_data = 22'(diag_status);
  end

  // BUS OUTPUT REGISTERS
  // No register has a bit above 21.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      csr_ack <= 1'b0;
      read_bits <= 22'd0;
    end else begin
      csr_ack <= request;
      read_bits <= (request && !write) ? read_data : 22'd0;
    end
  end

  assign csr_rdata = {10'd0, read_bits};

endmodule
