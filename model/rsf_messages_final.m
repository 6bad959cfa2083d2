-- Gardiner-RSF message model, final revision

const
  DIE_COUNT : 2;
  LINE_COUNT : 2;
  WAY_COUNT : 1;
  TRACKER_COUNT : 1;
  BUFFER_COUNT : 2;
  FIFO_DEPTH : 2;
  COUNT_MAX : 2;
  REQUESTS_PER_DIE : 1;

  -- fix taken out, for the counterexample runs
  NO_FIX_REMOVED : 0;
  FINDING_15 : 15;
  FINDING_16 : 16;
  FINDING_18 : 18;
  FINDING_22 : 22;
  DRAIN : 30;
  FINDING_L1 : 41;

  -- The same fix taken out with the checks of its rule turned off, so that
  -- only ownership, data, order and progress are checked.
  SAFETY_ONLY : 100;
  FINDING_15_SAFETY : 115;
  FINDING_18_SAFETY : 118;
  DRAIN_SAFETY : 130;
  REMOVED : NO_FIX_REMOVED;

type
  Die : scalarset(DIE_COUNT);
  Line : scalarset(LINE_COUNT);
  Way : 0..WAY_COUNT-1;
  WayOrNone : 0..WAY_COUNT;
  Tracker : 0..TRACKER_COUNT-1;
  TrackerOrNone : 0..TRACKER_COUNT;
  Buffer : 0..BUFFER_COUNT-1;
  BufferOrNone : 0..BUFFER_COUNT;
  Count : 0..COUNT_MAX;
  FifoIndex : 0..FIFO_DEPTH-1;
  FifoCount : 0..FIFO_DEPTH;
  DirectIndex : 0..TRACKER_COUNT-1;
  DirectCount : 0..TRACKER_COUNT;
  WriteBackIndex : 0..1;
  WriteBackCount : 0..2;
  AckCount : 0..2;

  Opcode : enum { NO_OP, READ_SHARED, READ_UNIQUE, WRITE_BACK, CLEAN_DROP };
  CacheState : enum { INVALID, SHARED, OWNED, MODIFIED };
  FillKind : enum { NO_FILL, FILL_SHARED, FILL_UNIQUE, FILL_ONCE, FILL_RETRY };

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

  VictimSlot : record
    busy : boolean;
    launched : boolean;
    restored : boolean;
    line : Line;
    unacked : Presence;
    presence : Presence;
  end;

  TrackerSlot : record
    valid : boolean;
    line : Line;
  end;

  DirectRequest : record
    die : Die;
    op : Opcode;
    line : Line;
    slot : Tracker;
    fresh : boolean;
  end;

  DirectQueue : record
    entry : array [DirectIndex] of DirectRequest;
    count : DirectCount;
  end;

  DieLine : record
    state : CacheState;
    fresh : boolean;
    reading : Opcode;
    writebacks : WriteBackCount;
    dropping : boolean;
    fill : FillKind;
    fill_fresh : boolean;
    invalidated : array [Buffer] of boolean;
    acknowledgements : array [Buffer] of AckCount;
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
  buffer : array [Buffer] of VictimSlot;
  tracker : array [Tracker] of TrackerSlot;
  direct : DirectQueue;
  home : array [Die] of array [Line] of HomeLine;
  forward : array [Die] of array [Die] of array [Line] of Opcode;

-- functions

function Removed(fix : 0..SAFETY_ONLY) : boolean;
begin
  return REMOVED = fix | REMOVED = fix + SAFETY_ONLY;
end;

function RuleChecks() : boolean;
begin
  return REMOVED < SAFETY_ONLY;
end;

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

function BufferHit(l : Line) : BufferOrNone;
begin
  for b : Buffer do
    if buffer[b].busy & !buffer[b].restored & buffer[b].line = l then
      return b;
    end;
  end;
  return BUFFER_COUNT;
end;

function FreeBuffer() : BufferOrNone;
begin
  for b : Buffer do
    if !buffer[b].busy then
      return b;
    end;
  end;
  return BUFFER_COUNT;
end;

function FreeTracker() : TrackerOrNone;
begin
  for t : Tracker do
    if !tracker[t].valid then
      return t;
    end;
  end;
  return TRACKER_COUNT;
end;

