-- CONFIGURATION
const
  RAILS: 2;
  CONTEXTS: 2;
  STRIPES: 1;              -- stripes of the longest message
  COMMAND_DEPTH: 1;        -- command FIFO and output register of a rail
  RAIL_DEPTH: 1;           -- commands a rail engine holds
  CHANNEL_DEPTH: 1;        -- completions between a rail engine and the merge
  SLOTS: 1;                -- largest of the three depths

  -- Broken variants, each found by the checker.
  BUG_NO_REWALK: false;               -- a fence during a walk schedules no further walk
  BUG_RELEASE_WITHOUT_RESET: false;   -- release needs no fall of status_rail_up
  BUG_WALK_STALE_ROWS: false;         -- the walk trusts every issued bit of a row
  BUG_WALK_LIVE_FENCE: false;         -- the walk picks stripes by the live fence state

type
  RailId: scalarset(RAILS);
  ContextId: 0..CONTEXTS-1;
  Generation: 0..3;
  StripeId: 0..STRIPES-1;
  StripeCount: 0..STRIPES;
  SlotId: 0..SLOTS-1;

  Message: record
    context: ContextId;
    generation: Generation;
    stripe: StripeId;
    old: boolean;          -- ghost: belongs to an earlier use of its context
  end;

  Queue: record
    count: 0..SLOTS;
    slot: array [SlotId] of Message;
  end;

  -- Rows live in a macro and keep their contents from one use to the next.
  Row: record
    rail: RailId;
    issued: boolean;
  end;

  Entry: record
    valid: boolean;
    done: boolean;
    started: boolean;      -- the planner has taken the message
    stripes: StripeCount;
    remaining: StripeCount;
    bitmap: array [StripeId] of boolean;
  end;

  WalkState: enum { IDLE, PENDING, ACTIVE };

var
  -- ENGINE
  generation: array [ContextId] of Generation;
  entry: array [ContextId] of Entry;          -- window entry of the context's use
  row: array [ContextId] of array [StripeId] of Row;
  held: array [ContextId] of array [StripeId] of boolean;   -- held at a fence for the walk
  intake_full: boolean;
  intake_context: ContextId;
  planning: boolean;
  plan_context: ContextId;
  plan_next: StripeId;
  command: array [RailId] of Queue;
  fenced: array [RailId] of boolean;
  down_seen: array [RailId] of boolean;
  walk: WalkState;
  walk_again: boolean;
  walk_context: ContextId;
  walk_stripe: StripeId;
  record_waiting: array [ContextId] of boolean;

  -- RAIL ENGINES
  up: array [RailId] of boolean;
  taken: array [RailId] of Queue;
  channel: array [RailId] of Queue;

  -- GHOSTS
  recorded: array [ContextId] of boolean;

-- QUEUES
procedure push(var q: Queue; m: Message);
begin
  assert q.count < SLOTS "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure remove(var q: Queue; i: SlotId);
