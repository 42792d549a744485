-- ----------------------------------------------------------------------------
-- vbw_messages.m : slice, spine and L2 fill and eviction messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Two tile addresses share the one free way of a set. Every eviction and
-- fill carries two beats (record and mask). Data is a version per tile.
const
  ADDRS        : 2;
  BEATS        : 2;
  TILES        : 4;
  TILE_CREDITS : 2;
  MERGE        : 2;
  PORT         : 2;
  PENDING      : 2;
  ACKS         : 4;

-- Mutants for make model-mutants: 1 fill without the evict_ack wait,
-- 2 eviction beat without a credit.
const
  MUTANT       : 0;

type
  addr_t    : 0..ADDRS-1;
  beat_t    : 0..BEATS-1;
  ver_t     : 0..TILES+1;
  kind_t    : enum { WRITE, KEEP, FLUSH };
  control_t : enum { IDLE, EVICT, WAIT_ACK, REQUEST, RESPONSE, FLUSH_WAIT };

  tile_t : record
    kind : kind_t;
    addr : addr_t;
  end;

  beat_msg_t : record
    addr : addr_t;
    beat : beat_t;
    ver  : ver_t;
  end;

  pending_t : record
    addr  : addr_t;
    count : 0..BEATS;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- top
  offered       : 0..TILES;
  tile_credits  : 0..TILE_CREDITS;
  credit_wire   : 0..TILE_CREDITS;

  -- slice
  fifo          : array [0..TILE_CREDITS-1] of tile_t;
  fifo_count    : 0..TILE_CREDITS;
  control       : control_t;
  target        : addr_t;
  beat          : 0..BEATS;
  received      : 0..BEATS;
  line_valid    : boolean;
  line_addr     : addr_t;
  line_dirty    : boolean;
  line_ver      : ver_t;
  fill_ver      : array [beat_t] of ver_t;
  evict_credits : 0..MERGE;
  fill_credits  : 0..MERGE;
  pending       : array [0..PENDING-1] of pending_t;
  pending_count : 0..PENDING;

  -- spine
  evict_merge   : array [0..MERGE-1] of beat_msg_t;
  evict_count   : 0..MERGE;
  evict_return  : 0..MERGE;
  fill_merge    : array [0..MERGE-1] of beat_msg_t;
  fill_count    : 0..MERGE;
  fill_return   : 0..MERGE;
  acks          : array [0..ACKS-1] of beat_msg_t;
  ack_count     : 0..ACKS;
  responses     : array [0..MERGE-1] of beat_msg_t;
  response_count: 0..MERGE;

  -- L2 port and L2
  write_port    : array [0..PORT-1] of beat_msg_t;
  port_count    : 0..PORT;
  read_request  : beat_msg_t;
  read_valid    : boolean;
  l2            : array [addr_t] of array [beat_t] of ver_t;
  latest        : array [addr_t] of ver_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function evicting(a: addr_t): boolean;
begin
  return exists i: 0..PENDING-1 do i < pending_count & pending[i].addr = a end;
end;

function quiet(): boolean;
begin
  return fifo_count = 0 & control = IDLE & pending_count = 0 & evict_count = 0 &
         fill_count = 0 & ack_count = 0 & response_count = 0 & port_count = 0 &
         !read_valid & credit_wire = 0 & evict_return = 0 & fill_return = 0;
end;

procedure retire_tile();
begin
  for i: 0..TILE_CREDITS-2 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  credit_wire := credit_wire + 1;
  control := IDLE;
  undefine target;
  undefine beat;
end;

procedure start_eviction();
begin
  assert pending_count < PENDING "pending-eviction table overflow";
  pending[pending_count].addr := line_addr;
  pending[pending_count].count := BEATS;
  pending_count := pending_count + 1;
  control := EVICT;
  beat := 0;
end;

procedure drop_line();
begin
  line_valid := false;
  undefine line_addr;
  undefine line_dirty;
  undefine line_ver;
end;

-- ============================================================================
-- Top
-- ============================================================================

ruleset k: kind_t; a: addr_t do
  rule "top sends a tile"
    offered < TILES & tile_credits > 0 & (k != FLUSH | a = 0)
  ==>
  begin
    assert fifo_count < TILE_CREDITS "tile sent without a FIFO entry";
    fifo[fifo_count].kind := k;
    if k = FLUSH then
      undefine fifo[fifo_count].addr;
    else
      fifo[fifo_count].addr := a;
    end;
    fifo_count := fifo_count + 1;
    tile_credits := tile_credits - 1;
    offered := offered + 1;
  end;
