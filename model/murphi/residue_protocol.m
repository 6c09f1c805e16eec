-- Residue store access protocol

const
  UNICAST_ENTRIES: 1;
  MULTICAST_ENTRIES: 2;
  ENTRIES: UNICAST_ENTRIES + MULTICAST_ENTRIES;
  REQUESTS: 3;
  IN_FLIGHT: 3;
  BUFFER_DEPTH: 2;

  -- Refuse a multicast read while the write buffer holds its entry
  MULTICAST_READS_BUFFER: true;

  -- Send every multicast write through the buffer. The plan as written lets a
  -- multicast write go straight to the block RAM whenever the unicast packer
  -- leaves the bank free, which puts two writes on one port in the cycle the
  -- buffer drains.
  BUFFER_WHILE_PENDING: true;

type
  entry_t: 0..ENTRIES-1;
  packer_t: enum { UNICAST, MULTICAST };
  version_t: 0..2 * REQUESTS;
  phase_t: enum { READING, FORWARDING, HOLDING, MERGED, WRITING };

  request_t: record
    entry: entry_t;
    phase: phase_t;
    value: version_t;
  end;

  message_t: record
    entry: entry_t;
    value: version_t;
  end;

  channel_t: record
    count: 0..IN_FLIGHT;
    slots: array[0..IN_FLIGHT-1] of message_t;
  end;

  packer_state_t: record
    count: 0..IN_FLIGHT;
    requests: array[0..IN_FLIGHT-1] of request_t;
    remaining: 0..REQUESTS;
    read_channel: channel_t;
    data_channel: channel_t;
    write_channel: channel_t;
    done_channel: channel_t;
  end;

var
  packer: array[packer_t] of packer_state_t;
  ram: array[entry_t] of version_t;
  buffer: array[0..BUFFER_DEPTH-1] of message_t;
  buffer_count: 0..BUFFER_DEPTH;
  truth: array[entry_t] of version_t;

function owner(entry: entry_t): packer_t;
begin
  if entry < UNICAST_ENTRIES then
    return UNICAST;
  end;
  return MULTICAST;
end;

-- Channels
procedure send(var channel: channel_t; entry: entry_t; value: version_t);
begin
  assert channel.count < IN_FLIGHT "channel overflow";
  channel.slots[channel.count].entry := entry;
  channel.slots[channel.count].value := value;
  channel.count := channel.count + 1;
end;

procedure receive(var channel: channel_t);
begin
  for index := 1 to IN_FLIGHT - 1 do
    channel.slots[index - 1] := channel.slots[index];
  end;
  undefine channel.slots[IN_FLIGHT - 1];
  channel.count := channel.count - 1;
end;

procedure retire_oldest(var state: packer_state_t);
begin
  for index := 1 to IN_FLIGHT - 1 do
    state.requests[index - 1] := state.requests[index];
  end;
  undefine state.requests[IN_FLIGHT - 1];
  state.count := state.count - 1;
end;

-- A write of the entry that can still reach the block RAM. The store refuses
-- a read while one is pending, so a granted read takes the block RAM alone.
function write_pending(reader: packer_t; entry: entry_t): boolean;
begin
  for index := 0 to IN_FLIGHT - 1 do
    if index < packer[reader].write_channel.count then
      if packer[reader].write_channel.slots[index].entry = entry then
        return true;
      end;
    end;
  end;
  if reader = UNICAST | MULTICAST_READS_BUFFER then
    for index := 0 to BUFFER_DEPTH - 1 do
      if index < buffer_count then
        if buffer[index].entry = entry then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  for p: packer_t do
    if packer[p].count > 0 | packer[p].read_channel.count > 0
       | packer[p].data_channel.count > 0 | packer[p].write_channel.count > 0
       | packer[p].done_channel.count > 0 then
      return false;
    end;
  end;
  return buffer_count = 0;
end;

