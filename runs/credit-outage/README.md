# Credit outage and the check of kept taps

`connector_pull` failed 56 of 61 on the three-class image (af7d89d), ports
1 to 3 dropping 2, 6 and 1 frames for want of rows. Each pull stopped the
credit clock for 10 us, and the receiver then swept its sampling phase for
19.16 us before the scheduler could send its SYNC and wait for every
counter. The specification now adds up such an outage (Rates and sizes,
Credit outage, with `doc/derivations/outage.py`). Two pulls of 71.7 us
each need 142.2 us of line time in the port buffers, and ports 1 to 3 hold
132.8 us of their frame mix. The fabric carries only 7.3 percent more than
the six ports bring, so the 16 us between the pulls regains 1.3 us.

## Fix

After a crd_rx reset or a loss of alignment, the receiver first checks the
taps of the last training at the four positions of a run centred on them,
and keeps them when both lanes pass (specification, Credit link, Sampling
phase training, and design review case A47). The check takes 867
`crd_sclk` cycles (5.78 us) against the sweep's 2,874. A failed check adds
582 cycles before the sweep, and character errors still start a full sweep.
The taps are held on the board reset alone. CREDIT_TRAINING bit 30 shows
checked taps. Each pull's outage falls to 53 to 59 us, most of it the
refresh of every counter after the SYNC:

```
[91.5 us] connector back, 7 cells lost in it (7 reaching card 12), far end in epoch 66
[97.9 us] credit link up 5.832 us after crd_rx left reset
PASS pull 1: cells reach card 12 again 48 us after the connector is back (1 SYNC)
```

## What is left

The case still fails. With evenly drained ports the two pulls need 115.5 us
of 132.8 us, but the drops come 19 to 43 us after data resumes. A monitor of
each port's rows and admission answers (a copy of the testbench, not
committed) showed every port's head waiting for 33 cells of card 12 after
the second pull, one grant per port in turn, and ports 1 to 3, with 10 to
12 maximum frames in their first part, draining little faster than they
fill while ports 0, 4 and 5 empty:

```
ROWS 212.0 us: 373 486 500 402 244 278 full 0 0 0 0 0 0
ROWS 228.0 us: 98 396 441 414 244 278 full 0 0 1 0 0 0
ROWS 252.0 us: 0 396 471 392 142 97 full 0 1 2 0 0 0
```

At the far end's refresh limit of 64 us no training rule rides through two
pulls 16 us apart, because they need 155.1 us with no training at all. A
scheduler that resumes each counter once it is refreshed would take up to
38.4 us off each pull at the testbench's far end. It is in the scheduler
and was not tried.

## Before and after

Runs of af7d89d use the testbenches of 0ea32a9 where marked.

| Run | af7d89d | 0ea32a9 |
|---|---|---|
| `tb/fabric` (Verilator and Icarus) | 12 of 15 with the new benches | 15 of 15, no listed miss |
| `tb_credit_training` | 17 of 20, link 6 back 19.220 us after each crd_rx reset | 20 of 20, 5.840 us kept, 23.100 us after a move of half a bit |
| `tb_credit_phase` (75 ps steps) | 438 of 507 | 507 of 507, retraining 5.720 to 5.760 us |
| `lost_credit_link_trained` | 61 of 63, 19.212 us after the outage | 63 of 63, 5.832 us |
| `lost_credit_link`, `credit_wide_eye` | not run | 52 of 52, 46 of 46 |
| `make -C tb/top test` | not run | 4 of 4 |
| `reset_crd_rx`, `alone_crd_rx`, `alone_host` | not run | 50 of 50, 57 of 57, 61 of 61 |
| `connector_pull` (15/10) | 56 of 61, ports 1 to 3 drop 2, 6, 1 | 57 of 61, ports 1 and 2 drop 1, 2 |
| `connector_pull_16_10` | 56 of 61, ports 1 to 3 drop 3, 10, 2 | 57 of 61, ports 1 and 2 drop 1, 2 |
| `connector-sweep` | all ten fail (known issue, b69f1e0) | all ten fail, 57 or 58 of 61, port 2 drops 2 or 3 and port 1 drops 1 at six settings |

