-- SYNC handshake with resent SYNC

const
  SHARE: 2;
  LIMIT_MODULO: 8;
  EPOCHS: 8;
  LINK_DEPTH: 3;
  CREDIT_DEPTH: 2;
  SYNC_LOSSES: 1;
  MESSAGE_LOSSES: 1;
  CORE_RESETS: 1;
  FAR_EPOCH_CHANGES: 1;
  OUTAGES: 1;

  -- Counters of the scheduler. A multicast cell charges every one of them.
  COUNTERS: 1;
  MULTICAST: false;

  -- Send the SYNC again in the wait state until a message of its epoch is
  -- taken. The plan as written never sends it again.
  RESEND: true;

  -- Keep the restart flag from a core reset until the far end's answer. The
  -- plan as written clears it when the first SYNC leaves.
  RESTART_UNTIL_ANSWER: true;

  -- Stop the copies once the answer is taken
  COPIES_END_AT_ANSWER: true;

  -- While the restart flag is owed, take only an answer with the restarted
  -- flag. The plan as written takes any synced message of the SYNC's epoch.
  ANSWER_NAMES_SYNC: true;

  -- Let the far end send a limit at any time, as its message interval and
  -- refresh period require. Otherwise it sends only a limit that has changed
  -- since its last message.
  FAR_END_REFRESH: true;

  -- Resume data after a SYNC at the first answer, and after a lost credit
  -- link at the first message of the epoch, and let each counter send once
  -- its limit allows. Otherwise wait until every counter is refreshed.
  RESUME_EACH_COUNTER: true;

  -- Clear every limit with the sent counts when a resynchronization starts
  CLEAR_LIMITS: true;

  -- After a lost credit link, wait for a message of the epoch before data
  LINK_NEEDS_MESSAGE: true;

type
  epoch_t: 0..EPOCHS-1;
  limit_t: 0..LIMIT_MODULO-1;
  life_t: 0..CORE_RESETS;
  held_t: 0..SHARE+LINK_DEPTH;
  counter_t: 0..COUNTERS-1;
  -- A data cell's counter, or COUNTERS for a multicast cell
  target_t: 0..COUNTERS;
  state_t: enum { SWEEP, LEARN, FLUSH, WAIT, RUN, LINK };
  kind_t: enum { DATA, SYNC };

  cell_t: record
    kind: kind_t;
    epoch: epoch_t;
    restart: boolean;
    life: life_t;
    target: target_t;
    after_change: boolean;
  end;

  message_t: record
    epoch: epoch_t;
    synced: boolean;
    restarted: boolean;
    counter: counter_t;
    limit: limit_t;
  end;

var
  -- Scheduler, one counter
  state: state_t;
  own_epoch: epoch_t;
  learned_epoch: epoch_t;
  limit: array[counter_t] of limit_t;
  sent: array[counter_t] of limit_t;
  refreshed: array[counter_t] of boolean;
  answered: boolean;
  restart_owed: boolean;
  life: life_t;

  -- Fabric link and credit link, both in order
  link_count: 0..LINK_DEPTH;
  link: array[0..LINK_DEPTH-1] of cell_t;
  credit_count: 0..CREDIT_DEPTH;
  credit: array[0..CREDIT_DEPTH-1] of message_t;
  credit_up: boolean;

  -- Far end
  far_epoch: epoch_t;
  far_synced: boolean;
  held: array[counter_t] of held_t;
  base: array[counter_t] of limit_t;
  freed: array[counter_t] of limit_t;
  far_life: life_t;
  far_restarted: boolean;
  far_answer_restarted: boolean;
  far_changed: boolean;
  -- The far end started an epoch while the credit link was down, and no SYNC
  -- has left since
  outage_change: boolean;

  -- Budgets of faults
  sync_losses: 0..SYNC_LOSSES;
  message_losses: 0..MESSAGE_LOSSES;
  core_resets: 0..CORE_RESETS;
  far_epoch_changes: 0..FAR_EPOCH_CHANGES;
  outages: 0..OUTAGES;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % EPOCHS;
end;

function wrap(value: -32..32): limit_t;
begin
  return (value % LIMIT_MODULO + LIMIT_MODULO) % LIMIT_MODULO;
end;

-- The available credit read as a signed number
function credit_available(counter: counter_t): boolean;
var difference: limit_t;
begin
  difference := wrap(limit[counter] - sent[counter]);
  return difference > 0 & difference < LIMIT_MODULO / 2;
end;

function charges(target: target_t; counter: counter_t): boolean;
begin
  return target = counter | target = COUNTERS;
end;

procedure send_cell(kind: kind_t; epoch: epoch_t; restart: boolean; target: target_t);
begin
  assert link_count < LINK_DEPTH "fabric link overflow";
  link[link_count].kind := kind;
  if kind = SYNC then
    link[link_count].epoch := epoch;
    link[link_count].restart := restart;
  else
    link[link_count].target := target;
    link[link_count].after_change := outage_change;
  end;
  link[link_count].life := life;
  link_count := link_count + 1;
end;

