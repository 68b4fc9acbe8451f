-- Lane positions and line buffer

const
  SLOTS: 3;
  ENTRIES: 3;
  LINES: 4;
  QUEUE: 2;
  BANKS: 2;
  LATENCY: 2;
  SQUASH_MAX: 2;

  -- environment
  HASH_STALLS: true;
  FOREIGN_LOOKUPS: true;
  LINE_PAIRS: true;

  -- variants that must fail
  NO_TAKEOVER: false;
  POSITION_OWNS_REQUEST: false;
  NO_LAST_SLOT_RULE: false;
  NO_REFERENCE_COUNT: false;
  PARTIAL_TAG: false;
  TAKEOVER_IN_FLIGHT: false;
  SQUASH_FREES_SLOT: false;
  RESOLVE_OLDEST_SLOT: false;

  WINDOW: SLOTS + QUEUE;
  NEED_CHOICES: 1 + 2 * LINES;
  STALL_LIMIT: BANKS;

type
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(ENTRIES);
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  offset_t: 0..WINDOW-1;
  stage_t: 0..LATENCY-1;
  need_index_t: 0..1;
  reference_t: 0..2*SLOTS;

  queued_t: enum { SLOTTED, LOOKUP, PLAIN };
  slot_state_t: enum { FREE, LIVE, SQUASHED };
  index_state_t: enum { NONE, WAITING, REJECTED, READY };
  need_state_t: enum { ABSENT, PENDING, HELD, LOST };
  entry_state_t: enum { EMPTY, ISSUE, IN_FLIGHT, RETRY, VALID };

  queued_position_t: record
    kind: queued_t;
    bank: bank_t;
  end;

  need_t: record
    state: need_state_t;
    line: line_t;
    entry: entry_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    offset: offset_t;
    index: index_state_t;
    bank: bank_t;
    needs: array [need_index_t] of need_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    line: line_t;
    data: line_t;
    references: reference_t;
    owner: slot_t;
  end;

  index_request_t: record
    slot: slot_t;
    owned: boolean;
  end;

  line_request_t: record
    entry: entry_t;
    line: line_t;
    owned: boolean;
  end;

  -- functions of the state, kept to make the guards cheap
  view_t: record
    resolvable: boolean;
    hash_room: boolean;
    foreign_issue: boolean;
    word_due: boolean;
    index_rejectable: boolean;
    line_rejectable: boolean;
  end;

  decision_t: record
    granted: boolean;
    needs: 0..NEED_CHOICES-1;
  end;

var
  phase: bank_t;
  hashed: 0..WINDOW;
  queue: array [offset_t] of queued_position_t;
  slots: array [slot_t] of slot_record_t;
  entries: array [entry_t] of entry_record_t;
  index_pipe: array [stage_t] of index_request_t;
  line_pipe: array [stage_t] of line_request_t;
  stall: 0..STALL_LIMIT;
  view: view_t;
  decided: boolean;
  decision: decision_t;

