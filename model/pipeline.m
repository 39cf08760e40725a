-- one set of the directory: two ways, three sectors competing for them
const
  HOME_ENTRIES: 4;
  PROBE_ENTRIES: 0;
  ENTRIES: HOME_ENTRIES + PROBE_ENTRIES;
  SECTORS: 3;
  WAYS: 2;
  NONE: ENTRIES;

  VICTIM_COMPARE: true;
  COMPLETION_MASK: true;
  BYPASS: true;

  -- tag epoch of release 1.2 at E = 1 bit: the epoch repeats after
  -- EPOCHS = 2**E core resets alone. A run has at most CORE_RESETS of them,
  -- the first in the start state, enough for a late response to outlive the
  -- alias bound. EPOCH_ADVANCE off keeps the epoch on a core reset, and
  -- EPOCH_COMPARE off takes the epoch out of the response check (make
  -- model-negative runs both and expects the epoch invariant to fail).
  EPOCHS: 2;
  CORE_RESETS: 2;
  EPOCH_ADVANCE: true;
  EPOCH_COMPARE: true;

type
  Entry: 0..ENTRIES - 1;
  EntryOrNone: 0..ENTRIES;
  Sector: 0..SECTORS - 1;
  Way: 0..WAYS - 1;
  Stage: 0..4;
  Epoch: 0..EPOCHS - 1;
  Resets: 0..CORE_RESETS;
  Generation: 0..CORE_RESETS - 1;
  Kind: enum { KIND_REQUEST, KIND_VICTIM, KIND_PROBE };
  OpKind: enum { OP_LOOKUP, OP_REPLAY, OP_INSTALL };

  WayData: record
    valid: boolean;
    sector: Sector;
    state: 0..1;
  end;

  -- lru names the way that the tree points to
  SetData: record
    way: array [Way] of WayData;
    lru: Way;
  end;

  Busy: array [Way] of boolean;

  Result: record
    data: SetData;
    hit: boolean;
    found: boolean;
    way: Way;
    evicts: boolean;
    victim: Sector;
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    entry: Entry;
    sector: Sector;
    probe: boolean;
    read: SetData;
    busy: Busy;
    write: SetData;
    evicts: boolean;
    victim: Sector;
  end;

  PendingEntry: record
    valid: boolean;
    kind: Kind;
    sector: Sector;
    looked: boolean;
    blocked: boolean;
    waitOn: Entry;
    tail: boolean;
    owes: boolean;
    holdsWay: boolean;
    way: Way;
    install: boolean;
    ready: boolean;
    claim: boolean;
    busyInPipe: boolean;
    older: array [Entry] of boolean;
    epoch: Epoch;
  end;

  Arrival: record
    valid: boolean;
    sector: Sector;
  end;

var
  table: array [Entry] of PendingEntry;
  reserved: 0..HOME_ENTRIES;
  probeReserved: boolean;
  grant: Op;
  stage: array [Stage] of Op;
  macro: SetData;
  shadow: SetData;
  requestQueue: Arrival;
  probeQueue: Arrival;
  epoch: Epoch;
  -- ghost state: core resets alone so far, and the epoch of each generation
  -- that a core reset ended, which its late responses carry
  resets: Resets;
  ended: array [Generation] of Epoch;

-- table

function HomeFree(): 0..HOME_ENTRIES;
var n: 0..HOME_ENTRIES;
begin
  n := 0;
  for t := 0 to HOME_ENTRIES - 1 do
    if !table[t].valid then n := n + 1; end;
  end;
  if n < reserved then return 0; end;
  return n - reserved;
end;

function FreeHome(): Entry;
begin
  for t := 0 to HOME_ENTRIES - 1 do
    if !table[t].valid then return t; end;
  end;
  error "no home entry left for a reservation";
end;

function FreeProbe(): EntryOrNone;
begin
  if PROBE_ENTRIES > 0 & !table[ENTRIES - 1].valid then return ENTRIES - 1; end;
  return NONE;
end;

procedure Vacate(t: Entry);
begin
  undefine table[t];
  table[t].valid := false;
end;

procedure Open(t: Entry; kind: Kind; x: Sector);
begin
  undefine table[t];
  table[t].valid := true;
  table[t].kind := kind;
  table[t].sector := x;
  table[t].looked := false;
  table[t].blocked := false;
  table[t].tail := false;
  table[t].owes := false;
  table[t].holdsWay := false;
  table[t].install := false;
  table[t].ready := false;
  table[t].claim := false;
  table[t].busyInPipe := false;
  for u: Entry do
    table[t].older[u] := u != t & table[u].valid & table[u].kind = KIND_REQUEST;
  end;
