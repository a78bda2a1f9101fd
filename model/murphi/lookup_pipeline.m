const
  Buckets: 2;                  -- one bucket per bank
  SweepLength: 5;              -- ager visits, the rest of the table never looked up
  Ways: 2;
  Ports: 2;
  Signatures: 3;               -- bucket is signature mod Buckets, tag the rest
  Tags: 2;
  TimeRange: 8;                -- first-seen field of 3 bits
  Window: 1;
  Lag: 1;                      -- reference of the ager behind now, the most a lookup is late
  HoldThreshold: 2;            -- ager wait before the issue side is held
  HeldLimit: 14;               -- cycles with the ager hold raised
  LookupBudget: 3;

  -- 1 forwards three updates in L4 instead of four
  Fault: 0;

type
  Bucket: 0..Buckets-1;
  Index: 0..SweepLength-1;
  Way: 0..Ways-1;
  PortId: 0..Ports-1;
  Signature: 0..Signatures-1;
  Tag: 0..Tags-1;
  Time: 0..TimeRange-1;
  Mask: 0..3;                  -- bit per port, zero is an empty way
  Age: -4..5;
  ReferenceAge: 0..4;          -- now less first-seen time, 4 stands for 4 or more
  Stage: 1..6;

  Entry: record
    mask: Mask;
    time: Time;
    tag: Tag;
  end;

  ReadWay: record
    entry: Entry;
    unknown: boolean;          -- row written at the edge of the read
  end;

  Lookup: record
    valid: boolean;
    signature: Signature;
    port: PortId;
    time: Time;
    expected_drop: boolean;    -- from the reference table
    read: array [Way] of ReadWay;
    overlay_valid: array [Way] of boolean;
    overlay: array [Way] of Entry;
  end;

  Update: record
    valid: boolean;
    bucket: Bucket;
    way: Way;
    entry: Entry;
  end;

  Visit: record
    valid: boolean;
    index: Index;
    early: boolean;
    held: boolean;
    fresh: boolean;            -- issued after the last step of now
    read: array [Way] of ReadWay;
    stale: array [Way] of boolean;
  end;

  AgerWrite: record
    valid: boolean;
    index: Bucket;
    ways: array [Way] of boolean;
  end;

  ReferenceEntry: record
    mask: Mask;
    tag: Tag;
    age: ReferenceAge;
  end;

-- Every time is stored relative to now, which is therefore always zero. A
-- step of now moves every stored time back by one, which leaves all the
-- modular differences that the unit computes as they were.

var
  table_ready: boolean;
  table: array [Bucket] of array [Way] of Entry;
  stage: array [Stage] of Lookup;
  update: array [5..7] of Update;

  pointer: Index;
  visit: array [2..5] of Visit;
  ager_write: AgerWrite;       -- write flops at the bank, written at the next edge
  wait_count: 0..HoldThreshold;
  hold: boolean;
  hold_prev: boolean;          -- hold one cycle earlier, when this cycle's issue was popped

  -- checker state
  reference: array [Bucket] of array [Way] of ReferenceEntry;
  swept: array [Bucket] of boolean;
  lookups_left: 0..LookupBudget;
  held_cycles: 0..HeldLimit;

-- HELPERS

function BucketOf(s: Signature): Bucket;
begin
  return s % Buckets;
end;

function TagOf(s: Signature): Tag;
begin
  return s / Buckets;
end;

function PortBit(p: PortId): Mask;
begin
  return (p = 0) ? 1 : 2;
end;

function Seen(mask: Mask; p: PortId): boolean;
begin
  return (p = 0) ? (mask % 2 = 1) : (mask >= 2);
end;

function WithPort(mask: Mask; p: PortId): Mask;
begin
  return Seen(mask, p) ? mask : mask + PortBit(p);
end;

-- Packet time less first-seen time as a signed field
function SignedAge(packet: Time; first: Time): Age;
var difference: 0..TimeRange-1;
begin
  difference := (packet + TimeRange - first) % TimeRange;
  if difference >= TimeRange / 2 then
    return difference - TimeRange;
  else
    return difference;
  end;
end;

function Young(age: Age): boolean;
begin
  return (age < 0) ? (Window != 0) : (age < Window);
end;

function Effective(age: Age): Age;
begin
  return (age < 0) ? 0 : age;
end;

-- DECISION RULE
-- Shared by the pipeline and the reference, which differ only in how the
-- ages are found.
procedure Decide(occupied: array [Way] of boolean; hit: array [Way] of boolean;
                 seen: array [Way] of boolean; age: array [Way] of Age;
                 var drop: boolean; var target: Way; var any_hit: boolean);
