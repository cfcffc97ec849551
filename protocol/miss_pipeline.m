-- RULE SELECTION
const
  PORTS            : 2;
  PAGES            : 2;
  FRAMES           : 2;
  L1_SIZE          : 2;
  QUEUE_SIZE       : 3;
  L2_WAYS          : 2;
  WALK_CYCLES      : 2;       -- longest walk, request to response
  INV_SELECT       : 2;       -- cycles between the invalidation's tag read and its tag write
  SHARE_NO_FILL    : false;   -- a new miss may join a lookup or walk marked no-fill
  HOLD_LOOKUPS     : true;    -- no L2 lookup from an invalidation's arrival to its tag write
  RESULT_BYPASS    : true;    -- a miss joining in its leader's result cycle takes the result
  REQUESTS         : 3;       -- lookups presented in one run
  INVALIDATIONS    : 2;       -- invalidations and root changes in one run
  REWRITES         : 1;       -- page table entries rewritten in one run
  DRAIN_LIMIT      : 24;      -- cycles allowed to finish the work once inputs stop

-- TYPES
type
  Port       : 0..PORTS-1;
  Page       : 0..PAGES-1;
  Frame      : 0..FRAMES-1;
  L1Index    : 0..L1_SIZE-1;
  QueueIndex : 0..QUEUE_SIZE-1;
  Way        : 0..L2_WAYS-1;
  WalkCount  : 0..WALK_CYCLES;
  InvCount   : 0..INV_SELECT;
  FrameSet   : array [Frame] of boolean;
  RequestBudget : 0..REQUESTS;
  InvBudget     : 0..INVALIDATIONS;
  RewriteBudget : 0..REWRITES;
  DrainCount    : 0..DRAIN_LIMIT;

  Translation : record
    valid : boolean;
    page  : Page;
    frame : Frame;
  end;

  QueueState : enum { Q_FREE, Q_L2_WAIT, Q_L2, Q_WALK_WAIT, Q_WALK, Q_SHARED, Q_READY };

  QueueEntry : record
    state   : QueueState;
    port    : Port;
    page    : Page;
    leader  : QueueIndex;   -- Q_SHARED only
    noFill  : boolean;
    fill    : boolean;      -- Q_READY: result came from this entry's own lookup or walk
    frame   : Frame;        -- Q_READY only
    allowed : FrameSet;     -- frames the interface allows for this request
  end;

  PortRegister : record
    valid   : boolean;
    page    : Page;
    allowed : FrameSet;
  end;

  LookupStage : record
    valid : boolean;
    entry : QueueIndex;
    hit   : boolean;
    frame : Frame;
  end;

  Walker : record
    busy  : boolean;
    entry : QueueIndex;
    frame : Frame;
    count : WalkCount;
  end;

  WalkResult : record
    valid : boolean;
    entry : QueueIndex;
    frame : Frame;
  end;

  InvKind  : enum { INV_NONE, INV_PAGE, INV_ALL, INV_ROOT };
  Request  : enum { REQ_NONE, REQ_PAGE0, REQ_PAGE1 };
  InvInput : enum { IN_NONE, IN_PAGE0, IN_PAGE1, IN_ALL, IN_ROOT };

  InvRegister : record
    kind : InvKind;
    page : Page;
  end;

  InvMachine : record
    busy  : boolean;
    page  : Page;
    count : InvCount;
    ways  : array [Way] of boolean;
  end;

  Design : record
    ports    : array [Port] of PortRegister;
    l1       : array [L1Index] of Translation;
    l1Next   : L1Index;
    queue    : array [QueueIndex] of QueueEntry;
    older    : array [QueueIndex] of array [QueueIndex] of boolean;
    l2       : array [Way] of Translation;
    l2Next   : Way;
    l2Req    : LookupStage;    -- L2 request register
    l2Read   : LookupStage;    -- macro read, words captured
    l2Cmp    : LookupStage;    -- compare and parity beside the ways
    walker   : Walker;
    walkRes  : WalkResult;
    invReg   : InvRegister;
    inv      : InvMachine;
  end;

