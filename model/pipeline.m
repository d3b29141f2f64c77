-- Snoop responder slice pipeline model

const
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  SNOOP_COUNT: 2;
  BUFFER_DEPTH: 4;
  WRITE_FIRST: 2;
  JOB_COUNT: SNOOP_COUNT + SLOT_COUNT;
  READ_BUDGET: 2;
  SNOOP_BUDGET: 2;

type
  Line: 0 .. LINE_COUNT - 1;
  Entry: 0 .. ENTRY_COUNT - 1;
  Slot: 0 .. SLOT_COUNT - 1;
  SnoopId: 0 .. SNOOP_COUNT - 1;
  WritebackId: 0 .. SLOT_COUNT;
  HeldIndex: 0 .. SNOOP_COUNT - 1;
  HeldCount: 0 .. SNOOP_COUNT;
  BufferIndex: 0 .. BUFFER_DEPTH - 1;
  BufferCount: 0 .. BUFFER_DEPTH;
  JobIndex: 0 .. JOB_COUNT - 1;
  JobCount: 0 .. JOB_COUNT;
  LineIndex: 0 .. 1;
  LineCount: 0 .. 2;
  Chunk: 0 .. 1;
  ChunkCount: 0 .. 2;
  Value: boolean;
  ReadBudget: 0 .. READ_BUDGET;
  SnoopBudget: 0 .. SNOOP_BUDGET;
  Epoch: 0 .. 2;

  -- inputs offered on one edge, named for two lines and two entries
  SnoopChoice: enum { NoSnoop, SnpInvLine0, SnpCurLine0, SnpInvLine1, SnpCurLine1 };
  GoChoice: enum { NoGo, GoEntry0, DropEntry0, GoEntry1, DropEntry1 };
  RequestChoice: enum { NoRequest,
    RdAnyEntry0Line0, RdAnyEntry0Line1, RdAnyEntry1Line0, RdAnyEntry1Line1,
    RdCurrEntry0Line0, RdCurrEntry0Line1, RdCurrEntry1Line0, RdCurrEntry1Line1,
    CompleteEntry0, CompleteEntry1, EvictEntry0, EvictEntry1,
    Chunk0Entry0, Chunk1Entry0, Chunk0Entry1, Chunk1Entry1 };
  RequestAction: enum { AllocateRead, AllocateCurrent, CompleteRead, Evict, SendBeat };

  SnoopKind: enum { SnpInv, SnpCur };
  Response: enum { RspIHitI, RspIFwdM, RspVFwdV };
  GoKind: enum { Go, GoWritePull, GoWritePullDrop };
  GoState: enum { StateI, StateS, StateE };
  Decision: enum { Miss, Hold, Forward };
  CcKind: enum { Allocate, AllocateDirtyEvict, Complete, WriteBeat };
  Opcode: enum { RdAny, RdCurr, DirtyEvict };
  Owner: enum { Home, Device, Peer };
  CacheState: enum { Invalid, Exclusive, Modified };
  DataState: enum { NoData, DataArrived };

  -- a beat's data, named by the slot, chunk and allocation that sent it
  Beat: record
    slot: Slot;
    chunk: Chunk;
    epoch: Epoch;
    line: Line;
    value: Value;
  end;

  -- an SRAM row, or a row captured by a line read
  Row: record
    written: boolean;
    data: Beat;
  end;

  RequestEntry: record
    valid: boolean;
    line: Line;
    go: boolean;
    cached: boolean;
    completion: boolean;
    hasData: boolean;
    noGo: boolean;
    dirtyEvict: boolean;
    slot: Slot;
    goApplied: boolean;
  end;

  WritebackSlot: record
    valid: boolean;
    matchValid: boolean;
    line: Line;
    received: array [Chunk] of boolean;
    written: array [Chunk] of boolean;
    forwarded: boolean;
    pullPending: boolean;
    pullQueued: boolean;
    bogus: boolean;
    releasePending: boolean;
    reads: JobCount;
    writeback: WritebackId;
  end;

  Lookup: record
    decision: Decision;
    slot: Slot;
    epoch: Epoch;
  end;

  SnoopRegister: record
    valid: boolean;
    id: SnoopId;
  end;

  GoRegister: record
    valid: boolean;
    entry: Entry;
    kind: GoKind;
    cached: boolean;
  end;

  RequestRegister: record
    valid: boolean;
    kind: CcKind;
    entry: Entry;
    line: Line;
    noGo: boolean;
    slot: Slot;
    chunk: Chunk;
    value: Value;
    epoch: Epoch;
    writeback: WritebackId;
  end;

  MatchRegister: record
    valid: boolean;
    id: SnoopId;
    decision: Decision;
    slot: Slot;
    epoch: Epoch;
    lastBeat: boolean;
  end;

  ReadJob: record
    pull: boolean;
    id: SnoopId;
    slot: Slot;
    epoch: Epoch;
    bogus: boolean;
    writeback: WritebackId;
  end;

  LineBuffer: record
    word: array [Chunk] of Row;
  end;

  Slice: record
    snoopIn: SnoopRegister;
    goIn: GoRegister;
    requestIn: RequestRegister;
    entry: array [Entry] of RequestEntry;
    slot: array [Slot] of WritebackSlot;
    epoch: array [Slot] of Epoch;
    ram: array [Slot] of array [Chunk] of Row;
    match: MatchRegister;
    held: array [HeldIndex] of SnoopId;
    heldCount: HeldCount;
    buffer: array [BufferIndex] of Beat;
    bufferCount: BufferCount;
    -- a read started while a beat was buffered, so the next free edge writes
    writeOwed: boolean;
    job: array [JobIndex] of ReadJob;
    jobCount: JobCount;
    -- the first lines jobs have started their reads, the newest has captured rows of its line
    line: array [LineIndex] of LineBuffer;
    lines: LineCount;
    rows: ChunkCount;
  end;

  -- host
  HostSnoop: record
    valid: boolean;
    line: Line;
    kind: SnoopKind;
    responded: boolean;
    dataPending: boolean;
  end;

  HostWriteback: record
    live: boolean;
    line: Line;
    forwarded: boolean;
    pullExpected: boolean;
    waiting: boolean;
  end;

  -- cache controller
  ControllerRequest: record
    active: boolean;
    opcode: Opcode;
    line: Line;
    slot: Slot;
    epoch: Epoch;
    writeback: WritebackId;
    atHost: boolean;
    granted: boolean;
    data: DataState;
    value: Value;
    goSeen: boolean;
    goState: GoState;
    completed: boolean;
    sent: array [Chunk] of boolean;
  end;

  CacheLine: record
    state: CacheState;
    value: Value;
  end;

