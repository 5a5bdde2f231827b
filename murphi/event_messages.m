-- event-building protocol with two lanes, one step per message

const
  LANES: 2;
  SLOTS: 2;
  WINDOW: 2;
  CROSSINGS: 8;
  STEPS: 3;

  -- 0 rules of record, 1 planted bug (no rule 4 when every head lies outside
  -- the window, all heads dropped instead), 2 release 1.1's rules (a lane absent at
  -- its first missed wait, every head outside the window dropped unless all are),
  -- 3 release 1.4's rules (no lane order, every head behind the window is late),
  -- 4 release 1.6's rules (an unconfirmed stepped head always waited for, rule 4
  -- on heads only), 5 and 6 release 1.8's rules with release 1.6's wait or with its
  -- rule 4, 7 release 1.8's rules, 8 release 1.10's stepped heads with release
  -- 1.8's rule 4, 9 release 1.10's rule 4 with release 1.8's stepped heads
  VARIANT: 0;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  crossing_t: 0..CROSSINGS-1;
  step_t: 0..STEPS-1;
  cursor_t: 0..STEPS;
  lane_index_t: 0..LANES;

  fate_t: enum { pending, skipped, filling, held, sent, dropped, abandoned, discarded };

  entry_t: record
    crossing: crossing_t;
    step: step_t;
  end;

  table_t: record
    entry: array [slot_t] of entry_t;
    head: slot_t;
    count: count_t;
  end;

  writer_t: record
    filling: boolean;
    slot: slot_t;
    crossing: crossing_t;
    step: step_t;
  end;

  builder_t: record
    started: boolean;
    last: crossing_t;
    timed_out: boolean;
    late: array [lane_t] of boolean;
    absent: array [lane_t] of boolean;
    order: array [lane_t] of crossing_t;
    sending: boolean;
    chosen: crossing_t;
    take: array [lane_t] of boolean;
    next_lane: lane_index_t;
  end;

var
  enabled: array [lane_t] of boolean;
  source: array [step_t] of crossing_t;
  cursor: array [lane_t] of cursor_t;
  corrupt_budget: 0..1;
  reset_budget: 0..1;
  forced: boolean;
  header: array [lane_t] of array [step_t] of crossing_t;
  carried: array [step_t] of boolean;
  joined: array [step_t] of boolean;
  passed_step: array [step_t] of boolean;
  step_back_at: cursor_t;
  passed: cursor_t;
  guessed: array [lane_t] of boolean;
  corrupted_sent: boolean;
  waited: array [lane_t] of boolean;
  left_behind: array [lane_t] of cursor_t;
  slow_lane: boolean;
  fate: array [lane_t] of array [step_t] of fate_t;
  writer: array [lane_t] of writer_t;
  table: array [lane_t] of table_t;
  builder: builder_t;

-- crossing arithmetic

function distance(base: crossing_t; target: crossing_t): crossing_t;
begin
  return (target + CROSSINGS - base) % CROSSINGS;
end;

-- Counted on from the window's first crossing, the window comes first, the
-- rest of the first half of the numbers lies ahead and the second half behind.
-- Offsets 0 and 1 are inside, 2 and 3 ahead and 4 to 7 behind, the model's
-- image of 0 to 23, 24 to 2047 and 2048 to 4095.
function offset(base: crossing_t; c: crossing_t): crossing_t;
begin
  return (c + 2 * CROSSINGS - base - 1) % CROSSINGS;
end;

function inside(base: crossing_t; c: crossing_t): boolean;
begin
  return offset(base, c) <= WINDOW - 1;
end;

function behind(base: crossing_t; c: crossing_t): boolean;
begin
  return offset(base, c) >= CROSSINGS / 2;
end;

function ahead(base: crossing_t; c: crossing_t): boolean;
begin
  return !inside(base, c) & !behind(base, c);
end;

-- slot table views

