const
  Ports: 2;
  FullPorts: 1;                -- ports modelled with their partition
  Slots: 2;                    -- descriptor queue per partition
  PointerRange: 4;             -- 2 * Slots
  Credits: 2;                  -- merge queue entries per port
  StageDepth: 2;               -- words held in the forward stages
  LastTime: 1;                 -- last SOP time a packet may take
  Beyond: 2;                   -- port time after the last packet
  HandleRange: 2;
  KeyRange: 6;                 -- (Beyond + 1) * Ports
  PacketBudget: 2;             -- packets per port in one run

  -- 1 one port reset, 2 one PORT_ENABLE change, 3 one watchdog expiry
  Scenario: 1;

  -- 1 drops the queue and the credits of a port on any absence
  Fault: 0;

type
  PortId: 0..Ports-1;
  Time: 0..Beyond;
  Pointer: 0..PointerRange-1;
  SlotId: 0..Slots-1;
  Handle: 0..HandleRange-1;
  Key: 0..KeyRange;            -- 0 means none, else key + 1

  Descriptor: record
    time: Time;
    handle: Handle;
  end;

  EventKind: enum { DescEvent, WmarkEvent, PresentEvent };

  Event: record
    kind: EventKind;
    time: Time;                -- descriptor or watermark time
    handle: Handle;
    level: boolean;            -- port_present
    valid: boolean;            -- wmark_valid sent with a present event
  end;

  Phase: enum { Running, ReadyLow, PortInReset, BothInReset, CoreReleased };

  Partition: record
    phase: Phase;
    packets_left: 0..PacketBudget;

    -- port side
    port_time: Time;
    pipe_valid: boolean;       -- one packet between SOP and queue write
    pipe_time: Time;
    write_pointer: Pointer;
    known_read_pointer: Pointer;
    next_handle: Handle;
    slot: array [SlotId] of Descriptor;
    slot_full: array [SlotId] of boolean;

    -- handshake messages
    request_in_flight: boolean;
    request_pointer: Pointer;
    request_time: Time;
    acknowledge_in_flight: boolean;
    acknowledge_pointer: Pointer;

    -- core side
    known_write_pointer: Pointer;
    handshake_time: Time;
    handshake_valid: boolean;
    read_pointer: Pointer;
    credits: 0..Credits;
    out_wmark_valid: boolean;
    out_wmark: Time;
    present: boolean;

    -- forward stages and credit return
    stage: array [0..StageDepth-1] of Event;
    stage_count: 0..StageDepth;
    credits_returning: 0..Credits;
  end;

  TopPort: record
    seen_present: boolean;
    wmark_valid: boolean;
    wmark: Time;
    queue: array [0..Credits-1] of Descriptor;
    queue_count: 0..Credits;
    enabled: boolean;
    expired: boolean;

    -- checker state
    expected_handle: Handle;
    absent_release_key: Key;   -- newest key released while this port was absent
  end;

var
  part: array [PortId] of Partition;
  top: array [PortId] of TopPort;
  last_key: Key;
  events_left: 0..1;

-- HELPERS

function Used(write: Pointer; read: Pointer): 0..PointerRange-1;
begin
  return (write + PointerRange - read) % PointerRange;
end;

function KeyOf(time: Time; port: PortId): Key;
begin
  return time * Ports + port + 1;
end;

function PortWatermark(p: PortId): Time;
begin
  if part[p].pipe_valid then
    return part[p].pipe_time;
  else
    return part[p].port_time;
  end;
end;

function WatermarkKnown(p: PortId): boolean;
begin
  return part[p].read_pointer != part[p].known_write_pointer | part[p].handshake_valid;
end;

-- the next descriptor to send, else the handshake watermark
function WatermarkTarget(p: PortId): Time;
begin
  if part[p].read_pointer != part[p].known_write_pointer then
    return part[p].slot[part[p].read_pointer % Slots].time;
  else
    return part[p].handshake_time;
  end;
end;

function DescriptorsInStages(p: PortId): 0..StageDepth;
var count: 0..StageDepth;
begin
  count := 0;
  for i: 0..StageDepth-1 do
    if i < part[p].stage_count then
      if part[p].stage[i].kind = DescEvent then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function PresentPending(p: PortId): boolean;