var
  s: Slice;

  snoop: array [SnoopId] of HostSnoop;
  oldest: SnoopId;
  owner: array [Line] of Owner;
  memory: array [Line] of Value;
  latest: array [Line] of Value;
  pullWait: array [Line] of boolean;
  writeback: array [WritebackId] of HostWriteback;

  request: array [Entry] of ControllerRequest;
  cache: array [Line] of CacheLine;

  readBudget: ReadBudget;
  snoopBudget: SnoopBudget;
  hostDriven: boolean;
  drivenSnoop: SnoopChoice;
  drivenGo: GoChoice;

-- host queries

function Unanswered(l: Line): boolean;
begin
  return exists i: SnoopId do snoop[i].valid & snoop[i].line = l & !snoop[i].responded end;
end;

function DataPending(l: Line): boolean;
begin
  return exists i: SnoopId do snoop[i].valid & snoop[i].line = l & snoop[i].dataPending end;
end;

function FreeSnoopId(): boolean;
begin
  return exists i: SnoopId do !snoop[i].valid end;
end;

-- controller queries

function EntryFree(e: Entry): boolean;
begin
  return !s.entry[e].valid & !request[e].active;
end;

function SlotFree(t: Slot): boolean;
begin
  return !s.slot[t].valid
    & forall e: Entry do
        !(request[e].active & request[e].opcode = DirtyEvict & request[e].slot = t)
      end;
end;

function FreeEntryCount(): 0 .. ENTRY_COUNT;
var count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if EntryFree(e) then count := count + 1; end;
  end;
  return count;
end;

function LineBusy(l: Line): boolean;
begin
  return exists e: Entry do
    request[e].active & request[e].line = l
    & !(request[e].opcode = DirtyEvict & request[e].goSeen)
  end;
end;

function ModifiedLine(): boolean;
begin
  return exists l: Line do cache[l].state = Modified end;
end;

function BeatsQueued(): BufferCount;
begin
  return s.bufferCount + (s.requestIn.valid & s.requestIn.kind = WriteBeat ? 1 : 0);
end;

function Idle(): boolean;
begin
  return !s.snoopIn.valid & !s.goIn.valid & !s.requestIn.valid & !s.match.valid
    & s.heldCount = 0 & s.bufferCount = 0 & s.jobCount = 0
    & forall e: Entry do !s.entry[e].valid & !request[e].active end
    & forall t: Slot do !s.slot[t].valid end
    & forall i: SnoopId do !snoop[i].valid end;
end;

-- slice lookup on the current tables

function RequestHolds(l: Line): boolean;
begin
  return exists e: Entry do
    s.entry[e].valid & s.entry[e].line = l & !s.entry[e].dirtyEvict
    & s.entry[e].go & s.entry[e].cached & !s.entry[e].completion
  end;
end;

function SlotMatches(t: Slot; l: Line): boolean;
begin
  return s.slot[t].valid & s.slot[t].matchValid & s.slot[t].line = l;
end;

function BothReceived(u: WritebackSlot): boolean;
begin
  return u.received[0] & u.received[1];
end;

function BothWritten(u: WritebackSlot): boolean;
begin
  return u.written[0] & u.written[1];
end;

function PullReady(u: WritebackSlot): boolean;
begin
  return u.valid & u.pullPending & !u.pullQueued & BothWritten(u);
end;

function NextEpoch(e: Epoch): Epoch;
begin
  return e = 2 ? 0 : e + 1;
end;

-- A matching slot decides, and holds the snoop until both beats are accepted, written to the
-- SRAM or not. Otherwise a request holds the snoop.
function LookUp(l: Line): Lookup;
var result: Lookup;
    found: boolean;
begin
  found := false;
  for t: Slot do
    if SlotMatches(t, l) then
      assert !found "two slots match one line";
      found := true;
      result.slot := t;
    end;
  end;

  if found then
    if !BothReceived(s.slot[result.slot]) then
      result.decision := Hold;
    elsif s.slot[result.slot].forwarded then
      result.decision := Miss;
      undefine result.slot;
    else
      result.decision := Forward;
      result.epoch := s.epoch[result.slot];
    end;
  elsif RequestHolds(l) then
    result.decision := Hold;
  else
    result.decision := Miss;
  end;
  return result;
end;

function OlderHeld(h: HeldIndex): boolean;
begin
  return exists k: HeldIndex do
    k < h & snoop[s.held[k]].line = snoop[s.held[h]].line
  end;
end;

function HeldFor(l: Line): boolean;
begin
  return exists k: HeldIndex do k < s.heldCount & snoop[s.held[k]].line = l end;
end;

-- host side of the responses and data

