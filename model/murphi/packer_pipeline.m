-- Packer pipeline and residue bank

const
  UNICAST_ENTRIES: 2;
  MULTICAST_ENTRIES: 1;
  ENTRIES: UNICAST_ENTRIES + MULTICAST_ENTRIES;
  LAG_LIMIT: 2;
  PACKET_BEATS: 3;
  BUFFER_DEPTH: 2;
  UNICAST_REQUESTS: 3;
  MULTICAST_REQUESTS: 3;

  -- pipeline stages
  STAGE_R: 0;
  STAGE_L1: 1;
  STAGE_L2: 2;
  STAGE_D: 3;
  STAGE_S: 4;
  STAGE_E: 5;
  STAGE_W: 6;

  -- in-flight compare window
  COMPARE_FIRST: STAGE_L1;
  COMPARE_LAST: STAGE_W;

  -- Refuse a multicast read while the write buffer holds its entry
  MULTICAST_READS_BUFFER: true;

  -- Send every multicast write through the buffer as it leaves E. The plan as
  -- written lets a write in W go straight to the block RAM whenever the
  -- unicast packer leaves the bank free, which puts two writes on one port in
  -- the cycle the buffer drains.
  BUFFER_WHILE_PENDING: true;

type
  entry_t: 0..ENTRIES-1;
  packer_t: enum { UNICAST, MULTICAST };
  stage_t: STAGE_R..STAGE_W;
  unicast_request_t: 0..2 * UNICAST_ENTRIES;
  multicast_request_t: 0..2 * MULTICAST_ENTRIES;

  -- A copy of a residue is kept as the number of merges it is behind
  residue_t: 0..LAG_LIMIT;

  slot_t: record
    valid: boolean;
    entry: entry_t;
    flush: boolean;
    beats: 1..PACKET_BEATS;
    waiting: boolean;
    undefined_data: boolean;
    value: residue_t;
  end;

  buffered_t: record
    entry: entry_t;
    value: residue_t;
  end;

  stage_flags_t: array[stage_t] of boolean;

  decision_t: record
    unicast_write: boolean;
    multicast_write: boolean;
    multicast_stall: boolean;
    multicast_push: boolean;
    multicast_direct: boolean;
    drain: boolean;
    advance: array[packer_t] of stage_flags_t;
    reads: array[packer_t] of boolean;
  end;

var
  pipe: array[packer_t] of array[stage_t] of slot_t;
  ram: array[entry_t] of residue_t;
  buffer: array[0..BUFFER_DEPTH-1] of buffered_t;
  buffer_count: 0..BUFFER_DEPTH;
  ready: array[packer_t] of boolean;
  remaining: array[packer_t] of 0..UNICAST_REQUESTS + MULTICAST_REQUESTS;

function owner(entry: entry_t): packer_t;
begin
  if entry < UNICAST_ENTRIES then
    return UNICAST;
  end;
  return MULTICAST;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

-- Find the youngest request of the entry past R, or STAGE_R for none
function last_match(packer: packer_t; entry: entry_t): stage_t;
begin
  for stage := COMPARE_FIRST to COMPARE_LAST do
    if pipe[packer][stage].valid then
      if pipe[packer][stage].entry = entry then
        return stage;
      end;
    end;
  end;
  return STAGE_R;
end;

function in_flight(packer: packer_t; entry: entry_t): boolean;
begin
  return last_match(packer, entry) != STAGE_R;
end;

-- Hold a request whose youngest match is in W until that write has left, so
-- that it reads the store after the queue-state table has been written
function after_write(packer: packer_t): boolean;
begin
  return last_match(packer, pipe[packer][STAGE_R].entry) = STAGE_W;
end;

-- A buffered write of the entry, which refuses the read
function refused(packer: packer_t; entry: entry_t): boolean;
begin
  if packer = MULTICAST & !MULTICAST_READS_BUFFER then
    return false;
  end;
  for index := 0 to BUFFER_DEPTH - 1 do
    if index < buffer_count then
      if buffer[index].entry = entry then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Decide writes, stalls and moves for this cycle
procedure decide(var decision: decision_t);
var
  next_free: boolean;
  l1_free: array[packer_t] of boolean;
  needs_read: boolean;
