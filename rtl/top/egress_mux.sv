// Egress slot multiplexer and output registers.
module egress_mux
  import ilkn_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,
  input  logic                         aligned,
  input  logic [SRAMS-1:0][WORD_W-1:0] read_data,
  input  logic [LANES-1:0]             lane_member,
  input  logic [LANES-1:0]             lane_ctrl,

  output logic                         egress_valid,
  output logic [SLOTS*WORD_W-1:0]      egress_data,
  output logic [SLOTS-1:0]             egress_ctrl,
  output logic [SLOTS-1:0]             egress_mask,
  output logic                         egress_aligned,
  output logic                         aligned_next    // input of egress_aligned out of reset
);

  // ROW TIMING
  // Phase p of a row started in cycle c is read from the SRAM in cycle c+2+p
  // and is registered here at the end of cycle c+2+p.
  logic [PHASES:0] started;
  logic            phase_active;

  always_ff @(posedge clk) begin
    if (reset)
      started <= '0;
    else
      started <= {started[PHASES-1:0], start};
  end

  assign phase_active = |started[PHASES:1];

  // SLOT MUX
  // lane_member of a lane is high only in the cycle its word is on the SRAM
  // output, and only if the lane was enabled when the row started.
  logic [SLOTS-1:0][WORD_W-1:0] slot_data;
  logic [SLOTS-1:0]             slot_ctrl;
  logic [SLOTS-1:0]             slot_mask;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_comb begin
      slot_data[slot] = '0;
      slot_ctrl[slot] = 1'b0;
      slot_mask[slot] = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        slot_data[slot] = slot_data[slot]
          | ({WORD_W{lane_member[SLOTS*phase+slot]}} & read_data[lane_sram(SLOTS*phase+slot)]);
        slot_ctrl[slot] = slot_ctrl[slot]
          | (lane_member[SLOTS*phase+slot] & lane_ctrl[SLOTS*phase+slot]);
        slot_mask[slot] = slot_mask[slot] | lane_member[SLOTS*phase+slot];
      end
    end
  end

  // OUTPUT REGISTERS
  // egress_valid takes no reset of its own. It follows the same pipeline as
  // the data, so the two fall together when a core reset cuts a row.
  // egress_aligned falls only once the last row started while aligned has
  // left, so that no valid phase is seen with it low. A core reset is the
  // exception, since it clears egress_aligned a cycle before egress_valid.
  assign aligned_next = aligned | start | (|started);

  always_ff @(posedge clk) begin
    if (reset)
      egress_aligned <= 1'b0;
    else
      egress_aligned <= aligned_next;
  end

  always_ff @(posedge clk) begin
    egress_valid <= phase_active;
    egress_data <= slot_data;
    egress_ctrl <= slot_ctrl;
    egress_mask <= slot_mask;
  end

endmodule
