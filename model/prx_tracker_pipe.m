-- SIZES
const
  ENTRIES: 2;
  SLOTS: 2;
  SECTORS: 3;
  COMMANDS: 4;
  POSITIONS: 2;
  WORDS: 2;                   -- payload beats, one bank each
  READS: 4;
  PARITY_BEATS: 5;            -- 14 in the design, four are enough for the fill-done race
  LAST_BEAT: WORDS + PARITY_BEATS;
  SKID_DEPTH: 2;
  FIFO_DEPTH: 4;
  DUPLICATES: 1;
  FRAMING_ERRORS: 1;

-- VARIANTS
-- ACCEPT_BYPASS is 1 and every other switch 0 in the checked model.
-- model.mk flips one of them for each run that must fail.
  ACCEPT_BYPASS: 1;
  RELEASE_AT_FIRST_READ: 0;
  FREE_ENTRY_AT_LAST_GRANT: 0;
  FULL_AT_LAST_PAYLOAD: 0;

type
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;
  SectorId: 0..SECTORS-1;
  SectorCount: 0..SECTORS;
  CommandId: 0..COMMANDS-1;
  CommandCount: 0..COMMANDS;
  Position: 0..POSITIONS-1;
  Word: 0..WORDS-1;
  ReadIndex: 0..READS-1;
  BeatIndex: 0..LAST_BEAT+1;
  Readers: 0..2;
  Copies: 0..2;

  MessageKind: enum { DESCRIPTOR, SLOT_MESSAGE };
  IngressPhase: enum { IN_IDLE, IN_ACCEPT, IN_DROP };
  FifoKind: enum { FIFO_BEAT, FIFO_END };

  Message: record
    valid: boolean;
    kind: MessageKind;
    entry: EntryId;
    sector: SectorId;
    slot: SlotId;
    command: CommandId;
    copies: Copies;
  end;

  -- slot carries the slot field of the tag, command the rest of it
  Beat: record
    command: CommandId;
    slot: SlotId;
    index: BeatIndex;
    last: boolean;
  end;

  FifoEntry: record
    kind: FifoKind;
    slot: SlotId;
    word: Word;
    command: CommandId;
    last: boolean;
    framing: boolean;
  end;

  -- accepted and ended are checker state, the rest is held by the tracker
  Slot: record
    bound: boolean;
    waiting: boolean;
    full: boolean;
    command: CommandId;
    readers: Readers;
    framing: boolean;
    accepted: boolean;
    ended: boolean;
  end;

  Entry: record
    busy: boolean;
    sector: SectorId;
    map: array [Position] of SlotId;
  end;

  Stage: record
    valid: boolean;
    sector: SectorId;
    read: ReadIndex;
    slot: SlotId;
  end;

  SlotEvent: record
    valid: boolean;
    slot: SlotId;
    framing: boolean;
  end;

  Write: record
    valid: boolean;
    slot: SlotId;
    word: Word;
    command: CommandId;
  end;

var
  -- SPAN CALCULATOR
  next_descriptor: SectorCount;
  next_command: CommandCount;
  free_entries: 0..ENTRIES;
  slot_busy: array [SlotId] of boolean;
  iss_out: Message;
  duplicates_left: 0..DUPLICATES;

  -- SLICE PORTS
  iss_in: Message;
  rel_slot: SlotEvent;
  rel_entry: boolean;

  -- TRACKER
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;
  ring: EntryId;
  head: EntryId;

  -- INGRESS
  dec_ready: boolean;
  skid: array [0..SKID_DEPTH-1] of Beat;
  skid_count: 0..SKID_DEPTH;
  in_phase: IngressPhase;
  in_slot: SlotId;
  in_command: CommandId;
  fill_accept: SlotEvent;
  fifo: array [0..FIFO_DEPTH-1] of FifoEntry;
  fifo_count: 0..FIFO_DEPTH;
  fill_done: SlotEvent;
  bank_write: Write;
  bank: array [SlotId] of array [Word] of CommandId;

  -- REALIGNER
  read_entry: EntryId;
  read_index: ReadIndex;
  stage: array [1..6] of Stage;    -- address, macro, read data, realigned, check, sec_*
  out_sector: SectorCount;
  out_read: ReadIndex;

  -- DECODER
  returns: array [CommandId] of Copies;
  return_slot: array [CommandId] of SlotId;
  dec_command: CommandId;
  dec_index: BeatIndex;
  framing_left: 0..FRAMING_ERRORS;

  finished: boolean;

