-- Left out: the top (queues, crossbar register) is folded into the input
-- register, which the environment loads whenever the top holds an input
-- credit. One expected-tag word holds both buckets, so the write buffer never
-- fills and its full hold is not exercised. The drain arbiter is a free choice
-- among the windows that can go, not a round-robin pointer, and the forced
-- timeout marks every window that has the largest timer. Only the first SEQS
-- tags of each bucket are sent. The span is two slots in a tag space of eight
-- because the collisions at distance SPAN (slot word read and written at one
-- edge, DUPLICATE against the slot being drained) and AHEAD need SEQS > SPAN,
-- and four slots with five tags per bucket did not finish in five minutes.
-- Counters and the ring are not modelled. Slot words whose map bit is clear
-- are undefined, so any read of a stale slot shows up as X.

const
  BUCKETS: 2;                      -- fields of the one expected-tag word
  WINDOWS: 2;
  SPAN: 2;                         -- slots per window (16 on chip)
  TAGS: 8;                         -- tag space (4096 on chip)
  HALF: 4;                         -- LATE from here (2048 on chip)
  TIMEOUT: 2;
  INPUT_DEPTH: 2;
  EGRESS_DEPTH: 2;
  BUFFER_ENTRIES: 3;
  SEQS: 3;                         -- tags sent per bucket
  FIRST_TAG: 0;
  COPIES: 1;                       -- duplicated descriptors in one run
  IDLE_LIMIT: 10;                  -- drain cycles without any movement

  -- contract fixes, false reproduces the rule as written
  HOLD_REREAD: true;               -- a held B2 operand re-reads its word
  STICKY_ALLOCATION: true;         -- last allocation kept while B2 holds

type
  Bucket: scalarset(BUCKETS);
  Window: scalarset(WINDOWS);
  Slot: 0..SPAN-1;
  Tag: 0..TAGS-1;
  Seq: 0..SEQS-1;
  Copy: 0..1;
  Status: enum { ORDERED, LATE, AHEAD, DUPLICATE };
  Place: enum { UNSENT, INFLIGHT, PARKED, RELEASED };
  Outcome: enum { NONE, HOLD, PARK, ALLOCATE, CUT_THROUGH, RELEASE, FORCE };

  Desc: record
    bucket: Bucket;
    seq: Seq;
    copy: Copy;
  end;

  Entry: record
    pending: array [Bucket] of boolean;
    value: array [Bucket] of Tag;
  end;

  WindowState: record
    valid: boolean;
    bucket: Bucket;
    head: Tag;
    map: array [Slot] of boolean;
    timer: 0..TIMEOUT;
  end;

var
  -- INPUT
  in_valid: boolean;
  in_desc: Desc;
  buffer: array [0..INPUT_DEPTH-1] of Desc;
  buffer_count: 0..INPUT_DEPTH;
  top_credits: 0..INPUT_DEPTH;
  input_pulses: 0..INPUT_DEPTH;    -- fp_credit pulses still to send

  -- B2
  b2_valid: boolean;
  b2_desc: Desc;
  hint_hit: boolean;
  hint_window: Window;
  alloc_valid: boolean;            -- B2 own last allocation
  alloc_window: Window;

  -- EXPECTED-TAG MACRO AND WRITE BUFFER
  word_valid: boolean;
  memory: array [Bucket] of Tag;
  read_data: array [Bucket] of Tag;
  entries: array [0..BUFFER_ENTRIES-1] of Entry;
  entry_count: 0..BUFFER_ENTRIES;

  -- WINDOWS AND SLOT MACRO
  window: array [Window] of WindowState;
  slot: array [Window] of array [Slot] of Desc;
  slot_data: Desc;
  drain_owns: boolean;

  -- OUTPUT AND EGRESS
  out_valid: boolean;
  out_desc: Desc;
  out_status: Status;
  egress_credits: 0..EGRESS_DEPTH;
  egress_count: 0..EGRESS_DEPTH;
  egress_pulses: 0..EGRESS_DEPTH;

  -- REFERENCE
  place: array [Bucket] of array [Seq] of array [Copy] of Place;
  passed: array [Bucket] of 0..SEQS;
  last_ordered: array [Bucket] of -1..SEQS-1;
  copies: 0..COPIES;
  draining: boolean;
  idle: 0..IDLE_LIMIT;

