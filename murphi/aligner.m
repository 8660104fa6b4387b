-- SIZES

const
  LANES: 2;
  FIFO_DEPTH: 4;
  POINTER_RANGE: 8;   -- twice the depth, for the wrap bit
  WORDS_PER_FRAME: 6; -- sync word and five payload words after framing removal
  SKEW: 2;            -- words a lane can lead the slowest lane by
  CREDIT_CAP: 4;      -- allows two words two cycles apart after an idle spell
  WORD_COST: 3;       -- long-run rate of one word in three cycles
  WAIT_LIMIT: 2;      -- sync words on lane 0 between quiet and aligned

  -- Set to 0 to check the free slots against the undelayed read pointer.
  DELAYED_FREE: 1;

type
  lane_t: 0..LANES-1;
  pointer_t: 0..POINTER_RANGE-1;
  slot_t: 0..FIFO_DEPTH-1;
  phase_t: 0..2;

  word_t: record
    frame: 0..1;
    position: 0..WORDS_PER_FRAME-1;
  end;

  flags_t: record
    valid: boolean;
    sync: boolean;
  end;

  access_t: record
    slot: slot_t;
    data: word_t;
  end;

  lane_state_t: record
    write_pointer: pointer_t;
    read_pointer: pointer_t;
    read_history: array [0..1] of pointer_t;   -- read pointer one and two cycles ago
    sync_flag: array [slot_t] of boolean;
    ram: array [slot_t] of word_t;
    head: flags_t;
    behind: flags_t;
    staging: word_t;
    write_port: array [0..1] of access_t;      -- entry k is sampled k edges from now
    read_port: array [0..3] of access_t;
    credit: 0..CREDIT_CAP;
    lead: 0..SKEW;
  end;

  aligner_t: enum { HUNTING, ALIGNED };

var
  lane: array [lane_t] of lane_state_t;
  slowest_next: word_t;
  aligner: aligner_t;
  next_row: word_t;
  row_wait: 0..2;
  odd_cycle: boolean;
  quiet: boolean;
  syncs_waited: 0..WAIT_LIMIT;

-- LANE MAP

-- Lane 0 stands for a phase 0 lane and lane 1 for a phase 2 lane, the worst
-- case for the delayed free slots.
function phase(l: lane_t): phase_t;
begin
  if l = 0 then return 0; else return 2; endif;
end;

-- The two lanes share one SRAM write port, lane 0 on even cycles.
function write_cycle(l: lane_t): boolean;
begin
  return odd_cycle = (l = 1);
end;

function arrives(l: lane_t; arrivals: 0..3): boolean;
begin
  if l = 0 then return (arrivals % 2) = 1; else return arrivals >= 2; endif;
end;

-- WORD STREAM

function following(w: word_t): word_t;
var n: word_t;
begin
  n := w;
  if w.position < WORDS_PER_FRAME - 1 then
    n.position := w.position + 1;
  else
    n.position := 0;
    n.frame := 1 - w.frame;
  endif;
  return n;
end;

function advance_by(w: word_t; count: 0..SKEW): word_t;
var n: word_t;
begin
  n := w;
  for i: 0..SKEW-1 do
    if i < count then n := following(n); endif;
  endfor;
  return n;
end;

-- POINTERS AND FLAGS

function occupancy(write_pointer: pointer_t; read_pointer: pointer_t): 0..POINTER_RANGE-1;
begin
  return (write_pointer + POINTER_RANGE - read_pointer) % POINTER_RANGE;
end;

function free_check_pointer(l: lane_t): pointer_t;
begin
  if DELAYED_FREE = 0 | phase(l) = 0 then
    return lane[l].read_pointer;
  else
    return lane[l].read_history[phase(l) - 1];
  endif;
end;

function flags_at(l: lane_t; offset: 0..2): flags_t;
var f: flags_t;
begin
  f.valid := occupancy(lane[l].write_pointer, lane[l].read_pointer) > offset;
  f.sync := f.valid & lane[l].sync_flag[(lane[l].read_pointer + offset) % FIFO_DEPTH];
  return f;
end;

-- Model only: the word that a slot holds once its pending write is sampled.
function word_at(l: lane_t; s: slot_t): word_t;
begin
  for k: 0..1 do
    if !isundefined(lane[l].write_port[k].slot) then
      if lane[l].write_port[k].slot = s then return lane[l].write_port[k].data; endif;
    endif;
  endfor;
  return lane[l].ram[s];
