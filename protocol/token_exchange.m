-- RULE SELECTION
const
  STORE_SLOTS           : 2;
  WAIT_OLDER_STORES     : true;   -- hold the drain until older store misses complete
  DONE_LOW_AFTER_RESET  : true;   -- see dc_drain_done low before the first drain after reset
  RELEASE_ON_MISMATCH   : true;   -- releasing write also after a failed compare

-- TYPES
type
  Word       : enum { WORD_FREE, WORD_BUSY, WORD_OTHER };   -- busy bit 0, busy bit 1, not this token
  TokenType  : enum { TOKEN_SET, TOKEN_CLR };
  Outcome    : enum { OUT_NONE, OUT_MISMATCH, OUT_FAULT };
  SeqState   : enum { SEQ_IDLE, SEQ_TRANSLATE, SEQ_DRAIN_START, SEQ_DRAIN,
                      SEQ_READ, SEQ_WRITE, SEQ_RESET };
  StoreState : enum { STORE_FREE, STORE_TRANSLATING, STORE_BUFFERED };
  ReqKind    : enum { REQ_NONE, REQ_READ, REQ_WRITE };
  RespKind   : enum { RESP_NONE, RESP_DATA, RESP_MISS };
  StoreIndex : 0..STORE_SLOTS-1;

  Store : record
    state  : StoreState;
    value  : Word;
    older  : boolean;   -- issued before the token in progress
    target : boolean;   -- in the store buffer when dc_drain_req rose
  end;

  Sequencer : record
    state      : SeqState;
    kind       : TokenType;
    data       : Word;       -- value returned by the locked read
    outcome    : Outcome;
    doneLow    : boolean;    -- dc_drain_done seen low since the last drain
  end;

  Request : record
    kind : ReqKind;
    data : Word;
  end;

  Response : record
    kind : RespKind;
    data : Word;
  end;

-- STATE
var
  seq        : Sequencer;
  drainReq   : boolean;
  drainDone  : boolean;
  dcReq      : Request;      -- dc_req_ held valid until the cache takes it
  dcResp     : Response;
  locked     : boolean;
  lockedData : Word;         -- word as the locked read returned it
  memory     : Word;
  stores     : array [StoreIndex] of Store;
  pending    : boolean;      -- core waits for a token completion
  inReset    : boolean;
  discarded  : boolean;      -- cache has dropped its requests and lock
  quiet      : boolean;      -- core issues nothing more

-- HELPERS
function Expected(kind : TokenType) : Word;
begin
  if kind = TOKEN_SET then return WORD_FREE; else return WORD_BUSY; endif;
end;

function Flipped(kind : TokenType) : Word;
begin
  if kind = TOKEN_SET then return WORD_BUSY; else return WORD_FREE; endif;
end;

procedure ClearStore(i : StoreIndex);
begin
  stores[i].state := STORE_FREE;
  undefine stores[i].value;
  stores[i].older := false;
  stores[i].target := false;
end;

procedure ClearSequencer(next : SeqState);
begin
  seq.state := next;
  undefine seq.kind;
  undefine seq.data;
  undefine seq.outcome;
end;

procedure ClearRequest();
begin
  dcReq.kind := REQ_NONE;
  undefine dcReq.data;
end;

procedure ClearResponse();
begin
  dcResp.kind := RESP_NONE;
  undefine dcResp.data;
end;

procedure Complete(outcome : Outcome);
begin
  if !pending then error "completion without a token request"; endif;
  if outcome = OUT_NONE & seq.data != Expected(seq.kind) then error "NONE after a failed compare"; endif;
  if outcome = OUT_MISMATCH & seq.data = Expected(seq.kind) then error "TOKEN_MISMATCH after a match"; endif;
  pending := false;
  for i : StoreIndex do stores[i].older := false; endfor;
  ClearSequencer(SEQ_IDLE);
end;

function OlderStoresLeft(state : StoreState) : boolean;
begin
  return exists i : StoreIndex do stores[i].state = state & stores[i].older endexists;
end;

function Idle() : boolean;
begin
  return seq.state = SEQ_IDLE & !pending & !inReset & !locked & !drainReq & !drainDone
       & dcReq.kind = REQ_NONE & dcResp.kind = RESP_NONE
       & forall i : StoreIndex do stores[i].state = STORE_FREE endforall;
end;

-- START
startstate "reset released"
begin
  ClearSequencer(SEQ_IDLE);
  seq.doneLow := true;
  drainReq := false;
  drainDone := false;
  ClearRequest();
  ClearResponse();
  locked := false;
  undefine lockedData;
  memory := WORD_FREE;
  for i : StoreIndex do ClearStore(i); endfor;
  pending := false;
  inReset := false;
  discarded := false;
  quiet := false;
end;

-- CORE
ruleset i : StoreIndex; value : Word do
  rule "store misses the L1"
    !quiet & !inReset & stores[i].state = STORE_FREE
  ==>
  begin
    stores[i].state := STORE_TRANSLATING;
    stores[i].value := value;
  end;

  rule "store hits the L1"
    !quiet & !inReset & stores[i].state = STORE_FREE
  ==>
  begin
    stores[i].state := STORE_BUFFERED;
    stores[i].value := value;
  end;
endruleset;

-- A completed store enters the store buffer in the completion cycle.
ruleset i : StoreIndex do
  rule "store completes"
    !inReset & stores[i].state = STORE_TRANSLATING
  ==>
  begin
    stores[i].state := STORE_BUFFERED;
  end;
endruleset;

