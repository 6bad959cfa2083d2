-- Gardiner-RSF bank pipeline model, final revision

const
  DIE_COUNT : 2;
  REGION_COUNT : 3;
  WAY_COUNT : 2;
  TRACKER_COUNT : 1;
  BUFFER_COUNT : 2;
  OUTPUT_DEPTH : 2;
  COUNT_MAX : 2;
  REQUESTS_PER_DIE : 1;
  AHEAD_MAX : 1;
  PROVE_PROGRESS : 0;

  -- fix taken out, for the counterexample runs
  NO_FIX_REMOVED : 0;
  FINDING_15 : 15;
  FINDING_16 : 16;
  FINDING_17 : 17;
  FINDING_18 : 18;
  FINDING_20 : 20;
  FINDING_21 : 21;
  FINDING_L1 : 41;
  REMOVED : NO_FIX_REMOVED;

type
  Die : scalarset(DIE_COUNT);
  Region : scalarset(REGION_COUNT);
  Way : 0..WAY_COUNT-1;
  WayOrNone : 0..WAY_COUNT;
  TrackerSlot : 0..TRACKER_COUNT-1;
  TrackerOrNone : 0..TRACKER_COUNT;
  BufferSlot : 0..BUFFER_COUNT-1;
  BufferOrNone : 0..BUFFER_COUNT;
  Count : 0..COUNT_MAX;
  OutputIndex : 0..OUTPUT_DEPTH-1;
  OutputCount : 0..OUTPUT_DEPTH;
  InFlight : 0..8;
  Ahead : 0..AHEAD_MAX;

  OpKind : enum { NO_OP, READ, WRITE_BACK, CLEAN_DROP, FREE_OP };
  ReadState : enum { NO_READ, READ_QUEUED, READ_DIRECT };
  ReleaseState : enum { NO_RELEASE, RELEASE_QUEUED, RELEASE_DIRECT };
  FreePhase : enum { FREE_IDLE, FREE_ARMED, FREE_STARTED };

  Presence : array [Die] of boolean;
  HitVector : array [BufferSlot] of boolean;
  MatrixRow : array [TrackerSlot] of boolean;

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
  end;

  Stage : record
    op : Operation;
    data : SetCopy;
    hit : HitVector;
  end;

  Tracker : record
    valid : boolean;
    region : Region;
    die : Die;
    kind : OpKind;
  end;

  BufferEntry : record
    busy : boolean;
    launched : boolean;
    restored : boolean;
    collected : boolean;
    freeing : boolean;
    region : Region;
    count : Count;
    unacked : Presence;
    compared : boolean;
    row : MatrixRow;
    presence : Presence;
  end;

  FreeOperation : record
    phase : FreePhase;
    ahead : Ahead;
  end;

  DieRegion : record
    holds : boolean;
    read : ReadState;
    release : ReleaseState;
    invalidate : array [BufferSlot] of boolean;
  end;

  OutputQueue : record
    slot : array [OutputIndex] of TrackerOrNone;
    count : OutputCount;
  end;

var
  sram : SetCopy;
  cycle : 0..1;
  stalled : boolean;
  read_stage : Operation;
  correct_stage : Stage;
  decide_stage : Stage;
  write_stage : Stage;
  tracker : array [TrackerSlot] of Tracker;
  buffer : array [BufferSlot] of BufferEntry;
  free_operation : FreeOperation;
  output : OutputQueue;
  dies : array [Die] of array [Region] of DieRegion;
  restore_dis : boolean;

-- functions

function Evicting() : boolean;
begin
  return exists s : BufferSlot do buffer[s].busy end;
end;

function InCompare(s : BufferSlot) : boolean;
begin
  return buffer[s].busy & (!buffer[s].restored | REMOVED = FINDING_21);
end;

function Compare(g : Region) : HitVector;
var hit : HitVector;
begin
  for s : BufferSlot do
    hit[s] := InCompare(s) & buffer[s].region = g;
  end;
  return hit;
end;

function OnlyDie(p : Presence; d : Die) : boolean;
begin
  return forall e : Die do p[e] -> e = d end;
end;

function NoDie(p : Presence) : boolean;
begin
  return forall e : Die do !p[e] end;
end;

function FreeTracker() : TrackerOrNone;
begin
  for t : TrackerSlot do
    if !tracker[t].valid then
      return t;
    end;
  end;
  return TRACKER_COUNT;
end;

function FreeBuffer() : BufferOrNone;
begin
  for s : BufferSlot do
    if !buffer[s].busy then
      return s;
    end;
  end;
  return BUFFER_COUNT;
