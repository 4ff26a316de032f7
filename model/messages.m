-- Left out: the bank pipeline and its timing (bank_pipeline.m covers them),
-- the bank input buffer and its credits (B2 takes a queue head directly), the
-- expected-tag write buffer and timer values. A timeout may fire at any step
-- while the head slot is empty and an egress credit is held, and the forced
-- timeout may mark any busy window, which covers "longest waiting". Drain
-- ownership of the output register is a free choice at each in-order
-- windowless arrival. One bank. Tags wrap through zero once (FIRST_TAG), and
-- no descriptor is HALF or more away from its bucket's expected tag, because
-- the tag space aliases beyond that. Three buckets with two windows did not
-- finish in five minutes, so the run covers two buckets with one window
-- (forced timeout) and two buckets with two windows.

const
  BUCKETS: 2;
  WINDOWS: 1;
  LANES: 2;
  QUEUE_DEPTH: 1;
  EGRESS_DEPTH: 1;
  TAGS: 8;                         -- tag space (4096 on chip)
  SPAN: 2;                         -- window slots (16 on chip)
  HALF: 4;                         -- LATE from here (2048 on chip)
  SEQS: 3;                         -- descriptors tagged per bucket
  FIRST_TAG: 7;
  COPIES: 1;                       -- duplicated descriptors in one run
  LOSSES: 1;                       -- descriptors that never arrive

type
  Bucket: scalarset(BUCKETS);
  Window: scalarset(WINDOWS);
  Lane: scalarset(LANES);
  Seq: 0..SEQS-1;
  Count: 0..SEQS;
  Copy: 0..1;
  Tag: 0..TAGS-1;
  Slot: 0..SPAN-1;
  Status: enum { ORDERED, LATE, AHEAD, DUPLICATE };
  Place: enum { ABSENT, UNTAGGED, POOL, SENT, PARKED, RELEASED, LOST };
  Outcome: enum { HOLD, PARK, ALLOCATE, CUT_THROUGH, RELEASE_LATE,
                  RELEASE_AHEAD, RELEASE_DUPLICATE, FORCE };

  Desc: record
    bucket: Bucket;
    seq: Seq;
    copy: Copy;
    tag: Tag;
  end;

  QueueState: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Desc;
  end;

  WindowState: record
    valid: boolean;
    bucket: Bucket;
    head: Tag;
    map: array [Slot] of boolean;
    slot: array [Slot] of Desc;
    expired: boolean;
  end;

var
  -- TAGGER AND HOST
  counter: array [Bucket] of Tag;
  tagged: array [Bucket] of Count;
  tag_of: array [Bucket] of array [Seq] of Tag;
  place: array [Bucket] of array [Seq] of array [Copy] of Place;
  copies: 0..COPIES;
  losses: 0..LOSSES;

  -- QUEUES AND CREDITS
  credits: array [Lane] of 0..QUEUE_DEPTH;
  credit_returns: array [Lane] of 0..QUEUE_DEPTH;
  queue: array [Lane] of QueueState;

  -- BANK
  operand_valid: boolean;
  operand: Desc;
  operand_forced: boolean;
  expected: array [Bucket] of Tag;
  window: array [Window] of WindowState;

  -- EGRESS
  egress_credits: 0..EGRESS_DEPTH;
  egress_returns: 0..EGRESS_DEPTH;
  egress_count: 0..EGRESS_DEPTH;

  -- REFERENCE
  passed: array [Bucket] of Count;  -- tags released in order or skipped

-- TAG ARITHMETIC

function distance(tag: Tag; ref: Tag): Tag;
begin
  return (tag + TAGS - ref) % TAGS;
end;

function expected_tag(b: Bucket): Tag;
begin
  return (FIRST_TAG + passed[b]) % TAGS;
end;

function has_window(b: Bucket): boolean;
begin
  return exists w: Window do window[w].valid & window[w].bucket = b end;
end;

