# Segmenter out-of-context timing

The target is 66.7 MHz, a third above the 50 MHz core clock, on the LFE5U-85F
grade 8. Each run synthesizes with `yosys synth_ecp5 -nowidelut` on the FPGA
wrappers and places and routes with `nextpnr-ecp5 --out-of-context --85k
--package CABGA381 --speed 8`. You repeat a run with
`sh flow/ooc_segmenter.sh [top] [seed]`, where the top is `segmenter` (the
default), `residue_store` or `packer`, and the run writes to
`build/segmenter/ooc-<top>-c<classes>-s<seed>/`. `CLASSES` sets the class
count of the segmenter (3 unless given). Runs 1 to 4 were made with an
earlier form of the script that took only the segmenter, and runs 1 to 17
with two classes, before the script took the class count.

## Result

The segmenter as a whole meets the target on seeds 1 to 3 since run 16,
where the wide registers of the packers and the store load from register
copies of their decisions. With three classes it meets it on seeds 1 to 3 in
runs 18 to 21. The residue store alone and one packer alone
meet it with room to spare. Run 7 takes 6,000 LUT4 out of the residue store
without changing what it does.

| Run | Top | LUT4 | FF | DP16KD | Fmax | Status |
|---|---|---|---|---|---|---|
| 1 | segmenter, first RTL | 40,276 | 22,547 | 51 | 27.6 MHz placed | routing stopped |
| 2 | segmenter, registered requests | 39,262 | 22,595 | 51 | 46.6 MHz placed | router2 did not converge |
| 3 | segmenter, W copy in the packer | 43,228 | 23,639 | 51 | 47.5 MHz placed | placement only |
| 4 | segmenter, shared copy bus | 39,625 | 23,639 | 51 | 50.7 MHz routed | FAIL, 37.0 MHz placed |
| 5 | residue_store alone | 19,187 | 12,090 | 48 | 86.0 MHz routed | PASS |
| 6 | multicast packer alone | 9,133 | 5,178 | 0 | 85.3 MHz routed | PASS |
| 7 | residue_store alone, smaller store | 13,168 | 9,801 | 48 | 77.2 MHz routed | PASS |
| 8 | residue_store alone, one read path | 10,480 | 7,538 | 48 | 66.0 MHz routed | FAIL |
| 9 | segmenter, one read path | 30,819 | 18,691 | 51 | 44.9 MHz routed | FAIL |
| 10 | segmenter, slot loads off the compare | 30,879 | 18,691 | 51 | 47.9 MHz routed | FAIL |
| 11 | residue_store alone at 1e01eb5 | 6,025 | 2,891 | 48 | 94.5 MHz routed | PASS |
| 12 | segmenter at 1e01eb5, seeds 1 and 2 | 18,260 | 10,557 | 51 | 59.4 and 65.3 MHz routed | FAIL |
| 13 | segmenter at 1e01eb5, seed 3 | 18,260 | 10,557 | 51 | 64.0 MHz routed | FAIL |
| 14 | segmenter at 3474532, seeds 1 to 3 | 18,335 | 10,651 | 51 | 70.6, 60.6 and 66.1 MHz routed | FAIL on seeds 2 and 3 |
| 15 | segmenter at c9414e4, seeds 1 to 3 | 18,381 | 10,689 | 51 | 73.2, 77.1 and 64.1 MHz routed | FAIL on seed 3 |
| 16 | segmenter at 9e49c9d, seeds 1 to 3 | 18,442 | 10,746 | 51 | 74.7, 72.2 and 75.9 MHz routed | PASS |
| 17 | residue_store alone at 9e49c9d | 6,037 | 2,948 | 48 | 88.7 MHz routed | PASS |
| 18 | segmenter, three classes, RTL of b1ccabc, seeds 1 to 3 | 18,571 | 10,773 | 51 | 76.3, 71.5 and 71.3 MHz routed | PASS |
| 19 | segmenter, three classes, at db42819 | 18,551 | 10,773 | 51 | 74.1, 73.2 and 72.5 MHz routed | PASS |
| 20 | segmenter, three classes, at ab25faa | 18,590 | 10,781 | 51 | 71.8, 72.6 and 69.8 MHz routed | PASS |
| 21 | segmenter, three classes, at 77e6b04 | 18,995 | 10,829 | 51 | 71.3, 73.7 and 69.7 MHz routed | PASS |