procedure RetireSnoop(i: SnoopId);
begin
  undefine snoop[i];
  snoop[i].valid := false;
  if exists j: SnoopId do snoop[j].valid end then
    for j: SnoopId do
      if snoop[j].valid then oldest := j; end;
    end;
  else
    undefine oldest;
  end;
end;

procedure HostResponse(i: SnoopId; response: Response);
var l: Line;
begin
  l := snoop[i].line;
  assert snoop[i].valid & !snoop[i].responded "response for no snoop";
  assert !exists j: SnoopId do
      j != i & j = oldest & snoop[j].valid & snoop[j].line = l & !snoop[j].responded
    end "snoops to one line answered out of order";
  snoop[i].responded := true;

  if response = RspIHitI then
    if !DataPending(l) & !pullWait[l] then
      assert memory[l] = latest[l] "peer reads stale memory after RspIHitI";
    end;
    if snoop[i].kind = SnpInv then
      owner[l] := Peer;
    end;
    RetireSnoop(i);
  else
    assert owner[l] = Device | pullWait[l] "forward from a device that does not own the line";
    if snoop[i].kind = SnpInv then
      assert response = RspIFwdM "SnpInv answered with RspVFwdV";
      owner[l] := Peer;
    else
      assert response = RspVFwdV "SnpCur answered with RspIFwdM";
    end;
    snoop[i].dataPending := true;
  end;
end;

procedure HostData(i: SnoopId; first: Row; second: Row);
var l: Line;
begin
  l := snoop[i].line;
  assert snoop[i].valid & snoop[i].dataPending "data for no forward";
  assert first.written & second.written "forward sends a beat that was never written";
  assert first.data.line = l & second.data.line = l "forward sends another line's data";
  assert first.data.value = latest[l] & second.data.value = latest[l]
    "forwarded line is not the latest data";
  if snoop[i].kind = SnpInv then
    memory[l] := first.data.value;
  end;
  RetireSnoop(i);
end;

procedure HostPull(t: WritebackId; first: Row; second: Row; bogus: boolean);
var l: Line;
begin
  assert writeback[t].live & writeback[t].pullExpected "pulled data that the host did not ask for";
  l := writeback[t].line;
  assert bogus = writeback[t].forwarded "bogus bit differs from whether the line was forwarded";
  if !bogus then
    assert first.written & second.written "pull sends a beat that was never written";
    assert first.data.line = l & second.data.line = l "pull sends another line's data";
    assert first.data.value = latest[l] & second.data.value = latest[l]
      "pulled line is not the latest data";
    memory[l] := first.data.value;
  end;
  if writeback[t].waiting then
    pullWait[l] := false;
  end;
  undefine writeback[t];
  writeback[t].live := false;
end;

-- controller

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

procedure Install(e: Entry);
begin
  if request[e].opcode = RdAny & request[e].goSeen & request[e].goState = StateE
     & request[e].data = DataArrived & !request[e].completed then
    cache[request[e].line].state := Exclusive;
    cache[request[e].line].value := request[e].value;
  end;
end;

-- choice names

function SnoopLine(c: SnoopChoice): Line;
begin
  switch c
    case SnpInvLine0, SnpCurLine0: return 0;
    else return 1;
  end;
end;

function GoEntry(c: GoChoice): Entry;
begin
  switch c
    case GoEntry0, DropEntry0: return 0;
    else return 1;
  end;
end;

function RequestedEntry(c: RequestChoice): Entry;
begin
  switch c
    case RdAnyEntry0Line0, RdAnyEntry0Line1, RdCurrEntry0Line0, RdCurrEntry0Line1,
         CompleteEntry0, EvictEntry0, Chunk0Entry0, Chunk1Entry0:
      return 0;
    else
      return 1;
  end;
end;

function RequestedChunk(c: RequestChoice): Chunk;
begin
  switch c
    case Chunk0Entry0, Chunk0Entry1: return 0;
    else return 1;
  end;
end;

function RequestedLine(c: RequestChoice): Line;
begin
  switch c
    case RdAnyEntry0Line0, RdAnyEntry1Line0, RdCurrEntry0Line0, RdCurrEntry1Line0: return 0;
    else return 1;
  end;
end;

function Action(c: RequestChoice): RequestAction;
begin
  switch c
    case RdAnyEntry0Line0, RdAnyEntry0Line1, RdAnyEntry1Line0, RdAnyEntry1Line1:
      return AllocateRead;
    case RdCurrEntry0Line0, RdCurrEntry0Line1, RdCurrEntry1Line0, RdCurrEntry1Line1:
      return AllocateCurrent;
    case CompleteEntry0, CompleteEntry1:
      return CompleteRead;
    case EvictEntry0, EvictEntry1:
      return Evict;
    else
      return SendBeat;
  end;
end;

function FirstFreeSlot(): Slot;
var found: Slot;
begin
  for t: Slot do
    if SlotFree(t) then found := t; end;
  end;
  return found;
end;

-- inputs legal in this cycle

-- A line being granted is snooped only once its GO is sent, at the earliest with the snoop.
function SnoopLegal(c: SnoopChoice; go: GoChoice): boolean;
var l: Line;
begin
  if c = NoSnoop then return true; end;
  l := SnoopLine(c);
  return snoopBudget > 0 & FreeSnoopId() & owner[l] != Peer & !pullWait[l]
    & !exists e: Entry do
        request[e].active & request[e].atHost & request[e].granted & request[e].line = l
        & !(go != NoGo & GoEntry(go) = e)
      end;
end;

function GoLegal(c: GoChoice): boolean;
var e: Entry;
    l: Line;