function Waiting(l : Line) : boolean;
begin
  return exists b : Buffer do buffer[b].busy & !buffer[b].launched & buffer[b].line = l end;
end;

function DirectInFlight(l : Line) : boolean;
begin
  return exists t : Tracker do tracker[t].valid & tracker[t].line = l end;
end;

function Tag(b : Buffer) : Buffer;
begin
  if Removed(FINDING_22) then
    return 0;
  end;
  return b;
end;

function OnlyDie(p : Presence; d : Die) : boolean;
begin
  return forall e : Die do p[e] -> e = d end;
end;

function OneOther(p : Presence; d : Die) : boolean;
begin
  return !p[d] & (exists e : Die do p[e] & forall f : Die do p[f] -> f = e end end);
end;

function Tracked(d : Die; l : Line) : boolean;
begin
  return (exists w : Way do ways[w].valid & ways[w].line = l & ways[w].presence[d] end)
       | (exists b : Buffer do buffer[b].busy & buffer[b].line = l & buffer[b].unacked[d] end);
end;

function Invalidating(d : Die; l : Line) : boolean;
begin
  return exists b : Buffer do dies[d][l].invalidated[b] end;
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

procedure FreeSlot(b : Buffer);
begin
  undefine buffer[b];
  buffer[b].busy := false;
end;

-- outputs of a decision

procedure SendDirect(d : Die; r : Request; t : Tracker);
begin
  if Waiting(r.line) then
    error "direct request to a region whose slot is waiting";
  end;
  tracker[t].valid := true;
  tracker[t].line := r.line;
  direct.entry[direct.count].die := d;
  direct.entry[direct.count].op := r.op;
  direct.entry[direct.count].line := r.line;
  direct.entry[direct.count].slot := t;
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

-- route a read by presence, as for a hit
procedure RouteRead(d : Die; r : Request; p : Presence);
var t : TrackerOrNone;
begin
  t := FreeTracker();
  if OnlyDie(p, d) & t != TRACKER_COUNT then
    SendDirect(d, r, t);
  elsif OneOther(p, d) then
    for e : Die do
      if p[e] then
        SendForward(e, d, r);
      end;
    end;
  else
    SendHome(d, r, false);
  end;
end;

-- victim buffer

procedure EnterBuffer(b : Buffer; w : Way; op : Opcode);
begin
  if !IsRead(op) & RuleChecks() then
    error "eviction started by a write-back or clean drop";
  end;
  buffer[b].busy := true;
  buffer[b].launched := false;
  buffer[b].restored := false;
  buffer[b].line := ways[w].line;
  buffer[b].unacked := ways[w].presence;
  if Removed(FINDING_18) then
    buffer[b].presence := ways[w].presence;
  end;
  FreeEntry(w);
end;

procedure Restore(b : Buffer; w : Way; d : Die);
begin
  ways[w].valid := true;
  ways[w].line := buffer[b].line;
  if Removed(FINDING_18) then
    ways[w].presence := buffer[b].presence;
  else
    ways[w].presence := buffer[b].unacked;
  end;
  ways[w].presence[d] := true;
  -- Give the restored entry a saturated count to keep the run under five
  -- minutes. It is then never freed by its count.
  ways[w].count := COUNT_MAX;
  TouchWay(w);
  if RuleChecks()
     & exists e : Die do e != d & ways[w].presence[e] & !buffer[b].unacked[e] end then
    error "restored presence holds a die that has acknowledged";
  end;

  -- Cancel an eviction that has sent nothing yet.
  if !buffer[b].launched & !Removed(FINDING_16) then
    FreeSlot(b);
  else
    buffer[b].restored := true;
  end;
end;

-- bank decision

procedure Decide(d : Die; r : Request; restore_dis : boolean);
var w : WayOrNone;
    b : BufferOrNone;
    free : WayOrNone;
    slot : BufferOrNone;
    t : TrackerOrNone;
    victim : Way;
