-- SIZES
const
  ENTRIES: 2;
  SLOTS: 3;                   -- seven in the design
  SECTORS: 3;
  COMMANDS: 5;
  POSITIONS: 3;
  START_POSITIONS: 2;
  CODEWORD_WORDS: 6;          -- 258 in the design
  PAYLOAD_BEATS: 3;           -- two words a beat
  PARITY_BEATS: 3;            -- 14 in the design
  LAST_BEAT: PAYLOAD_BEATS + PARITY_BEATS;
  MAX_SECTOR_BEATS: 6;        -- 257 in the design
  STREAM_WORDS: 27;
  BANKS: 4;                   -- eight in the design
  SKID_DEPTH: 2;
  FIFO_DEPTH: 4;
  DEPTH: 6;                   -- grant to sec_* flops
  DUPLICATES: 1;
  CODEWORD_ERRORS: 1;         -- seed or framing errors in a run

-- VARIANTS
-- ACCEPT_BYPASS is 1 and every other switch 0 in the checked model.
-- model.mk flips one of them for each run that must fail.
  ACCEPT_BYPASS: 1;
  RELEASE_AT_FIRST_READ: 0;
  FREE_ENTRY_AT_LAST_GRANT: 0;
  FULL_AT_LAST_PAYLOAD: 0;
  READ_THIRD_BEFORE_FULL: 0;

type
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;
  SectorId: 0..SECTORS-1;
  SectorCount: 0..SECTORS;
  CommandId: 0..COMMANDS-1;
  CommandCount: 0..COMMANDS;
  Position: 0..POSITIONS-1;
  PositionCount: 0..POSITIONS;
  WordIndex: 0..CODEWORD_WORDS-1;
  StreamWord: 0..STREAM_WORDS-1;
  PayloadIndex: 0..PAYLOAD_BEATS-1;
  PayloadCount: 0..PAYLOAD_BEATS;
  BeatIndex: 0..LAST_BEAT+1;
  SectorBeat: 0..MAX_SECTOR_BEATS-1;
  BankId: 0..BANKS-1;
  StageIndex: 1..DEPTH;
  Readers: 0..2;
  Copies: 0..2;

  SlotState: enum { SLOT_FREE, SLOT_WAITING, SLOT_FILLING, SLOT_FULL };
  MessageKind: enum { DESCRIPTOR, SLOT_MESSAGE };

  Errors: record
    seed: boolean;
    framing: boolean;
  end;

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
    seed: boolean;            -- header only
  end;

  FifoEntry: record
    marker: boolean;
    slot: SlotId;
    beat: PayloadIndex;       -- payload beats
    result: Errors;           -- markers
  end;

  -- written and ended are checker state, the rest is held by the tracker
  Slot: record
    state: SlotState;
    command: CommandId;
    readers: Readers;
    result: Errors;
    written: PayloadCount;
    ended: boolean;
  end;

  SlotMap: array [Position] of SlotId;

  Entry: record
    busy: boolean;
    sector: SectorId;
    map: SlotMap;
  end;

  Stage: record
    valid: boolean;
    sector: SectorId;
    beat: SectorBeat;
    low: SlotId;
    high: SlotId;
    done: boolean;
    done_slot: SlotId;
    errors: Errors;           -- PI beat only
  end;

  SlotEvent: record
    valid: boolean;
    slot: SlotId;
    result: Errors;
  end;

  Write: record
    valid: boolean;
    slot: SlotId;
    beat: PayloadIndex;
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
  slot_pending: SlotEvent;
  rel_slot: SlotEvent;
  entry_pending: boolean;
  rel_entry: boolean;

  -- TRACKER
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;
  ring: EntryId;
  head: EntryId;
  read_entry: EntryId;

  -- HEAD COPY
  head_valid: boolean;
  head_sector: SectorId;
  head_map: SlotMap;
  finish: boolean;
  head_ready: boolean;
  position_ready: array [Position] of boolean;
  position_errors: array [Position] of Errors;

  -- INGRESS
  dec_ready: boolean;
  skid: array [0..SKID_DEPTH-1] of Beat;
  skid_count: 0..SKID_DEPTH;
  accepting: boolean;
  in_slot: SlotId;
  in_seed: boolean;
  in_framing: boolean;
  marker_pending: boolean;
  fill_accept: SlotEvent;
  fifo: array [0..FIFO_DEPTH-1] of FifoEntry;
  fifo_count: 0..FIFO_DEPTH;
  fill_done: SlotEvent;
  bank_write: Write;

  -- REALIGNER
  reading: boolean;
  read_sector: SectorCount;
  beat: SectorBeat;
  request: boolean;
  errors: Errors;
  slot_low: SlotId;
  slot_high: SlotId;
  stage: array [StageIndex] of Stage;    -- address, macro, read data, beat, FIFO, sec_*
  out_sector: SectorCount;
  out_beat: SectorBeat;

  -- DECODER
  returns: array [CommandId] of Copies;
  return_slot: array [CommandId] of SlotId;
  dec_command: CommandId;
  dec_index: BeatIndex;
  errors_left: 0..CODEWORD_ERRORS;

  -- CHECKER
  expected: array [SectorId] of Errors;
  finished: boolean;

