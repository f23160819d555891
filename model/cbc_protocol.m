-- -----------------------------------------------------------------------------
-- cbc_protocol.m
-- Request, payload and writeback ring protocol model
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and rule switches
-- =============================================================================

const
  UNITS           : 4;
  MAX_CLASS       : 2;
  WAYS            : 1;
  RING_SLOTS      : 2;
  MAX_REQUESTS    : 4;
  MAX_REBUILDS    : 1;
  HOST_WINDOW     : 3;
  PACKET_SLOTS    : 3;
  TRANSFER_SLOTS  : 6;
  ACK_SLOTS       : 4;
  PUSH_SLOTS      : 3;
  MAX_VERSION     : MAX_REQUESTS + 1;

  -- A growing rewrite that gets no frame removes the block and frees its
  -- frame. Set false to check the rewrite as first decided, which keeps the
  -- old copy valid.
  GROW_FAIL_REMOVES   : true;

  -- After ALLOC_FAIL on a WRITE the host consumes every unconsumed ring slot
  -- before it writes the block to storage itself.
  HOST_DRAINS_RING    : true;

  -- A FILL carries data fetched after a READ miss, and is dropped by the host
  -- when it issues a WRITE or INVALIDATE of the block after that READ.
  HOST_GUARDS_FILL    : true;

  -- The host never lets a write to storage after ALLOC_FAIL replace the data
  -- of a later WRITE of the same block.
  HOST_STORAGE_IN_ORDER : true;

  -- Lookups stall while the push queue could not take every unacknowledged
  -- FREE and one more FREE and split remainder.
  PUSH_CREDITS          : true;

  -- The host takes the unconsumed ring slot nearest RING_HEAD.
  HOST_NEWEST_SLOT    : true;

-- =============================================================================
-- Types
-- =============================================================================

type
  UnitIndex    : 0..UNITS-1;
  UnitCount    : 0..UNITS;
  ClassSize    : 1..MAX_CLASS;
  WayIndex     : 0..WAYS-1;
  Block        : enum { BLOCK_A, BLOCK_B };
  Version      : 0..MAX_VERSION;
  RequestCount : 0..MAX_REQUESTS;
  RequestId    : 0..MAX_REQUESTS-1;
  Operation    : enum { OP_READ, OP_WRITE, OP_FILL, OP_INVALIDATE };
  Status       : enum { ST_MISS, ST_HIT, ST_INSTALLED, ST_UPDATED, ST_ALLOC_FAIL };
  TransferKind : enum { X_READ, X_INSTALL, X_DROP, X_EVICT, X_FREE };
  AckKind      : enum { ACK_FREE, ACK_EVICT };

  Data : record
    block   : Block;
    version : Version;
    units   : ClassSize;
  end;

  Request : record
    id      : RequestId;
    op      : Operation;
    block   : Block;
    payload : Data;
  end;

  HostRecord : record
    id         : RequestId;
    op         : Operation;
    block      : Block;
    payload    : Data;
    fill_armed : boolean;
  end;

  Packet : record
    id      : RequestId;
    payload : Data;
  end;

  Response : record
    id     : RequestId;
    status : Status;
    expect : Version;
  end;

  Way : record
    valid : boolean;
    block : Block;
    frame : UnitIndex;
    units : ClassSize;
    dirty : boolean;
  end;

  Range : record
    frame : UnitIndex;
    units : ClassSize;
  end;

  Transfer : record
    kind      : TransferKind;
    span      : Range;
    id        : RequestId;
    block     : Block;
    expect    : Version;
    read_done : boolean;
    captured  : Data;
  end;

  Ack : record
    kind : AckKind;
    span : Range;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- host
  issued          : RequestCount;
  next_response   : RequestCount;
  rebuilds_left   : 0..MAX_REBUILDS;
  host_count      : 0..HOST_WINDOW;
  host_log        : array [0..HOST_WINDOW-1] of HostRecord;
  next_version    : array [Block] of Version;
  fillable        : array [Block] of boolean;
  fetched         : array [Block] of Data;
  storage         : array [Block] of Data;

  -- reference
  newest          : array [Block] of Version;
  newest_live     : array [Block] of boolean;

  -- channels
  request_count   : 0..HOST_WINDOW;
  requests        : array [0..HOST_WINDOW-1] of Request;
  packet_count    : 0..PACKET_SLOTS;
  packets         : array [0..PACKET_SLOTS-1] of Packet;
  response_count  : 0..HOST_WINDOW;
  responses       : array [0..HOST_WINDOW-1] of Response;
  ack_count       : 0..ACK_SLOTS;
  acks            : array [0..ACK_SLOTS-1] of Ack;

  -- slice
  ways            : array [WayIndex] of Way;
  free_count      : array [ClassSize] of UnitCount;
  free_list       : array [ClassSize] of array [0..UNITS-1] of UnitIndex;
  push_count      : 0..PUSH_SLOTS;
  push_queue      : array [0..PUSH_SLOTS-1] of Range;
  unacked_frees   : 0..TRANSFER_SLOTS;
  evict_wait      : boolean;

  -- payload engine
  transfer_count  : 0..TRANSFER_SLOTS;
  transfers       : array [0..TRANSFER_SLOTS-1] of Transfer;
  memory          : array [UnitIndex] of Data;

  -- writeback ring
  ring_count      : 0..RING_SLOTS;
  ring_tail       : 0..RING_SLOTS-1;
  ring            : array [0..RING_SLOTS-1] of Data;
  quiescent_toggle: boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function Covers(span: Range; unit: UnitIndex): boolean;
