// Saturating 16-bit event counter, cleared by a register write.
module ilkn_error_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic saturated;

  // The clear acts first, so an event in the clear cycle is counted.
  // saturated is kept beside the count to keep the all-ones test out of the
  // increment path.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 16'd0;
      saturated <= 1'b0;
    end else if (clear) begin
      count <= {15'd0, event_pulse};
      saturated <= 1'b0;
    end else if (event_pulse && !saturated) begin
      count <= count + 16'd1;
      saturated <= count == 16'hFFFE;
    end
  end

endmodule
