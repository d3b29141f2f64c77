-- Snoop responder message model

const
  LINE_COUNT: 2;
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  SNOOP_COUNT: 2;

type
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  SnoopIndex: 0 .. SNOOP_COUNT - 1;
  SnoopCount: 0 .. SNOOP_COUNT;
  GoIndex: 0 .. ENTRY_COUNT - 1;
  GoCount: 0 .. ENTRY_COUNT;
  Chunk: 0 .. 1;
  Value: boolean;

  Opcode: enum { RdAny, RdCurr, RdOwnNoData, DirtyEvict };
  SnoopKind: enum { SnpInv, SnpCur };
  Response: enum { RspIHitI, RspIFwdM, RspVFwdV };
  GoKind: enum { Go, GoWritePull, GoWritePullDrop };
  GoState: enum { StateI, StateS, StateE };
  Owner: enum { Home, Device, Peer };
  CacheState: enum { Invalid, Exclusive, Modified };
  DataState: enum { NoData, DataInFlight, DataArrived };

  -- responder tables
  RequestEntry: record
    valid: boolean;
    line: Line;
    dirtyEvict: boolean;
    noGo: boolean;
    hasData: boolean;
    slot: Slot;
    go: boolean;
    cached: boolean;
    completion: boolean;
  end;

  WritebackSlot: record
    valid: boolean;
    matchValid: boolean;
    line: Line;
    written: array [Chunk] of boolean;
    data: array [Chunk] of Value;
    forwarded: boolean;
    pullPending: boolean;
    bogus: boolean;
    dropPending: boolean;
  end;

  Snoop: record
    line: Line;
    kind: SnoopKind;
  end;

  -- a GO on its way to the responder and to the controller
  Grant: record
    kind: GoKind;
    state: GoState;
  end;

  -- cache controller
  ControllerRequest: record
    active: boolean;
    opcode: Opcode;
    line: Line;
    slot: Slot;
    atHost: boolean;
    data: DataState;
    value: Value;
    goPending: boolean;
    goSeen: boolean;
    goOwned: boolean;
    completed: boolean;
    sent: array [Chunk] of boolean;
  end;

  CacheLine: record
    state: CacheState;
    value: Value;
  end;

  -- host
  PullExpected: record
    expected: boolean;
    line: Line;
    bogus: boolean;
  end;

var
  entry: array [Entry] of RequestEntry;
  slot: array [Slot] of WritebackSlot;
  snoopQueue: array [SnoopIndex] of Snoop;
  snoopCount: SnoopCount;

  grant: array [Entry] of Grant;
  goQueue: array [GoIndex] of Entry;
  goCount: GoCount;

  request: array [Entry] of ControllerRequest;
  cache: array [Line] of CacheLine;

  owner: array [Line] of Owner;
  memory: array [Line] of Value;
  latest: array [Line] of Value;
  pullWait: array [Line] of boolean;
  pull: array [Slot] of PullExpected;

-- queries

function EntryFree(e: Entry): boolean;
begin
  return !entry[e].valid & !request[e].active;
end;

function SlotFree(s: Slot): boolean;
begin
  return !slot[s].valid
    & forall e: Entry do
        !(request[e].active & request[e].opcode = DirtyEvict & request[e].slot = s)
      end;
end;

function FreeEntryCount(): GoCount;
var count: GoCount;
begin
  count := 0;
  for e: Entry do
    if EntryFree(e) then count := count + 1; end;
  end;
  return count;
end;

function FreeSlotCount(): 0 .. SLOT_COUNT;
var count: 0 .. SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if SlotFree(s) then count := count + 1; end;
  end;
  return count;
end;

-- A line stays busy for new requests until the controller has seen the GO of its DirtyEvict.
function LineBusy(l: Line): boolean;
begin
  return exists e: Entry do
    request[e].active & request[e].line = l
    & !(request[e].opcode = DirtyEvict & request[e].goSeen)
  end;