begin
  if c = NoGo then return true; end;
  e := GoEntry(c);
  if !(request[e].active & request[e].atHost) then return false; end;
  l := request[e].line;
  switch request[e].opcode
    case RdAny:
      return (c = GoEntry0 | c = GoEntry1) & request[e].granted & !Unanswered(l);
    case DirtyEvict:
      if c = DropEntry0 | c = DropEntry1 then
        return !Unanswered(l) & owner[l] != Device & !pullWait[l];
      else
        return !pullWait[l];
      end;
    else
      return false;
  end;
end;

function RequestLegal(c: RequestChoice): boolean;
var e: Entry;
    l: Line;
begin
  if c = NoRequest then return true; end;
  e := RequestedEntry(c);
  switch Action(c)
    case AllocateRead, AllocateCurrent:
      l := RequestedLine(c);
      return readBudget > 0 & EntryFree(e) & cache[l].state = Invalid & !LineBusy(l)
        & (Action(c) = AllocateCurrent | FreeEntryCount() >= 2);
    case CompleteRead:
      return request[e].active & request[e].opcode != DirtyEvict & !request[e].completed
        & request[e].data = DataArrived & cache[request[e].line].state != Modified;
    case Evict:
      return ModifiedLine() & EntryFree(e) & exists t: Slot do SlotFree(t) end;
    else
      return request[e].active & request[e].opcode = DirtyEvict
        & !request[e].sent[RequestedChunk(c)] & BeatsQueued() < BUFFER_DEPTH;
  end;
end;

-- one snoop leaves the resolve stage

procedure Resolve(i: SnoopId; result: Lookup);
var t: Slot;
begin
  if result.decision = Miss then
    HostResponse(i, RspIHitI);
  else
    t := result.slot;
    assert s.jobCount < JOB_COUNT "read job queue overflow";
    s.job[s.jobCount].pull := false;
    s.job[s.jobCount].id := i;
    s.job[s.jobCount].slot := t;
    s.job[s.jobCount].epoch := result.epoch;
    s.jobCount := s.jobCount + 1;
    s.slot[t].reads := s.slot[t].reads + 1;
    if snoop[i].kind = SnpInv then
      s.slot[t].forwarded := true;
      writeback[s.slot[t].writeback].forwarded := true;
      HostResponse(i, RspIFwdM);
    else
      HostResponse(i, RspVFwdV);
    end;
  end;
end;

procedure Enqueue(i: SnoopId);
begin
  assert s.heldCount < SNOOP_COUNT "snoop queue overflow";
  s.held[s.heldCount] := i;
  s.heldCount := s.heldCount + 1;
end;

procedure ReleaseEntry(e: Entry);
begin
  undefine s.entry[e];
  s.entry[e].valid := false;
end;

-- a read not yet past its rows, a matched forward or a buffered beat
function SlotReferenced(u: Slot): boolean;
begin
  return (exists j: JobIndex do
      j < s.jobCount & s.job[j].slot = u & (j >= s.lines | j = s.lines - 1 & s.rows < 2)
    end)
    | (s.match.valid & s.match.decision = Forward & s.match.slot = u)
    | (exists b: BufferIndex do b < s.bufferCount & s.buffer[b].slot = u end);
end;

-- A released slot that nothing refers to starts again at epoch 0 with its rows unwritten. This
-- keeps the epochs small and can only turn a stale row into an unwritten one, which fails the
-- same check. A slot released under a waiting read keeps its epoch and rows.
procedure ReleaseSlot(u: Slot);
begin
  undefine s.slot[u];
  s.slot[u].valid := false;
  if !SlotReferenced(u) then
    s.epoch[u] := 0;
    for c: Chunk do
      undefine s.ram[u][c];
      s.ram[u][c].written := false;
    end;
  end;
end;

-- updates from the slice ingress register

procedure ApplyGo(go: GoRegister);
var e: Entry;
    t: Slot;
begin
  e := go.entry;
  assert s.entry[e].valid "GO for a free entry";
  assert !s.entry[e].noGo "GO for RdCurr";
  assert !s.entry[e].go "second GO";
  if go.kind = Go then
    assert !s.entry[e].dirtyEvict "plain GO for a DirtyEvict";
    s.entry[e].go := true;
    s.entry[e].cached := go.cached;
    s.entry[e].goApplied := true;
    if !s.entry[e].hasData | s.entry[e].completion then
      ReleaseEntry(e);
    end;
  else
    assert s.entry[e].dirtyEvict "write pull for an entry that is no DirtyEvict";
    t := s.entry[e].slot;
    s.slot[t].matchValid := false;
    if go.kind = GoWritePull then
      s.slot[t].pullPending := true;
      -- The forwarded bit already holds a forward resolved on this edge.
      s.slot[t].bogus := s.slot[t].forwarded;
    else
      cover "GO_WritePull_Drop while a forward of its slot is unread" s.slot[t].reads > 0;
      s.slot[t].releasePending := true;
    end;
    ReleaseEntry(e);
  end;
end;

procedure ApplyRequest(message: RequestRegister);
var e: Entry;
    t: Slot;
