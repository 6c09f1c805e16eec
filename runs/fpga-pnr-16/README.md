# Place and route run Z9, and placements of Z6's netlist on more seeds

## Run Z9: the netlist of 7ff80e3

Z9 is the layout of the RTL of ca56981, on the floorplan of 0093a28 that
runs Z6 and Z7 used (no floorplan, LPF or flow file changed since): the
credit lanes' confirmed character boundary, and the fab_tx reset taken on
`fab_sclk` edges, with one unreset lane word stage from the gear to the
ODDRX2F and the sent token through three, in place of Z7's three lane word
stages and six token stages. Synthesis: 44,639 LUT4, 3,611 CCU2C, 32,538
FF, 154 DP16KD; 63,276 of 83,640 logic cells (75 percent; 63,280 in Z7,
63,143 in Z6). `make pnr SEEDS="1 2 3 4"` placed and routed seeds 1 to 4,
and `flow/placement_paths.sh` placed seeds 5 to 8 without routing.
Placement estimates in MHz (targets: core 50, fab and crd 150, eth_tx 125,
host 60, sdram 100):

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | overused, iteration 1 | 8 | at the stop (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 44.16 | 102.80 | 206.83 | 135.65 | 84.49 | 114.21 | 51,738 | 18,038 | 5,922 (87), fewest 5,679 |
| 2 | 50.01 | 121.36 | 179.44 | 148.10 | 85.84 | 101.06 | 53,820 | 21,501 | 11,747 (39) |
| 3 | 44.28 | 116.96 | 186.05 | 123.21 | 81.50 | 134.86 | 53,636 | 21,953 | 13,119 (32) |
| 4 | 47.97 | 122.28 | 197.20 | 123.21 | 76.12 | 117.22 | 52,502 | 17,990 | 6,833 (89) |
| 5 | 45.66 | 124.25 | 169.98 | 125.13 | 79.49 | 129.55 | placed only | | |
| 6 | 52.25 | 94.43 | 199.40 | 135.65 | 84.93 | 123.41 | placed only | | |
| 7 | 50.98 | 119.56 | 165.26 | 131.23 | 76.38 | 119.06 | placed only | | |
| 8 | 47.82 | 101.50 | 195.05 | 129.13 | 67.51 | 118.95 | placed only | | |

Seeds 1 to 4 routed from about 13:20 to 16:58 (3 h 40 min, the first half
hour beside twelve simulations at a load average of about 25) and were
then stopped with no seed routed. Seeds 1 and 4 stood at 7,341 and 8,000
overused wires at iteration 50 (Z6: 6,179 to 7,605), but then took about
3 minutes an iteration at about 6,000 overused wires, and seed 1's fewest
was 5,679 (Z6 seed 3: 3,166 at iteration 206 after 2 h 10 min).
All eight seeds got through the strict legaliser (seed 1 of Z7 did not in
38 minutes). Seed 2's core estimate of 50.01 MHz is the first three-class
placement to reach the core clock's target, and seeds 6 and 7 reach it as
well, with the admission request into the scheduler worst as before:

     24.84 ns  core.packer.arbiter.admit_card -> core.cell_scheduler.sync_answer   (seed 1)

![placement by unit, Z9 seed 2](units-z9-seed2.png)

## The fabric clock against Z6

To compare the fabric clock on more than four seeds, the netlist of Z6
(RTL of 4e85961, synthesized at 0093a28) was placed again on seeds 5 to 8
with `flow/placement_paths.sh` on the same floorplan:

| Netlist | fab_sclk estimates, seeds 1 to 8 (MHz) | mean | core_clk, seeds 1 to 8 (MHz) |
|---|---|---|---|
| Z6, 4e85961 | 116.12, 138.95, 134.63, 124.16, 119.65, 127.19, 109.12, 128.11 | 124.74 | 48.84, 44.13, 45.39, 44.41, 42.50, 51.81, 52.64, 51.23 |
| Z7, addd57c | seeds 2 to 5: 109.12, 91.22, 116.96, 86.34 | 100.91 | 53.21, 46.71, 47.41, 50.50 |
| Z9, ca56981 | 102.80, 121.36, 116.96, 122.28, 124.25, 94.43, 119.56, 101.50 | 112.89 | 44.16, 50.01, 44.28, 47.97, 45.66, 52.25, 50.98, 47.82 |

Z9 gets back about half of what Z7 lost, but its mean is 11.9 MHz below
Z6's, with standard deviations of 11.5 and 9.7 MHz over eight seeds each,
so the target of no fabric clock loss against Z6 is missed. The fab_tx
domain itself is the same size again: 4,774 `fab_sclk` flops under 63
reset nets in the Z9 netlist against 4,769 under 64 in Z6's (8,406 and
8,447 timing endpoints), and the fabric strip (x 106 to 124) holds 10,104
to 10,105 fabric cells against 10,024 to 10,026, beside 7,727 to 8,534
scheduler cells against 8,247 to 8,390 (seeds 5 to 8). The worst
`fab_sclk` paths are the same two families in both netlists, and none of
them runs through the flops of the fab_tx reset:

     Z9 seed 6:  11.00 ns  fabric.cell_fifo[5].slice_fifo.read_release -> fabric.cell_fifo[5].slice_fifo.read_released
                  9.50 ns  fabric.lanes[10].select.six_unbalanced -> fabric.lanes[10].select.four
     Z6 seed 7:   9.57 ns  fabric.cell_fifo[5].slice_fifo.write_reset_edge -> fabric.cell_fifo[5].slice_fifo.read_released
                  8.17 ns  fabric.lanes[13].select.k -> fabric.lanes[13].select.four