-- HELPERS

function tag_of(d: Desc): Tag;
begin
  return (FIRST_TAG + d.seq) % TAGS;
end;

function distance(tag: Tag; ref: Tag): Tag;
begin
  return (tag + TAGS - ref) % TAGS;
end;

function b1_present(): boolean;
begin
  return buffer_count > 0 | in_valid;
end;

function b1_desc(): Desc;
begin
  if buffer_count > 0 then
    return buffer[0];
  end;
  return in_desc;
end;

function present(w: Window): boolean;
begin
  return window[w].map[window[w].head % SPAN];
end;

function drain_can_pick(w: Window): boolean;
begin
  return window[w].valid
    & (present(w) & egress_credits > 0
       | !present(w) & window[w].timer >= TIMEOUT);
end;

-- merged expected tag of the word read at the last edge
function merged(b: Bucket): Tag;
var v: Tag;
begin
  if !word_valid then
    v := 0;
  else
    if isundefined(read_data[b]) then
      error "X expected tag used";
    end;
    v := read_data[b];
  end;
  for i: 0..BUFFER_ENTRIES-1 do
    if i < entry_count then
      if entries[i].pending[b] then
        v := entries[i].value[b];
      end;
    end;
  end;
  return v;
end;

procedure free_entry(var e: Entry);
begin
  for b: Bucket do
    e.pending[b] := false;
    undefine e.value[b];
  end;
end;

function quiescent(): boolean;
begin
  return !in_valid & buffer_count = 0 & !b2_valid & !out_valid & !drain_owns
    & egress_count = 0
    & (forall w: Window do !window[w].valid end)
    & forall b: Bucket do forall s: Seq do forall c: Copy do
        place[b][s][c] = UNSENT | place[b][s][c] = RELEASED
      end end end;
end;

startstate "after reset"
  in_valid := false;
  undefine in_desc;
  undefine buffer;
  buffer_count := 0;
  top_credits := 0;
  input_pulses := INPUT_DEPTH;

  b2_valid := false;
  undefine b2_desc;
  hint_hit := false;
  undefine hint_window;
  alloc_valid := false;
  undefine alloc_window;

  -- the word was never written, so the macro holds X
  word_valid := false;
  undefine memory;
  undefine read_data;
  for i: 0..BUFFER_ENTRIES-1 do
    free_entry(entries[i]);
  end;
  entry_count := 0;

  for w: Window do
    window[w].valid := false;
    undefine window[w].bucket;
    undefine window[w].head;
    for s: Slot do window[w].map[s] := false; end;
    window[w].timer := 0;
  end;
  undefine slot;
  undefine slot_data;
  drain_owns := false;

  out_valid := false;
  undefine out_desc;
  undefine out_status;
  egress_credits := 0;
  egress_count := 0;
  egress_pulses := EGRESS_DEPTH;

  for b: Bucket do
    for s: Seq do for c: Copy do place[b][s][c] := UNSENT; end; end;
    passed[b] := 0;
    last_ordered[b] := -1;
  end;
  copies := 0;
  draining := false;
  idle := 0;
end;

-- CLOCK EDGE

