-- Gardiner-RSF bank pipeline model

const
  DIE_COUNT : 2;
  REGION_COUNT : 3;
  WAY_COUNT : 2;
  SLOT_COUNT : 1;
  OUTPUT_DEPTH : 2;
  COUNT_MAX : 2;
  REQUESTS_PER_DIE : 1;

  -- fix taken out, for the counterexample runs
  NO_FIX_REMOVED : 0;
  FINDING_2 : 2;
  FINDING_6 : 6;
  FINDING_7 : 7;
  NO_BYPASS : 11;
  REMOVED : NO_FIX_REMOVED;

type
  Die : scalarset(DIE_COUNT);
  Region : scalarset(REGION_COUNT);
  Way : 0..WAY_COUNT-1;
  WayOrNone : 0..WAY_COUNT;
  Slot : 0..SLOT_COUNT-1;
  SlotOrNone : 0..SLOT_COUNT;
  Count : 0..COUNT_MAX;
  OutputIndex : 0..OUTPUT_DEPTH-1;
  OutputCount : 0..OUTPUT_DEPTH;
  InFlight : 0..8;

  OpKind : enum { NO_OP, READ, WRITE_BACK, CLEAN_DROP, ENGINE_FINAL };
  ReadState : enum { NO_READ, READ_QUEUED, READ_DIRECT };
  ReleaseState : enum { NO_RELEASE, RELEASE_QUEUED, RELEASE_DIRECT };
  InvalidateState : enum { NO_INVALIDATE, INVALIDATE_SEEN };
  EnginePhase : enum { IDLE, DRAIN, ACKS, FINAL_WAIT, FINAL };

  Presence : array [Die] of boolean;

  Operation : record
    kind : OpKind;
    die : Die;
    region : Region;
  end;

  Entry : record
    valid : boolean;
    region : Region;
    presence : Presence;
    count : Count;
  end;

  SetCopy : record
    way : array [Way] of Entry;
    lru : Way;
    pending : boolean;
    victim : Way;
  end;

  Stage : record
    op : Operation;
    data : SetCopy;
  end;

  TrackerSlot : record
    valid : boolean;
    region : Region;
    die : Die;
    kind : OpKind;
  end;

  Engine : record
    phase : EnginePhase;
    victim_region : Region;
    victim_way : Way;
    victim_presence : Presence;
    pending_region : Region;
    pending_presence : Presence;
    pending_count : Count;
    waiting : Presence;
  end;

  DieRegion : record
    holds : boolean;
    read : ReadState;
    release : ReleaseState;
    invalidate : InvalidateState;
  end;

  OutputQueue : record
    slot : array [OutputIndex] of SlotOrNone;
    count : OutputCount;
  end;

var
  sram : SetCopy;
  cycle : 0..1;
  read_stage : Operation;
  correct_stage : Stage;
  decide_stage : Stage;
  write_stage : Stage;
  held : Stage;
  tracker : array [Slot] of TrackerSlot;
  engine : Engine;
  output : OutputQueue;
  dies : array [Die] of array [Region] of DieRegion;

-- functions

function Busy() : boolean;
begin
  return engine.phase != IDLE;
end;

function IsVictim(g : Region) : boolean;
begin
  return Busy() & engine.victim_region = g;
end;

function IsPending(g : Region) : boolean;
begin
  return Busy() & engine.pending_region = g;
end;

function OnlyDie(p : Presence; d : Die) : boolean;
begin
  return forall e : Die do p[e] -> e = d end;
end;

function FreeSlot() : SlotOrNone;
begin
  for s : Slot do
    if !tracker[s].valid then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function Current() : SetCopy;
begin
  if write_stage.op.kind != NO_OP then
    return write_stage.data;
  end;
  return sram;
end;

function IsRequest(op : Operation) : boolean;
begin
  return op.kind != NO_OP & op.kind != ENGINE_FINAL;
end;

