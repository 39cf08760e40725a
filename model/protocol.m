-- board 0 is the home of every line, boards 1 and 2 are remote
const
  REMOTES: 2;
  VALUES: 2;
  HOME_ENTRIES: 3;
  QUEUE_DEPTH: 1;
  RESPONSE_DEPTH: 1;

  -- corrections to the documented protocol
  COMPLETION_ACK: true;
  PROBE_ORDER: true;
  MEMORY_PROBE_CLASS: true;
  WRITE_BACK_DROP: true;
  FLUSH_WRITE: true;
  READ_MEMORY: true;
  PENDING_KEEPS_STATE: true;
  INSTALL_VISIBLE: true;
  WRITE_BACK_PASS: true;
  PASS_WAITS_FOR_BOARDS: true;
  PASS_TAKES_DIRTY: true;
  FLUSH_ALWAYS_WRITES: true;
  WRITE_BACK_ACK: true;

  -- line 2 is the second line of line 0's sector; with the write-back
  -- roles the board that writes line 0 back also reads line 2
  SECTOR_PAIR: false;
  SECTOR_WRITE_BACK: false;
  LINES: SECTOR_PAIR ? 3 : 2;
  HOME_LINE: SECTOR_PAIR ? 2 : 0;
  HALVES: SECTOR_PAIR ? 2 : 1;

  HOME_SLOTS: HOME_ENTRIES + 1;
  SOCKET: REMOTES + 1;
  LOCAL_TAG: 0;
  PROBE_TAG: 1;

type
  Remote: 1..REMOTES;
  Unit: 0..REMOTES + 1;
  Line: 0..LINES - 1;
  Half: 0..HALVES - 1;
  Value: 0..VALUES - 1;
  HomeTag: 0..HOME_SLOTS - 1;
  Tag: 0..HOME_SLOTS - 1;

  Command: enum { RD_SH, RD_EX, WB, MEM_RD, MEM_RDX, MEM_WR,
                  PRB_SH, PRB_INV, PRB_FLUSH, RSP_ACK, RSP_DATA, RSP_DONE };
  CacheState: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_O, CACHE_M };
  RdcState: enum { RDC_I, RDC_S, RDC_E };
  DirState: enum { DIR_I, DIR_S, DIR_O, DIR_M };
  SocketWait: enum { WAIT_NONE, WAIT_READ, WAIT_EXCL, WAIT_WBACK };
  MemoryPhase: enum { MEM_IDLE, MEM_PROBING, MEM_HELD };
  EntryKind: enum { KIND_REQUEST, KIND_VICTIM, KIND_MPROBE };

  -- src is 0 for the home board (its slice or memory controller), a board
  -- number, or SOCKET; reply carries the home tag for the completion ack;
  -- dataLine names the line of the data that a dirty answer to a flush carries
  Message: record
    cmd: Command;
    src: Unit;
    tag: Tag;
    reply: Tag;
    line: Line;
    value: Value;
    dataLine: Line;
    dirty: boolean;
    excl: boolean;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH - 1] of Message;
  end;

  Slot: 0..RESPONSE_DEPTH - 1;

  -- responses may be taken in any order
  ResponseSet: record
    count: 0..RESPONSE_DEPTH;
    slot: array [Slot] of Message;
  end;

  Presence: array [Remote] of boolean;

  SocketLine: record
    state: CacheState;
    value: Value;
    wait: SocketWait;
    victim: boolean;
    victimValue: Value;
  end;

  LocalLine: record
    state: CacheState;
    value: Value;
  end;

  MemoryLine: record
    value: Value;
    phase: MemoryPhase;
    local: Command;
  end;

  RdcLine: record
    state: RdcState;
    value: Value;
  end;

  RemoteEntry: record
    valid: boolean;
    cmd: Command;
    line: Line;
    homeTag: HomeTag;
    owesHome: boolean;
    owesSocket: boolean;
    responded: boolean;
    fill: boolean;
    value: Value;
    dataLine: Line;
    dirty: boolean;
    excl: boolean;
  end;

  HomeEntry: record
    valid: boolean;
    kind: EntryKind;
    cmd: Command;
    board: Remote;
    line: Line;
    looked: boolean;
    blocked: boolean;
    waitOn: HomeTag;
    tail: boolean;
    owes: array [0..REMOTES] of boolean;
    owesDone: boolean;
    responded: boolean;
    hasData: boolean;
    value: Value;
    dataLine: Line;
    dirty: boolean;
    install: boolean;
    newState: DirState;
    newPresence: Presence;
    holdsWay: boolean;
    claim: boolean;
    writing: boolean;
    passing: boolean;
    readTag: HomeTag;
  end;

  -- one way, holding one sector with the state and presence of each line
  DirWay: record
    valid: boolean;
    sector: Line;
    state: array [Half] of DirState;
    presence: array [Half] of Presence;
  end;

var
  lastWrite: array [Line] of Value;

  socket: array [Remote] of array [Line] of SocketLine;
  rdc: array [Remote] of array [Line] of RdcLine;
  remote: array [Remote] of array [LOCAL_TAG..PROBE_TAG] of RemoteEntry;

  local: array [Line] of LocalLine;
  memory: array [Line] of MemoryLine;
  home: array [HomeTag] of HomeEntry;
  claims: 0..HOME_ENTRIES;
  way: DirWay;

  -- channels
  remoteRequestQueue: array [Remote] of Queue;
  remoteProbeQueue: array [Remote] of Queue;
  remoteResponses: array [Remote] of ResponseSet;
  socketProbeQueue: array [Remote] of Queue;
  socketResponses: array [Remote] of ResponseSet;
  homeRequestQueue: Queue;
  homeProbeQueue: Queue;
  homeResponses: ResponseSet;
  memoryRequests: ResponseSet;
  memoryResponses: ResponseSet;

-- queues

procedure Push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < QUEUE_DEPTH do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[QUEUE_DEPTH - 1];
  q.count := q.count - 1;
end;

function Room(q: Queue): boolean;
begin
  return q.count < QUEUE_DEPTH;
end;

function SetRoom(s: ResponseSet): boolean;
begin
  return s.count < RESPONSE_DEPTH;
end;

procedure Send(var s: ResponseSet; m: Message);
begin
  assert s.count < RESPONSE_DEPTH "response set overflow";
  s.slot[s.count] := m;
  s.count := s.count + 1;