ruleset p: packer_t do

  -- Take a packet from the arbiter or a flush from the scanner, which the
  -- packer treats alike
  ruleset entry: entry_t; flush: boolean do
    rule "request"
      owner(entry) = p & packer[p].remaining > 0 & packer[p].count < IN_FLIGHT
    ==>
    var
      matched: boolean;
      match: 0..IN_FLIGHT-1;
    begin
      alias state: packer[p] do
        matched := false;
        for index := 0 to IN_FLIGHT - 1 do
          if index < state.count then
            if state.requests[index].entry = entry then
              matched := true;
              match := index;
            end;
          end;
        end;

        -- Take the last match's residue now if it is final, else when it merges
        state.requests[state.count].entry := entry;
        if matched then
          if state.requests[match].phase = MERGED | state.requests[match].phase = WRITING then
            state.requests[state.count].phase := HOLDING;
            state.requests[state.count].value := state.requests[match].value;
          else
            state.requests[state.count].phase := FORWARDING;
          end;
        else
          state.requests[state.count].phase := READING;
          send(state.read_channel, entry, 0);
          undefine state.read_channel.slots[state.read_channel.count - 1].value;
        end;
        state.count := state.count + 1;
        state.remaining := state.remaining - 1;
      end;
    end;
  end;

  -- Take read data, which returns in request order
  rule "data"
    packer[p].data_channel.count > 0
  ==>
  var
    found: boolean;
  begin
    alias state: packer[p]; message: packer[p].data_channel.slots[0] do
      found := false;
      for index := 0 to IN_FLIGHT - 1 do
        if !found & index < state.count then
          if state.requests[index].phase = READING then
            if state.requests[index].entry != message.entry then
              error "DATA for an entry that is not the oldest read";
            end;
            state.requests[index].phase := HOLDING;
            state.requests[index].value := message.value;
            found := true;
          end;
        end;
      end;
      if !found then
        error "DATA with no read outstanding";
      end;
      receive(state.data_channel);
    end;
  end;

  -- Merge the oldest unmerged request and forward its residue
  rule "merge"
    exists index: 0..IN_FLIGHT-1 do
      index < packer[p].count & packer[p].requests[index].phase = HOLDING
      & forall older: 0..IN_FLIGHT-1 do
          older >= index | packer[p].requests[older].phase = MERGED
          | packer[p].requests[older].phase = WRITING
        end
    end
  ==>
  var
    merging: 0..IN_FLIGHT-1;
    forwarded: boolean;
  begin
    alias state: packer[p] do
      for index := IN_FLIGHT - 1 to 0 by -1 do
        if index < state.count then
          if state.requests[index].phase = HOLDING then
            merging := index;
          end;
        end;
      end;

      -- A stale copy would repeat the sequence numbers of the cells it missed
      alias request: state.requests[merging] do
        assert request.value = truth[request.entry] "stale residue merged";
        truth[request.entry] := truth[request.entry] + 1;
        request.value := truth[request.entry];
        request.phase := MERGED;

        forwarded := false;
        for index := 0 to IN_FLIGHT - 1 do
          if !forwarded & index > merging & index < state.count then
            if state.requests[index].entry = request.entry then
              assert state.requests[index].phase = FORWARDING "younger match read the bank";
              state.requests[index].phase := HOLDING;
              state.requests[index].value := request.value;
              forwarded := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Send the oldest merged write to the bank
  rule "write"
    packer[p].write_channel.count = 0
    & exists index: 0..IN_FLIGHT-1 do
        index < packer[p].count & packer[p].requests[index].phase = MERGED
      end
  ==>
  var
    sent: boolean;
  begin
    alias state: packer[p] do
      sent := false;
      for index := 0 to IN_FLIGHT - 1 do
        if !sent & index < state.count then
          if state.requests[index].phase = MERGED then
            sent := true;
            state.requests[index].phase := WRITING;
            send(state.write_channel, state.requests[index].entry,
                 state.requests[index].value);
          end;
        end;
      end;
      assert state.write_channel.count = 1 "more than one write in flight";
    end;
  end;

  -- Retire the oldest request once the bank holds its write
  rule "done"
    packer[p].done_channel.count > 0
  ==>
  begin
    alias state: packer[p]; message: packer[p].done_channel.slots[0] do
      if state.count = 0 then
        error "DONE with no write outstanding";
      elsif state.requests[0].phase != WRITING | state.requests[0].entry != message.entry then
        error "DONE for a request that is not the oldest";
      end;
      retire_oldest(state);
      receive(state.done_channel);
    end;
  end;