-- queue and slots
function queued_count(): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for offset: offset_t do
    if offset < hashed then
      if queue[offset].kind != SLOTTED then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function free_slot_count(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for slot: slot_t do
    if slots[slot].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_allowed(offset: offset_t): boolean;
begin
  if free_slot_count() = 0 then
    return false;
  end;
  return offset = 0 | free_slot_count() > 1 | NO_LAST_SLOT_RULE;
end;

function oldest_queued(): 0..WINDOW;
begin
  for offset: offset_t do
    if offset < hashed then
      if queue[offset].kind != SLOTTED then
        return offset;
      end;
    end;
  end;
  return WINDOW;
end;

function oldest_owned(): 0..WINDOW;
begin
  for offset: offset_t do
    if offset < hashed then
      if queue[offset].kind = LOOKUP then
        if queue[offset].bank = phase then
          return offset;
        end;
      end;
    end;
  end;
  return WINDOW;
end;

function index_retry_due(): boolean;
begin
  for slot: slot_t do
    if slots[slot].state = LIVE then
      if slots[slot].index = REJECTED then
        if slots[slot].bank = phase then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- The oldest queued position goes first if it needs no lookup, else the oldest one whose bank is owned.
function issue_choice(): 0..WINDOW;
var offset: 0..WINDOW;
begin
  offset := oldest_queued();
  if offset = WINDOW then
    return WINDOW;
  end;
  if queue[offset].kind = PLAIN then
    if slot_allowed(offset) then
      return offset;
    end;
    return WINDOW;
  end;
  if index_retry_due() then
    return WINDOW;
  end;
  offset := oldest_owned();
  if offset != WINDOW then
    if slot_allowed(offset) then
      return offset;
    end;
  end;
  return WINDOW;
end;

-- A lookup to a bank that is not owned may go out only when nothing else is issued.
function foreign_possible(): boolean;
var offset: 0..WINDOW;
begin
  if issue_choice() != WINDOW | index_retry_due() then
    return false;
  end;
  offset := oldest_queued();
  if offset = WINDOW then
    return false;
  end;
  if queue[offset].kind != LOOKUP then
    return false;
  end;
  return queue[offset].bank != phase & slot_allowed(offset);
end;

function slot_held_at(offset: offset_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for slot: slot_t do
    if slots[slot].state = LIVE then
      if slots[slot].offset = offset then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- line buffer
function line_bank(line: line_t): bank_t;
begin
  return line % BANKS;
end;

function same_tag(left: line_t; right: line_t): boolean;
begin
  if PARTIAL_TAG then
    return left % 2 = right % 2;
  end;
  return left = right;
end;

function request_owned(entry: entry_t): boolean;
begin
  if POSITION_OWNS_REQUEST then
    return !isundefined(entries[entry].owner);
  end;
  return true;
end;

function refers_to(slot: slot_t; entry: entry_t): boolean;
begin
  for need: need_index_t do
    if slots[slot].needs[need].state = HELD then
      if slots[slot].needs[need].entry = entry then
        return true;
      end;
    end;
  end;
  return false;
end;

function need_waiting(slot: slot_t; need: need_index_t): boolean;
begin
  if slots[slot].state != LIVE then
    return false;
  end;
  if slots[slot].index != READY then
    return false;
  end;
  return slots[slot].needs[need].state = PENDING
         | (slots[slot].needs[need].state = LOST & slots[slot].offset = 0);
end;

function resolution_offset(): offset_t;
var offset: offset_t;
begin
  offset := 0;
  if RESOLVE_OLDEST_SLOT then
    offset := WINDOW - 1;
    for slot: slot_t do
      if slots[slot].state = LIVE then
        if slots[slot].offset < offset then
          offset := slots[slot].offset;
        end;
      end;
    end;
  end;
  return offset;
end;

function resolvable(): boolean;
begin
  for slot: slot_t do
    if slots[slot].state = LIVE then
      if slots[slot].offset = resolution_offset() then
        if slots[slot].index != NONE & slots[slot].index != READY then
          return false;
        end;
        for need: need_index_t do
          if slots[slot].needs[need].state != ABSENT then
            if slots[slot].needs[need].state != HELD then
              return false;
            end;
            if entries[slots[slot].needs[need].entry].state != VALID then
              return false;
            end;
          end;
        end;
        return true;
      end;
    end;
  end;
  return false;
end;

function lane_busy(): boolean;
begin
  if hashed > 0 then
    return true;
  end;
  for slot: slot_t do
    if slots[slot].state != FREE then
      return true;
    end;
  end;
  return false;
end;

function pipes_empty(): boolean;
begin
  for stage: stage_t do
    if !isundefined(index_pipe[stage].slot) | !isundefined(line_pipe[stage].entry) then
      return false;
    end;
  end;
  return true;
end;

function word_due(): boolean;
begin
  if isundefined(index_pipe[LATENCY-1].slot) then
    return false;
  end;
  return slots[index_pipe[LATENCY-1].slot].state = LIVE;
end;

-- counts for the invariants
function reference_count(entry: entry_t): reference_t;
var count: reference_t;
begin
  count := 0;
  for slot: slot_t do
    if slots[slot].state = LIVE then
      for need: need_index_t do
        if slots[slot].needs[need].state = HELD then
          if slots[slot].needs[need].entry = entry then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

function index_requests(slot: slot_t): 0..LATENCY;
var count: 0..LATENCY;
begin
  count := 0;
  for stage: stage_t do
    if !isundefined(index_pipe[stage].slot) then
      if index_pipe[stage].slot = slot then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function line_requests(entry: entry_t): 0..LATENCY;
var count: 0..LATENCY;
begin
  count := 0;
  for stage: stage_t do
    if !isundefined(line_pipe[stage].entry) then
      if line_pipe[stage].entry = entry then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function entries_of_line(line: line_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for entry: entry_t do
    if entries[entry].state != EMPTY then
      if entries[entry].line = line then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- reference bookkeeping
procedure release(entry: entry_t);
begin
  entries[entry].references := entries[entry].references - 1;
  if (entries[entry].references = 0 | NO_REFERENCE_COUNT) & entries[entry].state != IN_FLIGHT then
    undefine entries[entry];
    entries[entry].state := EMPTY;
  end;
end;

procedure drop_references(slot: slot_t);
begin
  for need: need_index_t do
    if slots[slot].needs[need].state = HELD then
      release(slots[slot].needs[need].entry);
    end;
  end;
  if POSITION_OWNS_REQUEST then
    for entry: entry_t do
      if !isundefined(entries[entry].owner) then
        if entries[entry].owner = slot then
          undefine entries[entry].owner;
        end;
      end;
    end;
  end;
end;

procedure clear_slot(slot: slot_t);
begin
  undefine slots[slot];
  slots[slot].state := FREE;
end;

procedure set_needs(slot: slot_t; choice: 0..NEED_CHOICES-1);
begin
  for need: need_index_t do
    undefine slots[slot].needs[need];
    slots[slot].needs[need].state := ABSENT;
  end;
  if choice >= 1 then
    slots[slot].needs[0].state := PENDING;
    slots[slot].needs[0].line := (choice - 1) % LINES;
  end;
  if choice > LINES then
    slots[slot].needs[1].state := PENDING;
    slots[slot].needs[1].line := choice % LINES;
  end;
end;

procedure update_view();
begin
  view.resolvable := resolvable();
  view.hash_room := queued_count() < QUEUE & hashed < WINDOW;
  view.foreign_issue := foreign_possible();
  view.word_due := word_due();
  view.index_rejectable := false;
  if view.word_due then
    view.index_rejectable := !index_pipe[LATENCY-1].owned;
  end;
  view.line_rejectable := false;
  if !isundefined(line_pipe[LATENCY-1].entry) then
    view.line_rejectable := !line_pipe[LATENCY-1].owned;
  end;
end;

-- The index word that returns this cycle is granted or rejected, and names the lines its candidates need.
ruleset granted: boolean; needs: 0..NEED_CHOICES-1 do
rule "index word"
  view.word_due & !decided
  & (granted | view.index_rejectable)
  & (needs = 0 | granted)
  & (needs <= LINES | LINE_PAIRS)
==>
begin
  decided := true;
  decision.granted := granted;
  decision.needs := needs;
end;
end;

-- Each edge applies what was decided in the cycle before it, from the state before the edge.
ruleset hash: 0..BANKS+1; foreign: boolean; squash: 0..SQUASH_MAX; line_granted: boolean do
rule "edge"
  (decided | !view.word_due)
  & (hash = BANKS + 1 | view.hash_room)
  & (hash != BANKS + 1 | !view.hash_room | HASH_STALLS)
  & (!foreign | (view.foreign_issue & FOREIGN_LOOKUPS))
  & (squash = 0 | view.resolvable)
  & (line_granted | view.line_rejectable)
==>
var
  progress: boolean;
  resolving: boolean;
  issue: 0..WINDOW;
  retrying: boolean;
  retry: slot_t;
  launching: boolean;
  launch: entry_t;
  serving: boolean;
  need_slot: slot_t;
  need: need_index_t;
  line: line_t;
  found: boolean;
  entry: entry_t;
  slot: slot_t;
  index_response: index_request_t;
  line_response: line_request_t;
  old_index: array [stage_t] of index_request_t;
  old_line: array [stage_t] of line_request_t;
  old_queue: array [offset_t] of queued_position_t;
  shift: 0..WINDOW;
  target: offset_t;
  resolved: slot_t;
begin
  progress := !pipes_empty();

  -- take every decision from the state before the edge
  resolving := view.resolvable;
  target := resolution_offset();
  if resolving then
    for candidate: slot_t do
      if slots[candidate].state = LIVE then
        if slots[candidate].offset = target then
          resolved := candidate;
        end;
      end;
    end;
  end;
  if foreign then
    issue := oldest_queued();
  else
    issue := issue_choice();
  end;

  retrying := false;
  for candidate: slot_t do
    if slots[candidate].state = LIVE then
      if slots[candidate].index = REJECTED & slots[candidate].bank = phase then
        retrying := true;
        retry := candidate;
      end;
    end;
  end;

  -- pick the line request: a reissue for the owned bank, then a new one for the owned bank, then any new one
  launching := false;
  for candidate: entry_t do
    if entries[candidate].state = RETRY then
      if line_bank(entries[candidate].line) = phase & request_owned(candidate) then
        launching := true;
        launch := candidate;
      end;
    end;
  end;
  for line_order: line_t do
    for candidate: entry_t do
      if !launching & entries[candidate].state = ISSUE then
        if entries[candidate].line = line_order & line_bank(line_order) = phase then
          launching := true;
          launch := candidate;
        end;
      end;
    end;
  end;
  for line_order: line_t do
    for candidate: entry_t do
      if !launching & entries[candidate].state = ISSUE then
        if entries[candidate].line = line_order then
          launching := true;
          launch := candidate;
        end;
      end;
    end;
  end;

  -- pick the need to serve: the first of the oldest position that has one
  serving := false;
  for offset: offset_t do
    for candidate: slot_t do
      if !serving & slots[candidate].state = LIVE then
        if slots[candidate].offset = offset then
          for index: need_index_t do
            if !serving & need_waiting(candidate, index) then
              serving := true;
              need_slot := candidate;
              need := index;
            end;
          end;
        end;
      end;
    end;
  end;

  index_response := index_pipe[LATENCY-1];
  line_response := line_pipe[LATENCY-1];

  -- shift both bank pipes
  old_index := index_pipe;
  old_line := line_pipe;
  for stage: stage_t do
    if stage > 0 then
      index_pipe[stage] := old_index[stage-1];
      line_pipe[stage] := old_line[stage-1];
    end;
  end;
  undefine index_pipe[0];
  undefine line_pipe[0];

  -- launch a line request
  if launching then
    progress := true;
    entries[launch].state := IN_FLIGHT;
    line_pipe[0].entry := launch;
    line_pipe[0].line := entries[launch].line;
    line_pipe[0].owned := line_bank(entries[launch].line) = phase;
  end;

  -- reissue or issue an index request
  if retrying then
    progress := true;
    slots[retry].index := WAITING;
    index_pipe[0].slot := retry;
    index_pipe[0].owned := true;
  end;
  if issue != WINDOW then
    progress := true;
    found := false;
    for candidate: slot_t do
      if !found & slots[candidate].state = FREE then
        found := true;
        slot := candidate;
      end;
    end;
    slots[slot].state := LIVE;
    slots[slot].offset := issue;
    for index: need_index_t do
      slots[slot].needs[index].state := ABSENT;
    end;
    if queue[issue].kind = PLAIN then
      slots[slot].index := NONE;
    else
      slots[slot].index := WAITING;
      slots[slot].bank := queue[issue].bank;
      index_pipe[0].slot := slot;
      index_pipe[0].owned := queue[issue].bank = phase;
    end;
    undefine queue[issue].bank;
    queue[issue].kind := SLOTTED;
  end;

  -- serve one need: share the line, allocate an empty entry, or take one over for the oldest
  if serving then
    line := slots[need_slot].needs[need].line;
    found := false;
    for candidate: entry_t do
      if entries[candidate].state != EMPTY then
        if same_tag(entries[candidate].line, line) then
          found := true;
          entry := candidate;
        end;
      end;
    end;
    if found then
      progress := true;
      entries[entry].references := entries[entry].references + 1;
      slots[need_slot].needs[need].state := HELD;
      slots[need_slot].needs[need].entry := entry;
    else
      for candidate: entry_t do
        if !found & entries[candidate].state = EMPTY then
          found := true;
          entry := candidate;
        end;
      end;

      -- The victim has no request in flight and is not launching, so no response can reach its new line.
      if !found & slots[need_slot].offset = 0 & !NO_TAKEOVER then
        for line_order: line_t do
          for candidate: entry_t do
            if !found & entries[candidate].line = line_order & (entries[candidate].state != IN_FLIGHT | TAKEOVER_IN_FLIGHT) then
              if !refers_to(need_slot, candidate) & !(launching & candidate = launch) then
                found := true;
                entry := candidate;
              end;
            end;
          end;
        end;
        if found then
          for other: slot_t do
            if slots[other].state = LIVE then
              for index: need_index_t do
                if slots[other].needs[index].state = HELD then
                  if slots[other].needs[index].entry = entry then
                    slots[other].needs[index].state := LOST;
                    undefine slots[other].needs[index].entry;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;

      if found then
        progress := true;
        undefine entries[entry];
        entries[entry].state := ISSUE;
        entries[entry].line := line;
        entries[entry].references := 1;
        if POSITION_OWNS_REQUEST then
          entries[entry].owner := need_slot;
        end;
        slots[need_slot].needs[need].state := HELD;
        slots[need_slot].needs[need].entry := entry;
      end;
    end;
  end;

  -- hash the next position
  if hash != BANKS + 1 then
    progress := true;
    if hash = BANKS then
      queue[hashed].kind := PLAIN;
    else
      queue[hashed].kind := LOOKUP;
      queue[hashed].bank := hash;
    end;
    hashed := hashed + 1;
  end;

  -- resolve the oldest position and squash the positions that its match covers
  if resolving then
    progress := true;
    assert target = 0 "a position resolves before an older one";
    slot := resolved;
    for index: need_index_t do
      if slots[slot].needs[index].state = HELD then
        assert entries[slots[slot].needs[index].entry].data = slots[slot].needs[index].line
          "a position resolves with the data of another line";
      end;
    end;
    drop_references(slot);
    clear_slot(slot);
    for other: slot_t do
      if slots[other].state = LIVE then
        if slots[other].offset <= squash then
          drop_references(other);
          if slots[other].index = WAITING & !SQUASH_FREES_SLOT then
            undefine slots[other];
            slots[other].state := SQUASHED;
          else
            clear_slot(other);
          end;
        else
          slots[other].offset := slots[other].offset - squash - 1;
        end;
      end;
    end;
    shift := squash + 1;
    old_queue := queue;
    undefine queue;
    for offset: offset_t do
      if offset + shift < hashed then
        queue[offset] := old_queue[offset + shift];
      end;
    end;
    if hashed > shift then
      hashed := hashed - shift;
    else
      hashed := 0;
    end;
  end;

  -- capture the index response
  if !isundefined(index_response.slot) then
    slot := index_response.slot;
    assert slots[slot].state = SQUASHED | (slots[slot].state = LIVE & slots[slot].index = WAITING)
      "an index response for a slot that does not wait for one";
    if slots[slot].state = SQUASHED then
      clear_slot(slot);
    elsif decision.granted then
      slots[slot].index := READY;
      set_needs(slot, decision.needs);
    else
      slots[slot].index := REJECTED;
    end;
  end;

  -- capture the line response
  if !isundefined(line_response.entry) then
    entry := line_response.entry;
    assert entries[entry].state = IN_FLIGHT "a line response for an entry that does not wait for one";
    if entries[entry].references = 0 then
      undefine entries[entry];
      entries[entry].state := EMPTY;
    elsif line_granted then
      entries[entry].state := VALID;
      entries[entry].data := line_response.line;
    else
      entries[entry].state := RETRY;
    end;
  end;

  -- advance the ownership phase and the stall count
  phase := (phase + 1) % BANKS;
  if progress | !lane_busy() then
    stall := 0;
  elsif stall < STALL_LIMIT then
    stall := stall + 1;
  end;
  decided := false;
  undefine decision;
  update_view();
end;
end;

startstate
begin
  phase := 0;
  hashed := 0;
  undefine queue;
  for slot: slot_t do
    clear_slot(slot);
  end;
  for entry: entry_t do
    undefine entries[entry];
    entries[entry].state := EMPTY;
  end;
  undefine index_pipe;
  undefine line_pipe;
  stall := 0;
  decided := false;
  undefine decision;
  update_view();
end;

-- ownership
invariant "no entry is freed while referenced"
  forall slot: slot_t do
    forall need: need_index_t do
      (slots[slot].state = LIVE & slots[slot].needs[need].state = HELD)
      -> entries[slots[slot].needs[need].entry].state != EMPTY
    end
  end;

invariant "reference counts match the positions"
  forall entry: entry_t do
    entries[entry].state = EMPTY
      ? isundefined(entries[entry].references)
      : entries[entry].references = reference_count(entry)
  end;

invariant "one entry at most for each line"
  forall line: line_t do
    entries_of_line(line) <= 1
  end;

invariant "every referenced entry holds its line or has its request outstanding"
  forall entry: entry_t do
    entries[entry].state != RETRY | entries[entry].references = 0 | request_owned(entry)
  end;

-- requests
invariant "one index request in flight for each slot that waits for one"
  forall slot: slot_t do
    index_requests(slot)
    = ((slots[slot].state = SQUASHED | (slots[slot].state = LIVE & slots[slot].index = WAITING)) ? 1 : 0)
  end;

invariant "one line request in flight for each entry that waits for one"
  forall entry: entry_t do
    line_requests(entry) = (entries[entry].state = IN_FLIGHT ? 1 : 0)
  end;

-- order
invariant "every hashed position is queued or in exactly one slot"
  forall offset: offset_t do
    offset < hashed -> ((queue[offset].kind = SLOTTED) = (slot_held_at(offset) = 1)) & slot_held_at(offset) <= 1
  end;

invariant "no slot holds a position that is not hashed"
  forall slot: slot_t do
    slots[slot].state = LIVE -> slots[slot].offset < hashed
  end;

-- deadlock
invariant "the lane makes progress"
  stall < STALL_LIMIT;