end;

procedure ReleaseClaim(t: Entry);
begin
  if table[t].claim then
    table[t].claim := false;
    reserved := reserved - 1;
  end;
end;

function Complete(t: Entry): boolean;
begin
  return table[t].valid & table[t].looked & !table[t].blocked & !table[t].owes
       & !table[t].install & !table[t].busyInPipe;
end;

function TailOf(x: Sector; masked: EntryOrNone): EntryOrNone;
begin
  for u: Entry do
    if u != masked & table[u].valid & table[u].sector = x & table[u].tail then return u; end;
  end;
  return NONE;
end;

function VictimOf(x: Sector; masked: EntryOrNone): EntryOrNone;
begin
  for u: Entry do
    if u != masked & table[u].valid & table[u].kind = KIND_VICTIM & table[u].sector = x then
      return u;
    end;
  end;
  return NONE;
end;

function BusyMask(): Busy;
var b: Busy;
begin
  for w: Way do b[w] := false; end;
  for u: Entry do
    if table[u].valid & table[u].holdsWay then b[table[u].way] := true; end;
  end;
  return b;
end;

-- response path: the low bits of the tid name the entry and the upper bits
-- the epoch. A response of another epoch, to a free entry or to one that
-- does not expect it is dropped (and counted as RESP, which is not modelled).
function Counts(tagEpoch: Epoch; t: Entry): boolean;
begin
  return (!EPOCH_COMPARE | tagEpoch = epoch) & table[t].valid & table[t].owes;
end;

-- state update of one operation on the set as read in S2

function Apply(d: SetData; busy: Busy; kind: OpKind; probe: boolean; x: Sector): Result;
var r: Result;
    v: Way;
begin
  undefine r;
  r.data := d;
  r.hit := false;
  r.found := false;
  r.evicts := false;

  if kind != OP_INSTALL then
    for w: Way do
      if d.way[w].valid & d.way[w].sector = x then
        r.hit := true;
        r.way := w;
      end;
    end;
  end;

  if r.hit then
    r.found := true;
    r.data.way[r.way].state := 1 - d.way[r.way].state;
    r.data.lru := 1 - r.way;
    return r;
  end;

  if probe then return r; end;

  -- invalid way first, then the pseudo-LRU choice among ways not busy
  for w: Way do
    if !r.found & !d.way[w].valid then
      r.found := true;
      r.way := w;
    end;
  end;
  if !r.found then
    v := d.lru;
    if !busy[v] then
      r.found := true;
      r.way := v;
    elsif !busy[1 - v] then
      r.found := true;
      r.way := 1 - v;
    end;
  end;
  if !r.found then return r; end;

  if d.way[r.way].valid then
    r.evicts := true;
    r.victim := d.way[r.way].sector;
  end;
  r.data.way[r.way].valid := true;
  r.data.way[r.way].sector := x;
  r.data.way[r.way].state := 0;
  r.data.lru := 1 - r.way;
  return r;
end;

-- cycle

procedure S0(masked: EntryOrNone; var written: EntryOrNone);
var t: Entry;
    tail: EntryOrNone;
    victim: EntryOrNone;
    matched: boolean;
begin
  alias op: stage[0] do
    if !op.valid then return; end;

    if op.kind = OP_LOOKUP & !op.probe then
      t := FreeHome();
      reserved := reserved - 1;
      Open(t, KIND_REQUEST, op.sector);
      table[t].claim := true;
      op.entry := t;
      matched := false;
      for u: Entry do
        if u != t & u != masked & table[u].valid & table[u].sector = op.sector
           & (table[u].kind = KIND_REQUEST | table[u].kind = KIND_VICTIM) then
          matched := true;
        end;
      end;
      tail := TailOf(op.sector, masked);
      table[t].tail := true;
      if matched then
        assert tail != NONE "sector match without a tail";
        table[tail].tail := false;
        table[t].blocked := true;
        table[t].waitOn := tail;
      end;
    elsif op.kind = OP_LOOKUP & op.probe then
      t := FreeProbe();
      probeReserved := false;
      Open(t, KIND_PROBE, op.sector);
      op.entry := t;
      victim := VictimOf(op.sector, masked);
      if victim != NONE then
        table[t].blocked := true;
        table[t].waitOn := victim;
      end;
    elsif op.kind = OP_REPLAY then
      t := op.entry;
      victim := VictimOf(op.sector, masked);
      if victim != NONE then
        table[t].blocked := true;
        table[t].waitOn := victim;
      end;
    else
      t := op.entry;
    end;

    written := t;
    if table[t].blocked then
      ReleaseClaim(t);
      table[t].busyInPipe := false;
      undefine op;
      op.valid := false;
    else
      table[t].busyInPipe := true;
    end;
  end;
