# The three-class image: the worst core paths and their fixes

Run X3 (`runs/fpga-pnr-12`) brought the three-class image's routing
overuse down almost as fast as the two-class runs that routed, but its
core clock estimate fell to 41.10 to 41.96 MHz. These runs find the paths
behind that figure, try a floorplan and an RTL fix against them, and route
X3's first seed again from its placement. Every run is `flow/pnr.sh` with
the committed LPF, the static placer and router2 with the alternate
weights, on a machine running simulations beside them (load average 12 to
20 on 15 cores).

## The worst core paths of X3

A seed that does not route never prints nextpnr's critical path, so
`flow/placement_paths.sh` (1d76240) places a seed without routing and ranks
the core clock's paths of the placed design by nextpnr's placement delay
estimates, with fixed cell delays of 0.40 ns a LUT. Its figures run about a
tenth above nextpnr's own estimate. On X3's netlist (5c6b1c2), seed 1:

    placement_paths: clock $glbnet$core_clk, 69376 endpoints, 2563 families
     25.92 ns  core.cell_scheduler.dec_pop_queue -> core.cell_scheduler.buffer.occupied_table
     25.24 ns  ingress_slice[5].slice.out_data -> core.ingress[5].port.count_bad
     24.06 ns  ingress_slice[5].slice.out_data -> core.ingress[5].port.access
     22.29 ns  core.cell_scheduler.dec_pop_queue -> core.cell_scheduler.blocked
     21.81 ns  core.packer.unicast_packer.fetch_pop -> bridge.core_write
     21.55 ns  core.cell_scheduler.dec_pop_queue -> core.cell_scheduler.head_valid_next
     21.53 ns  fabric.cell_fifo[0].slice_fifo.write_gray -> credits.bad_gray_delayed

The worst path starts at the scheduler's decision register at (116, 23),
reads the cell buffer's head table at (114, 89), compares head and tail,
and drives the 195 nonempty flags and the occupied table at (111, 14) and
(119, 61): three hops of 5 to 6 ns each, because the cell buffer's 2,223
cells were spread over the fabric strip from y 6 to y 92. The second family
starts at port 5's register slice at the right edge (101, 61) and ends in
its ingress port at the upper left (23, 47), 80 tiles away, because the
ingress ports of all six ports sit beside the segmenter.

## A region for the cell buffer (not used)

Two placements of X3's netlist held the cell buffer in a region of its own:

| Region (tiles) | core_clk estimate (MHz) | fab_sclk estimate (MHz) |
|---|---|---|
| none (X3 seed 1) | 41.96 | 139.16 |
| x 84 to 105, y 50 to 93 | 40.17 | 121.20 |
| x 100 to 124, y 56 to 93, over the fabric strip | never left the strict legaliser in 40 minutes | |

Both are dropped: the flags' readers in the scheduler stay spread, so the
hops move rather than shrink.

## The fix in the RTL (8570de3)

- The cell buffer registers the head and tail compare of a pop and a
  one-hot of the popped queue, clears the flag a cycle later and masks the
  flag output in that cycle, and writes the occupied table in the free
  cycle 3, with the enqueue of cycle 2 bypassed. Every output is cycle for
  cycle that of the old buffer: `make -C tb/scheduler equiv` compares the
  two under random cells, pops and card changes (0 mismatching cycles in
  4 x 100,000 cycles with two and three classes; both planted faults
  caught in 40,000 cycles).
- `fic_top` puts a second register slice between each Ethernet port and
  its ingress port.

## Run X3R: X3 seed 1 routed again

The placement of X3 seed 1 (written by `flow/placement_paths.sh`) was
routed again alone, to see whether router2 would finish:

| Iteration | 1 | 8 | 12 | 50 | 200 | 500 | 761 | 862 |
|---|---|---|---|---|---|---|---|---|
| overused wires | 49,664 | 14,241 | 11,572 | 3,399 | 1,540 | 751 | 229 | 832 |

After iteration 350 the overuse swung between 229 and 1,400 without
settling, and the run was stopped at iteration 862 after 2 h 10 min.

## Run Y1: the netlist of 8570de3

Synthesis: 43,976 LUT4, 3,465 CCU2C, 32,290 FF and 145 DP16KD.