begin
  e := message.entry;
  switch message.kind
    case Allocate:
      assert !s.entry[e].valid "allocation of an occupied entry";
      s.entry[e].valid := true;
      s.entry[e].line := message.line;
      s.entry[e].go := false;
      s.entry[e].cached := false;
      s.entry[e].completion := false;
      s.entry[e].hasData := true;
      s.entry[e].noGo := message.noGo;
      s.entry[e].dirtyEvict := false;
      s.entry[e].goApplied := false;
    case AllocateDirtyEvict:
      t := message.slot;
      assert !s.entry[e].valid "allocation of an occupied entry";
      assert !s.slot[t].valid "allocation of an occupied slot";
      cover "slot allocated again while its forwarded line waits for the grant"
        exists j: JobIndex do j < s.jobCount & !s.job[j].pull & s.job[j].slot = t end;
      s.entry[e].valid := true;
      s.entry[e].line := message.line;
      s.entry[e].go := false;
      s.entry[e].cached := false;
      s.entry[e].completion := false;
      s.entry[e].hasData := false;
      s.entry[e].noGo := false;
      s.entry[e].dirtyEvict := true;
      s.entry[e].slot := t;
      s.entry[e].goApplied := false;
      s.slot[t].valid := true;
      s.slot[t].matchValid := true;
      s.slot[t].line := message.line;
      for c: Chunk do
        s.slot[t].received[c] := false;
        s.slot[t].written[c] := false;
      end;
      s.epoch[t] := message.epoch;
      s.slot[t].forwarded := false;
      s.slot[t].pullPending := false;
      s.slot[t].pullQueued := false;
      s.slot[t].releasePending := false;
      s.slot[t].reads := 0;
      s.slot[t].writeback := message.writeback;
    case Complete:
      assert s.entry[e].valid "completion for a free entry";
      assert !s.entry[e].dirtyEvict "completion of a DirtyEvict";
      assert !s.entry[e].completion "second completion";
      s.entry[e].completion := true;
      if s.entry[e].noGo | s.entry[e].go then
        ReleaseEntry(e);
      end;
    case WriteBeat:
      t := message.slot;
      assert s.slot[t].valid "beat for a free slot";
      assert !s.slot[t].received[message.chunk] "second beat for one chunk";
      assert s.bufferCount < BUFFER_DEPTH "write buffer overflow";
      s.slot[t].received[message.chunk] := true;
      s.buffer[s.bufferCount].slot := t;
      s.buffer[s.bufferCount].chunk := message.chunk;
      s.buffer[s.bufferCount].epoch := message.epoch;
      s.buffer[s.bufferCount].line := message.line;
      s.buffer[s.bufferCount].value := message.value;
      s.bufferCount := s.bufferCount + 1;
  end;
end;

-- inputs accepted on this edge

procedure AcceptSnoop(c: SnoopChoice);
var l: Line;
    i: SnoopId;
begin
  l := SnoopLine(c);
  for j: SnoopId do
    if !snoop[j].valid then i := j; end;
  end;
  snoop[i].valid := true;
  snoop[i].line := l;
  snoop[i].kind := (c = SnpInvLine0 | c = SnpInvLine1) ? SnpInv : SnpCur;
  snoop[i].responded := false;
  snoop[i].dataPending := false;
  if !exists j: SnoopId do j != i & snoop[j].valid end then
    oldest := i;
  end;
  snoopBudget := snoopBudget - 1;
  s.snoopIn.valid := true;
  s.snoopIn.id := i;
end;

procedure AcceptGo(c: GoChoice);
var e: Entry;
    l: Line;
    w: WritebackId;
begin
  e := GoEntry(c);
  l := request[e].line;
  request[e].atHost := false;
  request[e].goSeen := true;
  s.goIn.valid := true;
  s.goIn.entry := e;

  if request[e].opcode = RdAny then
    s.goIn.kind := Go;
    s.goIn.cached := request[e].goState != StateI;
    Install(e);
  else
    w := request[e].writeback;
    s.goIn.cached := false;
    if c = DropEntry0 | c = DropEntry1 then
      s.goIn.kind := GoWritePullDrop;
      undefine writeback[w];
      writeback[w].live := false;
    else
      s.goIn.kind := GoWritePull;
      writeback[w].pullExpected := true;
      writeback[w].waiting := owner[l] = Device;
      if owner[l] = Device then
        owner[l] := Home;
        pullWait[l] := true;
      end;
    end;
  end;
  RetireIfDone(e);
end;

procedure AcceptRequest(c: RequestChoice);
var e: Entry;
    l: Line;
    w: WritebackId;
    t: Slot;
begin
  s.requestIn.valid := true;
  e := RequestedEntry(c);
  s.requestIn.entry := e;

  switch Action(c)
    case AllocateRead, AllocateCurrent:
      l := RequestedLine(c);
      s.requestIn.kind := Allocate;
      s.requestIn.line := l;
      s.requestIn.noGo := Action(c) = AllocateCurrent;
      undefine request[e];
      request[e].active := true;
      request[e].opcode := Action(c) = AllocateCurrent ? RdCurr : RdAny;
      request[e].line := l;
      request[e].atHost := true;
      request[e].granted := false;
      request[e].data := NoData;
      request[e].goSeen := false;
      request[e].completed := false;
      readBudget := readBudget - 1;

    case CompleteRead:
      s.requestIn.kind := Complete;
      l := request[e].line;
      cache[l].state := Invalid;
      undefine cache[l].value;
      request[e].completed := true;
      RetireIfDone(e);

    case Evict:
      t := FirstFreeSlot();
      for m: Line do
        if cache[m].state = Modified then l := m; end;
      end;
      assert exists v: WritebackId do !writeback[v].live end "host write-back records exhausted";
      for v: WritebackId do
        if !writeback[v].live then w := v; end;
      end;
      s.requestIn.kind := AllocateDirtyEvict;
      s.requestIn.line := l;
      s.requestIn.slot := t;
      s.requestIn.epoch := NextEpoch(s.epoch[t]);
      s.requestIn.writeback := w;
      undefine request[e];
      request[e].active := true;
      request[e].opcode := DirtyEvict;
      request[e].line := l;
      request[e].slot := t;
      request[e].epoch := s.requestIn.epoch;
      request[e].writeback := w;
      request[e].atHost := true;
      request[e].granted := false;
      request[e].data := NoData;
      request[e].value := cache[l].value;
      request[e].goSeen := false;
      request[e].completed := false;
      request[e].sent[0] := false;
      request[e].sent[1] := false;
      cache[l].state := Invalid;
      undefine cache[l].value;
      writeback[w].live := true;
      writeback[w].line := l;
      writeback[w].forwarded := false;
      writeback[w].pullExpected := false;

    else
      s.requestIn.kind := WriteBeat;
      s.requestIn.slot := request[e].slot;
      s.requestIn.chunk := RequestedChunk(c);
      s.requestIn.line := request[e].line;
      s.requestIn.value := request[e].value;
      s.requestIn.epoch := request[e].epoch;
      request[e].sent[RequestedChunk(c)] := true;
      RetireIfDone(e);
  end;