"Placed" is the estimate that nextpnr prints after placement. Runs 3 and 4
differ mostly in their placement, so the estimate moves by about 10 MHz from
one placement to the next.

## Run 1 to 2

The first RTL put the in-flight compare, the store's read arbitration, the
forward search and the block RAM read enable in one cycle, and fed the write
buffer's flops from a clock-gate enable that included the read grant. The
packer also merged the first beat of a packet straight from its slot, so a
slot multiplexer sat in front of a 760-bit shifter. Run 2 registers the read
request in the packer, moves the write buffer to the core clock with its own
enables, loads the next packet's residue into the working registers as the
current one leaves S, and replaces the shifter with a 32-byte rotation and
byte enables. The estimate went from 27.6 to 46.6 MHz.

## Run 2 to 4

Runs 3 and 4 follow the rules of the residue models (a copy of W in the
packer compare, unicast reads strictly first) and take out LUTs again (one
copy bus for the slots, byte enables instead of a flush multiplexer). None of
this changed the estimate beyond placement noise. After run 4 the group check
and the age scanner register the queue-state output before they compare it.
Those two modules are in no run below, so the final RTL of the whole
segmenter has not been placed.

Router1 took 90 minutes on run 4 (183,479 arcs) and ended at 50.70 MHz,
above the 50 MHz clock but short of the 66.7 MHz target. The worst path
starts at the unicast packer's request entry, runs through the in-flight
compare and the slot-take logic and ends on a slot's clock enable. It has
2.73 ns of logic and 16.99 ns of routing, because the packer's control logic
was placed across the die, from column 5 to column 100.

```
Info: Max frequency for clock 'clk': 50.70 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_packer.r_entry_TRELLIS_FF_Q.Q
Info:    routing  2.10  9.10 Net unicast_packer.load_..._LUT4_Z_C[1] (4,43) -> (45,42)
Info:    routing  2.64  14.96 Net unicast_state.sweeping_..._LUT4 (7,45) -> (53,33)
Info:    routing  3.28  19.72 Net unicast_packer.load_..._LUT4_C_Z (47,36) -> (100,20)
Info:      setup  0.00  19.72 Source unicast_packer.slot_residue[2]_TRELLIS_FF_Q_487.CE
Info: 2.73 ns logic, 16.99 ns routing
```

About 8,000 endpoints fail, most of them by 1 to 3 ns.

## Residue store alone

The store (three banks, both read paths with forwarding and SECDED decode,
both write stages and the write buffers) routes at 85.98 MHz. Its worst path
is from the sweep flag through the read grant and the forward search to the
block RAM read address.

```
Info: Max frequency for clock 'clk': 85.98 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source sweeping_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.17 Source unicast_read_grant_LUT4_Z.F
Info:      logic  0.18  8.33 Source banks[2].bank_store.memory.read_address_LUT4_Z_2.F
Info:    routing  3.12  11.46 Net banks[2].bank_store.read_row[6] (33,23) -> (64,46)
Info: 1.47 ns logic, 10.16 ns routing
```

## Smaller residue store (run 7)

The store took 19,187 LUT4 against a segmenter estimate of 9,000. Synthesized
without flattening, the LUTs went to 576-bit multiplexers and to SECDED. Each
read port chose its forward copy from the write stage or a buffer entry when
the read was granted, chose again in the next cycle for a write accepted with
the read, and chose a third time between that copy and the three banks on
capture. The multicast port also needed the buffer of the read bank, a
1,152-bit choice over three banks. Each bank chose among the unicast stage,
its buffer head and the multicast stage, shifted its buffer, and built the
injection mask with a variable shift that mapped to a MULT18X18D.

