-- SIZES
const
  ENTRIES: 2;
  SLOTS: 3;
  POSITIONS: 3;
  START_POSITIONS: 2;
  SECTORS: 3;
  COMMANDS: 6;
  QUEUE_DEPTH: 2;

-- VARIANTS
-- Every switch is 0 in the checked model. model.mk sets one of them to 1
-- for each run that must fail.
  RELEASE_AFTER_FIRST_READER: 0;
  SLOT_BEFORE_DESCRIPTOR: 0;
  COMMAND_BEFORE_SLOT: 0;
  EXACT_DATA: 0;

type
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;
  Position: 0..POSITIONS-1;
  PositionCount: 0..POSITIONS;
  SectorId: 0..SECTORS-1;
  SectorCount: 0..SECTORS;
  CommandId: 0..COMMANDS-1;
  CommandCount: 0..COMMANDS;
  RequestId: 0..1;
  Codeword: 0..3;
  Readers: 0..2;
  Copies: 0..2;

  SlotState: enum { SLOT_FREE, SLOT_WAITING, SLOT_FILLING, SLOT_FULL };
  MessageKind: enum { DESCRIPTOR, SLOT_MESSAGE };

  Entry: record
    busy: boolean;
    sector: SectorId;
    map: array [Position] of SlotId;
    next: PositionCount;
  end;

  -- command stands for the tag, codeword and page of the slot message,
  -- data for the return that was accepted
  Slot: record
    state: SlotState;
    command: CommandId;
    data: CommandId;
    seed_error: boolean;
    readers: Readers;
  end;

  Message: record
    kind: MessageKind;
    entry: EntryId;
    sector: SectorId;
    slot: SlotId;
    command: CommandId;
    copies: Copies;
  end;

var
  -- WORKLOAD
  a_first: boolean;         -- the two-sector read is accepted first
  same_tag: boolean;        -- both reads carry the same request tag

  -- SPAN CALCULATOR
  next_descriptor: SectorCount;
  next_command: CommandCount;
  entry_of: array [SectorId] of EntryId;
  free_entries: 0..ENTRIES;
  calc_ring: EntryId;
  slot_busy: array [SlotId] of boolean;

  -- ISS IN FLIGHT
  queue: array [0..QUEUE_DEPTH-1] of Message;
  queue_count: 0..QUEUE_DEPTH;

  -- SLICE
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;
  ring: EntryId;
  head: EntryId;
  emitted: SectorCount;

  -- REL IN FLIGHT
  rel_slot: array [SlotId] of boolean;
  rel_entries: 0..ENTRIES;

  -- FLASH AND DECODER
  returns: array [CommandId] of Copies;
  return_slot: array [CommandId] of SlotId;
  filling: SlotId;          -- slot of the codeword on the decoder port

  finished: boolean;

-- WORKLOAD TABLES
-- Request 0 reads sectors 0 and 1 of page 0 (codewords 0 to 3, codeword 1
-- shared). Request 1 reads sector 0 of page 1 (codewords 0 and 1).
-- Sector ids: 0 and 1 for request 0, 2 for request 1.
-- Command ids: 0 to 3 for request 0, 4 and 5 for request 1.

function sector_request(q: SectorId): RequestId;
begin
  return q = 2 ? 1 : 0;
end;

function sector_positions(q: SectorId): PositionCount;
begin
  return q = 1 ? 3 : 2;
end;

function sector_command(q: SectorId; p: Position): CommandId;
begin
  if q = 0 then
    return p;
  elsif q = 1 then
    return p + 1;
  else
    return p + 4;
  end;
end;

function command_sector(k: CommandId): SectorId;
begin
  if k <= 1 then
    return 0;
  elsif k <= 3 then
    return 1;
  else
    return 2;
  end;
end;

function command_position(k: CommandId): Position;
begin
  if k = 0 | k = 4 then
    return 0;
  elsif k = 3 then
    return 2;
  else
    return 1;
  end;
end;

function command_shared(k: CommandId): boolean;
begin
  return k = 1;
end;

function command_request(k: CommandId): RequestId;
begin
  return k <= 3 ? 0 : 1;
end;