begin
  return unit >= span.frame & unit < span.frame + span.units;
end;

function Overlap(first: Range; second: Range): boolean;
begin
  return first.frame < second.frame + second.units
       & second.frame < first.frame + first.units;
end;

function MakeRange(frame: UnitIndex; units: ClassSize): Range;
var span: Range;
begin
  span.frame := frame;
  span.units := units;
  return span;
end;

-- Free lists after reset or rebuild: every unit in the largest class
procedure ResetFreeLists();
begin
  for class: ClassSize do
    free_count[class] := 0;
    for slot := 0 to UNITS-1 do
      undefine free_list[class][slot];
    end;
  end;
  for frame := 0 to UNITS-1 by MAX_CLASS do
    free_list[MAX_CLASS][free_count[MAX_CLASS]] := frame;
    free_count[MAX_CLASS] := free_count[MAX_CLASS] + 1;
  end;
end;

-- Newest copy the host finds after a miss
function HostFind(block: Block): Data;
var found: Data;
var slot: 0..RING_SLOTS-1;
begin
  found := storage[block];
  for offset := 0 to RING_SLOTS-1 do
    if offset < ring_count then
      slot := (ring_tail + offset) % RING_SLOTS;
      if ring[slot].block = block then
        if HOST_NEWEST_SLOT | found.version = storage[block].version then
          found := ring[slot];
        end;
      end;
    end;
  end;
  return found;
end;

procedure ConsumeRingSlot();
begin
  assert ring_count > 0 "ring consumed while empty";
  storage[ring[ring_tail].block] := ring[ring_tail];
  undefine ring[ring_tail];
  ring_tail := (ring_tail + 1) % RING_SLOTS;
  ring_count := ring_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Channel pushes
-- -----------------------------------------------------------------------------

procedure SendResponse(id: RequestId; status: Status; block: Block);
begin
  assert response_count < HOST_WINDOW "response channel overflow";
  responses[response_count].id := id;
  responses[response_count].status := status;
  if newest_live[block] then
    responses[response_count].expect := newest[block];
  else
    undefine responses[response_count].expect;
  end;
  response_count := response_count + 1;
end;

procedure SendCommand(kind: TransferKind; span: Range; id: RequestId; block: Block);
var entry: Transfer;
begin
  assert transfer_count < TRANSFER_SLOTS "command channel overflow";
  undefine entry;
  entry.kind := kind;
  if kind != X_DROP then
    entry.span := span;
  end;
  entry.id := id;
  if kind = X_READ | kind = X_EVICT | kind = X_INSTALL then
    entry.block := block;
  end;
  if kind = X_READ then
    entry.expect := newest[block];
  end;
  if kind = X_EVICT then
    entry.read_done := false;
  end;
  transfers[transfer_count] := entry;
  transfer_count := transfer_count + 1;
  if kind = X_FREE then
    unacked_frees := unacked_frees + 1;
  end;
  if kind = X_EVICT then
    assert !evict_wait "second eviction while the entry waits";
    evict_wait := true;
  end;
