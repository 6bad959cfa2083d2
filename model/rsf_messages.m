-- Gardiner-RSF message model

const
  DIE_COUNT : 2;
  LINE_COUNT : 2;
  WAY_COUNT : 1;
  SLOT_COUNT : 1;
  FIFO_DEPTH : 2;
  COUNT_MAX : 2;
  REQUESTS_PER_DIE : 1;

  -- fix taken out, for the counterexample runs
  NO_FIX_REMOVED : 0;
  FINDING_1 : 1;
  FINDING_3 : 3;
  FINDING_4 : 4;
  CASE_1 : 11;
  CASE_2 : 12;
  CASE_3 : 13;
  CASE_4 : 14;
  REMOVED : NO_FIX_REMOVED;

type
  Die : scalarset(DIE_COUNT);
  Line : scalarset(LINE_COUNT);
  Way : 0..WAY_COUNT-1;
  WayOrNone : 0..WAY_COUNT;
  Slot : 0..SLOT_COUNT-1;
  SlotOrNone : 0..SLOT_COUNT;
  Count : 0..COUNT_MAX;
  FifoIndex : 0..FIFO_DEPTH-1;
  FifoCount : 0..FIFO_DEPTH;
  DirectIndex : 0..SLOT_COUNT-1;
  DirectCount : 0..SLOT_COUNT;
  WriteBackIndex : 0..1;
  WriteBackCount : 0..2;

  Opcode : enum { NO_OP, READ_SHARED, READ_UNIQUE, WRITE_BACK, CLEAN_DROP };
  CacheState : enum { INVALID, SHARED, OWNED, MODIFIED };
  FillKind : enum { NO_FILL, FILL_SHARED, FILL_UNIQUE, FILL_ONCE, FILL_RETRY };
  InvalidateState : enum { NO_INVALIDATE, INVALIDATE_SENT, INVALIDATE_SEEN };
  EnginePhase : enum { IDLE, DRAIN, ACKS };

  Presence : array [Die] of boolean;

  Request : record
    op : Opcode;
    line : Line;
    fresh : boolean;
  end;

  Ingress : record
    entry : array [FifoIndex] of Request;
    count : FifoCount;
  end;

  Entry : record
    valid : boolean;
    line : Line;
    presence : Presence;
    count : Count;
  end;

  TrackerSlot : record
    valid : boolean;
    line : Line;
    done : boolean;
  end;

  DirectRequest : record
    die : Die;
    op : Opcode;
    line : Line;
    slot : Slot;
    fresh : boolean;
  end;

  DirectQueue : record
    entry : array [DirectIndex] of DirectRequest;
    count : DirectCount;
  end;

  Engine : record
    phase : EnginePhase;
    victim_way : Way;
    victim_line : Line;
    has_pending : boolean;
    pending_line : Line;
    pending_presence : Presence;
    pending_count : Count;
    waiting : Presence;
  end;

  DieLine : record
    state : CacheState;
    fresh : boolean;
    reading : Opcode;
    writebacks : WriteBackCount;
    dropping : boolean;
    fill : FillKind;
    fill_fresh : boolean;
    invalidate : InvalidateState;
    acknowledged : boolean;
  end;

  HomeWriteBack : record
    valid : boolean;
    fresh : boolean;
  end;

  HomeLine : record
    read : Opcode;
    no_allocate : boolean;
    writeback : array [WriteBackIndex] of HomeWriteBack;
    drops : WriteBackCount;
  end;

var
  memory : array [Line] of boolean;
  dies : array [Die] of array [Line] of DieLine;
  ingress : array [Die] of Ingress;
  ways : array [Way] of Entry;
  lru : Way;
  tracker : array [Slot] of TrackerSlot;
  engine : Engine;
  direct : DirectQueue;
  home : array [Die] of array [Line] of HomeLine;
  forward : array [Die] of array [Die] of array [Line] of Opcode;
  parked : boolean;
  parked_die : Die;

-- functions

function IsRead(op : Opcode) : boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE;
end;

function IsDirty(state : CacheState) : boolean;
begin
  return state = OWNED | state = MODIFIED;
end;

function LineWay(l : Line) : WayOrNone;
begin
  for w : Way do
    if ways[w].valid & ways[w].line = l then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function FreeWay() : WayOrNone;
