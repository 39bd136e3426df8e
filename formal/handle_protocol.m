-- sizes
const
  PAIRS: 3;
  TREES: 2;
  JOBS: 1;
  LOOKUPS: 2;
  DUPLICATES: 1;
  WIDEST: 7;
  COMMIT: 2;

-- rules under check
  STALE_MARKING: true;
  POINTER_CHECK: true;
  DROP_COMPLETES: true;
  POINTER_REUSE: false;

type
  pair_t: scalarset(PAIRS);
  tree_t: scalarset(TREES);
  job_t: scalarset(JOBS);
  lookup_t: 0..LOOKUPS - 1;
  half_t: 0..1;
  form_t: 0..1;
  width_t: 0..WIDEST;
  generation_t: 0..3;
  threshold_t: 2..4;
  pairs_t: 0..PAIRS;
  halves_t: 0..2 * PAIRS;
  duplicates_t: 0..DUPLICATES;
  count_t: 0..DUPLICATES + 1;

  -- a return in the loop carries the residue of its handle (current), or a pointer equal to
  -- the one stored with its pair, or another pointer
  origin_t: enum { CURRENT, SAME_POINTER, OTHER_POINTER };

  handle_loop: array [origin_t] of array [form_t] of count_t;

  -- a return between its context read (stage 2) and its check (stage 5)
  lookup_rec: record
    valid: boolean;
    pair: pair_t;
    half: half_t;
    malformed: boolean;
    current: boolean;
    pointer_match: boolean;
    stale: boolean;
    generation: generation_t;
    width: width_t;
  end;

  job_rec: record
    valid: boolean;
    tree: tree_t;
    width: width_t;
  end;

  tree_rec: record
    busy: boolean;
    outstanding: width_t;
    halves: halves_t;
  end;

  pair_rec: record
    free: boolean;
    pending: array [half_t] of boolean;
    generation: generation_t;
    tree: tree_t;
    width: array [half_t] of width_t;
  end;

var
  threshold: threshold_t;
  committed: pairs_t;
  pairs: array [pair_t] of pair_rec;
  jobs: array [job_t] of job_rec;
  trees: array [tree_t] of tree_rec;
  loop: array [pair_t] of array [half_t] of handle_loop;
  lookups: array [lookup_t] of lookup_rec;
  duplicates_left: duplicates_t;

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

function free_pairs(): pairs_t;
var count: pairs_t;
begin
  count := 0;
  for p: pair_t do
    if pairs[p].free then
      count := count + 1;
    endif;
  end;
  return count;
end;

function lookups_used(): 0..LOOKUPS;
var count: 0..LOOKUPS;
begin
  count := 0;
  for r: lookup_t do
    if lookups[r].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function in_loop(): 0..2 * PAIRS * 6 * (DUPLICATES + 1);
var count: 0..2 * PAIRS * 6 * (DUPLICATES + 1);
begin
  count := 0;
  for p: pair_t do
    for h: half_t do
      for o: origin_t do
        for f: form_t do
          count := count + loop[p][h][o][f];
        end;
      end;
    end;
  end;
  return count;
end;

-- fanouts that differ in their split at T = 2 and T = 4
function offered(n: width_t): boolean;
begin
  return n = 1 | n = 3 | n = 4 | n = WIDEST;
end;