end;

procedure SendAck(kind: AckKind; span: Range);
begin
  assert ack_count < ACK_SLOTS "acknowledge channel overflow";
  acks[ack_count].kind := kind;
  if kind = ACK_FREE then
    acks[ack_count].span := span;
  else
    undefine acks[ack_count].span;
  end;
  ack_count := ack_count + 1;
end;

procedure QueuePush(span: Range);
begin
  assert push_count < PUSH_SLOTS "push queue overflow";
  push_queue[push_count] := span;
  push_count := push_count + 1;
end;

procedure RemoveTransfer(index: 0..TRANSFER_SLOTS-1);
begin
  for slot := 0 to TRANSFER_SLOTS-2 do
    if slot >= index & slot + 1 < transfer_count then
      transfers[slot] := transfers[slot + 1];
    end;
  end;
  undefine transfers[transfer_count - 1];
  transfer_count := transfer_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Frame allocator
-- -----------------------------------------------------------------------------

function LargestNonempty(): 0..MAX_CLASS;
var largest: 0..MAX_CLASS;
begin
  largest := 0;
  for class: ClassSize do
    if free_count[class] > 0 then
      largest := class;
    end;
  end;
  return largest;
end;

function CanAllocate(units: ClassSize): boolean;
begin
  return LargestNonempty() >= units;
end;

-- Pop the asked class, else split the largest nonempty class
function Allocate(units: ClassSize): UnitIndex;
var class: 0..MAX_CLASS;
var frame: UnitIndex;
begin
  if free_count[units] > 0 then
    class := units;
  else
    class := LargestNonempty();
    assert class > units "allocation without a frame";
  end;

  frame := free_list[class][0];
  for slot := 0 to UNITS-2 do
    if slot + 1 < free_count[class] then
      free_list[class][slot] := free_list[class][slot + 1];
    end;
  end;
  undefine free_list[class][free_count[class] - 1];
  free_count[class] := free_count[class] - 1;

  if class > units then
    cover "frame split" true;
    QueuePush(MakeRange(frame + units, class - units));
  end;
  return frame;
end;

-- -----------------------------------------------------------------------------
-- Slice lookup
-- -----------------------------------------------------------------------------

function HitWay(block: Block): 0..WAYS;
begin
  for way: WayIndex do
    if ways[way].valid & ways[way].block = block then
      return way;
    end;
  end;
  return WAYS;
end;

function VictimWay(): WayIndex;
begin
  for way: WayIndex do
    if !ways[way].valid then
      return way;
    end;
  end;
  return 0;
end;

function ReuseWay(units: ClassSize): 0..WAYS;
begin
  for way: WayIndex do
    if ways[way].valid & ways[way].units >= units then
      return way;
    end;
  end;
  return WAYS;
end;

procedure InstallWay(way: WayIndex; payload: Data; frame: UnitIndex; dirty: boolean);
begin
  ways[way].valid := true;
  ways[way].block := payload.block;
  ways[way].frame := frame;
  ways[way].units := payload.units;
  ways[way].dirty := dirty;
end;

procedure ClearWay(way: WayIndex);
begin
  undefine ways[way];
  ways[way].valid := false;
end;

