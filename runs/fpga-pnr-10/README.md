# Credit deskew pop from flops, and the closing runs

Run V5 of `runs/fpga-pnr-9` (netlist of 68e5a61) met every clock on seed 1
but `crd_sclk`, which missed on all four seeds through the credit
receiver's deskew queue: the heads of the two queues were compared with
K27.7, the compare chose a drop or a take, and the pop shifted the 80 queue
flops, 8 or 9 levels with 4.7 to 6.3 ns of routing inside the credit region.
Every run below is `flow/pnr.sh` with the committed LPF, the static placer
and router2 with the alternate weights, four seeds side by side.

## Fixes in W1 (netlist of 9996852)

- Each queue entry stores its start flag (the entry is a K27.7), set when
  the character is appended, and each queue a registered filled flag, so
  the drop and pop decision is one LUT from flops. The deskew section of
  9996852 was proved equal to that of 68e5a61 by k-induction (SymbiYosys
  with yices, a one-off miter of the two sections with the queue contents
  and counts as invariants, depth 4). A copy whose lone start on lane 1
  always drops lane 0's head failed the same proof.
- The credit receiver's core clock side takes its reset through two release
  copies outside the credit region, so no single net runs from the core
  release to the lower left corner (core_clk seed 2 of V5). That side now
  leaves reset two core cycles after the core (clock and reset page).

## Run W1: the netlist of 9996852

All four seeds routed, in 773, 687, 617 and 896 router iterations.
Utilization: 56,036 of 83,640 logic cells, 28,722 flip-flops, 145 of 208
DP16KD. Every figure is nextpnr's routed figure and the project's checks
after routing.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 51.06 | 49.96 FAIL | 52.44 | 50.47 |
| fab_sclk | 150.01 | 148.24 FAIL | 165.84 | 155.13 | 154.73 |
| crd_sclk | 150.01 | 146.78 FAIL | 168.01 | 167.20 | 178.38 |
| eth_tx_clk | 125.00 | 182.18 | 192.09 | 174.43 | 185.56 |
| sdram_clock | 100.00 | 120.90 | 119.30 | 115.90 | 121.33 |
| usb_clk | 60.00 | 84.45 | 96.84 | 92.53 | 83.30 |
| rx_clk[0..5], lowest | 125.00 | 128.39 | 124.78 FAIL (rx_clk[3]) | 131.96 | 128.07 |
| hold check | 0 violations | PASS | PASS | PASS | PASS |
| crossing check | every path bounded | PASS | PASS | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS | PASS | PASS |

Seeds 3 and 4 meet every clock, the first seeds of this design to do so.
The worst hold slack is 0.048 ns on every seed (a synchronizer's first to
second flop in `core_clk`), against the 0.3 ns skew allowance, and nextpnr
printed no hold violation line on any seed. The credit clock now meets on
three seeds, 122.59 to 148.02 MHz on V5.

| Seed | Clock | Slack (ns) | Logic, routing (ns) | Path |
|---|---|---|---|---|
| 1 | crd_sclk | -0.147 | 1.65, 5.16 | `credits.column_byte0` through both bytes of the message CRC to `message_crc` |
| 1 | fab_sclk | -0.080 | 0.40, 6.35 | `fabric.stage_head` to the enable of a `pending_cell` flop 37 tiles away |
| 2 | core_clk | -0.016 | 3.13, 16.88 | an Ethernet receive bridge's stage flag on the left edge to `core.ingress[0]` |
| 2 | rx_clk[3] | -0.014 | 2.02, 6.00 | the MAC's frame length through LUTs named after the receive pins' control capture |

```
Info: Max frequency for clock              '$glbnet$crd_sclk': 167.20 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 52.44 MHz (PASS at 50.00 MHz)
crossing_check: result: PASS, report in build/fpga/crossing-seed3.txt
hold_check: result: PASS, report in build/fpga/hold-seed3.txt
io_timing: wrote build/fpga/io-timing-seed3.txt, verdict: PASS
```

(seed 3)

![placement by unit, W1 seed 3](units-9996852-seed3.png)

The netlist of 9996852 is not the committed one. After W1 the RTL changed
for a design review fault in the SDRAM readout (case A28) and a scanner
read rate that missed the segmenter page (case A35), so W1 cannot give the
bitstream. The two seed 1 paths were fixed with those changes: each cell
FIFO slice now has its own copy of the beat load enables, and each credit
column's share of the CRC is taken with the column, so the running CRC adds
only its own shifted remainder. The CRC change was proved equal to the
parser of bb37158 by k-induction in the same way, and a copy that takes the
even share from the wrong lane failed it.

