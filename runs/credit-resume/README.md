# Resuming each counter after a pull

`connector_pull` failed 58 of 62 at 7ff80e3, and every setting of the
connector sweep failed. After each pull the far end starts a new epoch, and
the scheduler sent no data cell after the SYNC until every one of the 192
counters had been refreshed, up to 38.4 us at the testbench's far end. The
ports' backlog grew through that wait and overflowed 19 to 43 us after data
resumed.

## Fix

The scheduler now returns to the run state in the cycle after a message is
taken in the wait or link state with the credit link up (specification,
Scheduler and credits, Resuming data). The flush already cleared every limit
with the sent counts, so a counter draws no token until its own message of
the new epoch, and after a lost link in the same epoch the kept limits only
understate the far end's space. The 192 refreshed marks and their reduction
are gone. The Murphi model checked the rule first (`runs/murphi`, Resuming
each counter) and found that the rule it replaces could resume at
realignment without a message when the link was lost in the wait state.

```
[64.5 us] connector pulled (1 of 2)
PASS pull 1: 6 cells for card 12 were in flight and lost
PASS pull 1: cells reach card 12 again 22 us after the connector is back (1 SYNC)
[113.0 us] connector pulled (2 of 2)
PASS pull 2: cells reach card 12 again 17 us after the connector is back (1 SYNC)
PASS no frame dropped for want of buffer at any port
```

At 50461b1 the same lines read 49 and 45 us (`runs/credit-outage`).

## Before and after

| Run | 7ff80e3 | this change |
|---|---|---|
| `connector_pull` (15 / 10) | 58 of 62 | 62 of 62, before and after the check of the new epoch was armed |
| `connector-sweep` | 0 of 10, 59 of 62 at 13 / 10 and 57 at 13 / 12 | 8 of 10, 13 / 10 and 13 / 12 at 58 of 62, the same with the check of the new epoch armed |
| `make -C tb/scheduler`, three and two classes | pass in CI | 40 of 40 each, two checks of the old rule changed |
| `make -C tb/scheduler scheduler-equiv` | pass | pass, 0 of about 100,000 cycles mismatching in each of four runs, the reference given the same resume condition |
| `make -C tb/top test` | 4 of 4 | 4 of 4 |
| credit and reset cases (12, listed below) | pass in the review and host sets | 12 of 12 |
| scheduler out of context, seed 1, LUT4 / FF | 12,651 / 4,120 | 12,392 / 3,915 |
| the same, TRELLIS_COMB / CCU2C / DP16KD | 16,405 / 784 / 19 | 16,146 / 784 / 19 |
| the same, core clock | 74.91 MHz | 75.44 MHz |
| `make synth`, whole image, LUT4 / CCU2C / FF | 44,639 / 3,611 / 32,538 | 44,251 / 3,621 / 32,333 |
| `tb/scheduler/run_icarus.sh` | not run | 2 of 2 |
| planted top-level runs (5, listed below) | caught, 23 of 23 in the planted set | 5 of 5 caught |

The twelve cases are `lost_credit_link`, `lost_credit_link_trained`,
`epoch_change`, `reset_crd_rx`, `reset_fab_tx`, `startup`, `stalled_card`,
`slow_card`, `alone_crd_rx`, `alone_core`, `sync_lost` and
`sweep_last_message`, and the planted runs are `sync_lost_expect`,
`sync_lost_no_resend`, `alone_crd_rx_expect`, `sweep_message_late` and
`sweep_last_message_expect`. The out-of-context and synthesis figures are
from `flow/ooc_scheduler.sh` and `make synth` on both trees, beside sixteen
placement runs on the same machine.

## Sweep settings that still fail

At 13 us before each pull, both pull lengths fail the same four checks.
The first pull catches no cell for card 12 in flight (one cell in all), so
the case's own check of the pull fails, and port 2 drops 1 frame at 10 us
down and 4 at 12 us. Cells reach card 12 again 24 to 26 us after each pull.
Traffic starts at the run state, which now comes before card 12's counters
have their first message, so the card's first cells may wait up to 38.4 us
after the start, and the first pull then falls in a lull. That was not
traced further. The drops come after the second pull, as in the admission's
open cases (design review cases A39 and A46).

## Unit checks changed

`tb/scheduler` flagged any data cell before every counter had been refreshed,
which the new rule makes wrong. A far-end flag of a data cell before its
counters' first message of the epoch replaced it at first; with the limits
left uncleared at the flush (a copy of `credit_class.v`) it failed in 28 of
40 cases. The resume cases of the unit page (resume_unicast to resume_down)
brought a monitor at the unit's ports that checks the same rule against the
messages the unit takes, withheld and stale limits included, which the far
end's flag did not see (it flagged resume_limit and resume_link_multicast),
so the bench now keeps the monitor alone. `sweep_messages` read three limits
and `sweep_last_message` counted 2,000 cycles of traffic from the run state,
both of which assumed every counter refreshed there. They now start once
the far end has sent every counter. With the link state resuming at
realignment, only resume_link fails (three checks), because the bench's
other cases send a message within six cycles of the link's return, ahead of
the first data cell.

## Top-level check of the new epoch

`connector_pull` started the far end's new epoch at each pull without
arming its check of data cells before a SYNC. With the link state resuming
at realignment (the planted variant, on a copy of the tree) the case passed
62 of 62, cells reaching card 12 again 8 us after each pull with no SYNC at
all. The case now arms the check at each new epoch with 2 us of grace, and
the same variant fails it:

```
far_end: data cell before SYNC at 82545834000
PASS pull 1: cells reach card 12 again 8 us after the connector is back (0 SYNC)
FAIL no data cell before the SYNC of an epoch (at 905711001000 ps)
```

## Not run

Place and route of the whole image, `make ci` as a whole, the rest of the
review, host and planted sets, the coverage and netlist runs, and
`make -C tb/scheduler scheduler-equiv-planted`.