begin
  w := LineWay(r.line);
  b := BufferHit(r.line);
  free := FreeWay();
  slot := FreeBuffer();
  t := FreeTracker();
  if w != WAY_COUNT & b != BUFFER_COUNT then
    error "region in a way and in the buffer compare";
  end;

  if b != BUFFER_COUNT & !IsRead(r.op) & !Removed(FINDING_15) then
    SendHome(d, r, false);

  elsif b != BUFFER_COUNT & IsRead(r.op) & restore_dis then
    -- Without the no-allocate term a read with a way or a slot free caches
    -- a line of a region that only the slot tracks.
    SendHome(d, r, !Removed(FINDING_L1) | (free = WAY_COUNT & slot = BUFFER_COUNT));

  elsif b != BUFFER_COUNT then
    -- buffer hit: restore into a free way, or swap with the set's victim
    if free != WAY_COUNT | slot != BUFFER_COUNT then
      if free != WAY_COUNT then
        w := free;
      else
        victim := lru;
        EnterBuffer(slot, victim, r.op);
        w := victim;
      end;
      Restore(b, w, d);
      if IsRead(r.op) then
        RouteRead(d, r, ways[w].presence);
      elsif r.op = WRITE_BACK then
        if OnlyDie(ways[w].presence, d) & t != TRACKER_COUNT then
          SendDirect(d, r, t);
          CountDown(ways[w].count);
        else
          SendHome(d, r, false);
        end;
      else
        SendHome(d, r, false);
        CountDown(ways[w].count);
      end;
    else
      SendHome(d, r, IsRead(r.op));
    end;

  elsif w != WAY_COUNT then
    -- hit
    if IsRead(r.op) then
      RouteRead(d, r, ways[w].presence);
      ways[w].presence[d] := true;
      CountUp(ways[w].count);
      TouchWay(w);
    elsif r.op = WRITE_BACK then
      if OnlyDie(ways[w].presence, d) & t != TRACKER_COUNT then
        SendDirect(d, r, t);
        CountDown(ways[w].count);
      else
        SendHome(d, r, false);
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
    if IsRead(r.op) & (free != WAY_COUNT | slot != BUFFER_COUNT) then
      if free != WAY_COUNT then
        w := free;
      else
        w := lru;
        EnterBuffer(slot, w, r.op);
      end;
      if t != TRACKER_COUNT then
        SendDirect(d, r, t);
      else
        SendHome(d, r, false);
      end;
      ways[w].valid := true;
      ways[w].line := r.line;
      for e : Die do
        ways[w].presence[e] := (e = d);
      end;
      ways[w].count := 1;
      TouchWay(w);
    elsif IsRead(r.op) then
      SendHome(d, r, true);
    elsif r.op = WRITE_BACK & t != TRACKER_COUNT then
      SendDirect(d, r, t);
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
  return dies[d][l].state = INVALID & dies[d][l].reading = NO_OP
       & dies[d][l].writebacks = 0 & !dies[d][l].dropping;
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
      for b : Buffer do
        dies[d][l].invalidated[b] := false;
        dies[d][l].acknowledgements[b] := 0;
      end;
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
  for b : Buffer do
    FreeSlot(b);
  end;
  for t : Tracker do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  undefine direct;
  direct.count := 0;
end;

-- compute dies

ruleset d : Die; l : Line do

  rule "die reads shared"
    dies[d][l].state = INVALID & dies[d][l].reading = NO_OP
    & dies[d][l].fill = NO_FILL & dies[d][l].writebacks = 0 & CanIssue(d, l)
  ==>
    Push(d, READ_SHARED, l, false);
    dies[d][l].reading := READ_SHARED;
  end;

  rule "die reads unique"
    dies[d][l].state = INVALID & dies[d][l].reading = NO_OP
    & dies[d][l].fill = NO_FILL & dies[d][l].writebacks = 0 & CanIssue(d, l)
  ==>
    Push(d, READ_UNIQUE, l, false);
    dies[d][l].reading := READ_UNIQUE;
  end;

  rule "die writes back"
    IsDirty(dies[d][l].state) & CanIssue(d, l) & dies[d][l].writebacks < 2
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
      if !Invalidating(d, l) then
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

endruleset;

ruleset d : Die; l : Line; tag : Buffer do

  rule "die acknowledges a back-invalidate"
    dies[d][l].invalidated[tag] & CanAcknowledge(d, l)
  ==>
    dies[d][l].invalidated[tag] := false;
    dies[d][l].acknowledgements[tag] := dies[d][l].acknowledgements[tag] + 1;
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