-- WRITE or FILL miss
procedure MissInstall(request: Request; dirty: boolean);
var victim: 0..WAYS;
var frame: UnitIndex;
var old: Way;
begin
  victim := VictimWay();
  if CanAllocate(request.payload.units) then
    frame := Allocate(request.payload.units);
    old := ways[victim];
    if old.valid then
      cover "valid victim replaced" true;
      if old.dirty then
        SendCommand(X_EVICT, MakeRange(old.frame, old.units), request.id, old.block);
      end;
      SendCommand(X_FREE, MakeRange(old.frame, old.units), request.id, old.block);
    end;
    SendCommand(X_INSTALL, MakeRange(frame, request.payload.units), request.id, request.block);
    InstallWay(victim, request.payload, frame, dirty);
    SendResponse(request.id, ST_INSTALLED, request.block);
    return;
  end;

  -- no free frame: reuse a large enough victim in place
  victim := ReuseWay(request.payload.units);
  if victim = WAYS then
    cover "ALLOC_FAIL on a miss" true;
    SendCommand(X_DROP, MakeRange(0, 1), request.id, request.block);
    SendResponse(request.id, ST_ALLOC_FAIL, request.block);
    return;
  end;
  old := ways[victim];
  cover "victim frame reused in place" true;
  if old.dirty then
    SendCommand(X_EVICT, MakeRange(old.frame, old.units), request.id, old.block);
  end;
  if old.units > request.payload.units then
    cover "reused frame frees its tail" true;
    SendCommand(X_FREE, MakeRange(old.frame + request.payload.units, old.units - request.payload.units), request.id, old.block);
  end;
  SendCommand(X_INSTALL, MakeRange(old.frame, request.payload.units), request.id, request.block);
  InstallWay(victim, request.payload, old.frame, dirty);
  SendResponse(request.id, ST_INSTALLED, request.block);
end;

procedure Lookup(request: Request);
var hit: 0..WAYS;
var old: Way;
var frame: UnitIndex;
begin
  hit := HitWay(request.block);
  switch request.op

  -- READ
  case OP_READ:
    if hit < WAYS then
      assert newest_live[request.block] "hit on a block without a live version";
      SendCommand(X_READ, MakeRange(ways[hit].frame, ways[hit].units), request.id, request.block);
      SendResponse(request.id, ST_HIT, request.block);
    else
      SendResponse(request.id, ST_MISS, request.block);
    end;

  -- WRITE
  case OP_WRITE:
    newest[request.block] := request.payload.version;
    newest_live[request.block] := true;
    if hit = WAYS then
      MissInstall(request, true);
    else
      old := ways[hit];
      if request.payload.units <= old.units then
        if request.payload.units < old.units then
          cover "shrinking rewrite" true;
          SendCommand(X_FREE, MakeRange(old.frame + request.payload.units, old.units - request.payload.units), request.id, request.block);
        end;
        SendCommand(X_INSTALL, MakeRange(old.frame, request.payload.units), request.id, request.block);
        InstallWay(hit, request.payload, old.frame, true);
        SendResponse(request.id, ST_UPDATED, request.block);
      elsif CanAllocate(request.payload.units) then
        cover "growing rewrite" true;
        frame := Allocate(request.payload.units);
        SendCommand(X_FREE, MakeRange(old.frame, old.units), request.id, request.block);
        SendCommand(X_INSTALL, MakeRange(frame, request.payload.units), request.id, request.block);
        InstallWay(hit, request.payload, frame, true);
        SendResponse(request.id, ST_UPDATED, request.block);
      else
        cover "ALLOC_FAIL on a growing rewrite" true;
        if GROW_FAIL_REMOVES then
          SendCommand(X_FREE, MakeRange(old.frame, old.units), request.id, request.block);
          ClearWay(hit);
        end;
        SendCommand(X_DROP, MakeRange(0, 1), request.id, request.block);
        SendResponse(request.id, ST_ALLOC_FAIL, request.block);
      end;
    end;

  -- FILL
  case OP_FILL:
    if hit < WAYS then
      cover "FILL hit" true;
      SendCommand(X_DROP, MakeRange(0, 1), request.id, request.block);
      SendResponse(request.id, ST_HIT, request.block);
    else
      if newest_live[request.block] then
        assert request.payload.version >= newest[request.block] "FILL installs a stale version";
      end;
      newest[request.block] := request.payload.version;
      newest_live[request.block] := true;
      MissInstall(request, false);
    end;

  -- INVALIDATE
  case OP_INVALIDATE:
    newest_live[request.block] := false;
    undefine newest[request.block];
    if hit < WAYS then
      SendCommand(X_FREE, MakeRange(ways[hit].frame, ways[hit].units), request.id, request.block);
      ClearWay(hit);
      SendResponse(request.id, ST_HIT, request.block);
    else
      SendResponse(request.id, ST_MISS, request.block);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ownership count of one unit
-- -----------------------------------------------------------------------------