var found: boolean;
begin
  any_hit := false;
  target := 0;
  for w: Way do
    if hit[w] & !any_hit then
      any_hit := true;
      target := w;
    end;
  end;

  if any_hit then
    drop := Young(age[target]) & !seen[target];
  else
    drop := false;
    found := false;
    for w: Way do
      if !occupied[w] & !found then
        found := true;
        target := w;
      end;
    end;
    if !found then
      target := 0;
      for w: Way do
        if Effective(age[w]) > Effective(age[target]) then
          target := w;
        end;
      end;
    end;
  end;
end;

procedure ReferenceLookup(s: Signature; p: PortId; late: boolean; var drop: boolean);
var occupied: array [Way] of boolean;
    hit: array [Way] of boolean;
    seen: array [Way] of boolean;
    age: array [Way] of Age;
    target: Way;
    any_hit: boolean;
begin
  alias row: reference[BucketOf(s)] do
    for w: Way do
      occupied[w] := row[w].mask != 0;
      if occupied[w] then
        hit[w] := row[w].tag = TagOf(s);
        seen[w] := Seen(row[w].mask, p);
        age[w] := row[w].age - (late ? 1 : 0);
      else
        hit[w] := false;
        seen[w] := false;
        age[w] := 0;
      end;
    end;

    Decide(occupied, hit, seen, age, drop, target, any_hit);

    if drop then
      row[target].mask := WithPort(row[target].mask, p);
    else
      row[target].mask := PortBit(p);
      row[target].tag := TagOf(s);
      row[target].age := late ? 1 : 0;
    end;
  end;
end;

procedure Back(var time: Time);
begin
  time := (time + TimeRange - 1) % TimeRange;
end;

function NowStep(): boolean;
begin
  return forall b: Bucket do swept[b] end;
end;

-- START AFTER CORE RESET

startstate
begin
  table_ready := false;
  undefine table;
  undefine stage;
  undefine update;
  for s: Stage do
    stage[s].valid := false;
  end;
  for u: 5..7 do
    update[u].valid := false;
  end;

  pointer := 0;
  undefine visit;
  for v: 2..5 do
    visit[v].valid := false;
  end;
  undefine ager_write;
  ager_write.valid := false;
  wait_count := 0;
  hold := false;
  hold_prev := false;

  undefine reference;
  for b: Bucket do
    for w: Way do
      reference[b][w].mask := 0;
    end;
    swept[b] := false;
  end;
  lookups_left := LookupBudget;
  held_cycles := 0;
end;

-- TABLE CLEAR
-- One row per bank, so the clear takes one cycle.

rule "table clear"
  !table_ready
==>
begin
  for b: Bucket do
    for w: Way do
      undefine table[b][w];
      table[b][w].mask := 0;
    end;
  end;
  table_ready := true;
end;

-- ONE CORE CYCLE
-- issue: 0 none, else signature + 1. step: now moves one unit at the edge.

ruleset issue: 0..Signatures; port: PortId; late: boolean; step: boolean do
rule "cycle"
  table_ready
  & (issue = 0 | (!hold_prev & lookups_left > 0))
  & !(issue = 0 & (port != 0 | late))
  & (!step | NowStep())
==>
var
  bank_busy: boolean;
  early_match: boolean;
  late_match: boolean;
  cancel: boolean;
  read_request: boolean;
  write_request: boolean;
  visit_done: boolean;
  hold_release: boolean;
  next_stage: array [Stage] of Lookup;
  next_update: array [5..7] of Update;
  next_visit: array [2..5] of Visit;
  next_write: AgerWrite;
  occupied: array [Way] of boolean;
  hit: array [Way] of boolean;
  seen: array [Way] of boolean;
  age: array [Way] of Age;
  merged: array [Way] of Entry;
  drop: boolean;
  target: Way;
  any_hit: boolean;
  expected: boolean;
  packet_time: Time;
