# Residue store model runs

These runs checked the residue store plan with the two Murphi models in `model/murphi`, using Rumur v2025.02.02-1 and cc 12.4.0 (`-O2 -mcx16`) on x86-64, one thread each. You repeat them with `make -C model/murphi`, `make -C model/murphi mutant` and `make -C model/murphi cases`.

## Plan as written

The first full runs failed in both models on the write port of the bank. A multicast write that collides with a unicast write waits in the write buffer. In a later cycle the unicast packer does not write the bank, so the buffer drains, and the next multicast write goes straight to the block RAM in that same cycle. The message model found it with requests 1029, 6, 6:

```
Rule "bank write", take_unicast: true, take_multicast: true fired.
Rule "write", p: MULTICAST fired.
Rule "bank write", take_unicast: false, take_multicast: true fired.
Assertion failed: ...protocol_plan.m:359.5-58: two writes on one bank write port
```

The fix sends a multicast write into the buffer whenever the buffer is not empty, so the buffer keeps the write order and the port has one writer in each cycle. The models carry it as `BUFFER_WHILE_PENDING`, and the specification needs the same sentence.

An early version of both models forwarded a residue only when its match left S. A request that matched an entry already in E or W then waited forever. The message model reported it as a deadlock and the pipeline model as `forwarded residue not ready at S`. Both models now take a final residue from E or W at once.

## Results

| Run | Verdict | States | Rules fired | Time |
|---|---|---|---|---|
| protocol, plan as written | two writes on one write port | 8,064 | 35,502 | 0 s |
| pipeline, plan as written | two writes on one write port | 1,040,632 | 2,306,495 | 55 s |
| protocol, with fix | no error | 46,092 | 222,838 | 2 s |
| unicast_pair, with fix | no error | 1,042,483 | 2,445,904 | 52 s |
| multicast_pair, with fix | no error | 1,141,241 | 2,787,698 | 67 s |

Every clean run explored its whole state space with deadlock detection on. The protocol run also checked that the idle state can be reached from every state.

## Planted bugs

| Run | Bug | Counterexample | States | Time |
|---|---|---|---|---|
| protocol_skip_buffer | multicast read skips the write buffer | stale residue merged | 10,490 | 0 s |
| protocol_no_compare | no in-flight compare | younger match read the bank | 119 | 0 s |
| pipeline_no_compare | no in-flight compare | stale residue reached S | 50,366 | 2 s |
| pipeline_compare_skips_latency | compare leaves out L1 and L2 | stale residue reached S | 61,761 | 1 s |
| pipeline_compare_nearest | compare sees only L1 | stale residue reached S | 229,225 | 7 s |
| pipeline_compare_nearest_multicast | compare sees only L1, no unicast traffic | stale residue reached S | 6,628 | 0 s |
| pipeline_compare_skips_write | compare leaves out W | stale residue reached S | 1,047,242 | 58 s |
| pipeline_skip_buffer | multicast read skips the write buffer | stale residue reached S | 1,043,579 | 60 s |

Every planted bug was caught. A run of `unicast_pair` without the same-cycle forward found no error in 1,042,483 states (55 s), because the compare of stage W and the buffer search already cover every same-cycle write.

## Not checked

Runs with four requests per packer timed out at 300 s in both pipeline configurations (about 6.2 million states explored), so the committed runs use three, or two unicast and four multicast. Residue bytes, SECDED, the flush thresholds, other banks and starvation bounds are outside the models. The search returns the shortest counterexample, which for every compare bug is one entry requested twice a few cycles apart, so the directed cases contain no alternating pattern such as 1029, 1032, 1029 or 5, 6, 5, 6.

## SYNC handshake

`model/murphi/sync_resend.m` checks the SYNC handshake between the scheduler and the far end for one counter with a share of 2, with an in-order fabric link of three cells, an in-order credit link of two messages, one lost SYNC, one lost message, one core reset and one epoch that the far end starts on its own. The resend timer is a free choice, so a copy can leave at any moment of the wait state, the moment of the answer included. The model was run with `make -C model/murphi` and `make -C model/murphi mutant` at the same tool versions as above.

The plan as written sends no copy. After a core reset the far end still has the epoch it had, so the scheduler learns it and sends a SYNC, which the link loses. The far end goes on sending limits of its old epoch, which the wait state ignores, and has no cell that would make it start a new epoch:

```
Rule "core reset" fired.
Rule "sweep ends" fired.
Rule "take a message" fired.
Rule "flush ends, send SYNC" fired.
Rule "fabric link loses a SYNC", position: 0 fired.
	liveness property "data can flow again" violated:
```