end;

function head_word(l: lane_t): word_t;
begin
  return word_at(l, lane[l].read_pointer % FIFO_DEPTH);
end;

function read_pending(l: lane_t; s: slot_t): boolean;
begin
  for k: 0..3 do
    if !isundefined(lane[l].read_port[k].slot) then
      if lane[l].read_port[k].slot = s then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_flags(var f: flags_t);
begin
  f.valid := false;
  f.sync := false;
end;

-- START

startstate "reset"
begin
  for l: lane_t do
    lane[l].write_pointer := 0;
    lane[l].read_pointer := 0;
    for i: 0..1 do lane[l].read_history[i] := 0; endfor;
    for s: slot_t do
      lane[l].sync_flag[s] := false;
      undefine lane[l].ram[s];
    endfor;
    clear_flags(lane[l].head);
    clear_flags(lane[l].behind);
    undefine lane[l].staging;
    undefine lane[l].write_port;
    undefine lane[l].read_port;
    lane[l].credit := CREDIT_CAP;
    lane[l].lead := 0;
  endfor;
  slowest_next.frame := 0;
  slowest_next.position := 0;
  aligner := HUNTING;
  undefine next_row;
  row_wait := 0;
  odd_cycle := false;
  quiet := false;
  syncs_waited := 0;
end;

-- ONE CORE CYCLE