function Owners(unit: UnitIndex): 0..8;
var count: 0..8;
begin
  count := 0;
  for way: WayIndex do
    if ways[way].valid then
      if Covers(MakeRange(ways[way].frame, ways[way].units), unit) then
        count := count + 1;
      end;
    end;
  end;
  for class: ClassSize do
    for slot := 0 to UNITS-1 do
      if slot < free_count[class] then
        if Covers(MakeRange(free_list[class][slot], class), unit) then
          count := count + 1;
        end;
      end;
    end;
  end;
  for slot := 0 to PUSH_SLOTS-1 do
    if slot < push_count then
      if Covers(push_queue[slot], unit) then
        count := count + 1;
      end;
    end;
  end;
  for slot := 0 to TRANSFER_SLOTS-1 do
    if slot < transfer_count then
      if transfers[slot].kind = X_FREE & Covers(transfers[slot].span, unit) then
        count := count + 1;
      end;
    end;
  end;
  for slot := 0 to ACK_SLOTS-1 do
    if slot < ack_count then
      if acks[slot].kind = ACK_FREE & Covers(acks[slot].span, unit) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function FreesInFlight(): 0..TRANSFER_SLOTS+ACK_SLOTS;
var count: 0..TRANSFER_SLOTS+ACK_SLOTS;
begin
  count := 0;
  for slot := 0 to TRANSFER_SLOTS-1 do
    if slot < transfer_count then
      if transfers[slot].kind = X_FREE then
        count := count + 1;
      end;
    end;
  end;
  for slot := 0 to ACK_SLOTS-1 do
    if slot < ack_count then
      if acks[slot].kind = ACK_FREE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
  begin
    undefine host_log;
    undefine requests;
    undefine packets;
    undefine responses;
    undefine acks;
    undefine push_queue;
    undefine transfers;
    undefine memory;
    undefine ring;
    undefine fetched;
    undefine newest;

    issued := 0;
    next_response := 0;
    rebuilds_left := MAX_REBUILDS;
    host_count := 0;
    request_count := 0;
    packet_count := 0;
    response_count := 0;
    ack_count := 0;
    push_count := 0;
    transfer_count := 0;
    ring_count := 0;
    ring_tail := 0;
    unacked_frees := 0;
    evict_wait := false;
    quiescent_toggle := false;

    for block: Block do
      next_version[block] := 1;
      fillable[block] := false;
      newest_live[block] := false;
      storage[block].block := block;
      storage[block].version := 0;
    end;
    storage[BLOCK_A].units := 1;
    storage[BLOCK_B].units := MAX_CLASS;

    for way: WayIndex do
      ClearWay(way);
    end;
    ResetFreeLists();
  end;

-- =============================================================================
-- Host
-- =============================================================================

procedure Issue(op: Operation; block: Block; payload: Data);
var id: RequestId;
begin
  id := issued;
  issued := issued + 1;

  requests[request_count].id := id;
  requests[request_count].op := op;
  requests[request_count].block := block;
  if op = OP_WRITE | op = OP_FILL then
    requests[request_count].payload := payload;
    packets[packet_count].id := id;
    packets[packet_count].payload := payload;
    packet_count := packet_count + 1;
  else
    undefine requests[request_count].payload;
  end;
  request_count := request_count + 1;

  host_log[host_count].id := id;
  host_log[host_count].op := op;
  host_log[host_count].block := block;
  host_log[host_count].payload := requests[request_count - 1].payload;
  host_log[host_count].fill_armed := op = OP_READ;
  host_count := host_count + 1;

  -- a WRITE or INVALIDATE disarms earlier fills of the block
  if HOST_GUARDS_FILL & (op = OP_WRITE | op = OP_INVALIDATE) then
    fillable[block] := false;
    undefine fetched[block];
    for slot := 0 to HOST_WINDOW-1 do
      if slot < host_count then
        if host_log[slot].op = OP_READ & host_log[slot].block = block then
          host_log[slot].fill_armed := false;
        end;
      end;
    end;
  end;
end;

function HostCanIssue(): boolean;
begin
  return issued < MAX_REQUESTS & host_count < HOST_WINDOW & packet_count < PACKET_SLOTS;
end;