function has_head(l: lane_t): boolean;
begin
  return table[l].count > 0;
end;

function head_crossing(l: lane_t): crossing_t;
begin
  return table[l].entry[table[l].head].crossing;
end;

function tail(l: lane_t): slot_t;
begin
  return (table[l].head + table[l].count) % SLOTS;
end;

function present(l: lane_t): boolean;
begin
  return enabled[l] & (!builder.absent[l] | has_head(l));
end;

function any_head(): boolean;
begin
  return exists l: lane_t do enabled[l] & has_head(l) end;
end;

function next_crossing(l: lane_t): crossing_t;
begin
  return table[l].entry[(table[l].head + 1) % SLOTS].crossing;
end;

-- rule 4 reads the lanes' next slots (not in releases 1.1, 1.4 and 1.6)
function rule4_reads_next(): boolean;
begin
  return VARIANT = 0 | VARIANT = 1 | VARIANT = 5 | VARIANT = 7 | VARIANT = 8 | VARIANT = 9;
end;

-- release 1.10's stepped heads: a head with the crossing of another lane's own step
function shares_steps(): boolean;
begin
  return VARIANT = 0 | VARIANT = 1 | VARIANT = 8;
end;

-- release 1.10's rule 4: the event numbers order the heads when the next slots do not
function orders_by_event(): boolean;
begin
  return VARIANT = 0 | VARIANT = 1 | VARIANT = 9;
end;

function head_step(l: lane_t): step_t;
begin
  return table[l].entry[table[l].head].step;
end;

-- lane order

function order_known(l: lane_t): boolean;
begin
  return !isundefined(builder.order[l]);
end;

-- behind the window and at or behind the lane's order, unless the lane's next
-- fragment lies after that order
function own_step(l: lane_t): boolean;
begin
  if VARIANT = 2 | VARIANT = 3 | !builder.started | !(enabled[l] & has_head(l)) | !order_known(l) then
    return false;
  end;
  if !behind(builder.last, head_crossing(l)) | !behind(builder.order[l], head_crossing(l)) then
    return false;
  end;
  return table[l].count < 2 | behind(builder.order[l], next_crossing(l));
end;

-- skewed lanes are judged alike whether or not their next slot has arrived
function stepped(l: lane_t): boolean;
begin
  return own_step(l)
       | (shares_steps() & enabled[l] & has_head(l)
          & exists k: lane_t do k != l & own_step(k) & head_crossing(k) = head_crossing(l) end);
end;

function unconfirmed(l: lane_t): boolean;
begin
  return own_step(l) & table[l].count < 2;
end;

function any_stepped(): boolean;
begin
  return exists l: lane_t do stepped(l) end;
end;

function late_head(l: lane_t): boolean;
begin
  return enabled[l] & has_head(l) & behind(builder.last, head_crossing(l)) & !stepped(l);
end;

function any_inside(): boolean;
begin
  return exists l: lane_t do enabled[l] & has_head(l) & inside(builder.last, head_crossing(l)) end;
end;

-- an unconfirmed step is waited for like a missing head while another head
-- lies inside the window
function heads_complete(): boolean;
begin
  return forall l: lane_t do
    present(l) -> (has_head(l) & !(unconfirmed(l) & (VARIANT = 4 | VARIANT = 5 | any_inside())))
  end;
end;

function head_missing(): boolean;
begin
  return exists l: lane_t do present(l) & !has_head(l) end;
end;

function all_heads_outside(): boolean;
begin
  return forall l: lane_t do (enabled[l] & has_head(l)) -> !inside(builder.last, head_crossing(l)) end;
end;

function any_ahead(): boolean;
begin
  return exists l: lane_t do enabled[l] & has_head(l) & ahead(builder.last, head_crossing(l)) end;
end;

-- the completed fragment behind the head comes first from the window
function next_earlier(l: lane_t): boolean;
begin
  if table[l].count < 2 then
    return false;
  end;
  return offset(builder.last, next_crossing(l)) < offset(builder.last, head_crossing(l));