## Out-of-context timing

`flow/ooc_fabric.sh` with seeds 1 and 2 on 0ea32a9 and seed 1 on af7d89d,
and the same nextpnr command on the script's `credit_rx.json` for the other
seeds:

| Seed | af7d89d crd_sclk (MHz) | 0ea32a9 crd_sclk (MHz) |
|---|---|---|
| 1 | 207.81 | 189.97, FAIL |
| 2 | 186.57, FAIL | 193.46, FAIL |
| 3 | 207.99 | 207.43 |
| 4 | 218.96 | 204.12 |

The receiver grew from 1,511 to 1,538 TRELLIS_COMB and 1,248 to 1,288
TRELLIS_FF. The worst path on seed 1 is still the start skew compare into
`column_refused`, 2.18 ns of logic and 3.09 ns of routing (2.63 ns on
af7d89d), and on seed 2 a lane's `take_index` into a clock enable, 1.29 ns
of logic and 3.87 ns of routing. Neither passes through the check, so the
200 MHz target is missed on the routing of paths that were already at the
margin. A form that moved the taps into the chosen registers on the board
reset reached 184.54, 213.31, 198.49 and 196.31 MHz and was not kept.
`fabric_tx` is unchanged, and its `fab_sclk` misses 200 MHz as before, 194.93
MHz on seed 1 of both trees and 185.53 MHz on seed 2.

## Not run

Place and route of the full image, `make ci` as a whole, the rest of the
review and host sets, the planted, coverage and netlist runs, and
`make -C tb/fabric sweep`.

## Check of five positions

Review cases A48 to A50 found three faults in the check and the budget at
0ea32a9. The check judged the four positions from 6 taps below the kept
tap to 6 above, which puts a tap only 1.5 positions inside what passed. In
`tb_credit_check` a far end 0.10 ns later with the budget's narrowest
window kept tap 54 in a window of taps 48 to 69, and after the 0.10 ns
drift it lay 2 taps (0.05 ns) inside it, where a sweep takes tap 58 and
keeps 0.10 ns. `TRAIN_CHOOSE` also copied the kept taps into the chosen
registers after a failed check, so CREDIT_TRAINING showed them through the
sweep. The outage budget gave 58.4 us for two outages, which holds for the
65-byte hold with `connector_pull`'s regain but not for 1,793-byte frames
(58.28 us), and Credit link still spoke of 130 us in the packet buffers.

The check now judges five positions, from 8 taps below the kept tap to 8
above, and a lane whose kept tap is below 8 skips the position below tap 0
(50461b1). A tap that passes keeps 0.10 ns after the drift, the smallest
margin that the budget's scan finds for a sweep, and the kept taps reach
CREDIT_TRAINING only when the check passes. The specification gives
58.2 us and 115.6 us (c7f0d68), and `outage.py --check` now takes a
ride-through figure unrounded.

```
PASS link 0 back 23.640 us after a crd_rx reset with the far end 0.10 ns later, the failed check and a sweep (86063a3a)
PASS link 0 tap 58 after the check keeps 0.10 ns (4 taps) after the drift, taps 52 to 73
PASS link 1 CREDIT_TRAINING reads zero in the sweep after the failed check, no taps chosen (00000000)
```

The wider check costs 81 `crd_sclk` cycles (0.54 us) in every outage that
it ends, and the same in a check that fails:

| Figure | 0ea32a9 | 50461b1 |
|---|---|---|
| check that passes | 867 cycles, 5.78 us | 948 cycles, 6.32 us |
| failed check before the sweep | 582 cycles, 3.88 us | 663 cycles, 4.42 us |
| one outage at the far end's refresh limit | `D` + 73.96 us | `D` + 74.50 us |
| two pulls of `connector_pull`, 10 us down, against 132.8 us | 115.5 us | 116.5 us |
| the same, 12 us down | 119.5 us | 120.5 us |
| the same, 10 us down at the refresh limit | 166.7 us | 167.7 us |