procedure edge(arrive: boolean; arrive_desc: Desc; pop: boolean;
               picked: boolean; pick: Window; start_drain: boolean);
  var
    moved: boolean;
    picked_present: boolean;
    read_slot: Slot;
    drain_credit: 0..1;
    b: Bucket;
    tag: Tag;
    mine: Window;
    has_mine: boolean;
    ref: Tag;
    d: Tag;
    bit_set: boolean;
    outcome: Outcome;
    status: Status;
    target: Window;
    free_found: boolean;
    free_window: Window;
    biggest: 0..TIMEOUT;
    write_slot: Slot;
    b2_done: boolean;
    b1_moves: boolean;
    read_enable: boolean;
    issue: boolean;
    ct_write: boolean;
    ct_bucket: Bucket;
    ct_value: Tag;
    wb_write: boolean;
    wb_bucket: Bucket;
    wb_value: Tag;
    new_desc: Desc;
    new_hit: boolean;
    new_window: Window;
    reach: 0..SEQS;
    other_parked: boolean;
    allocated: boolean;
    from_input: boolean;
  begin
    moved := false;

    -- DRAIN PICK
    picked_present := false;
    drain_credit := 0;
    if picked then
      picked_present := present(pick);
      read_slot := window[pick].head % SPAN;
      if picked_present then
        drain_credit := 1;
      end;
    end;

    -- B1 MATCH ON THE WINDOWS OF THIS CYCLE
    new_hit := false;
    from_input := buffer_count = 0;
    if b1_present() then
      new_desc := b1_desc();
      for w: Window do
        if window[w].valid & window[w].bucket = new_desc.bucket then
          new_hit := true;
          new_window := w;
        end;
      end;
    end;

    -- B2 DECISION
    outcome := NONE;
    if b2_valid then
      b := b2_desc.bucket;
      tag := tag_of(b2_desc);

      has_mine := false;
      if alloc_valid then
        if window[alloc_window].valid & window[alloc_window].bucket = b then
          mine := alloc_window;
          has_mine := true;
        end;
      end;
      if !has_mine & hint_hit then
        if window[hint_window].valid then
          if window[hint_window].bucket != b then
            error "hinted window belongs to another bucket";
          end;
          mine := hint_window;
          has_mine := true;
        end;
      end;

      -- reference, counting the drain's advance at this edge
      reach := passed[b];
      if has_mine then
        ref := window[mine].head;
        if picked & pick = mine then
          ref := (ref + 1) % TAGS;
          reach := reach + 1;
        end;
      else
        ref := merged(b);
      end;
      if ref != (FIRST_TAG + reach) % TAGS then
        error "B2 reference differs from the tags passed";
      end;
      d := distance(tag, ref);

      free_found := false;
      for w: Window do
        if !window[w].valid & !free_found then
          free_window := w;
          free_found := true;
        end;
      end;

      if has_mine & d < SPAN then
        bit_set := window[mine].map[tag % SPAN];
        if picked_present & pick = mine & tag % SPAN = read_slot then
          bit_set := false;
        end;
        if !bit_set then
          outcome := PARK;
          target := mine;
          if picked_present & pick = mine & tag % SPAN = read_slot then
            outcome := HOLD;
          end;
        else
          outcome := RELEASE;
          status := DUPLICATE;
        end;
      elsif has_mine & d < HALF & window[mine].map[ref % SPAN] then
        -- ahead of a parked head, wait for the drain to move it
        outcome := HOLD;
      elsif has_mine | d >= SPAN then
        outcome := RELEASE;
        status := (d < HALF ? AHEAD : LATE);
      elsif d = 0 & !drain_owns then
        outcome := CUT_THROUGH;
      elsif free_found then
        outcome := ALLOCATE;
        target := free_window;
      elsif d = 0 then
        outcome := HOLD;
      else
        outcome := FORCE;
      end;

      -- release port, credit and write buffer
      if outcome = RELEASE | outcome = CUT_THROUGH then
        if drain_owns | egress_credits <= drain_credit then
          outcome := HOLD;
        end;
      end;
      if entry_count >= BUFFER_ENTRIES - 1 & outcome != FORCE then
        outcome := HOLD;
      end;
    end;
    b2_done := outcome = PARK | outcome = ALLOCATE | outcome = CUT_THROUGH | outcome = RELEASE;

    -- REFERENCE FOR THE DRAIN
    if picked then
      if picked_present then
        assert slot[pick][read_slot].seq = passed[window[pick].bucket]
          "drained descriptor out of tag order";
        place[window[pick].bucket][slot[pick][read_slot].seq][slot[pick][read_slot].copy] := RELEASED;
      else
        assert window[pick].timer >= TIMEOUT "skip without timeout";
      end;
      passed[window[pick].bucket] := passed[window[pick].bucket] + 1;
      moved := true;
    end;

    -- REFERENCE FOR B2
    if b2_done then
      other_parked := place[b][b2_desc.seq][1 - b2_desc.copy] = PARKED;
      switch outcome
      case PARK, ALLOCATE:
        assert b2_desc.seq >= passed[b] & b2_desc.seq < passed[b] + SPAN "park outside the span";
        assert !other_parked "second copy parked";
        place[b][b2_desc.seq][b2_desc.copy] := PARKED;
      case CUT_THROUGH:
        assert b2_desc.seq = passed[b] "cut-through out of tag order";
        place[b][b2_desc.seq][b2_desc.copy] := RELEASED;
        passed[b] := passed[b] + 1;
      case RELEASE:
        switch status
        case LATE:
          assert b2_desc.seq < passed[b] "LATE release of a tag not yet passed";
        case AHEAD:
          assert b2_desc.seq >= passed[b] + SPAN "AHEAD release inside the span";
          assert !exists c: Copy do place[b][passed[b]][c] = PARKED end
            "AHEAD release past a parked head";
        case DUPLICATE:
          assert other_parked "DUPLICATE release with no parked copy";
        endswitch;
        place[b][b2_desc.seq][b2_desc.copy] := RELEASED;
      endswitch;
    end;

    -- OUTPUT REGISTER AND EGRESS
    if out_valid then
      if egress_count = EGRESS_DEPTH then
        error "release into a full egress buffer";
      end;
      egress_count := egress_count + 1;
    end;
    if pop then
      egress_count := egress_count - 1;
      egress_pulses := egress_pulses + 1;
      moved := true;
    end;

    if drain_owns & (outcome = CUT_THROUGH | outcome = RELEASE) then
      error "drain and B2 write the output register at one edge";
    end;
    if drain_owns then
      if isundefined(slot_data.seq) then
        error "X slot data into the output register";
      end;
      out_valid := true;
      out_desc := slot_data;
      out_status := ORDERED;
    elsif outcome = CUT_THROUGH | outcome = RELEASE then
      out_valid := true;
      out_desc := b2_desc;
      out_status := (outcome = CUT_THROUGH ? ORDERED : status);
    else
      out_valid := false;
      undefine out_desc;
      undefine out_status;
    end;
    if out_valid then
      moved := true;
      if out_status = ORDERED then
        if out_desc.seq <= last_ordered[out_desc.bucket] then
          error "ORDERED releases leave out of tag order";
        end;
        last_ordered[out_desc.bucket] := out_desc.seq;
      end;
    end;

    if egress_credits > 0 then
      for w: Window do
        if window[w].valid & !present(w) & window[w].timer < TIMEOUT
           & !(picked & pick = w) then
          window[w].timer := window[w].timer + 1;
        end;
      end;
    end;
    egress_credits := egress_credits - drain_credit;
    if outcome = CUT_THROUGH | outcome = RELEASE then
      egress_credits := egress_credits - 1;
    end;
    if egress_pulses > 0 & !pop | egress_pulses > 1 then
      if egress_credits = EGRESS_DEPTH then
        error "egress credit beyond the buffer depth";
      end;
      egress_credits := egress_credits + 1;
      egress_pulses := egress_pulses - 1;
    end;

    -- SLOT MACRO
    drain_owns := picked_present;
    if picked_present then
      slot_data := slot[pick][read_slot];
      undefine slot[pick][read_slot];
    end;

    -- WINDOW UPDATES
    if picked then
      if picked_present then
        window[pick].map[read_slot] := false;
        window[pick].timer := 0;
      end;
      window[pick].head := (window[pick].head + 1) % TAGS;
    end;

    allocated := false;
    if outcome = ALLOCATE then
      window[target].valid := true;
      window[target].bucket := b;
      window[target].head := ref;
      window[target].timer := 0;
      allocated := true;
    end;
    if outcome = PARK | outcome = ALLOCATE then
      write_slot := tag % SPAN;
      if picked_present & pick = target & write_slot = read_slot then
        error "slot read and write of one word at one edge";
      end;
      window[target].map[write_slot] := true;
      slot[target][write_slot] := b2_desc;
    end;

    if outcome = FORCE then
      biggest := 0;
      for w: Window do
        if window[w].timer > biggest then
          biggest := window[w].timer;
        end;
      end;
      for w: Window do
        if window[w].valid & window[w].timer = biggest then
          window[w].timer := TIMEOUT;
        end;
      end;
    end;

    ct_write := outcome = CUT_THROUGH;
    if ct_write then
      ct_bucket := b;
      ct_value := (ref + 1) % TAGS;
    end;

    -- free after both updates, head written back
    wb_write := false;
    for w: Window do
      if window[w].valid & forall s: Slot do !window[w].map[s] end then
        assert !wb_write "two windows freed at one edge";
        wb_write := true;
        wb_bucket := window[w].bucket;
        wb_value := window[w].head;
        window[w].valid := false;
        undefine window[w].bucket;
        undefine window[w].head;
        window[w].timer := 0;
      end;
    end;
    if ct_write & wb_write then
      if ct_bucket = wb_bucket then
        error "both write inputs hit one field";
      end;
    end;

    -- EXPECTED-TAG READ AND WRITE BUFFER
    b1_moves := b1_present() & (!b2_valid | b2_done);
    read_enable := b1_moves | (HOLD_REREAD & b2_valid & !b2_done);

    issue := entry_count > 0 & !read_enable;
    if read_enable then
      read_data := memory;
    end;
    if issue then
      for f: Bucket do
        if entries[0].pending[f] then
          memory[f] := entries[0].value[f];
        elsif !word_valid then
          memory[f] := 0;
        end;
      end;
      word_valid := true;
      for i: 0..BUFFER_ENTRIES-2 do
        entries[i] := entries[i + 1];
      end;
      free_entry(entries[BUFFER_ENTRIES - 1]);
      entry_count := entry_count - 1;
    end;

    -- a write never joins an entry leaving at the same edge
    if ct_write | wb_write then
      if entry_count = 0 then
        entry_count := 1;
      end;
      if ct_write then
        entries[entry_count - 1].pending[ct_bucket] := true;
        entries[entry_count - 1].value[ct_bucket] := ct_value;
      end;
      if wb_write then
        entries[entry_count - 1].pending[wb_bucket] := true;
        entries[entry_count - 1].value[wb_bucket] := wb_value;
      end;
    end;

    -- B2 REGISTER AND LAST ALLOCATION
    if b2_done | !b2_valid then
      alloc_valid := allocated;
      if allocated then
        alloc_window := target;
      else
        undefine alloc_window;
      end;
    elsif !STICKY_ALLOCATION then
      alloc_valid := false;
      undefine alloc_window;
    end;
    if b2_done then
      b2_valid := false;
      undefine b2_desc;
      hint_hit := false;
      undefine hint_window;
      moved := true;
    end;
    if b1_moves then
      b2_valid := true;
      b2_desc := new_desc;
      hint_hit := new_hit;
      if new_hit then
        hint_window := new_window;
      end;
      input_pulses := input_pulses + 1;
      moved := true;
    end;

    -- INPUT BUFFER WITH BYPASS
    if b1_moves & buffer_count > 0 then
      for i: 0..INPUT_DEPTH-2 do
        buffer[i] := buffer[i + 1];
      end;
      undefine buffer[INPUT_DEPTH - 1];
      buffer_count := buffer_count - 1;
    end;
    if in_valid & !(b1_moves & from_input) then
      if buffer_count = INPUT_DEPTH then
        error "descriptor into a full input buffer";
      end;
      buffer[buffer_count] := in_desc;
      buffer_count := buffer_count + 1;
      moved := true;
    end;

    -- TOP AND INPUT CREDITS
    if input_pulses > 0 & !b1_moves | input_pulses > 1 then
      if top_credits = INPUT_DEPTH then
        error "input credit beyond the buffer depth";
      end;
      top_credits := top_credits + 1;
      input_pulses := input_pulses - 1;
    end;
    if arrive then
      in_valid := true;
      in_desc := arrive_desc;
      top_credits := top_credits - 1;
      place[arrive_desc.bucket][arrive_desc.seq][arrive_desc.copy] := INFLIGHT;
      if arrive_desc.copy = 1 then
        copies := copies + 1;
      end;
      moved := true;
    else
      in_valid := false;
      undefine in_desc;
    end;

    -- DRAIN WITNESS
    -- Once draining starts, nothing arrives and every egress entry is popped.
    -- Movement can happen only finitely often, so a run that never empties
    -- must sit still for IDLE_LIMIT cycles, which fails the check.
    if start_drain then
      draining := true;
    end;
    if draining & !quiescent() then
      if moved then
        idle := 0;
      else
        if idle + 1 = IDLE_LIMIT then
          error "pending descriptors never drain";
        end;
        idle := idle + 1;
      end;
    end;
  end;