procedure clear_lookup(var e: lookup_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_pair(var e: pair_rec);
begin
  undefine e;
  e.free := true;
  e.pending[0] := false;
  e.pending[1] := false;
end;

procedure clear_tree(var e: tree_rec);
begin
  undefine e;
  e.busy := false;
end;

procedure clear_job(var e: job_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure move(var entry: handle_loop; source: origin_t; target: origin_t);
begin
  for f: form_t do
    if entry[target][f] + entry[source][f] > DUPLICATES + 1 then
      error "return count of the model overflows";
    endif;
    entry[target][f] := entry[target][f] + entry[source][f];
    entry[source][f] := 0;
  end;
end;

-- ghost: the half is complete, so no return of it carries a live residue
procedure forget(p: pair_t; h: half_t);
begin
  move(loop[p][h], CURRENT, SAME_POINTER);
  for r: lookup_t do
    if lookups[r].valid & lookups[r].pair = p & lookups[r].half = h then
      lookups[r].current := false;
    endif;
  end;
end;

procedure send(p: pair_t; h: half_t);
begin
  if loop[p][h][CURRENT][0] = DUPLICATES + 1 then
    error "return count of the model overflows";
  endif;
  loop[p][h][CURRENT][0] := loop[p][h][CURRENT][0] + 1;
end;

procedure finish_tree(t: tree_t);
begin
  if trees[t].outstanding != 0 then
    error "tree completes with pipelines never served";
  endif;
  clear_tree(trees[t]);
end;

procedure serve(t: tree_t; copies: width_t);
begin
  if trees[t].outstanding < copies then
    error "a pipeline of the tree is served twice";
  endif;
  trees[t].outstanding := trees[t].outstanding - copies;
end;

-- stage 5 split: grant the pair, store the halves and send their handles
procedure split(p: pair_t; t: tree_t; n: width_t; g: generation_t; reuse: boolean);
var first: width_t;
var second: width_t;
begin
  if !pairs[p].free | pairs[p].pending[0] | pairs[p].pending[1] then
    error "pair granted while live";
  endif;
  if g >= 3 then
    error "split in generation 3";
  endif;

  -- stale marking
  for r: lookup_t do
    if lookups[r].valid & lookups[r].pair = p then
      lookups[r].current := false;
      if STALE_MARKING then
        lookups[r].stale := true;
      endif;
    endif;
  end;

  -- returns of earlier trees keep their pointer
  for h: half_t do
    if reuse then
      move(loop[p][h], CURRENT, SAME_POINTER);
    else
      move(loop[p][h], CURRENT, OTHER_POINTER);
      move(loop[p][h], SAME_POINTER, OTHER_POINTER);
    endif;
  end;

  first := (n - 1) / 2;
  second := (n - 2) / 2;
  pairs[p].free := false;
  pairs[p].pending[0] := first > 0;
  pairs[p].pending[1] := second > 0;
  pairs[p].generation := g + 1;
  pairs[p].tree := t;
  pairs[p].width[0] := first;
  pairs[p].width[1] := second;
  committed := committed - 1 + need(first) + need(second);
  trees[t].halves := trees[t].halves + 1;
  send(p, 0);
  if second > 0 then
    trees[t].halves := trees[t].halves + 1;
    send(p, 1);
  endif;
end;

procedure complete(p: pair_t; h: half_t);
var t: tree_t;
begin
  t := pairs[p].tree;
  pairs[p].pending[h] := false;
  forget(p, h);
  trees[t].halves := trees[t].halves - 1;
  if !pairs[p].pending[0] & !pairs[p].pending[1] then
    if pairs[p].free then
      error "pair freed twice";
    endif;
    clear_pair(pairs[p]);
  endif;
  if trees[t].halves = 0 then
    finish_tree(t);
  endif;
end;

procedure pop_lookup();
begin
  for r: lookup_t do
    if r < LOOKUPS - 1 then
      lookups[r] := lookups[r + 1];
    endif;
  end;
  clear_lookup(lookups[LOOKUPS - 1]);
end;

startstate "reset"
begin
  threshold := 4;
  committed := 0;
  duplicates_left := DUPLICATES;
  for p: pair_t do
    clear_pair(pairs[p]);
    for h: half_t do
      for o: origin_t do
        for f: form_t do
          loop[p][h][o][f] := 0;
        end;
      end;
    end;
  end;
  for j: job_t do
    clear_job(jobs[j]);
  end;
  for t: tree_t do
    clear_tree(trees[t]);
  end;
  for r: lookup_t do
    clear_lookup(lookups[r]);
  end;
end;

-- descriptors and threshold writes

ruleset j: job_t; t: tree_t; n: width_t do
  rule "descriptor admitted"
    offered(n) & !jobs[j].valid & !trees[t].busy
    & free_pairs() - committed >= COMMIT
  ==>
  begin
    committed := committed + COMMIT;
    jobs[j].valid := true;
    jobs[j].tree := t;
    jobs[j].width := n;
    trees[t].busy := true;
    trees[t].outstanding := n;
    trees[t].halves := 0;
  end;
end;

ruleset value: threshold_t do
  rule "threshold write"
    value != threshold & value != 3
  ==>
  begin
    threshold := value;
  end;
end;

-- recirculation path

ruleset p: pair_t; h: half_t; o: origin_t; f: form_t do
  rule "recirculation duplicates a return"
    loop[p][h][o][f] > 0 & loop[p][h][o][f] <= DUPLICATES & duplicates_left > 0
  ==>
  begin
    loop[p][h][o][f] := loop[p][h][o][f] + 1;
    duplicates_left := duplicates_left - 1;
  end;

  rule "return corrupted in the loop"
    f = 0 & loop[p][h][o][0] > 0 & loop[p][h][o][1] <= DUPLICATES
  ==>
  begin
    loop[p][h][o][0] := loop[p][h][o][0] - 1;
    loop[p][h][o][1] := loop[p][h][o][1] + 1;
  end;

  -- stages 2 to 4: the return reads its pair's context and residue
  rule "return looked up"
    loop[p][h][o][f] > 0 & lookups_used() < LOOKUPS
  ==>
  var r: lookup_t;
  begin
    r := lookups_used();
    loop[p][h][o][f] := loop[p][h][o][f] - 1;
    lookups[r].valid := true;
    lookups[r].pair := p;
    lookups[r].half := h;
    lookups[r].malformed := f = 1;
    lookups[r].current := o = CURRENT;
    lookups[r].stale := false;
    lookups[r].pointer_match := o != OTHER_POINTER;
    if !pairs[p].free then
      lookups[r].generation := pairs[p].generation;
      lookups[r].width := pairs[p].width[h];
    endif;
  end;
end;

-- stage 5: descriptor jobs

ruleset j: job_t do
  rule "descriptor served whole"
    jobs[j].valid & jobs[j].width <= threshold
  ==>
  var t: tree_t;
  begin
    t := jobs[j].tree;
    committed := committed - COMMIT;
    serve(t, jobs[j].width);
    clear_job(jobs[j]);
    finish_tree(t);
  end;
end;

ruleset j: job_t; p: pair_t; reuse: boolean do
  rule "descriptor split"
    jobs[j].valid & jobs[j].width > threshold & pairs[p].free
    & (POINTER_REUSE | !reuse)
  ==>
  var t: tree_t;
  begin
    t := jobs[j].tree;
    if need(jobs[j].width) > COMMIT then
      error "descriptor wider than its commitment";
    endif;
    committed := committed - COMMIT + 1;
    serve(t, 2);
    split(p, t, jobs[j].width, 0, reuse);
    clear_job(jobs[j]);
  end;
end;

rule "descriptor finds no free pair"
  (exists j: job_t do jobs[j].valid & jobs[j].width > threshold end)
  & free_pairs() = 0
==>
begin
  error "split with no free pair";
end;

-- checks

function held(): 0..PAIRS * COMMIT * 3;
var count: 0..PAIRS * COMMIT * 3;
begin
  count := 0;
  for j: job_t do
    if jobs[j].valid then
      count := count + COMMIT;
    endif;
  end;
  for p: pair_t do
    for h: half_t do
      if pairs[p].pending[h] then
        count := count + need(pairs[p].width[h]);
      endif;
    end;
  end;
  return count;
end;

function carried(p: pair_t; h: half_t): boolean;
begin
  return loop[p][h][CURRENT][0] + loop[p][h][CURRENT][1] > 0
       | (exists r: lookup_t do
            lookups[r].valid & lookups[r].pair = p & lookups[r].half = h & lookups[r].current
          end);
end;

function has_job(t: tree_t): boolean;
begin
  return exists j: job_t do jobs[j].valid & jobs[j].tree = t end;
end;

function open_width(t: tree_t): 0..2 * PAIRS * WIDEST;
var count: 0..2 * PAIRS * WIDEST;
begin
  count := 0;
  for p: pair_t do
    for h: half_t do
      if pairs[p].pending[h] & pairs[p].tree = t then
        count := count + pairs[p].width[h];
      endif;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  return committed = 0
       & (forall p: pair_t do pairs[p].free end)
       & (forall t: tree_t do !trees[t].busy end);
end;

-- stage 5: the return at the head of the lookup stages

function head_accepted(): boolean;
begin
  return lookups[0].valid
       & pairs[lookups[0].pair].pending[lookups[0].half]
       & !lookups[0].stale
       & (!POINTER_CHECK | lookups[0].pointer_match);
end;

rule "return dropped, not pending"
  lookups[0].valid & !pairs[lookups[0].pair].pending[lookups[0].half]
==>
begin
  pop_lookup();
end;

rule "return dropped, stale"
  lookups[0].valid & pairs[lookups[0].pair].pending[lookups[0].half] & lookups[0].stale
==>
begin
  pop_lookup();
end;

rule "return dropped, pointer mismatch"
  lookups[0].valid & pairs[lookups[0].pair].pending[lookups[0].half] & !lookups[0].stale
  & POINTER_CHECK & !lookups[0].pointer_match
==>
begin
  pop_lookup();
end;

rule "return dropped, malformed"
  head_accepted() & lookups[0].malformed & lookups[0].current
==>
var p: pair_t;
var h: half_t;
var n: width_t;
begin
  p := lookups[0].pair;
  h := lookups[0].half;
  n := pairs[p].width[h];
  if DROP_COMPLETES then
    committed := committed - need(n);
    serve(pairs[p].tree, n);
    complete(p, h);
  endif;
  pop_lookup();
end;

rule "return served whole"
  head_accepted() & !lookups[0].malformed & lookups[0].current
  & lookups[0].width <= threshold
==>
var p: pair_t;
var h: half_t;
var n: width_t;
begin
  p := lookups[0].pair;
  h := lookups[0].half;
  n := lookups[0].width;
  if n = 0 | n > limit(lookups[0].generation) then
    error "live half whose residue does not shrink";
  endif;
  committed := committed - need(n);
  serve(pairs[p].tree, n);
  complete(p, h);
  pop_lookup();
end;

ruleset q: pair_t; reuse: boolean do
  rule "return split"
    head_accepted() & !lookups[0].malformed & lookups[0].current
    & lookups[0].width > threshold & pairs[q].free
    & (POINTER_REUSE | !reuse)
  ==>
  var p: pair_t;
  var h: half_t;
  var n: width_t;
  var t: tree_t;
  begin
    p := lookups[0].pair;
    h := lookups[0].half;
    n := lookups[0].width;
    t := pairs[p].tree;
    if n > limit(lookups[0].generation) then
      error "live half whose residue does not shrink";
    endif;
    committed := committed - need(n) + 1;
    serve(t, 2);
    split(q, t, n, lookups[0].generation, reuse);
    complete(p, h);
    pop_lookup();
  end;
end;

-- unexpected returns
rule "return accepted against another tree"
  head_accepted() & !lookups[0].current
==>
begin
  error "return accepted against a residue that its copy did not carry";
end;

rule "return finds no free pair"
  head_accepted() & !lookups[0].malformed & lookups[0].current
  & lookups[0].width > threshold & free_pairs() = 0
==>
begin
  error "split with no free pair";
end;

-- properties

invariant "commitment covered by free pairs"
  committed <= free_pairs();

invariant "commitment matches jobs and live halves"
  committed = held();

invariant "every live half has a return that carries it"
  forall p: pair_t do forall h: half_t do
    pairs[p].pending[h] -> carried(p, h)
  end end;

invariant "tree accounts match live halves"
  forall t: tree_t do
    trees[t].busy & !has_job(t) -> trees[t].outstanding = open_width(t)
  end;

invariant "no leak when drained"
  drained() | in_loop() + lookups_used() > 0
  | (exists j: job_t do jobs[j].valid end);

invariant "model has room for a new tree"
  free_pairs() - committed >= COMMIT & (exists j: job_t do !jobs[j].valid end)
  -> exists t: tree_t do !trees[t].busy end;

liveness "drains"
  drained();