ruleset arrivals: 0..3; hunt_request: boolean do
  rule "core clock cycle"
    (arrives(0, arrivals) -> (lane[0].credit >= WORD_COST & lane[0].lead < SKEW))
    & (arrives(1, arrivals) -> (lane[1].credit >= WORD_COST & lane[1].lead < SKEW))
    & (hunt_request -> !quiet)
  ==>
  var
    advance: array [lane_t] of boolean;
    flush: array [lane_t] of boolean;
    next_head: array [lane_t] of flags_t;
    next_behind: array [lane_t] of flags_t;
    all_valid: boolean;
    sync_count: 0..LANES;
    hunting_before: boolean;
    first: word_t;
    w: word_t;
    s: slot_t;
  begin
    -- DECISION
    hunting_before := aligner = HUNTING;
    all_valid := true;
    sync_count := 0;
    for l: lane_t do
      advance[l] := false;
      flush[l] := false;
      if lane[l].head.valid then
        w := head_word(l);
        if isundefined(w.frame) then
          error "head flags valid on an empty slot";
        elsif lane[l].head.sync != (w.position = 0) then
          error "head sync flag differs from the head word";
        endif;
        if lane[l].head.sync then sync_count := sync_count + 1; endif;
      else
        all_valid := false;
      endif;
    endfor;

    if hunt_request then
      aligner := HUNTING;
      undefine next_row;
      for l: lane_t do flush[l] := true; endfor;
    else
      switch aligner
      case HUNTING:
        if all_valid & sync_count = LANES then
          first := head_word(0);
          for l: lane_t do
            w := head_word(l);
            if w.frame != first.frame then
              error "aligned on sync words of different meta-frames";
            endif;
            advance[l] := true;
          endfor;
          aligner := ALIGNED;
          next_row := following(first);
          syncs_waited := 0;
        else
          for l: lane_t do
            if lane[l].head.valid & !lane[l].head.sync then advance[l] := true; endif;
          endfor;
        endif;
      case ALIGNED:
        if all_valid & (sync_count = LANES | (sync_count = 0 & row_wait = 0)) then
          for l: lane_t do
            w := head_word(l);
            if w.frame != next_row.frame | w.position != next_row.position then
              error "row out of order";
            endif;
            advance[l] := true;
            if sync_count = 0 then
              lane[l].read_port[phase(l) + 1].slot := lane[l].read_pointer % FIFO_DEPTH;
              lane[l].read_port[phase(l) + 1].data := next_row;
            endif;
          endfor;
          next_row := following(next_row);
        elsif all_valid & sync_count != 0 & sync_count != LANES then
          if quiet then error "alignment error with no lane event"; endif;
          aligner := HUNTING;
          undefine next_row;
          for l: lane_t do flush[l] := true; endfor;
        endif;
      endswitch;
    endif;

    if aligner = ALIGNED & !hunting_before & advance[0] & sync_count = 0 then
      row_wait := 2;
    elsif row_wait > 0 then
      row_wait := row_wait - 1;
    endif;

    -- LOOKAHEAD
    for l: lane_t do
      if advance[l] then
        next_head[l] := lane[l].behind;
        next_behind[l] := flags_at(l, 2);
      else
        next_head[l] := flags_at(l, 0);
        next_behind[l] := flags_at(l, 1);
      endif;
    endfor;

    -- WRITE SIDE
    for l: lane_t do
      if !isundefined(lane[l].staging.frame) & write_cycle(l) then
        if occupancy(lane[l].write_pointer, free_check_pointer(l)) < FIFO_DEPTH then
          s := lane[l].write_pointer % FIFO_DEPTH;
          if occupancy(lane[l].write_pointer, lane[l].read_pointer) >= FIFO_DEPTH then
            error "write over a word not yet read";
          endif;
          lane[l].write_port[1].slot := s;
          lane[l].write_port[1].data := lane[l].staging;
          lane[l].sync_flag[s] := lane[l].staging.position = 0;
          lane[l].write_pointer := (lane[l].write_pointer + 1) % POINTER_RANGE;
        elsif hunting_before then
          -- The free check lags a flush by the lane's phase, so a lane can look
          -- full with no sync word held. It is flushed and the word dropped
          -- in either case.
          flush[l] := true;
        else
          if quiet then error "alignment error with no lane event"; endif;
          aligner := HUNTING;
          undefine next_row;
          for m: lane_t do flush[m] := true; endfor;
        endif;
        undefine lane[l].staging;
      endif;
    endfor;

    -- READ POINTERS
    for l: lane_t do
      lane[l].read_history[1] := lane[l].read_history[0];
      lane[l].read_history[0] := lane[l].read_pointer;
      if flush[l] then
        lane[l].read_pointer := lane[l].write_pointer;
        clear_flags(lane[l].head);
        clear_flags(lane[l].behind);
      else
        if advance[l] then
          lane[l].read_pointer := (lane[l].read_pointer + 1) % POINTER_RANGE;
        endif;
        lane[l].head := next_head[l];
        lane[l].behind := next_behind[l];
      endif;
    endfor;

    -- LANE ARRIVALS
    for l: lane_t do
      if arrives(l, arrivals) then
        if !isundefined(lane[l].staging.frame) then
          error "staging register overrun";
        endif;
        lane[l].staging := advance_by(slowest_next, lane[l].lead);
        lane[l].lead := lane[l].lead + 1;
        lane[l].credit := lane[l].credit - WORD_COST;
        if l = 0 & lane[l].staging.position = 0 & quiet & aligner = HUNTING then
          if syncs_waited = WAIT_LIMIT then
            error "no alignment within the wait limit on clean lanes";
          endif;
          syncs_waited := syncs_waited + 1;
        endif;
      endif;
      if lane[l].credit < CREDIT_CAP then
        lane[l].credit := lane[l].credit + 1;
      endif;
    endfor;
    if forall l: lane_t do lane[l].lead > 0 endforall then
      for l: lane_t do lane[l].lead := lane[l].lead - 1; endfor;
      slowest_next := following(slowest_next);
    endif;

    -- SRAM EDGE
    for l: lane_t do
      if !isundefined(lane[l].read_port[0].slot) then
        w := lane[l].ram[lane[l].read_port[0].slot];
        if isundefined(w.frame) then
          error "read of a slot never written";
        elsif w.frame != lane[l].read_port[0].data.frame
              | w.position != lane[l].read_port[0].data.position then
          error "egress word differs from the row";
        endif;
      endif;
      if !isundefined(lane[l].write_port[0].slot) then
        if read_pending(l, lane[l].write_port[0].slot) then
          error "write lands on a slot with a read pending";
        endif;
        lane[l].ram[lane[l].write_port[0].slot] := lane[l].write_port[0].data;
      endif;
      lane[l].write_port[0] := lane[l].write_port[1];
      undefine lane[l].write_port[1];
      for k: 0..2 do
        lane[l].read_port[k] := lane[l].read_port[k+1];
      endfor;
      undefine lane[l].read_port[3];
    endfor;
    odd_cycle := !odd_cycle;
  end;
endruleset;

rule "lane events stop"
  !quiet
==>
begin
  quiet := true;
end;