end;

function SnoopOutstanding(l: Line): boolean;
begin
  return exists i: SnoopIndex do i < snoopCount & snoopQueue[i].line = l end;
end;

function OlderSnoop(i: SnoopIndex): boolean;
begin
  return exists j: SnoopIndex do j < i & snoopQueue[j].line = snoopQueue[i].line end;
end;

function GoInFlight(l: Line): boolean;
begin
  return exists i: GoIndex do i < goCount & entry[goQueue[i]].line = l end;
end;

function SlotMatches(s: Slot; l: Line): boolean;
begin
  return slot[s].valid & slot[s].matchValid & slot[s].line = l;
end;

function SlotComplete(s: Slot): boolean;
begin
  return slot[s].written[0] & slot[s].written[1];
end;

function RequestHolds(l: Line): boolean;
begin
  return exists e: Entry do
    entry[e].valid & entry[e].line = l & !entry[e].dirtyEvict
    & entry[e].go & entry[e].cached & !entry[e].completion
  end;
end;

-- If a line has both a slot and a request entry, the slot decides.
function SnoopHeld(l: Line): boolean;
begin
  if exists s: Slot do SlotMatches(s, l) end then
    return exists s: Slot do SlotMatches(s, l) & !SlotComplete(s) end;
  end;
  return RequestHolds(l);
end;

function Idle(): boolean;
begin
  return snoopCount = 0 & goCount = 0
    & forall e: Entry do !entry[e].valid & !request[e].active end
    & forall s: Slot do !slot[s].valid end;
end;

-- responder

procedure ReleaseEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure ReleaseSlot(s: Slot);
begin
  undefine slot[s];
  slot[s].valid := false;
end;

procedure AllocateRequest(e: Entry; l: Line; opcode: Opcode);
begin
  assert !entry[e].valid "allocation of an occupied entry";
  entry[e].valid := true;
  entry[e].line := l;
  entry[e].dirtyEvict := false;
  entry[e].noGo := opcode = RdCurr;
  entry[e].hasData := true;
  entry[e].go := false;
  entry[e].cached := false;
  entry[e].completion := false;
end;

procedure AllocateDirtyEvict(e: Entry; l: Line; s: Slot);
begin
  assert !entry[e].valid "allocation of an occupied entry";
  assert !slot[s].valid "allocation of an occupied slot";
  entry[e].valid := true;
  entry[e].line := l;
  entry[e].dirtyEvict := true;
  entry[e].noGo := false;
  entry[e].hasData := false;
  entry[e].slot := s;
  entry[e].go := false;
  entry[e].cached := false;
  entry[e].completion := false;

  slot[s].valid := true;
  slot[s].matchValid := true;
  slot[s].line := l;
  slot[s].written[0] := false;
  slot[s].written[1] := false;
  slot[s].forwarded := false;
  slot[s].pullPending := false;
  slot[s].dropPending := false;
end;

procedure WriteChunk(s: Slot; c: Chunk; v: Value);
begin
  assert slot[s].valid "beat for a free slot";
  assert !slot[s].written[c] "chunk already written";
  slot[s].written[c] := true;
  slot[s].data[c] := v;
end;

procedure Complete(e: Entry);
begin
  assert entry[e].valid "completion for a free entry";
  assert !entry[e].dirtyEvict "completion of a DirtyEvict";
  assert !entry[e].completion "second completion";
  entry[e].completion := true;
  if entry[e].noGo | entry[e].go then
    ReleaseEntry(e);
  end;
end;