## Run W2: stopped

The netlist of 350f7a5 (W1's fixes, the SDRAM accept hold-off of design
review case A28, the age scanner's read in every free cycle, the beat
enable copies and the CRC share) was started on seeds 1 to 4 and stopped at
router iterations 40 to 79, to free the machine for W3 once the CRC compare
at the last column had been added. It decided nothing.

## Run W3: the netlist of 954261b

954261b adds to W2 the CRC byte compare at the last column. Seed 1 was
still routing when the machine was shut down, and its log was lost with the
build folder, so it has no figures. Seeds 2, 3 and 4 routed, in 615, 1,022 and 1,054 router iterations, side by side with the
release simulations. Utilization: 56,037 of 83,640 logic cells, 28,755
flip-flops, 145 of 208 DP16KD.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | not finished | 50.04 | 51.61 | 51.69 |
| fab_sclk | 150.01 | not finished | 148.06 FAIL | 133.08 FAIL | 144.51 FAIL |
| crd_sclk | 150.01 | not finished | 176.83 | 185.01 | 189.86 |
| eth_tx_clk | 125.00 | not finished | 176.15 | 175.28 | 182.55 |
| sdram_clock | 100.00 | not finished | 104.99 | 106.53 | 105.89 |
| usb_clk | 60.00 | not finished | 86.75 | 83.84 | 89.70 |
| rx_clk[0..5], lowest | 125.00 | not finished | 107.18 FAIL (rx_clk[3]) | 124.80 FAIL (rx_clk[3]) | 127.28 |
| hold check | 0 violations | not run | PASS | PASS | PASS |
| crossing check | every path bounded | not run | PASS | PASS | PASS |
| routed I/O report | within the budgets | not run | PASS | PASS | PASS |

The credit clock now meets on every routed seed with 18 to 27 percent to
spare, and the SDRAM clock keeps 5 to 7 percent. The fabric clock misses on
seeds 2 to 4, which W1 met on three seeds.

| Seed | Clock | Slack (ns) | Logic, routing (ns) | Path |
|---|---|---|---|---|
| 2 | fab_sclk | -0.088 | 0.94, 5.82 | slice 0's write pointer synchronizer through the fetch decision to the enable of its read word, 3.61 ns on the last net |
| 3 | fab_sclk | -0.848 | 0.86, 6.65 | slice 0's read release synchronizer to the reset of slice 5's fetch flop, 5.21 ns from y 44 to y 90 |
| 4 | fab_sclk | -0.254 | 0.75, 6.16 | a copy of the column strobe to lane 13's byte choice, 4.80 ns |
| 2 | rx_clk[3] | -1.330 | 1.84, 7.49 | the MAC's fill through the bridge's push and the line error, in LUTs that synthesis named after the receive pins' control capture |
| 3 | rx_clk[3] | -0.013 | 2.02, 6.00 | the MAC's frame length through LUTs named after the receive pins' control capture, 8 levels |

```
Info: Max frequency for clock              '$glbnet$fab_sclk': 133.08 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$crd_sclk': 185.01 MHz (PASS at 150.01 MHz)
Info: 0.86 ns logic, 6.65 ns routing
```

(seed 3)

![placement by unit, W3 seed 3](units-954261b-seed3.png)

The read release path of seed 3 is the one of V5 seed 4: synthesis merges
the release synchronizers of the eight identical cell FIFO slices into
slice 0's, so one reset net runs the height of the fabric strip. The pointers
and their Gray synchronizers stay apart, because each pointer feeds back its
own state, which structural merging does not see as equal. The release
synchronizers have a constant input and a shared reset, so they merge. The next netlist keeps every FPGA synchronizer apart
(`(* keep *)` in `rtl/lib/fpga/sync_cell.v`), which gives each slice its own
release synchronizers.

## Run W4: stopped

The netlist of e53d4ba was started on seeds 1 to 4 and stopped in the
router's first iterations, once `make reset-copies` had been taught to count
every kept copy group and had found that synthesis merged the sixteen slot
load copies of the fabric transmitter into one flop, and the sixteen lanes'
strobe and pick copies into four (one per reset group). It decided nothing.

## Run W5: stopped

The netlist of 4de70ec (every replicated enable and strobe register kept
apart) was started on seeds 1 to 4 and stopped at router iterations 142 to
239, with 1,625 to 3,177 wires still overused, once W6 had shown a core and
a fabric path that neither netlist fixes. Its placement estimates were
`core_clk` 34.79 to 38.63 MHz and `fab_sclk` 117.81 to 150.88 MHz.

