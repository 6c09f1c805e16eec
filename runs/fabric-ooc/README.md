# Fabric link out-of-context timing

`flow/ooc_fabric.sh` synthesizes `fabric_tx` and `credit_rx` alone with
`synth_ecp5 -nowidelut` and places and routes each with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`. The
150 MHz gear clocks are constrained to 200 MHz and the core clock to 66.7 MHz,
a third above their own rates. No allow-fail option is used, so a missed
clock fails the script. `SEED` picks the placer seed and `BUILD` the output
folder.

An out-of-context run has no pads, so the ODDRX2F and IDDRX2F are replaced
by stand-ins that keep their SCLK-side capture flops. The fabric paths into
and out of the gearing are timed. The ECLK side of the gearing and the pad
timing are not, and they wait for the full-chip run.

## Result

Every clock met on all four seeds, but the gear clocks have little margin.
The worst is 200.6 MHz against 200 MHz.

| Seed | fabric_tx fab_sclk (MHz) | fabric_tx core_clk (MHz) | credit_rx crd_sclk (MHz) | credit_rx core_clk (MHz) |
|---|---|---|---|---|
| 1 | 204.37 | 117.80 | 200.60 | 230.89 |
| 2 | 208.51 | 125.55 | 201.45 | 222.22 |
| 3 | 205.51 | 124.10 | 201.86 | 226.96 |
| 4 | 202.68 | 133.26 | 203.83 | 235.46 |

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| fabric_tx | 3,771 | 4,588 | 72 | 0 |
| credit_rx | 974 | 749 | 14 | 0 |

The two units use about 4,750 LUTs of the 7,000 that the fabric link row of
the estimate allows. The cell FIFO takes no block RAM, which leaves the 8
DP16KD of its row in the resource table unused.

## What decided the design

The first build reached 137 MHz on `fab_sclk` and 103 MHz on `crd_sclk`.
Every step below was a cause found in the critical path report and a change
to the RTL. Figures are seed 1 unless marked.

| Step | fab_sclk (MHz) | Critical path after the step |
|---|---|---|
| Encoder in the disparity loop, one character per strobe | 137.2 | disparity, 8b/10b encoder, code register (9 LUTs) |
| Codes for both disparities found a cycle ahead | 136.4 | the encoder alone is 8 LUTs deep |
| Encoder written as tables with balance columns | 150.7 | encoder, 7 LUTs |
| Encoder split into a registered lookup half and a select half, FIFO in distributed RAM | 153.3 | column strobe fanout to the 576-bit slot register |
| Strobes decoded a cycle early into flops | 162.8 | lookup, 7 LUTs once flattened into the design |
| Lookup kept as its own hierarchy | 182.3 | lookup, 5 LUTs |
| No lookup part wider than six inputs | 169.2 | gear word select fanout |
| Gear as a shift register, phase decodes in flops | 184.9 | FIFO read enable from the pending flag |
| Head request on a register | 166.6 | FIFO read enable to 288 read-word flops |
| Cell FIFO as four 72-bit slices in step | 180.6 | column choice logic shared by all lanes |
| Character choice decoded a cycle early in each lane | 187.2 | pending cell load enable from read_valid |
| Pending cell loaded on register enables only | 190.7 | read request gated by the valid of every slice |
| Read request on registers only | 200.4 | seeds 2 and 3 gave 163.9 and 197.0, inside the FIFO |
| Read words staged in flops with no enable | 198.5 | FIFO read enable to its read word, 2.2 ns of routing |
| Cell FIFO as eight 36-bit slices | 194.5 | character register to lookup, 1.3 ns of routing first |
| Character copied once before the lookup | 204.4 | lookup to its register, 4.9 ns |

The cell FIFO was first put in DP16KD. The block RAM output without its
register has a clock-to-out of 4.26 ns, which with 1.9 ns of routing to the
pending cell left no room at 5 ns, so the FIFO moved to distributed RAM.

| Step | crd_sclk (MHz) | Critical path after the step |
|---|---|---|
| CRC-8 over 56 bits in one cycle | 103.2 | message register, CRC, FIFO write |
| CRC updated per column, code checked over three stages | 176.0 | character lookup to the k flag |
| Decoder lookup in its own hierarchy, k taken from the 6b forms | 177.0 | comma search, slip decision, code register |
| Comma flags found a cycle early, gearbox written with cases | 183.4 | slip decision to the code register (199.1 at seed 2) |
| Character taken a cycle after the decision | 200.6 | deskew queue to the message register |

Yosys 0.69 failed an assertion in its state machine extraction on the
register that holds the chosen offset. The register carries
`fsm_encoding = "none"`, and the run went through.

Lines from the seed 1 reports:

```
Info: Max frequency for clock 'core_clk': 117.80 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'fab_sclk': 204.37 MHz (PASS at 200.00 MHz)
Info: 1.29 ns logic, 3.60 ns routing
Info: Max frequency for clock 'core_clk': 230.89 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'crd_sclk': 200.60 MHz (PASS at 200.00 MHz)
Info: 1.29 ns logic, 3.69 ns routing
```

The lines come from `pnr_fabric_tx.log` and `pnr_credit_rx.log` of seed 1.
The third line of each unit is the split of its worst gear-clock path.

## Not checked

The ECLK side of the ODDRX2F and IDDRX2F, the pads and the clock network are
not timed here. The resource figures are those of nextpnr for the unit alone.
The margin on the gear clocks is under 5% on every seed, so placement in the
full design can take it away. The paths that limited the runs lie in the
encoder lookup, the credit gearbox decision and the read enable inside
`async_fifo`.

## Lane copies and a data-only encoder table

At 6a05e86 each lane copies its five slot bytes and its strobes from the
framer into its own flops, and looks up data bytes only, taking the parts of
K28.5 and K28.0 as constants. The table had been five LUT levels deep on the
K flag alone (`runs/fpga-pnr-7`). `flow/ooc_fabric.sh` on seeds 1 and 2:

| Clock (MHz) | Target | a3d765f, seed 1 | 6a05e86, seed 1 | 6a05e86, seed 2 |
|---|---|---|---|---|
| fab_sclk | 200 | 198.77 FAIL | 204.33 | 203.09 |
| core_clk (fabric_tx) | 66.7 | 119.77 | 113.43 | 108.23 |
| crd_sclk | 200 | 201.49 | 201.49 | 211.86 |

At a3d765f (lane copies, full table) the worst path was still the table,
`lanes[14].column_character` to `character_parts` in five LUT levels (1.29 ns
logic, 3.74 ns routing). At 6a05e86 the table has left the worst paths, and
seed 1's worst `fab_sclk` path is a cell FIFO slice's read enable:

```
Info:   clk-to-q  0.40  0.40 Source cell_fifo[6].slice_fifo.read_gray_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.89 Source cell_fifo[6].slice_fifo.distributed_ram.read_word_TRELLIS_FF_Q_9.CE
Info: 1.12 ns logic, 3.78 ns routing
```

The credit receiver is unchanged, and its figures differ from the earlier
ones only by seed. Seeds 3 and 4 were not run.

## Beat enable copies and the credit receiver's pop, CRC share and CRC compare

`flow/ooc_fabric.sh` after the changes of `runs/fpga-pnr-10`. At 9996852 the
credit receiver's deskew queue pops from flops. At 56049dc each cell FIFO
slice of the fabric transmitter has its own copy of the beat load enables,
and each credit column carries its share of the CRC. At 954261b the CRC byte
is compared as the last column arrives. The fabric transmitter is the same
at 56049dc and 954261b.

| Clock (MHz) | Target | 9996852, seed 1 | 9996852, seed 2 | 56049dc, seed 1 | 56049dc, seed 2 | 56049dc, seed 3 | 954261b, seed 1 | 954261b, seed 3 |
|---|---|---|---|---|---|---|---|---|
| fab_sclk | 200 | 189.57 FAIL | 214.09 | 206.06 | 210.88 | 208.33 | 206.06 | 208.33 |
| core_clk (fabric_tx) | 66.7 | 113.05 | 118.79 | 117.00 | 114.81 | 109.46 | 117.00 | 109.46 |
| crd_sclk | 200 | 217.16 | 203.05 | 198.77 FAIL | 204.37 | 189.43 FAIL | 230.89 | 221.04 |
| core_clk (credit_rx) | 66.7 | 216.03 | 205.21 | 235.46 | 208.38 | 207.08 | 223.02 | 209.78 |

At 56049dc the fabric transmitter meets 200 MHz on seeds 1 to 3, its worst
path again a lane's encoder table (`lanes[15].column_byte` to
`character_parts`, 1.12 ns logic, 3.74 ns routing, seed 1). The credit
receiver's worst path on seed 3 ran from `message_crc` through the compare
with the CRC byte into the lost-message count `unanswered` (1.85 ns logic,
3.42 ns routing), which the compare at the last column removed. Seed 2 of
954261b was not run.

## Credit receiver alignment, deskew window and phase training

`flow/ooc_fabric.sh` on seed 1, and on seed 2 for 84ac242. At 1f56e1c the credit lane is framed at
the take stage and carries `aligned` and its bit offset along its pipeline,
and each deskew entry carries a 7-bit stamp whose difference refuses start
columns 20 bits or more apart. The phase training adds the sweep state
machine and the training word's handshake to the core clock at 84ac242, where
the script also stands a pass-through in for the DELAYF, so
the flops that drive LOADN and MOVE are trimmed and not timed here. The
fabric transmitter is unchanged since 391f038.

| Clock (MHz) | Target | 1f56e1c, seed 1 | 84ac242, seed 1 | 84ac242, seed 2 | ebc003c, seed 1 |
|---|---|---|---|---|---|
| crd_sclk | 200 | 218.87 | 212.99 | 205.72 | 207.81 |
| core_clk (credit_rx) | 66.7 | 215.56 | 238.27 | 223.31 | 223.16 |
| host_clk (credit_rx) | 80 | 514.14 | 443.07 | 544.66 | 456.41 |
| fab_sclk | 200 | 199.32 FAIL | 194.93 FAIL | 185.53 FAIL | 194.93 FAIL |
| core_clk (fabric_tx) | 66.7 | 111.52 | 106.92 | 115.55 | 106.92 |

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| credit_rx at 1f56e1c | 1,146 | 1,045 | 14 |
| credit_rx at 84ac242 | 1,452 | 1,225 | 14 |
| credit_rx at ebc003c | 1,511 | 1,248 | 14 |

At ebc003c the training takes a run at either end of the sweep, refuses a
run under four positions and retrains after four character errors in 1,024
cycles, and the parser counts errored columns between messages. The open run
at position 31 is compared with the best run through a flop set a cycle
ahead, as the other runs are. Seed 1 of c8d454f, whose credit receiver is
that of 84ac242, was run again beside it and gave the same 212.99 MHz. The
worst `crd_sclk` path at ebc003c is still the start skew compare into
`column_refused` (2.18 ns logic, 2.63 ns routing against 2.52 ns at
84ac242), so the 5.18 MHz lost comes from its routing. An earlier build of the same change, before the
count was kept off the rest of a dropped message, reached 200.72 MHz on
seed 1 with the same worst path. Seeds 2 to 4 were not run at ebc003c.

A later rule that let a run inside the sweep win a tie with a run from
position 0 (c2da0f7) added two compares to the flop that is set a cycle
ahead. On seed 1 it gave 190.37 MHz, FAIL, with the same start skew path
and 3.06 ns of routing, and 1,520 TRELLIS_COMB. The rule was reverted, so
the committed receiver is that of ebc003c. The start skew compare decides
`crd_sclk` on every run of this record, between 190.37 and 218.87 MHz with
the routing alone.

The first build of the training reached 191.86 MHz on `crd_sclk`, its worst
path the run length subtraction and compare into the best run's enables
(1.48 ns logic, 3.74 ns routing). The run length is now counted, and the
compare with the best run is registered a cycle ahead. The worst path is
then the start skew compare, from a deskew queue stamp through the 7-bit
subtraction into `column_refused`:

```
Info:   clk-to-q  0.40  0.40 Source queue[0]_TRELLIS_FF_Q_12.Q
Info:      setup  0.00  4.70 Source column_refused_TRELLIS_FF_Q.DI
Info: 2.18 ns logic, 2.52 ns routing
```

The script fails on every run, because `fab_sclk` of the unchanged fabric
transmitter misses 200 MHz on seed 1. The earlier record met it at 954261b,
before the lane-pair slices of 391f038, and the two runs differ only in
the stand-in file that the script writes. Seeds 3 and 4 were not run, and the
full image has not been placed with either credit receiver.