function free_window_exists(): boolean;
begin
  return exists w: Window do !window[w].valid end;
end;

function parked_copy(b: Bucket; s: Seq): boolean;
begin
  return exists c: Copy do place[b][s][c] = PARKED end;
end;

-- RELEASE AND REFERENCE CHECK

procedure release(d: Desc; status: Status);
var p: Count;
begin
  p := passed[d.bucket];
  assert place[d.bucket][d.seq][d.copy] = SENT | place[d.bucket][d.seq][d.copy] = PARKED
    "descriptor released twice or never sent";
  assert egress_credits > 0 "release without egress credit";
  assert egress_count < EGRESS_DEPTH "egress buffer overflow";

  switch status
  case ORDERED:
    assert d.seq = p "ORDERED release out of tag order";
    passed[d.bucket] := p + 1;
  case LATE:
    assert d.seq < p "LATE release of a tag not yet passed";
  case AHEAD:
    assert d.seq >= p + SPAN "AHEAD release inside the window span";
    assert !parked_copy(d.bucket, p) "AHEAD release past a parked head";
  case DUPLICATE:
    assert d.seq >= p & d.seq < p + SPAN "DUPLICATE release outside the span";
    assert exists c: Copy do c != d.copy & place[d.bucket][d.seq][c] = PARKED end
      "DUPLICATE release with no parked copy";
  endswitch;

  place[d.bucket][d.seq][d.copy] := RELEASED;
  egress_credits := egress_credits - 1;
  egress_count := egress_count + 1;
end;

procedure park(w: Window; d: Desc);
var s: Slot;
begin
  s := d.tag % SPAN;
  assert !window[w].map[s] "park into an occupied slot";
  assert d.seq >= passed[d.bucket] & d.seq < passed[d.bucket] + SPAN "park outside the span";
  assert !parked_copy(d.bucket, d.seq) "second copy parked";
  window[w].map[s] := true;
  window[w].slot[s] := d;
  place[d.bucket][d.seq][d.copy] := PARKED;
end;

procedure free_window(w: Window);
begin
  window[w].valid := false;
  undefine window[w].bucket;
  undefine window[w].head;
  undefine window[w].slot;
  window[w].expired := false;
  for s: Slot do window[w].map[s] := false; end;
end;

-- B2 DECISION

function decide(owns_output: boolean; w: Window): Outcome;
var
  b: Bucket;
  d: Tag;
  mine: Window;
  found: boolean;
begin
  b := operand.bucket;
  found := false;
  for v: Window do
    if window[v].valid & window[v].bucket = b then
      mine := v;
      found := true;
    end;
  end;

  if found then
    d := distance(operand.tag, window[mine].head);
    if d < SPAN then
      if window[mine].map[operand.tag % SPAN] then
        return (egress_credits > 0 ? RELEASE_DUPLICATE : HOLD);
      end;
      return PARK;
    end;
    if d < HALF & window[mine].map[window[mine].head % SPAN] then
      return HOLD;
    end;
  else
    d := distance(operand.tag, expected[b]);
    if d = 0 & !owns_output then
      return (egress_credits > 0 ? CUT_THROUGH : HOLD);
    end;
    if d < SPAN then
      if !window[w].valid then
        return ALLOCATE;
      end;
      if d = 0 | free_window_exists() then
        return HOLD;
      end;
      if exists v: Window do window[v].expired end then
        return HOLD;
      end;
      return FORCE;
    end;
  end;

  if egress_credits = 0 then
    return HOLD;
  end;
  return (d < HALF ? RELEASE_AHEAD : RELEASE_LATE);
end;