procedure remove_cell(position: 0..LINK_DEPTH-1);
begin
  for index := 0 to LINK_DEPTH - 2 do
    if index >= position then
      link[index] := link[index + 1];
    end;
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

procedure remove_message(position: 0..CREDIT_DEPTH-1);
begin
  for index := 0 to CREDIT_DEPTH - 2 do
    if index >= position then
      credit[index] := credit[index + 1];
    end;
  end;
  undefine credit[CREDIT_DEPTH - 1];
  credit_count := credit_count - 1;
end;

function data_in_link(counter: counter_t): held_t;
var count: held_t;
begin
  count := 0;
  for index := 0 to LINK_DEPTH - 1 do
    if index < link_count then
      if link[index].kind = DATA then
        if charges(link[index].target, counter) then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function sync_in_link(): boolean;
begin
  for index := 0 to LINK_DEPTH - 1 do
    if index < link_count then
      if link[index].kind = SYNC then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Track a change only for a far end without refresh, to keep the state count
procedure note_change();
begin
  if !FAR_END_REFRESH then
    far_changed := true;
  end;
end;

procedure start_flush(epoch: epoch_t);
begin
  learned_epoch := epoch;
  state := FLUSH;
  for counter: counter_t do
    if CLEAR_LIMITS then
      limit[counter] := 0;
    end;
    sent[counter] := 0;
    refreshed[counter] := false;
  end;
end;

function all_refreshed(): boolean;
begin
  for counter: counter_t do
    if !refreshed[counter] then
      return false;
    end;
  end;
  return true;
end;

-- Take a limit of the scheduler's epoch, and resume under the new rule
procedure take_limit(message: message_t);
begin
  limit[message.counter] := message.limit;
  refreshed[message.counter] := true;
  if RESUME_EACH_COUNTER then
    state := RUN;
  end;
end;

-- Scheduler

rule "flush ends, send SYNC"
  state = FLUSH & link_count < LINK_DEPTH
==>
begin
  own_epoch := next_epoch(learned_epoch);
  send_cell(SYNC, own_epoch, restart_owed, 0);
  outage_change := false;
  if !RESTART_UNTIL_ANSWER then
    restart_owed := false;
  end;
  answered := false;
  state := WAIT;
end;

rule "time-out, send SYNC again"
  RESEND & link_count < LINK_DEPTH
  & (COPIES_END_AT_ANSWER -> (state = WAIT & !answered))
  & (!COPIES_END_AT_ANSWER -> (state = WAIT | state = RUN))
==>
begin
  send_cell(SYNC, own_epoch, restart_owed, 0);
end;

-- The sweep drops every message in flight at the reset. Cells of the core
-- before the reset, its SYNC included, can still be on the fabric link.
rule "sweep ends"
  state = SWEEP & credit_count = 0
==>
begin
  state := LEARN;
end;

rule "every counter refreshed"
  !RESUME_EACH_COUNTER & (state = WAIT | state = LINK) & credit_up & all_refreshed()
==>
begin
  state := RUN;
end;

-- Check each cell against the far end's free space less the cells already
-- on the way, which is the real space whatever the far end has told
procedure send_data(target: target_t);
begin
  for counter: counter_t do
    if charges(target, counter) then
      assert held[counter] + data_in_link(counter) < SHARE "cell sent beyond the far end's space";
    end;
  end;
  send_cell(DATA, 0, false, target);
  for counter: counter_t do
    if charges(target, counter) then
      sent[counter] := wrap(sent[counter] + 1);
    end;
  end;
end;

ruleset counter: counter_t do
  rule "send a unicast cell"
    state = RUN & credit_available(counter) & link_count < LINK_DEPTH
  ==>
  begin
    send_data(counter);
  end;
end;

rule "send a multicast cell"
  MULTICAST & state = RUN & link_count < LINK_DEPTH
  & forall counter: counter_t do credit_available(counter) end
==>
begin
  send_data(COUNTERS);
end;

rule "take a message"
  credit_count > 0 & credit_up
==>
var message: message_t;
begin
  message := credit[0];
  remove_message(0);
  switch state
  case SWEEP:
  case LEARN:
    start_flush(message.epoch);
  case FLUSH:
    learned_epoch := message.epoch;
  case WAIT:
    if message.epoch = own_epoch & message.synced
       & ANSWER_NAMES_SYNC & restart_owed & !message.restarted then
      -- An answer to a SYNC of the core before the reset
    elsif message.epoch = own_epoch & message.synced then
      answered := true;
      if RESTART_UNTIL_ANSWER then
        restart_owed := false;
      end;
      take_limit(message);
    elsif message.epoch != learned_epoch then
      start_flush(message.epoch);
    end;
  case RUN, LINK:
    if message.epoch = own_epoch & message.synced then
      take_limit(message);
    else
      start_flush(message.epoch);
    end;
  end;
end;

rule "core reset"
  core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  life := life + 1;
  state := SWEEP;
  own_epoch := 0;
  learned_epoch := 0;
  for counter: counter_t do
    limit[counter] := 0;
    sent[counter] := 0;
    refreshed[counter] := false;
  end;
  answered := false;
  restart_owed := true;