ruleset kind : TokenType do
  rule "token request accepted"
    !quiet & !inReset & seq.state = SEQ_IDLE & !pending
  ==>
  begin
    seq.state := SEQ_TRANSLATE;
    seq.kind := kind;
    pending := true;
    for i : StoreIndex do
      if stores[i].state != STORE_FREE then stores[i].older := true; endif;
    endfor;
  end;
endruleset;

rule "core reset asserted"
  !quiet & !inReset
==>
begin
  inReset := true;
  discarded := false;
  ClearSequencer(SEQ_RESET);
  drainReq := false;
  ClearRequest();
  pending := false;
  for i : StoreIndex do
    if stores[i].state = STORE_TRANSLATING then ClearStore(i); endif;
    stores[i].older := false;
  endfor;
end;

rule "core reset released"
  inReset & discarded
==>
begin
  inReset := false;
  discarded := false;
  ClearSequencer(SEQ_IDLE);
  seq.doneLow := !DONE_LOW_AFTER_RESET;
end;

rule "core goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "all work done"
  quiet & Idle()
==>
begin
  quiet := false;
end;

-- TOKEN SEQUENCER
rule "translation faults"
  seq.state = SEQ_TRANSLATE
==>
begin
  Complete(OUT_FAULT);
end;

rule "translation passes"
  seq.state = SEQ_TRANSLATE
==>
begin
  seq.state := SEQ_DRAIN_START;
end;

rule "drain request rises"
  seq.state = SEQ_DRAIN_START & seq.doneLow
  & !(WAIT_OLDER_STORES & OlderStoresLeft(STORE_TRANSLATING))
==>
begin
  if drainDone then error "dc_drain_req rose while dc_drain_done was high"; endif;
  drainReq := true;
  seq.doneLow := false;
  seq.state := SEQ_DRAIN;
  for i : StoreIndex do
    stores[i].target := stores[i].state = STORE_BUFFERED;
  endfor;
end;

rule "drain done seen"
  seq.state = SEQ_DRAIN & drainDone
==>
begin
  drainReq := false;
  seq.state := SEQ_READ;
  dcReq.kind := REQ_READ;
  undefine dcReq.data;
end;

rule "drain done seen low"
  !inReset & !seq.doneLow & !drainDone & !drainReq
==>
begin
  seq.doneLow := true;
end;

rule "read data returns"
  !inReset & dcResp.kind = RESP_DATA
==>
var value : Word;
begin
  if seq.state != SEQ_READ then error "read data in an unexpected state"; endif;
  value := dcResp.data;
  ClearResponse();
  seq.data := value;
  if value = Expected(seq.kind) then
    seq.outcome := OUT_NONE;
    dcReq.kind := REQ_WRITE;
    dcReq.data := Flipped(seq.kind);
    seq.state := SEQ_WRITE;
  elsif RELEASE_ON_MISMATCH then
    seq.outcome := OUT_MISMATCH;
    dcReq.kind := REQ_WRITE;
    dcReq.data := value;
    seq.state := SEQ_WRITE;
  else
    Complete(OUT_MISMATCH);
  endif;
end;

rule "read misses, replay"
  !inReset & dcResp.kind = RESP_MISS
==>
begin
  if seq.state != SEQ_READ then error "miss response in an unexpected state"; endif;
  ClearResponse();
  dcReq.kind := REQ_READ;
end;

rule "releasing write taken"
  seq.state = SEQ_WRITE & dcReq.kind = REQ_NONE
==>
begin
  Complete(seq.outcome);
end;

-- DATA CACHE
rule "cache takes locked read"
  dcReq.kind = REQ_READ & dcResp.kind = RESP_NONE
==>
begin
  if locked then error "locked read while the line is locked"; endif;
  if OlderStoresLeft(STORE_TRANSLATING) | OlderStoresLeft(STORE_BUFFERED) then
    error "locked read performed ahead of an older store";
  endif;
  ClearRequest();
  locked := true;
  lockedData := memory;
  dcResp.kind := RESP_DATA;
  dcResp.data := memory;
end;

rule "cache misses locked read"
  dcReq.kind = REQ_READ & dcResp.kind = RESP_NONE & !locked
==>
begin
  ClearRequest();
  dcResp.kind := RESP_MISS;
  undefine dcResp.data;
end;

rule "cache takes releasing write"
  dcReq.kind = REQ_WRITE
==>
begin
  if !locked then error "releasing write without a lock"; endif;
  if memory != lockedData then error "locked word changed before the releasing write"; endif;
  if lockedData = Expected(seq.kind) then
    if dcReq.data != Flipped(seq.kind) then error "busy bit wrong after a matching update"; endif;
  else
    if dcReq.data != lockedData then error "word changed after a failed compare"; endif;
  endif;
  memory := dcReq.data;
  locked := false;
  undefine lockedData;
  ClearRequest();
end;

ruleset i : StoreIndex do
  rule "cache performs store"
    stores[i].state = STORE_BUFFERED & !locked
  ==>
  begin
    memory := stores[i].value;
    ClearStore(i);
  end;
endruleset;

rule "drain done rises"
  drainReq & !drainDone
  & !exists i : StoreIndex do stores[i].state = STORE_BUFFERED & stores[i].target endexists
==>
begin
  drainDone := true;
end;

rule "drain done falls"
  !drainReq & drainDone
==>
begin
  drainDone := false;
end;

rule "cache discards in reset"
  inReset & !discarded
==>
begin
  ClearResponse();
  locked := false;
  undefine lockedData;
  discarded := true;
end;

-- PROPERTIES
invariant "no request beside the releasing write"
  (locked & dcReq.kind != REQ_NONE) -> dcReq.kind = REQ_WRITE;

invariant "lock held only by a running update"
  locked -> (seq.state = SEQ_READ | seq.state = SEQ_WRITE | inReset);