begin
  for i: 0..StageDepth-1 do
    if i < part[p].stage_count then
      if part[p].stage[i].kind = PresentEvent then
        return true;
      end;
    end;
  end;
  return false;
end;

function CoreSideRunning(p: PortId): boolean;
begin
  return part[p].phase != BothInReset;
end;

function PortSideRunning(p: PortId): boolean;
begin
  return part[p].phase = Running | part[p].phase = ReadyLow | part[p].phase = CoreReleased;
end;

function Absent(p: PortId): boolean;
begin
  return !top[p].seen_present | !top[p].enabled | top[p].expired;
end;

function NothingToSend(p: PortId): boolean;
begin
  return top[p].queue_count = 0
       & part[p].stage_count = 0
       & part[p].read_pointer = part[p].known_write_pointer;
end;

function Drained(): boolean;
begin
  for p: PortId do
    if top[p].queue_count != 0 | part[p].stage_count != 0 | part[p].pipe_valid
       | part[p].read_pointer != part[p].write_pointer
       | part[p].request_in_flight | part[p].acknowledge_in_flight
       | part[p].credits_returning != 0 then
      return false;
    end;
  end;
  return true;
end;

function Older(a_time: Time; a_port: PortId; b_time: Time; b_port: PortId): boolean;
begin
  return a_time < b_time | (a_time = b_time & a_port < b_port);
end;

function Candidate(): PortId;
var best: PortId;
    found: boolean;
begin
  found := false;
  best := 0;
  for q: PortId do
    if top[q].queue_count > 0 then
      if !found | Older(top[q].queue[0].time, q, top[best].queue[0].time, best) then
        best := q;
        found := true;
      end;
    end;
  end;
  return best;
end;

function MayRelease(p: PortId): boolean;
var time: Time;
begin
  time := top[p].queue[0].time;
  for q: PortId do
    if q != p & !Absent(q) & top[q].queue_count = 0 then
      if !top[q].wmark_valid then
        return false;
      end;
      if !(top[q].wmark > time | (top[q].wmark = time & q > p)) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure Emit(p: PortId; kind: EventKind; time: Time; handle: Handle; level: boolean; valid: boolean);
begin
  assert part[p].stage_count < StageDepth "forward stage overflow";
  alias e: part[p].stage[part[p].stage_count] do
    e.kind := kind;
    undefine e.time;
    undefine e.handle;
    undefine e.level;
    undefine e.valid;
    switch kind
    case DescEvent:
      e.time := time;
      e.handle := handle;
    case WmarkEvent:
      e.time := time;
    case PresentEvent:
      e.level := level;
      e.valid := valid;
      if valid then
        e.time := time;
      end;
    end;
  end;
  part[p].stage_count := part[p].stage_count + 1;
end;

procedure FlushQueue(p: PortId);
begin
  top[p].queue_count := 0;
  for i: 0..Credits-1 do
    undefine top[p].queue[i];
  end;
end;

procedure PopStage(p: PortId);
begin
  for i: 0..StageDepth-1 do
    if i + 1 < part[p].stage_count then
      part[p].stage[i] := part[p].stage[i+1];
    else
      undefine part[p].stage[i];
    end;
  end;
  part[p].stage_count := part[p].stage_count - 1;
end;

procedure ClearPortSide(p: PortId);
begin
  alias s: part[p] do
    s.pipe_valid := false;
    undefine s.pipe_time;
    s.write_pointer := 0;
    s.known_read_pointer := 0;
    s.next_handle := 0;
  end;
end;

-- The port side is already in reset here, so the messages in flight are
-- dropped with both ends.
procedure ClearCoreSide(p: PortId);
begin
  alias s: part[p] do
    s.known_write_pointer := 0;
    s.handshake_valid := false;
    undefine s.handshake_time;
    s.read_pointer := 0;
    s.credits := Credits;
    s.out_wmark_valid := false;
    undefine s.out_wmark;
    s.request_in_flight := false;
    undefine s.request_pointer;
    undefine s.request_time;
    s.acknowledge_in_flight := false;
    undefine s.acknowledge_pointer;

    for i: SlotId do
      s.slot_full[i] := false;
      undefine s.slot[i];
    end;
  end;