ruleset block: Block do
  rule "host READ"
    HostCanIssue()
  ==>
  var payload: Data;
  begin
    undefine payload;
    Issue(OP_READ, block, payload);
  end;

  rule "host INVALIDATE"
    HostCanIssue()
  ==>
  var payload: Data;
  begin
    undefine payload;
    Issue(OP_INVALIDATE, block, payload);
  end;

  rule "host FILL"
    HostCanIssue() & !isundefined(fetched[block].version)
  ==>
  var payload: Data;
  begin
    payload := fetched[block];
    undefine fetched[block];
    fillable[block] := false;
    Issue(OP_FILL, block, payload);
  end;

  rule "host fetch after miss"
    fillable[block]
  ==>
  begin
    fetched[block] := HostFind(block);
    fillable[block] := false;
  end;
end;

ruleset block: Block; units: ClassSize do
  rule "host WRITE"
    HostCanIssue()
  ==>
  var payload: Data;
  begin
    payload.block := block;
    payload.version := next_version[block];
    payload.units := units;
    next_version[block] := next_version[block] + 1;
    Issue(OP_WRITE, block, payload);
  end;
end;

rule "host response"
  response_count > 0
==>
var response: Response;
var logged: HostRecord;
var found: Data;
begin
  response := responses[0];
  for slot := 0 to HOST_WINDOW-2 do
    responses[slot] := responses[slot + 1];
  end;
  undefine responses[HOST_WINDOW-1];
  response_count := response_count - 1;

  assert host_count > 0 "response without a request";
  logged := host_log[0];
  for slot := 0 to HOST_WINDOW-2 do
    host_log[slot] := host_log[slot + 1];
  end;
  undefine host_log[HOST_WINDOW-1];
  host_count := host_count - 1;

  -- order
  assert response.id = logged.id "response out of request order";
  assert response.id = next_response "response id skipped";
  next_response := next_response + 1;

  switch logged.op
  case OP_READ:
    assert response.status = ST_HIT | response.status = ST_MISS "READ with an unexpected status";
    if response.status = ST_MISS then
      if !isundefined(response.expect) then
        found := HostFind(logged.block);
        assert found.version >= response.expect "newest version lost after a MISS";
      end;
      if logged.fill_armed | !HOST_GUARDS_FILL then
        fillable[logged.block] := true;
      end;
    end;
  case OP_WRITE:
    assert response.status = ST_INSTALLED | response.status = ST_UPDATED | response.status = ST_ALLOC_FAIL "WRITE with an unexpected status";
    if response.status = ST_ALLOC_FAIL then
      if HOST_DRAINS_RING then
        while ring_count > 0 do
          ConsumeRingSlot();
        end;
      end;
      if !HOST_STORAGE_IN_ORDER | storage[logged.block].version < logged.payload.version then
        storage[logged.block] := logged.payload;
      end;
    end;
  case OP_FILL:
    assert response.status = ST_INSTALLED | response.status = ST_HIT | response.status = ST_ALLOC_FAIL "FILL with an unexpected status";
  case OP_INVALIDATE:
    assert response.status = ST_HIT | response.status = ST_MISS "INVALIDATE with an unexpected status";
  end;
end;

rule "host consumes ring slot"
  ring_count > 0
==>
begin
  ConsumeRingSlot();
end;

-- Refused while the slice is busy, and a refused command changes nothing
rule "host rebuilds free lists"
  rebuilds_left > 0 & issued > 0
  & forall way: WayIndex do !ways[way].valid end
  & unacked_frees = 0 & push_count = 0 & !evict_wait
==>
begin
  rebuilds_left := rebuilds_left - 1;
  cover "rebuild after use" true;
  ResetFreeLists();
end;

-- =============================================================================
-- Slice
-- =============================================================================

-- A free_ack cannot be refused, so every unacknowledged FREE keeps a push
-- queue slot, and a lookup needs room for one FREE and one split remainder.
rule "slice lookup"
  request_count > 0 & !evict_wait
  & transfer_count + 3 <= TRANSFER_SLOTS
  & (!PUSH_CREDITS | unacked_frees + push_count + 2 <= PUSH_SLOTS)
  & push_count + 1 <= PUSH_SLOTS
  & response_count < HOST_WINDOW