end;

startstate
begin
  undefine s;
  s.snoopIn.valid := false;
  s.goIn.valid := false;
  s.requestIn.valid := false;
  for e: Entry do
    s.entry[e].valid := false;
    undefine request[e];
    request[e].active := false;
  end;
  for t: Slot do
    s.slot[t].valid := false;
    s.epoch[t] := 0;
    for c: Chunk do
      s.ram[t][c].written := false;
    end;
  end;
  for w: WritebackId do
    undefine writeback[w];
    writeback[w].live := false;
  end;
  s.match.valid := false;
  s.heldCount := 0;
  s.bufferCount := 0;
  s.writeOwed := false;
  s.jobCount := 0;
  s.lines := 0;
  s.rows := 0;

  for i: SnoopId do
    undefine snoop[i];
    snoop[i].valid := false;
  end;
  undefine oldest;
  for l: Line do
    owner[l] := Home;
    memory[l] := false;
    latest[l] := false;
    pullWait[l] := false;
    cache[l].state := Invalid;
    undefine cache[l].value;
  end;
  readBudget := READ_BUDGET;
  snoopBudget := SNOOP_BUDGET;
  hostDriven := false;
  undefine drivenSnoop;
  undefine drivenGo;
end;

-- clock edge

ruleset newSnoop: SnoopChoice; newGo: GoChoice do
  rule "host drives its channels"
    !hostDriven & !(newSnoop = NoSnoop & newGo = NoGo)
    & GoLegal(newGo) & SnoopLegal(newSnoop, newGo)
  ==>
  begin
    hostDriven := true;
    drivenSnoop := newSnoop;
    drivenGo := newGo;
  end;
end;

