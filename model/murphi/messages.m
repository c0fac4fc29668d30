-- Fill, fault, replay and invalidation messages

const
  SLICE_COUNT: 2;
  WARP_COUNT: 1;
  UTLB_ENTRIES: 1;
  PMT_ENTRIES: 1;
  PAGE_COUNT: 2;
  WALKER_SLOTS: 2;
  L2_HIT_DEPTH: 1;
  FAULT_DEPTH: 1;
  EPOCH_COUNT: 4;
  -- walks, L2 results and installs under way at once, a cut of the state space
  IN_FLIGHT_LIMIT: 2;

  -- protocol rules under check; make model MODEL_BREAK=NAME sets one false
  EPOCH_COMPARE: true;
  STALE_MARKING: true;
  SCOPE_COVER: true;
  COVERED_ONLY: true;
  EVERY_HIT_MARKED: true;
  WALK_IDLE_RULE: true;
  DONE_CLEARED_AT_START: true;

type
  SliceId: scalarset(SLICE_COUNT);
  WarpId: scalarset(WARP_COUNT);
  Page: scalarset(PAGE_COUNT);
  WalkerSlot: scalarset(WALKER_SLOTS);
  UtlbIndex: 0..UTLB_ENTRIES-1;
  PmtIndex: 0..PMT_ENTRIES-1;

  -- Epochs are kept as their distance behind the top's epoch, modulo the
  -- counter size, so the model does not depend on the counter's value.
  Epoch: 0..EPOCH_COUNT-1;

  -- ghost age of a copy of a translation: OLD was read before the running
  -- invalidation started, DEAD before one that has completed
  Age: enum { FRESH, OLD, DEAD };

  -- INVAL_CMD scopes. Each page is the only one in its context.
  Scope: enum { SCOPE_ALL, SCOPE_CONTEXT, SCOPE_PAGE };

  -- an INVAL_CMD held as the pages that the slices and banks remove and the
  -- pages whose walks in flight the top marks stale
  Command: record
    removes: array [Page] of boolean;
    covers: array [Page] of boolean;
  end;

  UtlbEntry: record
    valid: boolean;
    page: Page;
    age: Age;
  end;

  PmtState: enum { FREE, UNSENT, SENT, FAULTED };

  PmtEntry: record
    state: PmtState;
    page: Page;
    waiters: array [WarpId] of boolean;
  end;

  WarpState: enum { IDLE, WAITING };

  -- a fill on its way to a micro-TLB write, with the ghost flag of its walk
  Write: record
    valid: boolean;
    page: Page;
    age: Age;
    epoch: Epoch;
    overtaken: boolean;
  end;

  Slice: record
    epoch: Epoch;
    utlb: array [UtlbIndex] of UtlbEntry;
    pmt: array [PmtIndex] of PmtEntry;
    warp: array [WarpId] of WarpState;
    install: Write;
  end;

  Bank: record
    epoch: Epoch;
    sweeping: boolean;
    to_sweep: array [Page] of boolean;
  end;

  L2Entry: record
    valid: boolean;
    age: Age;
  end;

  L2Hit: record
    page: Page;
    age: Age;
    epoch: Epoch;
    stale: boolean;
  end;

  WalkState: enum { WALK_NONE, WALK_QUEUED, WALK_ISSUED };

  -- A walker fill carries the top's epoch at its broadcast, so a walk keeps no
  -- epoch. The ghost flag overtaken marks a walk that an invalidation passed.
  Walk: record
    state: WalkState;
    stale: boolean;
    overtaken: boolean;
  end;

  -- the walk tag is the page, since one walk per page is in flight
  WalkerEntry: record
    valid: boolean;
    page: Page;
    fault: boolean;
    age: Age;
    orphan: boolean;
  end;

  FaultRecord: record
    valid: boolean;
    page: Page;
  end;

  SoftwareState: enum { SW_IDLE, SW_MUST_INVAL, SW_WAIT };

