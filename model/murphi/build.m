const
  BUCKETS: 2;            -- one row in each bank
  BUILDS: 6;             -- builds in one join
  FORWARD: 1;            -- 1 when stage W forwards its valid bits to stage S

type
  Key: 0..BUCKETS-1;     -- a key hashes to the bucket of the same number
  Id: 0..BUILDS;         -- 0 is a word never written
  Slot: 0..1;
  Join: 0..1;
  Place: enum { SLOT0, SLOT1, STASH, DROP };
  Outcome: enum { ABSENT, PENDING, KEPT, DROPPED };

  Entry: record
    id: Id;
    key: Key;
    join: Join;
  end;

  Row: array [Slot] of Entry;
  Pair: array [Slot] of boolean;

  StageR: record
    full: boolean;
    probe: boolean;
    id: Id;
    key: Key;
    pair: Pair;
    stash_valid: boolean;
  end;

  StageW: record
    full: boolean;
    probe: boolean;
    id: Id;
    key: Key;
    pair: Pair;
    stash_valid: boolean;
    place: Place;
    row: Row;
    stash: Entry;
  end;

var
  -- TABLES
  bank: array [Key] of Row;
  valid: array [Key] of Pair;
  stash: Entry;
  stash_valid: boolean;
  overflow: boolean;     -- sticky flag of the respin

  -- PIPELINE
  r: StageR;
  w: StageW;

  -- INPUT
  join: Join;
  issued: 0..BUILDS;
  probed: array [Key] of boolean;
  checked: array [Key] of boolean;

  -- CHECKING ONLY
  outcome: array [1..BUILDS] of Outcome;
  key_of: array [1..BUILDS] of Key;

-- PLACEMENT

function place(pair: Pair; stash_full: boolean): Place;
begin
  if !pair[0] then
    return SLOT0;
  elsif !pair[1] then
    return SLOT1;
  elsif !stash_full then
    return STASH;
  end;
  return DROP;
end;

function holds(e: Entry; id: Id; k: Key): boolean;
begin
  return e.id = id & e.key = k & e.join = join;
end;

-- ONE CLOCK CYCLE
-- enter: 0 nothing, 1 a build, 2 a probe, of key k.

procedure cycle(enter: 0..2; k: Key);
var next_r: StageR;
    next_w: StageW;
    found: boolean;
    w_build: boolean;
    e: Entry;
begin
  w_build := w.full & !w.probe;

  -- STAGE S
  if enter = 0 then
    next_r.full := false;
    undefine next_r.probe;
    undefine next_r.id;
    undefine next_r.key;
    undefine next_r.pair;
    undefine next_r.stash_valid;
  else
    next_r.full := true;
    next_r.probe := enter = 2;
    next_r.key := k;
    next_r.pair := valid[k];
    next_r.stash_valid := stash_valid;
    if enter = 1 then
      issued := issued + 1;
      next_r.id := issued;
      outcome[issued] := PENDING;
      key_of[issued] := k;
    else
      undefine next_r.id;
      probed[k] := true;
    end;
    if FORWARD = 1 & w_build then
      if w.key = k & w.place = SLOT0 then
        next_r.pair[0] := true;
      end;
      if w.key = k & w.place = SLOT1 then
        next_r.pair[1] := true;
      end;
      if w.place = STASH then
        next_r.stash_valid := true;
      end;
    end;
  end;

  -- STAGE R
  if r.full then
    -- Both banks share one address and write enable, and the stash has one
    -- port, so any operation in R collides with a write from W.
    assert !(w_build & w.place != DROP)
      "SRAM read and write in one cycle";
    next_w.full := true;
    next_w.probe := r.probe;
    next_w.key := r.key;
    next_w.pair := r.pair;
    next_w.stash_valid := r.stash_valid;
    next_w.row := bank[r.key];
    if r.probe then
      undefine next_w.id;
      undefine next_w.place;
      next_w.stash := stash;
    else
      next_w.id := r.id;
      next_w.place := place(r.pair, r.stash_valid);
      undefine next_w.stash;
    end;
  else
    next_w.full := false;
    undefine next_w.probe;
    undefine next_w.id;
    undefine next_w.key;
    undefine next_w.pair;
    undefine next_w.stash_valid;
    undefine next_w.place;
    undefine next_w.row;
    undefine next_w.stash;
  end;

  -- STAGE W
  if w_build then
    e.id := w.id;
    e.key := w.key;
    e.join := join;
    if w.place = SLOT0 | w.place = SLOT1 then
      assert !valid[w.key][w.place = SLOT0 ? 0 : 1] "slot holds two tuples";
      bank[w.key] := w.row;
      bank[w.key][w.place = SLOT0 ? 0 : 1] := e;
      valid[w.key][w.place = SLOT0 ? 0 : 1] := true;
      outcome[w.id] := KEPT;
    elsif w.place = STASH then
      assert !stash_valid "stash entry holds two tuples";
      stash := e;
      stash_valid := true;
      outcome[w.id] := KEPT;
    else
      assert valid[w.key][0] & valid[w.key][1] & stash_valid
        "build dropped while its bucket or the stash had room";
      outcome[w.id] := DROPPED;
      overflow := true;
    end;
  end;

  -- PROBE COMPARE
  if w.full & w.probe then
    for i: 1..BUILDS do
      found := false;
      for s: Slot do
        if w.pair[s] & holds(w.row[s], i, w.key) then
          found := true;
        end;
      end;
      if w.stash_valid & holds(w.stash, i, w.key) then
        found := true;
      end;
      assert found = (outcome[i] = KEPT & key_of[i] = w.key)
        "probe misses a kept build or finds one that was not kept";
    end;
    for s: Slot do
      if w.pair[s] then
        assert w.row[s].join = join & w.row[s].key = w.key
          "probe finds a tuple of another join or bucket";
      end;
    end;
    checked[w.key] := true;
  end;

  r := next_r;
  w := next_w;