ruleset newRequest: RequestChoice; grant: boolean do
  rule "clock"
    (!grant | s.lines = 2 | s.lines = 1 & s.rows = 2) & RequestLegal(newRequest)
  ==>
  var result: Lookup;
      newSnoop: SnoopChoice;
      newGo: GoChoice;
      resolved: boolean;
      leaving: HeldCount;
      i: SnoopId;
      t: Slot;
      job: ReadJob;
      heldCount: HeldCount;
      held: array [HeldIndex] of SnoopId;
      match: MatchRegister;
      snoopIn: SnoopRegister;
      goIn: GoRegister;
      requestIn: RequestRegister;
      slot: array [Slot] of WritebackSlot;
      lines: LineCount;
      rows: ChunkCount;
      words: array [Chunk] of Row;
      jobCount: JobCount;
      bufferCount: BufferCount;
      writeOwed: boolean;
      beat: Beat;
      portFree: boolean;
      direct: boolean;
      owedFirst: boolean;
      unwritten: ChunkCount;
      capture: boolean;
      start: boolean;
      forward: boolean;
      row: Row;
      k: LineIndex;
  begin
    if hostDriven then
      newSnoop := drivenSnoop;
      newGo := drivenGo;
    else
      newSnoop := NoSnoop;
      newGo := NoGo;
    end;
    hostDriven := false;
    undefine drivenSnoop;
    undefine drivenGo;
    heldCount := s.heldCount;
    held := s.held;
    match := s.match;
    snoopIn := s.snoopIn;
    goIn := s.goIn;
    requestIn := s.requestIn;
    slot := s.slot;
    lines := s.lines;
    rows := s.rows;
    words := s.line[0].word;
    jobCount := s.jobCount;
    job := s.job[0];
    bufferCount := s.bufferCount;
    writeOwed := s.writeOwed;
    beat := s.buffer[0];
    for e: Entry do
      if s.entry[e].valid then s.entry[e].goApplied := false; end;
    end;

    -- resolve, held snoops first and oldest first
    resolved := false;
    leaving := SNOOP_COUNT;
    for h: HeldIndex do
      if !resolved & h < heldCount & !OlderHeld(h) then
        result := LookUp(snoop[held[h]].line);
        if result.decision != Hold then
          cover "held snoop forwards its line" result.decision = Forward;
          Resolve(held[h], result);
          resolved := true;
          leaving := h;
        end;
      end;
    end;
    if resolved then
      for h: HeldIndex do
        if h >= leaving & h + 1 < s.heldCount then
          s.held[h] := s.held[h + 1];
        end;
      end;
      s.heldCount := s.heldCount - 1;
      undefine s.held[s.heldCount];
    end;

    -- The matched snoop's read starts on this edge, without waiting for the SRAM writes, when the
    -- port and a line buffer are free, no queued read or ready pull waits and at most one beat is
    -- buffered. Otherwise it waits in the queue until both rows are written.
    portFree := lines < 2 & !(lines > 0 & rows = 0);
    direct := false;
    owedFirst := false;
    if match.valid then
      i := match.id;
      if resolved | HeldFor(snoop[i].line) | match.decision = Hold then
        Enqueue(i);
      else
        undefine result;
        result.decision := match.decision;
        if result.decision = Forward then
          result.slot := match.slot;
          result.epoch := match.epoch;
          direct := portFree & jobCount = lines & bufferCount < WRITE_FIRST
            & !exists u: Slot do PullReady(slot[u]) end;
          -- a beat that waited for the last read is written first, and the snoop's read queues
          owedFirst := direct & writeOwed;
          direct := direct & !writeOwed;

          t := match.slot;
          unwritten := (slot[t].written[0] ? 0 : 1) + (slot[t].written[1] ? 0 : 1);
          cover "read at once with the buffer empty" direct & bufferCount = 0;
          cover "read at once for a snoop in its line's last beat's cycle" direct & match.lastBeat;
          cover "read held back for its line's beat, which waited for the last read"
            owedFirst & !match.lastBeat & unwritten = 1;
          cover "read at once while another line waits for its grant" direct & lines = 1;
        end;
        Resolve(i, result);
      end;
    end;
    undefine s.match;
    s.match.valid := false;

    -- updates
    if goIn.valid then
      ApplyGo(goIn);
    end;
    if requestIn.valid then
      ApplyRequest(requestIn);
    end;

    -- match, with this edge's updates and resolve bypassed
    if snoopIn.valid then
      result := LookUp(snoop[snoopIn.id].line);
      s.match.valid := true;
      s.match.id := snoopIn.id;
      s.match.decision := result.decision;
      if result.decision = Forward then
        s.match.slot := result.slot;
        s.match.epoch := result.epoch;
      end;
      s.match.lastBeat := result.decision = Forward & requestIn.valid & requestIn.kind = WriteBeat
        & requestIn.slot = result.slot;
      cover "snoop matched ahead of its line's last beat"
        result.decision = Hold & exists u: Slot do SlotMatches(u, snoop[snoopIn.id].line) end;
    end;

    -- SRAM port, reads first unless the write buffer is filling or a beat has waited for a read
    -- A started read holds the port for two edges and captures its rows on the next two. A row
    -- whose beat is at the head of the write buffer is taken from there instead of the SRAM.
    capture := lines > 0 & rows < 2;
    start := direct
      | portFree & jobCount > lines & bufferCount < WRITE_FIRST & !writeOwed
        & (s.job[lines].pull | BothWritten(slot[s.job[lines].slot]));
    if capture then
      k := lines - 1;
      t := s.job[k].slot;
      assert s.slot[t].valid "SRAM read of a released slot";
      forward := bufferCount > 0 & beat.slot = t & beat.chunk = rows;
      if forward then
        row.written := true;
        row.data := beat;
      else
        row := s.ram[t][rows];
      end;
      assert row.written & row.data.slot = t & row.data.chunk = rows
        & row.data.epoch = s.job[k].epoch
        "line read returns a row that is not the matched allocation's beat";
      s.line[k].word[rows] := row;
      s.rows := rows + 1;
      if rows = 0 then
        s.slot[t].reads := s.slot[t].reads - 1;
      end;
      cover "row 0 taken from the write buffer" forward & rows = 0;
      cover "row 1 taken from the write buffer as its beat is written" forward & rows = 1;
    end;
    if start then
      t := s.job[lines].slot;
      assert s.slot[t].valid "SRAM read of a released slot";
      s.lines := lines + 1;
      s.rows := 0;
      s.writeOwed := bufferCount > 0;
      if s.job[lines].pull then
        s.slot[t].releasePending := true;
      end;
      cover "pull and read take turns at the port"
        capture & rows = 1 & s.job[lines].pull != s.job[lines - 1].pull;
    elsif !(capture & rows = 0) & bufferCount > 0 then
      t := beat.slot;
      assert s.slot[t].valid "beat written to a free slot";
      s.slot[t].written[beat.chunk] := true;
      s.ram[t][beat.chunk].written := true;
      s.ram[t][beat.chunk].data := beat;
      for b: BufferIndex do
        if b + 1 < s.bufferCount then
          s.buffer[b] := s.buffer[b + 1];
        end;
      end;
      s.bufferCount := s.bufferCount - 1;
      undefine s.buffer[s.bufferCount];
      s.writeOwed := false;
      cover "a lone beat written ahead of a waiting read"
        writeOwed & bufferCount = 1 & portFree & jobCount > lines;
    end;

    -- data egress
    if grant then
      if job.pull then
        HostPull(job.writeback, words[0], words[1], job.bogus);
      else
        HostData(job.id, words[0], words[1]);
      end;
      for j: JobIndex do
        if j + 1 < s.jobCount then
          s.job[j] := s.job[j + 1];
        end;
      end;
      s.jobCount := s.jobCount - 1;
      undefine s.job[s.jobCount];
      s.line[0] := s.line[1];
      undefine s.line[1];
      s.lines := s.lines - 1;
      if s.lines = 0 then
        s.rows := 0;
      end;
    end;

    -- pulls wait for both beats in the SRAM
    for u: Slot do
      if PullReady(slot[u]) then
        assert s.jobCount < JOB_COUNT "read job queue overflow";
        s.job[s.jobCount].pull := true;
        s.job[s.jobCount].slot := u;
        s.job[s.jobCount].epoch := s.epoch[u];
        s.job[s.jobCount].bogus := slot[u].bogus;
        s.job[s.jobCount].writeback := slot[u].writeback;
        s.jobCount := s.jobCount + 1;
        s.slot[u].pullQueued := true;
        s.slot[u].reads := s.slot[u].reads + 1;
      end;
    end;

    -- release waits for both beats and every read of the slot
    for u: Slot do
      if slot[u].valid & slot[u].releasePending & slot[u].reads = 0 & BothWritten(slot[u]) then
        ReleaseSlot(u);
      end;
    end;

    -- ingress register
    undefine s.snoopIn;
    s.snoopIn.valid := false;
    undefine s.goIn;
    s.goIn.valid := false;
    undefine s.requestIn;
    s.requestIn.valid := false;
    if newSnoop != NoSnoop then
      AcceptSnoop(newSnoop);
    end;
    if newGo != NoGo then
      AcceptGo(newGo);
    end;
    if newRequest != NoRequest then
      AcceptRequest(newRequest);
    end;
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
  if s.requestIn.valid & s.requestIn.kind = WriteBeat & s.requestIn.line = l then
    Invert(s.requestIn.value);
  end;
  for b: BufferIndex do
    if b < s.bufferCount & s.buffer[b].line = l then Invert(s.buffer[b].value); end;
  end;
  for t: Slot do
    for c: Chunk do
      if s.ram[t][c].written & s.ram[t][c].data.line = l then
        Invert(s.ram[t][c].data.value);
      end;
    end;
  end;
  for k: LineIndex do
    for c: Chunk do
      if !isundefined(s.line[k].word[c].written) & s.line[k].word[c].written
         & s.line[k].word[c].data.line = l then
        Invert(s.line[k].word[c].data.value);
      end;
    end;
  end;
