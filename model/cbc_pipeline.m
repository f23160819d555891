-- -----------------------------------------------------------------------------
-- cbc_pipeline.m
-- Slice tag pipeline, entries and allocator, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and rule switches
-- =============================================================================

const
  WAYS            : 2;
  UNITS           : 4;
  MAX_CLASS       : 2;
  ENTRIES         : 2;
  MAX_REQUESTS    : 4;
  PUSH_SLOTS      : 2 * MAX_REQUESTS;
  FREE_SLOTS      : MAX_REQUESTS;
  LAST_STAGE      : 5;

  -- S5 tag writes are forwarded to younger same-set requests in S1 to S4.
  FORWARDING          : true;

  -- An entry blocks its set from the cycle it is reserved at S0. Set false to
  -- block the set only from the claim at S5.
  ENTRY_SET_FROM_S0   : true;

  -- A push waits while a pop of the same class is in its head-update cycle.
  PUSH_WAITS_FOR_POP  : true;

  -- Responses of the slice must leave in request order.
  RESPONSES_IN_ORDER  : false;

-- =============================================================================
-- Types
-- =============================================================================

type
  WayIndex     : 0..WAYS-1;
  UnitIndex    : 0..UNITS-1;
  UnitCount    : 0..UNITS;
  ClassSize    : 1..MAX_CLASS;
  ClassSearch  : 0..MAX_CLASS;
  EntryIndex   : 0..ENTRIES-1;
  RequestCount : 0..MAX_REQUESTS;
  RequestId    : 0..MAX_REQUESTS-1;
  StageIndex   : 0..LAST_STAGE;
  Block        : enum { BLOCK_A, BLOCK_B, BLOCK_C, BLOCK_D };
  SetIndex     : 0..1;
  Operation    : enum { OP_READ, OP_WRITE, OP_FILL, OP_INVALIDATE };
  EntryState   : enum { E_IDLE, E_RESERVED, E_ALLOC, E_EVICT_WAIT };
  PopState     : enum { POP_IDLE, POP_LINK_READ, POP_HEAD_UPDATE, POP_SPLIT };
  AllocResult  : enum { ALLOC_NONE, ALLOC_DONE, ALLOC_FAILED };

  Tag : record
    valid : boolean;
    block : Block;
    frame : UnitIndex;
    units : ClassSize;
    dirty : boolean;
    refd  : boolean;
  end;

  SetWords : array [WayIndex] of Tag;

  Request : record
    id    : RequestId;
    op    : Operation;
    block : Block;
    units : ClassSize;
  end;

  Stage : record
    valid   : boolean;
    request : Request;
    entry   : EntryIndex;
    words   : SetWords;
    hit     : 0..WAYS;
    victim  : WayIndex;
    aging   : boolean;
  end;

  Entry : record
    state   : EntryState;
    id      : RequestId;
    set     : SetIndex;
    request : Request;
    words   : SetWords;
    way     : WayIndex;
    grow    : boolean;
    result  : AllocResult;
    frame   : UnitIndex;
  end;

  Range : record
    frame : UnitIndex;
    units : ClassSize;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- request source and response log
  issued          : RequestCount;
  input_valid     : boolean;
  input           : Request;
  answered        : array [RequestId] of boolean;
  next_answer     : RequestCount;

  -- tag SRAM and pipeline
  tags            : array [SetIndex] of SetWords;
  stages          : array [StageIndex] of Stage;

  -- in-flight entries
  entries         : array [EntryIndex] of Entry;

  -- allocator flops and link SRAM
  heads           : array [ClassSize] of UnitIndex;
  tails           : array [ClassSize] of UnitIndex;
  counts          : array [ClassSize] of UnitCount;
  links           : array [UnitIndex] of UnitIndex;
  pop_state       : PopState;
  pop_entry       : EntryIndex;
  pop_class       : ClassSize;
  pop_link        : UnitIndex;

  -- push queue and deferred frees
  push_count      : 0..PUSH_SLOTS;
  push_queue      : array [0..PUSH_SLOTS-1] of Range;
  free_count      : 0..FREE_SLOTS;
  free_queue      : array [0..FREE_SLOTS-1] of Range;

  -- per-cycle scratch, undefined between cycles
  port_write      : boolean;
  drained_toggle  : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function SetOf(block: Block): SetIndex;
