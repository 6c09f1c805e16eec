# Block RAM floorplans, the USB bridge region and four routed seeds of two netlists

The congestion map of `runs/fpga-pnr-8` left most of the overuse at the
segmenter's packers and residue store, with the ingress row read data
(`core.read_data`, 1,536 wires from the six ports' packet buffers to the
row-bus multiplexer) the largest single bus group. The packet buffers were
placed freely, spread over all four block RAM rows. Two floorplans of the
block RAMs were tried against the free placement, each on its first router
iterations, and the placement estimates of all runs showed a second,
separate problem in the USB clock. Every run is `flow/pnr.sh` with the
committed LPF, the static placer and router2 with the alternate weights.

## Runs

| Run | Netlist | Floorplan | Seeds | Outcome |
|---|---|---|---|---|
| D | 127f621 | packet buffers bit-sliced by lane in rows 82 and 70 | 1 to 6 | stopped at iteration 11 to 17 |
| F2 | b46e687 | store in rows 70 and 82, packet buffers bit-sliced in rows 46 and 22 (a trial of an uncommitted `flow/floorplan.py`) | 1 to 3 | stopped at iteration 13 to 31 |
| V1 | b46e687 | committed, packet buffers free | 1 to 4 | stopped at iteration 108 to 133 |
| V2 | 1d8531d | committed, packet buffers free | 1 to 4 | stopped at iteration 417 to 917 |
| V3 | ed37ab0 | V2 and the USB bridge region | 1 to 4 | all four routed |
| V4 | 7c4b35e | as V3 | 1 to 4 | stopped at iteration 103 to 259 |
| V5 | 68e5a61 | as V3 | 1 to 4 | all four routed |

Overused wires at router iterations 8 and 12, and the placement estimates
that nextpnr prints before routing (not routed figures):

| Run | Iteration 8 | Iteration 12 | core_clk (MHz) | usb_clk (MHz) |
|---|---|---|---|---|
| C of `runs/fpga-pnr-8` | 11,922 to 13,692 | 9,311 to 10,542 | 45.96 to 48.74 | 57.77 to 64.73 |
| D | 13,142 to 13,982 | 10,085 to 10,352 (seeds 2, 3, 4, 6) | 35.77 to 40.63 | 66.88 to 83.49 |
| F2 | 12,842 to 13,839 | 9,317 to 10,423 | 44.71 to 45.96 | 65.25 to 74.27 |
| V1 | 11,666 to 12,856 | 7,849 to 9,078 | 42.80 to 46.89 | 50.53 to 66.05 |
| V2 | not kept | 8,098 to 9,449 | 45.06 to 51.41 | 55.56 to 69.17 |
| V3 | 11,008 to 11,673 | 7,884 to 8,963 | 44.24 to 46.92 | 84.37 to 89.90 |

## Block RAM floorplans

Bit-slicing the packet buffers (run D), so that the six ports' blocks of
each 32-bit lane sit side by side and each lane's part of the multiplexer
sits beside them, did not lower the overuse. The ingress port logic stayed
at the upper left beside its Ethernet regions and lookup, across the die
from its block RAMs in row 82, and the core clock estimate fell by a fifth.
Moving the store down to rows 70 and 82 and the packet buffers up beside the
ingress logic (F2) kept the core estimate but not the overuse. Both were
dropped (b46e687), and the packet buffers are placed freely again.

![placement by unit, run D seed 1](units-127f621-seed1.png)

![placement by unit, run F2 seed 2](units-store-low-seed2.png)

## USB clock

Every run placed the USB FIFO bridge (`bridge`) at x 8 to 29, while its pins
lie at x 54 to 65 on the top edge and the trace readout FIFO, which the
bridge reads in `usb_clk`, is held in the SDRAM region at x 70 to 88. On
seed 3 of V1, 1,042 of the bridge's 1,221 cells lay at x 10 to 29. The
placement estimate of `usb_clk` fell below its 60 MHz on seeds 1 and 3 of
V1 (56.16 and 50.53 MHz). Commit ed37ab0 holds the bridge in a region at
x 40 to 69, y 2 to 12, beside its pins and the SDRAM region (run V3).

## Run V3: the netlist of 1d8531d routed