var
  slice: array [SliceId] of Slice;
  bank: Bank;
  l2: array [Page] of L2Entry;

  walk: array [Page] of Walk;
  walker: array [WalkerSlot] of WalkerEntry;
  drop_responses: boolean;
  l2_transit: L2Hit;
  l2_transit_valid: boolean;
  l2_hits: array [0..L2_HIT_DEPTH-1] of L2Hit;
  l2_hit_count: 0..L2_HIT_DEPTH;
  fault_buffer: array [0..FAULT_DEPTH-1] of FaultRecord;
  fault_overflow: boolean;
  replay_requested: boolean;

  inval_busy: boolean;
  inval_sent: boolean;
  inval: Command;
  inval_done: boolean;
  inval_refused: boolean;

  mapped: array [Page] of boolean;
  software: SoftwareState;
  software_command: Command;
  software_inval_running: boolean;
  resets: 0..1;

-- helpers

function Older(e: Epoch): Epoch;
begin
  return (e + 1) % EPOCH_COUNT;
end;

function InScope(page: Page): boolean;
begin
  return inval.removes[page];
end;

function WalkStale(page: Page): boolean;
begin
  return STALE_MARKING & (inval.covers[page] | !COVERED_ONLY);
end;

function HitStale(page: Page): boolean;
begin
  return STALE_MARKING & (inval.covers[page] | EVERY_HIT_MARKED);
end;

function InstallRoom(): boolean;
begin
  return forall s: SliceId do !slice[s].install.valid end;
end;

function InFlight(): 0..255;
var
  n: 0..255;
begin
  n := l2_hit_count;
  if l2_transit_valid then
    n := n + 1;
  end;
  for p: Page do
    if walk[p].state != WALK_NONE then
      n := n + 1;
    end;
  end;
  for i: WalkerSlot do
    if walker[i].valid & walker[i].orphan then
      n := n + 1;
    end;
  end;
  for s: SliceId do
    if slice[s].install.valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function Room(): boolean;
begin
  return InFlight() < IN_FLIGHT_LIMIT;
end;

procedure ClearUtlbEntry(var entry: UtlbEntry);
begin
  entry.valid := false;
  undefine entry.page;
  undefine entry.age;
end;

procedure ClearPmtEntry(var entry: PmtEntry);
begin
  entry.state := FREE;
  undefine entry.page;
  for w: WarpId do
    entry.waiters[w] := false;
  end;
end;

procedure ClearL2Entry(var entry: L2Entry);
begin
  entry.valid := false;
  undefine entry.age;
end;

procedure ClearWrite(var w: Write);
begin
  w.valid := false;
  undefine w.page;
  undefine w.age;
  undefine w.epoch;
  w.overtaken := false;
end;

procedure SetWrite(var w: Write; page: Page; age: Age; e: Epoch; overtaken: boolean);
begin
  assert !w.valid "fill overruns a write in progress";
  w.valid := true;
  w.page := page;
  w.age := age;
  w.epoch := e;
  w.overtaken := overtaken;
end;

procedure ClearWalk(var w: Walk);
begin
  w.state := WALK_NONE;
  w.stale := false;
  w.overtaken := false;
end;

procedure ClearCommand(var c: Command);
begin
  undefine c;
end;

-- decode a command for the context or the page of named; with one page in
-- each context, both reach that page alone
procedure DecodeCommand(var c: Command; scope: Scope; named: Page);
begin
  for p: Page do
    if scope = SCOPE_ALL then
      c.removes[p] := true;
      c.covers[p] := true;
    else
      c.removes[p] := p = named;
      c.covers[p] := SCOPE_COVER & p = named;
    end;
  end;
end;

procedure ClearWalker(var w: WalkerEntry);
begin
  w.valid := false;
  undefine w.page;
  undefine w.fault;
  undefine w.age;
  w.orphan := false;
end;

procedure PopL2Hit();
begin
  for i: 0..L2_HIT_DEPTH-1 do
    if i > 0 then
      l2_hits[i - 1] := l2_hits[i];
    end;
  end;
  undefine l2_hits[L2_HIT_DEPTH - 1];
  l2_hit_count := l2_hit_count - 1;
end;

-- move the ghost age of every copy of the invalidated page

procedure AgeCopy(var age: Age; page: Page; source: Age; target: Age);
begin
  if age = source & InScope(page) then
    age := target;
  end;
end;