-- WORKLOAD TABLES
-- One read of sectors 0 to 2 on a page of six-word codewords. Sectors
-- are cut to 9, 11 and 7 words, so that sector 0 reads codewords 0 and 1,
-- sector 1 reads 1 to 3 with a seam inside two of its beats, and sector 2
-- reads 3 and 4 with its beats aligned to the codewords. Codewords 1 and 3
-- each have two readers.

function sector_beats(q: SectorId): SectorBeat;
begin
  return q = 0 ? 5 : (q = 1 ? 6 : 4);
end;

function pi_beat(q: SectorId): SectorBeat;
begin
  return sector_beats(q) - 1;
end;

function sector_start(q: SectorId): StreamWord;
begin
  if q = 0 then
    return 0;
  end;
  return sector_start(q - 1) + 2 * sector_beats(q - 1) - 1;
end;

function first_codeword(q: SectorId): CommandId;
begin
  return sector_start(q) / CODEWORD_WORDS;
end;

function sector_positions(q: SectorId): PositionCount;
begin
  return (sector_start(q) + 2 * pi_beat(q)) / CODEWORD_WORDS - first_codeword(q) + 1;
end;

function sector_command(q: SectorId; p: Position): CommandId;
begin
  return first_codeword(q) + p;
end;

function command_sector(k: CommandId): SectorId;
begin
  for q: SectorId do
    if k >= first_codeword(q) & k < first_codeword(q) + sector_positions(q) then
      return q;
    end;
  end;
  error "codeword outside the read";
end;

function command_position(k: CommandId): Position;
begin
  return k - first_codeword(command_sector(k));
end;

function command_shared(k: CommandId): boolean;
begin
  return command_sector(k) + 1 < SECTORS & first_codeword(command_sector(k) + 1) = k;
end;

function entry_of(q: SectorId): EntryId;
begin
  return q % ENTRIES;
end;

-- BEAT GEOMETRY
-- Beat j of a sector reads two stream words from its start plus 2j, and
-- the PI beat reads one.

function lane_word(q: SectorId; j: SectorBeat; high: boolean): StreamWord;
begin
  return sector_start(q) + 2 * j + (high ? 1 : 0);
end;

function lane_position(q: SectorId; j: SectorBeat; high: boolean): Position;
begin
  return lane_word(q, j, high) / CODEWORD_WORDS - first_codeword(q);
end;

function lane_index(q: SectorId; j: SectorBeat; high: boolean): WordIndex;
begin
  return lane_word(q, j, high) % CODEWORD_WORDS;
end;

function lane_bank(q: SectorId; j: SectorBeat; high: boolean): BankId;
begin
  return lane_index(q, j, high) % BANKS;
end;

-- word the realigner reads last, or in the broken variant first, of a
-- position in one sector
function lane_done(q: SectorId; j: SectorBeat; high: boolean): boolean;
var p: Position;
begin
  if high & j = pi_beat(q) then
    return false;
  end;
  if RELEASE_AT_FIRST_READ = 1 then
    p := lane_position(q, j, high);
    if p = 0 then
      return lane_word(q, j, high) = sector_start(q);
    else
      return lane_index(q, j, high) = 0;
    end;
  end;
  return (!high & j = pi_beat(q)) | lane_index(q, j, high) = CODEWORD_WORDS - 1;
end;

function write_bank(b: PayloadIndex; high: boolean): BankId;
begin
  return (2 * b + (high ? 1 : 0)) % BANKS;
end;

-- STATE QUERIES