-- WORKLOAD TABLES
-- One read of three sectors. Sector q reads codewords q and q + 1, so
-- codewords 1 and 2 each have two readers.

function sector_command(q: SectorId; p: Position): CommandId;
begin
  return q + p;
end;

function command_sector(k: CommandId): SectorId;
begin
  return k = 0 ? 0 : k - 1;
end;

function command_position(k: CommandId): Position;
begin
  return k = 0 ? 0 : 1;
end;

function command_shared(k: CommandId): boolean;
begin
  return k = 1 | k = 2;
end;

function entry_of(q: SectorId): EntryId;
begin
  return q % ENTRIES;
end;

function can_command(k: CommandId): boolean;
begin
  if command_shared(k) then
    return command_sector(k) + 1 < next_descriptor;
  else
    return command_sector(k) < next_descriptor;
  end;
end;

function assembled(e: EntryId): boolean;
begin
  for p: Position do
    if isundefined(entry[e].map[p]) then
      return false;
    end;
    if !slot[entry[e].map[p]].full then
      return false;
    end;
  end;
  return true;
end;

function pipeline_empty(): boolean;
begin
  return forall i: 1..6 do !stage[i].valid end;
end;

function all_done(): boolean;
begin
  return out_sector = SECTORS
       & next_command = COMMANDS
       & !iss_out.valid
       & !iss_in.valid
       & !rel_slot.valid
       & !rel_entry
       & isundefined(dec_command)
       & (forall k: CommandId do returns[k] = 0 end)
       & skid_count = 0
       & in_phase = IN_IDLE
       & !fill_accept.valid
       & fifo_count = 0
       & !fill_done.valid
       & !bank_write.valid
       & pipeline_empty();
end;

procedure free_slot(s: SlotId);
begin
  undefine slot[s];
  slot[s].bound := false;
  slot[s].waiting := false;
  slot[s].full := false;
end;

procedure free_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].busy := false;
end;

procedure clear_message(var m: Message);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_stage(var t: Stage);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_event(var v: SlotEvent);
begin
  undefine v;
  v.valid := false;
end;

-- RESET

startstate "reset"
begin
  next_descriptor := 0;
  next_command := 0;
  free_entries := ENTRIES;
  for s: SlotId do
    slot_busy[s] := false;
  end;
  clear_message(iss_out);
  duplicates_left := DUPLICATES;

  clear_message(iss_in);
  clear_event(rel_slot);
  rel_entry := false;

  for e: EntryId do
    free_entry(e);
  end;
  for s: SlotId do
    free_slot(s);
  end;
  ring := 0;
  head := 0;

  dec_ready := true;
  undefine skid;
  skid_count := 0;
  in_phase := IN_IDLE;
  undefine in_slot;
  undefine in_command;
  clear_event(fill_accept);
  undefine fifo;
  fifo_count := 0;
  clear_event(fill_done);
  undefine bank_write;
  bank_write.valid := false;
  undefine bank;

  read_entry := 0;
  read_index := 0;
  for i: 1..6 do
    clear_stage(stage[i]);
  end;
  out_sector := 0;
  out_read := 0;

  for k: CommandId do
    returns[k] := 0;
  end;
  undefine return_slot;
  undefine dec_command;
  undefine dec_index;
  framing_left := FRAMING_ERRORS;

  finished := false;
end;