procedure AgeAll(source: Age; target: Age);
begin
  for s: SliceId do
    for i: UtlbIndex do
      if slice[s].utlb[i].valid then
        AgeCopy(slice[s].utlb[i].age, slice[s].utlb[i].page, source, target);
      end;
    end;
    if slice[s].install.valid then
      AgeCopy(slice[s].install.age, slice[s].install.page, source, target);
    end;
  end;
  for p: Page do
    if l2[p].valid then
      AgeCopy(l2[p].age, p, source, target);
    end;
  end;
  if l2_transit_valid then
    AgeCopy(l2_transit.age, l2_transit.page, source, target);
  end;
  for i: 0..L2_HIT_DEPTH-1 do
    if i < l2_hit_count & !l2_hits[i].stale then
      AgeCopy(l2_hits[i].age, l2_hits[i].page, source, target);
    end;
  end;
  for i: WalkerSlot do
    if walker[i].valid & !walker[i].fault then
      AgeCopy(walker[i].age, walker[i].page, source, target);
    end;
  end;
end;

-- write to INVAL_CMD

procedure RefuseInvalCommand();
begin
  cover "INVAL_CMD write refused" true;
  inval_refused := true;
end;

procedure WriteInvalCommand(command: Command);
begin
  if inval_busy then
    RefuseInvalCommand();
  else
    inval_busy := true;
    inval_sent := false;
    inval := command;
    if DONE_CLEARED_AT_START then
      inval_done := false;
    end;
    AgeAll(FRESH, OLD);
  end;
end;

-- wake the waiters of one pending entry and free it

procedure WakeEntry(var s: Slice; i: PmtIndex);
begin
  for w: WarpId do
    if s.pmt[i].waiters[w] then
      assert s.warp[w] = WAITING "wake for a warp that is not waiting";
      s.warp[w] := IDLE;
    end;
  end;
  ClearPmtEntry(s.pmt[i]);
end;

-- broadcast commands, seen by every slice and the bank in one order

procedure BroadcastFill(page: Page; age: Age; e: Epoch; l2_write: boolean; overtaken: boolean);
var
  matched: boolean;
begin
  assert e <= 1 "a fill reaches the broadcast with an epoch older than the last two";
  assert !(e = 0 & (age = DEAD | (age = OLD & inval_sent)))
    "a fill read before the last invalidation carries the current epoch";
  for s: SliceId do
    matched := false;
    for i: PmtIndex do
      if slice[s].pmt[i].state != FREE & slice[s].pmt[i].page = page then
        cover "fill wakes a faulted entry" slice[s].pmt[i].state = FAULTED;
        WakeEntry(slice[s], i);
        matched := true;
      end;
    end;
    if matched then
      SetWrite(slice[s].install, page, age, e, overtaken);
    end;
  end;

  -- the bank drops a fill during its sweep, and compares the epoch otherwise
  if l2_write & !bank.sweeping & (!EPOCH_COMPARE | e = bank.epoch) then
    l2[page].valid := true;
    l2[page].age := age;
    cover "L2 stores the fill of a walk that an invalidation passed" overtaken;
  end;
  cover "L2 write refused by the epoch compare" l2_write & e != bank.epoch;
  cover "L2 result with an old epoch reaches the broadcast" e != 0;
end;

procedure BroadcastWake(page: Page);
begin
  for s: SliceId do
    for i: PmtIndex do
      if slice[s].pmt[i].state != FREE & slice[s].pmt[i].page = page then
        WakeEntry(slice[s], i);
      end;
    end;
  end;
end;

procedure BroadcastFault(page: Page);
var
  placed: boolean;
begin
  for s: SliceId do
    for i: PmtIndex do
      if (slice[s].pmt[i].state = UNSENT | slice[s].pmt[i].state = SENT)
         & slice[s].pmt[i].page = page then
        slice[s].pmt[i].state := FAULTED;
      end;
    end;
  end;

  -- one record per page
  if !exists i: 0..FAULT_DEPTH-1 do fault_buffer[i].valid & fault_buffer[i].page = page end then
    placed := false;
    for i := 0 to FAULT_DEPTH - 1 do
      if !placed & !fault_buffer[i].valid then
        fault_buffer[i].valid := true;
        fault_buffer[i].page := page;
        placed := true;
      end;
    end;
    if !placed then
      cover "fault buffer overflows" true;
      fault_overflow := true;
    end;
  end;