-- STATE
var
  dut     : Design;
  tables  : array [Page] of Frame;     -- page tables in memory
  changed : array [Page] of boolean;   -- entry rewritten, invalidation not yet sent
  quiet   : boolean;       -- inputs have stopped
  drain   : DrainCount;    -- cycles since they stopped
  requestsLeft : RequestBudget;
  invLeft      : InvBudget;
  rewritesLeft : RewriteBudget;

-- CLEARING
procedure ClearTranslation(var t : Translation);
begin
  t.valid := false;
  undefine t.page;
  undefine t.frame;
end;

procedure ClearStage(var s : LookupStage);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.hit;
  undefine s.frame;
end;

procedure ClearPort(var p : PortRegister);
begin
  p.valid := false;
  undefine p.page;
  undefine p.allowed;
end;

procedure ClearWalker(var w : Walker);
begin
  w.busy := false;
  undefine w.entry;
  undefine w.frame;
  undefine w.count;
end;

procedure ClearWalkResult(var r : WalkResult);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.frame;
end;

procedure ClearInvRegister(var r : InvRegister);
begin
  r.kind := INV_NONE;
  undefine r.page;
end;

procedure ClearInvMachine(var m : InvMachine);
begin
  m.busy := false;
  undefine m.page;
  undefine m.count;
  undefine m.ways;
end;

procedure FreeEntry(var d : Design; i : QueueIndex);
begin
  d.queue[i].state := Q_FREE;
  undefine d.queue[i].port;
  undefine d.queue[i].page;
  undefine d.queue[i].leader;
  undefine d.queue[i].noFill;
  undefine d.queue[i].fill;
  undefine d.queue[i].frame;
  undefine d.queue[i].allowed;
  for j : QueueIndex do
    d.older[i][j] := false;
    d.older[j][i] := false;
  endfor;
end;

-- QUEUE HELPERS
function Pending(state : QueueState) : boolean;
begin
  return state = Q_L2_WAIT | state = Q_L2 | state = Q_WALK_WAIT | state = Q_WALK;
end;

function Oldest(d : Design; state : QueueState; var found : boolean) : QueueIndex;
var pick : QueueIndex;
begin
  found := false;
  pick := 0;
  for i : QueueIndex do
    if d.queue[i].state = state
       & !exists j : QueueIndex do d.queue[j].state = state & d.older[j][i] endexists then
      found := true;
      pick := i;
    endif;
  endfor;
  return pick;
end;

procedure SetReady(var d : Design; cur : Design; leader : QueueIndex; frame : Frame);
var joined : boolean;
begin
  for i : QueueIndex do
    joined := d.queue[i].state = Q_SHARED & d.queue[i].leader = leader
              & (cur.queue[i].state = Q_SHARED | RESULT_BYPASS);
    if i = leader | joined then
      d.queue[i].state := Q_READY;
      d.queue[i].frame := frame;
      d.queue[i].fill := i = leader;
      undefine d.queue[i].leader;
    endif;
  endfor;
end;

-- START
procedure Initialise();
begin
  for p : Port do ClearPort(dut.ports[p]); endfor;
  for i : L1Index do ClearTranslation(dut.l1[i]); endfor;
  dut.l1Next := 0;
  for i : QueueIndex do
    dut.queue[i].state := Q_FREE;
    for j : QueueIndex do dut.older[i][j] := false; endfor;
    FreeEntry(dut, i);
  endfor;
  for w : Way do ClearTranslation(dut.l2[w]); endfor;
  dut.l2Next := 0;
  ClearStage(dut.l2Req);
  ClearStage(dut.l2Read);
  ClearStage(dut.l2Cmp);
  ClearWalker(dut.walker);
  ClearWalkResult(dut.walkRes);
  ClearInvRegister(dut.invReg);
  ClearInvMachine(dut.inv);
  for p : Page do
    tables[p] := 0;
    changed[p] := false;
  endfor;
  quiet := false;
  drain := 0;
  requestsLeft := REQUESTS;
  invLeft := INVALIDATIONS;
  rewritesLeft := REWRITES;
