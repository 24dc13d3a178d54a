const
  DESTS: 2;
  K: 2;                  -- port controller buffer per destination
  RULE_A1: 0;            -- 1 when a full batch needs two credits
  HOST_WAITS: 2;         -- core reset again: 0 at once, 1 after link up, 2 also after our run
  MARKER: 1;             -- 1 when a credit header follows the reset run
  QUEUE: 1;              -- full batches one destination queue holds
  STREAM: 2;             -- full batches per destination in a phase
  FULL_BEATS: 2;         -- data beats of a full batch
  PART_BEATS: 1;         -- data beats of the largest partial batch
  RESET_RUN: 3;          -- one more than the data beats of a frame
  SLOTS: 2;              -- lane-buffer slots
  LOOP: 2;               -- batches in the fabric between buffer and receive port
  CHANNEL: 3;            -- beats in flight each way
  RESETS: 1;             -- core resets after the first
  LOOKALIKE: 1;          -- data beats that pass for reset headers: 0 none, 1 before one, 2 all
  RUN_TAIL: 1;           -- 1 when reset headers right after a counted run are dropped

type
  Dest: 0..DESTS-1;
  Seq: 0..STREAM+1;
  Epoch: 0..RESETS;
  Beats: 0..FULL_BEATS;
  Run: 0..RESET_RUN;
  Kind: enum { DATA, BATCH, CREDIT, RESET };

  Batch: record
    dest: Dest;
    seq: Seq;
    eos: boolean;
    beats: Beats;
    epoch: Epoch;        -- engine reset count when sent, for checking only
  end;

  UpBeat: record
    kind: Kind;
    freed: 0..SLOTS;     -- credit field: lane-buffer slots
    batch: Batch;
  end;

  DownBeat: record
    kind: Kind;
    returned: array [Dest] of 0..K;
    batch: Batch;
  end;

  UpLink: record
    count: 0..CHANNEL;
    beat: array [0..CHANNEL-1] of UpBeat;
  end;

  DownLink: record
    count: 0..CHANNEL;
    beat: array [0..CHANNEL-1] of DownBeat;
  end;

  Buffer: record
    count: 0..K;
    entry: array [0..K-1] of Batch;
  end;

  Loop: record
    count: 0..LOOP;
    entry: array [0..LOOP-1] of Batch;
  end;

var
  -- ENGINE TRANSMIT
  run_left: Run;
  marker_due: boolean;
  frame_left: Beats;
  credit: array [Dest] of 0..K;
  queued: array [Dest] of 0..QUEUE;
  produced: array [Dest] of 0..STREAM;
  sent: array [Dest] of Seq;
  stream_end: boolean;
  eos_sent: array [Dest] of boolean;
  freed: 0..SLOTS;

  -- ENGINE RECEIVE
  link_up: boolean;
  reset_seen: Run;
  rx_left: Beats;
  rx_batch: Batch;
  slots: 0..SLOTS;
  expected: array [Dest] of Seq;
  eos_seen: array [Dest] of boolean;

  -- HOST
  epoch: Epoch;
  resets_left: 0..RESETS;

  -- PORT CONTROLLER
  in_left: Beats;
  in_batch: Batch;
  in_run: boolean;
  buffer: array [Dest] of Buffer;
  owed: array [Dest] of 0..K;
  loop: Loop;
  rx_credit: 0..SLOTS;
  reply_left: Run;
  out_left: Beats;

  -- LINKS
  up: UpLink;
  down: DownLink;

-- CHANNEL OPERATIONS

procedure push_up(kind: Kind; count: 0..SLOTS);
begin
  assert up.count < CHANNEL "up link overflow";
  up.beat[up.count].kind := kind;
  if kind = DATA then
    undefine up.beat[up.count].freed;
  else
    up.beat[up.count].freed := count;
  end;
  undefine up.beat[up.count].batch;
  up.count := up.count + 1;
end;

procedure pop_up();
begin
  for i := 0 to CHANNEL - 2 do
    up.beat[i] := up.beat[i + 1];
  end;
  undefine up.beat[CHANNEL - 1];
  up.count := up.count - 1;
end;

procedure push_down(kind: Kind);
begin
  assert down.count < CHANNEL "down link overflow";
  down.beat[down.count].kind := kind;
  undefine down.beat[down.count].returned;
  undefine down.beat[down.count].batch;
  down.count := down.count + 1;
end;

procedure pop_down();
begin
  for i := 0 to CHANNEL - 2 do
    down.beat[i] := down.beat[i + 1];
  end;
  undefine down.beat[CHANNEL - 1];
  down.count := down.count - 1;