begin
  if block = BLOCK_D then
    return 1;
  end;
  return 0;
end;

function Bank(unit: UnitIndex): 0..1;
begin
  return unit % 2;
end;

function MakeRange(frame: UnitIndex; units: ClassSize): Range;
var span: Range;
begin
  span.frame := frame;
  span.units := units;
  return span;
end;

function Covers(span: Range; unit: UnitIndex): boolean;
begin
  return unit >= span.frame & unit < span.frame + span.units;
end;

procedure ClearTag(var tag: Tag);
begin
  undefine tag;
  tag.valid := false;
end;

procedure Respond(id: RequestId);
begin
  assert !answered[id] "second response to one request";
  if RESPONSES_IN_ORDER then
    assert id = next_answer "response overtakes an older request";
  end;
  answered[id] := true;
  while next_answer < MAX_REQUESTS & answered[next_answer] do
    next_answer := next_answer + 1;
  end;
end;

procedure Free(span: Range);
begin
  assert free_count < FREE_SLOTS "deferred free queue overflow";
  free_queue[free_count] := span;
  free_count := free_count + 1;
end;

procedure QueuePush(span: Range);
begin
  assert push_count < PUSH_SLOTS "push queue overflow";
  push_queue[push_count] := span;
  push_count := push_count + 1;
end;

procedure ReleaseEntry(index: EntryIndex);
begin
  undefine entries[index];
  entries[index].state := E_IDLE;
end;

-- Tag write: one cycle of the SRAM port, forwarded when it comes from S5
procedure TagWrite(set: SetIndex; way: WayIndex; word: Tag; from_s5: boolean);
begin
  assert !port_write "two tag writes in one cycle";
  port_write := true;
  tags[set][way] := word;
  if FORWARDING & from_s5 then
    for stage := 1 to 4 do
      if stages[stage].valid then
        if SetOf(stages[stage].request.block) = set then
          stages[stage].words[way] := word;
        end;
      end;
    end;
  end;
end;

-- =============================================================================
-- S4: compare and victim choice
-- =============================================================================

procedure Compare(var stage: Stage);
var set: SetIndex;
var block: Block;
begin
  set := SetOf(stage.request.block);
  block := stage.request.block;

  -- the compare must see every older tag write
  for way: WayIndex do
    assert stage.words[way] = tags[set][way] "compare sees a stale tag word";
  end;
  for index: EntryIndex do
    if entries[index].state != E_IDLE & entries[index].state != E_EVICT_WAIT then
      if entries[index].set = set & entries[index].id < stage.request.id then
        error "compare runs ahead of an older tag write of its set";
      end;
    end;
  end;

  stage.hit := WAYS;
  for way: WayIndex do
    if stage.words[way].valid then
      if stage.words[way].block = block then
        stage.hit := way;
      end;
    end;
  end;

  -- victim: invalid way, else first clear referenced bit, else age the set
  stage.aging := false;
  undefine stage.victim;
  for way := WAYS-1 to 0 by -1 do
    if !stage.words[way].valid then
      stage.victim := way;
    end;
  end;
  if isundefined(stage.victim) then
    for way := WAYS-1 to 0 by -1 do
      if !stage.words[way].refd then
        stage.victim := way;
      end;
    end;
  end;
  if isundefined(stage.victim) then
    stage.victim := 0;
    stage.aging := true;
  end;
end;

-- =============================================================================
-- S5: response, tag write and entry claim
-- =============================================================================

