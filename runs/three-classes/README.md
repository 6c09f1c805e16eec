# Three-class image

The image now has three traffic classes: `FIC_CLASSES` is 3 by default in
`fic_top`, and the far end of the top-level testbench is built with the same
count. The cases map VLAN priorities 6 and 7 to class 0, 4 and 5 to class 1
and 0 to 3 to class 2, so untagged frames are class 2, and the mixed cases
add group 700 of class 2. The runs below were made on the RTL of f64ec30
(the same `rtl/` and `flow/` as the final commit of this record), each in
its own build folder, up to three simulations side by side on a machine
shared with other work. The times are wall-clock times on that machine.

## Results

| Run | Result | Figures | Time (s) |
|---|---|---|---|
| `make pytest` | 116 passed | class 2 packing, entries, per-queue reassembly and the three-way map added | 1 |
| `make model` | 4 of 4 | 54,916, 1,035,321, 1,119,665 and 2,100,890 states, as at release 1.0 | 293 |
| `make -C tb/residue_stress test` | 58 of 58 | store 5, two classes 25, three classes 28 (the three `last_class_bank` cases added) | 135 |
| `make -C tb/residue_stress seeds` | 30 of 30 seeds | 28 of 28 cases on each seed; in the `last_class_bank` cases 135 to 189 multicast writes buffered behind a unicast write of the same bank, no write stall, no lost or reordered cell | 739 |
| `sh tb/segmenter/run.sh` | 36 checks, the listed miss only | laps 192, 1,024 and 1,584 cycles against 192, 1,024 and 1,593; cap case longest wait 1,942 cycles against 648 (known miss) | 78 |
| `CLASSES=2 sh tb/segmenter/run.sh` | 36 checks, the listed miss only | laps 128, 1,024 and 1,589; cap case longest wait 1,598 | 76 |
| `make -C tb/scheduler test` | 21 of 21 | three classes | 64 |
| `make -C tb/top test` | 4 of 4 | short_mix 46, alternating 44, multicast_class 45, core_reset 56 | |
| `make -C tb/top review` | 18 of 20, then 20 of 20 | `trace_trigger` and `trace_start` failed one check each, then passed 54 of 54 with the class 2 filter (below); `connector_pull` 61 of 61, `trace_ring` 57 of 57 | |
| `make -C tb/top host` | 17 of 17 | `host_paths` 97 of 97 with CLASS_MAP class 3 refused | |
| `make -C tb/top planted` | 14 of 14 caught | | |
| `make -C tb/top x-check` | 2 of 2 | every control output known | |
| `make -C tb/top full` | 3 of 3, no loss | 64-byte frames 9.473 M cells/s, mix 11.336 M cells/s, 2,000-byte frames 11.623 M cells/s | 236 |
| `make -C tb/top trace-full` | 57 of 57 | 11,487 records read back, readout 6.332 M records/s beside the traffic, ring written at 9.465 M records/s | 250 |
| `make -C tb/netlist netlist` | `short_mix` 46 of 46 | 43,494 LUT4, 3,174 CCU2C, 1,421 DPR16X4, 30,826 FF, 145 DP16KD in the netlist | 897 build, 81 run |
| `make synth` and `make pack-check` | pass | 43,494 LUT4, 3,174 CCU2C, 1,421 DPR16X4, 30,826 FF, 145 DP16KD, 2 MULT18X18D; 60,251 of 83,640 logic cells (72 percent) | 549, 16 |
| `make synth-classes2` | pass | 40,496 LUT4, 3,123 CCU2C, 1,309 DPR16X4, 30,029 FF, 145 DP16KD, 56,439 logic cells, the figures of release 1.0 | 336 |

The test, review, host, planted and x-check targets ran as one
`make -C tb/top JOBS=2 -j3` in 2,368 s. Line coverage ran with `JOBS=2` in
1,342 s after a build of 317 s: 97.9 percent (3,690 of 3,768 lines) over
40 of 40 cases.

## make ci

`.ci/run` ran twice on a clean clone with an empty build folder and an
empty HOME, and passed every stage both times, against 1,081 and 1,167 s for
release 1.0.

| Commit | Load average | Synthesis ended | Stages before the planted faults | Planted faults | Total (s) |
|---|---|---|---|---|---|
| 3b61540 | 14 to 20 | 620 s | 739 s | 717 s | 1,456 |
| 8aa14fb | 10 to 15 | 465 s | 522 s | 723 s | 1,245 |

The two commits have the same `rtl/`, `flow/`, `tb/` and Makefiles. The
planted faults take about 720 s in both runs, most of it in `tb/fabric`,
which they run twice under Icarus (baseline and fault 3, about six minutes
each). Neither the faults nor `tb/fabric` depend on the class count. The
stages before them end 522 to 739 s after the start, with the three-class
synthesis on or near the critical path. CI now runs the residue stress with
two and with three classes, and the segmenter and scheduler unit tests with
three.

Class 2 is the largest class in the line-rate runs, because untagged frames
take it:

| Run | Unicast cells, classes 0, 1, 2 | Multicast cells, classes 0, 1, 2 |
|---|---|---|
| `full_64` | 391, 380, 1,166 | 199, 225, 199 |
| `full_mix` | 499, 509, 2,137 | 329, 238, 462 |
| `full_max` | 665, 756, 2,227 | 345, 251, 282 |
| `trace_full` | 1,802, 1,761, 5,140 | 889, 933, 961 |

## Trace trigger case

`trace_trigger` and `trace_start` failed one check each on the first run:

```
trace check: FAIL the trigger header passes the filter, so its record number is defined
```

The case keeps one class and requires the sixth unicast cell of card 30,
the trigger, to pass the filter. Its frames were first given priorities 1, 5
and 7, and the sixth card 30 cell was then of another class than the one
kept. With the frames of release 1.0 again (priorities 1 and 5), the sixth
card 30 cell is priority 1, which is class 2 under the three-way map, so the
filter now keeps class 2 (FILTER_VALUE 0x2000000000000000). Both cases then
passed 54 of 54: TRIGGER_INDEX 17, MATCHES 6, 58 records, the filter
dropping 78 headers and three earlier matches of class 1 counted but not
recorded. The check itself is unchanged.

## Testbench changes

The credit checks read every class of a card, so class 2's limit minus sent
is compared with the far end's free space as the other classes are. The
`host_paths` refusal of a CLASS_MAP write now writes class `CLASSES` (3),
because class 2 is legal in the image. The segmenter unit test took two
classes for granted in its priorities, in the entry of its ECC injection
and in the unicast lap. Its first three-class run failed the injection, the
double-error loss and the unicast lap (the flushed entries were looked for
in the wrong class) and passed after those were made to follow the class
count.

## Not run

- Place and route of the three-class netlist. It packs into 72 percent of
  the logic cells against 67 percent for two classes.
- The top-level testbench with two classes. `tb/top` builds the class
  count from `FIC_CLASSES`, but no case was run with it set to 2.
- `tb/lookup` and `tb/group_write` still build two classes, and the
  out-of-context scheduler and lookup scripts default to two.
