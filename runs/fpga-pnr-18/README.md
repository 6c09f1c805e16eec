# The scheduler below the upper fabric lanes, runs Z11 and Z12

## Cause

nextpnr's static placer places every cell by wirelength and density alone
and leaves the region constraints to its strict legaliser, which searches
outward from each cell's analytical position for a site inside the cell's
region. The fabric region is the strip at x 106 to 124, but in the
analytical stage the scheduler's cells fill the part of that strip beside
lanes 0 to 7, whose pins sit at rows 11 to 41. The legaliser then puts the
transmitter's cells wherever the strip still has room. On seed 2 of the
netlist of 81077fb, placed on the committed floorplan
(`flow/placement_paths.sh`):

| Cells in the strip | rows 2 to 47 | rows 48 to 93 |
|---|---|---|
| scheduler | 6,198 | 2,271 |
| fabric transmitter | 1,957 | 8,089 |

Most of the scheduler's share is its three credit banks (3,031 cells), whose
limit and sent tables sit in the block RAM rows beside the strip. The fabric
clock's worst path there runs from a release synchronizer at row 30 to the
reset LUT of the same cell FIFO slice at row 87 and back:

     10.38 ns  fabric.cell_fifo[7].slice_fifo.read_release -> fabric.cell_fifo[7].slice_fifo.read_released

## Trials

Each trial placed the netlist of 81077fb (the first form of the card-down
hold) without routing. Estimates in MHz:

| Trial | Seed | fab_sclk | core_clk | Note |
|---|---|---|---|---|
| committed floorplan | 2 | 100.30 | 52.64 | eth_tx_clk 128.11 |
| committed floorplan | 3 | 109.79 | 51.79 | |
| committed floorplan | 6 | 88.72 | 45.78 | eth_tx_clk 123.21, below 125 |
| committed floorplan | 7 | 113.74 | 46.14 | eth_tx_clk 123.21, below 125 |
| scheduler held to rows 48 to 93 | 2 | 149.61 | 48.01 | |
| scheduler held to rows 48 to 93 | 3 | 140.49 | 44.67 | |
| heap placer, committed floorplan | 2, 3 | | | analytical stage still running after 75 min, stopped |
| scheduler, or all of the core, kept out of rows 2 to 46 of the strip only | 2, 3 | | | strict legaliser still running after 37 min, stopped |

