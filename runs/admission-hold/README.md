# Admission starvation in connector_pull, and a hold that was taken out

The review case `connector_pull` failed at 9ab21ac with 58 of 61 checks:

```
  port 2 dropped 4 frames for want of buffer
FAIL port 2 committed 68 of 72 good frames (at 880442549000 ps)
FAIL no frame dropped for want of buffer at any port (at 888242705000 ps)
  port 2 port_seq 52 card 12: frame differs, arrived on unicast 12 class 1, sent to multicast 4 class 0
  port 2 port_seq 54 card 33: never sent to this card
FAIL reference check of .../connector_pull.cells (at 895176177000 ps)
```

It passed at 5fd732f and failed since fddbaba, which put a register slice
between each Ethernet port and its ingress port.

## Cause

A monitor on the ingress ports, kept outside the repository, showed that
`port_ready` never fell after the core was ready, in this case with or
without the slices. The slice's skid register never held a word, so the slice
only delayed every word by one core cycle. That cycle moved the cells enough
for the testbench to pull the connector the second time at 115.0 us instead
of 116.0 us, because it pulls in the first microsecond in which card 12 gets
6 cells.

Port 2's buffer was full when it dropped. After its pop at 61.3 us it popped
nothing until 181.1 us and then nothing until 225.7 us, while the other five
ports were served. Its head packets (case frames 2 and 3) were 2,000-byte
unicast frames to card 12, which need 33 free cells under the card's cap of
66. After the second pull card 12's usage stayed between 33 and 66 for the
whole of 142 to 226 us, because the cells that the card freed went mostly to
3-cell and 4-cell packets of other ports, which fit where 33 cells did not.
Port 2 was answered wait 428 times in that span and granted twice (at 179.6
and 224.3 us), while the other ports got 101 small and 12 large grants. Its rows
reached 512 at 210.8 us, and frames 50 to 53 of the port were dropped as full.
The port sequence counts committed frames only, so frames 54 to 59 left with
port sequences 50 to 55, and the delivery check, which matches frames by port
sequence, reported them on the wrong queue or card. With frames 50 to 53 of
port 2 written into the check case as dropped frames, the same cells pass the
check (463 copies expected, 456 delivered, 7 lost in the connector and
allowed). No frame was corrupted or sent to a wrong queue.

Without the slices the case had passed with port 2 at 507 of 512 rows. Moving
the pulls shows that both builds drop frames at some timings.

## A hold, tried

Commit c642fae gave the arbiter a waiting flag for each port answered wait,
kept until the port is granted or dropped. A ready port that does not wait
was not asked while another port waited for the same card (or, for
multicast, for the multicast cap). The hold was registered and judged on the
next cycle's fields.

## Results with the hold

A peak is the largest row count (the rows that BUFFER_LEVEL reads) of any
port in the run, from the same monitor. The sweep changes `+reset_after_us=`
(the wait before each pull) and `+link_down_us=` from the committed
`connector_pull` settings of 15 and 10.

| Pull settings | Slices, no hold | No slices, no hold | Slices and hold | No slices, hold |
|---|---|---|---|---|
| 13 and 10 | pass, peak 437 | pass, peak 437 | pass, peak 311 | pass, peak 353 |
| 13 and 12 | fail, port 2 drops 1 | pass, peak 437 | pass, peak 357 | pass, peak 353 |
| 14 and 10 | pass, peak 501 | pass, peak 477 | pass, peak 350 | pass, peak 345 |
| 14 and 12 | pass, peak 374 | pass, peak 459 | pass, peak 341 | pass, peak 345 |
| 15 and 10 | fail, port 2 drops 4 | pass, peak 507 | pass, peak 311 | pass, peak 345 |
| 15 and 12 | pass, peak 374 | pass, peak 437 | pass, peak 360 | pass, peak 359 |
| 16 and 10 | fail, port 2 drops 5 | pass, peak 399 | pass, peak 357 | pass, peak 349 |
| 16 and 12 | pass, peak 384 | pass, peak 477 | pass, peak 359 | pass, peak 363 |
| 17 and 10 | pass, peak 459 | fail, port 2 drops 4 | pass, peak 345 | pass, peak 357 |
| 17 and 12 | pass, peak 384 | pass, peak 392 | pass, peak 363 | pass, peak 366 |

Every failing run failed the same three checks (58 of 61), and every passing
run passed 61 of 61. On the committed settings the hold takes the ports' peaks
from 373, 337, 512, 180, 244 and 351 rows to 294, 265, 311, 234, 275 and
288, and card 12 still takes its full-rate part at 11.622 M cells/s.

`tb/segmenter` has a new case with 2,000-byte frames at port 0 against
64-byte frames at the other five, all to one card with a cap of 66 cells and
a queue that sends a cell in one cycle of four. With the hold the longest
wait of a large packet from its first request is 105 cycles against a bound
of 648 (37 of 37). On a copy of the RTL before the hold it is 1,598 cycles
(36 of 37).

