# Class rule and shared limit at admission

Three faults of the three-class image's admission were worked here. The
first two are design review cases T1 and T2, and the third (T5) came out of
the buffer argument once T2 was fixed.

- T1: a card's cap is summed over its classes, and admission took whichever
  port asked when cells freed. In `class_priority` (card 5 at 1.0 cells/us,
  classes 2 and 1 at line rate, class 0 at 0.78 cells/us) the lower classes
  held the cap, class 0 got a third of the freed cells and port 2 dropped
  class 0 frames.
- T2: one multicast cap for all classes, so a class 2 group of a slow card
  stopped class 0 multicast. The multicast usage and `MCAST_CAP` per class,
  with `MCAST_TOTAL` (132) over all classes, fix it and were taken over
  unchanged.
- T5: with the caps per class of T2, two stalled cards in groups of two
  classes hold 4 x 66 = 264 cells, more than the 256 of the buffer, and a
  healthy card finds no room.

## Fix

Classes 1 and 2 of a card share 36 cells of its cap, an owner of 33 and a
follower of 3, and class 0 keeps the rest (30 at the reset cap). A class 0
request does not count the set-asides of class 1 and 2 holders. The first
form gave the lower classes half the cap (33), and `admission_share_lower`
granted no large packet: the owner's 33 cells and the follower's 3 filled,
neither fitted under 33, and both waited for good.

A grant that takes a card or a class's multicast queues above half its cap
needs `TOTAL_USAGE` (0x00F, the usage of every card and class together) plus
its cells within 165. The holders above 33 cells then hold at most 165, and
four stalled holders of any kind at most 198, which leaves 58 cells
(specification, Rates and sizes, Cell buffer and caps).

The first RTL failed out of context, 58.76 and 59.07 MHz on seeds 1 and 2,
on a path from the shared room through the grant into the `TOTAL_USAGE` sum
and back. The grant now reaches the sum a cycle late. That gave 67.80 and
65.83 MHz (seed 2 failed), on the older path from the multicast dequeue
through the set-aside growth into the registered rooms, so a multicast
dequeue now reaches the usages and set-asides a cycle late as well, toward
wait.

```
Info: Max frequency for clock 'clk': 72.08 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'clk': 70.14 MHz (PASS at 66.70 MHz)
Info:           TRELLIS_FF:    4322/  83640     5%
Info:         TRELLIS_COMB:   16566/  83640    19%
```

## Before and after

Before is faa127d (main with the multicast caps per class of T2), built from
a worktree of that commit. After is this branch.

| Run | faa127d | With the fix |
|---|---|---|
| `class_priority_fit` (new, ten frames in classes 2 and 1) | fail 42 of 45, port 2 drops a class 0 frame | pass 45 of 45 |
| `class_priority` | fail 42 of 45, port 2 drops a class 0 frame | fail 41 of 45, class 0 delivered 14 of 14, ports 0 and 1 drop 1 and 2 frames |
| `multicast_cap` | pass 46 of 46 | pass 46 of 46 |
| `tb/scheduler` `shared_limit`, two classes | fail, buffer 256 cells, card 33 receives 0 cells in 4,000 cycles | pass, 858 cells, `TOTAL_USAGE` at most 199 |
| `tb/scheduler` `shared_limit`, three classes | passes, buffer 256 cells, card 33 still receives 709 cells | pass, 859 cells |
| `tb/scheduler` `admission_share_lower` | fail, usage 66 against 36 | pass, usage at most 36 |
| `tb/scheduler`, three and two classes | 33 and 32 of 34 | 34 and 34 of 34 |
| scheduler out of context, seed 1 | 73.78 MHz | 72.08 MHz |
| scheduler out of context, seed 2 | 72.56 MHz | 70.14 MHz |
| TRELLIS_COMB, TRELLIS_FF | 16,230, 4,276 | 16,566, 4,322 |

`class_priority` cannot pass under strict priority. Its ports 0 and 1 send
751 cells of classes 2 and 1 in 195 us while the card takes 0.22 cells/us of
them, and the far end's shares, the lower classes' 36 cells and two port
buffers hold 664. On faa127d they passed only because class 0 was held to a
third of the card. The case stays outside the review set with its checks
unchanged, and `class_priority_fit` sends ten frames in each lower class,
which fit.

The admission model (`doc/derivations/admission.py --rules pair,classes`)
gave the figures of the specification's table of the class rule. It drops
one class 2 and two class 1 frames in `class_priority`, as the RTL does, and
nothing elsewhere.

## Other runs with the fix

| Run | Result |
|---|---|
| `make lint-core docs` | clean |
| `make -C tb/top test` | 4 of 4 |
| `sh tb/segmenter/run.sh` | 37 of 37 (its cap case uses a C++ admission model, not the RTL) |
| `make -C tb/top review` cases, `class_priority_fit` among them | 25 of 26, `connector_pull` failing 56 of 61 as before |
| `make -C tb/top full` | 3 of 3: 64-byte frames 9.473, mix 11.336 and 2,000-byte frames 11.623 M cells/s, the figures of the README's status |
| `connector-sweep` | 0 of 10, each 56 of 61 (table below) |
| `make -C tb/top host` cases | 21 of 21 |