With copies, two decisions had to be taken, and the specification carries both. The restart flag must stay set until the far end answers. When it is cleared as the first SYNC leaves, a copy without it reaches the far end after a lost first SYNC, and the far end takes the new core's data as a continuation. Copies must end when the answer is taken. A copy that follows data cells of its epoch makes the far end take its limits from the free space again, and the scheduler's sent count then no longer matches. A first version of the model let the scheduler learn the far end's epoch while an old SYNC was still on the link after a core reset, and found a run in which the answer to the old SYNC was taken for the new one. The model was then changed to end its sweep only after the old core's cells, on the grounds that the 5.12 us sweep outlasts them and the far end's answer. That holds only for a far end that answers within the sweep, and the specification allows a slower one, so the guard hid a real fault (design review, case A8).

| Run | Change | Verdict | States | Time |
|---|---|---|---|---|
| sync | none | no error | 1,149,698 | 15 s |
| sync_plan | no copy | liveness "data can flow again" violated | 71,156 | 0 s |
| sync_restart_at_send | restart flag cleared as the first SYNC leaves | data of a reset core before its restart SYNC | 4,896 | 0 s |
| sync_copies_after_answer | copies go on in the run state | invariant "credit exact" failed | 2,602 | 0 s |

The invariant "credit exact" states that once the far end has taken the last SYNC of the scheduler's epoch, its limit less the sent count equals its free space less the data cells on the link. The model leaves out the timer's length, the refill engine and its tokens, more than one counter, card down, the credit link going down, and data cells lost on the link. The scheduler unit testbench replays the counterexamples. Its `lost_sync` case loses the first SYNC after a core reset and checks that the copy carries the restart flag, and every case checks that no copy follows a data cell of its epoch and that each copy leaves the far end's limits unchanged.

### Answers that name their SYNC

The far end's credit messages now carry a restarted flag, set once a SYNC of its epoch has carried restart, and while the restart flag is owed the scheduler takes only answers with it (commit f295e2a). The model carries this as `ANSWER_NAMES_SYNC`, and its sweep now ends whenever no message is in flight, with cells of the core before the reset, its SYNC included, still on the fabric link. Without the flag the search finds the fault that the guard had hidden. The old core sends a SYNC without restart after an epoch the far end started on its own, the core is reset, the new core learns the far end's old epoch and sends a SYNC of the same epoch with restart, the link loses it, and the far end answers the old SYNC:

```
Rule "far end starts an epoch of its own" fired.
Rule "far end sends a limit" fired.
Rule "take a message" fired.
Rule "flush ends, send SYNC" fired.
Rule "core reset" fired.
Rule "sweep ends" fired.
Rule "far end sends a limit" fired.
Rule "take a message" fired.
Rule "flush ends, send SYNC" fired.
Rule "far end takes a cell" fired.
Rule "far end sends a limit" fired.
Rule "take a message" fired.
Rule "every counter refreshed" fired.
Rule "send a data cell" fired.
Rule "fabric link loses a SYNC", position: 0 fired.
Rule "far end takes a cell" fired.
Assertion failed: ...sync_old_answer.m:298.5-94: data of a reset core before its restart SYNC
```

| Run | Change | Verdict | States | Time |
|---|---|---|---|---|
| sync | none, sweep guard removed | no error | 2,100,890 | 36 s |
| sync_plan | no copy | liveness "data can flow again" violated | 154,540 | 3 s |
| sync_restart_at_send | restart flag cleared as the first SYNC leaves | data of a reset core before its restart SYNC | 6,660 | 0 s |
| sync_copies_after_answer | copies go on in the run state | invariant "credit exact" failed | 3,199 | 0 s |
| sync_old_answer | answer taken without the restarted flag | data of a reset core before its restart SYNC | 108,533 | 1 s |

These are the runs of `make -C model/murphi all` and `make -C model/murphi mutant` with the model as committed beside this section and the RTL of f295e2a, with Rumur and cc as above. Both suites passed, 4 of 4 and 15 of 15, and the residue models gave the same verdicts as before (protocol 54,916 states, unicast_pair 1,035,321, multicast_pair 1,119,665, all clean). The times were taken with two place-and-route runs on the same machine. The scheduler unit case `old_sync_answer` replays the counterexample with the RTL's timing. The model still leaves out the timer's length, the tokens, more than one counter, card down and a lost credit link.

### Far end's message interval

The SYNC model always let its far end send a limit, so it assumed a far end that keeps sending without being asked, which no document required. The specification now gives the far end a message interval and a refresh period (Credit link), and the model carries the assumption as `FAR_END_REFRESH`. Set to false, the far end sends a message only when its limit or epoch has changed since its last one. With `MESSAGE_LOSSES` at 0, so that no lost message is to blame, the search finds the fault of a far end whose last message falls in the sweep:

```
Startstate "core reset with the far end in epoch 0" fired.
Rule "core reset" fired.
Rule "far end starts an epoch of its own" fired.
Rule "far end sends a limit" fired.
Rule "take a message" fired.
Rule "sweep ends" fired.
	deadlock
```

