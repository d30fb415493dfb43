const
  -- SIZES
  RECORD_CYCLES: 5;              -- recorded domain cycles, STOP on the last
  SCHED_DEPTH: 2;
  SUPPLY_DEPTH: 3;               -- words between DRAM and the scheduler queue
  ITEM_DEPTH: 6;
  QUEUE_DEPTH: 4;                -- tapped queue, so live leads what the domain used by at most 4
  MAX_POINTER: 24;               -- unwrapped pointer bound: START, then at most 4 a recorded cycle
  POINTER_MODULUS: 8;            -- twice the queue depth, as 32 is for a 16-entry queue
  PASS_WINDOW: 4;                -- forced has passed live when (forced - live) mod 8 is in 1..4
  MAX_ADVANCE: 3;                -- scaled from 7
  PRE_THRESHOLD: 2;              -- scaled from 4
  STALL_MOVE_MAX: 4;             -- movement inside one record stall, the queue depth
  QUIET_DELTA: 3;                -- scaled from 65,535

  -- BROKEN VARIANTS, switched on by run_models.sh
  COUNT_ON_PIN: false;           -- count runs on the registered stall pin (design review, D1)
  UNEQUAL_REGISTERS: false;      -- stall passes through one register fewer than force and match
  PRE_DELTA_ZERO: false;         -- pre-advance delta 0, applied when it reaches the head
  PRE_ON_DOMAIN_CYCLE: false;    -- a pre-advance word is applied on a domain cycle
  SKIP_READINESS: false;         -- no readiness check
  FREEZE_LIVE: false;            -- tapped synchronizer stops while its domain is stalled (design review, D4)
  FULL_AT_CYCLE0: false;         -- the tapped queue may fill up before cycle 0

type
  pointer_t: 0..MAX_POINTER;
  cycle_t: 0..RECORD_CYCLES;
  delta_t: 0..QUIET_DELTA;
  advance_t: 0..MAX_ADVANCE;
  kind_t: enum { EVENT, PRE, QUIET, STOP };
  word_t: record
    kind: kind_t;
    delta: delta_t;
    advance: advance_t;
  end;
  item_t: record                 -- recorded view of one domain cycle whose pins change
    cycle: cycle_t;
    pointer: pointer_t;
    match: boolean;
  end;
  pin_t: record
    enable: boolean;
    stall: boolean;
    match: boolean;
    force: pointer_t;
  end;
  phase_t: enum { HOLD0, RUN, ENDED };

var
  -- RECORD SIDE
  record_cycle: cycle_t;         -- next recorded domain cycle to generate
  record_start: pointer_t;       -- pointer of cycle 0 (START)
  record_pointer: pointer_t;
  record_gap: delta_t;           -- delta that a word on the next recorded domain cycle would carry
  record_done: boolean;
  supply: array [0..SUPPLY_DEPTH-1] of word_t;
  supply_count: 0..SUPPLY_DEPTH;
  items: array [0..ITEM_DEPTH-1] of item_t;
  item_count: 0..ITEM_DEPTH;

  -- SCHEDULER
  phase: phase_t;
  queue: array [0..SCHED_DEPTH-1] of word_t;
  queue_count: 0..SCHED_DEPTH;
  count: delta_t;                -- domain cycles to grant before the head is due
  after_grant: boolean;          -- last word was applied on a granted cycle
  forced: pointer_t;
  tap: pointer_t;                -- registered live pointer
  pipe: array [1..3] of pin_t;   -- three east registers, pipe[3] drives the pins

  -- DOMAIN AND SOURCE
  live: pointer_t;
  seen_cycle: cycle_t;           -- domain cycles the domain has run
  seen_pointer: pointer_t;       -- entries the domain has used (reset value before cycle 0)

-- FUNCTIONS
function passed(forced_value: pointer_t; live_value: pointer_t): boolean;
var difference: 0..POINTER_MODULUS-1;
begin
  difference := (forced_value + POINTER_MODULUS * (MAX_POINTER + 1) - live_value) % POINTER_MODULUS;
  return difference >= 1 & difference <= PASS_WINDOW;
end;

procedure push_supply(kind: kind_t; delta: delta_t; advance: advance_t);
begin
  assert supply_count < SUPPLY_DEPTH "supply overflow in the model";
  supply[supply_count].kind := kind;
  supply[supply_count].delta := delta;
  supply[supply_count].advance := advance;
  supply_count := supply_count + 1;
end;

procedure push_item(cycle: cycle_t; pointer: pointer_t; match: boolean);
begin
  assert item_count < ITEM_DEPTH "item overflow in the model";
  items[item_count].cycle := cycle;
  items[item_count].pointer := pointer;
  items[item_count].match := match;
  item_count := item_count + 1;
end;

procedure load_count(granted: boolean);
begin
  after_grant := granted;
  if queue_count = 0 then
    undefine count;
  elsif granted & queue[0].delta > 0 then
    count := queue[0].delta - 1;
  else
    count := queue[0].delta;
  end;