startstate
  for b: Bucket do
    counter[b] := FIRST_TAG;
    tagged[b] := 0;
    undefine tag_of[b];
    for s: Seq do
      place[b][s][0] := UNTAGGED;
      place[b][s][1] := ABSENT;
    end;
    expected[b] := FIRST_TAG;
    passed[b] := 0;
  end;
  copies := 0;
  losses := 0;

  -- every queue returns its credits after link-up
  for l: Lane do
    credits[l] := 0;
    credit_returns[l] := QUEUE_DEPTH;
    queue[l].count := 0;
    undefine queue[l].entry;
  end;

  operand_valid := false;
  undefine operand;
  operand_forced := false;
  for w: Window do
    free_window(w);
  end;

  egress_credits := 0;
  egress_returns := EGRESS_DEPTH;
  egress_count := 0;
end;

-- TAGGER

ruleset b: Bucket do
  rule "tag request"
    tagged[b] < SEQS
  ==>
    place[b][tagged[b]][0] := POOL;
    tag_of[b][tagged[b]] := counter[b];
    counter[b] := (counter[b] + 1) % TAGS;
    tagged[b] := tagged[b] + 1;
  end;
end;

-- HOST FINAL PASS

ruleset b: Bucket; s: Seq do
  rule "duplicate"
    copies < COPIES & place[b][s][0] != UNTAGGED & place[b][s][1] = ABSENT
  ==>
    place[b][s][1] := POOL;
    copies := copies + 1;
  end;

  ruleset c: Copy do
    rule "lose"
      losses < LOSSES & place[b][s][c] = POOL
    ==>
      place[b][s][c] := LOST;
      losses := losses + 1;
    end;

    ruleset l: Lane do
      rule "send"
        place[b][s][c] = POOL & credits[l] > 0
      ==>
      var d: Desc;
      begin
        d.bucket := b;
        d.seq := s;
        d.copy := c;
        d.tag := tag_of[b][s];
        credits[l] := credits[l] - 1;
        if queue[l].count = QUEUE_DEPTH then
          error "descriptor into a full queue";
        end;
        queue[l].entry[queue[l].count] := d;
        queue[l].count := queue[l].count + 1;
        place[b][s][c] := SENT;
      end;
    end;
  end;
end;

ruleset l: Lane do
  rule "queue credit"
    credit_returns[l] > 0
  ==>
    credit_returns[l] := credit_returns[l] - 1;
    if credits[l] = QUEUE_DEPTH then
      error "credit beyond the queue depth";
    end;
    credits[l] := credits[l] + 1;
  end;

  -- CROSSBAR INTO B2
  rule "crossbar"
    queue[l].count > 0 & !operand_valid
  ==>
    operand := queue[l].entry[0];
    operand_valid := true;
    operand_forced := false;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue[l].count then
        queue[l].entry[i] := queue[l].entry[i + 1];
      end;
    end;
    queue[l].count := queue[l].count - 1;
    undefine queue[l].entry[queue[l].count];
    credit_returns[l] := credit_returns[l] + 1;
  end;
end;

-- BANK

ruleset owns_output: boolean; w: Window do
  rule "decide"
    operand_valid & decide(owns_output, w) != HOLD
  ==>
  var
    b: Bucket;
    mine: Window;
    outcome: Outcome;
  begin
    outcome := decide(owns_output, w);
    b := operand.bucket;
    for v: Window do
      if window[v].valid & window[v].bucket = b then
        mine := v;
      end;
    end;

    switch outcome
    case PARK:
      park(mine, operand);
    case ALLOCATE:
      assert !has_window(b) "second window for a bucket";
      window[w].valid := true;
      window[w].bucket := b;
      window[w].head := expected[b];
      window[w].expired := false;
      park(w, operand);
    case CUT_THROUGH:
      release(operand, ORDERED);
      expected[b] := (expected[b] + 1) % TAGS;
    case RELEASE_LATE:
      release(operand, LATE);
    case RELEASE_AHEAD:
      release(operand, AHEAD);
    case RELEASE_DUPLICATE:
      release(operand, DUPLICATE);
    case FORCE:
      window[w].expired := true;
      operand_forced := true;
    endswitch;

    if outcome != FORCE then
      operand_valid := false;
      undefine operand;
      operand_forced := false;
    end;
  end;