The `read_released` flag of each cell FIFO slice is a flop whose reset is a
LUT of its own (the three release flops of the slice), so it shares its
reset net with no other flop, and the legaliser finds a slice that can take
it only far from that LUT: 22 to 80 tiles away in Z9 (seeds 5 to 8) and 7
to 69 in Z6. The lanes' 8b/10b character select is spread by the scheduler
cells in the strip. Neither cause was found to differ between the two
netlists.

## The fabric units alone

`flow/ooc_fabric.sh` at 7ff80e3, seeds 1 and 2 side by side (target 200
MHz for both fast clocks, README known issue 29):

| Seed | fabric_tx `fab_sclk` | fabric_tx `core_clk` | credit_rx `crd_sclk` | credit_rx `core_clk` |
|---|---|---|---|---|
| 1 | 177.34 | 112.28 | 190.19 | 231.48 |
| 2 | 172.15 | 118.51 | 201.21 | 226.76 |

The transmitter's worst path is a cell FIFO slice's read pointer, from the
fetch through the binary and Gray next values (seed 1), as at a0e8d60
(184.33 and 178.19 MHz there); the receiver's on seed 1 runs from the
message queue's head through a carry compare into `column_refused`.

## Tried and dropped: the release flag beside its reset LUT

To keep each cell FIFO's release flags next to the LUT that forms their
reset, a copy of 7ff80e3 (not committed) gave `read_released` and
`write_released` in `async_fifo.v` the reset condition as data instead of a
constant one, which changes nothing in their behaviour (while the
condition is low the flop is held clear whatever its data) but lets the
packer pair the LUT with the flop. Synthesis gave 44,583 LUT4, and the
static placer then had 60,970 cells to legalise instead of 61,057. Seeds
3 and 4 stopped in the strict legaliser with "Unable to find legal
placement for all cells, design is probably at utilisation limit", and
seeds 1 and 2 were still in it after 40 and 25 minutes, when they were
stopped. The likely reason, not shown, is that a LUT and flop pair whose
reset net no other flop shares needs a slice with both flop sites free,
which the full strip rarely offers.

## Routing speed against Z6 on one machine at one time

The placements of seeds 5 and 6 of Z6's netlist and of seeds 5 and 7 of
Z9's were routed side by side from 16:28 with router2 (the placement's
stored router setting changed to router2 with the alternate weights, no
other script), at a load average of about 8. After 30 minutes:

| Netlist, seed | overused, iteration 8 | iteration reached at 30 min | overused there |
|---|---|---|---|
| Z6, 5 | 17,817 | 29 | 9,190 |
| Z6, 6 | 18,314 | 41 | 8,163 |
| Z9, 5 | 21,423 | 10 | 19,437 |
| Z9, 7 | not reached | 6 | 30,277 |

The netlist of ca56981 routes three to seven times slower per iteration
than that of 4e85961 on the same floorplan, as the netlist of addd57c did
in Z7, so the lane word and token stages that Z7's record gave as the
cause were not the whole cause: Z9 has the same number of fab_tx flops as
Z6 and still routes as slowly. The changes between 4e85961 and ca56981
besides the fab_tx reset are the registers kept through their own domain's
reset in the host bridge, the credit receiver, the reset controller and
the trace writer (`keep_capture` and the unreset stages) and the credit
lane framing. Which of them slows the router was not found: the next step
is to place and route 7ff80e3 with each group taken back to 4e85961 in
turn, on the same seeds.
