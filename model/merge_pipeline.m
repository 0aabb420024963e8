-- CONFIGURATION
const
  RAILS: 2;
  ENTRIES: 2;              -- window depth
  CONTEXTS: 2;
  STRIPES: 1;              -- stripes of the longest message
  FIFO_DEPTH: 1;           -- command FIFO in front of the output register
  RAIL_DEPTH: 1;           -- commands a rail engine holds
  SLOTS: 1;                -- larger of the two depths

  -- Broken variants, each found by the checker.
  BUG_STALE_BITMAP: false;      -- completions of one cycle all see the bitmap of the cycle before
  BUG_NO_RAIL_SEEN: false;      -- a progress word continues from the context's last use
  BUG_KEEP_FLUSHED_WRITE: false; -- a FIFO write in the cycle of a fence survives the flush
  BUG_TIMER_TAKEN_ONLY: false;  -- the timer counts only commands that the rail has taken
  BUG_WALK_LIVE_FENCE: false;   -- the walk picks stripes by the live fence state

type
  RailId: 0..RAILS-1;
  RailChoice: 0..RAILS;    -- RAILS stands for no rail
  EntryId: 0..ENTRIES-1;
  ContextId: scalarset(CONTEXTS);
  StripeId: 0..STRIPES-1;
  StripeCount: 0..STRIPES;
  Credit: 0..3 * STRIPES;

  -- The 2-bit generation is replaced by a flag that tells the current use of the context
  -- from earlier ones. The two agree while no rail holds a completion for four uses.
  Command: record
    context: ContextId;
    current: boolean;
    stripe: StripeId;
  end;

  Fifo: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of Command;
  end;

  Entry: record
    valid: boolean;
    done: boolean;
    context: ContextId;
    bitmap: array [StripeId] of boolean;
    remaining: StripeCount;
    seen: array [RailId] of boolean;
    credit: array [RailId] of StripeCount;   -- ghost: new bits merged from each rail
  end;

  Row: record
    rail: RailId;
    issued: boolean;
  end;

  WalkState: enum { IDLE, PENDING, READ, ISSUE, WRITE };
  Phase: enum { RAIL_INPUTS, TICK };
  Event: enum { NO_EVENT, RAIL_RESET, TIMER, RAIL_STUCK, RELEASE };

var
  -- ENGINE
  window: array [EntryId] of Entry;
  held: array [EntryId] of array [StripeId] of boolean;   -- held at a fence for the walk
  row: array [ContextId] of array [StripeId] of Row;   -- stripe table, kept across uses
  stripes: array [ContextId] of StripeCount;           -- context row
  fifo: array [RailId] of Fifo;
  output: array [RailId] of Command;                   -- output register
  output_valid: array [RailId] of boolean;
  outstanding: array [RailId] of 0..RAIL_DEPTH;
  fenced: array [RailId] of boolean;
  down_seen: array [RailId] of boolean;
  planning: boolean;
  plan_entry: EntryId;
  plan_next: StripeId;
  walk: WalkState;
  walk_again: boolean;
  walk_entry: EntryId;
  walk_context: ContextId;                             -- read with the row
  walk_todo: array [StripeId] of boolean;
  walk_rail: array [StripeId] of RailId;
  progress: array [RailId] of array [ContextId] of Credit;   -- stripes, not bytes

  -- RAIL ENGINES AND HOST
  stuck: array [RailId] of boolean;
  taken: array [RailId] of Fifo;
  busy: array [ContextId] of boolean;

  -- INPUTS OF THE NEXT CYCLE
  phase: Phase;
  input_rail: RailId;
  ready: array [RailId] of boolean;
  completion: array [RailId] of Command;
  completion_valid: array [RailId] of boolean;

-- HELPERS
function eligible(r: RailId): boolean;
begin
  return !fenced[r];
end;

function any_eligible(): boolean;
begin
  return exists r: RailId do eligible(r) endexists;
end;

function free_entry(): boolean;
begin
  return exists e: EntryId do !window[e].valid endexists;
end;