The sweep drops the message, the learn state waits for another, and the far end has nothing new to send. The flag adds a state variable that stays constant while it is true, so the committed model explores the same states as before.

| Run | Change | Verdict | States | Time |
|---|---|---|---|---|
| sync | none | no error | 2,100,890 | 26 s |
| sync_no_refresh | far end sends only changed limits, no lost message | deadlock | 61 | 0 s |

These are the runs of `make -C model/murphi all` (4 of 4 passed) and `make -C model/murphi mutant` (16 of 16) at the commit that adds this section, with the RTL of 84445cf, Rumur v2025.02.02-1 and cc as above, beside place-and-route runs on the same machine. The other mutant runs gave the verdicts and state counts of the table before. The model still sends no message of a class not below `CLASSES`, so the class check of the learn and flush states is left to the scheduler unit testbench.

### Resuming each counter

The model now carries the resume rule of the specification (Scheduler and
credits, Resuming data) as `RESUME_EACH_COUNTER`, with more than one counter
(`COUNTERS`), a multicast cell that charges every counter (`MULTICAST`) and
an outage of the credit link (`OUTAGES`). An outage empties the message
queue, loses the far end's messages until the link returns and moves the run
state to the link state. The far end's epoch change, when it falls in an
outage, marks every data cell sent after it until the next SYNC, and the far
end asserts that no such cell reaches it before a SYNC, as the testbench's
far end does after a pulled connector. Every data cell is also checked as it
is sent against the counter's free space less the cells already on the link.

The run with one counter keeps every loss of the earlier runs and adds the
outage. The run with two counters needs a share of one cell and neither a
lost SYNC nor a lost message to stay well inside the time limit. With a share
of two cells and a lost message it explored 24 million states in 290 s and
had not finished its liveness check at 300 s. With a lost SYNC and a share of
one cell it was clean in 12,048,378 states (218 s, run once by hand, not in
`make model`).

The rule of waiting for every counter fails once it meets an outage:

```
Rule "far end sends a limit", counter: 1 fired.
Rule "take a message" fired.
Rule "credit link goes down" fired.
Rule "far end starts an epoch of its own" fired.
Rule "credit link comes back" fired.
Rule "every counter refreshed" fired.
Rule "send a unicast cell", counter: 0 fired.
Rule "far end takes a cell" fired.
Assertion failed: ...resume_every_counter.m:437.5-101: data cell after an outage's epoch change before its SYNC
```

Both counters were refreshed in the wait state, the link went down before
the state changed, and the marks, cleared on a lost link only in the run and
link states, let data resume at realignment with no message. In the RTL of
that rule the window was the three cycles of the marks' reduction.

Three planted bugs show that the new checks fail. Resuming when the SYNC
leaves takes, in the run state, a limit that answers an older SYNC of the
same epoch still on the fabric link after a core reset. Keeping the limits
at the flush lets a counter send on its old limit before its first message
of the new epoch. Resuming at realignment without a message sends data to a
far end that started an epoch during the outage:

```
Rule "take a message" fired.
Rule "credit link goes down" fired.
Rule "far end starts an epoch of its own" fired.
Rule "credit link comes back" fired.
Rule "send a unicast cell", counter: 0 fired.
Rule "far end takes a cell" fired.
Assertion failed: ...resume_link_unconfirmed.m:437.5-101: data cell after an outage's epoch change before its SYNC
```

| Run | Change | Verdict | States | Time |
|---|---|---|---|---|
| resume_every_counter | wait for every counter, two counters | data cell after an outage's epoch change before its SYNC | 16,313 | 0 s |
| resume_before_answer | data resume when the SYNC leaves | cell sent beyond the far end's space | 1,768,633 | 13 s |
| resume_old_limits | limits kept at the flush | cell sent beyond the far end's space | 48,559 | 0 s |
| resume_link_unconfirmed | data resume at realignment | data cell after an outage's epoch change before its SYNC | 6,660 | 0 s |

| Run | Change | Verdict | States | Time |
|---|---|---|---|---|
| sync | one counter, outage added | no error | 4,586,904 | 70 s |
| resume_pair | two counters, multicast, share of one, no SYNC or message lost | no error | 5,579,412 | 83 s |

These are the runs of `make -C model/murphi all` (5 of 5 passed) and
`make -C model/murphi mutant` (20 of 20) at the commit that adds this section, with
Rumur v2025.02.02-1 and cc as above, beside sixteen placement runs on the
same machine. The residue models gave the same state counts as before, and
the earlier SYNC mutants the same verdicts, with the outage now in their
state spaces (sync_plan 426,994 states, sync_restart_at_send 7,884,
sync_copies_after_answer 3,434, sync_old_answer 178,366, sync_no_refresh
226). The model still leaves out the refill engine and its tokens, card
down, classes and the timers' lengths.