procedure AcceptGo(e: Entry; kind: GoKind; state: GoState);
var s: Slot;
begin
  assert entry[e].valid "GO for a free entry";
  assert !entry[e].noGo "GO for RdCurr";
  assert !entry[e].go "second GO";

  if kind = Go then
    assert !entry[e].dirtyEvict "plain GO for a DirtyEvict";
    entry[e].go := true;
    entry[e].cached := state != StateI;
    if !entry[e].hasData | entry[e].completion then
      ReleaseEntry(e);
    end;
  else
    assert entry[e].dirtyEvict "write pull for an entry that is no DirtyEvict";
    s := entry[e].slot;
    assert slot[s].valid & slot[s].matchValid "write pull for a slot that does not match";
    slot[s].matchValid := false;
    if kind = GoWritePull then
      slot[s].pullPending := true;
      slot[s].bogus := slot[s].forwarded;
    else
      slot[s].dropPending := true;
    end;
    ReleaseEntry(e);
  end;
end;

-- host

procedure SendGo(e: Entry; kind: GoKind; state: GoState);
begin
  grant[e].kind := kind;
  grant[e].state := state;
  goQueue[goCount] := e;
  goCount := goCount + 1;
  request[e].goPending := true;
end;

procedure HostMiss(l: Line; kind: SnoopKind);
begin
  assert memory[l] = latest[l] "peer reads stale memory after RspIHitI";
  if kind != SnpCur then
    owner[l] := Peer;
  end;
end;

procedure HostForward(l: Line; kind: SnoopKind; response: Response; first: Value; second: Value);
begin
  assert first = latest[l] & second = latest[l] "forwarded line is not the latest data";
  if kind = SnpCur then
    assert response = RspVFwdV "SnpCur answered with a transfer of ownership";
  else
    assert response = RspIFwdM "SnpData or SnpInv answered with RspVFwdV";
    memory[l] := first;
    owner[l] := Peer;
  end;
end;

procedure HostPull(s: Slot; first: Value; second: Value; bogus: boolean);
var l: Line;
begin
  assert pull[s].expected "pulled data that the host did not ask for";
  assert bogus = pull[s].bogus "bogus bit differs from whether the line was forwarded";
  l := pull[s].line;
  if !bogus then
    assert first = latest[l] & second = latest[l] "pulled line is not the latest data";
    memory[l] := first;
    pullWait[l] := false;
  end;
  undefine pull[s];
  pull[s].expected := false;
end;

-- cache controller

procedure RetireIfDone(e: Entry);
var done: boolean;
begin
  switch request[e].opcode
    case RdCurr:
      done := request[e].completed;
    case DirtyEvict:
      done := request[e].goSeen & request[e].sent[0] & request[e].sent[1];
    else
      done := request[e].completed & request[e].goSeen;
  end;
  if done then
    undefine request[e];
    request[e].active := false;
  end;
end;

-- The checks compare copies of one line only, so inverting every copy of a line changes no
-- result. Each write is followed by that inversion, which keeps the latest value false and
-- folds the four value combinations of the two lines into one state. A new field that holds a
-- value must be inverted here too, or a stale copy in it can pass the data checks.
procedure Invert(var v: Value);
begin
  if !isundefined(v) then v := !v; end;
end;

procedure Normalize(l: Line);
begin
  if !latest[l] then return; end;
  latest[l] := false;
  memory[l] := !memory[l];
  Invert(cache[l].value);
  for e: Entry do
    if request[e].active & request[e].line = l then Invert(request[e].value); end;
  end;
  for s: Slot do
    if slot[s].valid & slot[s].line = l then
      for c: Chunk do Invert(slot[s].data[c]); end;
    end;
  end;
end;

-- The cache takes the line only with GO-E and before its completion.
procedure Install(e: Entry);
var l: Line;
begin
  l := request[e].line;
  if request[e].goSeen & request[e].goOwned & !request[e].completed then
    if request[e].opcode = RdAny & request[e].data = DataArrived then
      cache[l].state := Exclusive;
      cache[l].value := request[e].value;
    elsif request[e].opcode = RdOwnNoData then
      cache[l].state := Modified;
      cache[l].value := !latest[l];
      latest[l] := cache[l].value;
      Normalize(l);
    end;
  end;
end;