## Run W6: the netlist of 6fdff58

6fdff58 adds to W5 the registered empty flag of the cell FIFO slices and the
receive MAC's flag flops. Utilization: 56,187 of 83,640 logic cells, 29,050
flip-flops, 145 of 208 DP16KD.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 50.00 | 47.86 FAIL | 48.31 FAIL |
| fab_sclk | 150.01 | 130.46 FAIL | 112.71 FAIL |
| crd_sclk | 150.01 | 198.37 | 195.85 |
| eth_tx_clk | 125.00 | 188.68 | 182.18 |
| sdram_clock | 100.00 | 128.78 | 117.56 |
| usb_clk | 60.00 | 88.77 | 85.79 |
| rx_clk[0..5], lowest | 125.00 | 148.39 (rx_clk[5]) | 135.10 (rx_clk[2]) |
| hold check | 0 violations | PASS | PASS |
| crossing check | every path bounded | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS |

Every receive clock now meets with 8 to 39 percent to spare (`rx_clk[3]`
167.70 and 174.13 MHz, against 107.18 to 124.80 MHz in W3), and the credit
clock with 30 percent. The core and fabric clocks miss on both seeds.

| Seed | Clock | Slack (ns) | Logic, routing (ns) | Path |
|---|---|---|---|---|
| 1 | core_clk | -0.894 | 3.08, 17.82 | a core release copy at (93,71) through the ingress enable, an AND of the three units' sweep flags at (14,50), to port 5's bridge stage at the right edge (100,49) and back to ingress port 5 at (17,47) |
| 2 | core_clk | -0.700 | 3.19, 17.51 | the scheduler's sweep flag at (94,50) through the same AND at (14,50) to port 4's bridge stage at (100,39) and back to ingress port 4 at (27,39) |
| 1 | fab_sclk | -1.000 | 0.86, 6.80 | lane group 1's reset copy at y 43 to the reset of lane 6's pick flop at y 72, 5.90 ns on one net; lane 6's pads are at y 38 |
| 2 | fab_sclk | -2.205 | 0.94, 7.94 | lane 12's encoder: its part copy at y 36, its select LUTs at y 75 to 85 and its code flop at y 29, 3.52 ns on the last net |

```
Info: Max frequency for clock              '$glbnet$fab_sclk': 130.46 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 47.86 MHz (FAIL at 50.00 MHz)
Info:    routing  4.96  9.96 Net credit_core_release[0].release_copy_LUT4_A_Z[2] (14,50) -> (100,49)
Info:    routing  3.66  14.32 Net ethernet[5].receive.stage_free_LUT4_Z_B_LUT4_A_Z_LUT4_D_Z[1] (100,49) -> (17,47)
```

(seed 1)

![placement by unit, W6 seed 1](units-6fdff58-seed1.png)

The picture shows the cause of the core path. Ingress ports 4 and 5 sit at
the left beside ports 0 to 3, while their Ethernet ports are held at the
right edge, and the ingress ready, an AND of the sweep flags of the lookup,
the segmenter and the scheduler, took the bridge stage's enable to the right
edge and its word back to the left within one core cycle. In the fabric
strip the lanes' logic is not held near its pads, and single lanes spread
over 50 to 60 rows.

Fixes (fddbaba): a register slice between each Ethernet port and its ingress
port registers the words and the ready (`register_slice`, with its own
testbench); each ingress port takes its enable from a kept copy of the
sweeps' end; four floorplan regions hold the lane groups beside their pads.

## Run W7: stopped in placement

The netlist of fddbaba stopped in the static placer's strict legaliser on
all four seeds (`ERROR: Unable to find legal placement for all cells, design
is probably at utilisation limit.`), with the lane regions 25 to 31 percent
full. The legaliser searches from the position that the analytical stage
gave a cell, and the analytical stage does not see regions. The lane
regions were 15 tiles wide inside the 19-tile fabric region, with gaps of
up to 13 rows between them. The regions were taken out (99d89a0) for W8.

## Run W8: the netlist of 99d89a0