function can_command(k: CommandId): boolean;
begin
  if command_shared(k) then
    return command_sector(k) + 1 < next_descriptor;
  else
    return command_sector(k) < next_descriptor;
  end;
end;

-- The calculator hears rel_* in the cycle in which they are reported.
function calculator_slot_free(): boolean;
begin
  return exists t: SlotId do !slot_busy[t] | (rel_slot.valid & rel_slot.slot = t) end;
end;

function calculator_sends_descriptor(): boolean;
begin
  return next_descriptor < SECTORS & (free_entries > 0 | rel_entry);
end;

function calculator_sends_slot(): boolean;
begin
  return !calculator_sends_descriptor()
       & next_command < COMMANDS
       & can_command(next_command)
       & calculator_slot_free();
end;

function decoder_sends(start: CommandCount): boolean;
begin
  return dec_ready & (!isundefined(dec_command) | start < COMMANDS);
end;

function decoder_index(): BeatIndex;
begin
  return isundefined(dec_command) ? 0 : dec_index;
end;

function slot_ready(s: SlotId; p: Position): boolean;
begin
  if slot[s].state = SLOT_FULL then
    return true;
  end;
  return READ_THIRD_BEFORE_FULL = 1 & p >= START_POSITIONS & slot[s].state = SLOT_FILLING;
end;

function beat_ready(q: SectorId; j: SectorBeat): boolean;
begin
  if !position_ready[lane_position(q, j, false)] then
    return false;
  end;
  return j = pi_beat(q) | position_ready[lane_position(q, j, true)];
end;

-- positions whose slots a sector still has to be granted
function position_needed(q: SectorId; p: Position): boolean;
begin
  if p >= sector_positions(q) | q < read_sector then
    return false;
  end;
  if q > read_sector | !reading then
    return true;
  end;
  return p >= lane_position(q, beat, false);
end;

function pipeline_empty(): boolean;
begin
  return forall i: StageIndex do !stage[i].valid end;
end;

function all_done(): boolean;
begin
  return out_sector = SECTORS
       & next_command = COMMANDS
       & !iss_out.valid
       & !iss_in.valid
       & !slot_pending.valid
       & !rel_slot.valid
       & !entry_pending
       & !rel_entry
       & isundefined(dec_command)
       & (forall k: CommandId do returns[k] = 0 end)
       & skid_count = 0
       & !accepting
       & !marker_pending
       & !fill_accept.valid
       & fifo_count = 0
       & !fill_done.valid
       & !bank_write.valid
       & !reading
       & pipeline_empty();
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

procedure clear_errors(var r: Errors);
begin
  r.seed := false;
  r.framing := false;
end;

procedure merge_errors(var r: Errors; add: Errors);
begin
  r.seed := r.seed | add.seed;
  r.framing := r.framing | add.framing;
end;

procedure copy_slot(var target: SlotId; from_map: SlotMap; p: Position);
begin
  if isundefined(from_map[p]) then
    undefine target;
  else
    target := from_map[p];
  end;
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
  clear_event(slot_pending);
  clear_event(rel_slot);
  entry_pending := false;
  rel_entry := false;

  for e: EntryId do
    free_entry(e);
  end;
  for s: SlotId do
    free_slot(s);
  end;
  ring := 0;
  head := 0;
  read_entry := 0;

  head_valid := false;
  undefine head_sector;
  undefine head_map;
  finish := false;
  head_ready := false;
  for p: Position do
    position_ready[p] := false;
  end;
  undefine position_errors;

  dec_ready := true;
  undefine skid;
  skid_count := 0;
  accepting := false;
  undefine in_slot;
  undefine in_seed;
  undefine in_framing;
  marker_pending := false;
  clear_event(fill_accept);
  undefine fifo;
  fifo_count := 0;
  clear_event(fill_done);
  undefine bank_write;
  bank_write.valid := false;

  reading := false;
  read_sector := 0;
  undefine beat;
  request := false;
  undefine errors;
  undefine slot_low;
  undefine slot_high;
  for i: StageIndex do
    clear_stage(stage[i]);
  end;
  out_sector := 0;
  out_beat := 0;

  for k: CommandId do
    returns[k] := 0;
  end;
  undefine return_slot;
  undefine dec_command;
  undefine dec_index;
  errors_left := CODEWORD_ERRORS;

  for q: SectorId do
    clear_errors(expected[q]);
  end;
  finished := false;