| Item, before (not flattened, 20,932 LUT4 in all) | LUT4 |
|---|---|
| read ports, forward and capture (2) | 7,058 |
| read ports, SECDED decode (2) | 3,728 |
| banks, write choice, buffer shift and injection (3) | 6,465 |
| store top level, mostly the buffer choice by bank | 2,411 |
| write encoders (2) | 1,264 |

These changes take it down:

- The block RAM is read one cycle after the grant, from registered requests.
  By then the stages and buffers hold only writes that were pending in the
  grant cycle, so the newest copy is found by comparing flops, in one place.
  The unicast side compares only its own write stage.
- A bank drains in every cycle without a unicast write, so no more than two
  multicast writes are ever buffered in all banks together. Their data is kept
  once, in two slots shared by the banks, and nothing shifts.
- Copies, bank write data and capture are one-hot AND-OR selects. A copy that
  is not used is zero, so the capture ORs it in. The unicast stage keeps its
  row in a register of the target bank and zeros in the others, so a bank ORs
  it into its write data. A bank write now costs two LUT4 a bit instead of
  three, and a capture two instead of three.
- The injection mask touches only bits 0 and 1 of a word. An error injected in
  the grant cycle would be read from the block RAM one cycle later, where the
  old design took the clean buffered copy, so those bits are flipped back on
  capture and ECC_SINGLE and ECC_DOUBLE count as before.
- The syndromes and the correction share the cycle after the capture, which
  takes out the 576-bit syndrome register of each read port.

| Store alone | LUT4 | FF | DP16KD | Fmax routed |
|---|---|---|---|---|
| before (run 5) | 19,187 | 12,090 | 48 | 85.98 MHz |
| after (run 7) | 13,168 | 9,801 | 48 | 77.24 MHz |

The flip-flops go down as well, although the unicast stage now has three
registers. The write buffers lose 2,304 and each read port loses 576. Fmax
drops from 85.98 to 77.24 MHz and stays above the target. The worst path of run 7 runs from the unicast write stage through the drain
decision and the bank write address to the register that remembers the row
of an injected write.

```
Info: Max frequency for clock 'clk': 77.24 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_write_bank_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:    routing  2.78  9.67 Net banks[0].bank_store.memory.write_address_LUT4_Z_4_D[2] (40,3) -> (31,45)
Info:    routing  2.31  12.16 Net bank_write_row[0] (31,45) -> (38,12)
Info: 2.19 ns logic, 10.75 ns routing
```

Router1 needed 998 s for the store alone, and placement estimated
61.08 MHz, so the 576-bit buses between the banks and the read ports still
crowd the routing. The segmenter with the new store synthesizes to 33,527
LUT4 and 20,948 flip-flops (39,625 and 23,639 in run 4), but it has not been
placed, so run 4 remains the latest timing figure for the whole unit.

The new store passes the store stress, the segmenter stress with the model
counterexamples, the unit test and the four top-level cases. It was also run
beside the old store in one Verilator model for 24 random traffic patterns
(288,000 cycles, about 400,000 reads and 1,600 injected writes per seed, four
seeds), and every output matched in every cycle. That comparison is not part
of the repository. It caught a difference in ECC_SINGLE on injected writes in
its first run, which led to the flip-back above.

## Multicast packer alone

One packer routes at 85.30 MHz with `sh flow/ooc_segmenter.sh packer`. An
earlier placement of the same netlist gave 75.30 MHz, with the stream stage's
emit decision (fill plus beat bytes) driving the load enable of the cell
queue. In the run kept here the worst path is the in-flight compare at R,
which decides whether the request leaves R and so enables every slot
register.

```
Info: Max frequency for clock 'clk': 85.30 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source s_entry_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  11.72 Source slot_tag[1]_TRELLIS_FF_Q_9.CE
Info: 2.02 ns logic, 9.71 ns routing
```

## Not done

The store and one packer each pass alone, so the logic depth of either is not
the limit. Put together, the 40,000 LUTs spread over half of the device, and
short control paths such as the packer's compare at R end up with most of
their delay in routing. The best figure of the whole segmenter is therefore
50.70 MHz (run 4), and the target stays open.

The likely next steps, none of them tried yet:

- Register the decision of R (slot push, copy from E or W) so that it enables
  the slot registers one cycle later from a flop, and register the stall
  signal of each stream stage in copies, since it reaches every working, E
  and cell register of the packer.
- Register the store's read data once more on the packer side, so the
  576-bit paths between the two placements get a full cycle.
- Take LUTs out. The count is about four times the 9,000 of the estimate,
  mostly because 576-bit rows are multiplexed in many places (slot loads,
  forwarding, bank write data, read capture). Run 7 has done this for the
  store. The packers' slot loads remain. Fewer LUTs also means less spread
  and less congestion.

## One read path and the slot loads (runs 8 to 10)

Runs 8 to 10 use the static placer and router2, as the full flow now does
(`runs/fpga-pnr-3`). The two read paths of the store were merged into one
capture and SECDED decode, which takes 2,660 LUT4 and 2,263 flip-flops out
of the store. The store alone then misses the target by 0.7 MHz. Its worst
path runs from the issued row through the search of the pending writes to
the forward select, which now picks among both packers' writes and reaches
576 copy registers.

```
Info: Max frequency for clock 'clk': 65.99 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source issue_row_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  15.15 Source reader.copy_data_TRELLIS_FF_Q_45.DI
Info: 1.65 ns logic, 13.50 ns routing
```

The whole segmenter routed at 44.92 MHz in run 9. Its worst path ran from a
slot's entry through the in-flight compare and the push into a slot's
residue enable, with 20.07 ns of routing. Run 10 lets a free slot load the
copy bus in every cycle, so the slot enables no longer wait for the compare,
and reaches 47.86 MHz. Its worst path now ends on the enable of the working
residue, from the stream stage's `go` and `load` decisions, and the 504
working registers lie 64 columns from that logic.

```
Info: Max frequency for clock 'clk': 47.86 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_state.packer_read_..._TRELLIS_FF_Q_1.Q
Info:    routing  3.28 11.08 Net unicast_packer.load (34,72) -> (68,44)
Info:    routing  4.88 20.90 Net unicast_packer.go_LUT4_C_Z (65,36) -> (98,48)
Info:      setup  0.00 20.90 Source unicast_packer.merged_LUT4_Z_489_B_TRELLIS_FF_Q.CE
Info: 2.02 ns logic, 18.88 ns routing
```

The target of 66.7 MHz stays open. The next step is the one named above for
the working residue: register the stream stage's decisions in copies, each
placed with its share of the working, E and cell registers.

## Runs 11 and 12

Commit 1e01eb5 takes the extra residue copies, bypasses and forwarding out
of the packers and the store: the packers no longer keep a residue in W, the
slot register file has one write port, the cell and beat queues have no
bypass, and the store refuses a read beside a pending write instead of
forwarding it. The store alone goes from 10,480 to 6,025 LUT4 and from
66.0 to 94.5 MHz, and the segmenter from 30,879 to 18,260 LUT4 and from
47.9 to 59.4 MHz on seed 1 and 65.3 MHz on seed 2, 1.4 MHz short of the
target. The worst path of seed 2 runs from the unicast packer's request at
R through the slot choice to the write enable of the slot register file.

```
Info: Max frequency for clock 'clk': 65.30 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_packer.r_entry_TRELLIS_FF_Q_8.Q
Info:      setup  0.27  15.31 Source unicast_packer.slot_residue.0.56$DPRAM_COMB3.WRE
Info: 2.28 ns logic, 13.03 ns routing
```

Seed 1 ends on the multicast packer's merge register enables, from the slot
head (1.48 ns logic, 15.35 ns routing).

## Register copies (runs 13 to 17)

Run 13 adds seed 3 of the netlist of run 12 (63.97 MHz), so that every step
below is measured on seeds 1 to 3 side by side. The reports of runs 12 and 13
show two causes. On seeds 2 and 3 the worst path starts at the unicast
packer's request in R, runs through the in-flight compare with the slots, S
and E and the decision that the request copies from E, and ends on the write
enable of the slot register file. That is ten LUT levels, after which the
enable travels 3.1 ns to its last gate and another 4.8 ns across the 126
DPR16X4 of the register file. On seed 1 the worst path starts at the
multicast slot head, selects the head slot's wait flag and compares it with
the packet that left S, and ends on the load enable of the working residue.
That enable reaches 537 flops, and its last net alone takes 7.62 ns.