function pick_ok(w: Window): boolean;
begin
  return drain_can_pick(w) | forall v: Window do !drain_can_pick(v) end;
end;

ruleset pick: Window; pop: boolean do
  ruleset b: Bucket; q: Seq; c: Copy do
    rule "edge with arrival"
      !draining & top_credits > 0 & place[b][q][c] = UNSENT
      & (c = 1 -> (copies < COPIES & place[b][q][0] != UNSENT))
      & (pop -> egress_count > 0)
      & pick_ok(pick)
    ==>
    var d: Desc;
    begin
      d.bucket := b;
      d.seq := q;
      d.copy := c;
      edge(true, d, pop, drain_can_pick(pick), pick, false);
    end;
  end;

  ruleset start_drain: boolean do
    rule "edge"
      (pop -> egress_count > 0)
      & (draining -> (pop = (egress_count > 0) & !start_drain))
      & pick_ok(pick)
    ==>
    var d: Desc;
    begin
      undefine d;
      edge(false, d, pop, drain_can_pick(pick), pick, start_drain);
    end;
  end;
end;

-- OWNERSHIP

invariant "one window per bucket"
  forall v: Window do forall u: Window do
    (v != u & window[v].valid & window[u].valid) -> window[v].bucket != window[u].bucket
  end end;

