-- SIZES

const
  LANES: 2;
  MF_LENGTH: 7;      -- sync, state, skip, three payload words, diagnostic
  FRAME_TAGS: 3;
  LINK_DEPTH: 2;     -- elastic buffer and pipeline, in words
  MAX_DELAY: 2;      -- lane skew and lane_up lag, in line words
  FIFO_DEPTH: 2;
  WAIT_LIMIT: 1;     -- sync words sent between both lanes up and aligned
  LOCK_CHOICES: 4;   -- one bit a lane

  -- Set to 0 for the plan's hunting rule alone. At 1 a lane whose lane_up is
  -- low is held flushed while hunting, so a sync word that was already in the
  -- elastic buffer when lock was lost is never taken for alignment.
  HOLD_DOWN_FLUSHED: 1;

type
  lane_t: 0..LANES-1;
  tag_t: 0..FRAME_TAGS-1;
  position_t: 0..MF_LENGTH-1;

  word_t: record
    frame: tag_t;
    position: position_t;
  end;

  link_entry_t: record
    data: word_t;
    after_change: boolean;   -- passed on after a lane_up change not yet seen
    age: 0..MAX_DELAY;
  end;

  lane_state_t: record
    framer_up: boolean;
    seen_up: boolean;
    early: boolean;
    change_age: 0..MAX_DELAY;
    link: array [0..LINK_DEPTH-1] of link_entry_t;
    link_count: 0..LINK_DEPTH;
    fifo: array [0..FIFO_DEPTH-1] of word_t;
    fifo_count: 0..FIFO_DEPTH;
  end;

  aligner_t: enum { HUNTING, ALIGNED };

var
  lane: array [lane_t] of lane_state_t;
  next_word: word_t;
  aligner: aligner_t;
  last_taken: word_t;
  quiet: boolean;
  frames_waited: 0..WAIT_LIMIT;

-- WORD STREAM

function passed_on(w: word_t): boolean;
begin
  return w.position = 0 | (w.position >= 3 & w.position <= MF_LENGTH - 2);
end;

function is_sync(w: word_t): boolean;
begin
  return w.position = 0;
end;

function following(w: word_t): word_t;
var n: word_t;
begin
  n := w;
  if w.position = 0 then
    n.position := 3;
  elsif w.position < MF_LENGTH - 2 then
    n.position := w.position + 1;
  else
    n.position := 0;
    n.frame := (w.frame + 1) % FRAME_TAGS;
  endif;
  return n;
end;

function next_on_line(w: word_t): word_t;
var n: word_t;
begin
  n := w;
  if w.position < MF_LENGTH - 1 then
    n.position := w.position + 1;
  else
    n.position := 0;
    n.frame := (w.frame + 1) % FRAME_TAGS;
  endif;
  return n;
end;

function lane_bit(choice: 0..LOCK_CHOICES-1; l: lane_t): boolean;
var rest: 0..LOCK_CHOICES-1;
begin
  rest := choice;
  for i: lane_t do
    if i < l then rest := rest / 2; endif;
  endfor;
  return (rest % 2) = 1;
end;

-- FIFO HELPERS