With the bridge region, seeds 1 to 4 routed in 1,119, 643, 1,179 and 1,770
router iterations (59, 34, 64 and 98 minutes of routing, the seeds side by
side with other runs beside them). Every figure below is nextpnr's routed figure and the
project's checks after routing (`flow/pnr.sh`).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 55.51 | 52.46 | 51.84 | 55.43 |
| fab_sclk | 150.01 | 147.60 FAIL | 136.46 FAIL | 172.92 | 150.58 |
| crd_sclk | 150.01 | 155.91 | 161.71 | 144.80 FAIL | 159.72 |
| eth_tx_clk | 125.00 | 213.68 | 206.57 | 221.68 | 225.02 |
| sdram_clock | 100.00 | 101.01 | 100.96 | 96.25 FAIL | 95.04 FAIL |
| usb_clk | 60.00 | 90.23 | 91.57 | 86.93 | 86.32 |
| rx_clk[0..5], lowest | 125.00 | 136.07 | 128.60 | 129.82 | 115.46 FAIL (rx_clk[3]) |
| hold check | 0 violations | PASS | PASS | PASS | PASS |
| crossing check | every path bounded | PASS | PASS | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS | PASS | PASS |

The core clock meets its 50 MHz on every routed seed for the first time
(48.84 at best in `runs/fpga-pnr-7`), with the lookup and receive bridge
reads through their block RAM output registers. Utilization: 54,185 of
83,640 LUT4s, 28,644 flip-flops, 145 of 208 DP16KD.

Worst path of each failing clock (from `setup-seed<n>.txt`):

| Seed | Clock | Slack (ns) | Logic, routing (ns) | Levels | Path |
|---|---|---|---|---|---|
| 2 | fab_sclk | -0.675 | 0.575, 6.756 | 1 | `pending_full` through the slot load enable to the CE of 576 slot flops |
| 1 | fab_sclk | -0.127 | 0.575, 6.208 | 1 | a cell FIFO slice's write-released synchronizer to the read word enable of another slice |
| 3 | sdram_clock | -0.406 | 2.837, 7.559 | 16 | `write_count` through the ring arithmetic to `accept_read` |
| 3 | crd_sclk | -0.253 | 1.655, 5.254 | 7 | lane alignment to the credit queue's shift enable |
| 4 | sdram_clock | -0.567 | 3.000, 7.557 | 18 | `read_count` through the ring arithmetic to `accept_unread` |
| 4 | rx_clk[3] | -0.679 | 1.655, 7.014 | 7 | the MAC's frame length to the receive bridge's write pointer enable |

The worst core path on seed 2 is an ingress port's frame counter, 0.923 ns
of slack over 17 levels. Hold slack is 0.048 ns or more in every clock on
seed 1, against the 0.3 ns skew allowance.

![placement by unit, V3 seed 1](units-ed37ab0-seed1.png)

## Fixes in V4

- The slot register is loaded in sixteen parts, one for each lane's bytes,
  each through its own registered copy of the load enable, computed a cycle
  early (64525f9).
- Each cell FIFO slice keeps its own pointers and read enables (7c4b35e).
  Synthesis had merged the eight identical slices' control into one copy.
- Two review cases found by a review of the trace and lookup changes are
  fixed in the RTL (aac7e0a), and the edge clock start sequencers are
  released through a `sync_cell` (023abac), which the crossing check,
  extended to asynchronous resets from pads, now requires.

The SDRAM clock's ring arithmetic (16 to 22 levels, 0.08 ns of slack on
seeds 1 and 2) and the credit queue enable are not changed in V4.

## Run V4 and the fixes in V5

V4's placement estimates of `fab_sclk` fell to 68.37 to 96.64 MHz on seeds
1 to 4, against 116.96 to 158.00 MHz on V3. The fabric transmitter alone,
with the slices kept in their own hierarchy, reached 212.22 MHz
(`flow/ooc_fabric.sh`, seed 1), so the loss came from the full image. The
same netlist without the slices' hierarchy, placed alone on seed 1 with
`--no-route`, gave back 124.16 MHz. V4 was stopped, and commit 84273b1
flattens the slices again. The merged control of the slices stays, and on
V3 seed 4 it was the worst `fab_sclk` path, with 0.012 ns of slack (a
slice's read release synchronizer to another slice's read pointer reset).