end;

rule "tile credit reaches the top"
  credit_wire > 0
==>
begin
  assert tile_credits < TILE_CREDITS "tile credit beyond the FIFO";
  credit_wire := credit_wire - 1;
  tile_credits := tile_credits + 1;
end;

-- ============================================================================
-- Slice
-- ============================================================================

rule "slice takes the head tile"
  control = IDLE & fifo_count > 0
==>
begin
  alias t: fifo[0] do
  if t.kind = FLUSH then
    if line_valid & line_dirty then
      start_eviction();
      target := line_addr;
    else
      if line_valid then drop_line(); end;
      control := FLUSH_WAIT;
    end;
  elsif line_valid & line_addr = t.addr then
    assert line_ver = latest[t.addr] "slice line holds stale data";
    if t.kind = WRITE then
      line_ver := line_ver + 1;
      line_dirty := true;
      latest[t.addr] := line_ver;
    end;
    retire_tile();
  elsif line_valid & line_dirty then
    -- The victim waits for a free pending-table entry.
    if pending_count < PENDING then
      target := t.addr;
      start_eviction();
    end;
  else
    if line_valid then drop_line(); end;
    target := t.addr;
    control := WAIT_ACK;
  end;
  end;
end;

rule "slice sends an eviction beat"
  control = EVICT & (evict_credits > 0 | MUTANT = 2)
==>
begin
  assert evict_count < MERGE "eviction beat sent without a merge entry";
  evict_merge[evict_count].addr := line_addr;
  evict_merge[evict_count].beat := beat;
  evict_merge[evict_count].ver := line_ver;
  evict_count := evict_count + 1;
  if evict_credits > 0 then evict_credits := evict_credits - 1; end;
  if beat + 1 = BEATS then
    drop_line();
    undefine beat;
    if fifo[0].kind = FLUSH then
      control := FLUSH_WAIT;
      undefine target;
    else
      control := WAIT_ACK;
    end;
  else
    beat := beat + 1;
  end;
end;

-- A fill of a tile waits while an eviction of that tile has unacknowledged
-- beats, because those beats may still sit in the spine ahead of L2.
rule "slice starts the fill"
  control = WAIT_ACK & (!evicting(target) | MUTANT = 1)
==>
begin
  control := REQUEST;
  beat := 0;
  received := 0;
end;

rule "slice sends a fill request beat"
  control = REQUEST & fill_credits > 0
==>
begin
  fill_merge[fill_count].addr := target;
  fill_merge[fill_count].beat := beat;
  undefine fill_merge[fill_count].ver;
  fill_count := fill_count + 1;
  fill_credits := fill_credits - 1;
  if beat + 1 = BEATS then
    control := RESPONSE;
    undefine beat;
  else
    beat := beat + 1;
  end;
end;

rule "fill response reaches the slice"
  response_count > 0
==>
begin
  alias r: responses[0] do
  assert control = RESPONSE | control = REQUEST "fill response the slice did not expect";
  assert r.addr = target "fill response for another tile";
  assert r.beat = received "fill response out of order";
  fill_ver[r.beat] := r.ver;
  received := received + 1;
  if received = BEATS then
    assert control = RESPONSE "last fill beat before the last request";
    for b: beat_t do
      assert fill_ver[b] = latest[target] "fill returned a stale write";
    end;
    line_valid := true;
    line_addr := target;
    line_dirty := false;
    line_ver := fill_ver[0];
    undefine fill_ver;
    control := IDLE;
    undefine target;
    undefine beat;
    undefine received;
  end;
  end;
  for i: 0..MERGE-2 do
    if i + 1 < response_count then responses[i] := responses[i + 1]; end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

rule "slice ends the flush"
  control = FLUSH_WAIT & pending_count = 0
==>
begin
  for a: addr_t do
    for b: beat_t do
      assert l2[a][b] = latest[a] "flush left a stale tile in L2";
    end;
  end;
  retire_tile();
end;

rule "evict_ack reaches the slice"
  ack_count > 0
==>
begin
  assert pending_count > 0 "evict_ack with no pending eviction";
  assert acks[0].addr = pending[0].addr "evict_ack out of send order";
  pending[0].count := pending[0].count - 1;
  if pending[0].count = 0 then
    for i: 0..PENDING-2 do
      if i + 1 < pending_count then pending[i] := pending[i + 1]; end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  end;
  for i: 0..ACKS-2 do
    if i + 1 < ack_count then acks[i] := acks[i + 1]; end;
  end;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