```
Info: Max frequency for clock 'clk': 63.97 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_packer.r_entry_TRELLIS_FF_Q_8.Q
Info:    routing  3.07  10.37 Net unicast_packer.slot_write_LUT4_Z_C_..._LUT4_D_Z[2] (101,47) -> (55,61)
Info:    routing  4.82  15.37 Net unicast_packer.slot_write (55,61) -> (93,49)
Info:      setup  0.27  15.63 Source unicast_packer.slot_residue.0.22$DPRAM_COMB3.WRE
Info: 2.28 ns logic, 13.35 ns routing

Info: Max frequency for clock 'clk': 59.42 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source multicast_packer.slot_head_TRELLIS_FF_Q_1.Q
Info:    routing  2.22  9.03 Net multicast_packer.slot_residue.0.0_DO_LUT4_Z_D[3] (48,79) -> (63,59)
Info:    routing  7.62  16.83 Net multicast_packer.slot_residue.0.0_DO_LUT4_Z_D_LUT4_D_Z (63,59) -> (91,71)
Info:      setup  0.00  16.83 Source multicast_packer.merged_LUT4_Z_92_B_TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 15.35 ns routing
```

The synthesized netlist of run 12 has 13 enable or clear nets that each
reach 526 to 585 flops: the working residue, E's residue, the cell queue's
entry and head in each packer, the store's unicast write stage and multicast
buffer, and the segmenter's cell output register.

Each fix splits the wide registers into four parts and gives every part its
own copy of the decision, made a cycle ahead where the pipeline allows it.
No register loads in a different cycle than before, so every fixed latency
and residue store rule stands.

- Run 14 (3474532). The slots' write port takes E's residue into the free
  tail slot in every cycle without an answer or a copy, so a request pushed
  with a final match in E finds the copy in its slot and the port no longer
  depends on the compare. The slot of each store read travels with the read,
  and a registered flag per slot says that it waits for the packet in E.
  The working residue takes the head slot whenever the head is ready, because
  a ready slot never waits, and the head-ready and idle-load flags are
  registered in one copy per part. The worst path of seed 2 moves into the
  store, from the unicast write stage through a bank's data choice to a
  block RAM data input, with 11.87 ns on the net of the choice.
- Run 15 (c9414e4). E's residue loads in four parts, each with its own copy
  of the flush flag. The cell and beat queues keep a copy of their head and
  entry flags per part, and the cell queue's entry loads whenever it is free.
  The worst path of seed 3 runs from the unicast write stage through a bank's
  write enable and the injection mask to a block RAM data input.
- Run 16 (9e49c9d). Each bank's write enable, row and data choice are
  registered a cycle ahead in the store, the data choice in four copies. The
  multicast buffer's head and tail load whenever they are free, from copies
  of registered open flags, and the unicast write stage clears its row only
  while the store sweeps.

The copies are kept apart with `(* keep *)`. In the netlist of run 16 there
are 132 copy flops: 48 in the slot port parts, 16 in the working residue
parts, 8 in the E parts and 32 in the queue parts of the two packers, and 4,
12 and 12 in the store's stage, buffer and bank parts. They were counted by
the source line of each kept block in `segmenter.json`. No packer or store
enable now reaches more than 187 flops. The segmenter's cell output register
(564 flops on `cell_load`) is the last wide enable, and it is outside these
paths.

| Run | RTL | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 12, 13 | 1e01eb5 | 18,260 | 10,557 | 59.42 MHz | 65.30 MHz | 63.97 MHz |
| 14 | 3474532, slot port and working residue | 18,335 | 10,651 | 70.61 MHz | 60.61 MHz | 66.09 MHz |
| 15 | c9414e4, E residue, cell and beat queues | 18,381 | 10,689 | 73.15 MHz | 77.05 MHz | 64.14 MHz |
| 16 | 9e49c9d, store write stage, buffer and banks | 18,442 | 10,746 | 74.72 MHz | 72.16 MHz | 75.89 MHz |