end;

startstate "after reset sweep"
begin
  Initialise();
end;

function Busy(d : Design) : boolean;
begin
  return exists p : Port do d.ports[p].valid endexists
       | exists i : QueueIndex do d.queue[i].state != Q_FREE endexists
       | d.l2Req.valid | d.l2Read.valid | d.l2Cmp.valid
       | d.walker.busy | d.walkRes.valid
       | d.invReg.kind != INV_NONE | d.inv.busy;
end;

function Presented(request0 : Request; request1 : Request) : 0..PORTS;
begin
  return (request0 = REQ_NONE ? 0 : 1) + (request1 = REQ_NONE ? 0 : 1);
end;

-- ENVIRONMENT
ruleset p : Page do
  rule "page table entry rewritten"
    !quiet & !changed[p] & rewritesLeft > 0
  ==>
  begin
    rewritesLeft := rewritesLeft - 1;
    tables[p] := 1 - tables[p];
    changed[p] := true;
    for q : Port do
      if dut.ports[q].valid & dut.ports[q].page = p then dut.ports[q].allowed[tables[p]] := true; endif;
    endfor;
    for i : QueueIndex do
      if dut.queue[i].state != Q_FREE & dut.queue[i].page = p then
        dut.queue[i].allowed[tables[p]] := true;
      endif;
    endfor;
  end;
endruleset;

rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
  drain := 0;
end;

-- Going back to the start keeps the finished run from reading as a deadlock.
rule "run finished"
  quiet & !Busy(dut)
==>
begin
  Initialise();
end;

-- ONE CLOCK CYCLE
ruleset request0 : Request; request1 : Request; invInput : InvInput; walkAnswer : boolean do
rule "clock"
  (quiet -> (Busy(dut) & request0 = REQ_NONE & request1 = REQ_NONE & invInput = IN_NONE))
  & (walkAnswer -> (dut.walker.busy & dut.walker.count < WALK_CYCLES))
  & (invInput != IN_NONE -> invLeft > 0)
  & Presented(request0, request1) <= requestsLeft
==>
var
  cur       : Design;
  invNow    : boolean;
  invPort   : boolean;
  fillPort  : boolean;
  found     : boolean;
  pick      : QueueIndex;
  l1Fill    : Translation;
  hit       : boolean;
  frame     : Frame;
  request   : Request;
  page      : Page;
  slot      : QueueIndex;
  leader    : QueueIndex;
  shared    : boolean;
  stored    : boolean;
  victim    : Way;
