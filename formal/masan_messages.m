const
  -- SIZES
  DOMAINS: 2;
  CYCLES: 4;                     -- domain cycles before STOP
  WRITES: 2;                     -- entries each domain writes into its outgoing queue
  QUEUE_DEPTH: 2;
  POINTER_MODULUS: 4;            -- twice the queue depth, as 32 is for a 16-entry queue
  PASS_WINDOW: 2;                -- forced has passed live when (forced - live) mod 4 is 1 or 2
  MAX_WORDS: 5;                  -- START, up to three events, STOP
  QUEUED_WORDS: 2;               -- replay FIFO and scheduler queue together

  -- BROKEN VARIANTS, switched on by run_models.sh
  SHARED_RING: false;            -- one ring in merge order instead of a segment a domain
  FREEZE_SYNC: false;            -- tapped synchronizers stop while their domain is stalled (design review, D4)
  FULL_AT_CYCLE0: false;         -- a tapped queue may fill up before its reader's cycle 0
  RESTING_LANES: false;          -- readiness also checks the lanes that a word does not move
  FORCE_LATE: false;             -- an event's forced pointers reach the domain one cycle late
  NO_READINESS: false;           -- words are applied without the readiness check

type
  domain_t: 0..DOMAINS-1;
  lane_t: 0..1;                  -- lane 0 taps the incoming write pointer, lane 1 the outgoing read pointer
  pointer_t: 0..WRITES;
  cycle_t: 0..CYCLES;
  word_index_t: 0..MAX_WORDS;
  kind_t: enum { START, EVENT, STOP };
  word_t: record
    kind: kind_t;
    delta: cycle_t;
    value: array [lane_t] of pointer_t;   -- START: pointers of cycle 0, EVENT: advances
  end;
  slot_t: record
    full: boolean;
    sequence: pointer_t;
  end;
  step_t: record                 -- queue pointers of a domain after one of its domain cycles
    write: pointer_t;
    read: pointer_t;
  end;
  run_phase_t: enum { RECORDING, REPLAYING, REPLAYED };
  replay_phase_t: enum { HOLD0, RUN };

var
  run_phase: run_phase_t;

  -- DOMAIN LOGIC AND QUEUES
  started: array [domain_t] of boolean;
  cycle: array [domain_t] of cycle_t;            -- next domain cycle
  write_pointer: array [domain_t] of pointer_t;  -- of the domain's outgoing queue
  read_pointer: array [domain_t] of pointer_t;   -- of the domain's incoming queue
  slots: array [domain_t] of array [0..QUEUE_DEPTH-1] of slot_t;   -- queue d is written by domain d
  tap: array [domain_t] of array [lane_t] of pointer_t;

  -- RECORD
  stopped: array [domain_t] of boolean;
  reference: array [domain_t] of array [lane_t] of pointer_t;
  position: array [domain_t] of cycle_t;         -- domain cycle of the last word
  words: array [domain_t] of array [0..MAX_WORDS-1] of word_t;
  word_count: array [domain_t] of word_index_t;
  trace: array [domain_t] of array [0..CYCLES-1] of step_t;
  merged: array [0..DOMAINS*MAX_WORDS-1] of domain_t;
  merged_count: 0..DOMAINS*MAX_WORDS;

  -- REPLAY DELIVERY, as counts of each domain's words
  -- The fill keeps every segment (or the shared ring) supplied, so only the
  -- order in which the ring hands words out is modelled. The replay FIFO and
  -- the scheduler queue are one stage of QUEUED_WORDS.
  ring_read: array [domain_t] of word_index_t;
  applied: array [domain_t] of word_index_t;
  shared_read: 0..DOMAINS*MAX_WORDS;

  -- REPLAY SCHEDULERS
  replay_phase: array [domain_t] of replay_phase_t;
  forced: array [domain_t] of array [lane_t] of pointer_t;
  stalled: array [domain_t] of boolean;

-- FUNCTIONS
function passed(forced_value: pointer_t; live_value: pointer_t): boolean;
var difference: 0..POINTER_MODULUS-1;
begin
  difference := (forced_value + POINTER_MODULUS * (WRITES + 1) - live_value) % POINTER_MODULUS;
  return difference >= 1 & difference <= PASS_WINDOW;
end;