begin
  for j: SlotId do
    if j >= i & j + 1 < q.count then
      q.slot[j] := q.slot[j + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure empty(var q: Queue);
begin
  q.count := 0;
  undefine q.slot;
end;

function message(c: ContextId; s: StripeId): Message;
var m: Message;
begin
  m.context := c;
  m.generation := generation[c];
  m.stripe := s;
  m.old := false;
  return m;
end;

-- RAIL CHOICE
function eligible(r: RailId): boolean;
begin
  return up[r] & !fenced[r];
end;

-- Assumption of the neighbours: a rail returns a completion before its context has been
-- used three more times, so a new use may not take a generation still held by a rail.
function aliased(c: ContextId): boolean;
var next: Generation;
begin
  next := (generation[c] + 1) % 4;
  return exists r: RailId do !fenced[r] &
    ((exists i: SlotId do i < taken[r].count & taken[r].slot[i].context = c &
        taken[r].slot[i].generation = next endexists) |
     (exists i: SlotId do i < channel[r].count & channel[r].slot[i].context = c &
        channel[r].slot[i].generation = next endexists))
  endexists;
end;

procedure mark_old(c: ContextId);
begin
  for r: RailId do
    for i: SlotId do
      if i < command[r].count & command[r].slot[i].context = c then
        command[r].slot[i].old := true;
      endif;
      if i < taken[r].count & taken[r].slot[i].context = c then
        taken[r].slot[i].old := true;
      endif;
      if i < channel[r].count & channel[r].slot[i].context = c then
        channel[r].slot[i].old := true;
      endif;
    endfor;
  endfor;
end;

function completed(c: ContextId): StripeCount;
var n: StripeCount;
begin
  n := 0;
  for s: StripeId do
    if entry[c].bitmap[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function owes(r: RailId): boolean;
begin
  return taken[r].count > 0 | exists c: ContextId do exists s: StripeId do
    entry[c].valid & row[c][s].issued & row[c][s].rail = r & !entry[c].bitmap[s]
  endexists endexists;
end;

-- GHOSTS
function has_copy(q: Queue; c: ContextId; s: StripeId): boolean;
begin
  return exists i: SlotId do
    i < q.count & !q.slot[i].old & q.slot[i].context = c & q.slot[i].stripe = s
  endexists;
end;

function lost(c: ContextId; s: StripeId): boolean;
begin
  return !exists r: RailId do !fenced[r] &
    (has_copy(command[r], c, s) | has_copy(taken[r], c, s) | has_copy(channel[r], c, s))
  endexists;
end;

-- Only stripes that the planner has reached in this use hold a current row.
function assigned(c: ContextId; s: StripeId): boolean;
begin
  return entry[c].started & s < entry[c].stripes &
         !(planning & plan_context = c & s >= plan_next);
end;

-- FENCE
-- The fence holds every stripe that the rail carries, including those of the message being
-- planned, because the rail may be released before the walk reaches them.
procedure fence(r: RailId);
begin
  fenced[r] := true;
  down_seen[r] := !up[r];

  for c: ContextId do
    for s: StripeId do
      if entry[c].valid & (BUG_WALK_STALE_ROWS | assigned(c, s)) & row[c][s].issued &
         row[c][s].rail = r & !entry[c].bitmap[s] then
        held[c][s] := true;
      endif;
    endfor;
  endfor;

  -- The command in the output register stays on the pins while the rail is up.
  if up[r] & command[r].count > 0 then
    command[r].count := 1;
    for i: SlotId do
      if i > 0 then undefine command[r].slot[i]; endif;
    endfor;
  else
    empty(command[r]);
  endif;

  if walk = ACTIVE then
    if !BUG_NO_REWALK then walk_again := true; endif;
  else
    walk := PENDING;
  endif;
end;

-- WALK
function owed(c: ContextId; s: StripeId): boolean;
begin
  return entry[c].valid & assigned(c, s) & row[c][s].issued & fenced[row[c][s].rail] &
         !entry[c].bitmap[s];
end;

function needs_reissue(c: ContextId; s: StripeId): boolean;
begin
  if BUG_WALK_LIVE_FENCE then
    return owed(c, s);
  endif;
  return entry[c].valid & (BUG_WALK_STALE_ROWS | assigned(c, s)) & held[c][s] &
         !entry[c].bitmap[s];
end;

function ahead_of_walk(c: ContextId; s: StripeId): boolean;
begin
  return walk = PENDING | walk_again |
    (walk = ACTIVE & (c > walk_context | (c = walk_context & s >= walk_stripe)));
end;

procedure walk_advance();
begin
  if walk_stripe < STRIPES - 1 then
    walk_stripe := walk_stripe + 1;
  elsif walk_context < CONTEXTS - 1 then
    walk_context := walk_context + 1;
    walk_stripe := 0;
  else
    undefine walk_context;
    undefine walk_stripe;
    if walk_again then
      walk := PENDING;
    else
      walk := IDLE;
    endif;
    walk_again := false;
  endif;
end;

-- RESET
procedure core_reset();
begin
  for c: ContextId do
    generation[c] := 0;
    entry[c].valid := false;
    undefine entry[c].done;
    undefine entry[c].started;
    undefine entry[c].stripes;
    undefine entry[c].remaining;
    undefine entry[c].bitmap;
    undefine held[c];
    record_waiting[c] := false;
  endfor;
  intake_full := false;
  undefine intake_context;
  planning := false;
  undefine plan_context;
  undefine plan_next;
  for r: RailId do
    empty(command[r]);
    fenced[r] := true;
    down_seen[r] := !up[r];
  endfor;
  walk := IDLE;
  walk_again := false;
  undefine walk_context;
  undefine walk_stripe;
end;

startstate "power up"
begin
  for r: RailId do
    up[r] := false;
    empty(taken[r]);
    empty(channel[r]);
  endfor;
  for c: ContextId do
    recorded[c] := false;
    for s: StripeId do
      row[c][s].issued := false;
      undefine row[c][s].rail;
    endfor;
  endfor;
  core_reset();
end;

-- HOST
ruleset c: ContextId; n: StripeCount do
  rule "descriptor"
    !intake_full & walk = IDLE & !entry[c].valid & !record_waiting[c] & !aliased(c)
  ==>
  begin
    generation[c] := (generation[c] + 1) % 4;
    mark_old(c);
    recorded[c] := false;
    entry[c].valid := true;
    entry[c].stripes := n;
    entry[c].remaining := n;
    for s: StripeId do
      entry[c].bitmap[s] := false;
      held[c][s] := false;
    endfor;
    entry[c].done := n = 0;
    entry[c].started := false;
    if n > 0 then
      intake_full := true;
      intake_context := c;
    endif;
  endrule;
endruleset;

ruleset c: ContextId do
  rule "host takes a record"
    record_waiting[c]
  ==>
  begin
    record_waiting[c] := false;
  endrule;
endruleset;

-- PLANNER
rule "planner starts a message"
  intake_full & !planning & walk = IDLE
==>
begin
  planning := true;
  plan_context := intake_context;
  plan_next := 0;
  entry[intake_context].started := true;
  intake_full := false;
  undefine intake_context;
endrule;

ruleset r: RailId do
  rule "planner sends a stripe"
    planning & eligible(r) & command[r].count < COMMAND_DEPTH
  ==>
  begin
    row[plan_context][plan_next].rail := r;
    row[plan_context][plan_next].issued := true;
    push(command[r], message(plan_context, plan_next));
    if plan_next + 1 = entry[plan_context].stripes then
      planning := false;
      undefine plan_context;
      undefine plan_next;
    else
      plan_next := plan_next + 1;
    endif;
  endrule;
endruleset;

-- REASSIGNMENT
rule "walk starts"
  walk = PENDING & !planning
==>
begin
  walk := ACTIVE;
  walk_context := 0;
  walk_stripe := 0;
endrule;

rule "walk passes a stripe"
  walk = ACTIVE & !needs_reissue(walk_context, walk_stripe)
==>
begin
  walk_advance();
endrule;

ruleset r: RailId do
  rule "walk reissues a stripe"
    walk = ACTIVE & needs_reissue(walk_context, walk_stripe) & eligible(r) &
    command[r].count < COMMAND_DEPTH
  ==>
  begin
    row[walk_context][walk_stripe].rail := r;
    held[walk_context][walk_stripe] := false;
    push(command[r], message(walk_context, walk_stripe));
    walk_advance();
  endrule;
endruleset;

-- A rail that owes a stripe may time out at any moment: the timer's count is not modelled.
ruleset r: RailId do
  rule "rail timer expires"
    !fenced[r] & up[r] & owes(r)
  ==>
  begin
    fence(r);
  endrule;
endruleset;

-- The engine drains a rail's completion path within a few cycles, long before a release
-- write can follow the rail's reset, so a release finds the path empty.
ruleset r: RailId do
  rule "release"
    fenced[r] & up[r] & (down_seen[r] | BUG_RELEASE_WITHOUT_RESET) & channel[r].count = 0
  ==>
  begin
    fenced[r] := false;
    down_seen[r] := false;
  endrule;
endruleset;

-- MERGE
ruleset r: RailId do
  rule "engine takes a completion"
    channel[r].count > 0
  ==>
  var m: Message;
  begin
    m := channel[r].slot[0];
    remove(channel[r], 0);
    if !fenced[r] & entry[m.context].valid & generation[m.context] = m.generation then
      assert !m.old "completion of an earlier use merged";
      assert m.stripe < entry[m.context].stripes "completion past the stripe count merged";
      if !entry[m.context].bitmap[m.stripe] then
        entry[m.context].bitmap[m.stripe] := true;
        held[m.context][m.stripe] := false;
        entry[m.context].remaining := entry[m.context].remaining - 1;
        if entry[m.context].remaining = 0 then
          entry[m.context].done := true;
        endif;
      endif;
    endif;
  endrule;
endruleset;

-- RECORDS
ruleset c: ContextId do
  rule "record queued"
    entry[c].valid & entry[c].done
  ==>
  begin
    assert !recorded[c] "second record for one use";
    assert forall s: StripeId do s >= entry[c].stripes | entry[c].bitmap[s] endforall
      "record before every stripe completed";
    recorded[c] := true;
    record_waiting[c] := true;
    entry[c].valid := false;
    undefine entry[c].done;
    undefine entry[c].started;
    undefine entry[c].stripes;
    undefine entry[c].remaining;
    undefine entry[c].bitmap;
    undefine held[c];
  endrule;
endruleset;

-- RAIL ENGINES
ruleset r: RailId do
  rule "rail takes a command"
    up[r] & command[r].count > 0 & taken[r].count < RAIL_DEPTH
  ==>
  begin
    push(taken[r], command[r].slot[0]);
    remove(command[r], 0);
  endrule;

  ruleset i: SlotId do
    rule "rail completes a stripe"
      up[r] & i < taken[r].count & channel[r].count < CHANNEL_DEPTH
    ==>
    begin
      push(channel[r], taken[r].slot[i]);
      remove(taken[r], i);
    endrule;
  endruleset;

  -- A rail engine that goes down forgets every command it took.
  rule "rail goes down"
    up[r]
  ==>
  begin
    up[r] := false;
    empty(taken[r]);
    if fenced[r] then
      down_seen[r] := true;
      empty(command[r]);
    else
      fence(r);
    endif;
  endrule;

  rule "rail comes up"
    !up[r]
  ==>
  begin
    up[r] := true;
  endrule;
endruleset;

-- Messages already with the rail engines outlive a core reset.
rule "core reset"
  true
==>
begin
  for c: ContextId do mark_old(c); endfor;
  core_reset();
endrule;

-- PROPERTIES
invariant "each stripe counted once"
  forall c: ContextId do
    !entry[c].valid |
    entry[c].remaining + completed(c) = entry[c].stripes
  endforall;

invariant "done exactly when every stripe has completed"
  forall c: ContextId do
    !entry[c].valid | entry[c].done = (entry[c].remaining = 0)
  endforall;

invariant "no command for a stripe past the count"
  forall r: RailId do forall i: SlotId do
    i >= command[r].count | command[r].slot[i].old |
    !entry[command[r].slot[i].context].valid |
    command[r].slot[i].stripe < entry[command[r].slot[i].context].stripes
  endforall endforall;

-- A stripe owed by a fenced rail must still lie ahead of a pending or running walk.
invariant "no stripe stranded on a fenced rail"
  forall c: ContextId do forall s: StripeId do
    !owed(c, s) | ahead_of_walk(c, s)
  endforall endforall;

-- A stripe is lost once no rail that is not fenced has its command or its completion. A rail
-- can be released before the walk reaches its stripes, so the fence state cannot tell them.
invariant "a lost stripe is held ahead of a walk"
  forall c: ContextId do forall s: StripeId do
    !(entry[c].valid & assigned(c, s) & !entry[c].bitmap[s] & lost(c, s)) |
    (needs_reissue(c, s) & ahead_of_walk(c, s))
  endforall endforall;

liveness "every message gets its record"
  forall c: ContextId do !entry[c].valid endforall & !intake_full;
