// Four-entry elastic buffer from a lane's rx clock into the core clock.
module ilkn_elastic_buffer
  import ilkn_pkg::*;
(
  input  logic        write_clk,     // gated lane clock
  input  logic        rx_clk,        // ungated lane clock, for the synchronizer
  input  logic        write_reset,   // crossing reset
  input  logic        test_mode,     // holds the check off
  input  logic        write_valid,
  input  logic [65:0] write_entry,
  input  logic        read_clk,
  input  logic        read_reset,    // rx reset seen in the core clock
  input  logic        read_enable,
  output logic        read_empty,
  output logic [65:0] read_entry
);

  logic [65:0]      storage [EB_DEPTH];
  logic [EB_PW-1:0] write_binary;
  logic [EB_PW-1:0] write_binary_next;
  logic [EB_PW-1:0] write_gray;
  logic [EB_PW-1:0] read_binary;
  logic [EB_PW-1:0] read_binary_next;
  logic [EB_PW-1:0] read_gray;
  logic [EB_PW-1:0] write_gray_core;
  logic [EB_PW-1:0] read_gray_rx;
  logic             full;
  logic             write;

  // WRITE SIDE
  // The rates leave the buffer at most three entries deep. A word that would
  // overwrite an unread entry is dropped instead.
  assign full = write_gray == {~read_gray_rx[EB_PW-1:EB_PW-2], read_gray_rx[EB_PW-3:0]};
  assign write = write_valid && !full;
  assign write_binary_next = write_binary + EB_PW'(1);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write)
      storage[write_binary[EB_PW-2:0]] <= write_entry;
  end

  sync_bus #(.WIDTH(EB_PW)) u_read_pointer_sync (
    .clk      (rx_clk),
    .async_in (read_gray),
    .sync_out (read_gray_rx)
  );

  // READ SIDE
  // Entries are read straight from the storage flops. An entry is stable for
  // two cycles or more before its write pointer is seen here.
  sync_bus #(.WIDTH(EB_PW)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign read_empty = read_gray == write_gray_core;
  assign read_entry = storage[read_binary[EB_PW-2:0]];
  assign read_binary_next = read_binary + EB_PW'(1);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // CHECKS
  // The check waits for a reset, because the state is arbitrary before the
  // first one and after test mode, where the write side can outrun the read
  // side. The flop has no other load and leaves no cell in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge write_clk) begin
    if (test_mode)
      checks_armed <= 1'b0;
    else if (write_reset)
      checks_armed <= 1'b1;
  end

  no_overflow : assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(write_valid && full));

endmodule