function command_codeword(k: CommandId): Codeword;
begin
  return k <= 3 ? k : k - 4;
end;

function command_page(k: CommandId): RequestId;
begin
  return command_request(k);
end;

function command_tag(k: CommandId): RequestId;
begin
  return (command_request(k) = 1 & !same_tag) ? 1 : 0;
end;

-- Two returns carry the same data when page and codeword are equal.
function same_content(a: CommandId; b: CommandId): boolean;
begin
  return command_page(a) = command_page(b) & command_codeword(a) = command_codeword(b);
end;

-- ORDER OF THE STREAM

function handover(i: SectorId): SectorId;
begin
  if a_first then
    return i;
  elsif i = 0 then
    return 2;
  else
    return i - 1;
  end;
end;

function handover_rank(q: SectorId): SectorId;
begin
  if a_first then
    return q;
  elsif q = 2 then
    return 0;
  else
    return q + 1;
  end;
end;

function command_order(j: CommandId): CommandId;
begin
  if a_first then
    return j;
  elsif j < 2 then
    return j + 4;
  else
    return j - 2;
  end;
end;

function described(q: SectorId): boolean;
begin
  return handover_rank(q) < next_descriptor;
end;

-- A reused tag is live until every sector of the first read has left.
function tag_free(): boolean;
var first_sectors: SectorCount;
begin
  first_sectors := a_first ? 2 : 1;
  return !same_tag | next_descriptor != first_sectors | emitted >= first_sectors;
end;

function can_command(k: CommandId): boolean;
begin
  if !described(command_sector(k)) then
    return false;
  end;
  if command_shared(k) & SLOT_BEFORE_DESCRIPTOR = 0 then
    return described(command_sector(k) + 1);
  end;
  return true;
end;

-- Sector 1 of a page starts at an odd word, so the beat that reads the
-- last word of a position also reads the first word of the next one.
function sector_seams(q: SectorId): boolean;
begin
  return q = 1;
end;

function position_full(e: EntryId; p: Position): boolean;
begin
  if p >= sector_positions(entry[e].sector) then
    return true;
  end;
  if isundefined(entry[e].map[p]) then
    return false;
  end;
  return slot[entry[e].map[p]].state = SLOT_FULL;
end;

function position_started(e: EntryId; p: Position): boolean;
begin
  if p >= sector_positions(entry[e].sector) then
    return true;
  end;
  if isundefined(entry[e].map[p]) then
    return false;
  end;
  return slot[entry[e].map[p]].state = SLOT_FILLING | slot[entry[e].map[p]].state = SLOT_FULL;
end;

-- A sector starts once its first two positions are full and the header of
-- every later one has been taken, and a position is read once its slot,
-- and across a seam the next one, is full.
function readable(e: EntryId): boolean;
var p: Position;
begin
  p := entry[e].next;
  if p = 0 then
    for t: Position do
      if t < START_POSITIONS & !position_full(e, t) then
        return false;
      end;
      if !position_started(e, t) then
        return false;
      end;
    end;
  end;
  if !position_full(e, p) then
    return false;
  end;
  if sector_seams(entry[e].sector) & p + 1 < POSITIONS then
    return position_full(e, p + 1);
  end;
  return true;
end;

function all_done(): boolean;
begin
  return emitted = SECTORS
       & queue_count = 0
       & rel_entries = 0
       & (forall s: SlotId do !rel_slot[s] end)
       & (forall k: CommandId do returns[k] = 0 end)
       & isundefined(filling);
end;

procedure push(m: Message);
begin
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure free_slot(s: SlotId);
begin
  undefine slot[s];
  slot[s].state := SLOT_FREE;
end;

procedure free_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].busy := false;
end;

-- RESET

ruleset first: boolean; reused: boolean do
startstate "reset"
begin
  a_first := first;
  same_tag := reused;

  next_descriptor := 0;
  next_command := 0;
  undefine entry_of;
  free_entries := ENTRIES;
  calc_ring := 0;
  for s: SlotId do
    slot_busy[s] := false;
  end;

  undefine queue;
  queue_count := 0;

  for e: EntryId do
    free_entry(e);
  end;
  for s: SlotId do
    free_slot(s);
  end;
  ring := 0;
  head := 0;
  emitted := 0;

  for s: SlotId do
    rel_slot[s] := false;
  end;
  rel_entries := 0;

  for k: CommandId do
    returns[k] := 0;
  end;
  undefine return_slot;
  undefine filling;

  finished := false;