==>
var request: Request;
begin
  request := requests[0];
  for slot := 0 to HOST_WINDOW-2 do
    requests[slot] := requests[slot + 1];
  end;
  undefine requests[HOST_WINDOW-1];
  request_count := request_count - 1;
  Lookup(request);
end;

rule "slice acknowledge"
  ack_count > 0
==>
var ack: Ack;
begin
  ack := acks[0];
  for slot := 0 to ACK_SLOTS-2 do
    acks[slot] := acks[slot + 1];
  end;
  undefine acks[ACK_SLOTS-1];
  ack_count := ack_count - 1;

  if ack.kind = ACK_FREE then
    if unacked_frees = 0 then
      error "free_ack without an unacknowledged FREE";
    end;
    unacked_frees := unacked_frees - 1;
    QueuePush(ack.span);
  else
    if !evict_wait then
      error "evict_ack without a waiting entry";
    end;
    evict_wait := false;
  end;
end;

rule "slice push"
  push_count > 0
==>
var span: Range;
begin
  span := push_queue[0];
  for slot := 0 to PUSH_SLOTS-2 do
    push_queue[slot] := push_queue[slot + 1];
  end;
  undefine push_queue[PUSH_SLOTS-1];
  push_count := push_count - 1;

  assert free_count[span.units] < UNITS "free list overflow";
  free_list[span.units][free_count[span.units]] := span.frame;
  free_count[span.units] := free_count[span.units] + 1;
end;

-- =============================================================================
-- Payload engine
-- =============================================================================

function EarlierInstallOverlaps(index: 0..TRANSFER_SLOTS-1): boolean;
begin
  for slot := 0 to TRANSFER_SLOTS-1 do
    if slot < index then
      if transfers[slot].kind = X_INSTALL & Overlap(transfers[slot].span, transfers[index].span) then
        return true;
      end;
    end;
  end;
  return false;
end;

function EarlierReadOverlaps(index: 0..TRANSFER_SLOTS-1): boolean;
begin
  for slot := 0 to TRANSFER_SLOTS-1 do
    if slot < index then
      if (transfers[slot].kind = X_READ | (transfers[slot].kind = X_EVICT & !transfers[slot].read_done))
         & Overlap(transfers[slot].span, transfers[index].span) then
        return true;
      end;
    end;
  end;
  return false;
end;

function EarlierPairing(index: 0..TRANSFER_SLOTS-1): boolean;
begin
  for slot := 0 to TRANSFER_SLOTS-1 do
    if slot < index then
      if transfers[slot].kind = X_INSTALL | transfers[slot].kind = X_DROP then
        return true;
      end;
    end;
  end;
  return false;
end;

function PopPacket(id: RequestId): Packet;
var packet: Packet;
begin
  assert packet_count > 0 "INSTALL or DROP without a packet";
  packet := packets[0];
  for slot := 0 to PACKET_SLOTS-2 do
    packets[slot] := packets[slot + 1];
  end;
  undefine packets[PACKET_SLOTS-1];
  packet_count := packet_count - 1;
  assert packet.id = id "packet paired with the wrong request";
  return packet;
end;

