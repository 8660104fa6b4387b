// Deskew SRAM with registered inputs and a gated clock on each port.
module deskew_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_clock;
  logic        read_clock;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // The read address loads every cycle, because its enable would be the row
  // decision itself, the latest signal of the cycle.
  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // CLOCK GATES
  // The gates take the registered enables, because the SRAM samples those on
  // the edge after the input flops load. No flop sits behind these gates, so
  // they need not open during reset.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable_q),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  // SRAM
  fakeregfile_64x64 u_sram (
    .rdata_out (read_data),
    .raddr_in  (read_address_q),
    .ren_in    (read_enable_q),
    .rclk      (read_clock),
    .waddr_in  (write_address_q),
    .wen_in    (write_enable_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clock)
  );

endmodule