end;

procedure BroadcastInval();
begin
  assert inval_busy & !inval_sent "invalidation broadcast without a start";
  inval_sent := true;
  if !DONE_CLEARED_AT_START then
    inval_done := false;
  end;

  -- the top's epoch moves on, so every copy falls one further behind
  for s: SliceId do
    slice[s].epoch := Older(slice[s].epoch);
    if slice[s].install.valid then
      slice[s].install.epoch := Older(slice[s].install.epoch);
    end;
  end;
  bank.epoch := Older(bank.epoch);
  if l2_transit_valid then
    l2_transit.epoch := Older(l2_transit.epoch);
  end;
  for i: 0..L2_HIT_DEPTH-1 do
    if i < l2_hit_count & !l2_hits[i].stale then
      l2_hits[i].epoch := Older(l2_hits[i].epoch);
    end;
  end;

  -- mark the walks in flight that the command covers, and the queued L2 hits,
  -- but not a hit still on its way from the bank
  for p: Page do
    if walk[p].state = WALK_ISSUED & !walk[p].stale then
      if WalkStale(p) then
        walk[p].stale := true;
        walk[p].overtaken := false;
      else
        cover "walk in flight passed by an invalidation" true;
        walk[p].overtaken := true;
      end;
    end;
  end;
  for i: 0..L2_HIT_DEPTH-1 do
    if i < l2_hit_count & !l2_hits[i].stale & HitStale(l2_hits[i].page) then
      l2_hits[i].stale := true;
      undefine l2_hits[i].age;
      undefine l2_hits[i].epoch;
    end;
  end;

  -- clear the micro-TLBs at capture; installs already in flight still follow
  for s: SliceId do
    slice[s].epoch := 0;
    for i: UtlbIndex do
      if slice[s].utlb[i].valid & InScope(slice[s].utlb[i].page) then
        ClearUtlbEntry(slice[s].utlb[i]);
      end;
    end;
  end;

  assert !bank.sweeping "invalidation reaches a bank that is still sweeping";
  bank.sweeping := true;
  for p: Page do
    bank.to_sweep[p] := true;
  end;
end;

procedure BroadcastReplay();
begin
  for s: SliceId do
    for i: PmtIndex do
      if slice[s].pmt[i].state = FAULTED then
        slice[s].pmt[i].state := UNSENT;
      end;
    end;
  end;
end;

-- core_clk reset of the whole cluster

procedure ResetCluster();
begin
  for s: SliceId do
    slice[s].epoch := 0;
    for i: UtlbIndex do
      ClearUtlbEntry(slice[s].utlb[i]);
    end;
    for i: PmtIndex do
      ClearPmtEntry(slice[s].pmt[i]);
    end;
    for w: WarpId do
      slice[s].warp[w] := IDLE;
    end;
    ClearWrite(slice[s].install);
  end;

  bank.epoch := 0;
  bank.sweeping := false;
  for p: Page do
    bank.to_sweep[p] := false;
  end;

  for p: Page do
    ClearL2Entry(l2[p]);
    ClearWalk(walk[p]);
  end;
  undefine l2_transit;
  l2_transit_valid := false;
  for i: 0..L2_HIT_DEPTH-1 do
    undefine l2_hits[i];
  end;
  l2_hit_count := 0;
  for i := 0 to FAULT_DEPTH - 1 do
    fault_buffer[i].valid := false;
    undefine fault_buffer[i].page;
  end;
  fault_overflow := false;
  replay_requested := false;

  -- STATUS resets to 0
  inval_busy := false;
  inval_sent := false;
  ClearCommand(inval);
  inval_done := false;
  inval_refused := false;
  software_inval_running := false;
  drop_responses := WALK_IDLE_RULE;
end;

startstate "power on"
begin
  ResetCluster();
  drop_responses := false;
  for i: WalkerSlot do
    ClearWalker(walker[i]);
  end;
  for p: Page do
    mapped[p] := true;
  end;
  software := SW_IDLE;
  ClearCommand(software_command);
  resets := 0;