function RequestsInFlight() : InFlight;
var n : InFlight;
begin
  n := 0;
  if IsRequest(read_stage) then n := n + 1; end;
  if IsRequest(correct_stage.op) then n := n + 1; end;
  if IsRequest(decide_stage.op) then n := n + 1; end;
  if IsRequest(held.op) then n := n + 1; end;
  return n;
end;

function CanStartRequest() : boolean;
begin
  return cycle = 0 & output.count + RequestsInFlight() + 1 <= OUTPUT_DEPTH;
end;

function FinalWaiting() : boolean;
begin
  return cycle = 0 & engine.phase = FINAL_WAIT;
end;

function Outstanding(d : Die) : 0..REGION_COUNT;
var n : 0..REGION_COUNT;
begin
  n := 0;
  for g : Region do
    if dies[d][g].read != NO_READ | dies[d][g].release != NO_RELEASE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure CountUp(var c : Count);
begin
  if c < COUNT_MAX then
    c := c + 1;
  end;
end;

procedure CountDown(var c : Count);
begin
  if c != COUNT_MAX & c > 0 then
    c := c - 1;
  end;
end;

function Request(kind : OpKind; d : Die; g : Region) : Operation;
var op : Operation;
begin
  op.kind := kind;
  op.die := d;
  op.region := g;
  return op;
end;

procedure ClearOperation(var op : Operation);
begin
  undefine op;
  op.kind := NO_OP;
end;

procedure ClearStage(var st : Stage);
begin
  undefine st;
  st.op.kind := NO_OP;
end;

procedure FreeEntry(var c : SetCopy; w : Way);
begin
  undefine c.way[w];
  c.way[w].valid := false;
end;

procedure IdleEngine();
begin
  undefine engine;
  engine.phase := IDLE;
end;

procedure PushOutput(s : SlotOrNone);
begin
  if output.count = OUTPUT_DEPTH then
    error "output queue overflow";
  end;
  output.slot[output.count] := s;
  output.count := output.count + 1;
end;

-- destinations

procedure SendDirect(op : Operation; s : Slot);
begin
  tracker[s].valid := true;
  tracker[s].region := op.region;
  tracker[s].die := op.die;
  tracker[s].kind := op.kind;
  PushOutput(s);
  if op.kind = READ then
    dies[op.die][op.region].read := READ_DIRECT;
  else
    dies[op.die][op.region].release := RELEASE_DIRECT;
  end;
end;

procedure Fill(d : Die; g : Region; cache : boolean);
begin
  -- A fill during a back-invalidate is used once.
  if cache & dies[d][g].invalidate != INVALIDATE_SEEN then
    dies[d][g].holds := true;
  end;
  dies[d][g].read := NO_READ;
end;

procedure Complete(s : Slot);
begin
  if tracker[s].kind = READ then
    Fill(tracker[s].die, tracker[s].region, true);
  else
    dies[tracker[s].die][tracker[s].region].release := NO_RELEASE;
  end;
  undefine tracker[s];
  tracker[s].valid := false;
end;

procedure SendElsewhere(op : Operation; no_allocate : boolean);
begin
  PushOutput(SLOT_COUNT);
  if op.kind = READ then
    Fill(op.die, op.region, !no_allocate);
  else
    -- Home completes a release in the message model, here at once.
    dies[op.die][op.region].release := NO_RELEASE;
  end;
end;

-- decision stage

procedure FinalWrite(var c : SetCopy);
var v : Way;
begin
  v := engine.victim_way;
  if !c.pending | c.victim != v then
    error "final write finds no eviction in its set";
  end;
  if engine.pending_count > 0 then
    c.way[v].valid := true;
    c.way[v].region := engine.pending_region;
    c.way[v].presence := engine.pending_presence;
    c.way[v].count := engine.pending_count;
  else
    FreeEntry(c, v);
  end;
  c.pending := false;
  undefine c.victim;
  c.lru := (v + 1) % WAY_COUNT;
  IdleEngine();