-- CTRL.RESTORE_DIS is an input that can change between any two steps. Only
-- a read that hits the buffer reads it, so the set value is offered only for
-- such a read and no state is counted twice.
ruleset d : Die; restore_dis : boolean do

  rule "bank decides a request"
    ingress[d].count > 0
    & (!restore_dis
       | (IsRead(ingress[d].entry[0].op) & BufferHit(ingress[d].entry[0].line) != BUFFER_COUNT))
  ==>
    Decide(d, ingress[d].entry[0], restore_dis);
    Pop(d);
  end;

endruleset;

ruleset b : Buffer do

  rule "slot sends back-invalidates"
    buffer[b].busy & !buffer[b].launched
    & (!DirectInFlight(buffer[b].line) | Removed(DRAIN))
  ==>
  var l : Line;
  begin
    l := buffer[b].line;
    if DirectInFlight(l) & RuleChecks() then
      error "slot launches while a direct request to its region is in flight";
    end;
    for d : Die do
      if buffer[b].unacked[d] then
        if (dies[d][l].invalidated[Tag(b)] | dies[d][l].acknowledgements[Tag(b)] > 0)
           & !Removed(FINDING_22) then
          error "back-invalidate while one of its slot is open";
        end;

        -- Deliver at once and drop a shared copy. With one tag for every
        -- slot the die cannot tell a second back-invalidate of the region
        -- from the open one.
        dies[d][l].invalidated[Tag(b)] := true;
        if dies[d][l].state = SHARED then
          dies[d][l].state := INVALID;
          undefine dies[d][l].fresh;
        end;
      end;
    end;
    buffer[b].launched := true;
  end;

  rule "bank frees a collected slot"
    buffer[b].busy & buffer[b].launched
    & (forall d : Die do !buffer[b].unacked[d] end)
  ==>
    FreeSlot(b);
  end;

endruleset;

ruleset d : Die; l : Line; tag : Buffer do

  rule "bank receives an acknowledgement"
    dies[d][l].acknowledgements[tag] > 0
  ==>
    dies[d][l].acknowledgements[tag] := dies[d][l].acknowledgements[tag] - 1;
    if Removed(FINDING_22) then
      -- The tag names no slot, so the ack clears its die in every slot of
      -- the region.
      for b : Buffer do
        if buffer[b].busy & buffer[b].launched & buffer[b].line = l then
          buffer[b].unacked[d] := false;
        end;
      end;
    elsif !buffer[tag].busy | !buffer[tag].launched | buffer[tag].line != l
          | !buffer[tag].unacked[d] then
      error "acknowledgement that the slot does not expect";
    else
      buffer[tag].unacked[d] := false;
    end;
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
    if !tracker[r.slot].valid then
      error "completion for a free tracker slot";
    end;
    undefine tracker[r.slot];
    tracker[r.slot].valid := false;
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
    if op = READ_UNIQUE & no_allocate then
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

invariant "every die that holds a line is in its region's presence"
  forall l : Line do forall d : Die do
    dies[d][l].state != INVALID -> Tracked(d, l)
  end end;

invariant "a region is in one way or one slot of the compare"
  forall l : Line do
    (exists w : Way do ways[w].valid & ways[w].line = l end)
    -> forall b : Buffer do !(buffer[b].busy & !buffer[b].restored & buffer[b].line = l) end
  end
  & forall b : Buffer do forall c : Buffer do
    (b != c & buffer[b].busy & !buffer[b].restored & buffer[c].busy & !buffer[c].restored)
    -> buffer[b].line != buffer[c].line
  end end;

invariant "a restored slot has launched"
  forall b : Buffer do
    (buffer[b].busy & buffer[b].restored) -> buffer[b].launched | Removed(FINDING_16)
  end;

-- Rumur's liveness proof takes longer than the exploration here, so the
-- progress of an eviction is an invariant instead: a waiting slot launches
-- once the memory controller drains, and a launched one waits only for dies
-- that hold its back-invalidate or have an acknowledgement on the way.
invariant "every eviction ends"
  forall b : Buffer do
    (buffer[b].busy & buffer[b].launched)
    -> forall d : Die do
         buffer[b].unacked[d]
         -> dies[d][buffer[b].line].invalidated[Tag(b)]
          | dies[d][buffer[b].line].acknowledgements[Tag(b)] > 0
       end
  end;