end;

function TrackerHolds(g : Region) : boolean;
begin
  return exists t : TrackerSlot do tracker[t].valid & tracker[t].region = g end;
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
  return op.kind != NO_OP & op.kind != FREE_OP;
end;

function RequestsInFlight() : InFlight;
var n : InFlight;
begin
  n := 0;
  if IsRequest(read_stage) then n := n + 1; end;
  if IsRequest(correct_stage.op) then n := n + 1; end;
  if IsRequest(decide_stage.op) then n := n + 1; end;
  return n;
end;

function CanStartRequest() : boolean;
begin
  return cycle = 0 & !stalled & output.count + RequestsInFlight() + 1 <= OUTPUT_DEPTH;
end;

function FreeWaiting() : boolean;
begin
  return cycle = 0 & !stalled & free_operation.phase = FREE_ARMED;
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

function InvalidateOpen(d : Die; g : Region) : boolean;
begin
  return exists s : BufferSlot do dies[d][g].invalidate[s] end;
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

procedure FreeSlot(s : BufferSlot);
begin
  undefine buffer[s];
  buffer[s].busy := false;
end;

procedure IdleFreeOperation();
begin
  undefine free_operation;
  free_operation.phase := FREE_IDLE;
end;

procedure PushOutput(t : TrackerOrNone);
begin
  if output.count = OUTPUT_DEPTH then
    error "output queue overflow";
  end;
  output.slot[output.count] := t;
  output.count := output.count + 1;
end;

-- destinations

procedure SendDirect(op : Operation; t : TrackerSlot);
begin
  tracker[t].valid := true;
  tracker[t].region := op.region;
  tracker[t].die := op.die;
  tracker[t].kind := op.kind;
  PushOutput(t);
  if op.kind = READ then
    dies[op.die][op.region].read := READ_DIRECT;
  else
    dies[op.die][op.region].release := RELEASE_DIRECT;
  end;
end;

procedure Fill(d : Die; g : Region; cache : boolean);
begin
  -- A fill during a back-invalidate is used once.
  if cache & !InvalidateOpen(d, g) then
    dies[d][g].holds := true;
  end;
  dies[d][g].read := NO_READ;
end;

procedure Complete(t : TrackerSlot);
begin
  if tracker[t].kind = READ then
    Fill(tracker[t].die, tracker[t].region, true);
  else
    dies[tracker[t].die][tracker[t].region].release := NO_RELEASE;
  end;
  undefine tracker[t];
  tracker[t].valid := false;

  -- clear the column in every written row
  for s : BufferSlot do
    if buffer[s].busy & !buffer[s].launched & buffer[s].compared then
      buffer[s].row[t] := false;
    end;
  end;
end;

procedure SendElsewhere(op : Operation; no_allocate : boolean);
begin
  PushOutput(TRACKER_COUNT);
  if op.kind = READ then
    Fill(op.die, op.region, !no_allocate);
  else
    -- Home completes a release in the message model, here at once.
    dies[op.die][op.region].release := NO_RELEASE;
  end;
end;

-- buffer entry and restore

procedure Enter(s : BufferSlot; e : Entry; op : Operation);
begin
  if op.kind != READ then
    error "a release moves a region into the buffer";
  end;
  undefine buffer[s];
  buffer[s].busy := true;
  buffer[s].launched := false;
  buffer[s].restored := false;
  buffer[s].collected := false;
  buffer[s].freeing := false;
  buffer[s].region := e.region;
  buffer[s].count := e.count;
  buffer[s].unacked := e.presence;
  buffer[s].compared := false;
  if REMOVED = FINDING_18 then
    buffer[s].presence := e.presence;
  end;
end;

procedure Restore(op : Operation; var c : SetCopy; w : Way; s : BufferSlot;
                  t : TrackerOrNone);
var d : Die;
    alone : boolean;
    direct : boolean;