end;

-- Credit link. Losing it empties the message FIFO, and the far end's
-- messages are lost until it returns. The sent counts and limits stay.
rule "credit link goes down"
  outages > 0 & credit_up
==>
begin
  outages := outages - 1;
  credit_up := false;
  credit_count := 0;
  undefine credit;
  if state = RUN then
    state := LINK;
  end;
  if state = LINK then
    for counter: counter_t do
      refreshed[counter] := false;
    end;
  end;
end;

rule "credit link comes back"
  !credit_up
==>
begin
  credit_up := true;
  if !LINK_NEEDS_MESSAGE & state = LINK then
    state := RUN;
  end;
end;

-- Far end

rule "far end takes a cell"
  link_count > 0
==>
var cell: cell_t;
begin
  cell := link[0];
  remove_cell(0);
  if cell.kind = SYNC then
    if cell.epoch = far_epoch & far_synced then
      far_answer_restarted := far_answer_restarted | cell.restart;
    else
      far_answer_restarted := cell.restart;
    end;
    far_epoch := cell.epoch;
    far_synced := true;
    for counter: counter_t do
      base[counter] := wrap(SHARE - held[counter]);
      freed[counter] := 0;
    end;
    note_change();
    if cell.restart then
      far_life := cell.life;
      far_restarted := true;
    end;
  else
    -- A restart SYNC of an earlier life serves a later one when no data
    -- cell came after it, because every queue then expects sequence 0
    assert cell.life = far_life | far_restarted "data of a reset core before its restart SYNC";
    -- A far end that started an epoch in an outage waits for a SYNC, so only
    -- the cells already on the link may reach it before one
    assert far_synced | !cell.after_change "data cell after an outage's epoch change before its SYNC";
    far_life := cell.life;
    far_restarted := false;
    for counter: counter_t do
      if charges(cell.target, counter) then
        held[counter] := held[counter] + 1;
        assert held[counter] <= SHARE "credit overrun";
      end;
    end;
  end;
end;

ruleset counter: counter_t do
  rule "far end frees a cell"
    held[counter] > 0
  ==>
  begin
    held[counter] := held[counter] - 1;
    freed[counter] := wrap(freed[counter] + 1);
    note_change();
  end;
end;

ruleset counter: counter_t do
  rule "far end sends a limit"
    credit_count < CREDIT_DEPTH & credit_up & (FAR_END_REFRESH | far_changed)
  ==>
  begin
    far_changed := false;
    credit[credit_count].epoch := far_epoch;
    credit[credit_count].synced := far_synced;
    credit[credit_count].restarted := far_answer_restarted;
    credit[credit_count].counter := counter;
    credit[credit_count].limit := wrap(base[counter] + freed[counter]);
    credit_count := credit_count + 1;
  end;
end;

rule "far end starts an epoch of its own"
  far_epoch_changes > 0
==>
begin
  far_epoch_changes := far_epoch_changes - 1;
  far_epoch := next_epoch(far_epoch);
  far_synced := false;
  far_answer_restarted := false;
  if !credit_up then
    outage_change := true;
  end;
  note_change();
end;

-- Faults

ruleset position: 0..LINK_DEPTH-1 do
  rule "fabric link loses a SYNC"
    sync_losses > 0 & position < link_count & link[position].kind = SYNC
  ==>
  begin
    sync_losses := sync_losses - 1;
    remove_cell(position);
  end;
end;

ruleset position: 0..CREDIT_DEPTH-1 do
  rule "credit link loses a message"
    message_losses > 0 & position < credit_count
  ==>
  begin
    message_losses := message_losses - 1;
    remove_message(position);
  end;
end;

startstate "core reset with the far end in epoch 0"
begin
  state := LEARN;
  own_epoch := 0;
  learned_epoch := 0;
  for counter: counter_t do
    limit[counter] := 0;
    sent[counter] := 0;
    refreshed[counter] := false;
    held[counter] := 0;
    base[counter] := SHARE;
    freed[counter] := 0;
  end;
  answered := false;
  restart_owed := true;
  life := 0;
  link_count := 0;
  undefine link;
  credit_count := 0;
  undefine credit;
  credit_up := true;
  far_epoch := 0;
  far_synced := false;
  far_life := 0;
  far_restarted := false;
  far_answer_restarted := false;
  far_changed := !FAR_END_REFRESH;
  sync_losses := SYNC_LOSSES;
  message_losses := MESSAGE_LOSSES;
  core_resets := CORE_RESETS;
  far_epoch_changes := FAR_EPOCH_CHANGES;
  outages := OUTAGES;
  outage_change := false;
end;

-- The far end's limit less the sent count is its free space less the data
-- cells on the link, once it has taken the last SYNC of the scheduler's epoch
invariant "credit exact"
  ((state = WAIT | state = RUN | state = LINK) & far_synced & far_epoch = own_epoch & !sync_in_link())
  -> forall counter: counter_t do
       wrap(base[counter] + freed[counter] - sent[counter])
         = wrap(SHARE - held[counter] - data_in_link(counter))
     end;

liveness "data can flow again"
  state = RUN;