end;

procedure MarkAbsentReleases(key: Key);
begin
  for q: PortId do
    if Absent(q) & key > top[q].absent_release_key then
      top[q].absent_release_key := key;
    end;
  end;
end;

-- START AFTER CORE RESET, PORTS PRESENT

startstate
begin
  last_key := 0;
  events_left := 1;
  for p: PortId do
    undefine part[p];
    part[p].phase := Running;
    part[p].packets_left := PacketBudget;
    part[p].port_time := 0;
    ClearPortSide(p);
    ClearCoreSide(p);
    part[p].present := true;
    part[p].stage_count := 0;
    part[p].credits_returning := 0;

    undefine top[p];
    top[p].seen_present := true;
    top[p].wmark_valid := p >= FullPorts;
    if p >= FullPorts then
      top[p].wmark := 0;
    end;
    top[p].queue_count := 0;
    top[p].enabled := true;
    top[p].expired := false;
    top[p].expected_handle := 0;
    top[p].absent_release_key := 0;
  end;
end;

ruleset p: PortId do

  -- PORT SIDE

  rule "port time advances"
    part[p].port_time < Beyond
  ==>
  begin
    part[p].port_time := part[p].port_time + 1;
    if p >= FullPorts then
      top[p].wmark := part[p].port_time;
      top[p].expired := false;
    end;
  end;

  rule "packet starts"
    p < FullPorts
    & (part[p].phase = Running | part[p].phase = CoreReleased)
    & part[p].port_time <= LastTime & part[p].packets_left > 0
    & !part[p].pipe_valid
    & Used(part[p].write_pointer, part[p].known_read_pointer) < Slots
  ==>
  begin
    part[p].packets_left := part[p].packets_left - 1;
    part[p].pipe_valid := true;
    part[p].pipe_time := part[p].port_time;
  end;

  rule "descriptor written"
    p < FullPorts & PortSideRunning(p) & part[p].pipe_valid
  ==>
  var index: SlotId;
  begin
    alias s: part[p] do
      index := s.write_pointer % Slots;
      if s.slot_full[index] then
        error "queue slot overwritten before it was read";
      end;
      s.slot[index].time := s.pipe_time;
      s.slot[index].handle := s.next_handle;
      s.slot_full[index] := true;
      s.write_pointer := (s.write_pointer + 1) % PointerRange;
      s.next_handle := (s.next_handle + 1) % HandleRange;
      s.pipe_valid := false;
      undefine s.pipe_time;
    end;
  end;

  -- The handshake runs without pause in the design. Here a request only
  -- starts when it carries news to either side, to keep the state space small.
  rule "handshake request"
    p < FullPorts & PortSideRunning(p) & !part[p].request_in_flight & !part[p].acknowledge_in_flight
    & (!part[p].handshake_valid
       | part[p].known_write_pointer != part[p].write_pointer
       | part[p].handshake_time != PortWatermark(p)
       | (part[p].known_read_pointer != part[p].read_pointer
          & Used(part[p].write_pointer, part[p].known_read_pointer) = Slots))
  ==>
  begin
    alias s: part[p] do
      s.request_in_flight := true;
      s.request_pointer := s.write_pointer;
      s.request_time := PortWatermark(p);
    end;
  end;

  rule "acknowledge arrives"
    p < FullPorts & part[p].acknowledge_in_flight
  ==>
  begin
    alias s: part[p] do
      if PortSideRunning(p) then
        s.known_read_pointer := s.acknowledge_pointer;
      end;
      s.acknowledge_in_flight := false;
      undefine s.acknowledge_pointer;
    end;
  end;

  -- CORE SIDE

  rule "handshake word taken"
    p < FullPorts & CoreSideRunning(p) & part[p].request_in_flight
  ==>
  begin
    alias s: part[p] do
      if s.handshake_valid & Used(s.request_pointer, s.read_pointer) < Used(s.known_write_pointer, s.read_pointer) then
        error "write pointer moved back";
      end;
      s.known_write_pointer := s.request_pointer;
      s.handshake_time := s.request_time;
      s.handshake_valid := true;
      s.request_in_flight := false;
      undefine s.request_pointer;
      undefine s.request_time;
      s.acknowledge_in_flight := true;
      s.acknowledge_pointer := s.read_pointer;
    end;
  end;

  -- The prefetch is folded into the send, and the watermark may then take
  -- the next descriptor's time as soon as the handshake has reported it.
  rule "descriptor sent"
    p < FullPorts & CoreSideRunning(p) & part[p].present & part[p].credits > 0
    & part[p].read_pointer != part[p].known_write_pointer
    & part[p].stage_count < StageDepth
  ==>
  var index: SlotId;
  begin
    alias s: part[p] do
      index := s.read_pointer % Slots;
      if !s.slot_full[index] then
        error "queue slot read before it was written";
      end;
      Emit(p, DescEvent, s.slot[index].time, s.slot[index].handle, false, false);
      s.credits := s.credits - 1;
      s.slot_full[index] := false;
      undefine s.slot[index];
      s.read_pointer := (s.read_pointer + 1) % PointerRange;
    end;
  end;

  rule "watermark output moves"
    p < FullPorts & CoreSideRunning(p) & part[p].present & part[p].stage_count < StageDepth
    & WatermarkKnown(p)
    & (!part[p].out_wmark_valid | part[p].out_wmark != WatermarkTarget(p))
  ==>
  begin
    part[p].out_wmark_valid := true;
    part[p].out_wmark := WatermarkTarget(p);
    Emit(p, WmarkEvent, part[p].out_wmark, 0, false, false);
  end;

  rule "credit arrives"
    part[p].credits_returning > 0
  ==>
  begin
    alias s: part[p] do
      s.credits_returning := s.credits_returning - 1;
      if CoreSideRunning(p) then
        if s.credits = Credits then
          error "credit returned beyond the counter's reset value";
        end;
        s.credits := s.credits + 1;
      end;
    end;
  end;

  -- OTHER PORTS
  -- They stand for a partition that keeps its promises (descriptors in
  -- order, no watermark ahead of a descriptor still to come) and reach the
  -- top without stages.

  rule "abstract descriptor sent"
    p >= FullPorts & part[p].packets_left > 0 & part[p].port_time <= LastTime
    & part[p].credits > 0
  ==>
  begin
    alias s: part[p] do
      s.credits := s.credits - 1;
      if Fault = 1 & Absent(p) then
        -- dropped with the flushed stages
      else
        top[p].queue[top[p].queue_count].time := s.port_time;
        top[p].queue[top[p].queue_count].handle := s.next_handle;
        top[p].queue_count := top[p].queue_count + 1;
      end;
      s.next_handle := (s.next_handle + 1) % HandleRange;
      s.packets_left := s.packets_left - 1;
    end;
  end;

  -- RESET SEQUENCE

  rule "port reset asserted"
    p < FullPorts & Scenario = 1 & (part[p].phase = Running | part[p].phase = CoreReleased) & events_left > 0
  ==>
  begin
    events_left := 0;
    part[p].phase := ReadyLow;
  end;

  rule "port side enters reset"
    part[p].phase = ReadyLow
  ==>
  begin
    ClearPortSide(p);
    part[p].phase := PortInReset;
  end;

  rule "core side enters reset"
    part[p].phase = PortInReset & (!part[p].present | part[p].stage_count < StageDepth)
  ==>
  begin
    ClearCoreSide(p);
    if part[p].present then
      part[p].present := false;
      Emit(p, PresentEvent, 0, 0, false, false);
    end;
    part[p].phase := BothInReset;
  end;

  -- The reset length and the port_present delay both cover the credit round
  -- trip, so no credit of the old run is still returning here.
  rule "core side leaves reset"
    part[p].phase = BothInReset & part[p].credits_returning = 0 & !top[p].seen_present
    & !PresentPending(p)
  ==>
  begin
    part[p].phase := CoreReleased;
  end;

  rule "port present rises"
    part[p].phase = CoreReleased & part[p].credits_returning = 0 & !top[p].seen_present
    & !PresentPending(p)
    & part[p].stage_count < StageDepth
  ==>
  begin
    part[p].present := true;
    Emit(p, PresentEvent, part[p].out_wmark, 0, true, part[p].out_wmark_valid);
    part[p].phase := Running;
  end;

  -- TOP INPUT STAGES

  rule "top takes a stage word"
    part[p].stage_count > 0
  ==>
  begin
    alias e: part[p].stage[0] do
      switch e.kind
      case DescEvent:
        if !top[p].seen_present then
          error "descriptor from a port whose port_present is low";
        end;
        if Fault = 1 & Absent(p) then
          -- dropped with the flushed stages
        else
          if top[p].wmark_valid & e.time < top[p].wmark then
            error "descriptor older than its port's watermark";
          end;
          if top[p].queue_count = Credits then
            error "merge queue overflow";
          end;
          top[p].queue[top[p].queue_count].time := e.time;
          top[p].queue[top[p].queue_count].handle := e.handle;
          top[p].queue_count := top[p].queue_count + 1;
        end;

      case WmarkEvent:
        if top[p].seen_present then
          if top[p].wmark_valid & e.time < top[p].wmark then
            error "watermark moved back";
          end;
          if !top[p].wmark_valid | e.time != top[p].wmark then
            top[p].expired := false;
          end;
          top[p].wmark_valid := true;
          top[p].wmark := e.time;
        end;

      case PresentEvent:
        if e.level = top[p].seen_present then
          error "port_present change that the top already holds";
        end;
        top[p].seen_present := e.level;
        top[p].expired := false;
        if e.level then
          top[p].wmark_valid := e.valid;
          if e.valid then
            top[p].wmark := e.time;
          else
            undefine top[p].wmark;
          end;
        else
          FlushQueue(p);
          top[p].wmark_valid := false;
          undefine top[p].wmark;
          part[p].credits_returning := 0;
          top[p].expected_handle := 0;
        end;
      end;
    end;
    PopStage(p);
  end;

  -- ABSENCE

  rule "ring disables the port"
    Scenario = 2 & top[p].enabled & events_left > 0
  ==>
  begin
    events_left := 0;
    top[p].enabled := false;
    if Fault = 1 & !top[p].enabled then
      FlushQueue(p);
      part[p].credits_returning := 0;
    end;
  end;

  rule "ring enables the port again"
    Scenario = 2 & !top[p].enabled
  ==>
  begin
    top[p].enabled := true;
  end;

  -- The limit exceeds the credit loop, so only a port with nothing left to
  -- send can expire.
  rule "watchdog expires"
    Scenario = 3 & top[p].seen_present & !top[p].expired & events_left > 0
    & NothingToSend(p)
  ==>
  begin
    events_left := 0;
    top[p].expired := true;
    if Fault = 1 then
      FlushQueue(p);
      part[p].credits_returning := 0;
    end;
  end;