end;

-- CREDIT RULES

function need(eos: boolean): 1..2;
begin
  if RULE_A1 = 1 & !eos then
    return 2;
  end;
  return 1;
end;

function full_ready(d: Dest): boolean;
begin
  return queued[d] > 0 & credit[d] >= need(false);
end;

function any_full_ready(): boolean;
begin
  return exists d: Dest do full_ready(d) end;
end;

-- A full batch of any destination goes ahead of the end-of-stream batch.
function candidate(d: Dest): boolean;
begin
  if queued[d] > 0 then
    return full_ready(d);
  end;
  return stream_end & !eos_sent[d] & (d = 0 | eos_sent[d = 0 ? 0 : d - 1])
         & credit[d] >= need(true) & !any_full_ready();
end;

function any_candidate(): boolean;
begin
  return exists d: Dest do candidate(d) end;
end;

function transmit_free(): boolean;
begin
  return run_left = 0 & !marker_due & frame_left = 0;
end;

-- ENGINE RESET

procedure engine_reset();
begin
  run_left := RESET_RUN;
  marker_due := MARKER = 1;
  frame_left := 0;
  freed := 0;
  stream_end := false;
  for d: Dest do
    credit[d] := 0;
    queued[d] := 0;
    produced[d] := 0;
    sent[d] := 0;
    eos_sent[d] := false;
    expected[d] := 0;
    eos_seen[d] := false;
  end;
  link_up := false;
  reset_seen := 0;
  rx_left := 0;
  undefine rx_batch;
  slots := 0;
end;

-- RECEIVED BATCH CHECKS

procedure accept(b: Batch);
begin
  assert b.epoch = epoch "batch from before the core reset accepted";
  assert !eos_seen[b.dest] "batch after end of stream";
  assert b.seq = expected[b.dest] "batch lost, duplicated or out of order";
  expected[b.dest] := expected[b.dest] + 1;
  if b.eos then
    eos_seen[b.dest] := true;
  end;
  if b.beats = 0 then
    assert b.eos "empty batch without end of stream";
    assert freed < SLOTS "freed slot count overflow";
    freed := freed + 1;
  else
    assert slots < SLOTS "lane buffer overflow";
    slots := slots + 1;
  end;
end;

procedure port_accept(b: Batch);
begin
  assert buffer[b.dest].count < K "port buffer overflow";
  buffer[b.dest].entry[buffer[b.dest].count] := b;
  buffer[b.dest].count := buffer[b.dest].count + 1;
end;

procedure port_link_reset();
begin
  for d: Dest do
    buffer[d].count := 0;
    undefine buffer[d].entry;
    owed[d] := 0;
  end;
  loop.count := 0;
  undefine loop.entry;
  out_left := 0;
  reply_left := RESET_RUN;
end;

-- START

startstate "power on"
begin
  engine_reset();
  epoch := 0;
  resets_left := RESETS;
  in_left := 0;
  undefine in_batch;
  in_run := false;
  for d: Dest do
    buffer[d].count := 0;
    undefine buffer[d].entry;
    owed[d] := 0;
  end;
  loop.count := 0;
  undefine loop.entry;
  rx_credit := 0;
  reply_left := 0;
  out_left := 0;
  up.count := 0;
  undefine up.beat;
  down.count := 0;
  undefine down.beat;
end;

-- HOST

ruleset d: Dest do
  rule "host fills a batch"
    !stream_end & queued[d] < QUEUE & produced[d] < STREAM
  ==>
  begin
    queued[d] := queued[d] + 1;
    produced[d] := produced[d] + 1;
  end;
end;

rule "host stream ends"
  !stream_end
==>
begin
  stream_end := true;
end;

rule "next phase"
  stream_end & forall d: Dest do eos_sent[d] & eos_seen[d] end
  & frame_left = 0 & slots = 0
==>
begin
  stream_end := false;
  for d: Dest do
    produced[d] := 0;
    sent[d] := 0;
    eos_sent[d] := false;
    expected[d] := 0;
    eos_seen[d] := false;
  end;
end;

rule "core reset"
  resets_left > 0
  & (HOST_WAITS = 0 | link_up)
  & (HOST_WAITS < 2 | (run_left = 0 & !marker_due))
==>
begin
  resets_left := resets_left - 1;
  epoch := epoch + 1;
  engine_reset();
end;

-- ENGINE TRANSMIT

rule "send reset header"
  run_left > 0 & up.count < CHANNEL
==>
begin
  push_up(RESET, SLOTS);
  run_left := run_left - 1;