end;

procedure S2();
var x: Sector;
begin
  alias op: stage[2] do
    if !op.valid then return; end;
    if BYPASS & stage[4].valid then
      op.read := stage[4].write;
    else
      op.read := macro;
    end;
    op.busy := BusyMask();

    -- the op issued before the victim entry of the op in S4 existed
    if VICTIM_COMPARE & op.kind != OP_INSTALL & stage[4].valid & stage[4].evicts
       & stage[4].victim = op.sector then
      alias e: table[op.entry] do
        e.blocked := true;
        e.waitOn := VictimOf(op.sector, NONE);
        assert e.waitOn != NONE "victim compare without a victim entry";
        e.busyInPipe := false;
        ReleaseClaim(op.entry);
      end;
      undefine op;
      op.valid := false;
    end;
  end;
end;

procedure S3();
var r: Result;
    s: Result;
    t: Entry;
    v: Entry;
begin
  alias op: stage[3] do
    if !op.valid then return; end;
    t := op.entry;

    -- order: nothing older of the sector may still be pending
    if op.kind != OP_INSTALL & !op.probe then
      for u: Entry do
        if u != t & table[u].valid & table[u].sector = op.sector then
          assert !(table[u].kind = KIND_VICTIM) "lookup while a victim of the sector is pending";
          assert !(table[u].kind = KIND_REQUEST & table[u].looked)
            "lookup while an older request of the sector is pending";
          assert !table[t].older[u] | table[u].kind != KIND_REQUEST
            "lookup ahead of an older request of the sector";
        end;
      end;
    end;

    r := Apply(op.read, op.busy, op.kind, op.probe, op.sector);
    s := Apply(shadow, op.busy, op.kind, op.probe, op.sector);
    assert r.data = s.data & r.evicts = s.evicts "array differs from the operations in issue order";
    shadow := s.data;

    op.write := r.data;
    op.evicts := r.evicts;
    if r.evicts then op.victim := r.victim; end;

    alias e: table[t] do
      e.busyInPipe := false;
      e.looked := true;
      if op.kind = OP_INSTALL then
        e.ready := false;
      else
        e.owes := r.found;
        e.epoch := epoch;
      end;

      if r.found then
        for u: Entry do
          assert !(u != t & table[u].valid & table[u].holdsWay & table[u].way = r.way & r.evicts)
            "victim way holds a transaction";
        end;
        e.holdsWay := true;
        e.way := r.way;
        e.install := false;
      elsif !op.probe then
        e.install := true;
      end;

      if r.evicts then
        v := FreeHome();
        assert e.claim "eviction without a claimed entry";
        e.claim := false;
        reserved := reserved - 1;
        Open(v, KIND_VICTIM, r.victim);
        table[v].looked := true;
        table[v].owes := true;
        table[v].epoch := epoch;
        table[v].tail := TailOf(r.victim, NONE) = NONE;
      end;

      if !e.install then ReleaseClaim(t); end;
    end;
  end;
end;

-- the entry written in S0 in the same cycle is not seen by the wakeup
procedure Free(t: Entry; written: EntryOrNone);
begin
  for u: Entry do
    if u != written & table[u].valid & table[u].blocked & table[u].waitOn = t then
      table[u].blocked := false;
      undefine table[u].waitOn;
      table[u].ready := true;
    end;
    if table[u].valid & table[u].install then
      table[u].ready := true;
    end;
    table[u].older[t] := false;
  end;
  Vacate(t);
end;

procedure Arbitrate();
var replay: EntryOrNone;
begin
  undefine grant;
  grant.valid := false;

  -- the next op reaches S0 in a cycle with S1 and S3 empty
  if stage[0].valid | stage[2].valid then return; end;

  if probeQueue.valid & !probeReserved & FreeProbe() != NONE then
    grant.valid := true;
    grant.kind := OP_LOOKUP;
    grant.probe := true;
    grant.sector := probeQueue.sector;
    probeReserved := true;
    undefine probeQueue;
    probeQueue.valid := false;
    return;
  end;

  replay := NONE;
  for u: Entry do
    if replay = NONE & table[u].valid & table[u].ready & !table[u].blocked & !table[u].busyInPipe then
      if table[u].install | table[u].kind = KIND_PROBE | HomeFree() >= 1 then
        replay := u;
      end;
    end;
  end;
  if replay != NONE then
    alias e: table[replay] do
      grant.valid := true;
      grant.entry := replay;
      grant.sector := e.sector;
      grant.probe := e.kind = KIND_PROBE;
      e.ready := false;
      e.busyInPipe := true;
      if e.install then
        grant.kind := OP_INSTALL;
      else
        grant.kind := OP_REPLAY;
        if e.kind = KIND_REQUEST then
          e.claim := true;
          reserved := reserved + 1;
        end;
      end;
    end;
    return;
  end;

  if requestQueue.valid & HomeFree() >= 2 then
    grant.valid := true;
    grant.kind := OP_LOOKUP;
    grant.probe := false;
    grant.sector := requestQueue.sector;
    reserved := reserved + 2;
    undefine requestQueue;
    requestQueue.valid := false;
  end;