end;

procedure Take(var s: ResponseSet; i: Slot);
var j: 0..RESPONSE_DEPTH;
begin
  j := i;
  while j + 1 < RESPONSE_DEPTH do
    s.slot[j] := s.slot[j + 1];
    j := j + 1;
  end;
  undefine s.slot[RESPONSE_DEPTH - 1];
  s.count := s.count - 1;
end;

function NewMessage(cmd: Command; src: Unit; tag: Tag; line: Line): Message;
var m: Message;
begin
  undefine m;
  m.cmd := cmd;
  m.src := src;
  m.tag := tag;
  m.line := line;
  m.dirty := false;
  m.excl := false;
  return m;
end;

function Sector(x: Line): Line;
begin
  if SECTOR_PAIR & x = HOME_LINE then return 0; end;
  return x;
end;

function HalfOf(x: Line): Half;
begin
  if SECTOR_PAIR & x = HOME_LINE then return 1; end;
  return 0;
end;

-- the line of half h of x's sector; only sector 0 has a second line
function LineOf(x: Line; h: Half): Line;
begin
  if h = 1 then return HOME_LINE; end;
  return Sector(x);
end;

function HasHalf(x: Line; h: Half): boolean;
begin
  return h = 0 | Sector(x) = 0;
end;

function SectorHeld(x: Line): boolean;
begin
  return way.valid & way.sector = Sector(x);
end;

-- a way whose lines are all invalid
function WayEmpty(): boolean;
begin
  if !way.valid then return true; end;
  for h: Half do
    if way.state[h] != DIR_I then return false; end;
  end;
  return true;
end;

-- home table accounting

function HomeClassFree(): 0..HOME_SLOTS;
var n: 0..HOME_SLOTS;
begin
  n := 0;
  for t := 0 to HOME_ENTRIES - 1 do
    if !home[t].valid then n := n + 1; end;
  end;
  if n < claims then return 0; end;
  return n - claims;
end;

function FreeHomeEntry(): HomeTag;
begin
  for t := 0 to HOME_ENTRIES - 1 do
    if !home[t].valid then return t; end;
  end;
  error "no free home entry";
end;

function ProbeEntryFree(): boolean;
begin
  if MEMORY_PROBE_CLASS then
    return !home[HOME_ENTRIES].valid;
  else
    return HomeClassFree() >= 1;
  end;
end;

function FreeProbeEntry(): HomeTag;
begin
  if MEMORY_PROBE_CLASS then
    return HOME_ENTRIES;
  else
    return FreeHomeEntry();
  end;
end;

function WayBusy(): boolean;
begin
  for t: HomeTag do
    if home[t].valid & home[t].holdsWay then return true; end;
  end;
  return false;
end;

function HomeOutputRoom(): boolean;
begin
  if !SetRoom(memoryRequests) then return false; end;
  for b: Remote do
    if !Room(remoteProbeQueue[b]) then return false; end;
  end;
  return true;
end;

function ProbeOutputRoom(): boolean;
begin
  if !SetRoom(memoryResponses) then return false; end;
  for b: Remote do
    if !Room(remoteProbeQueue[b]) then return false; end;
  end;
  return true;
end;

function VictimOf(x: Line): 0..HOME_SLOTS;
begin
  for t: HomeTag do
    if home[t].valid & home[t].kind = KIND_VICTIM & Sector(home[t].line) = Sector(x) then
      return t;
    end;
  end;
  return HOME_SLOTS;
end;

function BoardsOwed(t: HomeTag): boolean;
begin
  for b: Remote do
    if home[t].owes[b] then return true; end;
  end;
  return false;
end;

-- a probe must not pass a request whose data its sender has already given
function AnsweredRequestOf(x: Line): 0..HOME_SLOTS;
begin
  for t: HomeTag do
    if home[t].valid & home[t].kind = KIND_REQUEST & Sector(home[t].line) = Sector(x)
       & home[t].looked & !home[t].blocked
       & (!home[t].owes[0] | home[t].cmd = WB)
       & (!home[t].responded | home[t].owesDone) then
      return t;
    end;
  end;
  return HOME_SLOTS;
end;

procedure ClearEntry(t: HomeTag);
begin
  undefine home[t];
  home[t].valid := false;
end;

procedure NewEntry(t: HomeTag; kind: EntryKind; x: Line);
begin
  undefine home[t];
  home[t].valid := true;
  home[t].kind := kind;
  home[t].line := x;
  home[t].looked := false;
  home[t].blocked := false;
  home[t].tail := false;
  for u := 0 to REMOTES do home[t].owes[u] := false; end;
  home[t].owesDone := false;
  home[t].responded := false;
  home[t].hasData := false;
  home[t].dirty := false;
  home[t].install := false;
  home[t].holdsWay := false;
  home[t].claim := false;
  home[t].writing := false;
  home[t].passing := false;
end;

procedure ProbeBoards(t: HomeTag; cmd: Command; p: Presence);
var m: Message;
begin
  for b: Remote do
    if p[b] then
      m := NewMessage(cmd, 0, t, home[t].line);
      Push(remoteProbeQueue[b], m);
      home[t].owes[b] := true;
    end;
  end;
end;

procedure AskMemory(t: HomeTag; cmd: Command);
var m: Message;
begin
  m := NewMessage(cmd, 0, t, home[t].line);
  if cmd = MEM_WR then
    m.value := home[t].value;
    if home[t].kind = KIND_VICTIM then m.line := home[t].dataLine; end;
  end;
  Send(memoryRequests, m);
  home[t].owes[0] := true;
end;

function Owing(t: HomeTag): boolean;
begin
  for u := 0 to REMOTES do
    if home[t].owes[u] then return true; end;
  end;
  return false;
end;

function AnyPresent(p: Presence): boolean;
begin
  for b: Remote do
    if p[b] then return true; end;
  end;
  return false;
end;

-- directory eviction of the sector in the way: one flush of both lines to the
-- union of their presence vectors
procedure Evict(t: HomeTag);
var v: HomeTag;
    tailTaken: boolean;
    flush: Presence;
