# Lookup out-of-context timing

The target is 66.7 MHz, a third above the 50 MHz core clock. Each run is
`SEED=n sh flow/ooc_lookup.sh`, which synthesizes the lookup with its
wrappers (`synth_ecp5 -nowidelut`), places and routes it with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8` and
takes the frequency that nextpnr reports after routing.

## Result

| Seed | Before (routed) | After (routed) |
|---|---|---|
| 1 | 65.35 MHz FAIL | 73.16 MHz PASS |
| 2 | 64.07 MHz FAIL | 69.72 MHz PASS |
| 3 | 65.40 MHz FAIL | 71.21 MHz PASS |

The lookup takes 3,186 logic cells and 192 RAMW cells (the group class
array in distributed RAM) after the change.

## Cause and fix

The worst path before the change ran from the address table's block RAM
output through both way compares and the hit-way select into the group class
array, and on through its 64-to-1 read tree into `result_class`. Synthesis
had merged the two class reads (one per way) into one read whose address is
the hit way's group, so the class read waited for the compare. Way 1 now
reads its own copy of the class array, so both class reads start from the
block RAM output and the compare only selects between them.

```
Before, seed 2
Info:   clk-to-q  4.26  4.26 Source address_table.lane_memory[0].memory.0.0.DOB17
Info:      logic  0.18  9.45 Source hit_result_LUT4_Z.F
Info:      logic  0.18 10.55 Source group_class.0.18$DPRAM_COMB0.F
Info:      setup  0.00 15.61 Source lookup_class_TRELLIS_FF_Q.DI
After, seed 2
Info:   clk-to-q  4.26  4.26 Source group_table.lane_memory[0].memory.0.0.DOB3
Info:      setup  0.00 14.34 Source ecc_uncorrectable_seen_TRELLIS_FF_Q.DI
Info: 6.24 ns logic, 8.10 ns routing
```

The worst path is now the group table's SECDED decode into the error flag.
The first form of the script took the last frequency line that nextpnr
prints as information, which after a failing route is the placement
estimate. The script now reads only the lines after routing, where a
failing clock is printed as an error.

## Group class words

The group class moved from two bits to a 6-bit word with distance 4 between classes (commit 1e75bb9), in both class arrays, read by a majority of three copies per class bit. The runs were made with the same script on seeds 1 and 2. The before figures are the committed RTL of cda98fd run again, because the tools and the lookup have changed since the table above.

| Seed | Before, cda98fd | After, 1e75bb9 |
|---|---|---|
| 1 | 80.50 MHz PASS | 73.23 MHz PASS |
| 2 | 80.38 MHz PASS | 75.20 MHz PASS |

| Cells (yosys, seed 1) | Before | After |
|---|---|---|
| LUT4 | 1,710 | 2,499 |
| CCU2C | 102 | 134 |
| TRELLIS_DPR16X4 | 192 | 384 |
| TRELLIS_FF | 651 | 741 |
| nextpnr TRELLIS_COMB | 3,096 | 5,109 |

The first form of the decoder picked the nearest of the four valid words by counting differing bits, which yosys built with carry chains after the class read. It routed at 62.48 and 61.82 MHz on seeds 1 and 2, with the path from the address table through the class array and two CCU2C into `lookup_class`. The decoder now takes each class bit as the majority of its three copies, one LUT4 after the read, and flags the error from a syndrome that only reaches registers. The worst path on seed 1 now runs from the address table's block RAM through the way 1 class array's read tree and the majority into `lookup_class`:

```
Info:   clk-to-q  4.10  4.10 Source address_table.inferred.lane_memory[1].memory.0.1.DOA15
Info:      setup  0.00  13.65 Source lookup_class_TRELLIS_FF_Q_1.DI
Info: 5.72 ns logic, 7.94 ns routing
```

The class arrays take twice the distributed RAM, because a 6-bit word needs two DPR16X4 per 16 rows where two bits took one, and the host's read of the class (GROUP_COMMAND and MISS_ACTION) keeps a third copy of the first array, as it did before. Seed 3 was not run.

## Class double error answers drop

A lookup that hits a group whose class word has a double error now answers
drop, and a miss answers drop while the default group's class was read with
one (commit f295e2a). The syndrome's error flag therefore reaches
`lookup_drop` and `lookup_class`, where before it reached only the error
counters. Both seeds were run with the same script, and the before figures
are those of 1e75bb9 above.

| Seed | Before, 1e75bb9 | After, f295e2a |
|---|---|---|
| 1 | 73.23 MHz PASS | 73.14 MHz PASS |
| 2 | 75.20 MHz PASS | 72.28 MHz PASS |

| Cells (yosys, seed 1) | Before | After |
|---|---|---|
| LUT4 | 2,499 | 2,514 |
| CCU2C | 134 | 134 |
| TRELLIS_DPR16X4 | 384 | 384 |
| TRELLIS_FF | 741 | 742 |
| nextpnr TRELLIS_COMB | 5,109 | 5,124 |

The worst path on both seeds still starts at the address table's block RAM
and runs through a class array's read tree. It now ends on `lookup_drop`
(seed 1) or `lookup_class` (seed 2), one LUT4 after the majority:

```
Seed 1
Info:   clk-to-q  4.10  4.10 Source address_table.inferred.lane_memory[1].memory.0.1.DOA15
Info:      setup  0.00  13.67 Source lookup_drop_TRELLIS_FF_Q.DI
Info: 5.90 ns logic, 7.77 ns routing
Seed 2
Info:   clk-to-q  4.10  4.10 Source address_table.inferred.lane_memory[0].memory.0.1.DOA13
Info:      setup  0.00  13.84 Source lookup_class_TRELLIS_FF_Q_1.DI
Info: 5.90 ns logic, 7.94 ns routing
```

Seed 2 lost 2.9 MHz and keeps 5.6 MHz over the target. Seeds 3 and 4 and
the three-class lookup were not run.

## Address table read through the output register

At a3d765f the address table is read through the DP16KD output register,
and a lookup is answered three cycles after its request (specification,
Lookup). The block RAM's 4.1 ns clock-to-output without the register had
started every worst path above. `flow/ooc_lookup.sh`, seed 1: 79.08 MHz
(was 73.14 at f295e2a), 2,462 LUT4, 134 CCU2C, 384 TRELLIS_DPR16X4 and 795
TRELLIS_FF. The worst path now starts on the group table, which the
scheduler's bitmap reads still take in two cycles, and runs through the
SECDED correction into the error flag:

```
Info:   clk-to-q  4.26  4.26 Source group_table.inferred.lane_memory[0].memory.0.1.DOB10
Info:      setup  0.00  12.65 Source ecc_corrected_seen_TRELLIS_FF_Q.DI
Info: 5.88 ns logic, 6.76 ns routing
```

Seeds 2 to 4 were not run.