end;

rule "evict_credit reaches the slice"
  evict_return > 0
==>
begin
  assert evict_credits < MERGE "evict_credit beyond the merge buffer";
  evict_return := evict_return - 1;
  evict_credits := evict_credits + 1;
end;

rule "fill_req_credit reaches the slice"
  fill_return > 0
==>
begin
  assert fill_credits < MERGE "fill_req_credit beyond the merge buffer";
  fill_return := fill_return - 1;
  fill_credits := fill_credits + 1;
end;

-- ============================================================================
-- Spine
-- ============================================================================

rule "eviction merge forwards a beat"
  evict_count > 0 & port_count < PORT
==>
begin
  write_port[port_count] := evict_merge[0];
  port_count := port_count + 1;
  for i: 0..MERGE-2 do
    if i + 1 < evict_count then evict_merge[i] := evict_merge[i + 1]; end;
  end;
  evict_count := evict_count - 1;
  undefine evict_merge[evict_count];
  evict_return := evict_return + 1;
end;

rule "fill-request merge forwards a beat"
  fill_count > 0 & !read_valid
==>
begin
  read_request := fill_merge[0];
  read_valid := true;
  for i: 0..MERGE-2 do
    if i + 1 < fill_count then fill_merge[i] := fill_merge[i + 1]; end;
  end;
  fill_count := fill_count - 1;
  undefine fill_merge[fill_count];
  fill_return := fill_return + 1;
end;

-- ============================================================================
-- L2
-- ============================================================================

rule "L2 accepts a write beat"
  port_count > 0 & ack_count < ACKS
==>
begin
  l2[write_port[0].addr][write_port[0].beat] := write_port[0].ver;
  acks[ack_count] := write_port[0];
  ack_count := ack_count + 1;
  for i: 0..PORT-2 do
    if i + 1 < port_count then write_port[i] := write_port[i + 1]; end;
  end;
  port_count := port_count - 1;
  undefine write_port[port_count];
end;

-- The crossbar orders a read after every write that the port accepted.
rule "L2 answers a read"
  read_valid & response_count < MERGE
==>
begin
  responses[response_count] := read_request;
  responses[response_count].ver := l2[read_request.addr][read_request.beat];
  response_count := response_count + 1;
  read_valid := false;
  undefine read_request;
end;

rule "run complete"
  offered = TILES & quiet()
==>
begin
end;

-- ============================================================================
-- Start state
-- ============================================================================

-- Address 0 starts dirty in the way, so the first miss evicts it.
startstate "dirty line"
begin
  offered := 0;
  tile_credits := TILE_CREDITS;
  credit_wire := 0;
  undefine fifo;
  fifo_count := 0;
  control := IDLE;
  undefine target;
  undefine beat;
  undefine received;
  line_valid := true;
  line_addr := 0;
  line_dirty := true;
  line_ver := 1;
  undefine fill_ver;
  evict_credits := MERGE;
  fill_credits := MERGE;
  undefine pending;
  pending_count := 0;
  undefine evict_merge;
  evict_count := 0;
  evict_return := 0;
  undefine fill_merge;
  fill_count := 0;
  fill_return := 0;
  undefine acks;
  ack_count := 0;
  undefine responses;
  response_count := 0;
  undefine write_port;
  port_count := 0;
  undefine read_request;
  read_valid := false;
  for a: addr_t do
    for b: beat_t do l2[a][b] := 0; end;
    latest[a] := 0;
  end;
  latest[0] := 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner of a tile"
  !line_valid | control = EVICT | (!evicting(line_addr) &
    !(exists i: 0..MERGE-1 do i < evict_count & evict_merge[i].addr = line_addr end) &
    !(exists i: 0..PORT-1 do i < port_count & write_port[i].addr = line_addr end));

invariant "slice line holds the latest write"
  !line_valid | line_ver = latest[line_addr];

invariant "clean line matches L2"
  !line_valid | line_dirty | forall b: beat_t do l2[line_addr][b] = line_ver end;

invariant "credits conserved"
  evict_credits + evict_count + evict_return = MERGE &
  fill_credits + fill_count + fill_return = MERGE &
  tile_credits + fifo_count + credit_wire = TILE_CREDITS;

cover "fill held by an unacknowledged eviction of the same tile"
  control = WAIT_ACK & evicting(target);

cover "both tiles evicted and unacknowledged" pending_count = PENDING;

liveness "every tile retires" quiet();