begin
  for b: Remote do flush[b] := false; end;
  if way.valid then
    for h: Half do
      if way.state[h] != DIR_I then
        for b: Remote do
          if way.presence[h][b] then flush[b] := true; end;
        end;
      end;
    end;
  end;
  if AnyPresent(flush) then
    assert home[t].claim "eviction without a claimed entry";
    v := FreeHomeEntry();
    home[t].claim := false;
    claims := claims - 1;
    NewEntry(v, KIND_VICTIM, way.sector);
    home[v].looked := true;
    tailTaken := false;
    for u: HomeTag do
      if u != v & home[u].valid & Sector(home[u].line) = way.sector & home[u].tail then
        tailTaken := true;
      end;
    end;
    home[v].tail := !tailTaken;
    ProbeBoards(v, PRB_FLUSH, flush);
  end;
end;

procedure WriteWay(t: HomeTag);
var x: Line;
begin
  x := home[t].line;
  if !SectorHeld(x) then
    way.valid := true;
    way.sector := Sector(x);
    for h: Half do
      way.state[h] := DIR_I;
      for b: Remote do way.presence[h][b] := false; end;
    end;
  end;
  way.state[HalfOf(x)] := home[t].newState;
  way.presence[HalfOf(x)] := home[t].newPresence;
  home[t].holdsWay := true;
end;

procedure ReleaseClaim(t: HomeTag);
begin
  if home[t].claim then
    home[t].claim := false;
    claims := claims - 1;
  end;
end;

-- lookup of a remote request, at issue or replay
procedure RequestLookup(t: HomeTag);
var x: Line;
    b: Remote;
    hit: boolean;
    state: DirState;
    p: Presence;
    others: Presence;
    v: 0..HOME_SLOTS;
begin
  x := home[t].line;
  b := home[t].board;

  v := VictimOf(x);

  -- a write back waits for a probe on its way to the same board, which
  -- collects the data from the socket's victim buffer
  if v = HOME_SLOTS & WRITE_BACK_DROP & home[t].cmd = WB then
    for u: HomeTag do
      if home[u].valid & home[u].kind = KIND_MPROBE & Sector(home[u].line) = Sector(x) & home[u].owes[b] then
        v := u;
      end;
    end;
  end;

  if v != HOME_SLOTS then
    home[t].blocked := true;
    home[t].waitOn := v;
    ReleaseClaim(t);
    return;
  end;

  home[t].looked := true;
  hit := SectorHeld(x);
  if hit then
    state := way.state[HalfOf(x)];
    p := way.presence[HalfOf(x)];
  else
    state := DIR_I;
    for c: Remote do p[c] := false; end;
  end;
  others := p;
  others[b] := false;

  home[t].newState := state;
  home[t].newPresence := p;

  switch home[t].cmd
  case RD_SH:
    if (state = DIR_O | state = DIR_M) & AnyPresent(others) then
      ProbeBoards(t, PRB_SH, others);
      if READ_MEMORY then AskMemory(t, MEM_RD); end;
      home[t].newState := DIR_O;
    else
      AskMemory(t, MEM_RD);
      home[t].newState := (state = DIR_O | state = DIR_M) ? DIR_O : DIR_S;
    end;
    home[t].newPresence[b] := true;
  case RD_EX:
    if state != DIR_I then
      ProbeBoards(t, PRB_INV, others);
    end;
    AskMemory(t, MEM_RDX);
    home[t].newState := DIR_M;
    for c: Remote do home[t].newPresence[c] := (c = b); end;
  case WB:
    if (state = DIR_O | state = DIR_M) & p[b] then
      AskMemory(t, MEM_WR);
      home[t].newPresence[b] := false;
      home[t].newState := AnyPresent(home[t].newPresence) ? DIR_S : DIR_I;
    elsif !WRITE_BACK_DROP then
      AskMemory(t, MEM_WR);
    end;
  else
    error "unexpected request at the home";
  endswitch;

  if hit then
    WriteWay(t);
  elsif home[t].cmd != WB then
    if WayEmpty() then
      WriteWay(t);
    elsif WayBusy() then
      home[t].install := true;
    else
      Evict(t);
      WriteWay(t);
    end;
  end;

  if !home[t].install then ReleaseClaim(t); end;
end;

-- lookup of a memory-controller probe
procedure ProbeLookup(t: HomeTag);
var x: Line;
    hit: boolean;
    state: DirState;
    p: Presence;
    keep: Presence;
    pending: boolean;
    staged: 0..HOME_SLOTS;
begin
  x := home[t].line;
  home[t].looked := true;

  -- dirty data that a pending request has collected moves to the answer, and
  -- the request takes the memory data instead
  if PROBE_ORDER then
    for u: HomeTag do
      if home[u].valid & home[u].kind = KIND_REQUEST & home[u].line = x then
        if home[u].dirty then
          home[t].dirty := true;
          home[t].hasData := true;
          home[t].value := home[u].value;
          home[t].dataLine := home[u].dataLine;
          home[u].dirty := false;
          home[u].hasData := false;
          undefine home[u].value;
          undefine home[u].dataLine;
        end;
      end;
    end;
  end;

  -- a read that still waits for memory and for boards is passed, and the
  -- probe answers only after the read's last board response
  if PASS_WAITS_FOR_BOARDS then
    for u: HomeTag do
      if home[u].valid & home[u].kind = KIND_REQUEST & home[u].line = x
         & home[u].looked & home[u].owes[0] & BoardsOwed(u) then
        home[t].passing := true;
        home[t].readTag := u;
      end;
    end;
  end;

  hit := SectorHeld(x);
  staged := HOME_SLOTS;
  if !hit & INSTALL_VISIBLE then
    for u: HomeTag do
      if home[u].valid & home[u].install & home[u].line = x then staged := u; end;
    end;
  end;
  if staged != HOME_SLOTS then
    state := home[staged].newState;
    p := home[staged].newPresence;
  elsif hit then
    state := way.state[HalfOf(x)];
    p := way.presence[HalfOf(x)];
  else
    return;
  end;
  if state = DIR_I then return; end;

  -- boards whose request for the line is pending here
  for c: Remote do keep[c] := false; end;
  pending := false;
  for u: HomeTag do
    if home[u].valid & home[u].kind = KIND_REQUEST & home[u].line = x then
      if !PENDING_KEEPS_STATE | home[u].owes[0] then
        keep[home[u].board] := true;
        pending := true;
      end;
    end;
  end;

  home[t].newState := state;
  home[t].newPresence := p;
  home[t].holdsWay := hit;

  switch home[t].cmd
  case PRB_SH:
    if state = DIR_O | state = DIR_M then
      ProbeBoards(t, PRB_SH, p);
      if !(PENDING_KEEPS_STATE & pending) then
        home[t].newState := DIR_S;
      end;
    end;
  case PRB_INV:
    ProbeBoards(t, PRB_INV, p);
    if PENDING_KEEPS_STATE & pending then
      home[t].newPresence := keep;
    elsif AnyPresent(keep) then
      home[t].newState := DIR_S;
      home[t].newPresence := keep;
    else
      home[t].newState := DIR_I;
      home[t].newPresence := keep;
    end;
  else
    error "unexpected probe at the home";
  endswitch;

  if staged != HOME_SLOTS then
    home[staged].newState := home[t].newState;
    home[staged].newPresence := home[t].newPresence;
  else
    way.state[HalfOf(x)] := home[t].newState;
    way.presence[HalfOf(x)] := home[t].newPresence;
  end;