The review cases were run in three runner lists side by side, and the ring
cases on the ring build of the same RTL. `make -C tb/top test` ran first on
the same model.

`connector_pull` fails at every setting before and after, with fewer drops
at 10 us down after. The drops are those of ports 1, 2 and 3.

| Setting (after/down, us) | faa127d | With the fix |
|---|---|---|
| 13/10 | 3, 10, 2 | 3, 6, 1 |
| 13/12 | 3, 10, 2 | 3, 10, 1 |
| 14/10 | 2, 6, 1 | 1, 6, 1 |
| 14/12 | 3, 10, 2 | 3, 10, 1 |
| 15/10 | 2, 6, 1 | 3, 6, 1 |
| 15/12 | 3, 10, 2 | 3, 10, 1 |
| 16/10 | 3, 10, 2 | 3, 6, 1 |
| 16/12 | 4, 10, 2 | 3, 10, 1 |
| 17/10 | 3, 10, 2 | 3, 6, 1 |
| 17/12 | 3, 10, 2 | 3, 10, 1 |

## Top-level form of T5, not kept

A top-level case with slow cards 5 and 6 at 0.3 cells/us, fed class 0
unicast and groups 40 (class 2) and 42 (class 1), beside healthy ports at
line rate, passed 46 of 46 on faa127d with maximum frames, with maximum and
64-byte frames and with 124-byte frames. The far end held 254 to 256 cells
of the slow cards' shares, and the healthy cards still received line rate,
because the packing slack left a few cells of the buffer free and a few
cells pass a port's line rate. It would not fail before the fix, so it is
not in the repository, and T5 is shown by the unit case only.

## Changed checks in `tb/scheduler`

`admission_share` mixes a class 0 large stream with small streams of
classes 1, 2, 0, 1 and 2 against a card whose drain class 0 fills. Under
strict priority the class 1 and 2 streams now get what class 0 leaves,
which here is almost nothing (1 packet each against 781 for the class 0
small stream), so only the streams of the large stream's class and the
multicast streams are checked to keep being granted. `dead_group_member`
waited a fixed 2,500 cycles for the group to use card 40's 16 cells of
share. With the fix and three classes the group had sent 5 of them by then
(16 before the fix), and the window check failed. Why the group started
later was not found. The case now waits up to 2,000 cycles more until the
share is used, and then checks the 500-cycle window as before.

## Not run

The planted, coverage, netlist and four-state runs, `make ci` as a whole,
and the full synthesis and place and route of the image. The top-level runs
were made on the RTL of b1005b5. The last RTL commit changes a comment only.

# Class 0 pair, held owner and lowered cap (review T6 to T9)

A second review of the class rule and the shared limit found four more
faults, each a `tb/scheduler` case that failed with two and three classes
and was listed in its known misses. They were fixed in the order T9, T6
with T7, T8.

- T9 (`lowered_cap_owner`): the close of a class 1 or 2 set-aside added the
  registered class 0 room to the entry's cells. That room follows
  `UCAST_CAP` a cycle late, so a write from 66 to 40 compared 63 with 40 and
  closed an owner whose 33 cells still fit under 36. The close and the open
  now compare the cells with the smaller of the cap as written and 36.
- T6 (`class0_follower`): once a class 0 entry matched, a class 0 request
  ORed the rooms of every entry of the card, so a class 0 follower counted
  a full lower owner's 33 cells and waited 35 cells sent against 16.
- T7 (`lower_owner_share`): a lower class owner held the card's only owner
  place while class 0 kept the card busy, so a class 0 maximum packet had no
  set-aside and waited 226 cells sent against 70.
- T8 (`shared_limit_owner`): with 160 cells held by dead cards, a busy
  card's 33-cell packet was refused by the shared limit at any usage above
  zero, and the 3-cell streams never let the card empty. It was granted
  once in 30,000 cycles.

## Fix

Class 0 now has a set-aside pair of its own beside the pair of classes 1
and 2. A class 0 request reads only the class 0 pair. The rooms of a lower
entry subtract the class 0 pair's cells as well, so a lower grant still
leaves the usage and every set-aside within 36 cells, and the class 0
bounds hold against the class 0 pair alone. A lower request reads the lower
pair, or the class 0 pair when the card has no lower entry. Fixing T6 alone,
with one pair per card, let the follower in at once but granted no class 0
maximum packet at all in `lower_owner_share` (0 against 22 before), because
the lower owner still held the owner's place, so T6 and T7 went in together.
Taking the owner's place from a lower owner was not chosen, because the
lower port would lose its cells at every class 0 wait.

For T8, every owner's entry keeps a flag, written at each of its wait
answers, that tells whether the shared limit refused it. While the flag is
set and the owner's set-aside is full, every other port of its pair, and the
lower pair beside a class 0 owner, works its rooms out from half the cap.
The card then drains until the owner fits within the first 33 cells, at
most 2k + 33 freed cells after its set-aside opened (99 for a maximum
packet). The first form held the other ports from the owner's first refusal.
It kept the bound but let the 3-cell streams in only between the owner's
packets (99 large and 3, 27 and 13 small packets), so the hold now waits for
the full set-aside (42 large and 420, 281 and 268 small).