end;

procedure Decide(op : Operation; var c : SetCopy; var hold : boolean);
var w : WayOrNone;
    free : WayOrNone;
    s : SlotOrNone;
    d : Die;
    g : Region;
begin
  hold := false;
  if op.kind = ENGINE_FINAL then
    FinalWrite(c);
    return;
  end;

  d := op.die;
  g := op.region;
  s := FreeSlot();
  w := WAY_COUNT;
  free := WAY_COUNT;
  for i : Way do
    if c.way[i].valid & c.way[i].region = g then
      w := i;
    end;
  end;
  for i : Way do
    if !c.way[i].valid & free = WAY_COUNT then
      free := i;
    end;
  end;

  if IsVictim(g) & !(REMOVED = FINDING_2 & op.kind != READ) then
    SendElsewhere(op, true);

  elsif IsPending(g) then
    SendElsewhere(op, false);
    if op.kind = READ then
      engine.pending_presence[d] := true;
      CountUp(engine.pending_count);
    elsif op.kind = CLEAN_DROP then
      CountDown(engine.pending_count);
    end;

  elsif w != WAY_COUNT then
    -- hit
    if op.kind = READ then
      if OnlyDie(c.way[w].presence, d) & s != SLOT_COUNT then
        SendDirect(op, s);
      else
        SendElsewhere(op, false);
      end;
      c.way[w].presence[d] := true;
      CountUp(c.way[w].count);
      c.lru := (w + 1) % WAY_COUNT;
    elsif op.kind = WRITE_BACK then
      if OnlyDie(c.way[w].presence, d) & s != SLOT_COUNT then
        SendDirect(op, s);
        CountDown(c.way[w].count);
      else
        SendElsewhere(op, false);
      end;
    else
      SendElsewhere(op, false);
      CountDown(c.way[w].count);
    end;
    if c.way[w].count = 0 then
      if Busy() & c.pending & c.victim = w then
        error "victim way freed by a lookup";
      end;
      FreeEntry(c, w);
    end;

  else
    -- miss
    if op.kind = READ then
      if free != WAY_COUNT then
        if s != SLOT_COUNT then
          SendDirect(op, s);
        else
          SendElsewhere(op, false);
        end;
        c.way[free].valid := true;
        c.way[free].region := g;
        for e : Die do
          c.way[free].presence[e] := (e = d);
        end;
        c.way[free].count := 1;
        c.lru := (free + 1) % WAY_COUNT;
      elsif !Busy() then
        if s != SLOT_COUNT then
          SendDirect(op, s);
        else
          SendElsewhere(op, false);
        end;
        engine.phase := DRAIN;
        engine.victim_way := c.lru;
        engine.victim_region := c.way[c.lru].region;
        engine.victim_presence := c.way[c.lru].presence;
        engine.pending_region := g;
        for e : Die do
          engine.pending_presence[e] := (e = d);
        end;
        engine.pending_count := 1;
        c.pending := true;
        c.victim := c.lru;
      elsif REMOVED = FINDING_6 & held.op.kind = NO_OP then
        -- Hold the miss and replay it later with the copy it has.
        hold := true;
      else
        SendElsewhere(op, true);
      end;
    elsif op.kind = WRITE_BACK & s != SLOT_COUNT then
      SendDirect(op, s);
    else
      SendElsewhere(op, false);
    end;
  end;
end;

-- eviction engine, once a cycle, before the decision