end;

procedure pop_queue(granted: boolean);
begin
  for i: 0..SCHED_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[SCHED_DEPTH - 1];
  queue_count := queue_count - 1;
  load_count(granted);
end;

function ready(advance: advance_t): boolean;
begin
  return SKIP_READINESS | !passed(forced + advance, tap);
end;

-- START
-- START and the live pointer lie within one queue depth of the reset value.
-- START at either end of that range gives every difference between them.
ruleset start_end: boolean; initial_live: 0..QUEUE_DEPTH do
startstate
var start_pointer: pointer_t;
begin
  if start_end then
    start_pointer := QUEUE_DEPTH;
  else
    start_pointer := 0;
  end;
  record_cycle := 1;
  record_start := start_pointer;
  record_pointer := start_pointer;
  record_gap := 1;
  record_done := false;
  undefine supply;
  supply_count := 0;
  undefine items;
  item_count := 0;
  push_item(0, start_pointer, false);

  phase := HOLD0;
  undefine queue;
  queue_count := 0;
  undefine count;
  after_grant := true;
  forced := start_pointer;
  for i: 1..3 do
    pipe[i].enable := false;
    pipe[i].stall := false;
    pipe[i].match := false;
    undefine pipe[i].force;
  end;

  live := initial_live;
  tap := initial_live;
  seen_cycle := 0;
  seen_pointer := 0;
end;
end;

-- RECORD OF ONE DOMAIN CYCLE
-- The record is made lazily. The next recorded domain cycle is chosen once
-- the supply is empty, which keeps the state small without losing a stream.
-- stall_move: steps of the far pointer while the domain is record-stalled
-- room_from: first of those steps in which the FIFO has room (beyond them: room only after the movement)
-- move: step in the domain cycle itself
-- The writer never passes what the record shows, so the record must still be
-- able to reach a live pointer that leads START.
ruleset stall_move: 0..STALL_MOVE_MAX; room_from: 1..STALL_MOVE_MAX+1; move: 0..1 do
  rule "record one domain cycle"
    !record_done & supply_count = 0 & stall_move + move <= QUEUE_DEPTH
    & (stall_move = 0 & room_from = 1 | stall_move > 0 & room_from <= stall_move + 1)
    & (record_cycle = RECORD_CYCLES
       | record_pointer + stall_move + move + (RECORD_CYCLES - 1 - record_cycle) * QUEUE_DEPTH >= live)
    & (record_cycle < RECORD_CYCLES | record_pointer + stall_move >= live)
  ==>
  var pending: 0..STALL_MOVE_MAX; pointer_before: pointer_t; advance: 0..STALL_MOVE_MAX + 1;
  begin
    pointer_before := record_pointer;

    -- record stall: pre-advance words once there is room, while pending reaches the threshold
    pending := 0;
    for step: 1..STALL_MOVE_MAX + 2 do
      if step <= stall_move then
        pending := pending + 1;
      end;
      if step >= room_from & step <= stall_move + 2 & pending >= PRE_THRESHOLD then
        if pending > MAX_ADVANCE then
          advance := MAX_ADVANCE;
        else
          advance := pending;
        end;
        if PRE_DELTA_ZERO then
          push_supply(PRE, 0, advance);
        else
          push_supply(PRE, record_gap, advance);
          record_gap := 0;
        end;
        record_pointer := record_pointer + advance;
        pending := pending - advance;
      end;
    end;

    -- the domain cycle itself
    if record_cycle = RECORD_CYCLES then
      push_supply(STOP, record_gap, 0);
      record_done := true;
    else
      advance := pending + move;
      assert advance <= MAX_ADVANCE "record: movement left after a stall over the word's limit";
      record_pointer := record_pointer + advance;
      if advance > 0 then
        push_supply(EVENT, record_gap, advance);
        record_gap := 1;
        push_item(record_cycle, record_pointer, true);
      else
        if record_gap = QUIET_DELTA then
          push_supply(QUIET, QUIET_DELTA, 0);
          record_gap := 1;
        else
          record_gap := record_gap + 1;
        end;
        if record_pointer != pointer_before then
          push_item(record_cycle, record_pointer, false);
        end;
      end;
      record_cycle := record_cycle + 1;
    end;
  end;
end;