end;

-- rule 3 drops at the end of a wait, with the lanes present before it ended
function dropped_at_wait(l: lane_t; waiting: boolean): boolean;
var c: crossing_t;
begin
  if !(enabled[l] & has_head(l)) then
    return false;
  end;
  c := head_crossing(l);
  if VARIANT = 2 then
    return !inside(builder.last, c) & !all_heads_outside();
  else
    return (late_head(l) & (any_inside() | any_ahead() | waiting | (any_stepped() & order_known(l))))
         | (ahead(builder.last, c) & next_earlier(l));
  end;
end;

-- rule 4 applies at this wait end: after rst_n, or with no head inside the
-- window and none to drop
function first_choice(): boolean;
begin
  return !builder.started
       | (!any_inside() & !exists l: lane_t do dropped_at_wait(l, !heads_complete()) end);
end;

-- a lane whose head differs from another head and whose next slot is not
-- yet completed
function order_pending(l: lane_t): boolean;
begin
  return rule4_reads_next() & enabled[l] & has_head(l) & table[l].count < 2
       & exists k: lane_t do
           k != l & enabled[k] & has_head(k) & head_crossing(k) != head_crossing(l)
         end;
end;

function wait_over(): boolean;
begin
  return (heads_complete() & !(first_choice() & exists l: lane_t do order_pending(l) end))
       | builder.timed_out
       | (exists l: lane_t do enabled[l] & table[l].count = SLOTS end);
end;

-- slot table messages

procedure slot_write(l: lane_t; slot: slot_t; c: crossing_t; s: step_t);
begin
  if table[l].count = SLOTS then
    error "slot write to a full table";
  end;
  if slot != tail(l) then
    error "slot write away from the tail";
  end;
  table[l].entry[slot].crossing := c;
  table[l].entry[slot].step := s;
  table[l].count := table[l].count + 1;
  builder.late[l] := false;
  builder.absent[l] := false;
end;

procedure slot_release(l: lane_t);
begin
  if table[l].count = 0 then
    error "release of an empty table";
  end;
  undefine table[l].entry[table[l].head];
  table[l].head := (table[l].head + 1) % SLOTS;
  table[l].count := table[l].count - 1;
  if !any_head() then
    builder.timed_out := false;
  end;
end;

procedure drop_head(l: lane_t);
var s: step_t;
begin
  s := table[l].entry[table[l].head].step;
  if fate[l][s] != held then
    error "drop of a fragment that is not held";
  end;
  fate[l][s] := dropped;
  slot_release(l);
end;

-- event choice

-- a lane missing at one wait is late, at a second one absent
procedure mark_missing();
begin
  for l: lane_t do
    if enabled[l] & !has_head(l) then
      if builder.late[l] | builder.absent[l] | VARIANT = 2 then
        builder.late[l] := false;
        builder.absent[l] := true;
        undefine builder.order[l];
      else
        builder.late[l] := true;
      end;
    end;
  end;
end;

function holds(l: lane_t; k: lane_t): boolean;
begin
  return distance(head_crossing(l), head_crossing(k)) < WINDOW;
end;

function holds_crossing(base: crossing_t; c: crossing_t): boolean;
begin
  return distance(base, c) < WINDOW;
end;

