// Deskew FIFO control of one lane, with its word flags and head lookahead.
module deskew_lane
  import ilkn_pkg::*;
#(
  parameter int PHASE = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,      // holds the checks off

  input  logic                word_valid,
  input  logic [WORD_W-1:0]   word_data,
  input  logic                word_ctrl,
  input  logic                word_sync,
  input  logic                enabled,
  input  logic                up,             // lane_up, registered
  input  logic                write_turn,

  input  logic                hunting,
  input  logic                flush,
  input  logic                advance,
  input  logic                start,
  input  logic                hold_tick,      // a tick every 32 cycles

  output logic                write_request,
  output logic [FIFO_AW-1:0]  write_address,
  output logic [WORD_W-1:0]   write_data,
  output logic                read_request,
  output logic [FIFO_AW-1:0]  read_address,

  output logic                row_word,       // holds a word, or disabled
  output logic                row_data,       // head is a data word, or disabled
  output logic                row_sync,       // head is a sync word, or disabled
  output logic                full_error,
  output logic                egress_member,
  output logic                egress_ctrl
);

  logic                staged_valid;
  logic [WORD_W-1:0]   staged_data;
  logic                staged_ctrl;
  logic                staged_sync;
  logic [FIFO_AW:0]    write_pointer;
  logic [FIFO_AW:0]    read_pointer;
  logic [FIFO_AW:0]    free_pointer;
  logic [FIFO_DEPTH-1:0] ctrl_flags;
  logic [FIFO_DEPTH-1:0] sync_flags;
  logic                head_is_data;
  logic                head_is_sync;
  logic                behind_is_data;
  logic                behind_is_sync;
  logic                advanced_last;
  logic [PHASE+1:0]    member;
  logic                ctrl_stage;
  logic                ctrl_aligned;
  logic                held_stale;
  logic                held_expired;

  // STAGING
  logic attempt;
  logic full;
  logic accept;
  logic overflow;
  logic held_flushed;

  // A word that meets a flush is dropped with the rest of the FIFO. A word
  // that meets a full FIFO is dropped too. While hunting it is never a sync
  // word, because a held sync word is flushed long before the next one comes.
  assign attempt = staged_valid & write_turn;
  assign held_flushed = hunting & ~up;
  assign accept = attempt & ~full & ~flush & ~held_flushed;
  assign overflow = attempt & full;

  always_ff @(posedge clk) begin
    if (reset)
      staged_valid <= 1'b0;
    else if (word_valid)
      staged_valid <= 1'b1;
    else if (attempt)
      staged_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      staged_data <= word_data;
      staged_ctrl <= word_ctrl;
      staged_sync <= word_sync;
    end
  end

  // WRITE SIDE
  // A slot is free again only once its word has left the SRAM, which happens
  // PHASE cycles after the decision that moved the read pointer past it.
  assign full = write_pointer[FIFO_AW-1:0] == free_pointer[FIFO_AW-1:0]
              && write_pointer[FIFO_AW] != free_pointer[FIFO_AW];

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (accept)
      write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ctrl_flags[write_pointer[FIFO_AW-1:0]] <= staged_ctrl;
      sync_flags[write_pointer[FIFO_AW-1:0]] <= staged_sync;
    end
  end

  assign write_request = accept;
  assign write_address = write_pointer[FIFO_AW-1:0];
  assign write_data = staged_data;
  assign full_error = overflow & enabled & ~hunting;

  // READ POINTER
  // The decision reaches this lane late in the cycle, so it only picks
  // between two values that were ready before it arrived. Reset and the
  // enable are folded into those values, because no decision is taken while
  // the core is in reset.
  logic             head_valid;
  logic             behind_valid;
  logic             lane_advance;
  logic             discard;
  logic             flush_lane;
  logic [FIFO_AW:0] read_next;
  logic [FIFO_AW:0] read_hold;
  logic [FIFO_AW:0] read_taken;

  assign head_valid = head_is_data | head_is_sync;
  assign behind_valid = behind_is_data | behind_is_sync;
  assign lane_advance = advance & enabled;
  assign discard = hunting & head_valid & (head_is_data | ~enabled) & ~advanced_last;
  // While hunting, a lane that is down is held flushed. A sync word passed on
  // just before the lane lost lock can otherwise arrive late, be held at the
  // head, and align with the other lanes' next meta-frame.
  assign flush_lane = flush | held_flushed | (overflow & hunting) | (held_expired & hunting);
  assign read_next = read_pointer + 1'b1;

  always_comb begin
    if (reset)
      read_hold = '0;
    else if (flush_lane)
      read_hold = write_pointer;
    else if (discard)
      read_hold = read_next;
    else
      read_hold = read_pointer;
  end

  assign read_taken = enabled ? read_next : read_hold;

  always_ff @(posedge clk) begin
    if (advance)
      read_pointer <= read_taken;
    else
      read_pointer <= read_hold;
  end

  // Only discards are tracked here. A row decision is never followed by
  // another advance of this lane within two cycles, whether by a decision or
  // by a discard, because hunting starts with a flush.
  always_ff @(posedge clk) begin
    if (reset)
      advanced_last <= 1'b0;
    else
      advanced_last <= discard;
  end

  // HEAD LOOKAHEAD
  // The word behind the head is refreshed a cycle after every advance, so two
  // advances of one lane are always at least two cycles apart.
  logic             advance_data;
  logic             advance_sync;
  logic             hold_data;
  logic             hold_sync;
  logic             keep_data;
  logic             keep_sync;
  logic             taken_data;
  logic             taken_sync;
  logic [FIFO_DEPTH-1:0] sync_flags_next;
  logic             behind_stored;
  logic             behind_written;

  assign advance_data = behind_valid ? behind_is_data : accept & ~staged_sync;
  assign advance_sync = behind_valid ? behind_is_sync : accept & staged_sync;
  assign hold_data = head_valid ? head_is_data : accept & ~staged_sync;
  assign hold_sync = head_valid ? head_is_sync : accept & staged_sync;

  always_comb begin
    if (reset || flush_lane) begin
      keep_data = 1'b0;
      keep_sync = 1'b0;
    end else if (discard) begin
      keep_data = advance_data;
      keep_sync = advance_sync;
    end else begin
      keep_data = hold_data;
      keep_sync = hold_sync;
    end
  end

  assign taken_data = enabled ? advance_data : keep_data;
  assign taken_sync = enabled ? advance_sync : keep_sync;

  always_ff @(posedge clk) begin
    if (advance) begin
      head_is_data <= taken_data;
      head_is_sync <= taken_sync;
    end else begin
      head_is_data <= keep_data;
      head_is_sync <= keep_sync;
    end
  end

  // Bit i of sync_flags_next is the flag of slot i+1, so the word behind the
  // head is selected by the read pointer itself, without an adder in front.
  assign sync_flags_next = {sync_flags[0], sync_flags[FIFO_DEPTH-1:1]};
  assign behind_stored = write_pointer != read_pointer && write_pointer != read_next;
  assign behind_written = write_pointer == read_next && accept;

  always_ff @(posedge clk) begin
    if (reset || flush_lane) begin
      behind_is_data <= 1'b0;
      behind_is_sync <= 1'b0;
    end else if (behind_stored) begin
      behind_is_data <= ~sync_flags_next[read_pointer[FIFO_AW-1:0]];
      behind_is_sync <= sync_flags_next[read_pointer[FIFO_AW-1:0]];
    end else begin
      behind_is_data <= behind_written & ~staged_sync;
      behind_is_sync <= behind_written & staged_sync;
    end
  end

  assign row_word = ~enabled | head_valid;
  assign row_data = ~enabled | head_is_data;
  assign row_sync = ~enabled | head_is_sync & ~held_stale;

  // HELD SYNC WORD
  // While hunting, a sync word stays at the head for at most the skew window
  // and the pipeline spread, because a longer wait can only pair it with
  // another meta-frame. The lane stops showing it a cycle before the flush,
  // since the aligner decides on flags that are a cycle old.
  logic [2:0] held_age;

  assign held_stale = held_age >= 3'(HOLD_STALE_TICKS);
  assign held_expired = held_age == 3'(HOLD_STALE_TICKS + 1);

  always_ff @(posedge clk) begin
    if (reset || !hunting || !head_is_sync || flush_lane)
      held_age <= '0;
    else if (hold_tick || held_stale)
      held_age <= held_age + 1'b1;
  end

  // PHASE DELAY
  // free_pointer is the read pointer as it was when the row now being read in
  // this lane's phase was decided. It addresses the read and guards the slot.
  if (PHASE == 0) begin : g_phase_0
    assign free_pointer = read_pointer;
  end else begin : g_phase_delay
    logic [FIFO_AW:0] read_delay [PHASE];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int stage = 0; stage < PHASE; stage++)
          read_delay[stage] <= '0;
      end else begin
        read_delay[0] <= read_pointer;
        for (int stage = 1; stage < PHASE; stage++)
          read_delay[stage] <= read_delay[stage-1];
      end
    end

    assign free_pointer = read_delay[PHASE-1];
  end

  // ROW READ
  always_ff @(posedge clk) begin
    if (reset)
      member <= '0;
    else
      member <= {member[PHASE:0], start & enabled};
  end

  if (PHASE == 0) begin : g_read_now
    assign read_request = start & enabled;
  end else begin : g_read_later
    assign read_request = member[PHASE-1];
  end

  assign read_address = free_pointer[FIFO_AW-1:0];

  // The flag is taken in the read cycle and delayed once to meet the SRAM
  // data, because its flop may be rewritten as soon as the slot is free.
  always_ff @(posedge clk) begin
    ctrl_stage <= ctrl_flags[free_pointer[FIFO_AW-1:0]];
    ctrl_aligned <= ctrl_stage;
  end

  assign egress_member = member[PHASE+1];
  assign egress_ctrl = ctrl_aligned;

  // CHECKS
  logic advance_before;

  always_ff @(posedge clk) begin
    advance_before <= advance;
  end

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

  staging_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(word_valid && staged_valid && !attempt));

  head_matches_fill: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    head_valid == (write_pointer != read_pointer));

  behind_matches_fill: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    advanced_last || advance_before || behind_valid == behind_stored);

  sync_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(overflow && hunting && !flush && head_is_sync && staged_sync));

  // A lane flushed by the hold limit was not counted in the decision of the
  // same cycle, so the lanes are still hunting in the next one.
  logic expired_before;

  always_ff @(posedge clk) begin
    expired_before <= held_expired & hunting;
  end

  expired_not_counted: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(expired_before && !hunting));

  single_advance: assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(lane_advance && (flush_lane || discard || advanced_last || advance_before || !head_valid)));

endmodule