procedure flush(l: lane_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    undefine lane[l].fifo[i];
  endfor;
  lane[l].fifo_count := 0;
end;

procedure pop_head(l: lane_t);
begin
  assert lane[l].fifo_count > 0 "pop from an empty FIFO";
  for i: 0..FIFO_DEPTH-1 do
    if i < FIFO_DEPTH-1 then lane[l].fifo[i] := lane[l].fifo[i+1]; endif;
  endfor;
  undefine lane[l].fifo[FIFO_DEPTH-1];
  lane[l].fifo_count := lane[l].fifo_count - 1;
end;

procedure push_word(l: lane_t; w: word_t);
begin
  assert lane[l].fifo_count < FIFO_DEPTH "push into a full FIFO";
  lane[l].fifo[lane[l].fifo_count] := w;
  lane[l].fifo_count := lane[l].fifo_count + 1;
end;

procedure enter_hunting();
begin
  aligner := HUNTING;
  undefine last_taken;
  for l: lane_t do
    flush(l);
  endfor;
end;

procedure alignment_error();
begin
  if quiet then
    error "alignment error with no lane event";
  endif;
  enter_hunting();
end;

-- ALIGNER PREDICATES

function all_seen_up(): boolean;
begin
  for l: lane_t do
    if !lane[l].seen_up then return false; endif;
  endfor;
  return true;
end;

function all_hold_word(): boolean;
begin
  for l: lane_t do
    if lane[l].fifo_count = 0 then return false; endif;
  endfor;
  return true;
end;

function sync_heads(): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if lane[l].fifo_count > 0 & is_sync(lane[l].fifo[0]) then n := n + 1; endif;
  endfor;
  return n;
end;

function discard_pending(): boolean;
begin
  for l: lane_t do
    if lane[l].fifo_count > 0 then
      if !is_sync(lane[l].fifo[0]) then return true; endif;
      if HOLD_DOWN_FLUSHED = 1 & !lane[l].seen_up then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Every lane rule waits while the aligner has work, because the aligner takes
-- one decision a cycle against one word in two cycles on each lane.
function aligner_busy(): boolean;
begin
  switch aligner
  case HUNTING:
    return discard_pending() | (all_seen_up() & all_hold_word() & sync_heads() = LANES);
  case ALIGNED:
    return !all_seen_up() | all_hold_word();
  endswitch;
end;

-- START

startstate "reset"
begin
  for l: lane_t do
    lane[l].framer_up := false;
    lane[l].seen_up := false;
    lane[l].early := false;
    undefine lane[l].change_age;
    for i: 0..LINK_DEPTH-1 do
      undefine lane[l].link[i];
    endfor;
    lane[l].link_count := 0;
    flush(l);
  endfor;
  next_word.frame := 0;
  next_word.position := 0;
  aligner := HUNTING;
  undefine last_taken;
  quiet := false;
  frames_waited := 0;
end;

-- TRANSMITTER AND FRAMERS

ruleset choice: 0..LOCK_CHOICES-1 do
  rule "transmit a striped word"
    !aligner_busy() &
    forall l: lane_t do
      (lane_bit(choice, l) ->
         (is_sync(next_word) & !lane[l].framer_up & lane[l].seen_up = lane[l].framer_up))
      &
      (((lane_bit(choice, l) | (lane[l].framer_up & passed_on(next_word))))
         -> lane[l].link_count < LINK_DEPTH)
      & (lane[l].seen_up != lane[l].framer_up -> lane[l].change_age < MAX_DELAY)
      & (lane[l].link_count > 0 -> lane[l].link[0].age < MAX_DELAY)
    endforall
  ==>
  var locked_now: boolean;
  begin
    if is_sync(next_word) & quiet & aligner = HUNTING then
      locked_now := true;
      for l: lane_t do
        if !(lane[l].framer_up & lane[l].seen_up) then locked_now := false; endif;
      endfor;
      if locked_now then
        if frames_waited = WAIT_LIMIT then
          error "no alignment within the wait limit on clean lanes";
        endif;
        frames_waited := frames_waited + 1;
      endif;
    endif;

    for l: lane_t do
      for i: 0..LINK_DEPTH-1 do
        if i < lane[l].link_count then
          lane[l].link[i].age := lane[l].link[i].age + 1;
        endif;
      endfor;
      if lane[l].seen_up != lane[l].framer_up then
        lane[l].change_age := lane[l].change_age + 1;
      endif;
      if lane_bit(choice, l) then
        lane[l].framer_up := true;
        lane[l].change_age := 0;
      endif;
      if lane[l].framer_up & passed_on(next_word) then
        lane[l].link[lane[l].link_count].data := next_word;
        lane[l].link[lane[l].link_count].after_change := lane[l].seen_up != lane[l].framer_up;
        lane[l].link[lane[l].link_count].age := 0;
        lane[l].link_count := lane[l].link_count + 1;
      endif;
    endfor;

    next_word := next_on_line(next_word);
  end;
endruleset;

ruleset l: lane_t do
  rule "lose frame lock"
    !aligner_busy() & !quiet & lane[l].framer_up & lane[l].seen_up
  ==>
  begin
    lane[l].framer_up := false;
    lane[l].change_age := 0;
  end;

  rule "lane_up reaches the aligner"
    !aligner_busy() & lane[l].seen_up != lane[l].framer_up
  ==>
  begin
    if aligner = ALIGNED & lane[l].framer_up then
      error "lane_up rises while aligned";
    endif;
    lane[l].seen_up := lane[l].framer_up;
    lane[l].early := false;
    undefine lane[l].change_age;
    for i: 0..LINK_DEPTH-1 do
      if i < lane[l].link_count then
        lane[l].link[i].after_change := false;
      endif;
    endfor;
  end;

  -- Words and lane_up take separate paths, so either can arrive first. Only
  -- the first word after a change may overtake it.
  rule "word reaches the deskew FIFO"
    lane[l].link_count > 0 & !aligner_busy()
    & !(lane[l].link[0].after_change & lane[l].early)
  ==>
  var w: word_t;
  begin
    w := lane[l].link[0].data;
    if lane[l].link[0].after_change then
      lane[l].early := true;
    endif;
    for i: 0..LINK_DEPTH-1 do
      if i < LINK_DEPTH-1 then lane[l].link[i] := lane[l].link[i+1]; endif;
    endfor;
    undefine lane[l].link[LINK_DEPTH-1];
    lane[l].link_count := lane[l].link_count - 1;

    switch aligner
    case HUNTING:
      if lane[l].fifo_count = FIFO_DEPTH then
        if is_sync(lane[l].fifo[0]) then
          flush(l);
        else
          error "full FIFO without a held sync word while hunting";
        endif;
      endif;
      push_word(l, w);
    case ALIGNED:
      if lane[l].fifo_count = FIFO_DEPTH then
        alignment_error();
      endif;
      push_word(l, w);
    endswitch;
  end;
endruleset;

-- Quiet starts once the aligner has seen the last lane_up change, so that
-- nothing caused by an earlier lock loss is still on its way.
rule "lane events stop"
  !quiet & forall l: lane_t do lane[l].seen_up = lane[l].framer_up endforall
==>
begin
  quiet := true;
end;

-- ALIGNER

rule "aligner decision"
  aligner_busy()
==>
var w: word_t;
begin
  switch aligner
  case HUNTING:
    if discard_pending() then
      for l: lane_t do
        if lane[l].fifo_count > 0 then
          if !is_sync(lane[l].fifo[0]) then
            pop_head(l);
          elsif HOLD_DOWN_FLUSHED = 1 & !lane[l].seen_up then
            flush(l);
          endif;
        endif;
      endfor;
    else
      w := lane[0].fifo[0];
      for l: lane_t do
        if lane[l].fifo[0].frame != w.frame then
          error "aligned on sync words of different meta-frames";
        endif;
        pop_head(l);
      endfor;
      aligner := ALIGNED;
      last_taken := w;
      frames_waited := 0;
    endif;

  case ALIGNED:
    if !all_seen_up() then
      enter_hunting();
    elsif sync_heads() = 0 | sync_heads() = LANES then
      w := following(last_taken);
      for l: lane_t do
        if lane[l].fifo[0].frame != w.frame | lane[l].fifo[0].position != w.position then
          error "row out of order or across meta-frames";
        endif;
        pop_head(l);
      endfor;
      last_taken := w;
    else
      alignment_error();
    endif;
  endswitch;
end;

-- PROPERTIES

liveness "alignment stays reachable"
  aligner = ALIGNED;