begin
  -- Write port and buffer
  decision.unicast_write := pipe[UNICAST][STAGE_W].valid;
  decision.drain := buffer_count > 0 & !decision.unicast_write;
  if BUFFER_WHILE_PENDING then
    -- The store takes the write in E while the buffer has room after the drain
    decision.multicast_write := false;
    decision.multicast_stall := buffer_count = BUFFER_DEPTH & !decision.drain;
    decision.multicast_direct := false;
  else
    decision.multicast_write := pipe[MULTICAST][STAGE_W].valid;
    decision.multicast_stall := decision.multicast_write
      & buffer_count = BUFFER_DEPTH & decision.unicast_write;
    decision.multicast_direct := decision.multicast_write & !decision.multicast_stall
      & !decision.unicast_write;
  end;

  -- Stages W back to L1
  for packer: packer_t do
    decision.advance[packer][STAGE_W] := pipe[packer][STAGE_W].valid
      & !(packer = MULTICAST & decision.multicast_stall);
    next_free := !pipe[packer][STAGE_W].valid | decision.advance[packer][STAGE_W];

    decision.advance[packer][STAGE_E] := pipe[packer][STAGE_E].valid & next_free
      & !(packer = MULTICAST & decision.multicast_stall);
    next_free := !pipe[packer][STAGE_E].valid | decision.advance[packer][STAGE_E];

    decision.advance[packer][STAGE_S] := pipe[packer][STAGE_S].valid & next_free;
    if pipe[packer][STAGE_S].valid then
      if pipe[packer][STAGE_S].beats > 1 then
        decision.advance[packer][STAGE_S] := false;
      end;
    end;
    next_free := !pipe[packer][STAGE_S].valid | decision.advance[packer][STAGE_S];

    decision.advance[packer][STAGE_D] := pipe[packer][STAGE_D].valid & next_free;
    next_free := !pipe[packer][STAGE_D].valid | decision.advance[packer][STAGE_D];

    decision.advance[packer][STAGE_L2] := pipe[packer][STAGE_L2].valid & next_free;
    next_free := !pipe[packer][STAGE_L2].valid | decision.advance[packer][STAGE_L2];

    decision.advance[packer][STAGE_L1] := pipe[packer][STAGE_L1].valid & next_free;
    l1_free[packer] := !pipe[packer][STAGE_L1].valid | decision.advance[packer][STAGE_L1];
  end;

  if BUFFER_WHILE_PENDING then
    decision.multicast_push := decision.advance[MULTICAST][STAGE_E];
  else
    decision.multicast_push := decision.multicast_write & !decision.multicast_stall
      & !decision.multicast_direct;
  end;

  -- Read port, unicast first, refused while a write of the entry is buffered
  decision.reads[UNICAST] := false;
  decision.advance[UNICAST][STAGE_R] := false;
  if pipe[UNICAST][STAGE_R].valid & l1_free[UNICAST] & !after_write(UNICAST) then
    needs_read := !in_flight(UNICAST, pipe[UNICAST][STAGE_R].entry);
    if !(needs_read & refused(UNICAST, pipe[UNICAST][STAGE_R].entry)) then
      decision.advance[UNICAST][STAGE_R] := true;
      decision.reads[UNICAST] := needs_read;
    end;
  end;

  decision.reads[MULTICAST] := false;
  decision.advance[MULTICAST][STAGE_R] := false;
  if pipe[MULTICAST][STAGE_R].valid & l1_free[MULTICAST] & !after_write(MULTICAST) then
    needs_read := !in_flight(MULTICAST, pipe[MULTICAST][STAGE_R].entry);
    if !(needs_read & (decision.reads[UNICAST] | refused(MULTICAST, pipe[MULTICAST][STAGE_R].entry))) then
      decision.advance[MULTICAST][STAGE_R] := true;
      decision.reads[MULTICAST] := needs_read;
    end;
  end;
end;

function r_free(packer: packer_t): boolean;
var
  decision: decision_t;
begin
  decide(decision);
  return !pipe[packer][STAGE_R].valid | decision.advance[packer][STAGE_R];
end;

-- Pick the newest copy for a read leaving R
procedure capture(packer: packer_t; decision: decision_t; var slot: slot_t);
var
  row_written: boolean;
  entry: entry_t;
  match: stage_t;
begin
  entry := slot.entry;
  slot.undefined_data := false;
  slot.waiting := false;

  -- Take the final residue of the last match, now from E, else when it leaves
  -- S. A match in W reads, and after_write holds it until W has left.
  match := last_match(packer, entry);
  if match = STAGE_E then
    slot.value := pipe[packer][match].value;
    return;
  elsif match != STAGE_R & match != STAGE_W then
    slot.waiting := true;
    undefine slot.value;
    return;
  end;
  -- Note the writes applied to the row in this cycle
  row_written := false;
  if decision.unicast_write then
    if pipe[UNICAST][STAGE_W].entry = entry then
      row_written := true;
    end;
  end;
  if decision.drain then
    if buffer[0].entry = entry then
      row_written := true;
    end;
  end;
  if decision.multicast_direct then
    if pipe[MULTICAST][STAGE_W].entry = entry then
      row_written := true;
    end;
  end;

  -- Read the block RAM, which returns undefined data on a same-row write
  if row_written then
    slot.undefined_data := true;
    undefine slot.value;
  else
    slot.value := ram[entry];
  end;