end;

-- CLOCK
-- One firing is one cycle. The parameters are the inputs of the cycle:
-- which codeword the decoder starts, whether the beat it sends carries a
-- framing error, whether the header it starts carries a wrong seed,
-- whether the merge lets the realigner read (standing for the sec_ready
-- credit) and how many copies a newly commanded codeword will return. The
-- span calculator sends every message as early as it can. Decisions read the
-- flops as they stood at the start of the cycle, and the writes at the end
-- of the rule stand for the clock edge. A parameter that cannot change the
-- cycle takes only one value.

ruleset start: 0..COMMANDS; framing: boolean; seed: boolean; go: boolean; copies: 1..2 do
rule "clock"
  (start = COMMANDS | (dec_ready & isundefined(dec_command) & returns[start] > 0))
& (go | request)
& (!framing | (errors_left > 0 & decoder_sends(start) & decoder_index() <= LAST_BEAT))
& (!seed | (!framing & errors_left > 0 & decoder_sends(start) & isundefined(dec_command)))
& (copies = 1 | (duplicates_left > 0 & calculator_sends_slot()))
& !all_done()
==>
var
  send: boolean;
  sent: Beat;
  starts: boolean;

  read_want: boolean;
  grant: boolean;
  read_finish: boolean;
  q: SectorId;
  j: SectorBeat;
  fifo_pop: boolean;
  write_accept: boolean;
  conflict: boolean;
  popped: FifoEntry;

  head_beat: Beat;
  take: boolean;
  room: boolean;
  needs_push: boolean;
  marker_push: boolean;
  beat_push: boolean;
  new_marker: boolean;
  match: boolean;
  accept: boolean;
  accepting_next: boolean;
  framing_next: boolean;
  pushed: FifoEntry;

  done_next: SlotEvent;
  release: boolean;
  release_slot: SlotId;
  slot_free_next: SlotEvent;
  out_finish: boolean;
  entry_freed: boolean;
  freed_entry: EntryId;

  lane_high: boolean;
  p: Position;
  w: WordIndex;
  s: SlotId;
  k: CommandId;
  e: EntryId;
  first_free: SlotId;
  found: boolean;
  message_next: Message;
  stage_one: Stage;
  grant_errors: Errors;

  reading_next: boolean;
  beat_next: SectorBeat;
  request_next: boolean;
  errors_next: Errors;
  low_next: SlotId;
  high_next: SlotId;

  current: boolean;
  copy_valid: boolean;
  copy_sector: SectorId;
  copy_map: SlotMap;
  ready_now: array [Position] of boolean;
  started_now: array [Position] of boolean;
  errors_now: array [Position] of Errors;