end;

-- DRAIN AND TIMEOUT

ruleset w: Window do
  rule "drain"
    window[w].valid
    & (window[w].map[window[w].head % SPAN] & egress_credits > 0
       | !window[w].map[window[w].head % SPAN] & window[w].expired)
  ==>
  var s: Slot;
  begin
    s := window[w].head % SPAN;
    if window[w].map[s] then
      release(window[w].slot[s], ORDERED);
      window[w].map[s] := false;
      undefine window[w].slot[s];
      window[w].expired := false;
    else
      assert window[w].expired "skip without timeout";
      passed[window[w].bucket] := passed[window[w].bucket] + 1;
    end;
    window[w].head := (window[w].head + 1) % TAGS;

    if forall i: Slot do !window[w].map[i] end then
      expected[window[w].bucket] := window[w].head;
      free_window(w);
    end;
  end;

  rule "timeout"
    window[w].valid & !window[w].expired & egress_credits > 0
    & !window[w].map[window[w].head % SPAN]
  ==>
    window[w].expired := true;
  end;
end;

-- EGRESS

rule "egress pop"
  egress_count > 0
==>
  egress_count := egress_count - 1;
  egress_returns := egress_returns + 1;
end;

rule "egress credit"
  egress_returns > 0
==>
  egress_returns := egress_returns - 1;
  if egress_credits = EGRESS_DEPTH then
    error "credit beyond the egress depth";
  end;
  egress_credits := egress_credits + 1;
end;

-- OWNERSHIP

invariant "one window per bucket"
  forall v: Window do forall u: Window do
    (v != u & window[v].valid & window[u].valid) -> window[v].bucket != window[u].bucket
  end end;

invariant "window holds a parked descriptor"
  forall v: Window do window[v].valid -> exists s: Slot do window[v].map[s] end end;

-- DATA

invariant "parked descriptors sit in their bucket's window"
  forall b: Bucket do forall s: Seq do forall c: Copy do
    place[b][s][c] = PARKED ->
      exists v: Window do
        window[v].valid & window[v].bucket = b & window[v].map[tag_of[b][s] % SPAN]
        & window[v].slot[tag_of[b][s] % SPAN].seq = s
        & window[v].slot[tag_of[b][s] % SPAN].copy = c
      end
  end end end;

invariant "slots hold parked descriptors of the window bucket"
  forall v: Window do forall s: Slot do
    (window[v].valid & window[v].map[s]) ->
      (window[v].slot[s].bucket = window[v].bucket
       & window[v].slot[s].tag % SPAN = s
       & place[window[v].bucket][window[v].slot[s].seq][window[v].slot[s].copy] = PARKED)
  end end;

-- ORDER

invariant "reference matches the passed count"
  forall b: Bucket do
    (has_window(b) ->
       forall v: Window do (window[v].valid & window[v].bucket = b) -> window[v].head = expected_tag(b) end)
    & (!has_window(b) -> expected[b] = expected_tag(b))
  end;

-- CREDITS

invariant "queue credits conserved"
  forall l: Lane do credits[l] + credit_returns[l] + queue[l].count = QUEUE_DEPTH end;

invariant "egress credits conserved"
  egress_credits + egress_returns + egress_count = EGRESS_DEPTH;

-- PROGRESS

function quiescent(): boolean;
begin
  return !operand_valid
    & (forall v: Window do !window[v].valid end)
    & forall b: Bucket do
        tagged[b] = SEQS
        & forall s: Seq do forall c: Copy do
            place[b][s][c] = RELEASED | place[b][s][c] = LOST | place[b][s][c] = ABSENT
          end end
      end;
end;

-- Every other rule moves a descriptor, a credit or a timeout flag forward, so
-- the state graph has no cycle. Checked with stuck-state detection: a state
-- with no move that is not quiescent fails the run.
rule "quiescent"
  quiescent()
==>
end;