end;

procedure age(var copy: residue_t);
begin
  if copy < LAG_LIMIT then
    copy := copy + 1;
  end;
end;

-- Age every other copy of an entry after a merge
procedure age_copies(entry: entry_t; var entering: array[packer_t] of slot_t);
begin
  age(ram[entry]);
  for index := 0 to BUFFER_DEPTH - 1 do
    if index < buffer_count then
      if buffer[index].entry = entry then
        age(buffer[index].value);
      end;
    end;
  end;
  for packer: packer_t do
    for stage := STAGE_L1 to STAGE_W do
      if pipe[packer][stage].valid then
        if pipe[packer][stage].entry = entry & !pipe[packer][stage].waiting
           & !pipe[packer][stage].undefined_data then
          age(pipe[packer][stage].value);
        end;
      end;
    end;
    if entering[packer].valid then
      if entering[packer].entry = entry & !entering[packer].waiting
         & !entering[packer].undefined_data then
        age(entering[packer].value);
      end;
    end;
  end;
end;

-- Check and merge a request entering S
procedure enter_stream(var slot: slot_t; var entering: array[packer_t] of slot_t);
begin
  assert !slot.waiting "forwarded residue not ready at S";
  assert !slot.undefined_data "undefined read data reached S";

  -- A stale copy repeats the sequence numbers of the cells it missed
  assert slot.value = 0 "stale residue reached S";

  age_copies(slot.entry, entering);
  slot.value := 0;
  if slot.flush then
    slot.beats := 1;
  else
    slot.beats := PACKET_BEATS;
  end;
end;

-- Hand a final residue to the next request of the same entry
procedure deliver(packer: packer_t; entry: entry_t; value: residue_t; var entering: slot_t);
begin
  for stage := STAGE_D to STAGE_L1 by -1 do
    if pipe[packer][stage].valid then
      if pipe[packer][stage].entry = entry then
        if pipe[packer][stage].waiting then
          pipe[packer][stage].waiting := false;
          pipe[packer][stage].value := value;
        end;
        return;
      end;
    end;
  end;
  if entering.valid then
    if entering.entry = entry & entering.waiting then
      entering.waiting := false;
      entering.value := value;
    end;
  end;
end;

procedure write_ram(writer: packer_t; entry: entry_t; value: residue_t);
begin
  assert owner(entry) = writer "entry written by a packer that does not own it";
  ram[entry] := value;
end;

procedure accept(packer: packer_t; entry: entry_t; flush: boolean);
begin
  assert !pipe[packer][STAGE_R].valid "request offered while R is busy";
  pipe[packer][STAGE_R].valid := true;
  pipe[packer][STAGE_R].entry := entry;
  pipe[packer][STAGE_R].flush := flush;
  pipe[packer][STAGE_R].waiting := false;
  pipe[packer][STAGE_R].undefined_data := false;
  remaining[packer] := remaining[packer] - 1;
end;

-- Advance one clock cycle
procedure cycle(unicast_request: unicast_request_t; multicast_request: multicast_request_t);
var
  decision: decision_t;
  entering: array[packer_t] of slot_t;
  pushed: slot_t;
  writes: 0..3;