procedure Finish(stage: Stage);
var set: SetIndex;
var word: Tag;
var old: Tag;
var index: EntryIndex;
var words: SetWords;
begin
  set := SetOf(stage.request.block);
  switch stage.request.op

  case OP_READ:
    if stage.hit < WAYS then
      if !stage.words[stage.hit].refd then
        word := stage.words[stage.hit];
        word.refd := true;
        TagWrite(set, stage.hit, word, true);
      end;
    end;
    Respond(stage.request.id);

  case OP_INVALIDATE:
    if stage.hit < WAYS then
      old := stage.words[stage.hit];
      ClearTag(word);
      TagWrite(set, stage.hit, word, true);
      Free(MakeRange(old.frame, old.units));
    end;
    Respond(stage.request.id);

  case OP_WRITE, OP_FILL:
    index := stage.entry;
    assert entries[index].state = E_RESERVED & entries[index].id = stage.request.id
      "claim finds no reserved entry";

    if stage.hit < WAYS then
      old := stage.words[stage.hit];
      if stage.request.op = OP_FILL then
        -- FILL hit: DROP leaves now
        Respond(stage.request.id);
        ReleaseEntry(index);
      elsif stage.request.units <= old.units then
        -- rewrite in place
        word := old;
        word.units := stage.request.units;
        word.dirty := true;
        word.refd := true;
        TagWrite(set, stage.hit, word, true);
        if stage.request.units < old.units then
          Free(MakeRange(old.frame + stage.request.units, old.units - stage.request.units));
        end;
        Respond(stage.request.id);
        ReleaseEntry(index);
      else
        -- growing rewrite waits for a frame
        entries[index].state := E_ALLOC;
        entries[index].set := set;
        entries[index].words := stage.words;
        entries[index].way := stage.hit;
        entries[index].grow := true;
        entries[index].result := ALLOC_NONE;
      end;
    else
      words := stage.words;
      if stage.aging then
        for way: WayIndex do
          if words[way].valid then
            words[way].refd := false;
          end;
        end;
        -- one tag write clears every referenced bit of the set
        assert !port_write "two tag writes in one cycle";
        port_write := true;
        tags[set] := words;
        if FORWARDING then
          for younger := 1 to 4 do
            if stages[younger].valid then
              if SetOf(stages[younger].request.block) = set then
                stages[younger].words := words;
              end;
            end;
          end;
        end;
      end;
      entries[index].state := E_ALLOC;
      entries[index].set := set;
      entries[index].words := words;
      entries[index].way := stage.victim;
      entries[index].grow := false;
      entries[index].result := ALLOC_NONE;
    end;
  end;
end;

-- =============================================================================
-- Entries after allocation: install tag write and commands
-- =============================================================================

function ReuseWay(words: SetWords; units: ClassSize): 0..WAYS;
begin
  for way: WayIndex do
    if words[way].valid then
      if words[way].units >= units then
        return way;
      end;
    end;
  end;
  return WAYS;
end;

procedure Install(index: EntryIndex);
var entry: Entry;
var old: Tag;
var word: Tag;
var way: 0..WAYS;
var frame: UnitIndex;
var evict: boolean;
begin
  entry := entries[index];
  evict := false;

  if entry.result = ALLOC_DONE then
    way := entry.way;
    frame := entry.frame;
  elsif entry.grow then
    -- growing rewrite without a frame: the block is removed
    old := entry.words[entry.way];
    ClearTag(word);
    TagWrite(entry.set, entry.way, word, false);
    Free(MakeRange(old.frame, old.units));
    Respond(entry.id);
    ReleaseEntry(index);
    return;
  else
    way := ReuseWay(entry.words, entry.request.units);
    if way = WAYS then
      -- ALLOC_FAIL, DROP leaves
      Respond(entry.id);
      ReleaseEntry(index);
      return;
    end;
    frame := entry.words[way].frame;
  end;

  old := entry.words[way];
  word.valid := true;
  word.block := entry.request.block;
  word.frame := frame;
  word.units := entry.request.units;
  word.dirty := entry.request.op = OP_WRITE;
  word.refd := true;
  TagWrite(entry.set, way, word, false);

  -- EVICT, FREE, INSTALL
  if old.valid then
    if old.dirty & !entry.grow then
      evict := true;
    end;
    if entry.result = ALLOC_DONE then
      Free(MakeRange(old.frame, old.units));
    elsif old.units > entry.request.units then
      Free(MakeRange(old.frame + entry.request.units, old.units - entry.request.units));
    end;
  end;
  Respond(entry.id);

  if evict then
    entries[index].state := E_EVICT_WAIT;
  else
    ReleaseEntry(index);
  end;
end;

-- =============================================================================
-- Allocator
-- =============================================================================

function LargestNonempty(): ClassSearch;
var largest: ClassSearch;
begin
  largest := 0;
  for class: ClassSize do
    if counts[class] > 0 then
      largest := class;
    end;
  end;
  return largest;
end;