end;
end;

-- SPAN CALCULATOR

rule "hand over descriptor"
  next_descriptor < SECTORS
& free_entries > 0
& queue_count < QUEUE_DEPTH
& tag_free()
==>
var m: Message;
    q: SectorId;
begin
  q := handover(next_descriptor);
  undefine m;
  m.kind := DESCRIPTOR;
  m.entry := calc_ring;
  m.sector := q;
  push(m);

  entry_of[q] := calc_ring;
  calc_ring := (calc_ring + 1) % ENTRIES;
  free_entries := free_entries - 1;
  next_descriptor := next_descriptor + 1;
end;

ruleset s: SlotId; copies: 1..2 do
rule "command codeword"
  next_command < COMMANDS
& !slot_busy[s]
& queue_count < QUEUE_DEPTH
& can_command(command_order(next_command))
==>
var m: Message;
    k: CommandId;
begin
  k := command_order(next_command);
  undefine m;
  m.kind := SLOT_MESSAGE;
  m.entry := entry_of[command_sector(k)];
  m.slot := s;
  m.command := k;
  m.copies := copies;
  push(m);

  slot_busy[s] := true;
  return_slot[k] := s;
  if COMMAND_BEFORE_SLOT = 1 then
    returns[k] := copies;
  end;
  next_command := next_command + 1;
end;
end;

ruleset s: SlotId do
rule "take slot release"
  rel_slot[s]
==>
begin
  assert slot_busy[s] "release of a slot that is not in use";
  slot_busy[s] := false;
  rel_slot[s] := false;
end;
end;

rule "take entry release"
  rel_entries > 0
==>
begin
  assert free_entries < ENTRIES "release of an entry that is not in use";
  free_entries := free_entries + 1;
  rel_entries := rel_entries - 1;
end;

-- SLICE TRACKER

rule "slice takes message"
  queue_count > 0
==>
var m: Message;
    k: CommandId;
    p: Position;
    next_entry: EntryId;
begin
  m := queue[0];
  pop();

  if m.kind = DESCRIPTOR then
    assert !entry[m.entry].busy "descriptor for an entry in use";
    assert m.entry = ring "descriptor out of ring order";
    entry[m.entry].busy := true;
    entry[m.entry].sector := m.sector;
    entry[m.entry].next := 0;
    ring := (ring + 1) % ENTRIES;
  else
    k := m.command;
    p := command_position(k);
    assert slot[m.slot].state = SLOT_FREE "slot message for a slot in use";
    assert entry[m.entry].busy "slot message for an entry without descriptor";
    assert isundefined(entry[m.entry].map[p]) "slot message for a position already bound";
    entry[m.entry].map[p] := m.slot;

    if command_shared(k) then
      next_entry := (m.entry + 1) % ENTRIES;
      assert entry[next_entry].busy "shared slot for an entry without descriptor";
      assert isundefined(entry[next_entry].map[0]) "shared slot for a position already bound";
      entry[next_entry].map[0] := m.slot;
    end;

    slot[m.slot].state := SLOT_WAITING;
    slot[m.slot].command := k;
    if command_shared(k) & RELEASE_AFTER_FIRST_READER = 0 then
      slot[m.slot].readers := 2;
    else
      slot[m.slot].readers := 1;
    end;

    if COMMAND_BEFORE_SLOT = 0 then
      returns[k] := m.copies;
    end;
  end;
end;

-- DECODER
-- Returns come back in any order, and a second copy can come at any later
-- time, after its slot has been released and bound again. An accepted
-- codeword fills its slot from its header to its end, and the port carries
-- nothing else in between.

ruleset k: CommandId do
rule "decoder sends header"
  returns[k] > 0