ruleset index: 0..TRANSFER_SLOTS-1 do

  -- READ: waits for earlier overlapping installs, then streams out
  rule "engine READ"
    index < transfer_count & transfers[index].kind = X_READ
    & !EarlierInstallOverlaps(index)
  ==>
  begin
    for unit: UnitIndex do
      if Covers(transfers[index].span, unit) then
        assert !isundefined(memory[unit].version) "READ of an unwritten unit";
        assert memory[unit].block = transfers[index].block "READ streams another block";
        assert memory[unit].version = transfers[index].expect "READ hit streams a stale version";
      end;
    end;
    RemoveTransfer(index);
  end;

  -- INSTALL: pairs with the head packet, waits for earlier overlapping reads
  rule "engine INSTALL"
    index < transfer_count & transfers[index].kind = X_INSTALL
    & !EarlierPairing(index) & packet_count > 0
    & !EarlierReadOverlaps(index)
  ==>
  var packet: Packet;
  begin
    packet := PopPacket(transfers[index].id);
    assert packet.payload.block = transfers[index].block "packet of another block";
    assert packet.payload.units = transfers[index].span.units "packet size differs from the frame";
    for unit: UnitIndex do
      if Covers(transfers[index].span, unit) then
        memory[unit] := packet.payload;
      end;
    end;
    RemoveTransfer(index);
  end;

  rule "engine DROP"
    index < transfer_count & transfers[index].kind = X_DROP
    & !EarlierPairing(index) & packet_count > 0
  ==>
  var packet: Packet;
  begin
    packet := PopPacket(transfers[index].id);
    RemoveTransfer(index);
  end;

  -- EVICT: frame read, then payload and descriptor into the ring
  rule "engine EVICT read"
    index < transfer_count & transfers[index].kind = X_EVICT
    & !transfers[index].read_done
    & !EarlierInstallOverlaps(index)
  ==>
  var first: Data;
  begin
    first := memory[transfers[index].span.frame];
    assert !isundefined(first.version) "EVICT of an unwritten unit";
    for unit: UnitIndex do
      if Covers(transfers[index].span, unit) then
        assert memory[unit] = first "EVICT reads a torn frame";
      end;
    end;
    assert first.block = transfers[index].block "EVICT reads another block";
    transfers[index].captured := first;
    transfers[index].read_done := true;
  end;

  rule "engine EVICT ring write"
    index < transfer_count & transfers[index].kind = X_EVICT
    & transfers[index].read_done
    & ring_count < RING_SLOTS
  ==>
  begin
    ring[(ring_tail + ring_count) % RING_SLOTS] := transfers[index].captured;
    ring_count := ring_count + 1;
    SendAck(ACK_EVICT, transfers[index].span);
    RemoveTransfer(index);
  end;

  -- FREE: acknowledged once no earlier overlapping transfer is outstanding
  rule "engine FREE acknowledge"
    index < transfer_count & transfers[index].kind = X_FREE
    & ack_count < ACK_SLOTS
    & !EarlierInstallOverlaps(index)
    & !EarlierReadOverlaps(index)
  ==>
  begin
    SendAck(ACK_FREE, transfers[index].span);
    RemoveTransfer(index);
  end;
end;

-- =============================================================================
-- End of the bounded run
-- =============================================================================

-- The finished run toggles a spare bit, so that only a state with no way
-- forward is reported as a deadlock.
rule "quiescent"
  issued = MAX_REQUESTS & host_count = 0 & request_count = 0
  & transfer_count = 0 & ack_count = 0 & push_count = 0 & ring_count = 0
==>
begin
  quiescent_toggle := !quiescent_toggle;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every unit has exactly one owner"
  forall unit: UnitIndex do Owners(unit) = 1 end;

invariant "in-flight entry waits only for an outstanding eviction"
  evict_wait ->
    exists slot: 0..TRANSFER_SLOTS-1 do slot < transfer_count & transfers[slot].kind = X_EVICT end
    | exists slot: 0..ACK_SLOTS-1 do slot < ack_count & acks[slot].kind = ACK_EVICT end;

invariant "unacknowledged frees are in flight"
  unacked_frees = FreesInFlight();

-- =============================================================================
-- Coverage
-- =============================================================================

cover "lookup waits for evict_ack"
  request_count > 0 & evict_wait;

cover "eviction waits for a ring slot"
  ring_count = RING_SLOTS
  & exists slot: 0..TRANSFER_SLOTS-1 do
      slot < transfer_count & transfers[slot].kind = X_EVICT & transfers[slot].read_done
    end;

cover "INSTALL waits for an earlier read"
  exists slot: 0..TRANSFER_SLOTS-1 do
    slot < transfer_count & transfers[slot].kind = X_INSTALL & EarlierReadOverlaps(slot)
  end;

cover "READ waits for an earlier INSTALL"
  exists slot: 0..TRANSFER_SLOTS-1 do
    slot < transfer_count & transfers[slot].kind = X_READ & EarlierInstallOverlaps(slot)
  end;

cover "FREE waits for an earlier transfer"
  exists slot: 0..TRANSFER_SLOTS-1 do
    slot < transfer_count & transfers[slot].kind = X_FREE
    & (EarlierReadOverlaps(slot) | EarlierInstallOverlaps(slot))
  end;