-- CLOCK
-- One firing is one cycle. The parameters are the inputs of the cycle:
-- which codeword the decoder starts, whether this beat carries a framing
-- error, whether the merge lets the realigner read, how many copies of a
-- newly commanded codeword the decoder will return, and whether the span
-- calculator holds its message back. Decisions read the flops as they
-- stood at the start of the cycle, and the writes at the end of the rule
-- stand for the clock edge.

ruleset start: 0..COMMANDS; framing: boolean; go: boolean; copies: 1..2; pause: boolean do
rule "clock"
  !all_done()
& (start = COMMANDS | (dec_ready & isundefined(dec_command) & returns[start] > 0))
& (!framing | framing_left > 0)
& (copies = 1 | duplicates_left > 0)
==>
var
  send: boolean;
  beat: Beat;
  starts: boolean;
  framing_used: boolean;

  read_want: boolean;
  read_word: Word;
  read_grant: boolean;
  fifo_pop: boolean;
  write_grant: boolean;
  popped: FifoEntry;

  head_beat: Beat;
  skid_pop: boolean;
  push: boolean;
  pushed: FifoEntry;
  accept: boolean;
  match: boolean;
  phase_next: IngressPhase;
  room: boolean;

  done_next: SlotEvent;
  release: boolean;
  release_slot: SlotId;
  word_ok: boolean;
  q: SectorId;
  p: Position;
  w: Word;
  s: SlotId;
  k: CommandId;
  e: EntryId;
  free_now: SlotId;
  found: boolean;
  message_next: Message;
  rel_slot_next: SlotEvent;
  rel_entry_next: boolean;
  stage_one: Stage;
  entry_freed: boolean;
  freed_entry: EntryId;
