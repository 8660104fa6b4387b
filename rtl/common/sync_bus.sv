// Synchronizer for a Gray-coded bus, one sync_bit per bit.
module sync_bus #(
  parameter int WIDTH = 3,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_bit #(.STAGES(STAGES)) u_sync (
      .clk      (clk),
      .async_in (async_in[bit_index]),
      .sync_out (sync_out[bit_index])
    );
  end

endmodule