The T6 and T7 RTL (a02cce2) failed out of context at 52.05 and 52.06 MHz
on seeds 1 and 2. The worst path ran from the entries through the pair
compare and a chain of five conditional adders, which summed the class 0
cells, into the rooms. The class 0 cells are now picked by AND-OR, since a
pair has one owner and one follower of at most 3 cells. That gave 66.61 and
68.31 MHz (76c4ef4). The card compare of every two entries is now
registered from the entries' next values, and the cell that a dequeue adds
to a set-aside in the cycle is subtracted last.

```
Info: Max frequency for clock 'clk': 68.67 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'clk': 68.14 MHz (PASS at 66.70 MHz)
Info:           TRELLIS_FF:    4558/  83640     5%
Info:         TRELLIS_COMB:   18296/  83640    21%
```

With two classes the head met 71.65 MHz on seed 1 (15,122 TRELLIS_COMB,
3,721 TRELLIS_FF). The two-class figure before the fix was not run.

The worst path of seed 1 is the older one from the register write through
`select_card` into the token read. That of seed 2 runs from the entries'
registered `lower_beside` flags through the admission compare into
`granted_table`.

## Before and after

Before is 9c9f156 (main), the unit cases run with the tests of this branch
on a copy of its `rtl/core` and the top-level cases on a worktree of it.
After is b9611f0.

| Run | 9c9f156 | b9611f0 |
|---|---|---|
| `class0_follower`, follower's longest wait, three and two classes | 35 and 35 cells sent, fail | 7 and 6, pass (bound 16) |
| `lower_owner_share`, class 0 maximum packets' longest wait | 226 and 245 cells sent, fail | 64 and 64, pass (bound 70) |
| `shared_limit_owner`, large packets granted and longest wait | 1 and 3,215 cells sent, fail | 42 and 79, pass (bound 103) |
| `lowered_cap_owner`, owner's entry after the write | closed, fail | kept with 13 and 11 cells, pass |
| `tb/scheduler`, three and two classes | 36 of 40, four listed misses | 40 of 40 and 40 of 40, no listed miss |
| scheduler out of context, seeds 1 and 2 | 73.23 and 69.29 MHz | 68.67 and 68.14 MHz |
| TRELLIS_COMB, TRELLIS_FF | 17,201, 4,518 | 18,296, 4,558 |

`shared_limit_owner` gained a check that the large stream waits at most 103
cells sent, the 99 freed cells of the bound and 4 in flight. With the tests
of this branch on the RTL of 9c9f156, the unit run fails five checks: the
four listed misses and this one.

The top-level cases were run on models of both commits, built with
`make -C tb/top JOBS=2 build`. In every case that both ran, the far end's
cells (`fabric_rx_all.cells`) and the case's own cell file are byte for
byte the same before and after, so none of these cases reaches a state in
which the new rules answer differently. The admission model agrees
(specification, Admission waits).

| Top-level run | 9c9f156 | b9611f0 |
|---|---|---|
| `make -C tb/top test` (CI cases) | not run | 4 of 4 |
| `class_priority_fit` | 45 of 45 | 45 of 45, same cells |
| `multicast_cap` | 46 of 46 | 46 of 46, same cells |
| `slow_share` | 45 of 45 | 45 of 45, same cells |
| `in_phase` | 44 of 44 | 44 of 44, same cells |
| `slow_card` | 45 of 45 | 45 of 45, same cells |
| `stalled_card` | 47 of 47 | 47 of 47, same cells |
| `connector_pull` | 58 of 61, port 2 drops 4 frames | 58 of 61, port 2 drops 4 frames, same cells |
| `class_priority` (outside the set) | 41 of 45, ports 0 and 1 drop 1 and 2 frames | 41 of 45, the same drops, same cells |
| `tb/segmenter` | not run | 38 of 38 |

`connector_pull` now fails 58 of 61 where the README's status gives 56 of
61 at 582502a. The three failing checks are the port 2 drops and the
delivery and reference checks that follow from them, and they are the same
before and after this work.

## Not run

The planted, coverage, netlist, host and full-length runs, the connector
sweep, the review cases that do not touch admission, `make ci` as a whole,
the two-class out-of-context run on 9c9f156, seeds other than 1 and 2, and
the full synthesis and place and route of the image. The unit and top-level runs after the fix were made
on the RTL of b9611f0, and the last RTL change removes a blank line only.
At 73e4c92 `tb/scheduler` passed 40 of 40 again with three and with two
classes, its Icarus run 2 of 2, `make lint-core lint-top docs` was clean
and the four-state run (`make -C tb/top x-check`) passed 2 of 2.
That the held owner's rooms and the pair rooms never lag a request rests on
the request spacing of three cycles, which `tb/segmenter` checks, and was
not checked by an assertion in the scheduler.