begin
  -- DECODER
  send := false;
  starts := false;
  framing_used := false;
  undefine beat;
  if dec_ready then
    if !isundefined(dec_command) then
      send := true;
      beat.command := dec_command;
      beat.index := dec_index;
    elsif start < COMMANDS then
      send := true;
      starts := true;
      beat.command := start;
      beat.index := 0;
    end;
  end;
  if send then
    beat.slot := return_slot[beat.command];
    if beat.index < LAST_BEAT then
      beat.last := framing;
      framing_used := framing;
    elsif beat.index = LAST_BEAT then
      beat.last := !framing;
      framing_used := framing;
    else
      beat.last := true;
    end;
  end;

  -- REALIGNER REQUEST
  read_want := false;
  undefine read_word;
  if entry[read_entry].busy & go then
    if read_index > 0 | assembled(read_entry) then
      read_want := true;
      read_word := read_index % WORDS;
    end;
  end;

  -- BANK ARBITRATION
  -- The ingress wins a conflict when its FIFO holds two beats or more.
  fifo_pop := false;
  write_grant := false;
  undefine popped;
  if fifo_count > 0 then
    popped := fifo[0];
    if fifo[0].kind = FIFO_END then
      fifo_pop := true;
    elsif read_want & read_word = fifo[0].word then
      if fifo_count >= 2 then
        write_grant := true;
        read_want := false;
      end;
    else
      write_grant := true;
    end;
    if write_grant then
      fifo_pop := true;
    end;
  end;
  read_grant := read_want;

  -- HEADER DECODE AND INGRESS
  skid_pop := false;
  push := false;
  accept := false;
  undefine pushed;
  undefine head_beat;
  phase_next := in_phase;
  room := fifo_count - (fifo_pop ? 1 : 0) < FIFO_DEPTH;
  if skid_count > 0 then
    head_beat := skid[0];
    if head_beat.index = 0 then
      s := head_beat.slot;
      match := slot[s].waiting;
      if match then
        match := slot[s].command = head_beat.command;
      end;
      if ACCEPT_BYPASS = 1 & fill_accept.valid then
        if fill_accept.slot = s then
          match := false;
        end;
      end;
      accept := match;
      if match & head_beat.last then
        push := true;
        pushed.kind := FIFO_END;
        pushed.slot := s;
        pushed.last := true;
        pushed.framing := true;
      end;
      if head_beat.last then
        phase_next := IN_IDLE;
      elsif match then
        phase_next := IN_ACCEPT;
      else
        phase_next := IN_DROP;
      end;
    elsif in_phase = IN_ACCEPT & head_beat.index <= WORDS then
      push := true;
      pushed.kind := FIFO_BEAT;
      pushed.slot := in_slot;
      pushed.word := head_beat.index - 1;
      pushed.command := in_command;
      pushed.last := head_beat.last;
      pushed.framing := head_beat.last;
      phase_next := head_beat.last ? IN_IDLE : IN_ACCEPT;
    elsif in_phase = IN_ACCEPT & (head_beat.last | head_beat.index = LAST_BEAT) then
      push := true;
      pushed.kind := FIFO_END;
      pushed.slot := in_slot;
      pushed.last := true;
      pushed.framing := !(head_beat.last & head_beat.index = LAST_BEAT);
      phase_next := head_beat.last ? IN_IDLE : IN_DROP;
    elsif in_phase = IN_ACCEPT then
      phase_next := IN_ACCEPT;
    else
      phase_next := head_beat.last ? IN_IDLE : IN_DROP;
    end;
    if push & !room then
      push := false;
      accept := false;
      phase_next := in_phase;
    else
      skid_pop := true;
    end;
  end;

  -- FILL DONE
  -- An end entry leaves the FIFO after every payload beat of its codeword,
  -- so the slot turns full only once the framing result is known.
  clear_event(done_next);
  if fifo_pop then
    if popped.last | (FULL_AT_LAST_PAYLOAD = 1 & popped.kind = FIFO_BEAT & popped.word = WORDS - 1) then
      done_next.valid := true;
      done_next.slot := popped.slot;
      done_next.framing := popped.framing;
    end;
  end;

  -- READ PAST THE MACRO
  release := false;
  undefine release_slot;
  if stage[1].valid then
    q := stage[1].sector;
    p := stage[1].read / WORDS;
    w := stage[1].read % WORDS;
    s := stage[1].slot;
    assert slot[s].bound "read of a released slot";
    assert slot[s].ended "slot read before its codeword ended";
    word_ok := false;
    if !isundefined(bank[s][w]) then
      word_ok := bank[s][w] = sector_command(q, p);
    end;
    assert word_ok | (slot[s].full & slot[s].framing) "sector read a word that it did not ask for";
    if RELEASE_AT_FIRST_READ = 1 then
      release := w = 0;
    else
      release := w = WORDS - 1;
    end;
    release_slot := s;
  end;

  -- CHECK STAGE
  if stage[4].valid then
    q := stage[4].sector;
    if entry[entry_of(q)].busy then
      assert entry[entry_of(q)].sector = q "check stage read the descriptor of another sector";
    end;
  end;

  -- SECTOR PORT
  entry_freed := false;
  undefine freed_entry;
  rel_entry_next := false;
  if stage[6].valid then
    assert stage[6].sector = out_sector & stage[6].read = out_read "sector beat out of order";
    if out_read = READS - 1 then
      out_sector := out_sector + 1;
      out_read := 0;
      if FREE_ENTRY_AT_LAST_GRANT = 0 then
        assert head = entry_of(stage[6].sector) "freed entry is not the oldest";
        entry_freed := true;
        freed_entry := head;
        rel_entry_next := true;
      end;
    else
      out_read := out_read + 1;
    end;
  end;

  -- READ GRANT
  clear_stage(stage_one);
  if read_grant then
    e := read_entry;
    p := read_index / WORDS;
    stage_one.valid := true;
    stage_one.sector := entry[e].sector;
    stage_one.read := read_index;
    stage_one.slot := entry[e].map[p];
    if read_index % WORDS = WORDS - 1 then
      undefine entry[e].map[p];
    end;
    if read_index = READS - 1 then
      read_index := 0;
      read_entry := (read_entry + 1) % ENTRIES;
      if FREE_ENTRY_AT_LAST_GRANT = 1 then
        entry_freed := true;
        freed_entry := e;
        rel_entry_next := true;
      end;
    else
      read_index := read_index + 1;
    end;
  end;

  -- SPAN CALCULATOR
  if rel_slot.valid then
    assert slot_busy[rel_slot.slot] "release of a slot that is not in use";
    slot_busy[rel_slot.slot] := false;
  end;
  if rel_entry then
    assert free_entries < ENTRIES "release of an entry that is not in use";
    free_entries := free_entries + 1;
  end;
  clear_message(message_next);
  if !pause & next_descriptor < SECTORS & free_entries > 0 then
    message_next.valid := true;
    message_next.kind := DESCRIPTOR;
    message_next.entry := entry_of(next_descriptor);
    message_next.sector := next_descriptor;
    next_descriptor := next_descriptor + 1;
    free_entries := free_entries - 1;
  elsif !pause & next_command < COMMANDS then
    if can_command(next_command) then
      found := false;
      undefine free_now;
      for t: SlotId do
        if !found & !slot_busy[t] then
          found := true;
          free_now := t;
        end;
      end;
      if found then
        k := next_command;
        message_next.valid := true;
        message_next.kind := SLOT_MESSAGE;
        message_next.entry := entry_of(command_sector(k));
        message_next.slot := free_now;
        message_next.command := k;
        message_next.copies := copies;
        if copies = 2 then
          duplicates_left := duplicates_left - 1;
        end;
        slot_busy[free_now] := true;
        return_slot[k] := free_now;
        next_command := next_command + 1;
      end;
    end;
  end;

  -- BANK WRITE
  if bank_write.valid then
    s := bank_write.slot;
    assert slot[s].bound & slot[s].accepted & !slot[s].full "bank write into a slot that is not filling";
  end;

  -- TRACKER WRITES
  clear_event(rel_slot_next);
  if iss_in.valid then
    if iss_in.kind = DESCRIPTOR then
      e := iss_in.entry;
      assert !entry[e].busy "descriptor for an entry in use";
      assert e = ring "descriptor out of ring order";
      entry[e].busy := true;
      entry[e].sector := iss_in.sector;
      ring := (ring + 1) % ENTRIES;
    else
      s := iss_in.slot;
      k := iss_in.command;
      e := iss_in.entry;
      p := command_position(k);
      assert !slot[s].bound "slot message for a slot in use";
      assert entry[e].busy "slot message for an entry without descriptor";
      assert isundefined(entry[e].map[p]) "slot message for a position already bound";
      entry[e].map[p] := s;
      if command_shared(k) then
        e := (e + 1) % ENTRIES;
        assert entry[e].busy "shared slot for an entry without descriptor";
        assert isundefined(entry[e].map[0]) "shared slot for a position already bound";
        entry[e].map[0] := s;
      end;
      slot[s].bound := true;
      slot[s].waiting := true;
      slot[s].full := false;
      slot[s].command := k;
      slot[s].readers := command_shared(k) ? 2 : 1;
      slot[s].accepted := false;
      slot[s].ended := false;
      returns[k] := iss_in.copies;
    end;
  end;

  if fill_accept.valid then
    s := fill_accept.slot;
    assert slot[s].waiting "fill accept for a slot that is not waiting";
    slot[s].waiting := false;
  end;

  if fill_done.valid then
    s := fill_done.slot;
    assert slot[s].bound & slot[s].accepted "fill done for a slot that accepted nothing";
    if FULL_AT_LAST_PAYLOAD = 1 & slot[s].full then
      slot[s].framing := slot[s].framing | fill_done.framing;
    else
      assert !slot[s].full "fill done for a slot that is already full";
      slot[s].full := true;
      slot[s].framing := fill_done.framing;
    end;
  end;

  if release then
    s := release_slot;
    assert slot[s].bound & slot[s].full "release of a slot that is not full";
    assert slot[s].readers > 0 "release of a slot without readers";
    slot[s].readers := slot[s].readers - 1;
    if slot[s].readers = 0 then
      free_slot(s);
      rel_slot_next.valid := true;
      rel_slot_next.slot := s;
    end;
  end;

  if entry_freed then
    free_entry(freed_entry);
    head := (head + 1) % ENTRIES;
  end;

  -- INGRESS WRITES
  if accept then
    s := head_beat.slot;
    assert !slot[s].accepted "second copy of a codeword accepted";
    slot[s].accepted := true;
  end;
  if push & pushed.last then
    slot[pushed.slot].ended := true;
  end;

  if bank_write.valid then
    bank[bank_write.slot][bank_write.word] := bank_write.command;
  end;
  if write_grant then
    bank_write.valid := true;
    bank_write.slot := popped.slot;
    bank_write.word := popped.word;
    bank_write.command := popped.command;
  else
    undefine bank_write;
    bank_write.valid := false;
  end;

  if fifo_pop then
    for i: 0..FIFO_DEPTH-2 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
  end;
  if push then
    fifo[fifo_count] := pushed;
    fifo_count := fifo_count + 1;
  end;
  fill_done := done_next;

  clear_event(fill_accept);
  if accept then
    fill_accept.valid := true;
    fill_accept.slot := head_beat.slot;
  end;

  in_phase := phase_next;
  if skid_pop & head_beat.index = 0 & accept & !head_beat.last then
    in_slot := head_beat.slot;
    in_command := head_beat.command;
  elsif phase_next != IN_ACCEPT then
    undefine in_slot;
    undefine in_command;
  end;

  if skid_pop then
    for i: 0..SKID_DEPTH-2 do
      skid[i] := skid[i + 1];
    end;
    undefine skid[SKID_DEPTH - 1];
    skid_count := skid_count - 1;
  end;
  if send then
    skid[skid_count] := beat;
    skid_count := skid_count + 1;
  end;
  dec_ready := skid_count < SKID_DEPTH;

  -- DECODER STATE
  if send then
    if starts then
      returns[beat.command] := returns[beat.command] - 1;
    end;
    if beat.last then
      undefine dec_command;
      undefine dec_index;
    else
      dec_command := beat.command;
      dec_index := beat.index + 1;
    end;
    if framing_used then
      framing_left := framing_left - 1;
    end;
  end;

  -- PIPELINE
  for i := 6 to 2 by -1 do
    stage[i] := stage[i - 1];
  end;
  stage[1] := stage_one;

  -- PORT FLOPS
  iss_in := iss_out;
  iss_out := message_next;
  rel_slot := rel_slot_next;
  rel_entry := rel_entry_next;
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
      (entry[e].busy & !isundefined(entry[e].map[p]))
      -> (slot[entry[e].map[p]].bound
          & slot[entry[e].map[p]].command = sector_command(entry[e].sector, p))
    end
  end;