begin
  d := op.die;
  c.way[w].valid := true;
  c.way[w].region := op.region;
  if REMOVED = FINDING_18 then
    c.way[w].presence := buffer[s].presence;
  else
    c.way[w].presence := buffer[s].unacked;
  end;
  c.way[w].presence[d] := true;
  c.way[w].count := buffer[s].count;
  c.lru := (w + 1) % WAY_COUNT;

  -- destination as for a hit on the restored entry
  alone := OnlyDie(buffer[s].unacked, d) | NoDie(buffer[s].unacked);
  direct := false;
  if op.kind = READ then
    CountUp(c.way[w].count);
    if OnlyDie(c.way[w].presence, d) & t != TRACKER_COUNT then
      SendDirect(op, t);
      direct := true;
    else
      SendElsewhere(op, false);
    end;
    if alone & t != TRACKER_COUNT & !direct then
      error "a die that restores a region alone goes direct";
    end;
  elsif op.kind = WRITE_BACK & OnlyDie(c.way[w].presence, d) & t != TRACKER_COUNT then
    SendDirect(op, t);
    CountDown(c.way[w].count);
  else
    SendElsewhere(op, false);
    if op.kind = CLEAN_DROP then
      CountDown(c.way[w].count);
    end;
  end;
  if c.way[w].count = 0 then
    FreeEntry(c, w);
  end;

  -- cancel before launch, else leave the compare
  if !buffer[s].launched & REMOVED != FINDING_16 then
    FreeSlot(s);
  else
    buffer[s].restored := true;
    if REMOVED != FINDING_21 then
      undefine buffer[s].count;
    end;
  end;
end;

-- decision stage

procedure FreeCollected();
begin
  for s : BufferSlot do
    if buffer[s].busy & buffer[s].freeing then
      if !buffer[s].collected then
        error "free operation finds a slot that is not collected";
      end;
      FreeSlot(s);
    end;
  end;
  IdleFreeOperation();
end;

procedure Decide(op : Operation; var c : SetCopy; hit : HitVector; var hold : boolean);
var w : WayOrNone;
    free : WayOrNone;
    t : TrackerOrNone;
    b : BufferOrNone;
    s : BufferOrNone;
    v : Way;
    d : Die;
    g : Region;
begin
  hold := false;
  if op.kind = FREE_OP then
    FreeCollected();
    return;
  end;

  d := op.die;
  g := op.region;
  if hit != Compare(g) then
    error "registered buffer hit differs from the slots at the decision";
  end;

  t := FreeTracker();
  s := FreeBuffer();
  w := WAY_COUNT;
  free := WAY_COUNT;
  b := BUFFER_COUNT;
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
  for i : BufferSlot do
    if hit[i] then
      if b != BUFFER_COUNT then
        error "region in two slots of the compare";
      end;
      b := i;
    end;
  end;
  v := c.lru;

  if b != BUFFER_COUNT then
    -- buffer hit
    if op.kind = READ & restore_dis then
      -- Without the no-allocate term a read with a way or a slot free caches
      -- a line of a region that only the slot tracks.
      SendElsewhere(op, REMOVED != FINDING_L1 | (free = WAY_COUNT & s = BUFFER_COUNT));
    elsif op.kind = READ | REMOVED = FINDING_15 then
      if free != WAY_COUNT then
        Restore(op, c, free, b, t);
      elsif s != BUFFER_COUNT then
        Enter(s, c.way[v], op);
        Restore(op, c, v, b, t);
      elsif REMOVED = FINDING_20 then
        hold := true;
      else
        SendElsewhere(op, true);
      end;
    else
      SendElsewhere(op, false);
    end;

  elsif w != WAY_COUNT then
    -- hit in the set
    if op.kind = READ then
      if OnlyDie(c.way[w].presence, d) & t != TRACKER_COUNT then
        SendDirect(op, t);
      else
        SendElsewhere(op, false);
      end;
      c.way[w].presence[d] := true;
      CountUp(c.way[w].count);
      c.lru := (w + 1) % WAY_COUNT;
    elsif op.kind = WRITE_BACK then
      if OnlyDie(c.way[w].presence, d) & t != TRACKER_COUNT then
        SendDirect(op, t);
        CountDown(c.way[w].count);
      else
        SendElsewhere(op, false);
      end;
    else
      SendElsewhere(op, false);
      CountDown(c.way[w].count);
    end;
    if c.way[w].count = 0 then
      FreeEntry(c, w);
    end;

  else
    -- miss
    if op.kind = READ then
      if free = WAY_COUNT & s != BUFFER_COUNT then
        Enter(s, c.way[v], op);
        free := v;
      end;
      if free != WAY_COUNT then
        if t != TRACKER_COUNT then
          SendDirect(op, t);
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
      else
        SendElsewhere(op, true);
      end;
    elsif op.kind = WRITE_BACK & t != TRACKER_COUNT then
      SendDirect(op, t);
    else
      SendElsewhere(op, false);
    end;
  end;
end;

-- victim buffer, once a cycle around the decision