procedure EngineStep();
var l : Region;
begin
  switch engine.phase
  case DRAIN:
    -- The tracker holds every direct request decided up to the last cycle.
    if forall s : Slot do tracker[s].valid -> tracker[s].region != engine.victim_region end then
      l := engine.victim_region;
      for d : Die do
        if engine.victim_presence[d] then
          if dies[d][l].invalidate != NO_INVALIDATE then
            error "back-invalidate while one is open";
          end;
          dies[d][l].invalidate := INVALIDATE_SEEN;
        end;
      end;
      engine.waiting := engine.victim_presence;
      engine.phase := ACKS;
    end;
  case ACKS:
    if forall d : Die do !engine.waiting[d] end then
      if REMOVED = FINDING_7 then
        -- The engine writes its set at once, outside the pipeline.
        if write_stage.op.kind = NO_OP then
          FinalWrite(sram);
        end;
      else
        engine.phase := FINAL_WAIT;
      end;
    end;
  else
  end;
end;

-- one clock cycle of the bank

procedure Clock(start : Operation);
var next_write : Stage;
    next_decide : Stage;
    next_correct : Stage;
    hold : boolean;
    replay : boolean;
begin
  if read_stage.kind != NO_OP & write_stage.op.kind != NO_OP then
    error "SRAM read and write in one cycle";
  end;

  EngineStep();

  -- write back
  if write_stage.op.kind != NO_OP then
    sram := write_stage.data;
  end;

  -- decide, or replay a held miss in a free decision slot
  replay := held.op.kind != NO_OP & !Busy() & decide_stage.op.kind = NO_OP
            & start.kind = NO_OP;
  ClearStage(next_write);
  if replay then
    next_write := held;
    ClearStage(held);
  else
    next_write := decide_stage;
  end;
  if next_write.op.kind != NO_OP then
    Decide(next_write.op, next_write.data, hold);
    if hold then
      held := next_write;
      ClearStage(next_write);
    end;
  end;

  -- correct, with the same-set bypass from the predecessor's decision
  next_decide := correct_stage;
  if next_decide.op.kind != NO_OP & write_stage.op.kind != NO_OP & REMOVED != NO_BYPASS then
    next_decide.data := write_stage.data;
  end;

  -- read
  ClearStage(next_correct);
  if read_stage.kind != NO_OP then
    next_correct.op := read_stage;
    next_correct.data := sram;
  end;

  write_stage := next_write;
  decide_stage := next_decide;
  correct_stage := next_correct;
  read_stage := start;
  cycle := 1 - cycle;

  -- An empty pipeline starts on the next even cycle, which is the same as a
  -- request that arrives one cycle later, so the parity is dropped.
  if read_stage.kind = NO_OP & correct_stage.op.kind = NO_OP & decide_stage.op.kind = NO_OP
     & write_stage.op.kind = NO_OP & held.op.kind = NO_OP then
    cycle := 0;
  end;
end;

startstate "reset"
begin
  for w : Way do
    FreeEntry(sram, w);
  end;
  sram.lru := 0;
  sram.pending := false;
  undefine sram.victim;
  cycle := 0;
  ClearOperation(read_stage);
  ClearStage(correct_stage);
  ClearStage(decide_stage);
  ClearStage(write_stage);
  ClearStage(held);
  for s : Slot do
    undefine tracker[s];
    tracker[s].valid := false;
  end;
  IdleEngine();
  undefine output;
  output.count := 0;
  for d : Die do
    for g : Region do
      dies[d][g].holds := false;
      dies[d][g].read := NO_READ;
      dies[d][g].release := NO_RELEASE;
      dies[d][g].invalidate := NO_INVALIDATE;
    end;
  end;
end;

-- clock

rule "clock cycle"
  true
==>
var start : Operation;
begin
  ClearOperation(start);
  if FinalWaiting() then
    start.kind := ENGINE_FINAL;
    engine.phase := FINAL;
  end;
  Clock(start);
end;

