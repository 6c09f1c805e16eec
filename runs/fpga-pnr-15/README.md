# Place and route runs Z6 and Z7

## Run Z6: the netlist of 4e85961 with the floorplan of 0093a28

Z6 routes the netlist of run Z4 with the host release placed freely again
(0093a28), which run Z5 had only placed. Placement estimates in MHz:

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | overused, iteration 1 | 8 | 50 | at the stop (iteration) |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 48.84 | 116.12 | 168.38 | 130.17 | 82.54 | 137.31 | 52,565 | 18,701 | 7,061 | 5,438 (91) |
| 2 | 44.13 | 138.95 | 192.94 | 125.13 | 72.36 | 124.58 | 51,378 | 16,874 | 6,268 | 3,200 (204) |
| 3 | 45.39 | 134.63 | 183.52 | 135.65 | 84.27 | 127.31 | 51,915 | 17,205 | 6,179 | 3,166 (206) |
| 4 | 44.41 | 124.16 | 176.09 | 141.60 | 85.61 | 134.86 | 52,309 | 18,240 | 7,605 | 6,317 (82) |

Seeds 1 and 4 were stopped after about 1 h 25 min to free their cores for
Z7, seeds 2 and 3 after 2 h 10 min of routing. Seed 3's 3,166 overused
wires are the fewest of any three-class run (3,774 in Z4), but the count
fell by only about 300 in the last 50 iterations, so the router would need
hours more, if it converges at all. `crd_sclk` stays at 168 to 193 MHz with
the host release free.

## Run Z7: the netlist of a2f89fa

Z7 is the layout of the RTL of addd57c: the registers kept through their
own domain's reset fed through unreset stages (`runs/own-reset-assertion`),
the lane words staged through three unreset flops to the serializers and
the forwarded clock stopping two cycles after the lanes. Synthesis: 44,629
LUT4, 3,616 CCU2C, 32,662 FF, 154 DP16KD; 63,280 of 83,640 logic cells
(75 percent, 63,143 at 4e85961). Placement estimates in MHz:

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | overused, iteration 1 | 8 | at the stop (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | | strict legaliser did not end in 38 min |
| 2 | 53.21 | 109.12 | 188.01 | 139.16 | 82.33 | 119.83 | 56,767 | 25,697 | 18,564 (22) |
| 3 | 46.71 | 91.22 | 195.05 | 133.40 | 82.22 | 131.70 | 55,183 | 23,736 | 15,863 (25) |
| 4 | 47.41 | 116.96 | 194.59 | 139.16 | 72.68 | 135.78 | 53,324 | 20,726 | 10,823 (41) |
| 5 | 50.50 | 86.34 | 188.22 | 137.97 | 76.66 | 125.79 | 58,736 | | 31,619 (7) |

Seed 1 stayed in the static placer's strict legaliser from 06:28 to 07:06
and was stopped; seed 5 took its place. The table gives each seed's overuse
at 08:40, after about 1 h 50 min of routing for seeds 2 to 4; the seeds
were then stopped. Seed 2's core estimate of 53.21 MHz
is the best of any three-class placement, with the lookup's address table
to its result flags worst:

     21.48 ns  core.destination_lookup.address_table.registered -> core.destination_lookup.result_class
     21.36 ns  core.destination_lookup.address_table.registered -> core.destination_lookup.result_multicast

The fabric clock is worse than in Z6, 86 to 117 MHz against 116 to 139,
and the router starts further behind (20,726 to 25,697 overused wires at
iteration 8 against 16,874 to 18,701) and takes about four times as long
per iteration. The 128 lane word flops and the
token stages of the serializer mend sit in the fabric strip, which the
scheduler already shares (picture below, blue in the strip). Its worst
paths are still the released flags of the cell FIFO slices and the lanes'
character select:

     11.37 ns  fabric.cell_fifo[2].slice_fifo.read_release -> fabric.cell_fifo[2].slice_fifo.read_released
      9.01 ns  fabric.lanes[9].select.alternate_negative -> fabric.lanes[9].select.four

![placement by unit, Z7 seed 2](units-z7-seed2.png)

## Run Z8: the scheduler kept out of the fabric strip

Z8 places the netlist of a2f89fa with one more region, which holds the
scheduler anywhere left of x 100 (17,586 of its 66,640 LUT sites), so that
it cannot spread into the fabric strip. Not committed.

| Seed | core_clk | fab_sclk | crd_sclk | eth_tx_clk | host_clk | sdram_clock | overused, iteration 1 | 8 | at the stop (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 42.94 | 142.98 | 174.00 | 112.08 | 82.12 | 114.72 | 52,778 | 21,731 | 11,684 (44) |
| 2 | 42.26 | 159.85 | 175.53 | 126.10 | 81.91 | 108.08 | 52,630 | 20,625 | 11,129 (66) |
| 3 | 43.08 | 128.21 | 179.44 | 141.60 | 73.85 | 105.13 | 53,379 | 22,012 | 15,405 (28) |
| 4 | 42.29 | 135.76 | 181.26 | 128.11 | 90.66 | 115.02 | 52,695 | 21,427 | 10,925 (68) |

The fabric clock estimate came back to 128 to 160 MHz, and seed 1 got
through the strict legaliser, but the lookup took the scheduler's place in
the strip (picture below, purple on the right), and the core estimate fell
to 42 to 43 MHz, with the unicast packer's fetch to the ingress ports'
packet buffers worst:

     25.08 ns  core.packer.unicast_packer.fetch_valid -> core.ingress[4].port.packet_buffer
     24.87 ns  core.destination_lookup.address_table.registered -> core.destination_lookup.result_multicast

The router moved faster than in Z7 (iteration 41 after 24 minutes against
iteration 16 after 65), but its overuse fell only from about 12,000 wires
at iteration 41 to 10,925 at iteration 68, against 6,179 for Z6 seed 3 at
iteration 50. The table gives the state at 08:40, when the seeds were
stopped. Both floorplans leave a clock far from its target: the core clock
here, the fabric clock in Z7.

![placement by unit, Z8 seed 2](units-z8-seed2.png)

## What follows

No seed of Z6, Z7 or Z8 routed, so the image still has no routed clock,
hold, crossing or I/O figure and no bitstream (README known issue 1). The
serializer mend made the fabric strip harder to route with the committed
floorplan, and keeping the scheduler out of the strip moves the problem to
the core clock, because the lookup then fills the strip and the packer and
ingress ports spread apart.