end;

-- SM request: hit, merge, allocate, or drop and wake at once when the table is full

ruleset s: SliceId; w: WarpId; p: Page do
  rule "request"
    slice[s].warp[w] = IDLE
  ==>
  var
    hit: boolean;
    merged: boolean;
    allocated: boolean;
  begin
    hit := false;
    for i: UtlbIndex do
      if slice[s].utlb[i].valid & slice[s].utlb[i].page = p then
        assert !hit "two micro-TLB entries hold one page";
        assert slice[s].utlb[i].age != DEAD
          "PA from a translation removed by a completed invalidation";
        hit := true;
      end;
    end;

    if !hit then
      merged := false;
      for i: PmtIndex do
        if slice[s].pmt[i].state != FREE & slice[s].pmt[i].page = p then
          slice[s].pmt[i].waiters[w] := true;
          merged := true;
        end;
      end;
      allocated := false;
      if !merged then
        for i: PmtIndex do
          if !allocated & slice[s].pmt[i].state = FREE then
            slice[s].pmt[i].state := UNSENT;
            slice[s].pmt[i].page := p;
            slice[s].pmt[i].waiters[w] := true;
            allocated := true;
          end;
        end;
      end;
      if merged | allocated then
        slice[s].warp[w] := WAITING;
      end;
    end;
  end;
endruleset;

-- miss through the crossbar to the L2 lookup, held off during a sweep

ruleset s: SliceId; i: PmtIndex do
  rule "bank lookup"
    slice[s].pmt[i].state = UNSENT & !bank.sweeping & !l2_transit_valid & Room()
  ==>
  var
    p: Page;
  begin
    p := slice[s].pmt[i].page;
    slice[s].pmt[i].state := SENT;
    if l2[p].valid then
      l2_transit.page := p;
      l2_transit.age := l2[p].age;
      l2_transit.epoch := bank.epoch;
      l2_transit.stale := false;
      l2_transit_valid := true;
    elsif walk[p].state = WALK_NONE then
      walk[p].state := WALK_QUEUED;
    end;
  end;
endruleset;

rule "L2 hit reaches the collector"
  l2_transit_valid & l2_hit_count < L2_HIT_DEPTH
==>
begin
  l2_hits[l2_hit_count] := l2_transit;
  l2_hit_count := l2_hit_count + 1;
  undefine l2_transit;
  l2_transit_valid := false;
end;

-- walk queue issues one walk at a time

ruleset p: Page; i: WalkerSlot do
  rule "issue walk"
    walk[p].state = WALK_QUEUED
    & !drop_responses
    & !walker[i].valid
    & !exists q: Page do walk[q].state = WALK_ISSUED end
  ==>
  begin
    walk[p].state := WALK_ISSUED;
    walk[p].stale := false;
    walk[p].overtaken := false;

    -- the walker reads the page table as it takes the walk
    walker[i].valid := true;
    walker[i].page := p;
    walker[i].fault := !mapped[p];
    if mapped[p] then
      walker[i].age := FRESH;
    end;
    walker[i].orphan := false;
  end;
endruleset;

-- walker responses come back in any order and go out on the next broadcast

ruleset i: WalkerSlot; p: Page do
  rule "walker response"
    walker[i].valid & walker[i].page = p & InstallRoom()
  ==>
  begin
    if drop_responses then
      cover "walker response dropped after a reset" walker[i].orphan;
    elsif walk[p].state = WALK_ISSUED then
      assert !walker[i].orphan "walker response from before the reset taken for a new walk";
      if walk[p].stale then
        cover "stale walk broadcast as a wake" true;
        BroadcastWake(p);
      elsif walker[i].fault then
        cover "fault of a walk that an invalidation passed is recorded" walk[p].overtaken;
        BroadcastFault(p);
      else
        BroadcastFill(p, walker[i].age, 0, true, walk[p].overtaken);
      end;
      ClearWalk(walk[p]);
    else
      assert !WALK_IDLE_RULE "walker response that matches no walk in flight";
    end;
    ClearWalker(walker[i]);
  end;