end;

procedure Wake(t: HomeTag; probesOnly: boolean);
begin
  for u: HomeTag do
    if home[u].valid & home[u].blocked & home[u].waitOn = t
       & (!probesOnly | home[u].kind = KIND_MPROBE) then
      home[u].blocked := false;
      undefine home[u].waitOn;
      if !FLUSH_ALWAYS_WRITES & home[t].kind = KIND_VICTIM & home[u].kind = KIND_MPROBE
         & home[t].dirty then
        home[u].dirty := true;
        home[u].hasData := true;
        home[u].value := home[t].value;
        home[u].dataLine := home[t].dataLine;
      end;
    end;
  end;
end;

function ProbeWaitsOn(t: HomeTag): boolean;
begin
  for u: HomeTag do
    if home[u].valid & home[u].kind = KIND_MPROBE & home[u].blocked & home[u].waitOn = t then
      return true;
    end;
  end;
  return false;
end;

function CompletionRoom(t: HomeTag): boolean;
begin
  switch home[t].kind
  case KIND_REQUEST:
    return SetRoom(remoteResponses[home[t].board]);
  case KIND_MPROBE:
    return SetRoom(memoryResponses);
  else
    return SetRoom(memoryRequests);
  endswitch;
end;

procedure FreeEntry(t: HomeTag);
begin
  Wake(t, false);
  ClearEntry(t);
end;

-- To keep the state space small, board 1 only reads line 0 exclusive and
-- never writes it back, board 2 reads line 1 shared and keeps it until it is
-- flushed, and the home sockets use line 0. With the sector pair, board 2
-- leaves line 0 to board 1, and the home sockets also use line 2. With the
-- write-back roles, board 1 reads line 1 shared, board 2 reads line 0
-- exclusive, writes it back and reads line 2 shared, and the home sockets
-- only read line 0 exclusive.
function ReadsShared(b: Remote; x: Line): boolean;
begin
  if SECTOR_WRITE_BACK then
    return (b = 1 & x = 1) | (b = REMOTES & x = HOME_LINE);
  elsif SECTOR_PAIR then
    return b = REMOTES & x = 1;
  end;
  return b = REMOTES;
end;

function ReadsExclusive(b: Remote; x: Line): boolean;
begin
  if SECTOR_WRITE_BACK then
    return b = REMOTES & x = 0;
  elsif SECTOR_PAIR then
    return b = 1 & x = 0;
  end;
  return x = 0;
end;

function DropsClean(b: Remote; x: Line): boolean;
begin
  return !SECTOR_PAIR & b = REMOTES & x = 0;
end;

function WritesBack(b: Remote; x: Line): boolean;
begin
  return b = REMOTES & x = 0;
end;

function LocalReads(x: Line): boolean;
begin
  return !SECTOR_WRITE_BACK & (x = 0 | x = HOME_LINE);
end;

function LocalReadsExclusive(x: Line): boolean;
begin
  return x = 0 | (!SECTOR_WRITE_BACK & x = HOME_LINE);
end;

function PasserOf(t: HomeTag): 0..HOME_SLOTS;
begin
  for u: HomeTag do
    if home[u].valid & home[u].kind = KIND_MPROBE & home[u].passing & home[u].readTag = t then
      return u;
    end;
  end;
  return HOME_SLOTS;
end;

-- ownership and data checks

function Holds(s: CacheState): boolean;
begin
  return s != CACHE_I;
end;

function Owns(s: CacheState): boolean;
begin
  return s = CACHE_E | s = CACHE_M;
end;

-- a flush names the first line of its sector and covers both
function Names(cmd: Command; y: Line; x: Line): boolean;
begin
  return y = x | (cmd = PRB_FLUSH & Sector(y) = Sector(x));
end;

function Covered(b: Remote; x: Line): boolean;
begin
  if socket[b][x].wait != WAIT_NONE then return true; end;
  if SectorHeld(x) & way.state[HalfOf(x)] != DIR_I & way.presence[HalfOf(x)][b] then return true; end;
  for t: HomeTag do
    if home[t].valid & (home[t].line = x | (home[t].kind = KIND_VICTIM & Sector(home[t].line) = Sector(x))) then
      if home[t].owes[b] then return true; end;
      if home[t].kind = KIND_REQUEST & home[t].install & home[t].newPresence[b] then return true; end;
    end;
  end;
  for e := LOCAL_TAG to PROBE_TAG do
    if remote[b][e].valid & Names(remote[b][e].cmd, remote[b][e].line, x) then return true; end;
  end;
  if remoteProbeQueue[b].count > 0 then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < remoteProbeQueue[b].count
         & Names(remoteProbeQueue[b].slot[i].cmd, remoteProbeQueue[b].slot[i].line, x) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- reset

