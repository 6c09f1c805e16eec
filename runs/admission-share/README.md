# Admission set-aside for a waiting large packet

A port whose head is a maximum packet (33 cells) waited without bound at a
busy card's cap, because the cells that the card freed went to 3-cell and
4-cell packets of other ports (design review case A36,
`runs/admission-hold`). The hold of c642fae fixed that but made a small
packet wait behind the maximum packet's 33 cells of drain, and `slow_share`
dropped 136 of port 1's frames with it.

## Rule

The scheduler keeps one set-aside entry per port. The first port answered
wait for a card (or for the multicast cap) with more than 3 cells opens an
entry, and every second cell that the card frees adds one to it, up to the
port's count. Other ports are granted only if the usage plus their cells
fits under the cap less that entry. A grant or drop to the port, or a cap
written below its count, closes it. No grant takes the usage above the cap,
as before, so the cap arguments of the specification stand. The owner waits for at most 66 freed
cells, and a 64-byte frame behind it, with no third port competing, for at
most 12, each plus the flush cells that arrive meanwhile (specification,
Rates and sizes, Admission waits). The arbiter now passes the asking port
(`admit_port`). The scheduler opens and closes entries in the cycle after
the answer, from the request fields that the arbiter holds until then, so
nothing is added behind the grant decision.

The rules compared in `doc/derivations/admission.py` (commit f7e996a):

| Figure | Present | Hold | Overshoot | Set-aside |
|---|---|---|---|---|
| unit case, longest large wait, cycles (bound 648) | 429 | 66 | 146 | 256 |
| `slow_share`, port 1 frames dropped | 0 | 53 | 0 | 0 |
| `slow_share`, port 1 longest wait, us | 7.2 | 11.5 | 7.2 | 18.7 |
| `in_phase`, longest wait, us | 11.8 | 2.7 | 11.6 | 11.6 |
| `connector_pull`, ten settings, longest wait, us | 85.7 | 18.5 | 51.3 | 46.2 |
| largest usage above a cap, cells | 0 | 0 | 33 | 0 |

The model is not cycle-exact. It does not reproduce the RTL's drops in
`connector_pull` under the present rule.

## Before and after

Release 1.0 is df05014. Its scheduler was run in `tb/scheduler` with only
the `admit_port` input added and unused.

| Run | Release 1.0 | 5c0fa3a to the last commit |
|---|---|---|
| `connector_pull` at 16/10, 13/12, 15/12, 16/12, 17/12 (after/down, us) | fail 58 of 61 each, port 2 drops 5 and 1, port 1 drops 1, 3 and 3 | pass 61 of 61 |
| `connector_pull` at the other five settings | pass (`runs/admission-hold`, not run again) | pass 61 of 61 |
| `tb/segmenter`, large packets at a busy card's cap | 1,598 cycles against 648, listed miss (36 of 37 with the miss) | 293 cycles, 37 of 37, no listed miss |
| `tb/scheduler` `admission_share`, longest large wait in cells sent | 3,216, 1 large packet granted | 65 (66 with three classes) against 70 |
| `tb/scheduler` `admission_multicast` | 1,071, 1 large packet granted | 64 against 70 |
| `tb/scheduler` `admission_share`, longest small wait in cells sent | 95 | 384 (190 with three classes), no check |

The last row is review case A39. Small ports that compete for the half
that the set-aside leaves race for it as they did under the plain rule,
and with the test's drain in step with the round robin one port lost
often.

`admission_low_cap` (a cap of 32 written while a 33-cell packet owns a
set-aside) passes, and it fails on a copy of the RTL that keeps the entry
open (no small packet granted after the write). A first form in which any
waiting request opened an entry let 3-cell requests take it in turn ahead of
the 33-cell one, which then waited 91 cells sent (case A37).

## Runs on the final RTL

| Run | Result |
|---|---|
| `make lint check-core docs` | clean |
| `tb/scheduler/run.sh`, `CLASSES=3`, `LIBRARY=fpga` | 24 of 24 each |
| `tb/scheduler/run_icarus.sh` | 2 of 2, after the admission task was moved below the integers it uses (Icarus refused it at ecbe482) |
| `sh tb/segmenter/run.sh` | 37 of 37 |
| `make -C tb/residue_stress test`, `tb/group_write` | 30 of 30, 15 of 15 |
| `make -C tb/top test` | 4 of 4 |
| `make -C tb/top full` | 3 of 3: 9.494, 11.048 and 11.623 M cells/s, as at release 1.0 |
| `connector_pull` at ten pull settings | 10 of 10, card 12 at 11.622 M cells/s at the committed setting |
| `make -C tb/top review` | 20 of 20, `slow_share` 45 of 45, `slow_card` 45 of 45, `in_phase` 44 of 44, `connector_pull` 61 of 61 |
| `make -C tb/top host` | 17 of 17 |
| `make -C tb/top x-check` | 2 of 2 |

## Out-of-context timing

`sh flow/ooc_scheduler.sh` and `sh flow/ooc_segmenter.sh segmenter 1`,
seed 1, against 66.7 MHz. The release 1.0 figures were run beside them on
the same machine.

| Unit | Release 1.0 | With the set-aside |
|---|---|---|
| scheduler, two classes | 80.16 MHz, 11,864 TRELLIS_COMB, 3,057 FF | 75.95 MHz, 12,532 TRELLIS_COMB, 3,183 FF |
| scheduler, three classes | 71.91 MHz, 15,115 TRELLIS_COMB, 3,846 FF | 70.59 MHz, 15,868 TRELLIS_COMB, 3,972 FF |
| segmenter (at 5c0fa3a, unchanged since) | 72.82 MHz, 18,496 LUT4, 10,766 FF | 75.91 MHz, 18,447 LUT4, 10,766 FF |

The worst scheduler path of the two-class builds runs from `select_card`
into a token count (3.61 ns logic), and that of the three-class build with
the set-aside from `picked_class` in the dequeue (3.11 ns logic). None of
the set-aside is on them. The segmenter's worst paths are in the unicast
packer on both builds, as before:

```
Info:   clk-to-q  0.40  0.40 Source select_card_TRELLIS_FF_Q_3.Q
Info: 3.61 ns logic, 9.55 ns routing
Info: Max frequency for clock 'clk': 75.95 MHz (PASS at 66.70 MHz)
```

The admission path starts at the arbiter's request registers, which are
ports of both out-of-context runs, so neither run times it. The set-aside
adds a compare of the six entries' cards with `admit_card` and a subtraction
from the cap, in parallel with the usage table read, ahead of the same final
compare. Only place and route of the full image times that path, and it was
not run.

## Full image, seed 1

`make pnr SEEDS=1` synthesized the whole image to 40,986 LUT4, 3,205 CCU2C,
30,156 FF and 145 DP16KD (40,496, 3,123, 30,029 and 145 at b1ccabc). The run
was terminated by a signal from outside it during routing, after 65 minutes
on a loaded machine, at router2 iteration 737 with 241 wires still
overused, so it gives no routed figure. The placement estimate of `core_clk`
was 51.46 MHz, which is not a timing result.

```
Info:     iter=737 wires=1143517 overused=241 overuse=241 archfail=NA
Terminated
error: build/fpga/report-seed1.json not found
```

## Not run

A completed place and route of the full image, `make ci` as a whole, the planted,
coverage and netlist runs, the three-class top level and seeds
other than 1. Hold was not checked in the out-of-context runs.
