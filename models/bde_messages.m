-- Ratline-BDE messages between host, transaction table and two lanes, with resets

const
  ENTRIES : 2;
  LANES : 2;
  LANE_DEPTH : 1;

  -- Fault injection for the seen-to-fail runs of make model. 0 is the design.
  -- 1 releases a read ahead of an earlier unchecked write, 2 leaves entries
  -- alone on a core reset, 3 keeps lane responses across a divided reset,
  -- 4 keeps crossbar responses across a core reset,
  -- 5 lets a core reset end before the divided domain has seen it.
  FAULT : 0;

type
  Tag : 0..ENTRIES-1;
  Count : 0..ENTRIES;
  Lane : 0..LANES-1;
  LaneCount : 0..LANE_DEPTH;
  Slot : 0..LANE_DEPTH-1;
  Tid : 0..1;
  Value : 0..1;
  Kind : enum { READ, WRITE };
  Status : enum { SUCCESS, GENERAL };
  Mask : array [Lane] of boolean;
  ValueSet : array [Value] of boolean;

  Entry : record
    busy : boolean;
    kind : Kind;
    tid : Tid;
    mask : Mask;
    checked : boolean;
    released : boolean;
    pending : Mask;
    data : array [Lane] of Value;
    status : Status;
  end;

  -- The tid field is kept for the checks only. The lanes carry tag and generation.
  Message : record
    valid : boolean;
    kind : Kind;
    tag : Tag;
    generation : boolean;
    value : Value;
    tid : Tid;
    respond : boolean;
  end;

var
  -- host
  host_count : Count;
  host_expect : Tid;
  next_tid : Tid;
  possible : array [Lane] of ValueSet;

  -- transaction table
  table : array [Tag] of Entry;
  generation : array [Tag] of boolean;
  head : Tag;
  count : Count;

  -- lanes and crossbar
  lane_queue : array [Lane] of array [Slot] of Message;
  lane_count : array [Lane] of LaneCount;
  response_slot : array [Lane] of Message;
  bank : array [Lane] of Value;

  -- resets
  core_reset : boolean;
  core_reset_seen : boolean;
  div_reset : boolean;
  fab_reset : boolean;
  config_pending : boolean;

  -- Once cleared, no reset is asserted again. The drain properties are only
  -- meaningful from such states, because any reset empties the table.
  resets_allowed : boolean;

-- helpers

procedure ClearMessage(var message : Message);
begin
  message.valid := false;
  undefine message.kind;
  undefine message.tag;
  undefine message.generation;
  undefine message.value;
  undefine message.tid;
  undefine message.respond;
end;

procedure FreeEntry(e : Tag);
begin
  table[e].busy := false;
  undefine table[e].kind;
  undefine table[e].tid;
  undefine table[e].mask;
  undefine table[e].checked;
  undefine table[e].released;
  undefine table[e].pending;
  undefine table[e].data;
  undefine table[e].status;
end;

function WriteValue(tid : Tid) : Value;
begin
  return tid;
end;

function Position(e : Tag) : Count;
begin
  return (e + ENTRIES - head) % ENTRIES;
end;

function OlderUnreleased(e : Tag) : boolean;
begin
  for i : Tag do
    if table[i].busy & Position(i) < Position(e) & !table[i].released then
      return true;
    end;
  end;
  return false;
end;

function AnyPending(e : Tag) : boolean;
begin
  return exists l : Lane do table[e].pending[l] end;
end;

function Complete(e : Tag) : boolean;
begin
  return table[e].busy & table[e].released & !AnyPending(e);
end;

function ResetActive() : boolean;
begin
  return core_reset | core_reset_seen | div_reset | fab_reset | config_pending;
end;

procedure PopLane(l : Lane);
begin
  for s : Slot do
    if s < LANE_DEPTH - 1 then
      lane_queue[l][s] := lane_queue[l][s + 1];
    end;
  end;
  ClearMessage(lane_queue[l][LANE_DEPTH - 1]);
  lane_count[l] := lane_count[l] - 1;
end;

-- power-on

startstate "power-on"
begin
  for e : Tag do
    FreeEntry(e);
    generation[e] := false;
  end;
  host_count := 0;
  host_expect := 0;
  next_tid := 0;
  head := 0;
  count := 0;

  for l : Lane do
    for v : Value do
      possible[l][v] := (v = 0);
    end;
    for s : Slot do
      ClearMessage(lane_queue[l][s]);
    end;
    lane_count[l] := 0;
    ClearMessage(response_slot[l]);
    bank[l] := 0;
  end;

  core_reset := false;
  core_reset_seen := false;
  div_reset := false;
  fab_reset := false;
  config_pending := false;
  resets_allowed := true;
end;

-- host sends a command

ruleset kind : Kind; lanes : 1..3 do
  rule "host sends command"
    !div_reset & !fab_reset & !config_pending & count < ENTRIES
  ==>
  var tail : Tag;
  begin
    tail := (head + count) % ENTRIES;
    table[tail].busy := true;
    table[tail].kind := kind;
    table[tail].tid := next_tid;
    for l : Lane do
      table[tail].mask[l] := ((lanes / (l + 1)) % 2 = 1);
      table[tail].pending[l] := false;
    end;
    table[tail].checked := (kind = READ);
    table[tail].released := false;
    table[tail].status := SUCCESS;
    count := count + 1;

    host_count := host_count + 1;
    next_tid := (next_tid + 1) % 2;
  end;
end;

-- write packet checked

ruleset e : Tag do
  rule "write packet checked"
    !div_reset & table[e].busy & !table[e].checked
  ==>
  begin
    table[e].checked := true;
  end;
end;

-- release to the lanes