end;

-- START

startstate "reset"
begin
  for b: Key do
    for s: Slot do
      bank[b][s].id := 0;
      bank[b][s].key := b;
      bank[b][s].join := 1;
      valid[b][s] := false;
    end;
  end;
  stash.id := 0;
  stash.key := 0;
  stash.join := 1;
  stash_valid := false;
  overflow := false;
  r.full := false;
  undefine r.probe;
  undefine r.id;
  undefine r.key;
  undefine r.pair;
  undefine r.stash_valid;
  w.full := false;
  undefine w.probe;
  undefine w.id;
  undefine w.key;
  undefine w.pair;
  undefine w.stash_valid;
  undefine w.place;
  undefine w.row;
  undefine w.stash;
  join := 0;
  issued := 0;
  for b: Key do
    probed[b] := false;
    checked[b] := false;
  end;
  for i: 1..BUILDS do
    outcome[i] := ABSENT;
    undefine key_of[i];
  end;
end;

-- CYCLES

rule "cycle, nothing enters"
  true
==>
begin
  cycle(0, 0);
end;

ruleset k: Key do
  rule "cycle, a build enters stage S"
    issued < BUILDS & !(r.full & !r.probe)
  ==>
  begin
    cycle(1, k);
  end;

  rule "cycle, a probe enters stage S"
    issued = BUILDS & !probed[k] & !(r.full & !r.probe)
  ==>
  begin
    cycle(2, k);
  end;
end;

rule "new join"
  forall b: Key do checked[b] end & !r.full & !w.full
==>
begin
  for b: Key do
    valid[b][0] := false;
    valid[b][1] := false;
    probed[b] := false;
    checked[b] := false;
  end;
  stash_valid := false;
  overflow := false;
  join := 1 - join;
  issued := 0;
  for i: 1..BUILDS do
    outcome[i] := ABSENT;
    undefine key_of[i];
  end;
end;

-- CHECKS

invariant "every build placed or dropped once it leaves the pipeline"
  forall i: 1..BUILDS do
    outcome[i] = PENDING -> ((r.full & !r.probe & r.id = i) | (w.full & !w.probe & w.id = i))
  end;

invariant "overflow flag set exactly when a build was dropped"
  overflow = exists i: 1..BUILDS do outcome[i] = DROPPED end;

invariant "every valid word holds a tuple of this join"
  forall b: Key do forall s: Slot do
    valid[b][s] -> (bank[b][s].join = join & bank[b][s].id != 0)
  end end
  & (stash_valid -> (stash.join = join & stash.id != 0));

invariant "every kept build sits in a valid word"
  forall i: 1..BUILDS do
    outcome[i] = KEPT ->
      ((valid[key_of[i]][0] & bank[key_of[i]][0].id = i)
       | (valid[key_of[i]][1] & bank[key_of[i]][1].id = i)
       | (stash_valid & stash.id = i))
  end;

invariant "no build held in two words"
  forall i: 1..BUILDS do
    (i != 0) ->
      ((valid[0][0] & bank[0][0].id = i ? 1 : 0) + (valid[0][1] & bank[0][1].id = i ? 1 : 0)
       + (valid[1][0] & bank[1][0].id = i ? 1 : 0) + (valid[1][1] & bank[1][1].id = i ? 1 : 0)
       + (stash_valid & stash.id = i ? 1 : 0)) <= 1
  end;

liveness "every join can finish"
  checked[0] & checked[1];