& isundefined(filling)
==>
var s: SlotId;
begin
  s := return_slot[k];
  returns[k] := returns[k] - 1;
  if returns[k] = 0 then
    undefine return_slot[k];
  end;

  if slot[s].state = SLOT_WAITING then
    if command_tag(slot[s].command) = command_tag(k) & command_codeword(slot[s].command) = command_codeword(k) then
      slot[s].state := SLOT_FILLING;
      slot[s].data := k;
      slot[s].seed_error := command_page(k) != command_page(slot[s].command);
      filling := s;
    end;
  end;
end;
end;

rule "decoder ends codeword"
  !isundefined(filling)
==>
begin
  assert slot[filling].state = SLOT_FILLING "end of a codeword for a slot that is not filling";
  slot[filling].state := SLOT_FULL;
  undefine filling;
end;

-- REALIGNER

rule "realigner reads slot"
  entry[head].busy
& entry[head].next < sector_positions(entry[head].sector)
& readable(head)
==>
var q: SectorId;
    p: Position;
    s: SlotId;
begin
  q := entry[head].sector;
  p := entry[head].next;
  s := entry[head].map[p];

  assert slot[s].state = SLOT_FULL "read of a slot that is not full";
  assert same_content(slot[s].data, sector_command(q, p)) | (EXACT_DATA = 0 & slot[s].seed_error) "sector read a codeword that it did not ask for";

  slot[s].readers := slot[s].readers - 1;
  if slot[s].readers = 0 then
    assert !rel_slot[s] "slot released twice";
    free_slot(s);
    rel_slot[s] := true;
  end;

  undefine entry[head].map[p];
  entry[head].next := p + 1;

  if p + 1 = sector_positions(q) then
    assert q = handover(emitted) "sector left out of hand-over order";
    emitted := emitted + 1;
    free_entry(head);
    head := (head + 1) % ENTRIES;
    rel_entries := rel_entries + 1;
  end;
end;

-- END OF RUN
-- A finished run toggles a flag, so that stutter detection reports only
-- states in which the slice cannot move.

rule "finished"
  all_done()
==>
begin
  finished := !finished;
end;

-- PROPERTIES

invariant "a slot stays bound to its codeword while a reader needs it"
  forall e: EntryId do
    forall p: Position do
      (entry[e].busy & p >= entry[e].next & p < sector_positions(entry[e].sector))
      -> (isundefined(entry[e].map[p])
          | (slot[entry[e].map[p]].state != SLOT_FREE
             & slot[entry[e].map[p]].command = sector_command(entry[e].sector, p)))
    end
  end;

invariant "the calculator never counts a slot in use as free"
  forall s: SlotId do
    slot[s].state != SLOT_FREE -> slot_busy[s]
  end;

invariant "every finished run leaves the slice empty"
  all_done() ->
    (forall s: SlotId do slot[s].state = SLOT_FREE & !slot_busy[s] end)
  & (forall e: EntryId do !entry[e].busy end)
  & free_entries = ENTRIES
  & next_command = COMMANDS
  & ring = calc_ring
  & head = ring;

liveness "every request completes"
  all_done();

-- COVERAGE

cover "a shared slot waits for its second reader"
  exists s: SlotId do
    slot[s].state = SLOT_FULL & slot[s].readers = 1 & command_shared(slot[s].command)
  end;

cover "a copy is still to come after its slot was bound again"
  exists k: CommandId do
    returns[k] > 0 & slot[return_slot[k]].state != SLOT_FREE & slot[return_slot[k]].command != k
  end;

cover "a late copy is taken with a seed error"
  exists s: SlotId do
    slot[s].state = SLOT_FULL & slot[s].seed_error
  end;

cover "a codeword fills before one commanded earlier"
  exists a: SlotId do
    exists b: SlotId do
      slot[a].state = SLOT_WAITING & slot[b].state = SLOT_FULL & slot[b].command = command_order(next_command - 1)
    end
  end;

cover "the ring has wrapped"
  head = 1 & entry[0].busy & entry[1].busy;

cover "a started sector waits for its last codeword to fill"
  entry[head].busy
& entry[head].next > 0
& entry[head].next < sector_positions(entry[head].sector)
& !position_full(head, sector_positions(entry[head].sector) - 1);