procedure Launch(s : BufferSlot);
var g : Region;
begin
  if TrackerHolds(buffer[s].region) then
    error "a slot launches while the tracker holds a direct request to its region";
  end;
  buffer[s].launched := true;
  undefine buffer[s].compared;
  undefine buffer[s].row;
  g := buffer[s].region;
  for d : Die do
    if buffer[s].unacked[d] then
      if dies[d][g].invalidate[s] then
        error "back-invalidate while the slot has one open";
      end;
      dies[d][g].invalidate[s] := true;
    end;
  end;
end;

-- one clock cycle of the bank

procedure Clock(start : Operation);
var next_write : Stage;
    next_decide : Stage;
    next_correct : Stage;
    hold : boolean;
    ready : array [BufferSlot] of boolean;
begin
  if !stalled & read_stage.kind != NO_OP & write_stage.op.kind != NO_OP then
    error "SRAM read and write in one cycle";
  end;

  -- launch a drained slot from the registers
  for s : BufferSlot do
    ready[s] := buffer[s].busy & !buffer[s].launched & buffer[s].compared
                & forall t : TrackerSlot do !buffer[s].row[t] end;
  end;

  -- compare the entry that entered last cycle with the tracker
  for s : BufferSlot do
    if buffer[s].busy & !buffer[s].launched & !buffer[s].compared then
      for t : TrackerSlot do
        buffer[s].row[t] := REMOVED != FINDING_17
                            & tracker[t].valid & tracker[t].region = buffer[s].region;
      end;
      buffer[s].compared := true;
    end;
  end;

  -- collect a slot with every acknowledgement in
  for s : BufferSlot do
    if buffer[s].busy & buffer[s].launched & !buffer[s].collected & NoDie(buffer[s].unacked) then
      buffer[s].collected := true;
    end;
  end;

  -- write back
  if write_stage.op.kind != NO_OP then
    sram := write_stage.data;
  end;

  -- decide
  ClearStage(next_write);
  hold := false;
  if decide_stage.op.kind != NO_OP then
    next_write := decide_stage;
    Decide(next_write.op, next_write.data, next_write.hit, hold);
    undefine next_write.hit;
  end;
  restore_dis := false;

  -- A restore in the launch cycle cancels the slot, which wins over the launch.
  for s : BufferSlot do
    if ready[s] & buffer[s].busy & !buffer[s].launched then
      Launch(s);
    end;
  end;

  -- arm the free operation with the slots collected now
  if free_operation.phase = FREE_IDLE
     & exists s : BufferSlot do buffer[s].busy & buffer[s].collected end then
    for s : BufferSlot do
      if buffer[s].busy then
        buffer[s].freeing := buffer[s].collected;
      end;
    end;
    free_operation.phase := FREE_ARMED;
    free_operation.ahead := AHEAD_MAX;
  end;

  -- A buffer hit that waits for a slot holds the pipeline behind it.
  if hold then
    stalled := true;
    ClearStage(write_stage);
    return;
  end;
  stalled := false;

  -- correct, with the same-set bypass and the registered buffer compare
  next_decide := correct_stage;
  if next_decide.op.kind != NO_OP & write_stage.op.kind != NO_OP then
    next_decide.data := write_stage.data;
  end;
  if IsRequest(next_decide.op) then
    next_decide.hit := Compare(next_decide.op.region);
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
     & write_stage.op.kind = NO_OP then
    cycle := 0;
  end;
end;

startstate "reset"
begin
  for w : Way do
    FreeEntry(sram, w);
  end;
  sram.lru := 0;
  cycle := 0;
  stalled := false;
  ClearOperation(read_stage);
  ClearStage(correct_stage);
  ClearStage(decide_stage);
  ClearStage(write_stage);
  for t : TrackerSlot do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  for s : BufferSlot do
    FreeSlot(s);
  end;
  IdleFreeOperation();
  restore_dis := false;
  undefine output;
  output.count := 0;
  for d : Die do
    for g : Region do
      dies[d][g].holds := false;
      dies[d][g].read := NO_READ;
      dies[d][g].release := NO_RELEASE;
      for s : BufferSlot do
        dies[d][g].invalidate[s] := false;
      end;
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
  if FreeWaiting() then
    start.kind := FREE_OP;
    free_operation.phase := FREE_STARTED;
    undefine free_operation.ahead;
  end;
  Clock(start);
end;

-- A request that was queued when the free operation was armed starts first.
-- The model lets up to AHEAD_MAX requests go ahead at any armed start slot.
procedure StartRequest(op : Operation);
begin
  if FreeWaiting() then
    free_operation.ahead := free_operation.ahead - 1;
  end;
  Clock(op);
end;

function MayStart() : boolean;
begin
  return CanStartRequest() & (!FreeWaiting() | free_operation.ahead > 0);
