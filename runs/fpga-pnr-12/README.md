# The three-class image, first placements

Runs X1 and X2 place and route the three-class image for the first time.
The netlist is that of the release 1.0 RTL with three unicast classes, the
RTL of f64ec30 (192 unicast queues, 1,216 residue entries). Every run is
`flow/pnr.sh` with the committed LPF, the static placer and router2 with the
alternate weights, seeds side by side on a machine that was running
simulations beside them.

Synthesis: 43,494 LUT4, 3,174 CCU2C, 1,421 DPR16X4, 30,826 FF and 145
DP16KD, packed into 60,251 of 83,640 logic cells (72 percent, 67 percent for
the two-class image of W14).

## Run X1: no floorplan change

Placement estimates, which nextpnr prints before routing (W14 showed the
routed figures 5 to 60 percent above them):

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 49.26 | 47.87 | 52.15 | 50.59 |
| fab_sclk | 150.01 | 135.65 | 141.60 | 126.92 | 140.37 |
| eth_tx_clk | 125.00 | 131.23 | 115.29 | 128.11 | 127.10 |

No seed routed. Router2's overused wires fell about half as fast as in the
runs that routed:

| Run | Iteration 8 | Iteration 12 | Later |
|---|---|---|---|
| V3 of `runs/fpga-pnr-9` (two classes, routed) | 11,008 to 11,673 | 7,884 to 8,963 | routed in 643 to 1,770 iterations |
| X1 seeds 1 to 4 | 17,493 to 22,975 | 14,413 to 18,800 | seed 2: 8,007 at 50, 5,917 at 100, 5,344 at 118 |

Seed 2 was stopped at iteration 118 after 3 h 30 min, seeds 1, 3 and 4
earlier, between iterations 15 and 29, with 12,694 to 18,010 overused
wires.

A copy of seed 3 routed with `--router2-heatmap` (first three iterations)
puts a third of the overuse (23,937 of 70,881 units at iteration 3) in the
fabric strip at x 106 to 127, most of it above y 60. The unit picture of
seed 1 shows why: the scheduler, now 20,598 placed cells against 15,473 in
W14, spills into the top of the strip, which holds 6,570 of its cells
beside 4,160 of the fabric's. The rest of the overuse lies on the
packers' and residue store's rows, as in the two-class runs.

![placement by unit, X1 seed 1](units-three-class-seed1.png)

![congestion, X1 seed 3, iteration 3](congestion-three-class-seed3-iteration3.png)

## Run X2: the scheduler in a region

X2 held the scheduler in a region at x 50 to 99, y 13 to 93, out of the
strip. The region took 16,913 of its 30,000 LUT sites for the scheduler
alone. It made both figures worse, so it is not committed:

| Seed | Overused wires at iteration 1, X1 | X2 | core_clk estimate, X1 | X2 |
|---|---|---|---|---|
| 1 | 52,465 | 71,543 | 49.26 | 41.09 |
| 3 | 53,205 | 70,144 | 52.15 | 42.92 |
| 4 | 52,515 | 68,214 | 50.59 | 40.81 |

![placement by unit, X2 seed 1](units-scheduler-region-seed1.png)

## Run X3: the netlist of 5c6b1c2

A first attempt on the netlist of 43cb408 stopped in the floorplan: the
phase training had taken the credit receiver to 1,743 of the credit
region's 2,280 LUT sites, past the fill limit of `flow/regions.py`
(`regions: refused: credits is fuller than 75 percent in TRELLIS_COMB`).
Commit 5c6b1c2 widens the region to x 2 to 26, where it fills 47 percent.

X3's netlist also has the scheduler's shared refill steps, decoded queue
flags and registered charge (a38ff31), each packer part's own merge copies
(77e6b04), the admission set-aside and the credit receiver's training.
Synthesis: 44,068 LUT4, 3,359 CCU2C, 1,434 DPR16X4, 31,353 FF and 145
DP16KD, packed into 61,461 of 83,640 logic cells. The scheduler took
19,334 placed cells on seed 1 (20,598 in X1), 6,852 of them still in the
top of the strip, and the segmenter arbiter 1,379 (425).

| Figure | X1 seeds 1 to 4 | X3 seeds 1 to 3 |
|---|---|---|
| overused wires, iteration 1 | 50,292 to 53,205 | 47,861 to 47,965 |
| overused wires, iteration 8 | 17,493 to 22,975 | 13,481 to 14,155 |
| overused wires, iteration 12 | 14,413 to 18,800 | 9,847 and 10,646 (seeds 2 and 1) |
| core_clk estimate (MHz) | 47.87 to 52.15 | 41.10 to 41.96 |
| fab_sclk estimate (MHz) | 126.92 to 141.60 | 139.16 to 145.43 |

The overuse now falls almost as in the two-class runs that routed (V3 of
`runs/fpga-pnr-9`: 7,884 to 8,963 at iteration 12), but the core clock
estimate is a sixth lower. At 01:35, 3 h 40 min after the start, seeds 1 to
3 were still routing: seed 1 had come down to 182 overused wires at
iteration 984 (653 at iteration 594), seeds 2 and 3 had about 1,000 and
1,200 at iterations 730 and 480. X3 has no routed figure yet.

![placement by unit, X3 seed 1](units-5c6b1c2-seed1.png)

## What follows

The scheduler is the unit that grew: 11,822 LUT4 alone with three classes
(scheduler top 5,046, three credit banks of 1,616 each, cell buffer 1,909,
synthesized with hierarchy), against the estimate's 3,500 LUTs. Packed
tighter it congests the core, and placed freely it congests the strip. The
smaller structure of a38ff31 saved 925 LUT4 of it. Token counts in
distributed RAM are the next step, and the core clock's worst paths in X3
have still to be read.

Not checked: no routed figure of any clock, no hold, crossing or I/O report,
and no bitstream exists for the three-class image.