Run 16 meets the target on all three seeds. Its worst paths are data paths:
on seeds 2 and 3 the working fill through the byte enables and the emit
decision into the working residue, on seed 1 the unicast packer's write-back
row into the queue-state table's read.

```
Info: Max frequency for clock 'clk': 72.16 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source multicast_packer.slot_fill[1]_..._TRELLIS_FF_DI_2.Q
Info:    routing  6.62  12.52 Net multicast_packer.fill_out_..._LUT4_D_1_Z_LUT4_D_Z[0] (51,48) -> (10,47)
Info:      setup  0.00  13.86 Source multicast_packer.merged_LUT4_Z_123_D_TRELLIS_FF_Q.DI
Info: 1.73 ns logic, 12.13 ns routing
```

Every step was run beside committed RTL in one Verilator model (the RTL of
1e01eb5 for runs 14 and 15, 3474532 for run 16, renamed), under the segmenter unit test and the residue
stress with two and three classes on seeds 1 and 2. Every output of the
segmenter matched in every cycle (65,864 cycles in the unit test). The
comparison is not part of the repository. It was seen to fail on a planted
fault in the cell queue's entry load. The segmenter unit test, the residue
stress and both Murphi models pass after each step, `make ci` after runs 14
and 16, and the 15 review cases of the top-level testbench at 9e49c9d.

Run 17 places the store alone at 9e49c9d and reaches 88.71 MHz (94.50 MHz in
run 11). Its worst path is the SECDED decode of the read path, which these
changes leave alone, so the difference is placement.

Not checked: a packer alone was not placed again, the three-class segmenter
was not placed, and the full image was not placed with these commits.

## Three classes (runs 18 to 21)