V5 (68e5a61) keeps the slot load copies and the review fixes, and registers
the SDRAM controller's readout ring arithmetic in two steps, the difference
of the counts first and the window's choice second. No readout request is
accepted in `WRITE_CLOSE`, the one cycle in which the second step still
holds the counts from before the last write (`tb/trace` 60 of 60).

## Run V5: the netlist of 68e5a61

All four seeds routed, in 1,276, 1,433, 1,528 and 779 router iterations (35,
65, 69 and 32 minutes of routing, side by side with the regression runs of
the same commit). Utilization: 54,138 of 83,640 LUT4s, 28,741 flip-flops,
145 of 208 DP16KD.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 52.92 | 49.99 FAIL | 51.24 | 55.51 |
| fab_sclk | 150.01 | 157.43 | 163.64 | 154.37 | 142.23 FAIL |
| crd_sclk | 150.01 | 148.02 FAIL | 122.59 FAIL | 138.91 FAIL | 142.45 FAIL |
| eth_tx_clk | 125.00 | 179.92 | 181.36 | 194.89 | 181.36 |
| sdram_clock | 100.00 | 112.55 | 113.58 | 119.69 | 101.35 |
| usb_clk | 60.00 | 91.63 | 80.75 | 97.62 | 90.37 |
| rx_clk[0..5], lowest | 125.00 | 132.33 | 130.86 | 131.29 | 132.52 |
| hold check | 0 violations | PASS | PASS | PASS | PASS |
| crossing check | every path bounded | PASS | PASS | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS | PASS | PASS |

The SDRAM clock now meets on every seed (95.04 to 101.01 MHz on V3, 101.35
to 119.69 MHz here), and the slot load copies moved the fabric clock's
worst path elsewhere. Seed 1 meets every clock but `crd_sclk`, which misses
by 1.3 percent, and `crd_sclk` misses on all four seeds. No seed closes, so
`make bit` stops.

| Seed | Clock | Slack (ns) | Logic, routing (ns) | Levels | Path |
|---|---|---|---|---|---|
| 1 | crd_sclk | -0.100 | 2.015, 4.741 | 9 | the head of lane 1's deskew queue through the start compare and pop to the queue's shift enable |
| 2 | crd_sclk | -1.509 | 1.835, 6.330 | 8 | the same, from lane 0's head |
| 3 | crd_sclk | -0.551 | 2.015, 5.192 | 9 | the same |
| 4 | crd_sclk | -0.375 | 2.015, 5.016 | 9 | the same |
| 2 | core_clk | -0.015 | 0.862, 19.143 | 1 | the core reset release to a credit receiver flop in the credit region at the lower left |
| 4 | fab_sclk | -0.410 | 0.862, 6.204 | 1 | slice 0's read release synchronizer to the reset of another slice's pointer, the merged slice control |

The credit receiver's deskew queue decides its pop from the two heads'
comparison with the start character and shifts 80 flops with it, inside a
region that its cells fill to 55 percent. The next step is to store the
start flag with each queue entry when it is appended, so the pop needs two
levels, and to release the core reset of the credit receiver's core clock
side through a copy of its own beside it.

![placement by unit, V5 seed 1](units-68e5a61-seed1.png)

## What failed or went unchecked

- Runs D, F2 and V1 were stopped once their first iterations had decided
  the floorplan question, or once the netlist had been superseded by the
  lookup fix of 1d8531d (V1). None of them routed. V2 was stopped when V3
  had shown the bridge region's effect.
- F2 ran from an uncommitted change to `flow/floorplan.py`, recorded here
  only, and the seed 1 placement without the slices' hierarchy (V4) from an
  uncommitted change to `rtl/fpga/fabric_tx.v`, committed afterwards as
  84273b1.
- No seed of V3 or V5 meets every clock, so there is no bitstream.
- The two-step ring arithmetic of the SDRAM controller (68e5a61) was not
  reviewed by a second engineer. `tb/trace` (60 of 60) and the top-level
  trace, host and full-length cases pass on it.
- The routed figures are nextpnr's. The receive clocks' figures are written
  before `flow/global_clocks.py` routes the five receive clocks that nextpnr
  skips (README, known issue on the skipped global clocks).