function held_count(l: lane_t): lane_index_t;
var n: lane_index_t;
begin
  n := 0;
  for k: lane_t do
    if k != l & enabled[k] & has_head(k) & holds(l, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- another lane shows the head's crossing in its next slot, behind a different
-- head, so the head comes after that lane's head in trigger order
function shown_later(k: lane_t): boolean;
begin
  return rule4_reads_next() & enabled[k] & has_head(k)
       & exists l: lane_t do
           l != k & enabled[l] & has_head(l) & head_crossing(l) != head_crossing(k)
           & table[l].count = 2 & next_crossing(l) = head_crossing(k)
         end;
end;

-- every head shown later: the lanes show each other's head, the numbers repeat
function all_shown_later(): boolean;
begin
  return forall l: lane_t do (enabled[l] & has_head(l)) -> shown_later(l) end;
end;

-- complete and decisive: every lane with a differing head shows its next slot,
-- and some but not every head is shown later
function order_shown(): boolean;
begin
  return !(exists l: lane_t do order_pending(l) end)
       & (exists l: lane_t do shown_later(l) end) & !all_shown_later();
end;

-- another head with a different crossing has an earlier event number; the
-- event number counts the triggers, so the model uses the source step
function event_later(k: lane_t): boolean;
begin
  return enabled[k] & has_head(k)
       & exists l: lane_t do
           l != k & enabled[l] & has_head(l) & head_crossing(l) != head_crossing(k)
           & head_step(l) < head_step(k)
         end;
end;

function all_event_later(): boolean;
begin
  return forall l: lane_t do (enabled[l] & has_head(l)) -> event_later(l) end;
end;

-- when every head would be set aside, none is
function later_head(k: lane_t): boolean;
begin
  if orders_by_event() & !order_shown() then
    return event_later(k) & !all_event_later();
  end;
  return shown_later(k) & !all_shown_later();
end;

procedure choose_after_reset();
var best: lane_index_t;
var best_count: lane_index_t;
begin
  -- rule 4, a head holding every other head first, then the most, lowest lane on
  -- tie, among the heads not set aside
  best := LANES;
  best_count := 0;
  for l: lane_t do
    if enabled[l] & has_head(l) & !later_head(l) then
      if best = LANES then
        best := l;
        best_count := held_count(l);
      elsif held_count(l) > best_count then
        best := l;
        best_count := held_count(l);
      end;
    end;
  end;
  builder.chosen := head_crossing(best);

  for k: lane_t do
    if enabled[k] & has_head(k) & !holds(best, k) & !later_head(k) then
      drop_head(k);
    end;
  end;
end;

procedure choose_earliest();
var first: boolean;
begin
  first := true;
  for l: lane_t do
    if enabled[l] & has_head(l) & inside(builder.last, head_crossing(l)) then
      if first then
        builder.chosen := head_crossing(l);
        first := false;
      elsif distance(builder.last, head_crossing(l)) < distance(builder.last, builder.chosen) then
        builder.chosen := head_crossing(l);
      end;
    end;
  end;
end;

-- a step that a waited lane has been passed by counts as lost, because the
-- lane can only have lost it
function lost(l: lane_t; s: step_t): boolean;
begin
  return fate[l][s] = skipped | fate[l][s] = abandoned
       | (fate[l][s] = pending & s < left_behind[l]);
end;

-- fragments lost or corrupted so far
function faults(): 0..LANES * STEPS;
var n: 0..LANES * STEPS;
begin
  n := 0;
  for l: lane_t do
    if enabled[l] then
      for s: step_t do
        if lost(l, s) then
          n := n + 1;
        elsif !isundefined(header[l][s]) then
          if header[l][s] != source[s] then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

-- a completed fragment with a corrupted crossing number is in a slot table
function corrupted_held(): boolean;
begin
  return exists l: lane_t do exists k: slot_t do
    !isundefined(table[l].entry[k].step)
    & table[l].entry[k].crossing != source[table[l].entry[k].step]
  end end;
end;

-- lane l's head is the first crossing after a step back to within the window's
-- width behind the last crossing sent, its next slot lies after its order, and
-- another lane lost that crossing while the crossing after it lies inside the
-- window
function passed_after_step(l: lane_t): boolean;
var s: step_t;
begin
  s := head_step(l);
  if s != step_back_at | s + 1 >= STEPS | table[l].count < 2 | !order_known(l) then
    return false;
  end;
  return distance(source[s], builder.last) < WINDOW & inside(builder.last, source[s + 1])
       & !behind(builder.order[l], next_crossing(l))
       & exists k: lane_t do k != l & enabled[k] & lost(k, s) end;
end;

-- lane l lost the step before a gap of exactly one orbit, which was sent from
-- a present lane that has no head and lost lane l's head step
function lost_before_orbit(l: lane_t): boolean;
var s: step_t;
begin
  s := head_step(l);
  if s = 0 | s != step_back_at then
    return false;
  end;
  return source[s] = source[s - 1] & builder.last = source[s] & lost(l, s - 1)
       & exists k: lane_t do
           k != l & present(k) & !has_head(k) & fate[k][s - 1] = sent & lost(k, s)
         end;
end;

procedure start_event();
var s: step_t;
var chosen_step: step_t;
var taken: array [step_t] of boolean;
begin
  if builder.started then
    choose_earliest();
  else
    choose_after_reset();
  end;
  for s2: step_t do
    taken[s2] := false;
  end;
  for l: lane_t do
    builder.take[l] := enabled[l] & has_head(l) & head_crossing(l) = builder.chosen;
    if builder.take[l] then
      taken[table[l].entry[table[l].head].step] := true;
    end;
  end;
  chosen_step := 0;
  for l: lane_t do
    if builder.take[l] then
      s := table[l].entry[table[l].head].step;
      if header[l][s] != source[s] then
        corrupted_sent := true;
      end;
      if s > chosen_step then
        chosen_step := s;
      end;
    end;
  end;

  -- a lane that was waited for and takes no block has no fragment of this
  -- step still to come, and the checks below stop at a run that is not followed
  for l: lane_t do
    if waited[l] & !builder.take[l] then
      if chosen_step + 1 > left_behind[l] then
        left_behind[l] := chosen_step + 1;
      end;
      if writer[l].filling then
        if writer[l].step < left_behind[l] then
          slow_lane := true;
        end;
      end;
    end;
  end;

  for l: lane_t do
    -- lanes are sampled here, a fragment completed later is judged at a later
    -- wait, and a fragment behind a later or kept head is passed over; a
    -- fragment of another step that repeats the crossing number is not the
    -- event's crossing, and a corrupted number in a next slot can mislead rule 4
    if enabled[l] & !builder.take[l] & !(has_head(l) & holds_crossing(builder.chosen, head_crossing(l)))
       & !corrupted_held() & !slow_lane then
      for k: slot_t do
        if !isundefined(table[l].entry[k].crossing) then
          if table[l].entry[k].crossing = builder.chosen & taken[table[l].entry[k].step] then
            error "timeout block for a lane holding the crossing";
          end;
        end;
      end;
    end;
  end;

  -- a lane without an order cannot tell a new sequence from the old one, which
  -- is accepted only in a run with two faults
  for l: lane_t do
    if builder.take[l] then
      s := head_step(l);
      for k: lane_t do
        if builder.take[k] & k != l & header[l][s] = source[s] & !corrupted_sent then
          if head_step(k) != s then
            if ((order_known(l) & order_known(k)) | faults() < 2) & !slow_lane then
              error "event joins two crossings of the source";
            end;
            joined[s] := true;
          end;
        end;
      end;
    end;
  end;

  -- a crossing of the source is carried by one event only, unless a corrupted
  -- crossing has been sent or it was joined to another crossing of the source
  for l: lane_t do
    if builder.take[l] then
      s := table[l].entry[table[l].head].step;
      if header[l][s] = source[s] & carried[s] & !corrupted_sent & !joined[s] & !slow_lane then
        error "crossing sent in two events";
      end;
    end;
  end;
  for l: lane_t do
    if builder.take[l] then
      s := table[l].entry[table[l].head].step;
      if header[l][s] = source[s] then
        carried[s] := true;
      end;
    end;
  end;

  if chosen_step + 1 > passed then
    passed := chosen_step + 1;
  end;

  builder.sending := true;
  builder.next_lane := 0;
end;

-- initial state after rst_n

ruleset jump_at: 0..STEPS-1; jump: WINDOW+1..CROSSINGS; lane1_enabled: boolean do
  startstate "after rst_n"
  begin
    enabled[0] := true;
    enabled[1] := lane1_enabled;

    -- the source counts up and jumps once when jump_at is nonzero
    source[0] := 0;
    -- a jump that lands behind the window steps back, and a jump of CROSSINGS
    -- (a gap of exactly one orbit) repeats the crossing number
    if jump_at > 0 & jump - 1 >= CROSSINGS / 2 then
      step_back_at := jump_at;
    else
      step_back_at := STEPS;
    end;
    for s: step_t do
      if s > 0 then
        if s = jump_at then
          source[s] := (source[s-1] + jump) % CROSSINGS;
        else
          source[s] := (source[s-1] + 1) % CROSSINGS;
        end;
      end;
    end;

    for l: lane_t do
      cursor[l] := 0;
      for s: step_t do
        fate[l][s] := pending;
        undefine header[l][s];
      end;
      writer[l].filling := false;
      undefine writer[l].slot;
      undefine writer[l].crossing;
      undefine writer[l].step;
      undefine table[l].entry;
      table[l].head := 0;
      table[l].count := 0;
      builder.late[l] := false;
      builder.absent[l] := false;
      undefine builder.order[l];
    end;
    for s: step_t do
      carried[s] := false;
      joined[s] := false;
      passed_step[s] := false;
    end;
    for l: lane_t do
      waited[l] := false;
      left_behind[l] := 0;
      guessed[l] := false;
    end;
    corrupted_sent := false;
    passed := 0;
    slow_lane := false;
    corrupt_budget := 1;
    reset_budget := 1;
    forced := false;

    builder.started := false;
    undefine builder.last;
    builder.timed_out := false;
    builder.sending := false;
    undefine builder.chosen;
    undefine builder.take;
    undefine builder.next_lane;
  end;
end;

-- lane decoder and fragment writer

-- A gap of exactly one orbit lasts about 10,450 core cycles, longer than any
-- wait below that TIMEOUT. The first lane to reach the step after it waits
-- until every table is empty, no fragment is open and every lane is past the
-- step before it.
function may_open(l: lane_t): boolean;
var s: cursor_t;
begin
  s := cursor[l];
  if s = 0 | s >= STEPS then
    return true;
  end;
  if source[s] != source[s - 1] then
    return true;
  end;
  return (exists k: lane_t do cursor[k] > s end)
       | forall k: lane_t do !writer[k].filling & table[k].count = 0 & cursor[k] >= s end;
end;

ruleset l: lane_t do

  rule "fragment opens"
    cursor[l] < STEPS & !writer[l].filling & table[l].count < SLOTS & may_open(l)
  ==>
  begin
    if cursor[l] < left_behind[l] then
      slow_lane := true;
    end;
    writer[l].filling := true;
    writer[l].slot := tail(l);
    writer[l].crossing := source[cursor[l]];
    writer[l].step := cursor[l];
    header[l][cursor[l]] := source[cursor[l]];
    fate[l][cursor[l]] := filling;
    cursor[l] := cursor[l] + 1;
  end;

  -- three after the true crossing (ahead of the window or behind it) or one before it
  ruleset offset: 1..CROSSINGS-1 do
    rule "fragment opens with a corrupted crossing"
      (offset = WINDOW + 1 | offset = CROSSINGS - 1)
      & cursor[l] < STEPS & !writer[l].filling & table[l].count < SLOTS & corrupt_budget > 0
      & may_open(l)
    ==>
    begin
      if cursor[l] < left_behind[l] then
        slow_lane := true;
      end;
      corrupt_budget := 0;
      writer[l].filling := true;
      writer[l].slot := tail(l);
      writer[l].crossing := (source[cursor[l]] + offset) % CROSSINGS;
      writer[l].step := cursor[l];
      header[l][cursor[l]] := writer[l].crossing;
      fate[l][cursor[l]] := filling;
      cursor[l] := cursor[l] + 1;
    end;
  end;

  rule "fragment missing"
    cursor[l] < STEPS & !writer[l].filling & may_open(l)
  ==>
  begin
    fate[l][cursor[l]] := skipped;
    cursor[l] := cursor[l] + 1;
  end;

  rule "fragment closes"
    writer[l].filling
  ==>
  begin
    if fate[l][writer[l].step] != filling then
      error "close of a fragment that is not open";
    end;
    slot_write(l, writer[l].slot, writer[l].crossing, writer[l].step);
    fate[l][writer[l].step] := held;
    writer[l].filling := false;
    undefine writer[l].slot;
    undefine writer[l].crossing;
    undefine writer[l].step;
  end;

  -- the lane reset keeps the slot table and abandons only the open fragment
  rule "lane reset"
    writer[l].filling & reset_budget > 0
  ==>
  begin
    reset_budget := 0;
    fate[l][writer[l].step] := abandoned;
    writer[l].filling := false;
    undefine writer[l].slot;
    undefine writer[l].crossing;
    undefine writer[l].step;
  end;

  rule "disabled lane discards its head"
    !enabled[l] & has_head(l) & !builder.sending
  ==>
  begin
    fate[l][table[l].entry[table[l].head].step] := discarded;
    slot_release(l);
  end;

end;

-- event builder

rule "timeout"
  !builder.sending & !builder.timed_out & any_head()
==>
begin
  builder.timed_out := true;
end;

rule "wait ends"
  !builder.sending & any_head() & wait_over()
==>
var drop: array [lane_t] of boolean;
var waiting: boolean;
var s: step_t;
begin
  waiting := !heads_complete();
  if head_missing() then
    forced := true;
  end;

  -- marks from before this wait end, and the steps that a waited lane
  -- without a head has been passed by
  for l: lane_t do
    waited[l] := enabled[l] & !builder.absent[l];
  end;
  for l: lane_t do
    if waited[l] & !has_head(l) then
      for k: lane_t do
        if enabled[k] & has_head(k) then
          if table[k].entry[table[k].head].step + 1 > left_behind[l] then
            left_behind[l] := table[k].entry[table[k].head].step + 1;
          end;
        end;
      end;
      if writer[l].filling then
        if writer[l].step < left_behind[l] then
          slow_lane := true;
        end;
      end;
    end;
  end;
  mark_missing();

  for l: lane_t do
    drop[l] := builder.started & dropped_at_wait(l, waiting);
  end;

  if builder.started & exists l: lane_t do drop[l] end then
    -- rule 3 drops, then a new wait with the timer restarted
    for l: lane_t do
      if drop[l] then
        -- a lane with a known order loses no fragment of a step not yet passed,
        -- unless that order came from such a loss in a run with two faults,
        -- another lane lost the first crossing after a step back of less than a
        -- window, or the lane lost the step before a gap of exactly one orbit and
        -- the wait passed the other lane
        s := table[l].entry[table[l].head].step;
        if passed_after_step(l) then
          passed_step[s] := true;
        end;
        if header[l][s] = source[s] & s >= passed & corrupt_budget > 0 & order_known(l)
           & !(guessed[l] & faults() >= 2) & !passed_step[s] & !lost_before_orbit(l)
           & !slow_lane then
          error "fragment dropped before its crossing was passed";
        end;
        if late_head(l) then
          builder.order[l] := head_crossing(l);
          guessed[l] := s >= passed;
        end;
        drop_head(l);
      end;
    end;
    if VARIANT != 2 then
      builder.timed_out := false;
    end;
  elsif !builder.started | any_inside() then
    start_event();
  elsif VARIANT = 1 then
    for l: lane_t do
      if enabled[l] & has_head(l) then
        drop_head(l);
      end;
    end;
  else
    -- no head inside the window and none to drop: rule 4 at this wait end
    builder.started := false;
    undefine builder.last;
    start_event();
  end;
end;

rule "lane block sent"
  builder.sending & builder.next_lane < LANES
==>
var l: lane_t;
var s: step_t;
begin
  l := builder.next_lane;
  if enabled[l] then
    if builder.take[l] then
      if !has_head(l) then
        error "block from a released slot";
      end;
      s := table[l].entry[table[l].head].step;
      if header[l][s] != builder.chosen | head_crossing(l) != builder.chosen then
        error "block carries another crossing";
      end;
      if fate[l][s] != held then
        error "fragment sent twice";
      end;
      fate[l][s] := sent;
    end;
  end;
  builder.next_lane := builder.next_lane + 1;
end;

rule "event trailer sent"
  builder.sending & builder.next_lane = LANES
==>
begin
  if builder.started then
    if !inside(builder.last, builder.chosen) then
      error "crossing sent out of order";
    end;
  end;
  -- a crossing sent without the lane at or behind its order was passed after a step back
  for l: lane_t do
    if builder.take[l] then
      builder.order[l] := builder.chosen;
      guessed[l] := false;
      slot_release(l);
    elsif order_known(l) then
      if behind(builder.order[l], builder.chosen) then
        undefine builder.order[l];
      end;
    end;
  end;
  builder.last := builder.chosen;
  builder.started := true;
  builder.timed_out := false;
  builder.sending := false;
  undefine builder.chosen;
  undefine builder.take;
  undefine builder.next_lane;
end;

rule "finished"
  (forall l: lane_t do cursor[l] = STEPS & !writer[l].filling & !has_head(l) end) & !builder.sending
==>
begin
end;

-- properties

-- the skew that the block is built for: a lane that the builder waits for
-- delivers every fragment before the wait ends without it, so a run in which
-- such a lane completes a fragment of a step already passed is not followed
assume "no waited lane slower than the wait" !slow_lane;

invariant "slot owned by one side"
  forall l: lane_t do
    (writer[l].filling -> (table[l].count < SLOTS & writer[l].slot = tail(l)))
    & (builder.sending & builder.next_lane < LANES ->
        (builder.take[l] & l >= builder.next_lane ->
          has_head(l) & fate[l][table[l].entry[table[l].head].step] = held))
    & (forall k: slot_t do
        ((k + SLOTS - table[l].head) % SLOTS < table[l].count)
          = !isundefined(table[l].entry[k].step)
      end)
  end;

invariant "held fragments are in the table"
  forall l: lane_t do forall s: step_t do
    fate[l][s] = held ->
      exists k: slot_t do
        (k + SLOTS - table[l].head) % SLOTS < table[l].count & table[l].entry[k].step = s
      end
  end end;

-- only when every wait ended with all heads in, and no header was corrupted
invariant "crossing lost on every lane"
  (enabled[1] & corrupt_budget > 0 & !forced) ->
    forall s: step_t do
      !(fate[0][s] = dropped & fate[1][s] = dropped
        & header[0][s] = source[s] & header[1][s] = source[s])
    end;

-- the latency: a wait in which every present lane holds a head, all of one
-- crossing, ends at once
invariant "a full set of one crossing ends the wait"
  (!builder.sending & any_head()
   & (forall l: lane_t do present(l) -> has_head(l) end)
   & (forall l: lane_t do forall k: lane_t do
        (enabled[l] & has_head(l) & enabled[k] & has_head(k)) -> head_crossing(l) = head_crossing(k)
      end end))
  -> wait_over();

liveness "every head is served" !any_head();