Run 18 places the three-class segmenter (192 unicast queues, 1,216 residue
entries) at a8eac2b, whose segmenter RTL is that of release 1.0 (b1ccabc), on
seeds 1 to 3 side by side. It meets the target on every seed. The worst paths
of seeds 1 and 2 run from the unicast packer's E stage through the store's
read grant (the compare of E's row with the read row), the queue-state table's
choice between the packer's and the age scanner's index, and the 192-entry
distributed RAM read into the table's read register. Seed 3 ends in the
store's read path, the SECDED correction of the captured row.

```
Info: Max frequency for clock 'clk': 71.45 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_packer.e_valid_..._TRELLIS_FF_Q.Q
Info:    routing  1.63  6.58 Net sweep_done_LUT4_C_Z[3] (76,45) -> (78,20)
Info:    routing  4.21 10.97 Net unicast_state.read_index[1] (78,20) -> (83,24)
Info:      setup  0.00 14.00 Source unicast_state.flop_table.read_stage_TRELLIS_FF_Q_33.DI
Info: 2.02 ns logic, 11.98 ns routing
```

Each change below keeps every register's value in every cycle, or, for the
queue-state table, the data each reader takes, and none changes the packer
or store pipeline.

- Run 19 (db42819). The unicast table reads the packer and the scanner on
  two ports, each from its own index register, so the grant only enables
  the packer's read register and never reaches the table address. The
  unicast packer uses only the sequence of an entry and the scanner only its
  fill and time, so synthesis kept no more distributed RAM (526 DPR16X4
  before and after). A
  bounded check in yosys (`sat -seq 30` over a miter of the old and new
  table, 8 entries of 4 bits, free reset) showed that each reader takes the
  same data in the cycle after its grant, and it fails on a copy whose
  scanner port reads the packer's index. Seed 1 now ends in the unicast
  packer's emit decision through `flush_emitted` into the FLUSH_CELLS
  counter (3.40 ns logic, 10.10 ns routing), seed 2 in the store's SECDED
  correction through the double-error clear into a multicast packer slot,
  and seed 3 in the multicast packer's merge.
- Run 20 (ab25faa). That merge path ran from the beat and cell queues' head
  flags through `go` and `leaving` into the choice of each working residue
  part between the head slot and the merged row, with 6.16 ns on one net. The
  choice no longer waits for `go`: an idle take never meets `go`, and a part
  that loads without an idle take loads exactly when `go` is set. Each part
  keeps a copy of S's flush flag for the choice.
- Run 21 (77e6b04). Each working residue part merges its own bytes (byte
  enables, emit choice, flush) from its own copies of the working fill and
  the flush flag, and feeds both its working and its E residue part. The beat rotation
  stays shared. A yosys SAT proof shows that the merged rows, the cell
  payload and the new fill equal the old ones for every beat, fill, flush
  flag and residue, and it fails on a planted wrong byte enable. The copies
  equal the working fill and S's flush flag in every cycle, because each
  loads from the same next value with the same enable copy and reset.

| Run | RTL | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| 18 | a8eac2b, RTL of b1ccabc | 18,571 | 503 | 10,773 | 76.25 MHz | 71.45 MHz | 71.30 MHz |
| 19 | db42819, table read ports | 18,551 | 503 | 10,773 | 74.09 MHz | 73.21 MHz | 72.48 MHz |
| 20 | ab25faa, take without `go` | 18,590 | 503 | 10,781 | 71.75 MHz | 72.56 MHz | 69.84 MHz |
| 21 | 77e6b04, merge per part | 18,995 | 535 | 10,829 | 71.25 MHz | 73.73 MHz | 69.71 MHz |

Every run meets the target on seeds 1 to 3, and every run keeps 51 DP16KD
and 526 DPR16X4. Each change took the path it aimed at off the top of its
seed, but the lowest of the three seeds stays between 69.7 and 72.5 MHz,
because the next paths have about as much routing. In run 21 seeds 1 and 2
end in the store's SECDED decode, from the captured row through a word's
syndrome and correction and the OR of the eight words' error flags into
`read_single` or `read_double` (2.38 and 2.56 ns logic, 11.66 and 11.01 ns
routing). Seed 3 ends in the multicast packer's slot control, from the slot
head through the ready flags into an idle-take copy (2.56 ns logic,
11.79 ns routing). No merge path is among the worst paths of run 21.

```
Info: Max frequency for clock 'clk': 69.71 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source multicast_packer.slot_head_TRELLIS_FF_Q_1.Q
Info:    routing  3.24 10.98 Net multicast_packer.ready_next_LUT4_Z_2_B[2] (59,38) -> (57,39)
Info:    routing  1.33 13.85 Net multicast_packer.head_ready_next (58,40) -> (61,48)
Info:      setup  0.00 14.35 Source multicast_packer.working_part[2].idle_take_TRELLIS_FF_Q.M
Info: 2.56 ns logic, 11.79 ns routing
```

Runs 20 and 21 aim at the merge path that misses on seed 4 of the full image
(run W14 in `runs/fpga-pnr-11`, 18.49 ns of routing), where the working fill's
decisions had to reach all four parts of the working residue. They cost 444
LUT4, 32 CCU2C and 56 flip-flops against run 19, and whether they help the
full image is not known, because it has not been placed with them. The SECDED
path cannot be cut by copies. The flags of all eight words meet in one
register, so the next step there is a pipeline change (the double-error clear
a cycle after the data), which the residue store models would have to describe
first.

The proofs named above ran in a scratch folder and are not part of the
repository. A yosys `equiv_induct` of the whole packer before and after run
20 did not finish in 10 minutes and was stopped, so run 20 rests on the
argument given there and on the tests. After each change the segmenter unit
test passed (36 passed, 0 failed, the one failing simulation check being its
listed miss), the residue stress 30 of 30 with two classes (the store's 5
cases and the segmenter's 25) and 25 of 25 with three (`make -C
tb/residue_stress test test3`), the group write test 15 of 15, lint and the core primitive check,
and the four CI cases of the top-level testbench with two classes. Both
Murphi models and the SYNC model passed after run 21 (`make model`, 4 of
4), and so did the synthesis log check and the register copy count of the
two-class image, which now counts the flush and fill copies of both packers
(`make synth-log-check reset-copies`). Not run: the three-class top level, `make ci` as a whole, and place and
route of the full image.
