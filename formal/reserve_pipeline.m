-- sizes
const
  PAIRS: 3;
  COMMIT: 2;
  DEPTH: 4;
  LANES: 3;
  ECHO: 4;
  DUPLICATES: true;
  SINGLE_COPIES: true;
  DRAIN_CHECK: true;
  CONTEXT_QUEUE: 2;
  WIDEST: 7;
  THRESHOLD: 2;

-- rules under check
  RETURN_WAITS: true;
  STICKY_GRANTS: true;

type
  pair_t: 0..PAIRS - 1;
  half_t: 0..1;
  bank_t: 0..1;
  pipe_t: 0..1;
  slot_t: 0..DEPTH - 1;
  used_t: 0..DEPTH;
  lane_t: 0..LANES - 1;
  descriptor_lane_t: 0..LANES - 2;
  width_t: 0..WIDEST;
  generation_t: 0..3;
  pairs_t: 0..PAIRS;
  age_t: 0..ECHO;
  context_t: 0..CONTEXT_QUEUE;

  -- port inputs of one cycle
  arrival_t: 0..6;
  ready_t: 0..3;

  origin_t: enum { CURRENT, SAME_POINTER, OTHER_POINTER };
  slot_state_t: enum { EMPTY, RESERVED, FILLED };
  outcome_t: enum { NOT_PENDING, STALE, POINTER, WHOLE, SPLIT };

  crossing_rec: record
    valid: boolean;
    slot: slot_t;
  end;

  -- a looked-up return: stages 2 to 4 in one register, then stage 5
  lookup_rec: record
    valid: boolean;
    fresh: boolean;
    pair: pair_t;
    half: half_t;
    current: boolean;
    pointer_match: boolean;
    stale: boolean;
    generation: generation_t;
    width: width_t;
    has_pair: boolean;
    held: pair_t;
    decided: boolean;
    result: outcome_t;
  end;

  -- the return port register, and a duplicate that the recirculation path sends behind a return
  arriving_rec: record
    valid: boolean;
    pair: pair_t;
    half: half_t;
    origin: origin_t;
  end;

  echo_rec: record
    valid: boolean;
    pair: pair_t;
    half: half_t;
    origin: origin_t;
    age: age_t;
  end;

  descriptor_rec: record
    valid: boolean;
    width: width_t;
    done: boolean;
    has_pair: boolean;
    held: pair_t;
  end;

var
  committed: pairs_t;
  free: array [pair_t] of boolean;
  pending: array [pair_t] of array [half_t] of boolean;
  generation: array [pair_t] of generation_t;
  residue: array [pair_t] of array [half_t] of width_t;
  context_queue: array [bank_t] of context_t;

  stage1: array [descriptor_lane_t] of descriptor_rec;
  stage5: array [descriptor_lane_t] of descriptor_rec;
  lookup: lookup_rec;
  check: lookup_rec;

  crossing: array [lane_t] of array [pipe_t] of crossing_rec;
  queue: array [pipe_t] of array [slot_t] of slot_state_t;
  output: array [pipe_t] of boolean;
  hold: boolean;

  loop: array [pair_t] of array [half_t] of boolean;
  arriving: arriving_rec;
  echo: echo_rec;

-- pairs that a job of n pipelines can still use, taken at T = 2
function need(n: width_t): pairs_t;
begin
  if n <= 2 then
    return 0;
  endif;
  return 1 + need((n - 1) / 2) + need((n - 2) / 2);
end;

function limit(g: generation_t): width_t;
begin
  switch g
  case 1: return 7;
  case 2: return 3;
  case 3: return 1;
  else return 0;
  endswitch;
end;

-- a new descriptor is a single copy or the widest tree
function arrival_width(a: arrival_t; l: descriptor_lane_t): width_t;
var code: 0..1;
begin
  if a = 0 | (a <= 2 & l = 1) then
    return 0;
  endif;
  if a <= 2 then
    code := a - 1;
  elsif l = 0 then
    code := (a - 3) / 2;
  else
    code := (a - 3) % 2;
  endif;
  if code = 0 then
    return 1;
  endif;
  return WIDEST;
end;

function free_pairs(): pairs_t;
var count: pairs_t;
begin
  count := 0;
  for p: pair_t do
    if free[p] then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- offers that the intake can place this cycle; the others change nothing
function arrival_taken(a: arrival_t): boolean;
begin
  return (!stage1[0].valid | !stage5[0].valid | !hold)
       & free_pairs() - committed >= (a <= 2 ? 1 : 2) * COMMIT;