startstate
begin
  for e: Entry do
    undefine entry[e];
    entry[e].valid := false;
    undefine grant[e];
    undefine request[e];
    request[e].active := false;
  end;
  for s: Slot do
    undefine slot[s];
    slot[s].valid := false;
    undefine pull[s];
    pull[s].expected := false;
  end;
  undefine snoopQueue;
  snoopCount := 0;
  undefine goQueue;
  goCount := 0;
  for l: Line do
    cache[l].state := Invalid;
    undefine cache[l].value;
    owner[l] := Home;
    memory[l] := false;
    latest[l] := false;
    pullWait[l] := false;
  end;
end;

-- guards of the work that needs no new request or snoop

function CanReceiveData(e: Entry): boolean;
begin
  return request[e].active & request[e].data = DataInFlight;
end;

function CanReceiveGo(e: Entry): boolean;
begin
  return request[e].active & request[e].goPending;
end;

function CanComplete(e: Entry): boolean;
begin
  return request[e].active & request[e].opcode != DirtyEvict & !request[e].completed
    & cache[request[e].line].state != Modified
    & (request[e].opcode = RdOwnNoData ? request[e].goSeen : request[e].data = DataArrived);
end;

function CanEvict(e: Entry; s: Slot; l: Line): boolean;
begin
  return cache[l].state = Modified & EntryFree(e) & SlotFree(s);
end;

function CanWriteBeat(e: Entry; c: Chunk): boolean;
begin
  return request[e].active & request[e].opcode = DirtyEvict & !request[e].sent[c];
end;

function CanGrant(e: Entry; opcode: Opcode): boolean;
begin
  return request[e].active & request[e].atHost & request[e].opcode = opcode
    & !pullWait[request[e].line]
    & (opcode = RdCurr | !SnoopOutstanding(request[e].line));
end;

function CanAnswerSnoop(i: SnoopIndex): boolean;
begin
  return i < snoopCount & !OlderSnoop(i)
    & !GoInFlight(snoopQueue[i].line) & !SnoopHeld(snoopQueue[i].line);
end;

function CanPull(s: Slot): boolean;
begin
  return slot[s].valid & slot[s].pullPending & SlotComplete(s);
end;

function CanReleaseDropped(s: Slot): boolean;
begin
  return slot[s].valid & slot[s].dropPending & SlotComplete(s);
end;

-- Writing an exclusive line is left out, because it only ever adds work.
function CanMove(): boolean;
begin
  return goCount > 0
    | exists i: SnoopIndex do CanAnswerSnoop(i) end
    | exists s: Slot do CanPull(s) | CanReleaseDropped(s) end
    | exists e: Entry do
        CanReceiveData(e) | CanReceiveGo(e) | CanComplete(e)
        | CanWriteBeat(e, 0) | CanWriteBeat(e, 1)
        | CanGrant(e, RdAny) | CanGrant(e, RdOwnNoData) | CanGrant(e, RdCurr)
        | CanGrant(e, DirtyEvict)
        | exists s: Slot do exists l: Line do CanEvict(e, s, l) end end
      end;
end;

-- controller rules

-- A read that can take ownership leaves a request entry and a slot for its DirtyEvict.
ruleset e: Entry; l: Line; opcode: Opcode do
  rule "controller allocates a request"
    opcode != DirtyEvict & EntryFree(e) & cache[l].state = Invalid & !LineBusy(l)
    & (opcode = RdCurr | (FreeEntryCount() >= 2 & FreeSlotCount() >= 1))
  ==>
  begin
    AllocateRequest(e, l, opcode);
    undefine request[e];
    request[e].active := true;
    request[e].opcode := opcode;
    request[e].line := l;
    request[e].atHost := true;
    request[e].data := NoData;
    request[e].goPending := false;
    request[e].goSeen := false;
    request[e].completed := false;
  end;
end;