startstate
  for x: Line do
    lastWrite[x] := 0;
    memory[x].value := 0;
    memory[x].phase := MEM_IDLE;
    undefine memory[x].local;
    local[x].state := CACHE_I;
    undefine local[x].value;
  end;
  for b: Remote do
    for x: Line do
      socket[b][x].state := CACHE_I;
      undefine socket[b][x].value;
      socket[b][x].wait := WAIT_NONE;
      socket[b][x].victim := false;
      undefine socket[b][x].victimValue;
      rdc[b][x].state := RDC_I;
      undefine rdc[b][x].value;
    end;
    for e := LOCAL_TAG to PROBE_TAG do
      undefine remote[b][e];
      remote[b][e].valid := false;
    end;
    undefine remoteRequestQueue[b];
    remoteRequestQueue[b].count := 0;
    undefine remoteProbeQueue[b];
    remoteProbeQueue[b].count := 0;
    undefine socketProbeQueue[b];
    socketProbeQueue[b].count := 0;
    undefine remoteResponses[b];
    remoteResponses[b].count := 0;
    undefine socketResponses[b];
    socketResponses[b].count := 0;
  end;
  for t: HomeTag do
    ClearEntry(t);
  end;
  claims := 0;
  undefine way;
  way.valid := false;
  undefine homeRequestQueue;
  homeRequestQueue.count := 0;
  undefine homeProbeQueue;
  homeProbeQueue.count := 0;
  undefine homeResponses;
  homeResponses.count := 0;
  undefine memoryRequests;
  memoryRequests.count := 0;
  undefine memoryResponses;
  memoryResponses.count := 0;
endstartstate;

-- socket caches of the remote boards

ruleset b: Remote; x: Line do

  rule "socket read"
    ReadsShared(b, x) & socket[b][x].state = CACHE_I & socket[b][x].wait = WAIT_NONE & Room(remoteRequestQueue[b])
  ==>
  begin
    Push(remoteRequestQueue[b], NewMessage(RD_SH, SOCKET, LOCAL_TAG, x));
    socket[b][x].wait := WAIT_READ;
  endrule;

  rule "socket read exclusive"
    ReadsExclusive(b, x) & (socket[b][x].state = CACHE_I | socket[b][x].state = CACHE_S)
    & socket[b][x].wait = WAIT_NONE & Room(remoteRequestQueue[b])
  ==>
  begin
    Push(remoteRequestQueue[b], NewMessage(RD_EX, SOCKET, LOCAL_TAG, x));
    socket[b][x].wait := WAIT_EXCL;
  endrule;

  -- every write changes the value, so a copy older than one write is stale
  rule "socket write"
    Owns(socket[b][x].state) & socket[b][x].wait = WAIT_NONE
  ==>
  begin
    socket[b][x].state := CACHE_M;
    socket[b][x].value := 1 - lastWrite[x];
    lastWrite[x] := 1 - lastWrite[x];
  endrule;

  rule "socket drop clean line"
    DropsClean(b, x) & (socket[b][x].state = CACHE_S | socket[b][x].state = CACHE_E)
    & socket[b][x].wait = WAIT_NONE
  ==>
  begin
    socket[b][x].state := CACHE_I;
    undefine socket[b][x].value;
  endrule;

  -- the socket keeps the data in its victim buffer until the write back completes
  rule "socket write back"
    WritesBack(b, x) & (socket[b][x].state = CACHE_O | socket[b][x].state = CACHE_M)
    & socket[b][x].wait = WAIT_NONE & Room(remoteRequestQueue[b])
  ==>
  var m: Message;
  begin
    m := NewMessage(WB, SOCKET, LOCAL_TAG, x);
    m.value := socket[b][x].value;
    Push(remoteRequestQueue[b], m);
    socket[b][x].victim := true;
    socket[b][x].victimValue := socket[b][x].value;
    socket[b][x].state := CACHE_I;
    undefine socket[b][x].value;
    socket[b][x].wait := WAIT_WBACK;
  endrule;

endruleset;

ruleset b: Remote do

  rule "socket probe"
    socketProbeQueue[b].count > 0 & SetRoom(remoteResponses[b])
  ==>
  var m: Message;
      r: Message;
      x: Line;
      y: Line;
  begin
    m := socketProbeQueue[b].slot[0];
    Pop(socketProbeQueue[b]);
    x := m.line;
    r := NewMessage(RSP_ACK, SOCKET, m.tag, x);

    -- a flush gives up both lines of its sector
    for h: Half do
      y := LineOf(x, h);
      if HasHalf(x, h) & (y = x | m.cmd = PRB_FLUSH) then
        alias s: socket[b][y] do
          if s.state = CACHE_M | s.state = CACHE_O | s.victim then
            assert !r.dirty "flush answer with the data of two lines";
            r.dirty := true;
            r.dataLine := y;
            if s.victim & !(s.state = CACHE_M | s.state = CACHE_O) then
              r.value := s.victimValue;
            else
              r.value := s.value;
            end;
          end;

          switch m.cmd
          case PRB_SH:
            if s.state = CACHE_M then
              s.state := CACHE_O;
            elsif s.state = CACHE_E then
              s.state := CACHE_S;
            end;
          case PRB_INV, PRB_FLUSH:
            s.state := CACHE_I;
            undefine s.value;
            s.victim := false;
            undefine s.victimValue;
          else
            error "unexpected socket probe";
          endswitch;
        end;
      end;
    end;

    Send(remoteResponses[b], r);
  endrule;

  ruleset i: Slot do
    rule "socket response"
      i < socketResponses[b].count & SetRoom(remoteResponses[b])
    ==>
    var m: Message;
        x: Line;
    begin
      m := socketResponses[b].slot[i];
      Take(socketResponses[b], i);
      x := m.line;
      alias s: socket[b][x] do
        switch m.cmd
        case RSP_DATA:
          if s.wait = WAIT_READ then
            s.state := m.excl ? CACHE_E : CACHE_S;
          elsif s.wait = WAIT_EXCL then
            assert m.excl "read exclusive granted shared";
            s.state := m.dirty ? CACHE_M : CACHE_E;
          else
            error "data response without a read";
          end;
          s.value := m.value;
          s.wait := WAIT_NONE;
          if COMPLETION_ACK then
            Send(remoteResponses[b], NewMessage(RSP_DONE, SOCKET, LOCAL_TAG, x));
          end;
        case RSP_DONE:
          assert s.wait = WAIT_WBACK "write-back completion without a write back";
          s.wait := WAIT_NONE;
          s.victim := false;
          undefine s.victimValue;
          if WRITE_BACK_ACK then
            Send(remoteResponses[b], NewMessage(RSP_DONE, SOCKET, LOCAL_TAG, x));
          end;
        else
          error "unexpected socket response";
        endswitch;
      end;
    endrule;
  endruleset;

