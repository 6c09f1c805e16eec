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
| 2 | rx_clk[3] | -0.014 | 2.02, 6.00 | the MAC's frame length to the receive pins' control capture |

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