-- one domain cycle of the domain's own logic, on the pointers it sees
procedure run_logic(d: domain_t; seen_in: pointer_t; seen_out: pointer_t);
var other: domain_t;
begin
  other := 1 - d;
  if write_pointer[d] < WRITES & write_pointer[d] - seen_out < QUEUE_DEPTH then
    assert !slots[d][write_pointer[d] % QUEUE_DEPTH].full "ownership: write into an entry not yet read";
    slots[d][write_pointer[d] % QUEUE_DEPTH].full := true;
    slots[d][write_pointer[d] % QUEUE_DEPTH].sequence := write_pointer[d];
    write_pointer[d] := write_pointer[d] + 1;
  end;
  if read_pointer[d] < seen_in then
    assert slots[other][read_pointer[d] % QUEUE_DEPTH].full "data: read of an entry not yet written";
    assert slots[other][read_pointer[d] % QUEUE_DEPTH].sequence = read_pointer[d] "data: read of a stale entry";
    slots[other][read_pointer[d] % QUEUE_DEPTH].full := false;
    undefine slots[other][read_pointer[d] % QUEUE_DEPTH].sequence;
    read_pointer[d] := read_pointer[d] + 1;
  end;
end;

-- a replayed domain cycle must do what the recorded one did
procedure replay_cycle(d: domain_t);
begin
  run_logic(d, forced[d][0], forced[d][1]);
  assert write_pointer[d] = trace[d][cycle[d]].write & read_pointer[d] = trace[d][cycle[d]].read
    "order: a replayed domain cycle differs from its record";
  cycle[d] := cycle[d] + 1;
end;

procedure write_word(d: domain_t; kind: kind_t; delta: cycle_t; first: pointer_t; second: pointer_t);
begin
  assert word_count[d] < MAX_WORDS "record longer than the model allows";
  words[d][word_count[d]].kind := kind;
  words[d][word_count[d]].delta := delta;
  words[d][word_count[d]].value[0] := first;
  words[d][word_count[d]].value[1] := second;
  word_count[d] := word_count[d] + 1;
  if SHARED_RING then
    merged[merged_count] := d;
    merged_count := merged_count + 1;
  end;
end;

procedure clear_queues();
begin
  for d: domain_t do
    started[d] := false;
    cycle[d] := 0;
    write_pointer[d] := 0;
    read_pointer[d] := 0;
    for i: 0..QUEUE_DEPTH-1 do
      slots[d][i].full := false;
      undefine slots[d][i].sequence;
    end;
    for lane: lane_t do
      tap[d][lane] := 0;
    end;
  end;
end;

-- replay ends in every domain at the first STOP
procedure end_replay();
begin
  run_phase := REPLAYED;
  undefine started;
  undefine cycle;
  undefine write_pointer;
  undefine read_pointer;
  undefine slots;
  undefine tap;
  undefine position;
  undefine ring_read;
  undefine applied;
  undefine shared_read;
  undefine replay_phase;
  undefine forced;
  undefine stalled;
end;

-- START
procedure initialize();
begin
  run_phase := RECORDING;
  clear_queues();
  undefine reference;
  undefine position;
  undefine words;
  undefine trace;
  undefine merged;
  merged_count := 0;
  for d: domain_t do
    word_count[d] := 0;
    stopped[d] := false;
  end;
  undefine ring_read;
  undefine applied;
  undefine shared_read;
  undefine replay_phase;
  undefine forced;
  undefine stalled;
end;

startstate
begin
  initialize();
end;

-- SYNCHRONIZERS AND START EDGES
ruleset d: domain_t do
  rule "incoming write pointer reaches the domain"
    run_phase != REPLAYED & tap[d][0] < write_pointer[1 - d]
    & !(FREEZE_SYNC & run_phase = REPLAYING & stalled[d])
  ==>
  begin
    tap[d][0] := tap[d][0] + 1;
  end;

  rule "outgoing read pointer reaches the domain"
    run_phase != REPLAYED & tap[d][1] < read_pointer[1 - d]
    & !(FREEZE_SYNC & run_phase = REPLAYING & stalled[d])
  ==>
  begin
    tap[d][1] := tap[d][1] + 1;
  end;

  rule "start edge"
    run_phase != REPLAYED & !started[d]
  ==>
  begin
    started[d] := true;
  end;
end;

-- RECORD
ruleset d: domain_t do
  rule "record domain cycle"
    run_phase = RECORDING & started[d] & !stopped[d]
  ==>
  var first: pointer_t; second: pointer_t;
  begin
    if cycle[d] = 0 then
      write_word(d, START, 0, tap[d][0], tap[d][1]);
      reference[d] := tap[d];
      position[d] := 0;
    elsif cycle[d] < CYCLES then
      first := tap[d][0] - reference[d][0];
      second := tap[d][1] - reference[d][1];
      if first + second > 0 then
        write_word(d, EVENT, cycle[d] - position[d], first, second);
        reference[d] := tap[d];
        position[d] := cycle[d];
      end;
    end;

    if cycle[d] = CYCLES then
      write_word(d, STOP, cycle[d] - position[d], 0, 0);
      undefine reference[d];
      undefine position[d];
      stopped[d] := true;
    else
      run_logic(d, tap[d][0], tap[d][1]);
      trace[d][cycle[d]].write := write_pointer[d];
      trace[d][cycle[d]].read := read_pointer[d];
      cycle[d] := cycle[d] + 1;
    end;
  end;