ruleset e: Entry do
  rule "controller receives data"
    CanReceiveData(e)
  ==>
  begin
    request[e].data := DataArrived;
    Install(e);
  end;

  rule "controller receives GO"
    CanReceiveGo(e)
  ==>
  begin
    request[e].goPending := false;
    request[e].goSeen := true;
    request[e].goOwned := grant[e].state = StateE;
    if !(exists i: GoIndex do i < goCount & goQueue[i] = e end) then
      undefine grant[e];
    end;
    Install(e);
    RetireIfDone(e);
  end;

  rule "controller completes"
    CanComplete(e)
  ==>
  begin
    cache[request[e].line].state := Invalid;
    undefine cache[request[e].line].value;
    Complete(e);
    request[e].completed := true;
    RetireIfDone(e);
  end;
end;

ruleset l: Line do
  rule "controller writes the line"
    cache[l].state = Exclusive
  ==>
  begin
    cache[l].state := Modified;
    cache[l].value := !cache[l].value;
    latest[l] := cache[l].value;
    Normalize(l);
  end;
end;

ruleset e: Entry; s: Slot; l: Line do
  rule "controller evicts a dirty line"
    CanEvict(e, s, l)
  ==>
  begin
    AllocateDirtyEvict(e, l, s);
    undefine request[e];
    request[e].active := true;
    request[e].opcode := DirtyEvict;
    request[e].line := l;
    request[e].slot := s;
    request[e].atHost := true;
    request[e].data := NoData;
    request[e].value := cache[l].value;
    request[e].goPending := false;
    request[e].goSeen := false;
    request[e].completed := false;
    request[e].sent[0] := false;
    request[e].sent[1] := false;
    cache[l].state := Invalid;
    undefine cache[l].value;
  end;
end;

ruleset e: Entry; c: Chunk do
  rule "controller writes a beat"
    CanWriteBeat(e, c)
  ==>
  begin
    WriteChunk(request[e].slot, c, request[e].value);
    request[e].sent[c] := true;
    RetireIfDone(e);
  end;
end;

-- host rules

-- The snoop filter may be imprecise, but a line that a peer owns is not snooped.
ruleset l: Line; kind: SnoopKind do
  rule "host snoops"
    snoopCount < SNOOP_COUNT & owner[l] != Peer & !pullWait[l]
  ==>
  begin
    snoopQueue[snoopCount].line := l;
    snoopQueue[snoopCount].kind := kind;
    snoopCount := snoopCount + 1;
  end;
end;

-- GO-S is left to the pipeline model, because the responder holds snoops for it as for GO-E.
ruleset e: Entry; state: GoState do
  rule "host grants a read"
    state != StateS & CanGrant(e, RdAny)
  ==>
  var l: Line;
  begin
    l := request[e].line;
    owner[l] := state = StateE ? Device : Home;
    request[e].atHost := false;
    request[e].data := DataInFlight;
    request[e].value := memory[l];
    SendGo(e, Go, state);
  end;
end;

ruleset e: Entry do
  rule "host grants ownership without data"
    CanGrant(e, RdOwnNoData)
  ==>
  begin
    owner[request[e].line] := Device;
    request[e].atHost := false;
    SendGo(e, Go, StateE);
  end;

  rule "host sends current data"
    CanGrant(e, RdCurr)
  ==>
  begin
    request[e].atHost := false;
    request[e].data := DataInFlight;
    request[e].value := memory[request[e].line];
  end;
end;

-- The host may drop the write-back only once a snoop has taken the line from the device.
ruleset e: Entry; drop: boolean do
  rule "host answers a DirtyEvict"
    CanGrant(e, DirtyEvict) & !(drop & owner[request[e].line] = Device)
  ==>
  var l: Line;
      s: Slot;
  begin
    l := request[e].line;
    s := request[e].slot;
    request[e].atHost := false;
    if drop then
      SendGo(e, GoWritePullDrop, StateI);
    else
      assert !pull[s].expected "second pull of one slot";
      pull[s].expected := true;
      pull[s].line := l;
      pull[s].bogus := owner[l] != Device;
      if owner[l] = Device then
        owner[l] := Home;
        pullWait[l] := true;
      end;
      SendGo(e, GoWritePull, StateI);
    end;
  end;