endruleset;

rule "walk_idle seen"
  drop_responses & forall i: WalkerSlot do !walker[i].valid end
==>
begin
  drop_responses := false;
end;

-- other sources of the fill arbiter, in any order

rule "broadcast invalidation"
  inval_busy & !inval_sent
==>
begin
  BroadcastInval();
end;

rule "broadcast replay"
  replay_requested
==>
begin
  BroadcastReplay();
  replay_requested := false;
end;

rule "broadcast L2 hit"
  l2_hit_count > 0 & InstallRoom()
==>
begin
  if l2_hits[0].stale then
    cover "stale L2 hit broadcast as a wake" true;
    BroadcastWake(l2_hits[0].page);
  else
    BroadcastFill(l2_hits[0].page, l2_hits[0].age, l2_hits[0].epoch, false, false);
  end;
  PopL2Hit();
end;

-- micro-TLB install: the entry of the page, else a free one, else victim v

ruleset s: SliceId; v: UtlbIndex do
  rule "install"
    slice[s].install.valid
  ==>
  var
    target: UtlbIndex;
    found: boolean;
  begin
    alias item: slice[s].install do
      cover "install refused by the epoch compare" item.epoch != slice[s].epoch;
      if !EPOCH_COMPARE | item.epoch = slice[s].epoch then
        found := false;
        for i: UtlbIndex do
          if !found & slice[s].utlb[i].valid & slice[s].utlb[i].page = item.page then
            target := i;
            found := true;
          end;
        end;
        for i: UtlbIndex do
          if !found & !slice[s].utlb[i].valid then
            target := i;
            found := true;
          end;
        end;
        if !found then
          target := v;
        end;
        slice[s].utlb[target].valid := true;
        slice[s].utlb[target].page := item.page;
        slice[s].utlb[target].age := item.age;
        cover "micro-TLB installs the fill of a walk that an invalidation passed" item.overtaken;
      end;
    end;
    ClearWrite(slice[s].install);
  end;
endruleset;

-- L2 sweep

ruleset p: Page do
  rule "bank sweeps a set"
    bank.sweeping & bank.to_sweep[p]
  ==>
  begin
    if l2[p].valid & InScope(p) then
      ClearL2Entry(l2[p]);
    end;
    bank.to_sweep[p] := false;

    -- take the new epoch only when the sweep has ended
    if !exists q: Page do bank.to_sweep[q] end then
      bank.sweeping := false;
      bank.epoch := 0;
    end;
  end;
endruleset;

-- every micro-TLB cleared with no install in flight, and the sweep ended; an
-- L2 result on its way to the collector lands sooner than any invalidation ends

-- A refused write changes nothing but INVAL_REFUSED, and software that reads
-- it while its own invalidation runs just goes on waiting. The model therefore
-- makes software's second write only at the end, where it must be repeated.
ruleset refused: boolean do
  rule "invalidation completes"
    inval_busy & inval_sent & !bank.sweeping & InstallRoom() & !l2_transit_valid
    & (refused -> (software = SW_WAIT & software_inval_running & !inval_refused))
  ==>
  begin
    if refused then
      RefuseInvalCommand();
    end;
    AgeAll(OLD, DEAD);
    software_inval_running := false;
    inval_busy := false;
    inval_sent := false;
    inval_done := true;
    ClearCommand(inval);

    -- software keeps its command only to write it again after a refusal
    if !inval_refused then
      ClearCommand(software_command);
    end;
  end;
endruleset;

-- software remaps or unmaps a page, writes a command that removes it and
-- waits for INVAL_DONE

ruleset p: Page; m: boolean; scope: Scope do
  rule "software remaps a page"
    software = SW_IDLE & resets = 0
  ==>
  begin
    mapped[p] := m;
    software := SW_MUST_INVAL;
    DecodeCommand(software_command, scope, p);
  end;
endruleset;

rule "software writes INVAL_CMD"
  software = SW_MUST_INVAL
==>
begin
  software_inval_running := !inval_busy;
  WriteInvalCommand(software_command);
  software := SW_WAIT;
end;