end;

-- Serve one read, unicast first, once no write of its entry is pending
ruleset p: packer_t do
  rule "bank read"
    packer[p].read_channel.count > 0
    & (p = UNICAST | packer[UNICAST].read_channel.count = 0)
    & !write_pending(p, packer[p].read_channel.slots[0].entry)
  ==>
  begin
    alias request: packer[p].read_channel.slots[0] do
      send(packer[p].data_channel, request.entry, ram[request.entry]);
    end;
    receive(packer[p].read_channel);
  end;
end;

-- Apply one cycle of the write port and the write buffer
ruleset take_unicast: boolean; take_multicast: boolean do
  rule "bank write"
    (!take_unicast | packer[UNICAST].write_channel.count > 0)
    & (!take_multicast | packer[MULTICAST].write_channel.count > 0)
    & (take_unicast | take_multicast | buffer_count > 0)
  ==>
  var
    writes: 0..3;
  begin
    writes := 0;

    -- Unicast write
    if take_unicast then
      alias message: packer[UNICAST].write_channel.slots[0] do
        if owner(message.entry) != UNICAST then
          error "WRITE from a packer that does not own the entry";
        end;
        ram[message.entry] := message.value;
        send(packer[UNICAST].done_channel, message.entry, 0);
      end;
      receive(packer[UNICAST].write_channel);
      writes := writes + 1;
    end;

    -- Drain the oldest buffered write
    if !take_unicast & buffer_count > 0 then
      ram[buffer[0].entry] := buffer[0].value;
      for index := 1 to BUFFER_DEPTH - 1 do
        buffer[index - 1] := buffer[index];
      end;
      undefine buffer[BUFFER_DEPTH - 1];
      buffer_count := buffer_count - 1;
      writes := writes + 1;
    end;

    -- Multicast write, taken into the buffer while it has room after the
    -- drain and refused otherwise
    if take_multicast then
      alias message: packer[MULTICAST].write_channel.slots[0] do
        if owner(message.entry) != MULTICAST then
          error "WRITE from a packer that does not own the entry";
        end;
        if !BUFFER_WHILE_PENDING & !take_unicast then
          ram[message.entry] := message.value;
          writes := writes + 1;
          send(packer[MULTICAST].done_channel, message.entry, 0);
          receive(packer[MULTICAST].write_channel);
        elsif buffer_count < BUFFER_DEPTH then
          buffer[buffer_count] := message;
          buffer_count := buffer_count + 1;
          send(packer[MULTICAST].done_channel, message.entry, 0);
          receive(packer[MULTICAST].write_channel);
        end;
      end;
    end;

    assert writes <= 1 "two writes on one bank write port";
  end;
end;

-- Start the next run from the reset state
rule "next run"
  quiescent() & packer[UNICAST].remaining = 0 & packer[MULTICAST].remaining = 0
==>
begin
  for p: packer_t do
    packer[p].remaining := REQUESTS;
  end;
  for entry: entry_t do
    ram[entry] := 0;
    truth[entry] := 0;
  end;
end;

startstate "reset"
begin
  undefine packer;
  for p: packer_t do
    packer[p].count := 0;
    packer[p].remaining := REQUESTS;
    packer[p].read_channel.count := 0;
    packer[p].data_channel.count := 0;
    packer[p].write_channel.count := 0;
    packer[p].done_channel.count := 0;
  end;
  for entry: entry_t do
    ram[entry] := 0;
    truth[entry] := 0;
  end;
  undefine buffer;
  buffer_count := 0;
end;

invariant "no residue lost when idle"
  quiescent() -> forall entry: entry_t do ram[entry] = truth[entry] end;

liveness "store can drain"
  quiescent();