ruleset e : Tag do
  rule "table releases entry"
    !div_reset & !core_reset & table[e].busy & table[e].checked & !table[e].released
    & (!OlderUnreleased(e) | (FAULT = 1 & table[e].kind = READ))
    & forall l : Lane do !table[e].mask[l] | lane_count[l] < LANE_DEPTH end
  ==>
  begin
    for l : Lane do
      if table[e].mask[l] then
        alias word : lane_queue[l][lane_count[l]] do
          word.valid := true;
          word.kind := table[e].kind;
          word.tag := e;
          word.generation := generation[e];
          if table[e].kind = WRITE then
            word.value := WriteValue(table[e].tid);
          end;
          word.tid := table[e].tid;
          word.respond := true;
        end;
        lane_count[l] := lane_count[l] + 1;
        table[e].pending[l] := true;
      end;
    end;
    table[e].released := true;
  end;
end;

-- lane executes its oldest word

ruleset l : Lane do
  rule "lane executes word"
    !core_reset & lane_count[l] > 0
    & (!lane_queue[l][0].respond | !response_slot[l].valid)
  ==>
  var word : Message;
  begin
    word := lane_queue[l][0];
    if word.kind = WRITE then
      bank[l] := word.value;
    else
      word.value := bank[l];
    end;
    if word.respond then
      response_slot[l] := word;
      undefine response_slot[l].respond;
    end;
    PopLane(l);
  end;
end;

-- responses back to the table

ruleset l : Lane do
  rule "table takes response"
    !div_reset & response_slot[l].valid
  ==>
  var response : Message;
  begin
    response := response_slot[l];
    ClearMessage(response_slot[l]);

    -- a late response of an entry ended by a core reset is dropped
    if response.generation = generation[response.tag] then
      alias entry : table[response.tag] do
        assert entry.busy "response for a free entry";
        assert entry.released & entry.pending[l] "response the entry does not expect";
        assert entry.kind = response.kind "response of the wrong kind";
        assert entry.tid = response.tid "response credited to another transaction";
        entry.pending[l] := false;
        if response.kind = READ then
          entry.data[l] := response.value;
        end;
      end;
    end;
  end;
end;

-- in-order replies

rule "reply to host"
  !div_reset & count > 0 & Complete(head)
==>
begin
  alias entry : table[head] do
    assert host_count > 0 "reply with no command outstanding";
    assert host_expect = entry.tid "reply out of arrival order";

    for l : Lane do
      if entry.mask[l] then
        if entry.status = SUCCESS & entry.kind = WRITE then
          for v : Value do
            possible[l][v] := (v = WriteValue(entry.tid));
          end;
        elsif entry.status = SUCCESS & entry.kind = READ then
          assert possible[l][entry.data[l]] "read returned data of no preceding write";
          for v : Value do
            possible[l][v] := (v = entry.data[l]);
          end;
        elsif entry.kind = WRITE then
          possible[l][WriteValue(entry.tid)] := true;
        end;
      end;
    end;
  end;

  host_count := host_count - 1;
  host_expect := (host_expect + 1) % 2;
  FreeEntry(head);
  head := (head + 1) % ENTRIES;
  count := count - 1;
end;

-- core reset

rule "core reset asserted"
  resets_allowed & !ResetActive()
==>
begin
  core_reset := true;
  for l : Lane do
    for s : Slot do
      ClearMessage(lane_queue[l][s]);
    end;
    lane_count[l] := 0;
  end;
end;

rule "table sees core reset"
  core_reset & !core_reset_seen
==>
begin
  core_reset_seen := true;
  if FAULT != 2 then
    for e : Tag do
      if table[e].busy & table[e].released & AnyPending(e) then
        for l : Lane do
          table[e].pending[l] := false;
        end;
        table[e].status := GENERAL;
        generation[e] := !generation[e];
      end;
    end;
  end;
  if FAULT != 4 then
    for l : Lane do
      ClearMessage(response_slot[l]);
    end;
  end;
end;

rule "core reset released"
  core_reset & (core_reset_seen | FAULT = 5)
==>
begin
  core_reset := false;
end;

rule "table sees core release"
  !core_reset & core_reset_seen
==>
begin
  core_reset_seen := false;
end;

-- divided reset

rule "divided reset asserted"
  resets_allowed & !ResetActive()
==>
begin
  div_reset := true;

  -- The host drops its outstanding commands. A dropped write can still land.
  for e : Tag do
    if table[e].busy & table[e].kind = WRITE then
      for l : Lane do
        if table[e].mask[l] then
          possible[l][WriteValue(table[e].tid)] := true;
        end;
      end;
    end;
    FreeEntry(e);
    generation[e] := false;
  end;
  host_count := 0;
  host_expect := next_tid;
  head := 0;
  count := 0;

  for l : Lane do
    ClearMessage(response_slot[l]);
    if FAULT != 3 then
      for s : Slot do
        if s < lane_count[l] then
          lane_queue[l][s].respond := false;
        end;
      end;
    end;
  end;
end;

rule "divided reset released"
  div_reset
==>
begin
  div_reset := false;
  config_pending := true;
end;

-- fabric reset

rule "fabric reset asserted"
  resets_allowed & !ResetActive()
==>
begin
  fab_reset := true;
  config_pending := true;
end;

rule "fabric reset released"
  fab_reset
==>
begin
  fab_reset := false;
end;

rule "configuration sent across"
  config_pending & !fab_reset & !div_reset
==>
begin
  config_pending := false;
end;

-- no further resets

rule "resets stop"
  resets_allowed & !ResetActive()
==>
begin
  resets_allowed := false;
end;

-- properties

invariant "host and table agree"
  host_count = count;

liveness "table drains"
  resets_allowed | count = 0;

liveness "lanes drain"
  resets_allowed | forall l : Lane do lane_count[l] = 0 & !response_slot[l].valid end;
