# Cell FIFO slices by lane pair, and the fab_tx release tree

Run W8 of `runs/fpga-pnr-10` (netlist of 99d89a0) met every clock on seed 4
and missed `fab_sclk` on seeds 1 to 3. Its worst fabric paths all ran inside
one lane whose flops the placer had spread over 30 to 60 rows. Reading the
W8 placements showed why. A lane's five bytes came from five of the eight
cell FIFO slices, because each slice held 36 bits of a beat in cell byte
order, so every lane pulled on every slice and the whole transmitter settled
as one blob in the middle of the strip: lane 0, whose pins are at y 11, had
its median flop at y 49, and each slice spread from y 24 to 93. Every run
below is `flow/pnr.sh` with the committed LPF, the static placer and router2
with the alternate weights, seeds side by side.

## Fixes in W11 (netlist of 391f038)

- Each slice is 48 bits wide and holds only the bytes of lanes 2s and 2s+1
  (header bytes stored once for each half of the lanes), so a lane pair's
  FIFO, slot bytes and lanes depend on no other slice.
- The lanes copy character picks that the framer decodes from its next
  column and slot, in place of one shared decode of the column that fanned
  out to all sixteen lanes (W9's worst path on three seeds).
- One release copy per lane pair (8) in place of one per group of four.

A lockstep simulation of the new transmitter against the old one (Icarus,
two random seeds of 40,000 core cycles with random cells and random resets
of both domains, one-off and not kept in the repository) found no
difference at any lane's serializer input, the counters or `cell_ready`. Two
planted copies, one with a byte taken from the wrong beat and one with the
head pick decoded from the current column, each failed it.
`tb_fabric_tx` passes 24 of 24 on Verilator and Icarus.

## Run W11: the netlist of 391f038

Synthesis: 40,544 LUT4, 3,123 CCU2C, 1,309 DPR16X4, 30,024 FF, 145 DP16KD,
packed into 56,487 of 83,640 logic cells. Seeds 2 and 4 routed (1,576 and
2,059 router iterations). Seeds 1 and 3 were stopped at router iterations
216 and 683, once W12 had been started. Their placement estimates of
`fab_sclk` were 94.93 and 104.80 MHz, against 95.49 and 96.06 MHz for the
two seeds that routed, so the estimate says little about the routed figure.

| Clock | Target (MHz) | Seed 2 | Seed 4 |
|---|---|---|---|
| core_clk | 50.00 | 53.98 | 50.12 |
| fab_sclk | 150.01 | 144.34 FAIL | 151.65 |
| crd_sclk | 150.01 | 186.12 | 184.77 |
| eth_tx_clk | 125.00 | 200.44 | 178.19 |
| sdram_clock | 100.00 | 121.70 | 104.76 |
| usb_clk | 60.00 | 92.42 | 85.59 |
| rx_clk[0..5], lowest | 125.00 | 127.11 (rx_clk[3]) | 130.12 (rx_clk[3]) |
| hold check | 0 violations | PASS | PASS |
| crossing check | every path bounded | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS |

Seed 2 moved from 129.52 MHz (W8) to 144.34 MHz, and seed 4 met every
clock again. The lanes now sit in pin order down the strip, but the top of
the strip above y 20 is still shared with the scheduler, so lanes 0 to 3
remain 15 to 25 rows below their pins.

The setup report of seed 2 lists the fabric endpoints that miss:

| Slack (ns) | Logic, routing (ns) | Path |
|---|---|---|
| -0.301 | 0.86, 6.10 | the fab_tx release synchronizer in `reset_control` at (44,16), beside the host status, to the release copy of lane pair 1 at (116,21) |
| -0.047 | 1.12, 5.59 | the framer's slot end and pending flags through four LUTs to the slot load copy of lane 5 |
| -0.018 | 0.86, 5.81 | the same release synchronizer to the copies of lane pairs 6 and 7 |
| 0.004 | 1.12, 5.54 | lane 3's column byte through the data lookup to its character parts |

The release path is also the worst fabric path of seed 4 (0.062 ns of
slack). Its synchronizer has to sit beside the host status that reads it,
and every release copy of the strip hangs off one net from there.

```
Info: Max frequency for clock              '$glbnet$fab_sclk': 151.65 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 50.12 MHz (PASS at 50.00 MHz)
crossing_check: result: PASS, report in build/fpga/crossing-seed4.txt
hold_check: result: PASS, report in build/fpga/hold-seed4.txt
io_timing: wrote build/fpga/io-timing-seed4.txt, verdict: PASS
```

(seed 4)

![placement by unit, W11 seed 4](units-391f038-seed4.png)

## Fixes in W12 (netlist of c642fae)

- The fab_tx domain is released by `fabric_release`, a synchronizer of its
  own fed by the domain's asynchronous reset request, so it can sit in the
  strip. `reset_control`'s synchronizer now only feeds the reset status.
- The release copies form a tree: two half copies, then the framer's copy
  and one copy per lane pair. Each slice's read side is released by its
  pair's copy. The domain leaves reset one `fab_sclk` cycle later than in
  W11, every lane on the same edge.
- The slot load copies take the framer's slot end flag, decoded a cycle
  early, through one LUT.
- The segmenter arbiter held later packets for a card while a port waited
  for it (design review case A36), which added a path from the scheduler's
  admission answer into six hold flops in `core_clk`.

## Runs W12 and W13: stopped

W12 (netlist of c642fae) was placed on seeds 1 to 4. Its placement estimates
were `fab_sclk` 128.95, 140.37, 120.45 and 128.11 MHz, against 94.93 to
104.80 MHz for W11, and `core_clk` 47.78, 46.78, 48.02 and 50.00 MHz,
against 50.36 to 54.79 MHz for W11. W13 was the same logic after a
declaration order fix for Icarus (13bcaaf). Its netlist differed from W12's
by 18 LUT4 in the mapping, so W12 could not stand for it. Both were stopped
in routing when the admission hold was taken out after its review
(`runs/admission-hold`), which left neither netlist to be committed.

## Run W14: the netlist of b1ccabc

b1ccabc is W12's fabric changes without the admission hold. Synthesis:
40,496 LUT4, 3,123 CCU2C, 1,309 DPR16X4, 30,029 FF, 145 DP16KD and 2
MULT18X18D, packed into 56,439 of 83,640 logic cells. All four seeds routed,
in 1,420, 1,183, 1,542 and 1,273 router iterations, from a clean clone with
an empty build folder.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 55.84 | 54.28 | 50.66 | 48.35 FAIL |
| fab_sclk | 150.01 | 163.13 | 156.96 | 151.75 | 164.88 |
| crd_sclk | 150.01 | 190.69 | 184.37 | 199.20 | 186.19 |
| eth_tx_clk | 125.00 | 185.98 | 192.23 | 183.18 | 178.44 |
| sdram_clock | 100.00 | 110.00 | 116.46 | 116.04 | 116.65 |
| usb_clk | 60.00 | 93.48 | 90.09 | 89.98 | 79.91 |
| rx_clk[0..5], lowest | 125.00 | 149.32 | 148.35 | 152.16 | 144.74 |
| hold check | 0 violations | PASS | PASS | PASS | PASS |
| crossing check | every path bounded | PASS | PASS | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS | PASS | PASS |

Seeds 1, 2 and 3 meet every clock, hold and the crossing and I/O checks.
`fab_sclk` meets on all four seeds with 1 to 10 percent to spare. The
committed seed is now 1, and `make bit` packed its bitstream.

| Clock | Seed | Slack (ns) | Logic, routing (ns) | Worst path |
|---|---|---|---|---|
| core_clk | 1 | 2.020 | 4.77, 13.15 | the arbiter's admission card through the scheduler's grant to a write enable of its granted table, 21 levels |
| core_clk | 4 | -0.691 | 2.20, 18.49 | the unicast packer's slot fill through the merge to the working residue, 6.82 ns from x 27 to x 53 and 4.97 ns on to x 92 |
| fab_sclk | 1 | 0.526 | 1.85, 4.28 | a flop of cell FIFO slice 6 through 9 levels, with a carry chain, into a framer flop that synthesis named after `taking_tail` |
| fab_sclk | 3 | 0.058 | 0.76, 5.84 | `head_ready` to the read word enable of slice 1 |
| crd_sclk | 1 | 1.412 | 1.66, 3.59 | the message CRC to its match flag |
| eth_tx_clk | 1 | 2.584 | 0.86, 4.54 | the domain release to port 5's release copy |
| sdram_clock | 1 | 0.899 | 1.66, 7.44 | the readout request synchronizer through the read count |
| usb_clk | 1 | 5.968 | 5.42, 5.28 | the SDRAM readout FIFO's block RAM output to the enable of its next block (the readout side runs in the USB clock) |
| rx_clk[5] | 1 | 1.293 | 1.84, 4.86 | port 5's captured receive data through the CRC to `crc_good`, 8 levels |

The seed 4 miss is the packers' merge path of the README's known issue 3,
not a fabric path. The fabric clock's worst paths are now the framer's
controls of the eight slices, which the lane-pair layout spreads down the
strip, with 0.06 to 0.59 ns of slack.

| Clock | W8 (99d89a0), seeds 1 to 4 | W14 (b1ccabc), seeds 1 to 4 |
|---|---|---|
| core_clk | 54.72, 55.12, 54.08, 55.53 | 55.84, 54.28, 50.66, 48.35 |
| fab_sclk | 146.31, 129.52, 133.82, 153.75 | 163.13, 156.96, 151.75, 164.88 |
| seeds meeting every clock | 4 | 1, 2, 3 |

```
Info: Max frequency for clock              '$glbnet$fab_sclk': 163.13 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 55.84 MHz (PASS at 50.00 MHz)
crossing_check: result: PASS, report in build/fpga/crossing-seed1.txt
hold_check: result: PASS, report in build/fpga/hold-seed1.txt
io_timing: wrote build/fpga/io-timing-seed1.txt, verdict: PASS
bit: ecppack seed 1
```

(seed 1)

![placement by unit, W14 seed 1](units-b1ccabc-seed1.png)

## Not checked and open

- `core_clk` on seed 4 (48.35 MHz) and its margin on seed 3 (1.3 percent):
  the packers' merge path spans the core, and the core units are placed
  without regions.
- The top of the fabric strip is still shared with the scheduler, so lanes
  0 to 3 sit below their pins. The fabric clock meets anyway.
- W11 seeds 1 and 3 and all of W12 and W13 were stopped, so their routed
  figures are not known.