begin
  -- DECODER
  send := false;
  starts := false;
  undefine sent;
  if dec_ready then
    if !isundefined(dec_command) then
      send := true;
      sent.command := dec_command;
      sent.index := dec_index;
    elsif start < COMMANDS then
      send := true;
      starts := true;
      sent.command := start;
      sent.index := 0;
      sent.seed := seed;
    end;
  end;
  if send then
    sent.slot := return_slot[sent.command];
    if sent.index < LAST_BEAT then
      sent.last := framing;
    elsif sent.index = LAST_BEAT then
      sent.last := !framing;
    else
      sent.last := true;
    end;
  end;

  -- BANK ARBITRATION
  -- The ingress wins a conflict when its FIFO holds two entries or more.
  read_want := request & go;
  undefine q;
  undefine j;
  if reading then
    q := read_sector;
    j := beat;
  end;
  fifo_pop := false;
  write_accept := false;
  conflict := false;
  undefine popped;
  if fifo_count > 0 then
    popped := fifo[0];
    if popped.marker then
      fifo_pop := true;
    else
      if read_want then
        for h: boolean do
          if !h | j < pi_beat(q) then
            for b: boolean do
              if lane_bank(q, j, h) = write_bank(popped.beat, b) then
                conflict := true;
              end;
            end;
          end;
        end;
      end;
      write_accept := !conflict | fifo_count >= 2;
      fifo_pop := write_accept;
    end;
  end;
  grant := read_want & (!conflict | fifo_count < 2);
  read_finish := grant & j = pi_beat(q);

  -- HEADER DECODE AND INGRESS
  -- A finished codeword leaves a marker that enters the FIFO one cycle
  -- later. No beat is taken while a marker waits for room.
  undefine head_beat;
  take := false;
  accept := false;
  new_marker := false;
  beat_push := false;
  accepting_next := accepting;
  undefine framing_next;
  undefine pushed;
  room := fifo_count < FIFO_DEPTH;
  marker_push := marker_pending & room;
  if marker_push then
    pushed.marker := true;
    pushed.slot := in_slot;
    pushed.result.seed := in_seed;
    pushed.result.framing := in_framing;
  end;
  if skid_count > 0 then
    head_beat := skid[0];
    needs_push := accepting & head_beat.index >= 1 & head_beat.index <= PAYLOAD_BEATS;
    take := !(marker_pending & !room) & !(needs_push & (marker_pending | !room));
  end;
  if take then
    if head_beat.index = 0 then
      s := head_beat.slot;
      match := slot[s].state = SLOT_WAITING & slot[s].command = head_beat.command;
      if ACCEPT_BYPASS = 1 & fill_accept.valid & fill_accept.slot = s then
        match := false;
      end;
      accept := match;
      accepting_next := match & !head_beat.last;
      if match & head_beat.last then
        new_marker := true;
        framing_next := true;
      end;
    elsif accepting then
      if needs_push then
        beat_push := true;
        pushed.marker := false;
        pushed.slot := in_slot;
        pushed.beat := head_beat.index - 1;
      end;
      if head_beat.last | head_beat.index = LAST_BEAT then
        new_marker := true;
        framing_next := !(head_beat.last & head_beat.index = LAST_BEAT);
        accepting_next := false;
      end;
    end;
  end;

  -- FILL DONE
  -- The marker leaves the FIFO after every payload beat of its codeword,
  -- so the slot turns full only once the framing result is known.
  clear_event(done_next);
  if fifo_pop then
    if popped.marker then
      done_next.valid := true;
      done_next.slot := popped.slot;
      done_next.result := popped.result;
    elsif FULL_AT_LAST_PAYLOAD = 1 & popped.beat = PAYLOAD_BEATS - 1 then
      done_next.valid := true;
      done_next.slot := popped.slot;
      clear_errors(done_next.result);
    end;
  end;

  -- READ PAST THE MACRO
  if stage[1].valid then
    for h: boolean do
      if !h | stage[1].beat < pi_beat(stage[1].sector) then
        p := lane_position(stage[1].sector, stage[1].beat, h);
        w := lane_index(stage[1].sector, stage[1].beat, h);
        s := h ? stage[1].high : stage[1].low;
        k := sector_command(stage[1].sector, p);
        assert slot[s].state != SLOT_FREE "read of a released slot";
        assert slot[s].command = k "read of a slot bound to another codeword";
        assert slot[s].state = SLOT_FULL "beat read a slot before it was full";
        assert slot[s].ended "slot read before its codeword ended";
        assert w / 2 < slot[s].written | slot[s].result.framing "sector read a word that it did not ask for";
      end;
    end;
  end;

  -- SLOT RELEASE
  release := false;
  undefine release_slot;
  if stage[2].valid & stage[2].done then
    release := true;
    release_slot := stage[2].done_slot;
  end;

  -- CHECK STAGE
  -- The PI check reads the format in the beat stage, and the FIFO pop
  -- copies tag and sector into the sec_* flops.
  for i: 4..5 do
    if stage[i].valid & (i = 5 | stage[i].beat = pi_beat(stage[i].sector)) then
      assert entry[head].busy & entry[head].sector = stage[i].sector "check stage read the descriptor of another sector";
    end;
  end;

  -- SECTOR PORT
  out_finish := stage[5].valid & stage[5].beat = pi_beat(stage[5].sector);
  entry_freed := false;
  undefine freed_entry;
  if out_finish & FREE_ENTRY_AT_LAST_GRANT = 0 then
    assert head = entry_of(stage[5].sector) "freed entry is not the oldest";
    entry_freed := true;
    freed_entry := head;
  end;
  if stage[6].valid then
    assert stage[6].sector = out_sector & stage[6].beat = out_beat "sector beat out of order";
    if out_beat = pi_beat(out_sector) then
      assert stage[6].errors.seed = expected[out_sector].seed
           & stage[6].errors.framing = expected[out_sector].framing
             "sector status differs from the results of its codewords";
      undefine expected[out_sector];
      out_sector := out_sector + 1;
      out_beat := 0;
    else
      out_beat := out_beat + 1;
    end;
  end;

  -- READ GRANT
  clear_stage(stage_one);
  clear_errors(grant_errors);
  if grant then
    for h: boolean do
      if !h | j < pi_beat(q) then
        merge_errors(grant_errors, position_errors[lane_position(q, j, h)]);
      end;
    end;
    stage_one.valid := true;
    stage_one.sector := q;
    stage_one.beat := j;
    stage_one.low := slot_low;
    if j < pi_beat(q) then
      stage_one.high := slot_high;
    end;
    stage_one.done := lane_done(q, j, false) | lane_done(q, j, true);
    assert !(lane_done(q, j, false) & lane_done(q, j, true)) "two slots done in one beat";
    if stage_one.done then
      stage_one.done_slot := lane_done(q, j, true) ? slot_high : slot_low;
    end;
    if j = pi_beat(q) then
      stage_one.errors := errors;
      merge_errors(stage_one.errors, grant_errors);
      if FREE_ENTRY_AT_LAST_GRANT = 1 then
        entry_freed := true;
        freed_entry := read_entry;
      end;
    end;
  end;

  -- REALIGNER NEXT
  -- Slot numbers follow the head copy in every cycle, as in the RTL.
  reading_next := (!reading & head_ready) | (reading & !read_finish);
  undefine beat_next;
  undefine errors_next;
  undefine low_next;
  undefine high_next;
  request_next := false;
  if !reading & head_ready then
    assert head_valid & head_sector = read_sector "head copy holds another sector";
    beat_next := 0;
    clear_errors(errors_next);
    copy_slot(low_next, head_map, 0);
    copy_slot(high_next, head_map, 0);
    request_next := position_ready[0];
  elsif reading_next then
    errors_next := errors;
    beat_next := beat;
    if grant then
      merge_errors(errors_next, grant_errors);
      beat_next := beat + 1;
    end;
    copy_slot(low_next, head_map, lane_position(q, beat_next, false));
    if beat_next < pi_beat(q) then
      copy_slot(high_next, head_map, lane_position(q, beat_next, true));
    end;
    request_next := beat_ready(q, beat_next);
  end;

  -- HEAD COPY NEXT
  -- Nothing is ready for two cycles after a sector's last grant. A sector
  -- also waits for the header of its last codeword, so that a codeword that
  -- never comes cannot leave it started.
  current := !read_finish & !finish & head_valid;
  copy_valid := entry[read_entry].busy;
  undefine copy_sector;
  if copy_valid then
    copy_sector := entry[read_entry].sector;
  end;
  copy_map := entry[read_entry].map;
  undefine errors_now;
  for t: Position do
    ready_now[t] := false;
    started_now[t] := false;
    if head_valid then
      if t >= sector_positions(head_sector) then
        ready_now[t] := true;
        started_now[t] := true;
        clear_errors(errors_now[t]);
      elsif !isundefined(head_map[t]) then
        ready_now[t] := slot_ready(head_map[t], t);
        started_now[t] := slot[head_map[t]].state = SLOT_FILLING | slot[head_map[t]].state = SLOT_FULL;
        if slot[head_map[t]].state != SLOT_FREE then
          errors_now[t] := slot[head_map[t]].result;
        end;
      end;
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
  if next_descriptor < SECTORS & free_entries > 0 then
    message_next.valid := true;
    message_next.kind := DESCRIPTOR;
    message_next.entry := entry_of(next_descriptor);
    message_next.sector := next_descriptor;
    next_descriptor := next_descriptor + 1;
    free_entries := free_entries - 1;
  elsif next_command < COMMANDS then
    if can_command(next_command) then
      found := false;
      undefine first_free;
      for t: SlotId do
        if !found & !slot_busy[t] then
          found := true;
          first_free := t;
        end;
      end;
      if found then
        k := next_command;
        message_next.valid := true;
        message_next.kind := SLOT_MESSAGE;
        message_next.entry := entry_of(command_sector(k));
        message_next.slot := first_free;
        message_next.command := k;
        message_next.copies := copies;
        if copies = 2 then
          duplicates_left := duplicates_left - 1;
        end;
        slot_busy[first_free] := true;
        return_slot[k] := first_free;
        next_command := next_command + 1;
      end;
    end;
  end;

  -- BANK WRITE
  if bank_write.valid then
    s := bank_write.slot;
    assert slot[s].state = SLOT_FILLING "bank write into a slot that is not filling";
    assert slot[s].written = bank_write.beat "bank write out of order";
    slot[s].written := slot[s].written + 1;
  end;

  -- TRACKER WRITES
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
      assert slot[s].state = SLOT_FREE "slot message for a slot in use";
      assert entry[e].busy "slot message for an entry without descriptor";
      assert isundefined(entry[e].map[p]) "slot message for a position already bound";
      entry[e].map[p] := s;
      if command_shared(k) then
        e := (e + 1) % ENTRIES;
        assert entry[e].busy "shared slot for an entry without descriptor";
        assert isundefined(entry[e].map[0]) "shared slot for a position already bound";
        entry[e].map[0] := s;
      end;
      slot[s].state := SLOT_WAITING;
      slot[s].command := k;
      slot[s].readers := command_shared(k) ? 2 : 1;
      clear_errors(slot[s].result);
      slot[s].written := 0;
      slot[s].ended := false;
      returns[k] := iss_in.copies;
    end;
  end;

  if fill_done.valid then
    s := fill_done.slot;
    if FULL_AT_LAST_PAYLOAD = 1 & slot[s].state = SLOT_FULL then
      merge_errors(slot[s].result, fill_done.result);
    else
      assert slot[s].state = SLOT_FILLING "fill done for a slot that is not filling";
      slot[s].state := SLOT_FULL;
      slot[s].result := fill_done.result;
    end;
  end;

  if fill_accept.valid then
    s := fill_accept.slot;
    assert slot[s].state = SLOT_WAITING "fill accept for a slot that is not waiting";
    slot[s].state := SLOT_FILLING;
  end;

  clear_event(slot_free_next);
  if release then
    s := release_slot;
    assert slot[s].state = SLOT_FULL "release of a slot that is not full";
    assert slot[s].readers > 0 "release of a slot without readers";
    slot[s].readers := slot[s].readers - 1;
    if slot[s].readers = 0 then
      free_slot(s);
      slot_free_next.valid := true;
      slot_free_next.slot := s;
    end;
  end;

  if entry_freed then
    free_entry(freed_entry);
    head := (head + 1) % ENTRIES;
  end;

  -- INGRESS WRITES
  if accept then
    s := head_beat.slot;
    assert slot[s].state = SLOT_WAITING & !(fill_accept.valid & fill_accept.slot = s)
           "second copy of a codeword accepted";
    if head_beat.seed then
      expected[command_sector(head_beat.command)].seed := true;
      if command_shared(head_beat.command) then
        expected[command_sector(head_beat.command) + 1].seed := true;
      end;
    end;
  end;
  if new_marker then
    s := accept ? head_beat.slot : in_slot;
    slot[s].ended := true;
    if framing_next then
      k := slot[s].command;
      expected[command_sector(k)].framing := true;
      if command_shared(k) then
        expected[command_sector(k) + 1].framing := true;
      end;
    end;
  end;

  if bank_write.valid then
    undefine bank_write;
    bank_write.valid := false;
  end;
  if fifo_pop & !popped.marker then
    bank_write.valid := true;
    bank_write.slot := popped.slot;
    bank_write.beat := popped.beat;
  end;

  if fifo_pop then
    for i: 0..FIFO_DEPTH-2 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
  end;
  if marker_push | beat_push then
    fifo[fifo_count] := pushed;
    fifo_count := fifo_count + 1;
  end;
  fill_done := done_next;

  clear_event(fill_accept);
  if accept then
    fill_accept.valid := true;
    fill_accept.slot := head_beat.slot;
  end;

  marker_pending := (marker_pending & !marker_push) | new_marker;
  if new_marker then
    in_framing := framing_next;
  elsif !marker_pending then
    undefine in_framing;
  end;
  if accept then
    in_slot := head_beat.slot;
    in_seed := head_beat.seed;
  elsif !accepting_next & !marker_pending then
    undefine in_slot;
    undefine in_seed;
  end;
  accepting := accepting_next;

  if take then
    for i: 0..SKID_DEPTH-2 do
      skid[i] := skid[i + 1];
    end;
    undefine skid[SKID_DEPTH - 1];
    skid_count := skid_count - 1;
  end;
  if send then
    skid[skid_count] := sent;
    skid_count := skid_count + 1;
  end;
  dec_ready := skid_count < SKID_DEPTH;

  -- DECODER STATE
  if send then
    if starts then
      returns[sent.command] := returns[sent.command] - 1;
    end;
    if sent.last then
      undefine dec_command;
      undefine dec_index;
    else
      dec_command := sent.command;
      dec_index := sent.index + 1;
    end;
    if (framing & sent.index <= LAST_BEAT) | seed then
      errors_left := errors_left - 1;
    end;
  end;

  -- REALIGNER WRITES
  reading := reading_next;
  request := request_next;
  errors := errors_next;
  if reading_next then
    beat := beat_next;
  else
    undefine beat;
  end;
  undefine slot_low;
  undefine slot_high;
  if !isundefined(low_next) then
    slot_low := low_next;
  end;
  if !isundefined(high_next) then
    slot_high := high_next;
  end;
  if read_finish then
    read_sector := read_sector + 1;
    read_entry := (read_entry + 1) % ENTRIES;
  end;

  -- HEAD COPY WRITES
  head_ready := current
              & (forall t: Position do t >= START_POSITIONS | ready_now[t] end)
              & (forall t: Position do started_now[t] end);
  for t: Position do
    position_ready[t] := current & ready_now[t];
  end;
  position_errors := errors_now;
  finish := read_finish;
  head_valid := copy_valid;
  undefine head_sector;
  if copy_valid then
    head_sector := copy_sector;
  end;
  head_map := copy_map;

  -- PIPELINE
  for i := DEPTH to 2 by -1 do
    stage[i] := stage[i - 1];
  end;
  stage[1] := stage_one;
  for i: 2..DEPTH do
    undefine stage[i].low;
    undefine stage[i].high;
    if i > 2 then
      undefine stage[i].done;
      undefine stage[i].done_slot;
    end;
  end;

  -- PORT FLOPS
  iss_in := iss_out;
  iss_out := message_next;
  rel_slot := slot_pending;
  slot_pending := slot_free_next;
  rel_entry := entry_pending;
  entry_pending := entry_freed;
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
      (entry[e].busy & !isundefined(entry[e].map[p]) & position_needed(entry[e].sector, p))
      -> (slot[entry[e].map[p]].state != SLOT_FREE
          & slot[entry[e].map[p]].command = sector_command(entry[e].sector, p))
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
  & ring = head
  & read_entry = head;