function OldestAllocEntry(): 0..ENTRIES;
var oldest: 0..ENTRIES;
begin
  oldest := ENTRIES;
  for index: EntryIndex do
    if entries[index].state = E_ALLOC & entries[index].result = ALLOC_NONE then
      if oldest = ENTRIES then
        oldest := index;
      elsif entries[index].id < entries[oldest].id then
        oldest := index;
      end;
    end;
  end;
  return oldest;
end;

-- Pop FSM step, returning the bank read this cycle (2 for none)
function AllocatorStep(): 0..2;
var index: 0..ENTRIES;
var units: ClassSize;
var class: ClassSearch;
var frame: UnitIndex;
begin
  switch pop_state

  case POP_IDLE:
    index := OldestAllocEntry();
    if index = ENTRIES then
      return 2;
    end;
    -- tags are written in order, so wait for an older entry holding a frame
    for other: EntryIndex do
      if entries[other].state = E_ALLOC & entries[other].result != ALLOC_NONE
         & entries[other].id < entries[index].id then
        return 2;
      end;
    end;
    units := entries[index].request.units;
    if counts[units] > 0 then
      class := units;
    else
      class := LargestNonempty();
      if class < units then
        entries[index].result := ALLOC_FAILED;
        return 2;
      end;
    end;
    pop_entry := index;
    pop_class := class;
    pop_state := POP_LINK_READ;
    return 2;

  case POP_LINK_READ:
    -- the last frame of a class has no link to read
    if counts[pop_class] > 1 then
      pop_link := links[heads[pop_class]];
    end;
    pop_state := POP_HEAD_UPDATE;
    return Bank(heads[pop_class]);

  case POP_HEAD_UPDATE:
    frame := heads[pop_class];
    counts[pop_class] := counts[pop_class] - 1;
    if counts[pop_class] = 0 then
      undefine heads[pop_class];
      undefine tails[pop_class];
    elsif isundefined(pop_link) then
      undefine heads[pop_class];
    else
      heads[pop_class] := pop_link;
    end;
    undefine pop_link;
    entries[pop_entry].frame := frame;
    units := entries[pop_entry].request.units;
    if pop_class > units then
      QueuePush(MakeRange(frame + units, pop_class - units));
      pop_state := POP_SPLIT;
    else
      entries[pop_entry].result := ALLOC_DONE;
      pop_state := POP_IDLE;
      undefine pop_entry;
      undefine pop_class;
    end;
    return 2;

  case POP_SPLIT:
    entries[pop_entry].result := ALLOC_DONE;
    pop_state := POP_IDLE;
    undefine pop_entry;
    undefine pop_class;
    return 2;
  end;
  return 2;
end;

-- Push from the queue when the tail's bank is idle. The push sees the
-- allocator flops as they were at the start of the cycle, as the pop does.
procedure PushStep(busy_bank: 0..2; head_update: boolean; popped: ClassSearch;
                   old_count: UnitCount; old_tail: UnitIndex);
var span: Range;
begin
  if push_count = 0 then
    return;
  end;
  span := push_queue[0];
  if PUSH_WAITS_FOR_POP & head_update & popped = span.units then
    return;
  end;
  if old_count > 0 then
    if Bank(old_tail) = busy_bank then
      return;
    end;
    links[old_tail] := span.frame;
  else
    heads[span.units] := span.frame;
  end;
  tails[span.units] := span.frame;
  counts[span.units] := counts[span.units] + 1;

  for slot := 0 to PUSH_SLOTS-2 do
    push_queue[slot] := push_queue[slot + 1];
  end;
  undefine push_queue[PUSH_SLOTS-1];
  push_count := push_count - 1;
end;

-- =============================================================================
-- One core_clk cycle
-- =============================================================================

function S0Stalled(): boolean;
var set: SetIndex;
var busy: 0..ENTRIES;
var op: Operation;
begin
  if port_write then
    return true;
  end;
  set := SetOf(stages[0].request.block);
  busy := 0;
  for index: EntryIndex do
    if entries[index].state != E_IDLE then
      busy := busy + 1;
      if entries[index].set = set then
        if ENTRY_SET_FROM_S0 | entries[index].state != E_RESERVED then
          return true;
        end;
      end;
    end;
  end;
  op := stages[0].request.op;
  if (op = OP_WRITE | op = OP_FILL) & busy = ENTRIES then
    return true;
  end;
  return false;
end;