begin
  if quiet then
    if drain = DRAIN_LIMIT then error "work still open after the drain limit"; endif;
    drain := drain + 1;
  endif;
  requestsLeft := requestsLeft - Presented(request0, request1);
  if invInput != IN_NONE then invLeft := invLeft - 1; endif;

  cur := dut;
  invNow := cur.invReg.kind != INV_NONE;
  invPort := invNow | (cur.inv.busy & cur.inv.count = 0);
  fillPort := false;

  -- COMPLETION AND L1 FILL
  ClearTranslation(l1Fill);
  pick := Oldest(cur, Q_READY, found);
  if found then
    if !(cur.queue[pick].allowed[cur.queue[pick].frame]) then
      error "completion with a stale translation";
    endif;
    if cur.queue[pick].fill & !cur.queue[pick].noFill & !invNow then
      l1Fill.valid := true;
      l1Fill.page := cur.queue[pick].page;
      l1Fill.frame := cur.queue[pick].frame;
    endif;
    FreeEntry(dut, pick);
  endif;

  if l1Fill.valid then
    stored := false;
    for i : L1Index do
      if cur.l1[i].valid & cur.l1[i].page = l1Fill.page then
        dut.l1[i] := l1Fill;
        stored := true;
      endif;
    endfor;
    if !stored then
      dut.l1[cur.l1Next] := l1Fill;
      dut.l1Next := (cur.l1Next + 1) % L1_SIZE;
    endif;
  endif;

  -- L1 SEARCH AND MISS QUEUE ENTRY
  for p : Port do
    if cur.ports[p].valid then
      page := cur.ports[p].page;
      hit := false;
      for i : L1Index do
        if cur.l1[i].valid & cur.l1[i].page = page then
          hit := true;
          frame := cur.l1[i].frame;
        endif;
      endfor;
      if l1Fill.valid & l1Fill.page = page then
        hit := true;
        frame := l1Fill.frame;
      endif;

      if hit then
        if !cur.ports[p].allowed[frame] then error "hit with a stale translation"; endif;
      elsif exists i : QueueIndex do cur.queue[i].state = Q_FREE & dut.queue[i].state = Q_FREE endexists then
        slot := 0;
        for i : QueueIndex do
          if cur.queue[i].state = Q_FREE & dut.queue[i].state = Q_FREE then slot := i; endif;
        endfor;

        -- join a pending lookup or walk of this page
        shared := false;
        leader := 0;
        for i : QueueIndex do
          if dut.queue[i].state != Q_FREE & i != slot & dut.queue[i].page = page
             & (Pending(dut.queue[i].state) | dut.queue[i].state = Q_SHARED)
             & (SHARE_NO_FILL | !dut.queue[i].noFill) then
            shared := true;
            if dut.queue[i].state = Q_SHARED then leader := dut.queue[i].leader; else leader := i; endif;
          endif;
        endfor;

        dut.queue[slot].port := p;
        dut.queue[slot].page := page;
        dut.queue[slot].noFill := false;
        dut.queue[slot].allowed := cur.ports[p].allowed;
        if shared then
          dut.queue[slot].state := Q_SHARED;
          dut.queue[slot].leader := leader;
        else
          dut.queue[slot].state := Q_L2_WAIT;
        endif;
        for j : QueueIndex do
          if dut.queue[j].state != Q_FREE & j != slot then dut.older[j][slot] := true; endif;
        endfor;
      endif;
    endif;
  endfor;

  -- L2 RESULT TO THE QUEUE
  if cur.l2Cmp.valid then
    pick := cur.l2Cmp.entry;
    if cur.l2Cmp.hit then
      SetReady(dut, cur, pick, cur.l2Cmp.frame);
    else
      dut.queue[pick].state := Q_WALK_WAIT;
    endif;
  endif;

  -- WALK RESULT AND L2 FILL
  if cur.walkRes.valid then
    pick := cur.walkRes.entry;
    if !cur.queue[pick].noFill & !invPort then
      fillPort := true;
      victim := cur.l2Next;
      for w : Way do
        if !cur.l2[w].valid then victim := w; endif;
      endfor;
      dut.l2[victim].valid := true;
      dut.l2[victim].page := cur.queue[pick].page;
      dut.l2[victim].frame := cur.walkRes.frame;
      dut.l2Next := (victim + 1) % L2_WAYS;
    endif;
    SetReady(dut, cur, pick, cur.walkRes.frame);
  endif;

  -- WALKER
  ClearWalkResult(dut.walkRes);
  if cur.walker.busy then
    if walkAnswer | cur.walker.count = WALK_CYCLES then
      dut.walkRes.valid := true;
      dut.walkRes.entry := cur.walker.entry;
      dut.walkRes.frame := cur.walker.frame;
      ClearWalker(dut.walker);
    else
      dut.walker.count := cur.walker.count + 1;
    endif;
  else
    pick := Oldest(cur, Q_WALK_WAIT, found);
    if found then
      dut.queue[pick].state := Q_WALK;
      dut.walker.busy := true;
      dut.walker.entry := pick;
      dut.walker.frame := tables[cur.queue[pick].page];
      dut.walker.count := 1;
    endif;
  endif;

  -- L2 LOOKUP PIPELINE
  dut.l2Cmp := cur.l2Read;
  ClearStage(dut.l2Read);
  if cur.l2Req.valid & !invPort & !fillPort
     & !(HOLD_LOOKUPS & (invNow | cur.inv.busy)) then
    dut.l2Read.valid := true;
    dut.l2Read.entry := cur.l2Req.entry;
    dut.l2Read.hit := false;
    for w : Way do
      if cur.l2[w].valid & cur.l2[w].page = cur.queue[cur.l2Req.entry].page then
        dut.l2Read.hit := true;
        dut.l2Read.frame := cur.l2[w].frame;
      endif;
    endfor;
    ClearStage(dut.l2Req);
  endif;
  if !dut.l2Req.valid then
    pick := Oldest(cur, Q_L2_WAIT, found);
    if found then
      dut.queue[pick].state := Q_L2;
      dut.l2Req.valid := true;
      dut.l2Req.entry := pick;
    endif;
  endif;

  -- INVALIDATION
  if cur.inv.busy then
    if cur.inv.count = 0 then
      for w : Way do
        if cur.inv.ways[w] then ClearTranslation(dut.l2[w]); endif;
      endfor;
      ClearInvMachine(dut.inv);
    else
      dut.inv.count := cur.inv.count - 1;
    endif;
  endif;

  if invNow then
    for i : QueueIndex do
      if dut.queue[i].state != Q_FREE then dut.queue[i].noFill := true; endif;
    endfor;
    if cur.invReg.kind = INV_PAGE & !cur.inv.busy then
      for i : L1Index do
        if cur.l1[i].valid & cur.l1[i].page = cur.invReg.page then ClearTranslation(dut.l1[i]); endif;
      endfor;
      dut.inv.busy := true;
      dut.inv.page := cur.invReg.page;
      dut.inv.count := INV_SELECT;
      for w : Way do
        dut.inv.ways[w] := cur.l2[w].valid & cur.l2[w].page = cur.invReg.page;
      endfor;
    else
      -- all, root change, or a page while one is open: sweep the single set
      for i : L1Index do ClearTranslation(dut.l1[i]); endfor;
      for w : Way do ClearTranslation(dut.l2[w]); endfor;
      ClearInvMachine(dut.inv);
    endif;
  endif;

  -- INPUTS OF THIS CYCLE
  for p : Port do
    if p = 0 then request := request0; else request := request1; endif;
    if request = REQ_NONE then
      ClearPort(dut.ports[p]);
    else
      if request = REQ_PAGE0 then page := 0; else page := 1; endif;
      dut.ports[p].valid := true;
      dut.ports[p].page := page;
      for f : Frame do
        dut.ports[p].allowed[f] := f = tables[page] | changed[page] | invInput = IN_ROOT;
      endfor;
    endif;
  endfor;

  ClearInvRegister(dut.invReg);
  switch invInput
  case IN_PAGE0:
    dut.invReg.kind := INV_PAGE;
    dut.invReg.page := 0;
    changed[0] := false;
  case IN_PAGE1:
    dut.invReg.kind := INV_PAGE;
    dut.invReg.page := 1;
    changed[1] := false;
  case IN_ALL:
    dut.invReg.kind := INV_ALL;
    for q : Page do changed[q] := false; endfor;
  case IN_ROOT:
    -- new root: both pages map to their other frame from the next cycle
    dut.invReg.kind := INV_ROOT;
    for q : Page do
      tables[q] := 1 - tables[q];
      changed[q] := false;
      for i : QueueIndex do
        if dut.queue[i].state != Q_FREE & dut.queue[i].page = q then
          dut.queue[i].allowed[tables[q]] := true;
        endif;
      endfor;
    endfor;
  else
  endswitch;
end;
endruleset;

-- PROPERTIES
invariant "at most one L1 entry per page"
  forall i : L1Index do forall j : L1Index do
    (i != j & dut.l1[i].valid & dut.l1[j].valid) -> dut.l1[i].page != dut.l1[j].page
  endforall endforall;

invariant "sharer points at a pending leader"
  forall i : QueueIndex do
    dut.queue[i].state = Q_SHARED ->
      (dut.queue[i].leader != i & Pending(dut.queue[dut.queue[i].leader].state))
  endforall;