99d89a0 has the register slices and enable copies of fddbaba without the lane
regions. Utilization: 56,459 of 83,640 logic cells, 29,495 flip-flops, 145 of 208 DP16KD. Every
figure below is nextpnr's routed figure and the project's checks after
routing.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 54.72 | 55.12 | 54.08 | 55.53 |
| fab_sclk | 150.01 | 146.31 FAIL | 129.52 FAIL | 133.82 FAIL | 153.75 |
| crd_sclk | 150.01 | 178.22 | 191.68 | 170.62 | 190.99 |
| eth_tx_clk | 125.00 | 183.82 | 176.21 | 192.79 | 187.06 |
| sdram_clock | 100.00 | 106.89 | 118.57 | 113.46 | 102.42 |
| usb_clk | 60.00 | 92.52 | 89.92 | 93.28 | 88.12 |
| rx_clk[0..5], lowest | 125.00 | 148.59 | 142.09 | 144.05 | 149.03 |
| hold check | 0 violations | PASS | PASS | PASS | PASS |
| crossing check | every path bounded | PASS | PASS | PASS | PASS |
| routed I/O report | within the budgets | PASS | PASS | PASS | PASS |

The core clock now meets on every seed with 8 to 11 percent to spare (W6:
47.86 and 48.31 MHz), and seed 4 meets every clock. `make bit FPGA_SEED=4`
packed its bitstream. The fabric clock misses on seeds 1 to 3. Its worst
paths are all lanes whose logic the placer left far from the lane's other
flops and its pads:

| Seed | Clock | Slack (ns) | Logic, routing (ns) | Path |
|---|---|---|---|---|
| 1 | fab_sclk | -0.169 | 0.86, 5.97 | slice 7's read release synchronizer at y 37 to its read pointer's reset at y 81 |
| 2 | fab_sclk | -1.054 | 1.12, 6.61 | lane 13's column byte at y 59 to its code parts at y 91, 4.12 ns on one net |
| 3 | fab_sclk | -0.806 | 0.86, 6.61 | lane group 2's reset copy at y 45 to lane 10's pick flop at y 89; lane 10's pads are at y 53 |
| 4 | core_clk | 1.992 | 3.12, 14.89 | the multicast packer's request queue through the arbiter's lookup choice to the address table's read address |

```
Info: Max frequency for clock              '$glbnet$fab_sclk': 153.75 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 55.53 MHz (PASS at 50.00 MHz)
crossing_check: result: PASS, report in build/fpga/crossing-seed4.txt
hold_check: result: PASS, report in build/fpga/hold-seed4.txt
io_timing: wrote build/fpga/io-timing-seed4.txt, verdict: PASS
```

(seed 4)

![placement by unit, W8 seed 4](units-99d89a0-seed4.png)

## Runs W8b, W9 and W10: lane regions and the fabric-strip release

Three runs tried to hold the lanes together, each side by side with W8.

- W8b: the netlist of 99d89a0 with four lane regions that tile the whole
  fabric strip in bands. Seed 2 legalised and routed: `core_clk` 53.98 MHz,
  `fab_sclk` 123.14 MHz, worst path the fab_tx domain's release
  synchronizer in `reset_control` at (41,25), beside the host status,
  through 7.26 ns of routing to slice 7's read release synchronizer at y 83.
  Seeds 1, 3 and 4 stayed in the strict legaliser for more than 12 minutes
  and were stopped.
- W9 (641a949): lane bands at x 114 to 124 that share no tile with the rest
  of the transmitter (x 106 to 113). All four seeds legalised. `fab_sclk`
  144.09, 127.88, 137.32 and 137.61 MHz, `core_clk` 52.25, 51.44, 43.70 FAIL
  and 47.28 FAIL. The bands did not bring the fabric clock up, and the
  narrower strip pushed other logic toward the core.
- W10 (31b3203): W9 with the fab_tx domain released by a synchronizer of its
  own in the fabric strip (from the domain's asynchronous request) and a
  release copy for each cell FIFO slice. Seed 2 routed: `core_clk` 48.73
  FAIL, `fab_sclk` 138.70 FAIL. The other seeds were stopped unfinished when
  the session's time for runs ran out.

The main line returned to the floorplan and netlist of 99d89a0 (9ab21ac),
which is the only one with a seed that meets every clock.

## Not checked and open

- Closure on two seeds, as the release asks, is not reached: W8 meets every
  clock on seed 4 only. The fabric clock's misses all come from single
  lanes whose flops the static placer spreads over 30 to 60 rows of the
  fabric strip, and from reset nets that follow them. Neither the lane
  regions (W7 to W10) nor the copies kept apart (W5, W6) held the lanes
  together. A floorplan that pins each lane's registers by location, or
  resets taken off the lanes' pick and strobe flops, are the next steps.
- The fabric-strip release of 31b3203 was routed on one seed only, together
  with the lane bands, so its own effect is not known.
