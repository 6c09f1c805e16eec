# Fabric clock and routing speed against Z6, and run Z10

## Routing speed and congestion of Z6 and Z9 on one machine

The placements of seed 5 of runs Z6 (RTL of 4e85961) and Z9 (RTL of
ca56981) were routed again side by side with router2 and the alternate
weights, with two placements running beside them and
`--router2-heatmap` on a second pair. Seconds from the start of the router
loop:

| Netlist | iteration 1 | 5 | 10 | 12 | 20 | 33 |
|---|---|---|---|---|---|---|
| Z6 | 90 s, 53,356 overused | 289 s, 23,186 | 499 s, 15,859 | 588 s, 14,061 | 980 s, 11,442 | 1,725 s, 8,460 |
| Z9 | 140 s, 54,660 | 565 s, 26,497 | 1,316 s, 19,198 | 1,710 s, 17,738 | not reached | not reached |

The two start with about the same overuse, and Z9 takes 1.6 times as long for
the first iteration and 2.6 times as long by the tenth. The congestion maps
of iteration 5 (Z6 left, Z9 right, one colour scale) differ in one place,
the upper half of the fabric strip, where the scheduler and lanes 0 to 7
share the tiles beside the lanes' pins (rows 11 to 41):

![router2 congestion at iteration 5, Z6 left and Z9 right](congestion-z6-z9-iteration5.png)

| Overused wires at iteration 5 | x 0 to 105 | x 106 to 126, y 0 to 23 | y 24 to 47 | y 48 to 71 | y 72 to 96 |
|---|---|---|---|---|---|
| Z6 | 32,542 | 1,415 | 6,640 | 4,777 | 2,570 |
| Z9 | 33,752 | 3,199 | 8,877 | 4,083 | 3,571 |

By net, the largest overuse at iteration 1 is the same in both netlists:
the packer's constant-zero net (938 and 1,017 wires, 5,455 sinks, most of
them the unused address inputs of distributed RAM) and the core reset
(374 and 426, 10,413 flop resets through one inverter LUT).

## Taking changes back one group at a time

Two netlists of the RTL of ca56981 were synthesized with part of it taken
back to 4e85961 and placed on seeds 1 to 8 of the committed floorplan with
`flow/placement_paths.sh`'s settings:

- V1: `fabric_tx.v` of 4e85961 (and its port in `fic_top.v`). Seed 1
  stopped in the strict legaliser after 33 minutes with "Unable to find
  legal placement for all cells", and seeds 2 to 8 were still in it after
  about 30 minutes and were stopped, so V1 gives no figures.
- V2: `credit_rx.v`, `credit_rx_lane.v`, `host_bridge.v`, `reset_control.v`
  and `trace_capture.v` of 4e85961, which leaves only the fab_tx reset
  change of the changes since Z6. All eight seeds legalised.

| Netlist | fab_sclk, seeds 1 to 8 (MHz) | mean | core_clk, seeds 1 to 8 (MHz) | mean |
|---|---|---|---|---|
| Z6, 4e85961 | 116.12, 138.95, 134.63, 124.16, 119.65, 127.19, 109.12, 128.11 | 124.74 | 48.84, 44.13, 45.39, 44.41, 42.50, 51.81, 52.64, 51.23 | 47.62 |
| Z9, ca56981 | 102.80, 121.36, 116.96, 122.28, 124.25, 94.43, 119.56, 101.50 | 112.89 | 44.16, 50.01, 44.28, 47.97, 45.66, 52.25, 50.98, 47.82 | 47.89 |
| V2 | 99.01, 98.41, 85.43, 106.18, 109.87, 104.12, 112.87, 111.86 | 103.47 | 46.82, 44.76, 44.52, 42.08, 44.76, 45.77, 48.82, 43.67 | 45.15 |

Taking the registers kept through their own domain's reset and the credit
lane framing back did not bring the fabric clock back, so the loss against
Z6 follows the fab_tx reset change. The transmitter's flops have about
as many control sets (clock, reset and enable) as before, 277 in V2 and 276
in Z6, but the ranking of
all 1,236 `fab_sclk` path families of Z9 seed 5 shows a path that Z6 did
not have:

     6.07 ns  fabric.clock_release.second -> fabric.reset_region[7].release_copy

One synchronizer of the stopped-clock reset cleared all nineteen reset
copies, so a timed reset net spanned the strip, and the placer drew the
copies to the middle of the strip (rows 37 to 61 on seed 5), with the lane
pairs that their resets reach after them: lanes 0 to 7, pinned at rows 11
to 41, sat at rows 39 to 60.

## Run V3: a stopped-clock synchronizer beside each reset copy

2798b95 gives each copy a synchronizer of its own. The copies may then leave
the stopped-clock reset an edge apart, while the request, which the same
flag holds, keeps them clear for at least one more edge (fabric unit,
Resets). `tb_fabric_tx` passes 28 of 28 and `tb_fabric_review` 17 of 17 on
Icarus and Verilator. Placed with the RTL of fa30b8f otherwise:

