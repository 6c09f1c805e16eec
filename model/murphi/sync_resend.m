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

type
  epoch_t: 0..EPOCHS-1;
  limit_t: 0..LIMIT_MODULO-1;
  life_t: 0..CORE_RESETS;
  held_t: 0..SHARE+LINK_DEPTH;
  state_t: enum { SWEEP, LEARN, FLUSH, WAIT, RUN };
  kind_t: enum { DATA, SYNC };

  cell_t: record
    kind: kind_t;
    epoch: epoch_t;
    restart: boolean;
    life: life_t;
  end;

  message_t: record
    epoch: epoch_t;
    synced: boolean;
    restarted: boolean;
    limit: limit_t;
  end;

var
  -- Scheduler, one counter
  state: state_t;
  own_epoch: epoch_t;
  learned_epoch: epoch_t;
  limit: limit_t;
  sent: limit_t;
  refreshed: boolean;
  answered: boolean;
  restart_owed: boolean;
  life: life_t;

  -- Fabric link and credit link, both in order
  link_count: 0..LINK_DEPTH;
  link: array[0..LINK_DEPTH-1] of cell_t;
  credit_count: 0..CREDIT_DEPTH;
  credit: array[0..CREDIT_DEPTH-1] of message_t;

  -- Far end
  far_epoch: epoch_t;
  far_synced: boolean;
  held: held_t;
  base: limit_t;
  freed: limit_t;
  far_life: life_t;
  far_restarted: boolean;
  far_answer_restarted: boolean;
  far_changed: boolean;

  -- Budgets of faults
  sync_losses: 0..SYNC_LOSSES;
  message_losses: 0..MESSAGE_LOSSES;
  core_resets: 0..CORE_RESETS;
  far_epoch_changes: 0..FAR_EPOCH_CHANGES;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % EPOCHS;
end;

function wrap(value: -32..32): limit_t;
begin
  return (value % LIMIT_MODULO + LIMIT_MODULO) % LIMIT_MODULO;
end;

-- The available credit read as a signed number
function credit_available(): boolean;
var difference: limit_t;
begin
  difference := wrap(limit - sent);
  return difference > 0 & difference < LIMIT_MODULO / 2;
end;

procedure send_cell(kind: kind_t; epoch: epoch_t; restart: boolean);
begin
  assert link_count < LINK_DEPTH "fabric link overflow";
  link[link_count].kind := kind;
  if kind = SYNC then
    link[link_count].epoch := epoch;
    link[link_count].restart := restart;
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

function data_in_link(): held_t;
var count: held_t;
begin
  count := 0;
  for index := 0 to LINK_DEPTH - 1 do
    if index < link_count then
      if link[index].kind = DATA then
        count := count + 1;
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
  limit := 0;
  sent := 0;
  refreshed := false;
end;

-- Scheduler

rule "flush ends, send SYNC"
  state = FLUSH & link_count < LINK_DEPTH
==>
begin
  own_epoch := next_epoch(learned_epoch);
  send_cell(SYNC, own_epoch, restart_owed);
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
  send_cell(SYNC, own_epoch, restart_owed);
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
  state = WAIT & refreshed
==>
begin
  state := RUN;
end;

rule "send a data cell"
  state = RUN & credit_available() & link_count < LINK_DEPTH
==>
begin
  send_cell(DATA, 0, false);
  sent := wrap(sent + 1);
end;

rule "take a message"
  credit_count > 0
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
      limit := message.limit;
      refreshed := true;
      answered := true;
      if RESTART_UNTIL_ANSWER then
        restart_owed := false;
      end;
    elsif message.epoch != learned_epoch then
      start_flush(message.epoch);
    end;
  case RUN:
    if message.epoch = own_epoch & message.synced then
      limit := message.limit;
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
  limit := 0;
  sent := 0;
  refreshed := false;
  answered := false;
  restart_owed := true;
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
    base := wrap(SHARE - held);
    freed := 0;
    note_change();
    if cell.restart then
      far_life := cell.life;
      far_restarted := true;
    end;
  else
    -- A restart SYNC of an earlier life serves a later one when no data
    -- cell came after it, because every queue then expects sequence 0
    assert cell.life = far_life | far_restarted "data of a reset core before its restart SYNC";
    far_life := cell.life;
    far_restarted := false;
    held := held + 1;
    assert held <= SHARE "credit overrun";
  end;
end;

rule "far end frees a cell"
  held > 0
==>
begin
  held := held - 1;
  freed := wrap(freed + 1);
  note_change();
end;

rule "far end sends a limit"
  credit_count < CREDIT_DEPTH & (FAR_END_REFRESH | far_changed)
==>
begin
  far_changed := false;
  credit[credit_count].epoch := far_epoch;
  credit[credit_count].synced := far_synced;
  credit[credit_count].restarted := far_answer_restarted;
  credit[credit_count].limit := wrap(base + freed);
  credit_count := credit_count + 1;
end;

rule "far end starts an epoch of its own"
  far_epoch_changes > 0
==>
begin
  far_epoch_changes := far_epoch_changes - 1;
  far_epoch := next_epoch(far_epoch);
  far_synced := false;
  far_answer_restarted := false;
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
  limit := 0;
  sent := 0;
  refreshed := false;
  answered := false;
  restart_owed := true;
  life := 0;
  link_count := 0;
  undefine link;
  credit_count := 0;
  undefine credit;
  far_epoch := 0;
  far_synced := false;
  held := 0;
  base := SHARE;
  freed := 0;
  far_life := 0;
  far_restarted := false;
  far_answer_restarted := false;
  far_changed := !FAR_END_REFRESH;
  sync_losses := SYNC_LOSSES;
  message_losses := MESSAGE_LOSSES;
  core_resets := CORE_RESETS;
  far_epoch_changes := FAR_EPOCH_CHANGES;
end;

-- The far end's limit less the sent count is its free space less the data
-- cells on the link, once it has taken the last SYNC of the scheduler's epoch
invariant "credit exact"
  ((state = WAIT | state = RUN) & far_synced & far_epoch = own_epoch & !sync_in_link())
  -> wrap(base + freed - sent) = wrap(SHARE - held - data_in_link());

liveness "data can flow again"
  state = RUN;