invariant "valid window holds a parked descriptor"
  forall v: Window do window[v].valid -> exists s: Slot do window[v].map[s] end end;

-- DATA

invariant "slots hold parked descriptors of their window"
  forall v: Window do forall s: Slot do
    (window[v].valid & window[v].map[s]) ->
      (!isundefined(slot[v][s].seq)
       & slot[v][s].bucket = window[v].bucket
       & tag_of(slot[v][s]) % SPAN = s
       & distance(tag_of(slot[v][s]), window[v].head) < SPAN
       & place[slot[v][s].bucket][slot[v][s].seq][slot[v][s].copy] = PARKED)
  end end;

invariant "parked descriptors sit in a slot"
  forall b: Bucket do forall q: Seq do forall c: Copy do
    place[b][q][c] = PARKED ->
      exists v: Window do
        window[v].valid & window[v].bucket = b & window[v].map[(FIRST_TAG + q) % SPAN]
        & slot[v][(FIRST_TAG + q) % SPAN].seq = q & slot[v][(FIRST_TAG + q) % SPAN].copy = c
      end
  end end end;

-- ORDER

invariant "window head is the next tag to pass"
  forall v: Window do
    window[v].valid -> window[v].head = (FIRST_TAG + passed[window[v].bucket]) % TAGS
  end;

-- CREDITS

invariant "input credits conserved"
  top_credits + input_pulses + buffer_count + (in_valid ? 1 : 0) = INPUT_DEPTH;

invariant "egress credits conserved"
  egress_credits + egress_pulses + egress_count + (out_valid ? 1 : 0) + (drain_owns ? 1 : 0)
    = EGRESS_DEPTH;