| Seed | fab_sclk V3 | Z9 | core_clk V3 | Z9 | fabric flops over 20 tiles from their connections, V3 | Z9 |
|---|---|---|---|---|---|---|
| 1 | 107.60 | 102.80 | 42.78 | 44.16 | | |
| 2 | 137.97 | 121.36 | 44.97 | 50.01 | 148 | |
| 3 | 125.13 | 116.96 | 40.48 | 44.28 | 1,292 | |
| 6 | 114.47 | 94.43 | 47.95 | 52.25 | 1,426 | 1,620 |
| 7 | 116.96 | 119.56 | 42.93 | 50.98 | 1,347 | 1,819 |
| 8 | 108.32 | 101.50 | 49.73 | 47.82 | 1,517 | 1,814 |

Seed 4 stopped in the strict legaliser 49 minutes after placement began ("Unable to find
legal placement for all cells"), and seed 5 was stopped after more than 55
minutes in it. On seed 2 the lanes sit beside their pins (lane 0 at row 8, lane 7
at row 38, lane 9 at row 49) and the scheduler stays out of the upper
strip; on the other seeds the scheduler takes the upper strip again and
the lanes of the upper banks sit lower, as in Z9:

![placement by unit, V3 seed 2](units-v3-seed2.png)

## Run Z10: the netlist of 2798b95

Z10 is the layout of 2798b95: V3's synchronizers and the scheduler's resume
at each counter's own message (`runs/credit-resume`), on the committed
floorplan. Synthesis: 44,308 LUT4, 3,627 CCU2C, 32,353 FF, 154 DP16KD;
62,989 of 83,640 logic cells. `make pnr SEEDS="1 2 3 4"` placed and routed
seeds 1 to 4, `flow/placement_paths.sh` placed seeds 5 to 8, and seed 5
was then routed as well. Placement estimates in MHz (targets: core 50, fab
and crd 150, eth_tx and rx 125, host 60, sdram 100):

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | lowest rx_clk | overused, iteration 1 | 8 | at the stop (iteration) |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | | | strict legaliser did not end in 70 min |
| 2 | 53.04 | 98.46 | 186.05 | 132.31 | 87.23 | 128.55 | 131.46 | 54,614 | 21,439 | 12,762 (28) |
| 3 | 49.22 | 116.96 | 203.96 | 132.31 | 85.16 | 121.73 | 153.78 | 54,438 | 22,054 | 15,705 (20), fewest 15,675 |
| 4 | 51.66 | 111.38 | 207.34 | 130.17 | 75.58 | 133.49 | 163.27 | 54,839 | 21,919 | 15,269 (22) |
| 5 | 50.39 | 113.66 | 183.52 | 136.80 | 69.55 | 128.19 | 146.78 | 55,420 | 24,769 | 22,089 (10) |
| 6 | 48.55 | 117.81 | 199.40 | 132.31 | 76.84 | 135.01 | 155.55 | placed only | | |
| 7 | 53.44 | 111.86 | 164.93 | 132.31 | 83.83 | 130.63 | 164.77 | placed only | | |
| 8 | | | | | | | | | | strict legaliser did not end in 70 min |

Four of the six placed seeds reach the core clock's 50 MHz, where Z9 had
three of eight. The core's worst path is still the admission request into
the scheduler:

     22.55 ns  core.packer.arbiter.admit_card -> core.cell_scheduler.sync_answer   (seed 2)

The fabric clock is lower than in Z9 on the same seeds, a mean of 111.69
MHz on seeds 2 to 7 against 116.47 (Z9) and 125.62 (Z6). On seed 2 the
scheduler takes the upper half of the fabric strip and the lanes of the
upper banks sit below it, and the worst paths are again the cell FIFO
slices' release flags and the lanes' character select:

     10.56 ns  fabric.cell_fifo[7].slice_fifo.write_reset_edge -> fabric.cell_fifo[7].slice_fifo.read_released
      8.82 ns  fabric.lanes[10].select.six_unbalanced -> fabric.lanes[10].select.four

![placement by unit, Z10 seed 2](units-z10-seed2.png)

Seeds 2 to 4 routed from 20:51 to 22:47 (1 h 56 min) and seed 5 from 21:52,
beside the release runs, at a load average of 35 falling to 10, and were
then stopped with no seed routed. The router took about five minutes an
iteration, and at iteration 8 the seeds stood at 21,439 to 24,769
overused wires, against 16,874 to 18,701 for Z6 and 17,990 to 21,953 for
Z9. No hold, crossing or I/O report and no bitstream exist for Z10.

## Tried and dropped: the core reset on a primary clock net

The core reset was given a DCCA in a copy of the tree, so that a global
would carry it to the 10,413 flop resets. Injected into the placement of Z9
seed 5, nextpnr put it on global 0, and router2 then stopped with "Failed
to route arc 9241.0 of net 'core_reset_global' ... to X14/Y48/LSR0_SLICE":
a slice's reset multiplexer takes globals 4 to 8, 14 and 15 only (Trellis
database, PLC2 tile), and nextpnr chooses the global by the order of its
cells. The DCCA's simulation model also opens only once its input has been
low, so a reset that is high from power-up never reaches the core in
simulation. Neither was taken further.

## Not run

V1 gives no figures. V3 was placed without routing. Z10 has no routed
seed, so its routed delays, hold, crossing and I/O checks were not run.