endruleset;

-- slices of the remote boards (remote data cache tags)

ruleset b: Remote do

  rule "remote request lookup"
    remoteRequestQueue[b].count > 0 & !remote[b][LOCAL_TAG].valid
    & Room(homeRequestQueue) & SetRoom(socketResponses[b])
  ==>
  var m: Message;
      f: Message;
      r: Message;
      x: Line;
      hit: boolean;
  begin
    m := remoteRequestQueue[b].slot[0];
    Pop(remoteRequestQueue[b]);
    x := m.line;

    alias e: remote[b][LOCAL_TAG] do
      undefine e;
      e.valid := true;
      e.cmd := m.cmd;
      e.line := x;
      e.owesHome := false;
      e.owesSocket := false;
      e.responded := false;
      e.fill := false;
      e.dirty := false;
      e.excl := false;

      hit := (m.cmd = RD_SH & rdc[b][x].state != RDC_I)
           | (m.cmd = RD_EX & rdc[b][x].state = RDC_E);

      if hit then
        r := NewMessage(RSP_DATA, b, LOCAL_TAG, x);
        r.value := rdc[b][x].value;
        r.excl := m.cmd = RD_EX;
        Send(socketResponses[b], r);
        e.responded := true;
        e.owesSocket := COMPLETION_ACK;
      else
        f := NewMessage(m.cmd, b, LOCAL_TAG, x);
        switch m.cmd
        case RD_SH:
          rdc[b][x].state := RDC_S;
          e.fill := true;
        case RD_EX:
          rdc[b][x].state := RDC_E;
          e.fill := true;
        case WB:
          f.value := m.value;
          rdc[b][x].state := RDC_I;
          undefine rdc[b][x].value;
        else
          error "unexpected local request";
        endswitch;
        Push(homeRequestQueue, f);
        e.owesHome := true;
      end;

      if !e.owesHome & !e.owesSocket then
        undefine e;
        e.valid := false;
      end;
    end;
  endrule;

  rule "remote probe lookup"
    remoteProbeQueue[b].count > 0 & !remote[b][PROBE_TAG].valid
    & Room(socketProbeQueue[b])
    & !(PROBE_ORDER & remote[b][LOCAL_TAG].valid
        & Sector(remote[b][LOCAL_TAG].line) = Sector(remoteProbeQueue[b].slot[0].line)
        & (!remote[b][LOCAL_TAG].owesHome
           | (!WRITE_BACK_PASS & remote[b][LOCAL_TAG].cmd = WB)))
  ==>
  var m: Message;
      x: Line;
  begin
    m := remoteProbeQueue[b].slot[0];
    Pop(remoteProbeQueue[b]);
    x := m.line;

    switch m.cmd
    case PRB_SH:
      if rdc[b][x].state = RDC_E then rdc[b][x].state := RDC_S; end;
    case PRB_INV:
      rdc[b][x].state := RDC_I;
      undefine rdc[b][x].value;
    case PRB_FLUSH:
      for h: Half do
        if HasHalf(x, h) then
          rdc[b][LineOf(x, h)].state := RDC_I;
          undefine rdc[b][LineOf(x, h)].value;
        end;
      end;
    else
      error "unexpected probe at a remote board";
    endswitch;

    Push(socketProbeQueue[b], NewMessage(m.cmd, b, PROBE_TAG, x));

    alias e: remote[b][PROBE_TAG] do
      undefine e;
      e.valid := true;
      e.cmd := m.cmd;
      e.line := x;
      e.homeTag := m.tag;
      e.owesHome := false;
      e.owesSocket := true;
      e.responded := false;
      e.fill := false;
      e.dirty := false;
      e.excl := false;
    end;
  endrule;

  ruleset i: Slot do
    rule "remote response"
      i < remoteResponses[b].count & true
    ==>
    var m: Message;
    begin
      m := remoteResponses[b].slot[i];
      Take(remoteResponses[b], i);
      alias e: remote[b][m.tag] do
        assert e.valid "response to a free remote entry";
        assert e.line = m.line "response for another line";
        if m.src = SOCKET then
          assert e.owesSocket "unexpected socket response";
          e.owesSocket := false;
          if m.cmd = RSP_ACK then
            e.dirty := m.dirty;
            if m.dirty then
              e.value := m.value;
              e.dataLine := m.dataLine;
            end;
          else
            assert m.cmd = RSP_DONE & e.responded "unexpected socket completion";
          end;
        else
          assert e.owesHome "unexpected home response";
          e.owesHome := false;
          switch m.cmd
          case RSP_DATA:
            assert e.cmd = RD_SH | e.cmd = RD_EX "data for a write back";
            e.value := m.value;
            e.excl := m.excl;
            e.dirty := m.dirty;
            e.homeTag := m.reply;
          case RSP_DONE:
            assert e.cmd = WB "write-back completion for a read";
            if WRITE_BACK_ACK then e.homeTag := m.reply; end;
          else
            error "unexpected home response";
          endswitch;
        end;
      end;
    endrule;
  endruleset;

  rule "remote request completion"
    remote[b][LOCAL_TAG].valid & !remote[b][LOCAL_TAG].owesHome
    & !remote[b][LOCAL_TAG].owesSocket
    & SetRoom(socketResponses[b]) & SetRoom(homeResponses)
  ==>
  var r: Message;
      x: Line;
  begin
    alias e: remote[b][LOCAL_TAG] do
      x := e.line;
      if e.responded then
        -- completion ack from the socket: pass it on to the home
        if e.fill | e.cmd = WB then
          Send(homeResponses, NewMessage(RSP_DONE, b, e.homeTag, x));
        end;
      elsif e.cmd = WB then
        Send(socketResponses[b], NewMessage(RSP_DONE, b, LOCAL_TAG, x));
        if WRITE_BACK_ACK then
          e.responded := true;
          e.owesSocket := true;
        end;
      else
        r := NewMessage(RSP_DATA, b, LOCAL_TAG, x);
        r.value := e.value;
        r.excl := e.excl;
        r.dirty := e.dirty;
        Send(socketResponses[b], r);
        if rdc[b][x].state != RDC_I then
          rdc[b][x].value := e.value;
        end;
        if COMPLETION_ACK then
          e.responded := true;
          e.owesSocket := true;
        end;
      end;
      if !e.owesSocket then
        undefine e;
        e.valid := false;
      end;
    end;
  endrule;

  rule "remote probe completion"
    remote[b][PROBE_TAG].valid & !remote[b][PROBE_TAG].owesSocket
    & SetRoom(homeResponses)
  ==>
  var r: Message;
  begin
    alias e: remote[b][PROBE_TAG] do
      r := NewMessage(RSP_ACK, b, e.homeTag, e.line);
      r.dirty := e.dirty;
      if e.dirty then
        r.value := e.value;
        r.dataLine := e.dataLine;
      end;
      Send(homeResponses, r);
      undefine e;
      e.valid := false;
    end;
  endrule;

