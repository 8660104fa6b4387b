// Toggles that carry one-block event flags of a lane into the core clock.
module ilkn_event_toggle #(
  parameter int EVENTS = 6
) (
  input  logic              clk,      // gated lane clock
  input  logic              reset,    // crossing reset
  input  logic [EVENTS-1:0] events,
  output logic [EVENTS-1:0] toggles
);

  always_ff @(posedge clk) begin
    if (reset)
      toggles <= '0;
    else
      toggles <= toggles ^ events;
  end

endmodule