## Runs at 50461b1

`connector_pull` is unchanged at 57 of 61, each pull's link back 6.372 us
after the PLL locks:

```
[98.5 us] credit link up 6.372 us after crd_rx left reset
PASS pull 1: cells reach card 12 again 49 us after the connector is back (1 SYNC)
[173.9 us] credit link up 6.372 us after crd_rx left reset
PASS pull 2: cells reach card 12 again 45 us after the connector is back (1 SYNC)
  port 1 dropped 1 frames for want of buffer
  port 2 dropped 2 frames for want of buffer
```

| Run | 0ea32a9 | 50461b1 |
|---|---|---|
| `tb_credit_check`, bench of 50461b1 (Verilator) | 16 of 28 | 28 of 28, and in Icarus |
| `make -C tb/fabric test` | 15 of 15 | 17 of 17, no listed miss |
| `tb_credit_training` | 20 of 20, link 6 back 5.840 and 23.100 us | 20 of 20, 6.380 and 23.640 us |
| `tb_credit_phase` (75 ps steps) | 507 of 507, retraining 5.720 to 5.760 us | 507 of 507, 6.260 to 6.300 us |
| `lost_credit_link_trained` | 63 of 63, 5.832 us | 63 of 63, 6.372 us |
| `lost_credit_link`, `credit_wide_eye` | 52 of 52, 46 of 46 | 52 of 52, 46 of 46 |
| `make -C tb/top test` | 4 of 4 | 4 of 4 |
| `connector_pull` (15/10) | 57 of 61, ports 1 and 2 drop 1, 2 | 57 of 61, ports 1 and 2 drop 1, 2 |
| `connector-sweep` | all ten fail, 57 or 58 of 61, port 2 drops 2 or 3 and port 1 drops 1 at six settings | all ten fail, 57 of 61 at seven settings and 58 at 13/12, 14/10 and 14/12, port 2 drops 2 or 3 and port 1 drops 1 at the seven |
| `reset_crd_rx`, `alone_crd_rx`, `alone_host` | 50 of 50, 57 of 57, 61 of 61 | 50 of 50, 57 of 57, 61 of 61 |
| `outage.py --check` | 6 of 8 at 9eae6d8 | 9 of 9 |
| pytest | not run | 118 of 118 |

The receiver of 9eae6d8 is that of 0ea32a9. The first row ran the bench as
it stands on a copy of that receiver. Its other failures there are the
shorter check's times and link 6's check positions.

`flow/ooc_fabric.sh` at 50461b1, all four seeds through the script:

| Seed | 0ea32a9 crd_sclk (MHz) | 50461b1 crd_sclk (MHz) |
|---|---|---|
| 1 | 189.97, FAIL | 190.44, FAIL |
| 2 | 193.46, FAIL | 189.79, FAIL |
| 3 | 207.43 | 204.08 |
| 4 | 204.12 | 210.39 |

The receiver has 1,532 TRELLIS_COMB and 1,288 TRELLIS_FF (1,538 and 1,288
at 0ea32a9). The worst path on seed 1 is the queue head into
`column_crc_both`, 1.48 ns of logic and 3.78 ns of routing, and on seed 2
a path from the training's counters through its state decode back into a
counter, 1.48 ns of logic and 3.79 ns of routing. The out-of-context run
passes the delay through, so the flops that drive the delay's controls,
`check_low` among them, are trimmed and not timed there. The 200 MHz
target stays missed on seeds 1 and 2.

The sweep's port 1 drops one frame at one setting more than at 0ea32a9,
which may come from the 0.54 us added to each pull. That was not traced.
The drops come after data resumes, as before (known issue of
`connector_pull`, cases A39, A46 and A47).

Not run: place and route of the full image, `make ci` as a whole, the rest
of the review and host sets, the planted, coverage and netlist runs, and
`make -C tb/fabric sweep`.