procedure mark_old(c: ContextId);
begin
  for r: RailId do
    for i: 0..SLOTS-1 do
      if i < fifo[r].count & fifo[r].slot[i].context = c then
        fifo[r].slot[i].current := false;
      endif;
      if i < taken[r].count & taken[r].slot[i].context = c then
        taken[r].slot[i].current := false;
      endif;
    endfor;
    if output_valid[r] & output[r].context = c then
      output[r].current := false;
    endif;
  endfor;
end;

function waiting_at_pins(r: RailId): boolean;
begin
  return output_valid[r];
end;

function timer_enabled(r: RailId): boolean;
begin
  return !fenced[r] & (outstanding[r] > 0 | (!BUG_TIMER_TAKEN_ONLY & waiting_at_pins(r)));
end;

procedure fifo_push(var q: Fifo; c: Command);
begin
  q.slot[q.count] := c;
  q.count := q.count + 1;
end;

procedure fifo_pop(var q: Fifo);
begin
  for i: 0..SLOTS-1 do
    if i + 1 < q.count then q.slot[i] := q.slot[i + 1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure fifo_clear(var q: Fifo);
begin
  q.count := 0;
  undefine q.slot;
end;

function command_of(e: EntryId; s: StripeId): Command;
var c: Command;
begin
  c.context := window[e].context;
  c.current := true;
  c.stripe := s;
  return c;
end;

-- Stripes of the message being planned hold a current row only up to the planner.
function planned(e: EntryId; t: StripeId): boolean;
begin
  return t < stripes[window[e].context] & !(planning & plan_entry = e & t >= plan_next);
end;

-- GHOSTS
function copy_in(q: Fifo; c: ContextId; t: StripeId): boolean;
begin
  return exists i: 0..SLOTS-1 do
    i < q.count & q.slot[i].current & q.slot[i].context = c & q.slot[i].stripe = t
  endexists;
end;

function is_copy(m: Command; c: ContextId; t: StripeId): boolean;
begin
  return m.current & m.context = c & m.stripe = t;
end;

function lost(e: EntryId; t: StripeId): boolean;
var c: ContextId;
begin
  c := window[e].context;
  return !exists r: RailId do !fenced[r] &
    (copy_in(fifo[r], c, t) | copy_in(taken[r], c, t) |
     (output_valid[r] & is_copy(output[r], c, t)) |
     (completion_valid[r] & is_copy(completion[r], c, t)))
  endexists;
end;

function due(e: EntryId; t: StripeId): boolean;
begin
  if BUG_WALK_LIVE_FENCE then
    return fenced[row[window[e].context][t].rail];
  endif;
  return held[e][t];
end;

function ahead_of_walk(e: EntryId; t: StripeId): boolean;
begin
  return walk = PENDING | walk_again |
    ((walk = READ | walk = ISSUE | walk = WRITE) & e > walk_entry) |
    (walk = READ & e = walk_entry) |
    (walk = ISSUE & e = walk_entry & walk_todo[t]);
end;

function credited(e: EntryId): Credit;
var n: Credit;
begin
  n := 0;
  for r: RailId do n := n + window[e].credit[r]; endfor;
  return n;
end;

startstate "core reset"
begin
  for e: EntryId do
    window[e].valid := false;
    undefine window[e].done;
    undefine window[e].context;
    undefine window[e].bitmap;
    undefine window[e].remaining;
    undefine window[e].seen;
    undefine window[e].credit;
    undefine held[e];
  endfor;
  for c: ContextId do
    for s: StripeId do
      row[c][s].issued := false;
      row[c][s].rail := 0;
    endfor;
    stripes[c] := STRIPES;
    busy[c] := false;
    for r: RailId do progress[r][c] := 0; endfor;
  endfor;
  for r: RailId do
    fifo_clear(fifo[r]);
    undefine output[r];
    output_valid[r] := false;
    outstanding[r] := 0;
    fenced[r] := true;
    down_seen[r] := true;
    stuck[r] := false;
    fifo_clear(taken[r]);
    ready[r] := false;
    undefine completion[r];
    completion_valid[r] := false;
  endfor;
  planning := false;
  undefine plan_entry;
  undefine plan_next;
  walk := IDLE;
  walk_again := false;
  undefine walk_entry;
  undefine walk_context;
  undefine walk_todo;
  undefine walk_rail;
  phase := RAIL_INPUTS;
  input_rail := 0;
end;

-- RAIL INPUTS
-- A rail raises rail_cmd_ready whenever it has room, and may offer one completion a cycle.
-- A rail may also echo the completion of the rail below it in the same cycle, so that two
-- rails complete one stripe at once and the upper one is a duplicate.
ruleset offer: 0..RAIL_DEPTH + 1 do
  rule "rail inputs"
    phase = RAIL_INPUTS &
    (offer = RAIL_DEPTH | (!stuck[input_rail] &
      (offer < taken[input_rail].count |
       (offer = RAIL_DEPTH + 1 & input_rail > 0 &
        completion_valid[input_rail = 0 ? 0 : input_rail - 1]))))
  ==>
  begin
    ready[input_rail] := !stuck[input_rail] & taken[input_rail].count < RAIL_DEPTH;
    if offer = RAIL_DEPTH + 1 then
      completion[input_rail] := completion[input_rail - 1];
      completion_valid[input_rail] := true;
    elsif offer < RAIL_DEPTH then
      completion[input_rail] := taken[input_rail].slot[offer];
      completion_valid[input_rail] := true;
      for i: 0..SLOTS-1 do
        if i >= offer & i + 1 < taken[input_rail].count then
          taken[input_rail].slot[i] := taken[input_rail].slot[i + 1];
        endif;
      endfor;
      taken[input_rail].count := taken[input_rail].count - 1;
      undefine taken[input_rail].slot[taken[input_rail].count];
    endif;
    if input_rail = RAILS - 1 then
      phase := TICK;
      input_rail := 0;
    else
      input_rail := input_rail + 1;
    endif;
  endrule;
endruleset;

-- CLOCK EDGE
-- At most one rail event a cycle. A rail reset is a fall of status_rail_up for one cycle.
-- A stuck rail stops taking commands and completing them while status_rail_up stays high,
-- and is never reset. The host offers a descriptor only
-- while host_desc_ready is high and never for a busy context. The planner or the walk
-- chooses among the eligible rails.
ruleset event: Event; event_rail: RailId; offer: boolean; host_context: ContextId;
        choice: RailChoice do
  rule "clock"
    phase = TICK &
    (event != NO_EVENT | event_rail = 0) &
    (event != RAIL_RESET | !stuck[event_rail]) &
    (event != TIMER | timer_enabled(event_rail)) &
    (event != RAIL_STUCK | (!stuck[event_rail] &
                            !exists q: RailId do stuck[q] endexists)) &
    (event != RELEASE | (fenced[event_rail] & down_seen[event_rail])) &
    (!offer | (!busy[host_context] & !planning &
               walk = IDLE & free_entry())) &
    ((choice = RAILS) = !any_eligible()) & (choice = RAILS | eligible(choice))
  ==>
  var
    merged: array [EntryId] of array [StripeId] of boolean;
    fence_rail: RailChoice;
    hit: boolean;
    target: EntryId;
    m: Command;
    e: EntryId;
    s: StripeId;
    first: boolean;
    pushed: array [RailId] of boolean;
  begin
    -- EVENTS
    fence_rail := RAILS;
    for r: RailId do pushed[r] := false; endfor;
    if event = RAIL_RESET then
      fifo_clear(taken[event_rail]);
      if fenced[event_rail] then
        down_seen[event_rail] := true;
        undefine output[event_rail];
        output_valid[event_rail] := false;
      else
        fence_rail := event_rail;
      endif;
    elsif event = TIMER then
      fence_rail := event_rail;
    elsif event = RAIL_STUCK then
      stuck[event_rail] := true;
    elsif event = RELEASE then
      fenced[event_rail] := false;
      down_seen[event_rail] := false;
    endif;

    -- MERGE
    -- Every completion of the cycle is merged in the cycle, lower rail first.
    for f: EntryId do
      if window[f].valid then
        for t: StripeId do merged[f][t] := window[f].bitmap[t]; endfor;
      endif;
    endfor;
    for r: RailId do
      if completion_valid[r] then
        m := completion[r];
        hit := false;
        if !fenced[r] then
          for f: EntryId do
            if window[f].valid & window[f].context = m.context & m.current then
              hit := true;
              target := f;
            endif;
          endfor;
        endif;
        if hit then
          assert m.stripe < stripes[m.context] "completion past the stripe count";
          if (BUG_STALE_BITMAP & !merged[target][m.stripe]) |
             (!BUG_STALE_BITMAP & !window[target].bitmap[m.stripe]) then
            window[target].bitmap[m.stripe] := true;
            held[target][m.stripe] := false;
            window[target].remaining := window[target].remaining - 1;
            outstanding[r] := outstanding[r] > 0 ? outstanding[r] - 1 : 0;
            first := !window[target].seen[r] & !BUG_NO_RAIL_SEEN;
            progress[r][m.context] := (first ? 0 : progress[r][m.context]) + 1;
            window[target].seen[r] := true;
            window[target].credit[r] := window[target].credit[r] + 1;
            if window[target].remaining = 0 then
              window[target].done := true;
            endif;
          endif;
        endif;
      endif;
    endfor;

    -- RECORDS
    -- The lowest done entry is queued; the host takes records at once.
    hit := false;
    for f: EntryId do
      if !hit & window[f].valid & window[f].done then
        hit := true;
        target := f;
      endif;
    endfor;
    if hit then
      assert forall t: StripeId do t >= stripes[window[target].context] |
        window[target].bitmap[t] endforall "record before every stripe completed";
      busy[window[target].context] := false;
      window[target].valid := false;
      undefine window[target].done;
      undefine window[target].context;
      undefine window[target].bitmap;
      undefine window[target].remaining;
      undefine window[target].seen;
      undefine window[target].credit;
      undefine held[target];
    endif;

    -- RAIL COMMAND PORTS
    for r: RailId do
      if waiting_at_pins(r) & ready[r] & !(event = RAIL_RESET & event_rail = r) then
        fifo_push(taken[r], output[r]);
        if !fenced[r] & outstanding[r] < RAIL_DEPTH then
          outstanding[r] := outstanding[r] + 1;
        endif;
        undefine output[r];
        output_valid[r] := false;
      endif;
      if !waiting_at_pins(r) & fifo[r].count > 0 then
        output[r] := fifo[r].slot[0];
        output_valid[r] := true;
        fifo_pop(fifo[r]);
      endif;
    endfor;

    -- PLANNER
    if planning & choice < RAILS then
      if fifo[choice].count < FIFO_DEPTH then
        e := plan_entry;
        s := plan_next;
        row[window[e].context][s].rail := choice;
        row[window[e].context][s].issued := true;
        fifo_push(fifo[choice], command_of(e, s));
        pushed[choice] := true;
        if s + 1 = stripes[window[e].context] then
          planning := false;
          undefine plan_entry;
          undefine plan_next;
        else
          plan_next := s + 1;
        endif;
      endif;
    endif;

    -- WALK
    -- One entry costs a read cycle, a cycle per command and a write-back cycle.
    if walk = PENDING & !planning then
      walk := READ;
      walk_entry := 0;
    elsif walk = READ then
      e := walk_entry;
      if window[e].valid then
        walk_context := window[e].context;
      endif;
      for t: StripeId do
        if window[e].valid & t < stripes[window[e].context] &
           row[window[e].context][t].issued then
          walk_rail[t] := row[window[e].context][t].rail;
          walk_todo[t] := (BUG_WALK_LIVE_FENCE ? fenced[walk_rail[t]] : held[e][t]) &
                          !window[e].bitmap[t];
        else
          walk_todo[t] := false;
        endif;
      endfor;
      walk := ISSUE;
    elsif walk = ISSUE then
      e := walk_entry;
      if exists t: StripeId do walk_todo[t] endexists then
        if choice < RAILS then
          if fifo[choice].count < FIFO_DEPTH then
            hit := false;
            for t: StripeId do
              if !hit & walk_todo[t] then
                hit := true;
                s := t;
              endif;
            endfor;
            walk_rail[s] := choice;
            walk_todo[s] := false;
            held[e][s] := false;
            m.context := walk_context;
            m.current := true;
            m.stripe := s;
            fifo_push(fifo[choice], m);
            pushed[choice] := true;
          endif;
        endif;
      else
        walk := WRITE;
      endif;
    elsif walk = WRITE then
      if !isundefined(walk_context) then
        for t: StripeId do
          if t < stripes[walk_context] & row[walk_context][t].issued then
            row[walk_context][t].rail := walk_rail[t];
          endif;
        endfor;
      endif;
      undefine walk_context;
      undefine walk_todo;
      undefine walk_rail;
      if walk_entry < ENTRIES - 1 then
        walk_entry := walk_entry + 1;
        walk := READ;
      else
        undefine walk_entry;
        walk := walk_again ? PENDING : IDLE;
        walk_again := false;
      endif;
    endif;

    -- FENCE
    -- The flush wins over a FIFO write in the same cycle. The output register keeps its
    -- command while the rail is up.
    if fence_rail < RAILS then
      fenced[fence_rail] := true;
      down_seen[fence_rail] := event = RAIL_RESET;
      outstanding[fence_rail] := 0;
      if BUG_KEEP_FLUSHED_WRITE & pushed[fence_rail] then
        fifo[fence_rail].count := 1;
      else
        fifo_clear(fifo[fence_rail]);
      endif;
      if event = RAIL_RESET then
        undefine output[fence_rail];
        output_valid[fence_rail] := false;
      endif;

      -- Hold every stripe the rail carries, those of the message being planned included.
      -- The entry that the walk has read takes its rails from the walk, because its
      -- write-back will store them.
      for f: EntryId do
        if window[f].valid then
          for t: StripeId do
            if (walk = ISSUE | walk = WRITE) & f = walk_entry then
              if planned(f, t) & row[window[f].context][t].issued &
                 walk_rail[t] = fence_rail & !window[f].bitmap[t] then
                held[f][t] := true;
              endif;
            elsif planned(f, t) & row[window[f].context][t].issued &
                  row[window[f].context][t].rail = fence_rail & !window[f].bitmap[t] then
              held[f][t] := true;
            endif;
          endfor;
        endif;
      endfor;

      if walk = IDLE | walk = PENDING then
        walk := PENDING;
      else
        walk_again := true;
      endif;
    endif;

    -- INTAKE
    if offer then
      hit := false;
      for f: EntryId do
        if !hit & !window[f].valid then
          hit := true;
          target := f;
        endif;
      endfor;
      mark_old(host_context);
      stripes[host_context] := STRIPES;
      busy[host_context] := true;
      window[target].valid := true;
      window[target].context := host_context;
      for t: StripeId do
        window[target].bitmap[t] := false;
        held[target][t] := false;
      endfor;
      window[target].remaining := STRIPES;
      for r: RailId do
        window[target].seen[r] := false;
        window[target].credit[r] := 0;
      endfor;
      window[target].done := false;
      if true then
        planning := true;
        plan_entry := target;
        plan_next := 0;
      endif;
    endif;

    -- NEXT CYCLE
    for r: RailId do
      ready[r] := false;
      undefine completion[r];
      completion_valid[r] := false;
    endfor;
    phase := RAIL_INPUTS;
  endrule;
endruleset;

-- PROPERTIES
invariant "each stripe counted once"
  forall e: EntryId do
    !window[e].valid |
    window[e].remaining + credited(e) = stripes[window[e].context]
  endforall;

invariant "progress word counts this use only"
  forall e: EntryId do forall r: RailId do
    !window[e].valid | !window[e].seen[r] |
    progress[r][window[e].context] = window[e].credit[r]
  endforall endforall;

invariant "no command from a fenced rail's flush"
  forall r: RailId do !fenced[r] | fifo[r].count = 0 endforall;

-- The planner and the walk wait on a full FIFO of the rail they chose. A rail that holds
-- back its commands must therefore be one that its timer can fence.
invariant "a full FIFO drains or its rail can be fenced"
  forall r: RailId do
    fenced[r] | fifo[r].count < FIFO_DEPTH | !waiting_at_pins(r) | !stuck[r] | timer_enabled(r)
  endforall;

-- A stripe is lost once no rail that is not fenced has its command or its completion.
invariant "a lost stripe is held ahead of a walk"
  forall e: EntryId do forall t: StripeId do
    !(window[e].valid & planned(e, t) & !window[e].bitmap[t] & lost(e, t)) |
    (due(e, t) & ahead_of_walk(e, t))
  endforall endforall;