-- ONE EDGE OF THE DOMAIN CLOCK
-- deliver: a word moves from the supply into the scheduler queue at this edge
-- step: the tapped synchronizer moves the live pointer on by one
ruleset deliver: boolean; step: 0..1 do
  rule "domain clock edge"
    (supply_count > 0 | record_done)
  ==>
  var
    decide_stall: boolean;
    decide_match: boolean;
    grant: boolean;
    due: boolean;
    pin_stall: boolean;
    expected_pointer: pointer_t;
    expected_match: boolean;
  begin
    -- DOMAIN RUNS ON THE PINS OF THIS CYCLE
    if UNEQUAL_REGISTERS then
      pin_stall := pipe[2].stall;
    else
      pin_stall := pipe[3].stall;
    end;
    if pipe[3].enable & !pin_stall then
      expected_pointer := seen_pointer;
      expected_match := false;
      if item_count > 0 then
        if items[0].cycle = seen_cycle then
          expected_pointer := items[0].pointer;
          expected_match := items[0].match;
          for i: 0..ITEM_DEPTH-2 do
            items[i] := items[i + 1];
          end;
          undefine items[ITEM_DEPTH - 1];
          item_count := item_count - 1;
        end;
      end;
      assert seen_cycle < RECORD_CYCLES "order: a domain cycle beyond the recorded STOP";
      assert pipe[3].force = expected_pointer "order: forced pointer differs from the record";
      assert pipe[3].match = expected_match "order: match differs from the record";
      assert pipe[3].force <= live "data: forced pointer passed the live pointer";
      seen_pointer := expected_pointer;
      seen_cycle := seen_cycle + 1;
    end;

    -- SCHEDULER DECISION
    decide_stall := true;
    decide_match := false;
    grant := false;
    if phase = HOLD0 then
      if SKIP_READINESS | !passed(forced, tap) then
        decide_stall := false;
        phase := RUN;
        load_count(true);
      end;
    elsif phase = RUN & queue_count > 0 then
      due := count = 0 | (PRE_DELTA_ZERO & queue[0].kind = PRE);
      if !due then
        decide_stall := false;
        grant := true;
      else
        switch queue[0].kind
        case PRE:
          if ready(queue[0].advance) then
            forced := forced + queue[0].advance;
            decide_stall := !PRE_ON_DOMAIN_CYCLE;
            pop_queue(PRE_ON_DOMAIN_CYCLE);
          end;
        case EVENT:
          if ready(queue[0].advance) then
            forced := forced + queue[0].advance;
            decide_stall := false;
            decide_match := true;
            pop_queue(true);
          end;
        case QUIET:
          decide_stall := false;
          pop_queue(true);
        case STOP:
          phase := ENDED;
          undefine queue;
          queue_count := 0;
          undefine count;
          undefine after_grant;
        endswitch;
      end;
    end;

    -- count for a head that is not yet due
    if phase = RUN & grant & !COUNT_ON_PIN then
      count := count - 1;
    end;
    if phase = RUN & !isundefined(count) & COUNT_ON_PIN then
      if pipe[3].enable & !pin_stall & count > 0 then
        count := count - 1;
      end;
    end;

    -- EAST REGISTERS
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    if phase = ENDED then
      pipe[1].enable := false;
      pipe[1].stall := false;
      pipe[1].match := false;
      undefine pipe[1].force;
    else
      pipe[1].enable := true;
      pipe[1].stall := decide_stall;
      pipe[1].match := decide_match;
      pipe[1].force := forced;
    end;

    -- TAP REGISTER AND SOURCE
    -- The writer fills at most the queue and no further than it wrote in record.
    if phase = ENDED then
      undefine forced;
      undefine tap;
    else
      tap := live;
      if step = 1 & live < record_pointer & live + 1 <= seen_pointer + QUEUE_DEPTH
         & !(FREEZE_LIVE & pipe[3].stall) then
        live := live + 1;
      end;
    end;

    -- SUPPLY INTO THE QUEUE, seen by the decision of the next edge
    if deliver & supply_count > 0 & phase != ENDED then
      if queue_count < SCHED_DEPTH then
        queue[queue_count] := supply[0];
        queue_count := queue_count + 1;
        for i: 0..SUPPLY_DEPTH-2 do
          supply[i] := supply[i + 1];
        end;
        undefine supply[SUPPLY_DEPTH - 1];
        supply_count := supply_count - 1;
        if queue_count = 1 & phase = RUN then
          load_count(after_grant);
        end;
      end;
    end;
    if phase = ENDED & supply_count > 0 then
      undefine supply;
      supply_count := 0;
    end;
  end;
end;

rule "replay over"
  phase = ENDED & !pipe[1].enable & !pipe[2].enable & !pipe[3].enable
==>
begin
end;

-- PROPERTIES
-- A live pointer that leads START by the whole queue cannot be told from one
-- that lags it by the whole queue, so the model drops the states in which the
-- domain waits for cycle 0 with such a lead, unless FULL_AT_CYCLE0.
assume "no live pointer leads START by the queue depth before cycle 0"
  FULL_AT_CYCLE0 | phase != HOLD0 | live < record_start + QUEUE_DEPTH;

invariant "every recorded domain cycle ran before the end"
  (phase = ENDED & !pipe[1].enable & !pipe[2].enable & !pipe[3].enable)
  -> seen_cycle = RECORD_CYCLES;

invariant "live pointer never behind what the domain used"
  seen_pointer <= live;

liveness "replay reaches its end"
  phase = ENDED;