invariant "the calculator never counts a slot in use as free"
  forall s: SlotId do
    slot[s].bound -> slot_busy[s]
  end;

invariant "every finished run leaves the slice empty"
  all_done() ->
    (forall s: SlotId do !slot[s].bound & !slot_busy[s] end)
  & (forall e: EntryId do !entry[e].busy end)
  & free_entries = ENTRIES
  & ring = head;

invariant "the ingress never holds the decoder back"
  dec_ready & fifo_count <= 2;

liveness "every sector leaves"
  all_done();

-- COVERAGE

cover "a slot is bound again while a copy of its old codeword is still to come"
  exists k: CommandId do
    returns[k] > 0 & slot[return_slot[k]].bound & slot[return_slot[k]].command != k
  end;

cover "a duplicate header is decoded while the fill accept of its slot is in flight"
  fill_accept.valid & skid_count > 0 & skid[0].index = 0 & skid[0].slot = fill_accept.slot;

cover "a sector reads a slot that holds a framing error"
  stage[1].valid & slot[stage[1].slot].full & slot[stage[1].slot].framing;

cover "the realigner reads while the FIFO holds two beats"
  stage[1].valid & bank_write.valid & fifo_count >= 2;

cover "both entries are in the read pipeline"
  stage[1].valid & stage[6].valid & stage[1].sector != stage[6].sector;