endruleset;

-- home board: local sockets and memory controller

ruleset x: Line do

  rule "local read"
    LocalReads(x) & local[x].state = CACHE_I & memory[x].phase = MEM_IDLE & Room(homeProbeQueue)
  ==>
  begin
    Push(homeProbeQueue, NewMessage(PRB_SH, 0, 0, x));
    memory[x].phase := MEM_PROBING;
    memory[x].local := RD_SH;
  endrule;

  rule "local read exclusive"
    LocalReadsExclusive(x) & (local[x].state = CACHE_I | local[x].state = CACHE_S)
    & memory[x].phase = MEM_IDLE & Room(homeProbeQueue)
  ==>
  begin
    Push(homeProbeQueue, NewMessage(PRB_INV, 0, 0, x));
    memory[x].phase := MEM_PROBING;
    memory[x].local := RD_EX;
  endrule;

  rule "local write"
    Owns(local[x].state)
  ==>
  begin
    local[x].state := CACHE_M;
    local[x].value := 1 - lastWrite[x];
    lastWrite[x] := 1 - lastWrite[x];
  endrule;

  rule "local drop clean line"
    local[x].state = CACHE_S | local[x].state = CACHE_E
  ==>
  begin
    local[x].state := CACHE_I;
    undefine local[x].value;
  endrule;

  rule "local write back"
    local[x].state = CACHE_M & memory[x].phase = MEM_IDLE
  ==>
  begin
    memory[x].value := local[x].value;
    local[x].state := CACHE_I;
    undefine local[x].value;
  endrule;

endruleset;

ruleset i: Slot do
  rule "memory response"
    i < memoryResponses.count & true
  ==>
  var m: Message;
      x: Line;
  begin
    m := memoryResponses.slot[i];
    Take(memoryResponses, i);
    x := m.line;
    switch m.cmd
    case RSP_ACK:
      assert memory[x].phase = MEM_PROBING "probe response without a probe";
      if m.dirty then memory[x].value := m.value; end;
      local[x].state := memory[x].local = RD_SH ? CACHE_S : CACHE_E;
      local[x].value := memory[x].value;
      memory[x].phase := MEM_IDLE;
      undefine memory[x].local;
    case RSP_DONE:
      assert memory[x].phase = MEM_HELD "completion ack for an idle line";
      memory[x].phase := MEM_IDLE;
    else
      error "unexpected response at the memory controller";
    endswitch;
  endrule;
endruleset;

-- reads wait while a local transaction holds the line; write backs are taken at once
ruleset i: Slot do
  rule "memory request"
    i < memoryRequests.count & SetRoom(homeResponses)
    & (memoryRequests.slot[i].cmd = MEM_WR | memory[memoryRequests.slot[i].line].phase = MEM_IDLE)
  ==>
  var m: Message;
      r: Message;
      x: Line;
  begin
    m := memoryRequests.slot[i];
    Take(memoryRequests, i);
    x := m.line;
    switch m.cmd
    case MEM_RD, MEM_RDX:
      if local[x].state = CACHE_M then
        memory[x].value := local[x].value;
      end;
      if m.cmd = MEM_RDX then
        local[x].state := CACHE_I;
        undefine local[x].value;
      elsif local[x].state != CACHE_I then
        local[x].state := CACHE_S;
      end;
      r := NewMessage(RSP_DATA, 0, m.tag, x);
      r.value := memory[x].value;
      if COMPLETION_ACK then memory[x].phase := MEM_HELD; end;
    case MEM_WR:
      memory[x].value := m.value;
      r := NewMessage(RSP_DONE, 0, m.tag, x);
    else
      error "unexpected request at the memory controller";
    endswitch;
    Send(homeResponses, r);
  endrule;
endruleset;

-- home slice (directory)

rule "home request issue"
  homeRequestQueue.count > 0 & HomeClassFree() >= 2 & HomeOutputRoom()
==>
var m: Message;
    t: HomeTag;
    x: Line;
    tail: 0..HOME_SLOTS;
    matched: boolean;
begin
  m := homeRequestQueue.slot[0];
  Pop(homeRequestQueue);
  x := m.line;
  t := FreeHomeEntry();
  NewEntry(t, KIND_REQUEST, x);
  home[t].cmd := m.cmd;
  home[t].board := m.src;
  if m.cmd = WB then
    home[t].value := m.value;
    home[t].hasData := true;
  end;
  home[t].claim := true;
  claims := claims + 1;

  matched := false;
  tail := HOME_SLOTS;
  for u: HomeTag do
    if u != t & home[u].valid & Sector(home[u].line) = Sector(x)
       & (home[u].kind = KIND_REQUEST | home[u].kind = KIND_VICTIM) then
      matched := true;
      if home[u].tail then tail := u; end;
    end;
  end;
  home[t].tail := true;

  if matched then
    assert tail != HOME_SLOTS "sector match without a tail";
    home[tail].tail := false;
    home[t].blocked := true;
    home[t].waitOn := tail;
    ReleaseClaim(t);
  else
    RequestLookup(t);
  end;
endrule;