ruleset d : Die; g : Region do

  rule "clock cycle, die starts a read"
    CanStartRequest() & !FinalWaiting()
    & !dies[d][g].holds & dies[d][g].read = NO_READ & dies[d][g].release = NO_RELEASE
    & Outstanding(d) < REQUESTS_PER_DIE
  ==>
    dies[d][g].read := READ_QUEUED;
    Clock(Request(READ, d, g));
  end;

  rule "clock cycle, die starts a write-back"
    CanStartRequest() & !FinalWaiting()
    & dies[d][g].holds & dies[d][g].release = NO_RELEASE & Outstanding(d) < REQUESTS_PER_DIE
  ==>
    dies[d][g].holds := false;
    dies[d][g].release := RELEASE_QUEUED;
    Clock(Request(WRITE_BACK, d, g));
  end;

  rule "clock cycle, die starts a clean drop"
    CanStartRequest() & !FinalWaiting()
    & dies[d][g].holds & dies[d][g].release = NO_RELEASE & Outstanding(d) < REQUESTS_PER_DIE
  ==>
    dies[d][g].holds := false;
    dies[d][g].release := RELEASE_QUEUED;
    Clock(Request(CLEAN_DROP, d, g));
  end;

endruleset;

-- compute dies

ruleset d : Die; g : Region do

  rule "die invalidates a clean line"
    dies[d][g].invalidate = INVALIDATE_SEEN & dies[d][g].holds
  ==>
    dies[d][g].holds := false;
  end;

  rule "die acknowledges a back-invalidate"
    dies[d][g].invalidate = INVALIDATE_SEEN & !dies[d][g].holds
    & dies[d][g].read = NO_READ & dies[d][g].release = NO_RELEASE
  ==>
    dies[d][g].invalidate := NO_INVALIDATE;
    if engine.phase != ACKS then
      error "acknowledgement with no eviction waiting";
    elsif engine.victim_region != g | !engine.waiting[d] then
      error "acknowledgement that the engine does not expect";
    end;
    engine.waiting[d] := false;
  end;

endruleset;

-- egress and memory controller

rule "egress sends a flit"
  output.count > 0
==>
  -- The memory controller completes a direct request as it leaves. The
  -- message model covers a completion that comes later.
  if output.slot[0] != SLOT_COUNT then
    Complete(output.slot[0]);
  end;
  for i : OutputIndex do
    if i + 1 < output.count then
      output.slot[i] := output.slot[i + 1];
    end;
  end;
  undefine output.slot[output.count - 1];
  output.count := output.count - 1;
end;


-- properties

function InPresence(d : Die; g : Region) : boolean;
var c : SetCopy;
begin
  c := Current();
  return (exists w : Way do c.way[w].valid & c.way[w].region = g & c.way[w].presence[d] end)
       | (IsPending(g) & engine.pending_presence[d]);
end;

function TrackedOnce() : boolean;
var c : SetCopy;
begin
  c := Current();
  return (forall v : Way do forall w : Way do
            (v != w & c.way[v].valid & c.way[w].valid) -> c.way[v].region != c.way[w].region
          end end)
       & (forall w : Way do
            (Busy() & c.way[w].valid) -> c.way[w].region != engine.pending_region
          end);
end;

function VictimInPlace() : boolean;
var c : SetCopy;
begin
  c := Current();
  return !Busy()
       | (c.pending & c.victim = engine.victim_way
          & c.way[engine.victim_way].valid
          & c.way[engine.victim_way].region = engine.victim_region);
end;

function PendingMatchesEngine() : boolean;
var c : SetCopy;
begin
  c := Current();
  return c.pending = Busy();
end;

invariant "every die that holds a line is in its region's presence"
  forall d : Die do forall g : Region do
    dies[d][g].holds -> InPresence(d, g)
  end end;

invariant "no region tracked twice in a set"
  TrackedOnce();

invariant "the victim stays in its way until the engine frees it"
  VictimInPlace();

invariant "the pending flag is set exactly while the engine is busy"
  PendingMatchesEngine();

invariant "no direct request to the victim after back-invalidates"
  (engine.phase = ACKS | engine.phase = FINAL_WAIT | engine.phase = FINAL)
  -> forall s : Slot do tracker[s].valid -> tracker[s].region != engine.victim_region end;

liveness "every eviction ends"
  !Busy();