invariant "the ingress never holds the decoder back"
  dec_ready & fifo_count <= 2;

liveness "every sector leaves"
  all_done();

-- COVERAGE

cover "a slot is bound again while a copy of its old codeword is still to come"
  exists k: CommandId do
    returns[k] > 0 & slot[return_slot[k]].state != SLOT_FREE & slot[return_slot[k]].command != k
  end;

cover "a duplicate header is decoded while the fill accept of its slot is in flight"
  fill_accept.valid & skid_count > 0 & skid[0].index = 0 & skid[0].slot = fill_accept.slot;

cover "a sector reads a slot that holds a framing error"
  stage[1].valid & slot[stage[1].low].state = SLOT_FULL & slot[stage[1].low].result.framing;

cover "the realigner reads while the FIFO holds two entries"
  stage[1].valid & bank_write.valid & fifo_count >= 2;

cover "both entries are in the read pipeline"
  stage[1].valid & stage[DEPTH].valid & stage[1].sector != stage[DEPTH].sector;

cover "a started sector waits for its third codeword"
  reading & !request & beat < pi_beat(read_sector) & lane_position(read_sector, beat, true) = 2 & !position_ready[2];

cover "a head sector with its first two codewords full waits for its third header"
  !reading
& head_valid
& sector_positions(head_sector) = 3
& position_ready[0]
& position_ready[1]
& !isundefined(head_map[2])
& slot[head_map[2]].state = SLOT_WAITING;

cover "a framing error is found in the parity of a started sector's third codeword"
  reading
& accepting
& skid_count > 0
& skid[0].index > PAYLOAD_BEATS
& (skid[0].last != (skid[0].index = LAST_BEAT))
& sector_positions(read_sector) = 3
& slot[in_slot].command = sector_command(read_sector, 2);

cover "a beat reads two slots"
  stage[1].valid
& stage[1].beat < pi_beat(stage[1].sector)
& lane_position(stage[1].sector, stage[1].beat, false) != lane_position(stage[1].sector, stage[1].beat, true);
