# Full image with registered block RAM reads and lane copies

The worst paths of `runs/fpga-pnr-7` were fixed in the RTL between a3d765f
and 3825ea6. The lookup reads its address table through the DP16KD output
register and answers in three cycles, the receive bridge words pass a
two-entry register stage, and each fabric lane copies its slot bytes and
strobes and looks up data bytes only. Alone, the lookup reaches 79.08 MHz
(`runs/lookup-ooc`) and the fabric transmitter 204.33 and 203.09 MHz on
`fab_sclk` (`runs/fabric-ooc`). The full image was then placed and routed
with `make pnr`, each run with its seeds side by side.

## Runs

| Run | Netlist | Fabric region | Seeds | Outcome |
|---|---|---|---|---|
| A | 6a05e86 | x 112 to 124 (13 tiles) | 1 to 6 | stopped in routing, seeds 5 and 6 early |
| B | 3825ea6 | x 112 to 124 | 1 to 4 | stopped in routing |
| C | 3825ea6 | x 106 to 124 (19 tiles), 2e4cbf6 | 1 to 6 | see below |

Runs A and B did not come near a route. Router2 took 3 to 8 minutes an
iteration and still had these overused wires when they were stopped:

| Seed | Run A, iteration: overused wires | Run B, iteration: overused wires |
|---|---|---|
| 1 | 15: 16,040 | 14: 16,609 |
| 2 | 16: 15,648 | 10: 20,064 |
| 3 | 18: 13,992 | 11: 18,061 |
| 4 | 25: 10,926 | 5: 30,212 |

The netlist of e64845a had routed on seeds 1 to 3 with the same flow
(`runs/fpga-pnr-7`). The new netlist holds about 2,000 more logic cells
(55,998 of 83,640 after packing), 960 flops of them in the lane copies.

## Cause

Router2's congestion map (seed 1 of 3825ea6 placed and routed once more
with `--router2-heatmap`, first iteration, drawn by
`flow/render_congestion.py`) puts the densest overuse
in the fabric strip, x 112 to 119 across y 16 to 64. The fabric nets carry
16,733 of the 101,895 units of overuse, next only to the segmenter and the
scheduler, and the nets with the most are the 576-bit slot path and its
copies (`slot_data` 2,177, `lane_bytes` 1,815, `read_stage` 1,590, the cell
FIFO read data 1,313, `character_parts` 1,207). The strip was 13 tiles wide
and its flops filled 61 percent of the sites. A second hot spot lies at x 20
to 35, y 18 to 22, beside block RAM row 22.

![congestion, first iteration, 3825ea6 seed 1](congestion-3825ea6-seed1.png)

## Fix

Commit 2e4cbf6 widens the fabric region to x 106 to 124 (flops at 42
percent of the sites) and narrows the right Ethernet regions to x 100 to
105, which still hold their two block RAMs each. On the same netlist the
placement estimate of `fab_sclk` rose from 75.02 to 116.96 MHz (run B) to
123.21 to 145.33 MHz (run C), and router2 came down much faster:

| Seed | Run B, iteration 8 | Run C, iteration 8 |
|---|---|---|
| 1 | 20,895 | 11,922 |
| 2 | 22,232 | 13,692 |
| 3 | 20,921 | 12,542 |

![placement by unit, run B seed 1](units-3825ea6-seed1.png)

## Run C

Run C ran seeds 1 to 4 side by side, seeds 5 and 6 from about twenty
minutes later, with one clean-clone CI run and one congestion-map run
beside them. Router2 came down to a few hundred overused wires on most
seeds and then lost ground, as runs 2 and 3 of `runs/fpga-pnr-6` had done
with the same weights, and no seed finished routing before the run was
recorded:

| Seed | Lowest overused wires, at iteration | Last iteration recorded |
|---|---|---|
| 1 | 604 at 395 | 692 at 414 |
| 2 | 491 at 435 | 1,252 at 569 |
| 3 | 20 at 633 | 810 at 1032 |
| 4 | 1,922 at 226 | 2,370 at 234 |
| 5 | 1,057 at 298 | 1,370 at 418 |
| 6 | 1,051 at 293 | 1,134 at 297 |

Seed 3 came within 20 overused wires at iteration 633 and then rose again.
Placement estimates of run C, which nextpnr prints before routing and which
are not the routed figures: `core_clk` 45.96 to 48.74 MHz, `fab_sclk` 123.21
to 145.33 MHz, `usb_clk` 57.77 to 64.73 MHz, `eth_tx_clk` 109.05 MHz on
seed 1 (seeds 1 to 4). The `usb_clk` estimate had been 80.17 to 84.37 MHz
in run A, and its routed figure in `runs/fpga-pnr-7` was 81.39 to 85.40
MHz. Why the estimate fell is not known yet.

A congestion map of run C's netlist and floorplan, seed 1 routed once more
with `--router2-heatmap` and stopped at iteration 49 (8,406 units of
overuse), shows the overuse gone from the fabric strip, whose nets now
carry 256 units. Most of what is left lies at x 64 to 88, y 16 to 40, on the
segmenter's packer nets (4,390), the ingress ports' nets (976) and the
ingress row read data (783).

![congestion, iteration 49, 2e4cbf6 seed 1](congestion-2e4cbf6-seed1-iteration49.png)

![placement by unit, run C seed 3](units-2e4cbf6-seed3.png)

## What failed or went unchecked

- No seed of the new netlist routed, so no clock, hold, crossing or routed
  I/O figure exists for it, and `make bit` stops.
- The fixes of the worst paths of `runs/fpga-pnr-7` are shown only out of
  context (lookup 79.08 MHz, fabric transmitter 204.33 and 203.09 MHz).
- The six seeds of run C were stopped unrouted when the run was recorded.
- Runs A and B were stopped to free the machine once their netlist was
  superseded and the congestion map had shown the cause. Seeds 5 and 6 of
  run A were stopped before routing.
- The next step is to take the packer's and the ingress row buses' wiring
  out of the congested core area, or to give router2 room there, and then
  to route four seeds again.