| Run, with the hold | Result |
|---|---|
| `make -C tb/top test` | 4 of 4 |
| `make -C tb/top review` | 19 of 19, `connector_pull` 61 of 61 |
| `make -C tb/top host` | 17 of 17 |
| `make -C tb/top planted` | 14 of 14 caught |
| `make -C tb/top full` | 3 of 3: 9.494, 11.048 and 11.623 M cells/s, as before |
| `sh tb/segmenter/run.sh` | 37 of 37 |
| `make -C tb/ethernet test` | 21 of 21, `register_slice` 29 of 29 |
| `make -C tb/residue_stress test`, `tb/group_write`, `tb/ingress`, `tb/scheduler` | 30 of 30, 15 of 15, 9 of 9, 21 of 21 |
| `make lint check-core docs` | clean |
| `make -C tb/coverage coverage` | 39 of 39 cases, 97.9 percent of 3,776 lines |
| `make -C tb/top x-check` | 2 of 2 |

`sh flow/ooc_segmenter.sh segmenter` was run on seeds 1 to 3 with and
without the hold. The hold adds 130 LUT4 and 12 flops. No critical path of
the six runs goes through the arbiter, and seed 2 misses the target without
the hold, on a unicast packer path with 15.04 ns of routing.

| Seed | 1c50ab0 | With the hold |
|---|---|---|
| LUT4, FF | 18,496, 10,766 | 18,626, 10,778 |
| 1 | 72.82 MHz | 69.46 MHz |
| 2 | 61.91 MHz, FAIL | 70.93 MHz |
| 3 | 71.56 MHz | 67.39 MHz |

Not run: the netlist run, `make ci` as a whole (its synthesis, pack and
planted-fault stages), the three-class top level and place and route of the
full image. The hold adds a path from the scheduler's admission answer
through the hold compare to the hold flops, which only a full place and route
times, because the scheduler is outside the segmenter's out-of-context run.

## Review of the hold, and its removal

A separate review of c642fae found that the hold
gives up the rule of design review case C2, that a port whose head must wait
never blocks the others. A port whose head is for a slow card now waits
behind another port's maximum packets for that card, each of which needs 33
cells of the card's drain. The review built a variant of `slow_card`: card 5
frees 0.174 cells/us, port 0 sends it eight 2,000-byte frames, and port 1
sends five 64-byte frames to it among 520 frames at line rate to card 11.

| Run | With the hold (c642fae) | Without it (d453022) |
|---|---|---|
| top-level variant, port 1 | 136 of 520 frames dropped for want of buffer, 42 of 45 checks | no drop, 45 of 45 |
| unit case, slow card, port 1's longest time between pops | 7,673 cycles (153.5 us) | 80 cycles |
| unit case, cap 32 below one maximum packet | 100 of 100 small frames stuck | none stuck |

Without the hold a port's head waits only for its own cells, three for a
64-byte packet (17 us at 0.174 cells/us). With it, a held port waits for up
to five maximum packets ahead of it, almost 1 ms at that rate, against the
115.6 us of line rate that a port buffer holds. No deadlock was found, and the
registered hold was exact.

Both failures are losses that a card's slow drain brings to a port that
sends it little, and a choice between them is a change of the admission
rules that needs its own review. The hold was therefore taken out again
(b1ccabc), and the arbiter keeps the specified rule. The variant is the
review case `slow_share` (45 of 45 without the hold), `connector_pull`
fails again as before (README known issue 25), and the unit case of large
packets at a busy card's cap stays in `tb/segmenter` as a listed miss
(longest wait 1,598 cycles against 648). `tb/segmenter/run.sh` fails if that
miss passes, which it does on the RTL with the hold.

## connector_pull at b1ccabc

The fabric transmitter of b1ccabc leaves reset one `fab_sclk` cycle later
and releases its cell FIFO slices through the lane pairs' copies, which
moves the cells again. At the committed pull settings `connector_pull` now
passes, 61 of 61, in `make -C tb/top review` from a clean checkout of
b1ccabc. The same sweep of pull settings on that build shows that the
starvation is still there:

| Pull settings | Result |
|---|---|
| 13 and 10 | pass |
| 13 and 12 | fail, port 2 drops 1 frame |
| 14 and 10 | pass |
| 14 and 12 | pass |
| 15 and 10 (committed) | pass |
| 15 and 12 | fail, port 1 drops 1 frame |
| 16 and 10 | fail, port 2 drops 5 frames |
| 16 and 12 | fail, port 1 drops 3 frames |
| 17 and 10 | pass |
| 17 and 12 | fail, port 1 drops 3 frames |

Each failing run fails the same three checks (58 of 61). The sweep was run
with the review build's model and the plusargs of `connector_pull` changed
by hand, and is not a target of the repository.