ruleset t: HomeTag do

  rule "home request replay"
    home[t].valid & home[t].kind = KIND_REQUEST & !home[t].looked & !home[t].blocked
    & HomeClassFree() >= 1 & HomeOutputRoom()
  ==>
  begin
    home[t].claim := true;
    claims := claims + 1;
    RequestLookup(t);
  endrule;

  rule "home install"
    home[t].valid & home[t].install & !WayBusy() & HomeOutputRoom()
  ==>
  begin
    home[t].install := false;
    if WayEmpty() then
      WriteWay(t);
    else
      Evict(t);
      WriteWay(t);
    end;
    ReleaseClaim(t);
  endrule;

  rule "home probe replay"
    home[t].valid & home[t].kind = KIND_MPROBE & !home[t].looked & !home[t].blocked
    & ProbeOutputRoom()
  ==>
  var u: 0..HOME_SLOTS;
  begin
    u := VictimOf(home[t].line);
    if u = HOME_SLOTS & PROBE_ORDER then u := AnsweredRequestOf(home[t].line); end;
    if u != HOME_SLOTS then
      home[t].blocked := true;
      home[t].waitOn := u;
    else
      ProbeLookup(t);
    end;
  endrule;

  rule "home completion"
    home[t].valid & home[t].looked & !home[t].blocked & !Owing(t) & !home[t].owesDone
    & !home[t].passing
    & !(home[t].responded & home[t].install) & CompletionRoom(t)
  ==>
  var r: Message;
  begin
    switch home[t].kind
    case KIND_REQUEST:
      if !home[t].responded then
        if home[t].cmd = WB then
          r := NewMessage(RSP_DONE, 0, LOCAL_TAG, home[t].line);
          if WRITE_BACK_ACK then
            r.reply := t;
            home[t].owesDone := true;
          end;
          Send(remoteResponses[home[t].board], r);
        else
          assert home[t].hasData "read completes without data";
          r := NewMessage(RSP_DATA, 0, LOCAL_TAG, home[t].line);
          r.value := home[t].value;
          r.excl := home[t].cmd = RD_EX;
          r.dirty := home[t].dirty & home[t].cmd = RD_EX;
          r.reply := t;
          Send(remoteResponses[home[t].board], r);
          home[t].owesDone := COMPLETION_ACK;
        end;
        home[t].responded := true;
      end;
      if !home[t].owesDone & !home[t].install then
        FreeEntry(t);
      end;
    case KIND_MPROBE:
      r := NewMessage(RSP_ACK, 0, 0, home[t].line);
      r.dirty := home[t].dirty;
      if home[t].dirty then r.value := home[t].value; end;
      Send(memoryResponses, r);
      FreeEntry(t);
    case KIND_VICTIM:
      if FLUSH_WRITE & home[t].dirty & !home[t].writing
         & (FLUSH_ALWAYS_WRITES | !ProbeWaitsOn(t)) then
        home[t].writing := true;
        AskMemory(t, MEM_WR);
      else
        FreeEntry(t);
      end;
    endswitch;
  endrule;

endruleset;

rule "home probe issue"
  homeProbeQueue.count > 0 & ProbeEntryFree() & ProbeOutputRoom()
==>
var m: Message;
    t: HomeTag;
    u: 0..HOME_SLOTS;
begin
  m := homeProbeQueue.slot[0];
  Pop(homeProbeQueue);
  t := FreeProbeEntry();
  NewEntry(t, KIND_MPROBE, m.line);
  home[t].cmd := m.cmd;
  u := VictimOf(m.line);
  if u = HOME_SLOTS & PROBE_ORDER then u := AnsweredRequestOf(m.line); end;
  if u != HOME_SLOTS then
    home[t].blocked := true;
    home[t].waitOn := u;
  else
    ProbeLookup(t);
  end;
endrule;

ruleset i: Slot do
  rule "home response"
    i < homeResponses.count & SetRoom(memoryResponses)
  ==>
  var m: Message;
      u: 0..HOME_SLOTS;
  begin
    m := homeResponses.slot[i];
    Take(homeResponses, i);
    alias e: home[m.tag] do
      assert e.valid "response to a free home entry";
      assert e.line = m.line | (e.kind = KIND_VICTIM & Sector(e.line) = Sector(m.line))
        "response for another line";
      if m.src != 0 & m.cmd = RSP_DONE then
        assert e.owesDone & m.src = e.board "unexpected completion ack";
        e.owesDone := false;
        Wake(m.tag, true);
      else
        assert e.owes[m.src] "response from a unit that owes none";
        e.owes[m.src] := false;
        if m.src != 0 & e.kind = KIND_REQUEST & !BoardsOwed(m.tag) then
          Wake(m.tag, true);
        end;
        u := PasserOf(m.tag);
        switch m.cmd
        case RSP_ACK:
          if m.dirty & u != HOME_SLOTS & PASS_TAKES_DIRTY then
            home[u].dirty := true;
            home[u].hasData := true;
            home[u].value := m.value;
            home[u].dataLine := m.dataLine;
          elsif m.dirty then
            e.dirty := true;
            e.hasData := true;
            e.value := m.value;
            e.dataLine := m.dataLine;
          end;
          if u != HOME_SLOTS & !BoardsOwed(m.tag) then
            home[u].passing := false;
            undefine home[u].readTag;
          end;
        case RSP_DATA:
          if !e.dirty then
            e.hasData := true;
            e.value := m.value;
          end;
          if COMPLETION_ACK then
            Send(memoryResponses, NewMessage(RSP_DONE, 0, 0, m.line));
          end;
        case RSP_DONE:
          assert e.kind = KIND_VICTIM | e.cmd = WB "write-back completion for a read";
        else
          error "unexpected response at the home";
        endswitch;
      end;
    end;
  endrule;
endruleset;

-- properties

invariant "single writer"
  forall x: Line do
    (Owns(local[x].state) ->
       forall b: Remote do socket[b][x].state = CACHE_I end)
    & forall b: Remote do
        (Owns(socket[b][x].state) ->
           local[x].state = CACHE_I
           & forall c: Remote do c = b | socket[c][x].state = CACHE_I end)
      end
    & forall b: Remote do
        forall c: Remote do
          b = c | !(socket[b][x].state = CACHE_O & socket[c][x].state = CACHE_O)
        end
      end
  end;

invariant "data value"
  forall x: Line do
    (Holds(local[x].state) -> local[x].value = lastWrite[x])
    & forall b: Remote do
        Holds(socket[b][x].state) -> socket[b][x].value = lastWrite[x]
      end
  end;

invariant "directory inclusion"
  forall b: Remote do
    forall x: Line do
      (Holds(socket[b][x].state) | socket[b][x].victim | rdc[b][x].state != RDC_I)
        -> Covered(b, x)
    end
  end;