-- INVAL_BUSY and INVAL_DONE both low after an accepted write mean that a
-- core_clk reset dropped the invalidation together with every translation
rule "software reads STATUS"
  software = SW_WAIT & (inval_refused | inval_done | !inval_busy)
==>
begin
  if inval_refused then
    inval_refused := false;
    if !software_inval_running then
      software := SW_MUST_INVAL;
    end;
  else
    assert !software_inval_running "software reads INVAL_DONE before its invalidation has completed";
    cover "software finds both status bits low after a reset" !inval_done;
    software := SW_IDLE;
    ClearCommand(software_command);
  end;
end;

-- fault handler maps the faulted pages and asks for a replay

rule "fault handler"
  !replay_requested
  & (fault_overflow | exists i: 0..FAULT_DEPTH-1 do fault_buffer[i].valid end)
==>
begin
  for p: Page do
    if fault_overflow
       | exists i: 0..FAULT_DEPTH-1 do fault_buffer[i].valid & fault_buffer[i].page = p end then
      mapped[p] := true;
    end;
  end;
  for i := 0 to FAULT_DEPTH - 1 do
    fault_buffer[i].valid := false;
    undefine fault_buffer[i].page;
  end;
  fault_overflow := false;
  replay_requested := true;
end;

-- one core_clk reset, with walks still at the walker

rule "core_clk reset"
  resets = 0
==>
begin
  ResetCluster();
  for i: WalkerSlot do
    if walker[i].valid then
      walker[i].orphan := true;
      if !walker[i].fault & walker[i].age = OLD then
        walker[i].age := DEAD;
      end;
    end;
  end;
  resets := 1;
end;

-- invariants

cover "two slices wait on one page"
  exists s: SliceId do exists t: SliceId do s != t
    & exists i: PmtIndex do exists j: PmtIndex do
        slice[s].pmt[i].state != FREE & slice[t].pmt[j].state != FREE
        & slice[s].pmt[i].page = slice[t].pmt[j].page end end end end;

invariant "no micro-TLB holds a translation removed by a completed invalidation"
  forall s: SliceId do forall i: UtlbIndex do
    slice[s].utlb[i].valid -> slice[s].utlb[i].age != DEAD
  end end;

invariant "no L2 entry holds a translation removed by a completed invalidation"
  forall p: Page do
    l2[p].valid -> l2[p].age != DEAD
  end;

invariant "every waiting warp is in exactly one pending entry"
  forall s: SliceId do forall w: WarpId do
    (slice[s].warp[w] = WAITING ->
      exists i: PmtIndex do slice[s].pmt[i].state != FREE & slice[s].pmt[i].waiters[w] end)
    & (forall i: PmtIndex do forall j: PmtIndex do
        (i != j & slice[s].pmt[i].waiters[w]) -> !slice[s].pmt[j].waiters[w]
      end end)
    & (forall i: PmtIndex do
        slice[s].pmt[i].waiters[w] -> slice[s].warp[w] = WAITING
      end)
  end end;

invariant "one pending entry per page in a slice"
  forall s: SliceId do forall i: PmtIndex do forall j: PmtIndex do
    (i != j & slice[s].pmt[i].state != FREE & slice[s].pmt[j].state != FREE)
      -> slice[s].pmt[i].page != slice[s].pmt[j].page
  end end end;

invariant "epoch copies lag the top by at most one invalidation"
  (forall s: SliceId do slice[s].epoch <= 1 end) & bank.epoch <= 1;

-- the miss of every pending entry has a command on its way back to the slices
invariant "every pending entry has a way forward"
  forall s: SliceId do forall i: PmtIndex do
    (slice[s].pmt[i].state = SENT ->
      (walk[slice[s].pmt[i].page].state != WALK_NONE
       | (l2_transit_valid & l2_transit.page = slice[s].pmt[i].page)
       | exists j: 0..L2_HIT_DEPTH-1 do j < l2_hit_count & l2_hits[j].page = slice[s].pmt[i].page end))
    & (slice[s].pmt[i].state = FAULTED ->
      (fault_overflow | replay_requested
       | exists j: 0..FAULT_DEPTH-1 do fault_buffer[j].valid & fault_buffer[j].page = slice[s].pmt[i].page end))
  end end;