procedure Cycle();
var bank: 0..2;
var entry: 0..ENTRIES;
var stalled: boolean;
var head_update: boolean;
var popped: ClassSearch;
var old_count: UnitCount;
var old_tail: UnitIndex;
var queued: boolean;
begin
  port_write := false;

  -- S5
  if stages[5].valid then
    Finish(stages[5]);
  end;

  -- entry tag write when S5 leaves the port free, oldest first
  if !port_write then
    entry := ENTRIES;
    for index: EntryIndex do
      if entries[index].state = E_ALLOC & entries[index].result != ALLOC_NONE then
        if entry = ENTRIES then
          entry := index;
        elsif entries[index].id < entries[entry].id then
          entry := index;
        end;
      end;
    end;
    if entry < ENTRIES then
      Install(entry);
    end;
  end;

  -- S4 compare sees this cycle's S5 write
  if stages[4].valid then
    Compare(stages[4]);
  end;

  -- shift S1 to S5
  for stage := 5 to 1 by -1 do
    stages[stage] := stages[stage - 1];
  end;
  undefine stages[1];
  stages[1].valid := false;

  -- S0 issue
  stalled := false;
  if stages[0].valid then
    stalled := S0Stalled();
    if !stalled then
      stages[1] := stages[0];
      stages[1].words := tags[SetOf(stages[0].request.block)];
      if stages[0].request.op = OP_WRITE | stages[0].request.op = OP_FILL then
        entry := ENTRIES;
        for index := ENTRIES-1 to 0 by -1 do
          if entries[index].state = E_IDLE then
            entry := index;
          end;
        end;
        assert entry < ENTRIES "reservation finds the entry table full";
        entries[entry].state := E_RESERVED;
        entries[entry].id := stages[0].request.id;
        entries[entry].set := SetOf(stages[0].request.block);
        entries[entry].request := stages[0].request;
        stages[1].entry := entry;
      end;
      undefine stages[0];
      stages[0].valid := false;
    end;
  end;

  -- T1 to S0
  if !stages[0].valid & input_valid then
    stages[0].valid := true;
    stages[0].request := input;
    undefine input;
    input_valid := false;
  end;

  -- allocator pop and push in the same cycle
  head_update := pop_state = POP_HEAD_UPDATE;
  popped := 0;
  if pop_state != POP_IDLE then
    popped := pop_class;
  end;
  undefine old_tail;
  old_count := 0;
  if push_count > 0 then
    old_count := counts[push_queue[0].units];
    if old_count > 0 then
      old_tail := tails[push_queue[0].units];
    end;
  end;
  queued := push_count > 0;
  bank := AllocatorStep();
  if queued then
    PushStep(bank, head_update, popped, old_count, old_tail);
  end;

  undefine port_write;
end;

-- =============================================================================
-- Ownership
-- =============================================================================

function Owners(unit: UnitIndex): 0..16;
var count: 0..16;
var walk: UnitIndex;
begin
  count := 0;
  for set: SetIndex do
    for way: WayIndex do
      if tags[set][way].valid then
        if Covers(MakeRange(tags[set][way].frame, tags[set][way].units), unit) then
          count := count + 1;
        end;
      end;
    end;
  end;
  for class: ClassSize do
    if counts[class] > 0 then
      if isundefined(heads[class]) then
        return 9;
      end;
      walk := heads[class];
      for step := 1 to UNITS do
        if step <= counts[class] then
          if Covers(MakeRange(walk, class), unit) then
            count := count + 1;
          end;
          if step < counts[class] then
            if isundefined(links[walk]) then
              return 9;
            end;
            walk := links[walk];
          end;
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
  for slot := 0 to FREE_SLOTS-1 do
    if slot < free_count then
      if Covers(free_queue[slot], unit) then
        count := count + 1;
      end;
    end;
  end;
  for index: EntryIndex do
    if entries[index].state = E_ALLOC & entries[index].result = ALLOC_DONE then
      if Covers(MakeRange(entries[index].frame, entries[index].request.units), unit) then
        count := count + 1;
      end;
    end;
  end;
  if pop_state = POP_SPLIT then
    if Covers(MakeRange(entries[pop_entry].frame, entries[pop_entry].request.units), unit) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  undefine input;
  undefine stages;
  undefine entries;
  undefine heads;
  undefine tails;
  undefine links;
  undefine push_queue;
  undefine free_queue;
  undefine pop_entry;
  undefine pop_class;
  undefine pop_link;
  undefine port_write;

  issued := 0;
  drained_toggle := false;
  input_valid := false;
  next_answer := 0;
  for id: RequestId do
    answered[id] := false;
  end;
  for set: SetIndex do
    for way: WayIndex do
      ClearTag(tags[set][way]);
    end;
  end;
  for stage: StageIndex do
    stages[stage].valid := false;
  end;
  for index: EntryIndex do
    entries[index].state := E_IDLE;
  end;

  -- every unit in the largest class
  for class: ClassSize do
    counts[class] := 0;
  end;
  for frame := 0 to UNITS-1 by MAX_CLASS do
    if counts[MAX_CLASS] = 0 then
      heads[MAX_CLASS] := frame;
    else
      links[tails[MAX_CLASS]] := frame;
    end;
    tails[MAX_CLASS] := frame;
    counts[MAX_CLASS] := counts[MAX_CLASS] + 1;
  end;
  pop_state := POP_IDLE;
  push_count := 0;
  free_count := 0;