end;

function Quiet(): boolean;
begin
  for t: Entry do
    if table[t].valid then return false; end;
  end;
  for s: Stage do
    if stage[s].valid then return false; end;
  end;
  return !grant.valid;
end;

-- what a core reset empties and zeroes, as at power-on
procedure ClearCore();
begin
  for t: Entry do Vacate(t); end;
  reserved := 0;
  probeReserved := false;
  undefine grant;
  grant.valid := false;
  for s: Stage do
    undefine stage[s];
    stage[s].valid := false;
  end;
  undefine macro;
  for w: Way do macro.way[w].valid := false; end;
  macro.lru := 0;
  shadow := macro;
  undefine requestQueue;
  requestQueue.valid := false;
  undefine probeQueue;
  probeQueue.valid := false;
end;

-- core_rst_n alone, with the array initialization that follows: no response
-- arrives before it ends, for want of input credits
procedure CoreReset();
begin
  ended[resets] := epoch;
  resets := resets + 1;
  if EPOCH_ADVANCE then epoch := (epoch + 1) % EPOCHS; end;
  ClearCore();
end;

-- power-on (both resets) clears the epoch, and the first core reset alone
-- follows before any traffic: traffic before it would only add late
-- responses, and late responses may name any entry anyway
startstate
  ClearCore();
  epoch := 0;
  resets := 0;
  undefine ended;
  CoreReset();
endstartstate;

rule "core reset"
  resets < CORE_RESETS
==>
begin
  CoreReset();
endrule;

ruleset x: Sector do
  rule "request arrives"
    !requestQueue.valid
  ==>
  begin
    requestQueue.valid := true;
    requestQueue.sector := x;
  endrule;

  rule "probe arrives"
    PROBE_ENTRIES > 0 & !probeQueue.valid
  ==>
  begin
    probeQueue.valid := true;
    probeQueue.sector := x;
  endrule;
endruleset;

ruleset t: Entry do
  rule "response"
    table[t].valid & table[t].owes & !table[t].busyInPipe
  ==>
  begin
    assert Counts(table[t].epoch, t) "response of an open transaction dropped";
    table[t].owes := false;
  endrule;
endruleset;

rule "clock"
  true
==>
var completing: EntryOrNone;
    written: EntryOrNone;
begin
  completing := NONE;
  written := NONE;
  for t: Entry do
    if completing = NONE & Complete(t) then completing := t; end;
  end;

  S2();
  S3();
  if stage[4].valid then macro := stage[4].write; end;
  S0(COMPLETION_MASK ? completing : NONE, written);
  if completing != NONE then Free(completing, written); end;

  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := stage[0];
  stage[0] := grant;
  Arbitrate();
endrule;

-- while a core reset is left, it reaches a quiet state at once
liveness "all done"
  Quiet() | resets < CORE_RESETS;

-- Late responses: each generation g < resets that a core reset ended may
-- still have responses on the link, to any entry index, arriving at any
-- time after the reset. One that is dropped changes no modelled state, so
-- instead of letting each arrive, every state is checked for one that the
-- response path would count. resets - g is the number of core resets alone
-- since it was sent, and within the alias bound it must not count.
invariant "no late response counted within the alias bound"
  forall t: Entry do
    table[t].valid & table[t].owes ->
      forall g: Generation do
        g < resets & resets - g < EPOCHS -> !Counts(ended[g], t)
      end
  end;

-- the check is not vacuous: a late response within the bound can name an
-- entry that owes a response
cover "late response meets an entry that owes a response"
  exists t: Entry do
    table[t].valid & table[t].owes &
      exists g: Generation do
        g < resets & resets - g < EPOCHS
      end
  end;

-- and the bound is tight: one that outlives it would be counted like a live one
cover "late response outliving the alias bound counted"
  exists t: Entry do
    table[t].valid & table[t].owes &
      exists g: Generation do
        g < resets & resets - g >= EPOCHS & Counts(ended[g], t)
      end
  end;