The heap placer clamps cells to their regions while it spreads them, but it
did not finish. The keep-out needs a region that is not a rectangle, which
the static placer's legaliser handles by rejecting sites one by one, and it
did not end. Held to the lower half, the scheduler left the upper strip to
the lanes (5,865 transmitter cells in rows 2 to 47 on seed 2, 31 of the
scheduler's) and the lookup took 2,885 cells of it instead. The fabric
clock's worst path on seed 2 fell to 7.09 ns. The core's worst paths became
the register bus from the bridge's core-clock flops, held in the host region
at the top edge, through the scheduler's select into the credit banks' RAM
address.

## Run Z11: commit 5390447

Z11 placed the netlist of 81077fb with the scheduler held to rows 48 to 93
and the bridge's core-clock cells free of the host region. `make pnr SEEDS="1
2 3 4"` placed and routed seeds 1 to 4, and `flow/placement_paths.sh`
placed seeds 5 to 8. Every seed left the strict legaliser in about 15
minutes.

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | lowest rx_clk | overused, iteration 8 | 20 | lowest (iteration) |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 43.31 | 154.68 | 190.44 | 139.16 | 84.93 | 135.74 | 166.31 | 15,910 | 8,018 | 1,321 (394), stopped at 456 |
| 2 | 43.94 | 156.89 | 177.84 | 135.65 | 82.64 | 132.43 | 129.25 | 17,283 | 9,683 | 2,027 (221), stopped at 262 |
| 3 | 45.44 | 140.49 | 177.84 | 132.31 | 79.49 | 137.16 | 141.86 | 16,980 | 9,654 | 3,054 (138), stopped at 185 |
| 4 | 43.69 | 122.87 | 186.05 | 134.52 | 72.04 | 130.40 | 151.31 | 15,826 | 9,514 | 2,268 (138), stopped at 225 |
| 5 | 48.00 | 148.10 | 186.05 | 144.13 | 88.53 | 133.49 | 158.45 | placed only | | |
| 6 | 43.80 | 150.63 | 173.82 | 134.52 | 78.52 | 124.53 | 152.32 | placed only | | |
| 7 | 43.61 | 136.37 | 186.05 | 139.16 | 73.01 | 136.82 | 148.39 | placed only | | |
| 8 | 45.83 | 142.98 | 174.00 | 136.80 | 85.16 | 132.43 | 174.00 | placed only | | |

The `fab_sclk` mean is 144.13 MHz on seeds 1 to 8 and 142.56 on seeds 2
to 7, where Z6 had 124.74 and 125.62 and Z10 111.69 on seeds 2 to 7, and
seeds 1, 2 and 6 reach 150. At iteration 8 the router stood at 15,826 to
17,283 overused wires (Z6 16,874 to 18,701, Z10 21,439 to 24,769), and it
came down to about 3,000 in an hour. It then went up and down without
reaching zero, at 1,321 to 3,054 at best, and the seeds were stopped after
1 h 25 min to 1 h 55 min of routing, beside the other runs, at a load
average of 10 to 19. The core estimate fell to 43.31 to 48.00 MHz (Z10 48.55 to 53.44 on
seeds 2 to 7), with the register bus into the scheduler worst:

     26.06 ns  bridge.core_acknowledge_sync -> core.cell_scheduler.bank[0].credits   (seed 2)

![placement by unit, Z11 seed 2](units-z11-seed2.png)

The netlist of 4e85961 (run Z6) placed on the same floorplan gives
`fab_sclk` 140.37 and 152.44 MHz and `core_clk` 47.07 and 45.89 MHz on
seeds 2 and 3, so on this floorplan the fabric clock of the netlist with
the fab_tx reset mend is no lower than before it (156.89 and 140.49).

## Run Z12: the core's register bus in flops (a698b9f), taken out again

a698b9f registered the core's register bus on its way in and out, against
the register paths of Z11, together with the per-counter doubt of
dd53f32. On the floorplan of Z11 the strict legaliser stopped with "Unable
to find legal placement for all cells" on seeds 2, 3, 5, 6 and 8 after 19
to 45 minutes and was still running on seed 1 after about 95 minutes, when
it was stopped. On the floorplan before 5390447 the same netlist was still
in the legaliser on seeds 2, 3, 5 and 6 after 30 minutes. The two seeds
that placed were worse than Z11:

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | lowest rx_clk | overused, iteration 8 | lowest (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| 4 | 37.66 | 115.37 | 177.46 | 134.52 | 70.00 | 119.55 | 148.13 | 20,972 | 8,465 (77), stopped at 80 |
| 7 | 42.20 | 134.63 | 179.60 | 124.16 | 76.66 | 126.41 | 151.17 | placed only | |

The register paths were gone from the top of seed 4's ranking, where the
ingress port 4 placed at the top edge, far from its Ethernet region, now
led:

     27.87 ns  ingress_slice[4].core_slice.out_data -> core.ingress[4].port.access

The netlist of dd53f32, which has the per-counter doubt without the bus
stage, left the legaliser on seeds 2 and 3 in about 7 minutes on the same
floorplan, so 8d7a485 takes the stage out, and the register paths of Z11
stay open.

## Run Z13: the released RTL (8d7a485)

Z13 is the layout of 8d7a485, whose RTL is that of dd53f32: the
per-counter doubt and its bound, on the floorplan of 5390447. Synthesis:
44,913 LUT4, 3,611 CCU2C, 32,610 FF, 154 DP16KD; 63,550 of 83,640 logic
cells. `make pnr SEEDS="1 2 3 4"` placed and routed seeds 1 to 4 and
`flow/placement_paths.sh` placed seeds 5 to 8. Every seed left the strict
legaliser, in 20 to 30 minutes at a load average of about 20.

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | lowest rx_clk | overused, iteration 8 |
|---|---|---|---|---|---|---|---|---|
| 1 | 36.64 | 124.25 | 181.65 | 131.23 | 70.97 | 124.58 | 178.03 | 24,049 |
| 2 | 35.84 | 129.13 | 192.94 | 142.86 | 70.97 | 122.68 | 155.26 | 23,781 |
| 3 | 37.51 | 136.91 | 197.67 | 121.36 | 68.85 | 90.88 | 175.72 | 23,723 |
| 4 | 35.43 | 131.23 | 180.02 | 126.10 | 69.14 | 113.73 | 149.63 | 23,577 |
| 5 | 37.07 | 139.28 | 190.01 | 120.45 | 70.07 | 98.67 | 171.79 | placed only |
| 6 | 34.45 | 129.23 | 209.78 | 137.97 | 72.89 | 125.69 | 145.58 | placed only |
| 7 | 38.12 | 123.81 | 180.02 | 142.86 | 62.21 | 105.79 | 173.64 | placed only |
| 8 | 38.21 | 94.72 | 174.00 | 123.21 | 61.26 | 119.90 | 166.81 | placed only |

The `fab_sclk` mean is 131.60 MHz on seeds 2 to 7, above Z6's 125.62 on
the same seeds, but no seed reaches 150. The core estimate is 34.45 to 38.21
MHz against 50 and Z10's 48.55 to 53.44, `eth_tx_clk` misses 125 MHz on
seeds 3, 5 and 8 and `sdram_clock` misses 100 MHz on seeds 3 and 5, and the
router stood at 23,577 to 24,049 overused wires at iteration 8, above Z6 and
Z11. The register bus into the credit banks is again the core's worst path,
now 30.37 ns in the ranking of seed 1:

     30.37 ns  bridge.core_write -> core.cell_scheduler.bank[0].credits

On seed 1 the scheduler takes the lower half of the strip too, which its
region allows, beside lanes 8 to 15, and the transmitter's cells there are
sparse:

![placement by unit, Z13 seed 1](units-z13-seed1.png)

The netlist of 8d7a485 on the floorplan before 5390447 gave `fab_sclk`
100.24 MHz and `core_clk` 38.04 MHz on seed 3 (Z13: 136.91 and 37.51), and
seed 2 was still in the strict legaliser after 55 minutes, with
the same register path worst (29.59 ns). There the scheduler spread from
its register logic at (87, 15) to its credit banks at (9 to 22, 49 to 70).
Against the netlist of 81077fb on the same seed (51.79 MHz on that
floorplan, 45.44 in Z11), the per-counter doubt therefore costs the core 8
to 14 MHz on seed 3, and the cause was not found: its 192 doubt flops and
their decode of the message's card and class are small, and no path through
them is among the 40 worst path families of seed 1.

Seeds 1 to 4 routed for 34 to 39 minutes, beside the release runs at a
load average of about 12, and were stopped at iterations 21 to 37 with
14,671 to 16,806 overused wires (Z11 was at 8,018 to 9,683 at iteration
20).

## Not run

No seed of Z11, Z12 or Z13 routed, so there is no routed clock, hold,
crossing or I/O report and no bitstream of the three-class image. The heap
placer and the keep-out regions gave no placement. Z12 seeds 4 and 7 and
the Z6 netlist on the new floorplan were placed on two seeds each only.