begin
  for w : Way do
    if !ways[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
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

function OnlyDie(p : Presence; d : Die) : boolean;
begin
  return forall e : Die do p[e] -> e = d end;
end;

function OneOther(p : Presence; d : Die) : boolean;
begin
  return !p[d] & (exists e : Die do p[e] & forall f : Die do p[f] -> f = e end end);
end;

function Busy() : boolean;
begin
  return engine.phase != IDLE;
end;

function IsVictim(l : Line) : boolean;
begin
  return Busy() & engine.victim_line = l;
end;

function IsPending(l : Line) : boolean;
begin
  return Busy() & engine.has_pending & engine.pending_line = l;
end;

function Tracked(d : Die; l : Line) : boolean;
begin
  return (exists w : Way do ways[w].valid & ways[w].line = l & ways[w].presence[d] end)
       | (IsPending(l) & engine.pending_presence[d]);
end;

function WriteBackQueued(l : Line) : boolean;
begin
  return exists e : Die do
           (exists i : FifoIndex do
              i < ingress[e].count & ingress[e].entry[i].op = WRITE_BACK
              & ingress[e].entry[i].line = l end)
         | (exists i : WriteBackIndex do home[e][l].writeback[i].valid end)
         end;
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

procedure TouchWay(w : Way);
begin
  lru := (w + 1) % WAY_COUNT;
end;

procedure FreeEntry(w : Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure IdleEngine();
begin
  undefine engine;
  engine.phase := IDLE;
end;

-- outputs of a decision

procedure SendDirect(d : Die; r : Request; s : Slot);
begin
  tracker[s].valid := true;
  tracker[s].line := r.line;
  tracker[s].done := false;
  direct.entry[direct.count].die := d;
  direct.entry[direct.count].op := r.op;
  direct.entry[direct.count].line := r.line;
  direct.entry[direct.count].slot := s;
  if r.op = WRITE_BACK then
    direct.entry[direct.count].fresh := r.fresh;
  end;
  direct.count := direct.count + 1;
end;

procedure SendForward(owner : Die; d : Die; r : Request);
begin
  if forward[owner][d][r.line] != NO_OP then
    error "second forwarded read from one die";
  end;
  forward[owner][d][r.line] := r.op;
end;

procedure SendHome(d : Die; r : Request; no_allocate : boolean);
var placed : boolean;
begin
  if IsRead(r.op) then
    if home[d][r.line].read != NO_OP then
      error "second read at home from one die";
    end;
    home[d][r.line].read := r.op;
    home[d][r.line].no_allocate := no_allocate;
  elsif r.op = WRITE_BACK then
    placed := false;
    for i : WriteBackIndex do
      if !placed & !home[d][r.line].writeback[i].valid then
        home[d][r.line].writeback[i].valid := true;
        home[d][r.line].writeback[i].fresh := r.fresh;
        placed := true;
      end;
    end;
    if !placed then
      error "home write-back queue overflow";
    end;
  else
    if home[d][r.line].drops > 0 then
      error "second clean drop at home from one die";
    end;
    home[d][r.line].drops := home[d][r.line].drops + 1;
  end;
end;

-- bank decision

procedure Decide(d : Die; r : Request; var keep : boolean);
var w : WayOrNone;
    free : WayOrNone;
    s : SlotOrNone;
begin
  keep := false;
  parked := false;
  undefine parked_die;
  w := LineWay(r.line);
  s := FreeSlot();

  if IsVictim(r.line) then
    SendHome(d, r, IsRead(r.op));

  elsif IsPending(r.line) then
    SendHome(d, r, false);
    if IsRead(r.op) then
      engine.pending_presence[d] := true;
      CountUp(engine.pending_count);
    elsif r.op = CLEAN_DROP then
      CountDown(engine.pending_count);
    end;

  elsif w != WAY_COUNT then
    -- hit
    if IsRead(r.op) then
      if OnlyDie(ways[w].presence, d) & s != SLOT_COUNT then
        SendDirect(d, r, s);
      elsif OneOther(ways[w].presence, d) then
        for e : Die do
          if ways[w].presence[e] then
            SendForward(e, d, r);
          end;
        end;
      else
        SendHome(d, r, false);
      end;
      ways[w].presence[d] := true;
      CountUp(ways[w].count);
      TouchWay(w);
    elsif r.op = WRITE_BACK then
      if OnlyDie(ways[w].presence, d) & s != SLOT_COUNT then
        SendDirect(d, r, s);
        CountDown(ways[w].count);
      else
        SendHome(d, r, false);
        if REMOVED = FINDING_1 then
          CountDown(ways[w].count);
        end;
      end;
    else
      SendHome(d, r, false);
      CountDown(ways[w].count);
    end;
    if ways[w].count = 0 then
      FreeEntry(w);
    end;

  else
    -- miss
    free := FreeWay();
    if IsRead(r.op) then
      if free != WAY_COUNT then
        if s != SLOT_COUNT then
          SendDirect(d, r, s);
        else
          SendHome(d, r, false);
        end;
        ways[free].valid := true;
        ways[free].line := r.line;
        for e : Die do
          ways[free].presence[e] := (e = d);
        end;
        ways[free].count := 1;
        TouchWay(free);

      elsif REMOVED = FINDING_4 then
        -- The miss waits for the eviction and holds the bank input.
        if !Busy() then
          engine.phase := DRAIN;
          engine.victim_way := lru;
          engine.victim_line := ways[lru].line;
          engine.has_pending := false;
        end;
        parked := true;
        parked_die := d;
        keep := true;

      elsif !Busy() then
        if s != SLOT_COUNT then
          SendDirect(d, r, s);
        else
          SendHome(d, r, false);
        end;
        engine.phase := DRAIN;
        engine.victim_way := lru;
        engine.victim_line := ways[lru].line;
        engine.has_pending := true;
        engine.pending_line := r.line;
        for e : Die do
          engine.pending_presence[e] := (e = d);
        end;
        engine.pending_count := 1;

      else
        SendHome(d, r, true);
      end;
    elsif r.op = WRITE_BACK then
      if s != SLOT_COUNT then
        SendDirect(d, r, s);
      else
        SendHome(d, r, false);
      end;
    else
      SendHome(d, r, false);
    end;
  end;
end;

-- data values

procedure Store(d : Die; l : Line);
begin
  memory[l] := false;
  for e : Die do
    if e != d & dies[e][l].state != INVALID then
      dies[e][l].fresh := false;
    end;
    if dies[e][l].fill != NO_FILL & dies[e][l].fill != FILL_RETRY then
      dies[e][l].fill_fresh := false;
    end;
    for i : FifoIndex do
      if i < ingress[e].count & ingress[e].entry[i].op = WRITE_BACK
         & ingress[e].entry[i].line = l then
        ingress[e].entry[i].fresh := false;
      end;
    end;
    for i : WriteBackIndex do
      if home[e][l].writeback[i].valid then
        home[e][l].writeback[i].fresh := false;
      end;
    end;
  end;
  for i : DirectIndex do
    if i < direct.count & direct.entry[i].op = WRITE_BACK & direct.entry[i].line = l then
      direct.entry[i].fresh := false;
    end;
  end;
  dies[d][l].fresh := true;
end;

procedure Push(d : Die; op : Opcode; l : Line; fresh : boolean);
var n : FifoCount;
begin
  n := ingress[d].count;
  ingress[d].entry[n].op := op;
  ingress[d].entry[n].line := l;
  if op = WRITE_BACK then
    ingress[d].entry[n].fresh := fresh;
  end;
  ingress[d].count := n + 1;
end;

procedure Pop(d : Die);
begin
  for i : FifoIndex do
    if i + 1 < ingress[d].count then
      ingress[d].entry[i] := ingress[d].entry[i + 1];
    end;
  end;
  undefine ingress[d].entry[ingress[d].count - 1];
  ingress[d].count := ingress[d].count - 1;
end;

procedure GiveFill(d : Die; l : Line; kind : FillKind; fresh : boolean);
begin
  if dies[d][l].fill != NO_FILL then
    error "second fill for one line";
  end;
  if dies[d][l].reading = NO_OP then
    error "fill for a die that is not reading";
  end;
  dies[d][l].fill := kind;
  if kind != FILL_RETRY then
    dies[d][l].fill_fresh := fresh;
  end;
end;

function HomeQuiet(l : Line) : boolean;
begin
  return !WriteBackQueued(l)
       & (forall e : Die do dies[e][l].fill = NO_FILL end)
       & (forall i : DirectIndex do i < direct.count -> direct.entry[i].line != l end);
end;

function Outstanding(d : Die) : 0..LINE_COUNT;
var n : 0..LINE_COUNT;
begin
  n := 0;
  for l : Line do
    if dies[d][l].reading != NO_OP | dies[d][l].writebacks > 0 | dies[d][l].dropping then
      n := n + 1;
    end;
  end;
  return n;
end;

function CanIssue(d : Die; l : Line) : boolean;
begin
  return ingress[d].count < FIFO_DEPTH
       & (Outstanding(d) < REQUESTS_PER_DIE
          | dies[d][l].reading != NO_OP | dies[d][l].writebacks > 0 | dies[d][l].dropping);
end;

function CanAcknowledge(d : Die; l : Line) : boolean;
begin
  return dies[d][l].state = INVALID
       & (dies[d][l].reading = NO_OP | REMOVED = CASE_3)
       & (dies[d][l].writebacks = 0 | REMOVED = FINDING_3)
       & (!dies[d][l].dropping | REMOVED = CASE_2);
end;

startstate "reset"
begin
  for l : Line do
    memory[l] := true;
  end;
  for d : Die do
    for l : Line do
      undefine dies[d][l];
      dies[d][l].state := INVALID;
      dies[d][l].reading := NO_OP;
      dies[d][l].writebacks := 0;
      dies[d][l].dropping := false;
      dies[d][l].fill := NO_FILL;
      dies[d][l].invalidate := NO_INVALIDATE;
      dies[d][l].acknowledged := false;
      undefine home[d][l];
      home[d][l].read := NO_OP;
      home[d][l].drops := 0;
      for i : WriteBackIndex do
        home[d][l].writeback[i].valid := false;
      end;
      for e : Die do
        forward[d][e][l] := NO_OP;
      end;
    end;
    undefine ingress[d];
    ingress[d].count := 0;
  end;
  for w : Way do
    FreeEntry(w);
  end;
  lru := 0;
  for s : Slot do
    undefine tracker[s];
    tracker[s].valid := false;
  end;
  IdleEngine();
  undefine direct;
  direct.count := 0;
  parked := false;
  undefine parked_die;
end;

-- compute dies

ruleset d : Die; l : Line do

  rule "die reads shared"
    dies[d][l].state = INVALID & dies[d][l].reading = NO_OP
    & dies[d][l].fill = NO_FILL & CanIssue(d, l)
    & (dies[d][l].writebacks = 0 | REMOVED = CASE_1)
  ==>
    Push(d, READ_SHARED, l, false);
    dies[d][l].reading := READ_SHARED;
  end;

  rule "die reads unique"
    dies[d][l].state = INVALID & dies[d][l].reading = NO_OP
    & dies[d][l].fill = NO_FILL & CanIssue(d, l)
    & (dies[d][l].writebacks = 0 | REMOVED = CASE_1)
  ==>
    Push(d, READ_UNIQUE, l, false);
    dies[d][l].reading := READ_UNIQUE;
  end;

  rule "die writes back"
    IsDirty(dies[d][l].state) & CanIssue(d, l)
    & dies[d][l].writebacks < 2
  ==>
    Push(d, WRITE_BACK, l, dies[d][l].fresh);
    dies[d][l].state := INVALID;
    undefine dies[d][l].fresh;
    dies[d][l].writebacks := dies[d][l].writebacks + 1;
  end;

  rule "die drops a clean line"
    dies[d][l].state = SHARED & !dies[d][l].dropping & CanIssue(d, l)
  ==>
    Push(d, CLEAN_DROP, l, false);
    dies[d][l].state := INVALID;
    undefine dies[d][l].fresh;
    dies[d][l].dropping := true;
  end;

  rule "die stores"
    dies[d][l].state = MODIFIED
  ==>
    Store(d, l);
  end;

  rule "die takes a fill"
    dies[d][l].fill != NO_FILL
  ==>
    if dies[d][l].reading = NO_OP then
      error "fill without a read";
    end;
    switch dies[d][l].fill
    case FILL_RETRY:
      if dies[d][l].reading != READ_UNIQUE then
        error "retry of a shared read";
      end;
    case FILL_ONCE:
      if dies[d][l].reading != READ_SHARED then
        error "use-once fill for a unique read";
      end;
    case FILL_SHARED:
      if dies[d][l].reading != READ_SHARED then
        error "shared fill for a unique read";
      end;
      -- A shared fill during a back-invalidate is used once.
      if dies[d][l].invalidate != INVALIDATE_SEEN then
        dies[d][l].state := SHARED;
        dies[d][l].fresh := dies[d][l].fill_fresh;
      end;
    case FILL_UNIQUE:
      if dies[d][l].reading != READ_UNIQUE then
        error "unique fill for a shared read";
      end;
      -- A unique fill is kept until it is written back, also during a
      -- back-invalidate.
      dies[d][l].state := MODIFIED;
      dies[d][l].fresh := dies[d][l].fill_fresh;
    end;
    dies[d][l].reading := NO_OP;
    dies[d][l].fill := NO_FILL;
    undefine dies[d][l].fill_fresh;
  end;

  rule "die receives a back-invalidate"
    dies[d][l].invalidate = INVALIDATE_SENT
  ==>
    dies[d][l].invalidate := INVALIDATE_SEEN;
  end;

  rule "die invalidates a shared line"
    dies[d][l].invalidate = INVALIDATE_SEEN & dies[d][l].state = SHARED
  ==>
    dies[d][l].state := INVALID;
    undefine dies[d][l].fresh;
  end;

  rule "die acknowledges a back-invalidate"
    dies[d][l].invalidate = INVALIDATE_SEEN & CanAcknowledge(d, l)
  ==>
    dies[d][l].invalidate := NO_INVALIDATE;
    dies[d][l].acknowledged := true;
  end;

endruleset;

-- owner forward

ruleset owner : Die; d : Die; l : Line do

  rule "die serves a forwarded read"
    forward[owner][d][l] != NO_OP & dies[owner][l].reading = NO_OP
    & dies[owner][l].writebacks = 0
  ==>
    if owner = d then
      error "read forwarded to its own requester";
    end;
    if dies[owner][l].state = INVALID then
      -- Pass the read on to home, which resolves it.
      if home[d][l].read != NO_OP then
        error "second read at home from one die";
      end;
      home[d][l].read := forward[owner][d][l];
      home[d][l].no_allocate := false;
    elsif forward[owner][d][l] = READ_SHARED then
      GiveFill(d, l, FILL_SHARED, dies[owner][l].fresh);
      if dies[owner][l].state = MODIFIED then
        dies[owner][l].state := OWNED;
      end;
    else
      GiveFill(d, l, FILL_UNIQUE, dies[owner][l].fresh);
      dies[owner][l].state := INVALID;
      undefine dies[owner][l].fresh;
    end;
    forward[owner][d][l] := NO_OP;
  end;

endruleset;

-- bank

ruleset d : Die do

  rule "bank decides a request"
    ingress[d].count > 0 & (!parked | (parked_die = d & !Busy()))
  ==>
  var keep : boolean;
  begin
    Decide(d, ingress[d].entry[0], keep);
    if !keep then
      Pop(d);
    end;
  end;

endruleset;

rule "engine sends back-invalidates"
  engine.phase = DRAIN
  & (forall s : Slot do tracker[s].valid -> tracker[s].line != engine.victim_line end)
==>
var l : Line;
begin
  l := engine.victim_line;
  for d : Die do
    if ways[engine.victim_way].presence[d] then
      if dies[d][l].invalidate != NO_INVALIDATE | dies[d][l].acknowledged then
        error "back-invalidate while one is open";
      end;
      dies[d][l].invalidate := INVALIDATE_SENT;
      engine.waiting[d] := true;
    else
      engine.waiting[d] := false;
    end;
  end;
  engine.phase := ACKS;
end;

ruleset d : Die; l : Line do

  rule "bank receives an acknowledgement"
    dies[d][l].acknowledged
  ==>
    if engine.phase != ACKS then
      error "acknowledgement with no eviction";
    elsif engine.victim_line != l | !engine.waiting[d] then
      error "acknowledgement that the engine does not expect";
    end;
    engine.waiting[d] := false;
    dies[d][l].acknowledged := false;
  end;

endruleset;

rule "engine finishes"
  engine.phase = ACKS & (forall d : Die do !engine.waiting[d] end)
==>
var w : Way;
begin
  w := engine.victim_way;
  if engine.has_pending & engine.pending_count > 0 then
    ways[w].valid := true;
    ways[w].line := engine.pending_line;
    ways[w].presence := engine.pending_presence;
    ways[w].count := engine.pending_count;
  else
    FreeEntry(w);
  end;
  TouchWay(w);
  IdleEngine();
end;

ruleset s : Slot do

  rule "bank receives a memory-controller completion"
    tracker[s].valid & tracker[s].done
  ==>
    undefine tracker[s];
    tracker[s].valid := false;
  end;

endruleset;

-- memory controller

ruleset i : DirectIndex do

  rule "memory controller serves a direct request"
    i < direct.count
    & (forall j : DirectIndex do j < i -> direct.entry[j].line != direct.entry[i].line end)
  ==>
  var r : DirectRequest;
  begin
    r := direct.entry[i];
    if r.op = WRITE_BACK then
      memory[r.line] := r.fresh;
      if dies[r.die][r.line].writebacks = 0 then
        error "write-back completion that the die does not expect";
      end;
      dies[r.die][r.line].writebacks := dies[r.die][r.line].writebacks - 1;
    elsif IsRead(r.op) then
      if WriteBackQueued(r.line) then
        error "direct read overtakes a write-back of its line";
      end;
      if !memory[r.line] then
        error "direct read returns a stale value";
      end;
      if r.op = READ_SHARED then
        GiveFill(r.die, r.line, FILL_SHARED, memory[r.line]);
      else
        GiveFill(r.die, r.line, FILL_UNIQUE, memory[r.line]);
      end;
    else
      error "clean drop sent to the memory controller";
    end;
    if !tracker[r.slot].valid | tracker[r.slot].done then
      error "completion for a free tracker slot";
    end;
    tracker[r.slot].done := true;
    for j : DirectIndex do
      if j >= i & j + 1 < direct.count then
        direct.entry[j] := direct.entry[j + 1];
      end;
    end;
    undefine direct.entry[direct.count - 1];
    direct.count := direct.count - 1;
  end;

endruleset;

-- home agent

ruleset d : Die; l : Line do

  rule "home writes back"
    exists i : WriteBackIndex do home[d][l].writeback[i].valid end
  ==>
  var done : boolean;
  begin
    done := false;
    for i : WriteBackIndex do
      if !done & home[d][l].writeback[i].valid then
        memory[l] := home[d][l].writeback[i].fresh;
        undefine home[d][l].writeback[i];
        home[d][l].writeback[i].valid := false;
        done := true;
      end;
    end;
    if dies[d][l].writebacks = 0 then
      error "write-back completion that the die does not expect";
    end;
    dies[d][l].writebacks := dies[d][l].writebacks - 1;
  end;

  rule "home completes a clean drop"
    home[d][l].drops > 0
  ==>
    home[d][l].drops := home[d][l].drops - 1;
    if !dies[d][l].dropping then
      error "drop completion that the die does not expect";
    end;
    dies[d][l].dropping := false;
  end;

  rule "home serves a read"
    home[d][l].read != NO_OP & HomeQuiet(l)
  ==>
  var op : Opcode;
      no_allocate : boolean;
  begin
    op := home[d][l].read;
    no_allocate := home[d][l].no_allocate;
    home[d][l].read := NO_OP;
    undefine home[d][l].no_allocate;
    if op = READ_UNIQUE & no_allocate & REMOVED != CASE_4 then
      GiveFill(d, l, FILL_RETRY, false);
    else
      -- snoop the other dies
      for e : Die do
        if e != d & dies[e][l].state != INVALID then
          if IsDirty(dies[e][l].state) then
            memory[l] := dies[e][l].fresh;
          end;
          if op = READ_UNIQUE then
            dies[e][l].state := INVALID;
            undefine dies[e][l].fresh;
          else
            dies[e][l].state := SHARED;
          end;
        end;
      end;
      if !memory[l] then
        error "home returns a stale value";
      end;
      if op = READ_UNIQUE then
        GiveFill(d, l, FILL_UNIQUE, true);
      elsif no_allocate then
        GiveFill(d, l, FILL_ONCE, true);
      else
        GiveFill(d, l, FILL_SHARED, true);
      end;
    end;
  end;

endruleset;

-- properties

invariant "single writer, multiple readers"
  forall l : Line do forall d : Die do
    dies[d][l].state = MODIFIED
    -> forall e : Die do e = d | dies[e][l].state = INVALID end
  end end;

invariant "one dirty copy"
  forall l : Line do forall d : Die do forall e : Die do
    (d != e & IsDirty(dies[d][l].state)) -> !IsDirty(dies[e][l].state)
  end end end;

invariant "every cached copy holds the latest value"
  forall l : Line do forall d : Die do
    dies[d][l].state != INVALID -> dies[d][l].fresh
  end end;

invariant "every die that holds a line is in its presence"
  forall l : Line do forall d : Die do
    dies[d][l].state != INVALID -> Tracked(d, l)
  end end;

invariant "no direct request to the victim after back-invalidates"
  engine.phase = ACKS
  -> forall s : Slot do tracker[s].valid -> tracker[s].line != engine.victim_line end;