begin
  -- AGER CONTROL
  bank_busy := stage[1].valid & BucketOf(stage[1].signature) = pointer;
  early_match := false;
  for s: 2..5 do
    if stage[s].valid & BucketOf(stage[s].signature) = pointer then
      early_match := true;
    end;
  end;
  late_match := false;
  if visit[5].valid then
    for s: 1..4 do
      if stage[s].valid & BucketOf(stage[s].signature) = visit[5].index then
        late_match := true;
      end;
    end;
  end;
  cancel := visit[5].valid & (visit[5].early | late_match);
  read_request := !bank_busy & !cancel;
  write_request := false;
  if visit[5].valid & !cancel then
    for w: Way do
      if visit[5].stale[w] then
        write_request := true;
      end;
    end;
  end;
  visit_done := visit[5].valid & !cancel;
  hold_release := visit[4].valid & visit[4].held & !visit[4].early & !cancel;

  -- AGER WRITE REQUEST
  -- The reference drops the same ways here, ahead of this cycle's issue.
  undefine next_write;
  next_write.valid := write_request;
  if write_request then
    if update[5].valid & update[5].bucket = visit[5].index then
      error "lookup update and ager write meet on one bank";
    end;
    next_write.index := visit[5].index;
    for w: Way do
      next_write.ways[w] := visit[5].stale[w];
      if visit[5].stale[w] then
        alias r: reference[visit[5].index][w] do
          if r.mask != 0 & r.age < Window + Lag then
            error "ager cleared an entry that a late lookup still sees inside the window";
          end;
          undefine r;
          r.mask := 0;
        end;
      end;
    end;
  end;
  if visit_done & visit[5].index < Buckets then
    for w: Way do
      if visit[5].read[w].unknown then
        error "ager used a row read at the edge of a write";
      end;
    end;
    if visit[5].fresh then
      swept[visit[5].index] := true;
    end;
  end;

  -- L4 FORWARDING AND DECISION
  -- Newest first: the update in L5, then those found in L3.
  undefine next_update;
  next_update[5].valid := false;
  if stage[4].valid then
    alias l: stage[4] do
      for w: Way do
        if update[5].valid & update[5].way = w & update[5].bucket = BucketOf(l.signature) then
          merged[w] := update[5].entry;
        elsif l.overlay_valid[w] then
          merged[w] := l.overlay[w];
        else
          if l.read[w].unknown then
            error "decision used a row read at the edge of a write";
          end;
          merged[w] := l.read[w].entry;
        end;
        occupied[w] := merged[w].mask != 0;
        if occupied[w] then
          hit[w] := merged[w].tag = TagOf(l.signature);
          seen[w] := Seen(merged[w].mask, l.port);
          age[w] := SignedAge(l.time, merged[w].time);
        else
          hit[w] := false;
          seen[w] := false;
          age[w] := 0;
        end;
      end;

      Decide(occupied, hit, seen, age, drop, target, any_hit);
      if drop != l.expected_drop then
        error "decision differs from the reference table";
      end;

      next_update[5].valid := true;
      next_update[5].bucket := BucketOf(l.signature);
      next_update[5].way := target;
      next_update[5].entry.tag := TagOf(l.signature);
      if drop then
        next_update[5].entry.mask := WithPort(merged[target].mask, l.port);
        next_update[5].entry.time := merged[target].time;
      else
        next_update[5].entry.mask := PortBit(l.port);
        next_update[5].entry.time := l.time;
      end;
    end;
  end;
  next_update[6] := update[5];
  next_update[7] := update[6];
  if !next_update[6].valid then undefine next_update[6]; next_update[6].valid := false; end;
  if !next_update[7].valid then undefine next_update[7]; next_update[7].valid := false; end;

  -- STAGE SHIFT
  undefine next_stage;
  for s: Stage do
    next_stage[s].valid := false;
  end;

  -- L3 OVERLAY
  -- Updates in L5, L6 and the one written at the edge of the read.
  if stage[3].valid then
    next_stage[4] := stage[3];
    undefine next_stage[4].overlay;
    for w: Way do
      next_stage[4].overlay_valid[w] := false;
      for u: 5..7 do
        if !next_stage[4].overlay_valid[w] & update[u].valid & update[u].way = w
           & update[u].bucket = BucketOf(stage[3].signature)
           & !(Fault = 1 & u = 7) then
          next_stage[4].overlay_valid[w] := true;
          next_stage[4].overlay[w] := update[u].entry;
        end;
      end;
    end;
  end;

  -- L2 READ, AT THE EDGE THAT WRITES THE UPDATE IN L6
  if stage[2].valid then
    next_stage[3] := stage[2];
    for w: Way do
      next_stage[3].read[w].entry := table[BucketOf(stage[2].signature)][w];
      next_stage[3].read[w].unknown :=
        (update[6].valid & update[6].bucket = BucketOf(stage[2].signature) & update[6].way = w)
        | (ager_write.valid & ager_write.index = BucketOf(stage[2].signature) & ager_write.ways[w]);
    end;
  end;

  if stage[1].valid then
    next_stage[2] := stage[1];
  end;
  -- Only the bucket is kept past L4, for the ager's checks.
  next_stage[6].valid := stage[5].valid;
  if stage[4].valid then
    next_stage[5].valid := true;
    next_stage[5].signature := stage[4].signature;
  end;

  -- ISSUE AND REFERENCE
  if issue != 0 then
    lookups_left := lookups_left - 1;
    packet_time := late ? TimeRange - 1 : 0;
    ReferenceLookup(issue - 1, port, late, expected);
    next_stage[1].valid := true;
    next_stage[1].signature := issue - 1;
    next_stage[1].port := port;
    next_stage[1].time := packet_time;
    next_stage[1].expected_drop := expected;
  end;

  -- AGER VISITS
  undefine next_visit;
  for v: 2..5 do
    next_visit[v].valid := false;
  end;
  if !cancel then
    for v: 3..5 do
      if visit[v-1].valid then
        next_visit[v] := visit[v-1];
      end;
    end;
    if visit[2].valid & visit[2].index < Buckets then
      for w: Way do
        next_visit[3].read[w].entry := table[visit[2].index][w];
        next_visit[3].read[w].unknown :=
          (update[6].valid & update[6].bucket = visit[2].index & update[6].way = w)
          | (ager_write.valid & ager_write.index = visit[2].index & ager_write.ways[w]);
      end;
    end;
    if visit[4].valid then
      for w: Way do
        next_visit[5].stale[w] := false;
        if visit[4].index >= Buckets then
          -- an empty bucket
        elsif visit[4].read[w].entry.mask != 0 then
          next_visit[5].stale[w] := (TimeRange - visit[4].read[w].entry.time) % TimeRange >= TimeRange / 2
                                    | (TimeRange - visit[4].read[w].entry.time) % TimeRange >= Window + Lag;
        end;
      end;
    end;
    if read_request then
      next_visit[2].valid := true;
      next_visit[2].index := pointer;
      next_visit[2].early := early_match;
      next_visit[2].held := hold & hold_prev;
      next_visit[2].fresh := true;
      undefine next_visit[2].read;
      undefine next_visit[2].stale;
      pointer := (pointer + 1) % SweepLength;
    end;
  else
    pointer := visit[5].index;
  end;

  -- STARVATION GUARD
  hold_prev := hold;
  if visit_done then
    wait_count := 0;
  elsif wait_count < HoldThreshold then
    wait_count := wait_count + 1;
  end;
  if hold_release then
    hold := false;
  elsif wait_count = HoldThreshold & !visit_done then
    hold := true;
  end;
  if !hold then
    held_cycles := 0;
  elsif held_cycles = HeldLimit then
    error "issue side held for too long";
  else
    held_cycles := held_cycles + 1;
  end;

  -- TABLE WRITES AT THE EDGE
  if update[6].valid then
    table[update[6].bucket][update[6].way] := update[6].entry;
  end;
  if ager_write.valid then
    for w: Way do
      if ager_write.ways[w] then
        undefine table[ager_write.index][w];
        table[ager_write.index][w].mask := 0;
      end;
    end;
  end;

  -- REGISTERS
  stage := next_stage;
  update := next_update;
  visit := next_visit;
  ager_write := next_write;

  -- NOW
  if step then
    for b: Bucket do
      swept[b] := false;
      for w: Way do
        if table[b][w].mask != 0 then
          Back(table[b][w].time);
        end;
        if reference[b][w].mask != 0 & reference[b][w].age < 4 then
          reference[b][w].age := reference[b][w].age + 1;
        end;
      end;
    end;
    for v: 2..5 do
      if visit[v].valid then
        visit[v].fresh := false;
        if v >= 3 & visit[v].index < Buckets then
          for w: Way do
            if visit[v].read[w].entry.mask != 0 then
              Back(visit[v].read[w].entry.time);
            end;
          end;
        end;
      end;
    end;
    for s: Stage do
      if stage[s].valid & s <= 4 then
        Back(stage[s].time);
        for w: Way do
          if s >= 3 then
            if stage[s].read[w].entry.mask != 0 then
              Back(stage[s].read[w].entry.time);
            end;
          end;
          if s = 4 then
            if stage[s].overlay_valid[w] then
              Back(stage[s].overlay[w].time);
            end;
          end;
        end;
      end;
    end;
    for u: 5..7 do
      if update[u].valid then
        Back(update[u].entry.time);
      end;
    end;
  end;
end;
end;

-- CHECKS

liveness "the issue side is never held for good"
  !hold;