| Seed | core_clk estimate (MHz) | fab_sclk | crd_sclk | eth_tx_clk | overused, iteration 1 | 8 | 12 |
|---|---|---|---|---|---|---|---|
| X3, seeds 1 to 3 | 41.10 to 41.96 | 139.16 to 145.43 | 134.52 | 117.81 | 47,861 to 47,965 | 13,481 to 14,155 | 9,847 to 10,646 |
| Y1 seed 1 | 49.08 | 139.06 | 177.84 | 119.56 | 51,431 | 15,862 | 12,819 |
| Y1 seed 2 | 46.83 | 115.22 | 133.40 | 129.13 | 50,957 | 17,646 | 13,448 |
| Y1 seed 3 | 48.05 | 108.26 | 159.85 | 124.16 | 53,317 | 21,076 | |

The core estimate rose by 5 to 7 MHz, but the overuse fell more slowly
than in X3: the scheduler (20,757 cells) now spreads over the upper half
of the core instead of the fabric strip. The seeds were stopped after 2 h
47 min of placing and routing, none routed:

| Seed | Iteration 50 | 100 | 200 | 300 | fewest (iteration) | at the stop (iteration) |
|---|---|---|---|---|---|---|
| X3R | 3,399 | 2,701 | 1,540 | 1,777 | 229 (761) | 832 (862) |
| Y1 seed 1 | 5,074 | 4,034 | 2,594 | 2,170 | 1,582 (330) | 2,065 (393) |
| Y1 seed 2 | 6,174 | 4,447 | 2,784 | | 2,603 (185) | 2,907 (205) |
| Y1 seed 3 | | | | | 10,395 (37) | 10,395 (37) |

![placement by unit, Y1 seed 1](units-y1-seed1.png)

## Run Y3: the netlist of d2793ea

Y3 adds to Y1's RTL the class rules at a card's cap with the per-class
multicast caps and the shared limit (e1f433c to 6291697), the check of kept
taps in the credit receiver (0ea32a9, 50461b1) and the host clock from the
upper left PLL with the RGMII transmit PLL moved to the lower right corner
(7105eb9). Synthesis: 44,299 LUT4, 3,598 CCU2C, 32,380 FF, 145 DP16KD.

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | overused, iteration 1 | 8 | 12 |
|---|---|---|---|---|---|---|---|---|
| 1 | 45.66 | 136.71 | 178.03 | 124.16 | 78.14 | 51,668 | 18,401 | 14,943 |
| 2 | 42.76 | 85.67 | 188.43 | 137.97 | 83.40 | 54,733 | 24,274 | |

`flow/placement_paths.sh` on seed 1 of Y3 puts a new family first:

     24.81 ns  fabric.cell_fifo[4].slice_fifo.read_pointer_sync -> credits.bad_gray_delayed
     24.00 ns  fabric.cell_fifo[4].slice_fifo.read_pointer_sync -> fabric.fifo_open
     23.71 ns  fabric.cell_fifo[4].slice_fifo.read_pointer_sync -> core.cell_scheduler.beat_pop
     21.61 ns  core.destination_lookup.address_table.registered -> core.destination_lookup.result_class
     20.52 ns  core.cell_scheduler.buffer.tail_table -> core.cell_scheduler.dec_pop_queue
     20.51 ns  core.packer.arbiter.admit_class -> core.destination_lookup.address_table.registered

The path runs from the cell FIFO's read pointer synchronizer in the fabric
strip (116, 15) through the FIFO's open flag and the scheduler's beat pop
(105, 80) into a carry chain and its flops at (22, 81), inside the credit
region at the lower left. Synthesis named that core-clock chain after a
net of the credit receiver (`credits.bad_gray_delayed_...`), and
`flow/regions.py` assigns a cluster by the names of its cells, so the chain
is held in the credit region, 83 tiles from its sources. The same family
was seventh in X3 at 21.53 ns. The cell buffer's pop path is gone from the
top: `tail_table -> dec_pop_queue` now ends in a register at 20.52 ns.
Y3 was stopped with Y1: seed 1 at 6,679 overused wires at iteration 72
(fewest 6,520), seed 2 at 17,916 at iteration 17.

![placement by unit, Y3 seed 1](units-y3-seed1.png)

## What follows

None of the runs routed, so there is no routed figure, hold, crossing or
I/O report of the three-class image. The core clock has now missed with a
floorplan (X2 and the cell buffer region), a restructuring (X3) and a
pipelining (Y1), and its best figure is Y1 seed 1's placement estimate of
49.08 MHz. The next steps are to keep `flow/regions.py` from holding a
cluster by synthesized names alone (the Y3 carry chain), to find why
`fab_sclk` fell to 85.67 MHz on Y3 seed 2 after the PLLs were pinned to
their corners, and to shrink the scheduler, whose spread over the upper
half of the core is what slows the routing. The head netlist (b71bbec) has
not been placed.