begin
  decide(decision);

  -- Capture reads leaving R
  for packer: packer_t do
    clear_slot(entering[packer]);
    if decision.advance[packer][STAGE_R] then
      entering[packer] := pipe[packer][STAGE_R];
      capture(packer, decision, entering[packer]);
    end;
  end;

  -- Apply bank writes
  writes := 0;
  if decision.unicast_write then
    write_ram(UNICAST, pipe[UNICAST][STAGE_W].entry, pipe[UNICAST][STAGE_W].value);
    writes := writes + 1;
  end;
  if decision.drain then
    write_ram(MULTICAST, buffer[0].entry, buffer[0].value);
    writes := writes + 1;
    for index := 1 to BUFFER_DEPTH - 1 do
      buffer[index - 1] := buffer[index];
    end;
    undefine buffer[BUFFER_DEPTH - 1];
    buffer_count := buffer_count - 1;
  end;
  if decision.multicast_direct then
    write_ram(MULTICAST, pipe[MULTICAST][STAGE_W].entry, pipe[MULTICAST][STAGE_W].value);
    writes := writes + 1;
  end;
  if decision.multicast_push then
    if BUFFER_WHILE_PENDING then
      pushed := pipe[MULTICAST][STAGE_E];
    else
      pushed := pipe[MULTICAST][STAGE_W];
    end;
    assert owner(pushed.entry) = MULTICAST "unicast entry in the write buffer";
    assert buffer_count < BUFFER_DEPTH "write buffer overflow";
    buffer[buffer_count].entry := pushed.entry;
    buffer[buffer_count].value := pushed.value;
    buffer_count := buffer_count + 1;
  end;
  assert writes <= 1 "two writes on one bank write port";
  assert !(decision.reads[UNICAST] & decision.reads[MULTICAST]) "two reads on one bank read port";

  for packer: packer_t do
    -- Retire W
    if decision.advance[packer][STAGE_W] then
      clear_slot(pipe[packer][STAGE_W]);
    end;

    -- Move E to W
    if decision.advance[packer][STAGE_E] then
      pipe[packer][STAGE_W] := pipe[packer][STAGE_E];
      clear_slot(pipe[packer][STAGE_E]);
    end;

    -- Finish S and forward its residue
    if decision.advance[packer][STAGE_S] then
      deliver(packer, pipe[packer][STAGE_S].entry, pipe[packer][STAGE_S].value, entering[packer]);
      pipe[packer][STAGE_E] := pipe[packer][STAGE_S];
      undefine pipe[packer][STAGE_E].beats;
      undefine pipe[packer][STAGE_E].flush;
      clear_slot(pipe[packer][STAGE_S]);
    elsif pipe[packer][STAGE_S].valid then
      -- The last beat waits in S while E is held
      if pipe[packer][STAGE_S].beats > 1 then
        pipe[packer][STAGE_S].beats := pipe[packer][STAGE_S].beats - 1;
      end;
    end;

    -- Move D to S and merge
    if decision.advance[packer][STAGE_D] then
      pipe[packer][STAGE_S] := pipe[packer][STAGE_D];
      clear_slot(pipe[packer][STAGE_D]);
      enter_stream(pipe[packer][STAGE_S], entering);
    end;

    -- Move the read latency stages
    if decision.advance[packer][STAGE_L2] then
      pipe[packer][STAGE_D] := pipe[packer][STAGE_L2];
      clear_slot(pipe[packer][STAGE_L2]);
    end;
    if decision.advance[packer][STAGE_L1] then
      pipe[packer][STAGE_L2] := pipe[packer][STAGE_L1];
      clear_slot(pipe[packer][STAGE_L1]);
    end;
    if decision.advance[packer][STAGE_R] then
      pipe[packer][STAGE_L1] := entering[packer];
      clear_slot(pipe[packer][STAGE_R]);
    end;
  end;

  -- Accept new requests into R
  if unicast_request != 0 then
    accept(UNICAST, (unicast_request - 1) % UNICAST_ENTRIES,
           unicast_request > UNICAST_ENTRIES);
  end;
  if multicast_request != 0 then
    accept(MULTICAST, UNICAST_ENTRIES + (multicast_request - 1) % MULTICAST_ENTRIES,
           multicast_request > MULTICAST_ENTRIES);
  end;

  for packer: packer_t do
    ready[packer] := r_free(packer);
  end;
end;

function quiescent(): boolean;
begin
  for packer: packer_t do
    for stage: stage_t do
      if pipe[packer][stage].valid then
        return false;
      end;
    end;
  end;
  return buffer_count = 0;
end;

-- A request number is 0 for none, then one packet and one flush per entry
ruleset unicast_request: unicast_request_t; multicast_request: multicast_request_t do
  rule "cycle"
    (unicast_request = 0 | (ready[UNICAST] & remaining[UNICAST] > 0))
    & (multicast_request = 0 | (ready[MULTICAST] & remaining[MULTICAST] > 0))
  ==>
  begin
    cycle(unicast_request, multicast_request);
  end;
end;

-- Start the next run from the reset state
rule "next run"
  quiescent() & remaining[UNICAST] = 0 & remaining[MULTICAST] = 0
==>
begin
  remaining[UNICAST] := UNICAST_REQUESTS;
  remaining[MULTICAST] := MULTICAST_REQUESTS;
end;

startstate "reset"
begin
  for packer: packer_t do
    for stage: stage_t do
      clear_slot(pipe[packer][stage]);
    end;
  end;
  for entry: entry_t do
    ram[entry] := 0;
  end;
  undefine buffer;
  buffer_count := 0;
  for packer: packer_t do
    ready[packer] := true;
  end;
  remaining[UNICAST] := UNICAST_REQUESTS;
  remaining[MULTICAST] := MULTICAST_REQUESTS;
end;

invariant "no residue lost when idle"
  quiescent() -> forall entry: entry_t do ram[entry] = 0 end;