end;

rule "send marker"
  run_left = 0 & marker_due & up.count < CHANNEL
==>
begin
  push_up(CREDIT, freed);
  freed := 0;
  marker_due := false;
end;

rule "send data beat"
  run_left = 0 & frame_left > 0 & up.count < CHANNEL
==>
begin
  push_up(DATA, 0);
  frame_left := frame_left - 1;
end;

-- Any destination that meets the credit rule may win, which covers every
-- order that round robin can give.
ruleset d: Dest; beats: 0..PART_BEATS do
  rule "send batch"
    transmit_free() & up.count < CHANNEL & candidate(d)
    & (beats = 0 | queued[d] = 0)
  ==>
  var b: Batch;
  begin
    b.dest := d;
    b.seq := sent[d];
    b.epoch := epoch;
    if queued[d] > 0 then
      b.eos := false;
      b.beats := FULL_BEATS;
      queued[d] := queued[d] - 1;
    else
      b.eos := true;
      b.beats := beats;
      eos_sent[d] := true;
    end;
    push_up(BATCH, freed);
    up.beat[up.count - 1].batch := b;
    freed := 0;
    credit[d] := credit[d] - 1;
    sent[d] := sent[d] + 1;
    frame_left := b.beats;
  end;
end;

rule "send credit header"
  transmit_free() & up.count < CHANNEL & freed > 0 & !any_candidate()
==>
begin
  push_up(CREDIT, freed);
  freed := 0;
end;

-- ENGINE RECEIVE

function reset_behind(): boolean;
begin
  for i := 1 to CHANNEL - 1 do
    if i < down.count then
      if down.beat[i].kind = RESET then
        return true;
      elsif down.beat[i].kind != DATA then
        return false;
      end;
    end;
  end;
  return false;
end;

-- Tuple data is free, so a data beat can pass for a reset header. That is
-- chosen as the beat is read outside a frame. Under LOOKALIKE 1 only a beat
-- with a reset header already behind it, and only data between, is offered,
-- because any other header clears the count again. The read can always wait
-- for that header, since a frame's data and one header fit in the channel.
ruleset lookalike: boolean do
  rule "receive beat"
    down.count > 0
    & (!lookalike | (down.beat[0].kind = DATA & rx_left = 0
                     & (LOOKALIKE = 2 | (LOOKALIKE = 1 & reset_behind()))))
  ==>
  var beat: DownBeat;
      reset_like: boolean;
  begin
    beat := down.beat[0];
    pop_down();
    reset_like := beat.kind = RESET | lookalike;

    if !link_up then
      if reset_like then
        reset_seen := reset_seen + 1;
        if reset_seen = RESET_RUN then
          assert beat.kind = RESET "credits taken from a data beat";
          link_up := true;
          for d: Dest do
            credit[d] := beat.returned[d];
          end;
        end;
      else
        reset_seen := 0;
      end;

    elsif rx_left > 0 then
      assert beat.kind = DATA "header inside a received frame";
      rx_left := rx_left - 1;
      if rx_left = 0 then
        accept(rx_batch);
        undefine rx_batch;
      end;

    -- The controller's run goes on past the count when data beats of a cut
    -- frame were counted. Its rest is dropped without a check.
    elsif RUN_TAIL = 1 & reset_seen = RESET_RUN & reset_like then

    else
      reset_seen := 0;
      assert beat.kind != DATA "data beat where a header was expected";
      assert beat.kind != RESET "reset header while the link is up";
      for d: Dest do
        assert credit[d] + beat.returned[d] <= K "transmit credits above the port buffer";
        credit[d] := credit[d] + beat.returned[d];
      end;
      if beat.kind = BATCH then
        if beat.batch.beats = 0 then
          accept(beat.batch);
        else
          rx_batch := beat.batch;
          rx_left := beat.batch.beats;
        end;
      end;
    end;
  end;
end;

rule "lane output frees a slot"
  slots > 0 & freed < SLOTS
==>
begin
  slots := slots - 1;
  freed := freed + 1;
end;

-- PORT CONTROLLER

rule "port takes a beat"
  up.count > 0