end;

-- environment between edges

ruleset e: Entry; state: GoState do
  rule "host grants a read"
    !hostDriven & request[e].active & request[e].atHost & request[e].opcode = RdAny & !request[e].granted
    & !Unanswered(request[e].line) & !DataPending(request[e].line) & !pullWait[request[e].line]
  ==>
  begin
    owner[request[e].line] := state = StateE ? Device : Home;
    request[e].granted := true;
    request[e].goState := state;
    request[e].data := DataArrived;
    request[e].value := memory[request[e].line];
  end;
end;

ruleset e: Entry do
  rule "host sends current data"
    !hostDriven & request[e].active & request[e].atHost & request[e].opcode = RdCurr
    & !DataPending(request[e].line) & !pullWait[request[e].line]
  ==>
  begin
    request[e].atHost := false;
    request[e].data := DataArrived;
    request[e].value := memory[request[e].line];
  end;
end;

ruleset l: Line do
  rule "controller writes the line"
    !hostDriven & cache[l].state = Exclusive
  ==>
  begin
    cache[l].state := Modified;
    cache[l].value := !cache[l].value;
    latest[l] := cache[l].value;
    Normalize(l);
  end;
end;

rule "budget renewed when idle"
  !hostDriven & Idle() & (readBudget < READ_BUDGET | snoopBudget < SNOOP_BUDGET)
==>
begin
  readBudget := READ_BUDGET;
  snoopBudget := SNOOP_BUDGET;
end;

-- ownership

invariant "one owner of a line"
  forall l: Line do
    (owner[l] = Peer ? 1 : 0)
    + (cache[l].state != Invalid ? 1 : 0)
    + (exists t: Slot do SlotMatches(t, l) & !s.slot[t].forwarded end ? 1 : 0)
    <= 1
  end;

-- reached cases

cover "GO and snoop to one line in one cycle"
  s.goIn.valid & s.snoopIn.valid & s.entry[s.goIn.entry].valid
  & s.entry[s.goIn.entry].line = snoop[s.snoopIn.id].line;
cover "snoop one cycle after a cached GO"
  s.snoopIn.valid & exists e: Entry do
    s.entry[e].valid & s.entry[e].goApplied & s.entry[e].cached
    & s.entry[e].line = snoop[s.snoopIn.id].line
  end;
cover "GO_WritePull and SnpInv in one cycle"
  s.goIn.valid & s.goIn.kind = GoWritePull & s.snoopIn.valid
  & snoop[s.snoopIn.id].kind = SnpInv
  & s.entry[s.goIn.entry].line = snoop[s.snoopIn.id].line;
cover "SnpInv resolving as its GO_WritePull applies"
  s.goIn.valid & s.goIn.kind = GoWritePull & s.match.valid
  & snoop[s.match.id].kind = SnpInv & s.match.decision = Forward
  & s.entry[s.goIn.entry].line = snoop[s.match.id].line;
cover "SnpInv after GO_WritePull"
  s.snoopIn.valid & snoop[s.snoopIn.id].kind = SnpInv
  & exists t: Slot do
    s.slot[t].valid & s.slot[t].pullPending & s.slot[t].line = snoop[s.snoopIn.id].line
  end;
cover "bogus pull"
  exists t: Slot do s.slot[t].valid & s.slot[t].pullPending & s.slot[t].bogus end;
cover "release waits for a read"
  exists t: Slot do s.slot[t].valid & s.slot[t].releasePending & s.slot[t].reads > 0 end;
cover "pull waits for a beat"
  exists t: Slot do
    s.slot[t].valid & s.slot[t].pullPending & !BothWritten(s.slot[t])
  end;
cover "held snoop behind a request"
  s.heldCount > 0 & RequestHolds(snoop[s.held[0]].line);
cover "two snoops to one line in the pipeline"
  s.snoopIn.valid & s.match.valid & snoop[s.snoopIn.id].line = snoop[s.match.id].line;
cover "completion and GO in one cycle"
  s.goIn.valid & s.requestIn.valid & s.requestIn.kind = Complete & s.goIn.entry = s.requestIn.entry;
cover "forward read waits behind a pull"
  s.jobCount >= 2 & s.job[0].pull & !s.job[1].pull;
cover "pull waits behind a forward read"
  s.jobCount >= 2 & !s.job[0].pull & s.job[1].pull;