end;

-- responder rules

rule "responder accepts a GO"
  goCount > 0
==>
var e: Entry;
begin
  e := goQueue[0];
  AcceptGo(e, grant[e].kind, grant[e].state);
  for i: GoIndex do
    if i + 1 < goCount then
      goQueue[i] := goQueue[i + 1];
    end;
  end;
  goCount := goCount - 1;
  undefine goQueue[goCount];
  if !(request[e].active & request[e].goPending) then
    undefine grant[e];
  end;
end;

-- A snoop waits behind every GO for its line that the host sent before it.
ruleset i: SnoopIndex do
  rule "responder answers a snoop"
    CanAnswerSnoop(i)
  ==>
  var l: Line;
      kind: SnoopKind;
      found: boolean;
      s: Slot;
  begin
    l := snoopQueue[i].line;
    kind := snoopQueue[i].kind;
    found := false;
    for t: Slot do
      if SlotMatches(t, l) then
        assert !found "two slots match one line";
        found := true;
        s := t;
      end;
    end;

    if found & !slot[s].forwarded then
      if kind = SnpCur then
        HostForward(l, kind, RspVFwdV, slot[s].data[0], slot[s].data[1]);
      else
        slot[s].forwarded := true;
        HostForward(l, kind, RspIFwdM, slot[s].data[0], slot[s].data[1]);
      end;
    else
      HostMiss(l, kind);
    end;

    for j: SnoopIndex do
      if j >= i & j + 1 < snoopCount then
        snoopQueue[j] := snoopQueue[j + 1];
      end;
    end;
    snoopCount := snoopCount - 1;
    undefine snoopQueue[snoopCount];
  end;
end;

ruleset s: Slot do
  rule "responder sends a pulled line"
    CanPull(s)
  ==>
  begin
    HostPull(s, slot[s].data[0], slot[s].data[1], slot[s].bogus);
    ReleaseSlot(s);
  end;

  rule "responder releases a dropped slot"
    CanReleaseDropped(s)
  ==>
  begin
    ReleaseSlot(s);
  end;
end;

-- ownership

invariant "one owner of a line"
  forall l: Line do
    (owner[l] = Peer ? 1 : 0)
    + (cache[l].state != Invalid ? 1 : 0)
    + (exists s: Slot do SlotMatches(s, l) & !slot[s].forwarded end ? 1 : 0)
    <= 1
  end;

-- progress

invariant "work left but nothing can move"
  Idle() | CanMove();

-- reached cases

cover "snoop waits for a completion"
  exists i: SnoopIndex do i < snoopCount & RequestHolds(snoopQueue[i].line) end;
cover "snoop waits for a chunk"
  exists i: SnoopIndex do exists s: Slot do
    i < snoopCount & SlotMatches(s, snoopQueue[i].line) & !SlotComplete(s)
  end end;
cover "snoop waits behind a GO"
  exists i: SnoopIndex do i < snoopCount & GoInFlight(snoopQueue[i].line) end;
cover "two snoops for one line"
  exists i: SnoopIndex do i < snoopCount & OlderSnoop(i) end;
cover "completion before GO"
  exists e: Entry do entry[e].valid & entry[e].completion & !entry[e].noGo end;
cover "pull before its chunks"
  exists s: Slot do slot[s].valid & slot[s].pullPending & !SlotComplete(s) end;
cover "bogus pull waits"
  exists s: Slot do slot[s].valid & slot[s].pullPending & slot[s].bogus end;
cover "read and its DirtyEvict both live"
  exists e: Entry do exists f: Entry do
    entry[e].valid & entry[f].valid & !entry[e].dirtyEvict & entry[f].dirtyEvict
    & entry[e].line = entry[f].line
  end end;
