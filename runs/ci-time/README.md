# CI wall time

These runs timed `make ci` on clean clones with an empty home folder, as
`.ci/run` runs it (`make -j6 --output-sync=target ci`). Each recipe was timed
by a shell wrapper given to make as `SHELL`, and the load average was read
every 30 s. The machine has 15 cores and was shared with place-and-route
runs and other simulations throughout, so every figure carries its load.

## Cause

At af7d89d the run took 1,889 s with a load average of 2.1 to 11.1 (median
6.0). Two chains held it up, and both ran `tb/fabric`:

- `tb/fabric/run_tests.sh` took its lint, nine testbench runs and the cell
  file check one after another (745 s). The Icarus run of `tb_credit_rx`
  alone took 319 s, the Icarus runs together 427 s and the Verilator builds
  and runs 317 s.
- The planted faults started only after every other stage had finished, at
  749 s. `scripts/mutants.py` ran all the baselines first and then all the
  faults, so the baseline of `tb-fabric` (570 s) and the copy with fault 3
  in `enc_8b10b.v` (569 s) ran one after the other.

Every other stage had finished by 423 s, when the top-level testbench ended.

## Fix

No check was removed or weakened, and nothing is kept between clean clones.
Every stage still runs on its own inputs. The cell file check still reads
the file that the Icarus run of `tb_fabric_tx` wrote, now from that run's
own folder, which is emptied before each run.

| Change | Where |
|---|---|
| The fabric suite is eleven make steps, run side by side under the caller's job limit, each testbench run in its own folder. The count at the end reads every step's result file, and a step that left none fails. | `tb/fabric/run_tests.sh`, `tb/fabric/Makefile` |
| The four CI cases of the top-level testbench run side by side under the caller's job limit. | `tb/top/Makefile` |
| The planted faults run beside the other stages, and each check's baseline is queued beside its own faults in a pool of four workers (three before). | `Makefile`, `scripts/mutants.py` |
| `make ci` names its longest stages first (planted faults, synthesis, `tb-fabric`, `tb-top`), so make starts them first. | `Makefile` |

The job count of `.ci/run` stays at 6. The mutant runner's four workers each
start a make of their own, and Verilator builds its models with two or four
compiler jobs of its own, so a run at `-j6` already runs more than six
processes at its peak.

## Results

The first new run was timed per recipe on 3c25923. The others are `.ci/run`
itself, on 3c25923 and on 813e791, which adds only the exit status note of
the next section. The RTL is that of af7d89d in each.

| Run | Commit | Load average (min, median, max) | Wall time | Result |
|---|---|---|---|---|
| before, per recipe | af7d89d | 2.1, 6.0, 11.1 | 1,889 s | passed |
| after, per recipe | 3c25923 | 8.9, 14.9, 22.8 | 551 s | passed |
| after, `.ci/run` | 3c25923 | 13.0, 14.6, 20.2 | 692 s | passed |
| after, `.ci/run` | 3c25923 | 14.4, 18.3, 25.2 | 554 s | failed, see below |
| after, `.ci/run` | 813e791 | 9.3, 12.9, 24.4 | 571 s | passed |

```
ci: every stage passed
ci: make ci passed in 571 s
```

Stage times in seconds. In the second run the stages overlap, so each row
gives the start and end within the run.

