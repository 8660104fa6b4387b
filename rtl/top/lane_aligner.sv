// Lane aligner: hunting, alignment and the row decision for all lanes.
module lane_aligner
  import ilkn_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,      // holds the checks off

  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_up,
  input  logic [LANES-1:0] row_word,
  input  logic [LANES-1:0] row_data,
  input  logic [LANES-1:0] row_sync,
  input  logic [LANES-1:0] full_error,

  output logic [LANES-1:0] enable_mask,
  output logic [LANES-1:0] lanes_up,
  output logic             hunting,
  output logic             flush,
  output logic             advance,
  output logic             start,
  output logic             aligned,
  output logic             error_event,
  output logic             aligned_event,
  output logic             hold_tick
);

  localparam int CLUSTERS = 3;
  localparam int SRAMS_PER_CLUSTER = SRAMS / CLUSTERS;

  function automatic logic [LANES-1:0] cluster_lanes(input int cluster);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = lane_sram(lane) / SRAMS_PER_CLUSTER == cluster;
    return lanes;
  endfunction

  // CLUSTER REDUCTION
  // Each SRAM cluster reduces its own eight lanes to one registered bit per
  // condition, so these bits are a cycle old when the decision reads them.
  // No decision is taken in the two cycles after an advance, a flush or the
  // start of alignment, and in between a lane's bits only change when a word
  // arrives. A stale bit can therefore delay a row by a cycle, never make a
  // wrong one.
  logic [CLUSTERS-1:0] cluster_word;
  logic [CLUSTERS-1:0] cluster_data;
  logic [CLUSTERS-1:0] cluster_sync;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    localparam logic [LANES-1:0] MEMBERS = cluster_lanes(cluster);

    always_ff @(posedge clk) begin
      cluster_word[cluster] <= &(row_word | ~MEMBERS);
      cluster_data[cluster] <= &(row_data | ~MEMBERS);
      cluster_sync[cluster] <= &(row_sync | ~MEMBERS);
    end
  end

  // DECISION
  // armed is low for two cycles after every advance, so rows start at most
  // every third cycle and never meet in an SRAM read port.
  logic       armed;
  logic [1:0] quiet;
  logic       all_word;
  logic       all_data;
  logic       all_sync;
  logic       mixed;

  assign all_word = &cluster_word;
  assign all_data = &cluster_data;
  assign all_sync = &cluster_sync;
  assign start = armed & all_data;
  assign advance = armed & (all_data | all_sync);
  assign mixed = armed & all_word & ~all_data & ~all_sync;

  // HUNTING
  logic lock_lost;
  logic mask_change;
  logic alignment_error;
  logic trigger;
  logic lock_found;
  logic aligned_next;
  logic hold_off;

  assign lock_lost = |(enable_mask & ~lanes_up);
  assign mask_change = lane_enable != enable_mask;
  assign alignment_error = aligned & (mixed | |full_error);
  assign trigger = alignment_error | mask_change | (aligned & lock_lost);
  assign lock_found = ~aligned & quiet == 2'd0 & all_sync & ~lock_lost & |enable_mask;
  assign hold_off = trigger | advance | lock_found;

  always_comb begin
    if (trigger)
      aligned_next = 1'b0;
    else if (lock_found)
      aligned_next = 1'b1;
    else
      aligned_next = aligned;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      armed <= 1'b0;
      quiet <= 2'd2;
      flush <= 1'b0;
      error_event <= 1'b0;
      aligned_event <= 1'b0;
    end else begin
      aligned <= aligned_next;
      armed <= aligned_next & ~hold_off & quiet <= 2'd1;
      flush <= trigger;
      error_event <= alignment_error;
      aligned_event <= lock_found & ~trigger;
      if (hold_off)
        quiet <= 2'd2;
      else if (quiet != 2'd0)
        quiet <= quiet - 2'd1;
    end
  end

  assign hunting = ~aligned;

  // HOLD TIMER
  logic [HOLD_TICK_W-1:0] hold_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      hold_tick <= 1'b0;
    end else begin
      hold_count <= hold_count + 1'b1;
      hold_tick <= &hold_count;
    end
  end

  // LANE STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_mask <= '1;
      lanes_up <= '0;
    end else begin
      enable_mask <= lane_enable;
      lanes_up <= lane_up;
    end
  end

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

  decision_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    advance |-> aligned && quiet == 2'd0 && !flush);

endmodule