end;

rule "arm replay"
  run_phase = RECORDING
  & forall d: domain_t do stopped[d] endforall
==>
begin
  run_phase := REPLAYING;
  clear_queues();
  undefine stopped;
  for d: domain_t do
    ring_read[d] := 0;
    applied[d] := 0;
    replay_phase[d] := HOLD0;
    stalled[d] := false;
  end;
  shared_read := 0;
end;

-- REPLAY DELIVERY
ruleset d: domain_t do
  rule "segment read towards the scheduler"
    run_phase = REPLAYING & !SHARED_RING
    & ring_read[d] < word_count[d] & ring_read[d] - applied[d] < QUEUED_WORDS
  ==>
  begin
    ring_read[d] := ring_read[d] + 1;
  end;
end;

-- the shared ring can only hand out its oldest word
rule "shared ring read into a replay FIFO"
  run_phase = REPLAYING & SHARED_RING & shared_read < merged_count
  & ring_read[merged[shared_read]] - applied[merged[shared_read]] < QUEUED_WORDS
==>
var d: domain_t;
begin
  d := merged[shared_read];
  ring_read[d] := ring_read[d] + 1;
  shared_read := shared_read + 1;
end;

-- REPLAY SCHEDULER AND DOMAIN, one decision a domain clock cycle
ruleset d: domain_t do
  rule "replay domain clock"
    run_phase = REPLAYING & started[d]
  ==>
  var
    word: word_t;
    ready: boolean;
    stall: boolean;
  begin
    stall := true;
    if applied[d] < ring_read[d] then
      word := words[d][applied[d]];
      if replay_phase[d] = HOLD0 then
        assert word.kind = START "message: first word of a record is not START";
        ready := true;
        for lane: lane_t do
          if !NO_READINESS & passed(word.value[lane], tap[d][lane]) then
            ready := false;
          end;
        end;
        if ready then
          forced[d] := word.value;
          applied[d] := applied[d] + 1;
          position[d] := 0;
          replay_phase[d] := RUN;
          stall := false;
          replay_cycle(d);
        end;
      else
        assert word.kind != START "message: START inside a record";
        assert position[d] + word.delta >= cycle[d] "order: word due on a cycle already run";
        if position[d] + word.delta > cycle[d] then
          stall := false;
          replay_cycle(d);
        elsif word.kind = STOP then
          stall := false;
          end_replay();
        else
          ready := true;
          for lane: lane_t do
            if !NO_READINESS & (word.value[lane] > 0 | RESTING_LANES)
               & passed(forced[d][lane] + word.value[lane], tap[d][lane]) then
              ready := false;
            end;
          end;
          if ready then
            applied[d] := applied[d] + 1;
            position[d] := cycle[d];
            stall := false;
            if FORCE_LATE then
              replay_cycle(d);
            end;
            for lane: lane_t do
              forced[d][lane] := forced[d][lane] + word.value[lane];
            end;
            if !FORCE_LATE then
              replay_cycle(d);
            end;
          end;
        end;
      end;
    end;
    if run_phase = REPLAYING then
      stalled[d] := FREEZE_SYNC & stall;
    end;
  end;
end;

-- a finished run starts again, so that only a real deadlock stutters
rule "replay over"
  run_phase = REPLAYED
==>
begin
  initialize();
end;

-- PROPERTIES
-- A live pointer that leads START by the whole queue cannot be told from one
-- that lags it by the whole queue, so the model drops the states in which a
-- domain waiting for cycle 0 sees such a lead, unless FULL_AT_CYCLE0.
assume "no live pointer leads START by the queue depth before cycle 0"
  FULL_AT_CYCLE0 | run_phase != REPLAYING
  | forall d: domain_t do
      replay_phase[d] != HOLD0 | word_count[d] = 0
      | (tap[d][0] < words[d][0].value[0] + QUEUE_DEPTH
         & tap[d][1] < words[d][0].value[1] + QUEUE_DEPTH)
    endforall;

invariant "forced pointers never pass the live pointers"
  run_phase != REPLAYING
  | forall d: domain_t do
      replay_phase[d] != RUN | (forced[d][0] <= write_pointer[1 - d] & forced[d][1] <= read_pointer[1 - d])
    endforall;

liveness "replay ends"
  run_phase = REPLAYED;