| Stage | af7d89d | 3c25923, start to end |
|---|---|---|
| `mutants` (5 baselines, 5 faults) | 1,140 (749 to 1,889) | 0 to 424 |
| `tb/fabric` | 745 | 0 to 409 |
| `tb/top` (model build, four cases) | 355 (201, 154) | 0 to 459 (336, 123) |
| `synth` | 217 | 0 to 205 |
| `crossing-structure` | 32 | 509 to 542 |
| `pack-check` | 11 | 507 to 518 |
| `reset-copies` | 7 | 499 to 507 |
| `tb/residue_stress` | 129 | 449 to 526 |
| `tb/ecp5` | 107 | 410 to 498 |
| `tb/trace` | 88 | 473 to 551 |
| `hold-test` | 71 | 491 to 550 |
| `tb/scheduler` | 66 | 457 to 509 |
| `tb/group_write` | 63 | 418 to 463 |
| `tb/lookup` | 50 | 426 to 460 |
| `tb/segmenter` | 44 | 461 to 495 |
| `tb/ingress` | 27 | 424 to 446 |
| `tb/ethernet` | 19 | 412 to 427 |
| `floorplan-test` | 16 | 495 to 511 |
| `tb/netlist` | 15 | 430 to 442 |
| `cases` | 9 | 384 to 390 |
| `pytest` | 7 | 341 to 346 |
| lint, `check-core`, `docs`, `tb/coverage`, `tb/host`, `synth-log-check`, `lpf-check`, `flow-check` | 5 or less each | 5 or less each |

In the new run the small stages waited for job slots until the three runs of
`tb/fabric` (the stage, the baseline and fault 3) had thinned out, at about
400 s. The run is bound by the work of the whole set at six jobs rather
than by one chain.

## A lost simulator run

In the fourth run the Icarus run of `tb_credit_rx` in the checkout stopped
about a minute after it started, with no summary line, and the stage failed
as it must:

```
  PASS lost alignment: link down within 2 us
FAIL tb_credit_rx (Icarus) (no summary line, see ivl/tb_credit_rx.log)
14 passed, 1 failed
```

The run had not reached its time-out (900 s), the kernel log shows no
process killed for memory, and 27 GB were free a few minutes later. The
same run passed in the baseline copy of the same CI run and in every other
run, before and after the change. The cause was not found. Each run's exit status is now written to its log when it is
not zero, so the next such stop shows whether a signal ended it.

## A time-out at load 20

A clean-clone run of 4ef6c60 failed the same way, now with the exit status
in the log: the Icarus run of `tb_credit_rx` reached its 900 s time-out
(`simulator exit status 124`) while six place-and-route seeds and four
engineers' simulations shared the machine (load average 20 to 23). The run
takes 319 s on a quiet machine. The time-out of an Icarus run is now
1,800 s, and a planted fault's copy 3,600 s, so that a run on a loaded
machine is not taken for a hang. A run that passes either limit still
fails.

## Checks seen to fail

The five planted faults were caught in each of the four new runs, fault 3
by the new fabric steps (the run of 3c25923 timed per recipe):

```
fault 3 (eq-to-ne in rtl/fpga/enc_8b10b.v): caught, check tb-fabric failed as it must (exit 2)
FAIL tb_8b10b (Icarus) (1 passed, 4 failed, 4 failures not listed, 0 listed misses passing, see ivl/tb_8b10b.log)
FAIL tb_credit_rx (Icarus) (84 passed, 53 failed, 53 failures not listed, 0 listed misses passing, see ivl/tb_credit_rx.log)
7 passed, 8 failed
```

The fabric tally was also run on a removed result file (`FAIL lint (no
result, the step did not finish)`, 10 passed, 1 failed). One step was run
with an `iverilog` that cannot start and once with a `vvp` that ends on
SIGTERM (`simulator exit status 143`), and each gave `FAIL tb_8b10b
(Icarus) (no summary line, ...)`. The tally failed with exit status 1 in
each case.

## Not checked

The baseline copies of `tb-fabric`, `tb-lookup` and `tb-trace` repeat work
that the unit stage does on the same files, about 860 s of step time in the
run of 3c25923. They stay, because they show that each check passes on a
copy of the tracked files alone. No run was made at another job count.

`make -C tb/fabric sweep`, outside CI, still takes its three runs in turn,
each in the new run folder. It was run once on 813e791 and passed 3 of 3 in
478 s. The script run alone, which takes the eleven steps in turn, passed 15
of 15 in 549 s on 813e791.