end;

ruleset d : Die; g : Region do

  rule "clock cycle, die starts a read"
    MayStart()
    & !dies[d][g].holds & dies[d][g].read = NO_READ & dies[d][g].release = NO_RELEASE
    & Outstanding(d) < REQUESTS_PER_DIE
  ==>
    dies[d][g].read := READ_QUEUED;
    StartRequest(Request(READ, d, g));
  end;

  rule "clock cycle, die starts a write-back"
    MayStart()
    & dies[d][g].holds & dies[d][g].release = NO_RELEASE & Outstanding(d) < REQUESTS_PER_DIE
  ==>
    dies[d][g].holds := false;
    dies[d][g].release := RELEASE_QUEUED;
    StartRequest(Request(WRITE_BACK, d, g));
  end;

  rule "clock cycle, die starts a clean drop"
    MayStart()
    & dies[d][g].holds & dies[d][g].release = NO_RELEASE & Outstanding(d) < REQUESTS_PER_DIE
  ==>
    dies[d][g].holds := false;
    dies[d][g].release := RELEASE_QUEUED;
    StartRequest(Request(CLEAN_DROP, d, g));
  end;

endruleset;

-- CTRL.RESTORE_DIS

-- The bit is the bank copy as the next decision reads it, and software can
-- set it before any cycle. Only a read that hits the buffer reads it, so it
-- is set only while such a read waits in the decision stage and is cleared
-- by every cycle, which gives each decision a free value without counting
-- other states twice.
-- The variant of finding 20 keeps the bit clear, as A0 does. Setting it
-- would release the held read and hide the deadlock that the variant shows.
rule "software sets CTRL.RESTORE_DIS"
  REMOVED != FINDING_20 & !restore_dis
  & decide_stage.op.kind = READ & exists s : BufferSlot do decide_stage.hit[s] end
==>
  restore_dis := true;
end;

-- compute dies

-- A die drops a clean line as it acknowledges, which saves a step of the
-- search. A die in the presence that no longer holds the line covers the
-- die that reads the region again before it acknowledges.
ruleset d : Die; g : Region; s : BufferSlot do

  rule "die acknowledges a back-invalidate"
    dies[d][g].invalidate[s] & dies[d][g].read = NO_READ & dies[d][g].release = NO_RELEASE
  ==>
    dies[d][g].holds := false;
    dies[d][g].invalidate[s] := false;
    if !buffer[s].busy then
      error "acknowledgement to a free slot";
    elsif !buffer[s].launched | buffer[s].region != g | !buffer[s].unacked[d] then
      error "acknowledgement that the slot does not expect";
    end;
    buffer[s].unacked[d] := false;
  end;

endruleset;

-- egress and memory controller

rule "egress sends a flit"
  output.count > 0
==>
  -- The memory controller completes a direct request as it leaves. The
  -- message model covers a completion that comes later.
  if output.slot[0] != TRACKER_COUNT then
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
       | (exists s : BufferSlot do
            buffer[s].busy & buffer[s].region = g & buffer[s].unacked[d]
          end);
end;

function TrackedOnce(g : Region) : boolean;
var c : SetCopy;
    n : 0..WAY_COUNT+BUFFER_COUNT;
begin
  c := Current();
  n := 0;
  for w : Way do
    if c.way[w].valid & c.way[w].region = g then
      n := n + 1;
    end;
  end;
  for s : BufferSlot do
    if buffer[s].busy & !buffer[s].restored & buffer[s].region = g then
      n := n + 1;
    end;
  end;
  return n <= 1;
end;

invariant "every die that holds a line is in its region's presence"
  forall d : Die do forall g : Region do
    dies[d][g].holds -> InPresence(d, g)
  end end;

invariant "a region is in at most one way or live slot"
  forall g : Region do TrackedOnce(g) end;

invariant "no direct request to a launched slot's region until it is restored"
  forall s : BufferSlot do
    (buffer[s].busy & buffer[s].launched & !buffer[s].restored)
    -> !TrackerHolds(buffer[s].region)
  end;

invariant "a collected slot has every acknowledgement"
  forall s : BufferSlot do
    (buffer[s].busy & buffer[s].collected)
    -> forall d : Die do !buffer[s].unacked[d] & !dies[d][buffer[s].region].invalidate[s] end
  end;

-- The proof of this property runs past the time limit at the full size, so
-- only the cut-down run checks it. Deadlock is checked at every size.
liveness "every eviction ends"
  PROVE_PROGRESS = 0 | !Evicting();