end;

-- MERGE

rule "merge releases"
  exists q: PortId do top[q].queue_count > 0 end
  & MayRelease(Candidate())
==>
var p: PortId;
    key: Key;
begin
  p := Candidate();
  key := KeyOf(top[p].queue[0].time, p);

  if last_key != 0 & key < last_key & !(key < top[p].absent_release_key) then
    error "merge released out of timestamp order";
  end;
  if top[p].queue[0].handle != top[p].expected_handle then
    error "descriptor lost or repeated";
  end;

  top[p].expected_handle := (top[p].expected_handle + 1) % HandleRange;
  if key > last_key then
    last_key := key;
  end;
  MarkAbsentReleases(key);

  for i: 0..Credits-1 do
    if i + 1 < top[p].queue_count then
      top[p].queue[i] := top[p].queue[i+1];
    else
      undefine top[p].queue[i];
    end;
  end;
  top[p].queue_count := top[p].queue_count - 1;

  if Fault = 1 & Absent(p) then
    -- credits of an absent port are dropped
  else
    if part[p].credits_returning = Credits then
      error "more credits in flight than descriptors";
    end;
    part[p].credits_returning := part[p].credits_returning + 1;
  end;
end;

-- End of a run. It keeps a drained system from counting as a deadlock.
rule "all packets delivered"
  Drained()
==>
begin
end;

-- CHECKS

invariant "credits are conserved around the loop"
  forall p: PortId do
    !(part[p].present & top[p].seen_present)
    | part[p].credits + part[p].credits_returning + top[p].queue_count
      + DescriptorsInStages(p) = Credits
  end;

liveness "every descriptor reaches the decision stream"
  Drained();