end;

function used(j: pipe_t): used_t;
var count: used_t;
begin
  count := 0;
  for s: slot_t do
    if queue[j][s] != EMPTY then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- a single copy goes to pipeline 1 on a new descriptor and to pipeline 0 on a return
function targets(j: pipe_t; n: width_t; from_return: boolean): boolean;
begin
  if n = 0 then
    return false;
  elsif n = 1 then
    return (j = 1) != from_return;
  else
    return true;
  endif;
end;

procedure clear_crossing(var e: crossing_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_lookup(var e: lookup_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_arriving();
begin
  undefine arriving;
  arriving.valid := false;
end;

procedure clear_descriptor(var e: descriptor_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure send(p: pair_t; h: half_t);
begin
  if loop[p][h] then
    error "two returns of one live half in the loop";
  endif;
  loop[p][h] := true;
end;

-- ghost: returns of an earlier tree of the pair no longer match its pointer
procedure regrant(p: pair_t);
begin
  if loop[p][0] | loop[p][1] then
    error "pair granted while a return of it is in the loop";
  endif;
  if arriving.valid & arriving.pair = p then
    arriving.origin := OTHER_POINTER;
  endif;
  if echo.valid & echo.pair = p then
    echo.origin := OTHER_POINTER;
  endif;
  if lookup.valid & lookup.pair = p then
    lookup.current := false;
  endif;
  if check.valid & check.pair = p then
    check.current := false;
  endif;
end;

-- ghost: the half is complete, so no return of it carries a live residue
procedure forget(p: pair_t; h: half_t);
begin
  if arriving.valid & arriving.pair = p & arriving.half = h & arriving.origin = CURRENT then
    arriving.origin := SAME_POINTER;
  endif;
  if echo.valid & echo.pair = p & echo.half = h & echo.origin = CURRENT then
    echo.origin := SAME_POINTER;
  endif;
  if lookup.valid & lookup.pair = p & lookup.half = h then
    lookup.current := false;
  endif;
end;

procedure complete(p: pair_t; h: half_t);
begin
  pending[p][h] := false;
  forget(p, h);
  if !pending[p][0] & !pending[p][1] then
    if free[p] then
      error "pair freed twice";
    endif;
    free[p] := true;
    undefine generation[p];
    undefine residue[p];
  endif;
end;

-- the pair leaves the free list with its grant, and returns being looked up that hold it are stale
procedure take_pair(p: pair_t);
begin
  if !free[p] | pending[p][0] | pending[p][1] then
    error "pair granted while live";
  endif;
  regrant(p);
  if lookup.valid & lookup.pair = p then
    lookup.stale := true;
  endif;
  free[p] := false;
  committed := committed - 1;
end;

function needs_pair(l: lane_t; result: outcome_t): boolean;
begin
  if l = LANES - 1 then
    return check.valid & result = SPLIT;
  endif;
  return stage5[l].valid & !stage5[l].done & stage5[l].width > THRESHOLD;
end;

function holds_pair(l: lane_t): boolean;
begin
  if l = LANES - 1 then
    return check.valid & check.has_pair;
  endif;
  return stage5[l].valid & stage5[l].has_pair;
end;

function held_pair(l: lane_t): pair_t;
begin
  if l = LANES - 1 then
    return check.held;
  endif;
  return stage5[l].held;
end;

procedure hold_pair(l: lane_t; p: pair_t);
begin
  if l = LANES - 1 then
    check.has_pair := true;
    check.held := p;
  else
    stage5[l].has_pair := true;
    stage5[l].held := p;
  endif;
end;

-- stage 5 of the return in the check register
function outcome(): outcome_t;
var n: width_t;
begin
  if !pending[check.pair][check.half] then
    return NOT_PENDING;
  elsif check.stale then
    return STALE;
  elsif !check.pointer_match then
    return POINTER;
  endif;
  if !check.current then
    error "return accepted against a residue that its copy did not carry";
  endif;
  n := check.width;
  if n = 0 | n > limit(check.generation) then
    error "live half whose residue does not shrink";
  endif;
  if n > THRESHOLD then
    if check.generation >= 3 then
      error "split in generation 3";
    endif;
    return SPLIT;
  endif;
  return WHOLE;
end;

startstate "reset"
begin
  committed := 0;
  hold := false;
  for p: pair_t do
    free[p] := true;
    pending[p][0] := false;
    pending[p][1] := false;
    undefine generation[p];
    undefine residue[p];
    loop[p][0] := false;
    loop[p][1] := false;
  end;
  for b: bank_t do
    context_queue[b] := 0;
  end;
  for l: descriptor_lane_t do
    clear_descriptor(stage1[l]);
    clear_descriptor(stage5[l]);
  end;
  clear_lookup(lookup);
  clear_lookup(check);
  clear_arriving();
  undefine echo;
  echo.valid := false;
  for j: pipe_t do
    for l: lane_t do
      clear_crossing(crossing[l][j]);
    end;
    for s: slot_t do
      queue[j][s] := EMPTY;
    end;
    output[j] := false;
  end;
end;

-- recirculation path

ruleset p: pair_t; h: half_t; duplicate: boolean do
  rule "return offered"
    loop[p][h] & !arriving.valid & (!duplicate | DUPLICATES & !echo.valid)
  ==>
  begin
    loop[p][h] := false;
    arriving.valid := true;
    arriving.pair := p;
    arriving.half := h;
    arriving.origin := CURRENT;
    if duplicate then
      echo.valid := true;
      echo.pair := p;
      echo.half := h;
      echo.origin := CURRENT;
      echo.age := ECHO;
    endif;
  end;
end;

rule "duplicate offered"
  echo.valid & !arriving.valid
==>
begin
  arriving.valid := true;
  arriving.pair := echo.pair;
  arriving.half := echo.half;
  arriving.origin := echo.origin;
  undefine echo;
  echo.valid := false;
end;

-- one clock edge, with the descriptors and egress readies of its cycle

ruleset arrival: arrival_t; ready: ready_t do
rule "clock"
  (output[0] | ready % 2 = 0) & (output[1] | ready / 2 = 0)
  & (arrival = 0 | arrival_taken(arrival))
  & (SINGLE_COPIES | arrival = 0 | arrival_width(arrival, 0) = WIDEST & arrival_width(arrival, 1) != 1)
==>
var
  available: 0..PAIRS;
  released: array [pipe_t] of boolean;
  taken: array [pipe_t] of used_t;
  proceed: array [lane_t] of boolean;
  splits: array [lane_t] of boolean;
  grant: array [lane_t] of pair_t;
  parity_used: array [bank_t] of boolean;
  writes: array [bank_t] of 0..LANES;
  found: boolean;
  blocked: boolean;
  waiting: boolean;
  progress: boolean;
  lane: lane_t;
  result: outcome_t;
  n: width_t;
  first: width_t;
  second: width_t;
  g: generation_t;
  p: pair_t;
  h: half_t;
  from_return: boolean;
  group_done: boolean;
  depth: 0..CONTEXT_QUEUE + LANES;
begin
  available := free_pairs() - committed;

  -- a duplicate not sent within its window is not sent
  if echo.valid then
    if echo.age = 1 then
      undefine echo;
      echo.valid := false;
    else
      echo.age := echo.age - 1;
    endif;
  endif;

  -- egress ports and output registers
  for j: pipe_t do
    released[j] := false;
    if output[j] & (j = 0 & ready % 2 = 1 | j = 1 & ready / 2 = 1) then
      output[j] := false;
    endif;
    if !output[j] & queue[j][0] = FILLED then
      output[j] := true;
      released[j] := true;
    endif;
  end;

  -- stage 6: copies fill their reserved slots
  for l: lane_t do
    for j: pipe_t do
      if crossing[l][j].valid then
        if queue[j][crossing[l][j].slot] != RESERVED then
          error "copy written to a slot that was not reserved for it";
        endif;
        queue[j][crossing[l][j].slot] := FILLED;
        clear_crossing(crossing[l][j]);
      endif;
    end;
  end;

  -- stage 5: grants, the return lane first, at most one even and one odd pair
  for l: lane_t do
    proceed[l] := false;
    splits[l] := false;
  end;
  for b: bank_t do
    parity_used[b] := false;
    writes[b] := 0;
  end;
  blocked := false;
  progress := false;
  if !hold then
    -- the checks of a return are made once, and a return that waits keeps their result
    if check.valid then
      if !check.decided then
        check.result := outcome();
        check.decided := true;
      endif;
      result := check.result;
    endif;
    for k: lane_t do
      lane := (k + LANES - 1) % LANES;
      if needs_pair(lane, result) & !holds_pair(lane) & (STICKY_GRANTS | !blocked) then
        found := false;
        for q: pair_t do
          if !found & free[q] & !parity_used[q % 2] then
            found := true;
            grant[lane] := q;
          endif;
        end;
        if found then
          splits[lane] := true;
          parity_used[grant[lane] % 2] := true;
          if STICKY_GRANTS then
            take_pair(grant[lane]);
            hold_pair(lane, grant[lane]);
            progress := true;
          endif;
        else
          if free_pairs() = 0 then
            error "split with no free pair";
          endif;
          if lane != LANES - 1 then
            blocked := true;
          endif;
        endif;
      endif;
    end;

    -- reservations go in lane order among the descriptor lanes
    blocked := false;
    for l: descriptor_lane_t do
      if stage5[l].valid & !stage5[l].done then
        if !blocked & (!needs_pair(l, result) | holds_pair(l) | splits[l]) then
          proceed[l] := true;
          splits[l] := needs_pair(l, result);
        else
          blocked := true;
        endif;
      endif;
    end;
    if check.valid & (!needs_pair(LANES - 1, result) | holds_pair(LANES - 1) | splits[LANES - 1])
       & !(RETURN_WAITS & blocked) then
      proceed[LANES - 1] := true;
      splits[LANES - 1] := needs_pair(LANES - 1, result);
    endif;

    -- a job that waits with the hold low waits for a pair that only its own stage can free
    waiting := check.valid | exists l: descriptor_lane_t do stage5[l].valid & !stage5[l].done end;
    if waiting & !progress & !exists l: lane_t do proceed[l] end then
      error "reserve stage waits for a pair with the hold low";
    endif;
  endif;

  -- stage 5: reservations and table updates in lane order
  for j: pipe_t do
    taken[j] := used(j);
  end;
  for l: lane_t do
    if proceed[l] then
      from_return := l = LANES - 1;
      if from_return then
        if result = WHOLE | result = SPLIT then
          n := check.width;
          g := check.generation;
        else
          n := 0;
        endif;
      else
        n := stage5[l].width;
        g := 0;
      endif;

      if splits[l] then
        first := (n - 1) / 2;
        second := (n - 2) / 2;
        if holds_pair(l) then
          p := held_pair(l);
        else
          p := grant[l];
          take_pair(p);
        endif;
        pending[p][0] := first > 0;
        pending[p][1] := second > 0;
        generation[p] := g + 1;
        residue[p][0] := first;
        residue[p][1] := second;
        writes[p % 2] := writes[p % 2] + 1;
        send(p, 0);
        if second > 0 then
          send(p, 1);
        endif;
      endif;

      for j: pipe_t do
        if targets(j, n, from_return) then
          if taken[j] = DEPTH then
            error "egress queue overflows";
          endif;
          queue[j][taken[j]] := RESERVED;
          crossing[l][j].valid := true;
          crossing[l][j].slot := taken[j];
          taken[j] := taken[j] + 1;
        endif;
      end;

      -- commitments, less the pair that the grant took
      if from_return then
        switch result
        case WHOLE:
          committed := committed - need(n);
          complete(check.pair, check.half);
        case SPLIT:
          committed := committed + 1 + need(first) + need(second) - need(n);
          complete(check.pair, check.half);
        else
        endswitch;
        clear_lookup(check);
      else
        if need(n) > COMMIT then
          error "descriptor wider than its commitment";
        endif;
        if splits[l] then
          committed := committed + 1 + need(first) + need(second) - COMMIT;
        else
          committed := committed - COMMIT;
        endif;
        stage5[l].done := true;
        stage5[l].has_pair := false;
        undefine stage5[l].held;
      endif;
    endif;
  end;

  -- context write queues: a write waits while the return lane reads its bank
  for b: bank_t do
    depth := context_queue[b] + writes[b];
    if depth > 0 & !(lookup.valid & lookup.fresh & lookup.pair % 2 = b) then
      depth := depth - 1;
    endif;
    if depth > CONTEXT_QUEUE then
      error "context write queue overflows";
    endif;
    context_queue[b] := depth;
  end;

  -- return lane advances and takes the return of this cycle
  if !check.valid & lookup.valid then
    check := lookup;
    clear_lookup(lookup);
  endif;
  if lookup.valid then
    lookup.fresh := false;
  elsif arriving.valid then
    p := arriving.pair;
    h := arriving.half;
    lookup.valid := true;
    lookup.fresh := true;
    lookup.pair := p;
    lookup.half := h;
    lookup.current := arriving.origin = CURRENT;
    lookup.pointer_match := arriving.origin != OTHER_POINTER;
    lookup.stale := false;
    lookup.has_pair := false;
    lookup.decided := false;
    if !free[p] then
      lookup.generation := generation[p];
      lookup.width := residue[p][h];
    endif;
    clear_arriving();
  endif;

  -- descriptor lanes advance
  group_done := true;
  for l: descriptor_lane_t do
    if stage5[l].valid & !stage5[l].done then
      group_done := false;
    endif;
  end;
  if group_done then
    for l: descriptor_lane_t do
      clear_descriptor(stage5[l]);
    end;
  endif;
  if !stage5[0].valid & stage1[0].valid then
    for l: descriptor_lane_t do
      stage5[l] := stage1[l];
      clear_descriptor(stage1[l]);
    end;
  endif;

  -- intake: places descriptors while uncommitted free pairs cover each one
  if !stage1[0].valid then
    for l: descriptor_lane_t do
      n := arrival_width(arrival, l);
      if n > 0 & available >= COMMIT & (l = 0 | stage1[0].valid) then
        available := available - COMMIT;
        committed := committed + COMMIT;
        stage1[l].valid := true;
        stage1[l].width := n;
        stage1[l].done := false;
        stage1[l].has_pair := false;
      endif;
    end;
  endif;

  -- egress queues: the head moved to the output register
  for j: pipe_t do
    if released[j] then
      for s: slot_t do
        if s < DEPTH - 1 then
          queue[j][s] := queue[j][s + 1];
        endif;
      end;
      queue[j][DEPTH - 1] := EMPTY;
      for l: lane_t do
        if crossing[l][j].valid then
          crossing[l][j].slot := crossing[l][j].slot - 1;
        endif;
      end;
    endif;
  end;

  -- registered hold: every queue must take one copy from every lane next cycle
  hold := exists j: pipe_t do DEPTH - used(j) < LANES end;
end;
end;

-- checks

function held(): 0..3 * PAIRS * COMMIT;
var count: 0..3 * PAIRS * COMMIT;
begin
  count := 0;
  for l: descriptor_lane_t do
    if stage1[l].valid then
      count := count + COMMIT;
    endif;
    if stage5[l].valid & !stage5[l].done then
      count := count + COMMIT;
      if stage5[l].has_pair then
        count := count - 1;
      endif;
    endif;
  end;
  if check.valid & check.has_pair then
    count := count - 1;
  endif;
  for p: pair_t do
    for h: half_t do
      if pending[p][h] then
        count := count + need(residue[p][h]);
      endif;
    end;
  end;
  return count;
end;

function carried(p: pair_t; h: half_t): boolean;
begin
  return loop[p][h]
       | (arriving.valid & arriving.pair = p & arriving.half = h & arriving.origin = CURRENT)
       | (lookup.valid & lookup.pair = p & lookup.half = h & lookup.current)
       | (check.valid & check.pair = p & check.half = h & check.current);
end;

function idle(): boolean;
begin
  return !stage1[0].valid & !stage5[0].valid & !arriving.valid & !lookup.valid & !check.valid
       & (forall j: pipe_t do
            !output[j] & used(j) = 0
            & (forall l: lane_t do !crossing[l][j].valid end)
          end);
end;

function drained(): boolean;
begin
  return idle() & committed = 0 & free_pairs() = PAIRS;
end;

invariant "commitment covered by free pairs"
  committed <= free_pairs();

invariant "commitment matches descriptors and live halves"
  committed = held();

invariant "every live half has a return that carries it"
  forall p: pair_t do forall h: half_t do
    pending[p][h] -> carried(p, h)
  end end;

invariant "descriptor lanes reserve in order"
  forall l: descriptor_lane_t do
    stage5[l].valid & stage5[l].done
    -> forall k: descriptor_lane_t do k < l -> !stage5[k].valid | stage5[k].done end
  end;

invariant "reserved slots follow the head"
  forall j: pipe_t do forall s: slot_t do
    s > 0 & queue[j][s] != EMPTY -> queue[j][s - 1] != EMPTY
  end end;

invariant "no leak when idle"
  idle() & (forall p: pair_t do !loop[p][0] & !loop[p][1] end)
  -> drained();

liveness "drains"
  !DRAIN_CHECK | drained();
