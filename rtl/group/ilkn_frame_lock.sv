// Meta-frame position, sync word lock and scrambler state check.
module ilkn_frame_lock
  import ilkn_pkg::*;
(
  input  logic                clk,              // gated lane clock
  input  logic                reset,
  input  logic [65:0]         block,
  input  logic                block_locked,
  input  logic                header_error,
  input  logic                block_lost,
  input  logic [57:0]         scrambler_state,
  input  logic [MF_LEN_W-1:0] frame_length,
  output logic                next_is_zero,     // the waiting block is at position 0
  output logic                next_is_one,
  output logic                word_is_zero,     // the word just taken was at position 0
  output logic                word_is_one,
  output logic                word_is_last,
  output logic                frame_locked,
  output logic [3:0]          events            // block error, sync error, scrambler error, lock loss
);

  logic                sync_match;
  logic                state_match;
  logic                verifying;
  logic                hunting;
  logic                restart;
  logic [1:0]          good_syncs;
  logic [1:0]          bad_syncs;
  logic [1:0]          bad_states;
  logic                next_is_last;
  logic [MF_LEN_W-1:0] countdown;
  logic                sync_error;
  logic                state_error;
  logic                sync_loss;
  logic                state_loss;

  // WORD CHECKS
  assign sync_match = (block[65:64] == HDR_CTRL) && (block[63:0] == SYNC_WORD);
  assign state_match = (block[63:58] == TYPE_SCRAM) && (block[57:0] == scrambler_state);

  assign hunting = !verifying && !frame_locked;
  assign restart = hunting && block_locked && sync_match;

  assign sync_error = frame_locked && block_locked && next_is_zero && !sync_match;
  assign state_error = frame_locked && block_locked && next_is_one && !state_match;
  assign sync_loss = sync_error && (bad_syncs == 2'd3);
  assign state_loss = state_error && (bad_states == 2'd2);

  // POSITION
  // countdown is L + 1 - p from position 1 on, so position L - 1 is the
  // block after countdown reads 3.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_is_zero <= 1'b0;
      next_is_one <= 1'b0;
      next_is_last <= 1'b0;
    end else if (restart) begin
      next_is_zero <= 1'b0;
      next_is_one <= 1'b1;
      next_is_last <= 1'b0;
    end else begin
      next_is_zero <= next_is_last;
      next_is_one <= next_is_zero;
      next_is_last <= (countdown == MF_LEN_W'(3));
    end
  end

  always_ff @(posedge clk) begin
    if (restart || next_is_zero)
      countdown <= frame_length;
    else
      countdown <= countdown - MF_LEN_W'(1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_is_zero <= 1'b0;
      word_is_one <= 1'b0;
      word_is_last <= 1'b0;
    end else begin
      word_is_zero <= next_is_zero || restart;
      word_is_one <= next_is_one;
      word_is_last <= next_is_last;
    end
  end

  // LOCK STATE
  always_ff @(posedge clk) begin
    if (reset || !block_locked) begin
      verifying <= 1'b0;
      frame_locked <= 1'b0;
      good_syncs <= 2'd0;
    end else if (restart) begin
      verifying <= 1'b1;
      good_syncs <= 2'd1;
    end else if (verifying && next_is_zero) begin
      if (!sync_match) begin
        verifying <= 1'b0;
      end else if (good_syncs == 2'd3) begin
        verifying <= 1'b0;
        frame_locked <= 1'b1;
      end else begin
        good_syncs <= good_syncs + 2'd1;
      end
    end else if (sync_loss || state_loss) begin
      frame_locked <= 1'b0;
    end
  end

  // ERROR RUNS
  always_ff @(posedge clk) begin
    if (reset || !frame_locked)
      bad_syncs <= 2'd0;
    else if (next_is_zero)
      bad_syncs <= sync_match ? 2'd0 : bad_syncs + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || !frame_locked)
      bad_states <= 2'd0;
    else if (next_is_one)
      bad_states <= state_match ? 2'd0 : bad_states + 2'd1;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      events <= 4'd0;
    end else begin
      events[0] <= header_error;
      events[1] <= sync_error;
      events[2] <= state_error;
      events[3] <= block_lost || sync_loss || state_loss;
    end
  end

endmodule