==>
var beat: UpBeat;
begin
  beat := up.beat[0];
  pop_up();

  -- Reset headers cut into a frame pass as its data beats, because the port
  -- does not look at data. The next reset header drops the batch again.
  if in_left > 0 then
    assert beat.kind = DATA | beat.kind = RESET "port finds a header inside a frame";
    in_left := in_left - 1;
    if in_left = 0 then
      port_accept(in_batch);
      undefine in_batch;
    end;

  elsif beat.kind = RESET then
    if !in_run then
      port_link_reset();
      rx_credit := beat.freed;
    end;
    in_run := true;

  else
    assert beat.kind != DATA "port finds a data beat where a header was expected";
    in_run := false;
    assert rx_credit + beat.freed <= SLOTS "receive credits above the lane buffer";
    rx_credit := rx_credit + beat.freed;
    if beat.kind = BATCH then
      if beat.batch.beats = 0 then
        port_accept(beat.batch);
      else
        in_batch := beat.batch;
        in_left := beat.batch.beats;
      end;
    end;
  end;
end;

ruleset d: Dest do
  rule "port forwards a batch"
    buffer[d].count > 0 & loop.count < LOOP
  ==>
  begin
    loop.entry[loop.count] := buffer[d].entry[0];
    loop.count := loop.count + 1;
    for i: 0..K-1 do
      if i < K - 1 then
        buffer[d].entry[i] := buffer[d].entry[i + 1];
      end;
    end;
    undefine buffer[d].entry[K - 1];
    buffer[d].count := buffer[d].count - 1;
    owed[d] := owed[d] + 1;
  end;
end;

rule "port sends reset header"
  reply_left > 0 & down.count < CHANNEL
==>
begin
  push_down(RESET);
  for d: Dest do
    down.beat[down.count - 1].returned[d] := K;
  end;
  reply_left := reply_left - 1;
end;

rule "port delivers a batch"
  reply_left = 0 & out_left = 0 & loop.count > 0 & rx_credit > 0
  & down.count < CHANNEL
==>
begin
  push_down(BATCH);
  down.beat[down.count - 1].returned := owed;
  down.beat[down.count - 1].batch := loop.entry[0];
  out_left := loop.entry[0].beats;
  for i: 0..LOOP-1 do
    if i < LOOP - 1 then
      loop.entry[i] := loop.entry[i + 1];
    end;
  end;
  undefine loop.entry[LOOP - 1];
  loop.count := loop.count - 1;
  for d: Dest do
    owed[d] := 0;
  end;
  rx_credit := rx_credit - 1;
end;

rule "port sends data beat"
  reply_left = 0 & out_left > 0 & down.count < CHANNEL
==>
begin
  push_down(DATA);
  out_left := out_left - 1;
end;

rule "port sends credit header"
  reply_left = 0 & out_left = 0 & down.count < CHANNEL
  & exists d: Dest do owed[d] > 0 end
  & !(loop.count > 0 & rx_credit > 0)
==>
begin
  push_down(CREDIT);
  down.beat[down.count - 1].returned := owed;
  for d: Dest do
    owed[d] := 0;
  end;
end;

-- OWNERSHIP

function quiet(): boolean;
begin
  return link_up & run_left = 0 & reply_left = 0
         & !exists i: 0..CHANNEL-1 do
              (i < up.count & up.beat[i].kind = RESET)
            | (i < down.count & down.beat[i].kind = RESET)
            end;
end;

function transmit_credits(d: Dest): 0..8 * K;
var total: 0..8 * K;
begin
  total := credit[d] + buffer[d].count + owed[d];
  for i := 0 to CHANNEL - 1 do
    if i < up.count & up.beat[i].kind = BATCH & up.beat[i].batch.dest = d then
      total := total + 1;
    end;
    if i < down.count & down.beat[i].kind != DATA then
      total := total + down.beat[i].returned[d];
    end;
  end;
  if in_left > 0 & in_batch.dest = d then
    total := total + 1;
  end;
  return total;
end;

function receive_credits(): 0..8 * SLOTS;
var total: 0..8 * SLOTS;
begin
  total := rx_credit + slots + freed;
  for i := 0 to CHANNEL - 1 do
    if i < down.count & down.beat[i].kind = BATCH then
      total := total + 1;
    end;
    if i < up.count & up.beat[i].kind != DATA then
      total := total + up.beat[i].freed;
    end;
  end;
  if rx_left > 0 then
    total := total + 1;
  end;
  return total;
end;

invariant "every transmit credit is owned once"
  quiet() -> forall d: Dest do transmit_credits(d) = K end;

invariant "every receive credit is owned once"
  quiet() -> receive_credits() = SLOTS;

invariant "end of stream in destination order"
  forall d: Dest do
    eos_sent[d] -> (queued[d] = 0 & (d = 0 | eos_sent[d = 0 ? 0 : d - 1]))
  end;

liveness "every phase can finish"
  forall d: Dest do eos_seen[d] end;