end;

-- =============================================================================
-- Rules
-- =============================================================================

-- The other set's block only reads and writes one unit, to keep the run short.
ruleset op: Operation; block: Block; units: ClassSize do
  rule "request arrives"
    !input_valid & issued < MAX_REQUESTS
    & (units = 1 | op = OP_WRITE)
    & (block != BLOCK_D | (units = 1 & (op = OP_READ | op = OP_WRITE)))
  ==>
  begin
    input.id := issued;
    input.op := op;
    input.block := block;
    input.units := units;
    input_valid := true;
    issued := issued + 1;
  end;
end;

function Drained(): boolean;
begin
  return issued = MAX_REQUESTS & !input_valid
       & (forall stage: StageIndex do !stages[stage].valid end)
       & (forall index: EntryIndex do entries[index].state = E_IDLE end)
       & free_count = 0 & push_count = 0 & pop_state = POP_IDLE;
end;

rule "clock"
  !Drained()
==>
begin
  Cycle();
end;

-- The drained slice toggles a spare bit, so that a slice stuck with only a
-- clock that changes nothing is reported as a deadlock.
rule "drained"
  Drained()
==>
begin
  drained_toggle := !drained_toggle;
end;

rule "top acknowledges the oldest FREE"
  free_count > 0
==>
begin
  QueuePush(free_queue[0]);
  for slot := 0 to FREE_SLOTS-2 do
    free_queue[slot] := free_queue[slot + 1];
  end;
  undefine free_queue[FREE_SLOTS-1];
  free_count := free_count - 1;
end;

ruleset index: EntryIndex do
  rule "top acknowledges an EVICT"
    entries[index].state = E_EVICT_WAIT
    & forall other: EntryIndex do
        entries[other].state != E_EVICT_WAIT | entries[other].id >= entries[index].id
      end
  ==>
  begin
    ReleaseEntry(index);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every unit has exactly one owner"
  forall unit: UnitIndex do Owners(unit) = 1 end;

invariant "every request answered once the slice is drained"
  Drained() -> forall id: RequestId do answered[id] end;

-- =============================================================================
-- Coverage
-- =============================================================================

cover "S5 write forwarded to a younger compare"
  stages[5].valid & stages[4].valid
  & SetOf(stages[5].request.block) = SetOf(stages[4].request.block)
  & stages[5].request.op = OP_READ & stages[4].request.op = OP_READ;

cover "full-entry stall"
  stages[0].valid & (stages[0].request.op = OP_WRITE | stages[0].request.op = OP_FILL)
  & forall index: EntryIndex do entries[index].state != E_IDLE end;

cover "split in progress"
  pop_state = POP_SPLIT;

cover "push during a head update of its class"
  pop_state = POP_HEAD_UPDATE & push_count > 0 & push_queue[0].units = pop_class;

cover "eviction holds an entry"
  exists index: EntryIndex do entries[index].state = E_EVICT_WAIT end;

cover "set aging"
  stages[5].valid & stages[5].aging;

cover "allocation failed"
  exists index: EntryIndex do entries[index].state = E_ALLOC & entries[index].result = ALLOC_FAILED end;

cover "response overtakes an older request"
  next_answer < MAX_REQUESTS
  & exists id: RequestId do id > next_answer & answered[id] end;
