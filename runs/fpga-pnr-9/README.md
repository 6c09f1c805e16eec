# Block RAM floorplans, the USB bridge region and four seeds of the final netlist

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
| V2 | 1d8531d | committed, packet buffers free | 1 to 4 | see below |
| V3 | ed37ab0 | V2 and the USB bridge region | 1 to 4 | see below |

Overused wires at router iterations 8 and 12, and the placement estimates
that nextpnr prints before routing (not routed figures):

| Run | Iteration 8 | Iteration 12 | core_clk (MHz) | usb_clk (MHz) |
|---|---|---|---|---|
| C of `runs/fpga-pnr-8` | 11,922 to 13,692 | 9,311 to 10,542 | 45.96 to 48.74 | 57.77 to 64.73 |
| D | 13,142 to 13,982 | 10,085 to 10,352 (seeds 2, 3, 4, 6) | 35.77 to 40.63 | 66.88 to 83.49 |
| F2 | 12,842 to 13,839 | 9,317 to 10,423 | 44.71 to 45.96 | 65.25 to 74.27 |
| V1 | 11,666 to 12,856 | 7,849 to 9,078 | 42.80 to 46.89 | 50.53 to 66.05 |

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

## What failed or went unchecked

- Runs D, F2 and V1 were stopped once their first iterations had decided
  the floorplan question, or once the netlist had been superseded by the
  lookup fix of 1d8531d (V1). None of them routed.
- F2 ran from an uncommitted change to `flow/floorplan.py`, recorded here
  only.
