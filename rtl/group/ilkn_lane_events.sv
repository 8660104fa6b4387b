// Core-side detection of a lane's event toggles and its diagnostic status.
module ilkn_lane_events (
  input  logic       clk,           // core_clk
  input  logic       core_reset,
  input  logic       rx_reset,      // rx reset seen in the core clock
  input  logic [5:0] toggles,       // rx clock; bit 5 marks a new diagnostic status
  input  logic [1:0] diag_rx,       // rx clock, held
  output logic [4:0] events,
  output logic [1:0] diag_status
);

  logic [5:0] toggles_core;
  logic [5:0] toggles_seen;
  logic [5:0] changes;
  logic [1:0] settle_count;
  logic       counting;

  // SYNCHRONIZERS
  for (genvar event_index = 0; event_index < 6; event_index++) begin : g_toggle_sync
    sync_bit u_sync (
      .clk      (clk),
      .async_in (toggles[event_index]),
      .sync_out (toggles_core[event_index])
    );
  end

  // COUNTING WINDOW
  // The toggles return to 0 while the lane's rx side is in reset. The copy
  // follows them without counting until the synchronizers have settled after
  // the reset, and during a core reset, so no false event is counted.
  always_ff @(posedge clk) begin
    if (rx_reset)
      settle_count <= 2'd3;
    else if (settle_count != 2'd0)
      settle_count <= settle_count - 2'd1;
  end

  assign counting = !rx_reset && (settle_count == 2'd0) && !core_reset;

  always_ff @(posedge clk) begin
    toggles_seen <= toggles_core;
  end

  assign changes = (toggles_core ^ toggles_seen) & {6{counting}};

  always_ff @(posedge clk) begin
    events <= changes[4:0];
  end

  // DIAGNOSTIC STATUS
  // diag_rx has been stable for two cycles or more when its toggle is seen.
  always_ff @(posedge clk) begin
    if (core_reset)
      diag_status <= 2'd0;
    else if (changes[5])
      diag_status <= diag_rx;
  end

endmodule
