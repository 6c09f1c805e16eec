# Full design after the size reduction

This run repeats `runs/fpga-pnr-1` on commit 072728a, after the residue store
went from 19,187 to 13,168 LUT4 and the scheduler from 15,588 to 11,689
cells. Synthesis is `flow/synth.ys`, and place and route uses the committed
LPF, the heap placer, router2 (`--router router2`, four threads) and seed 1,
with neither `--timing-allow-fail` nor `--lpf-allow-unconstrained`.

## Result

The logic now packs into 81 percent of the device instead of 92 percent.

```
Info: 	        TRELLIS_COMB:   68006/  83640    81%
Info: 	          TRELLIS_FF:   38721/  83640    46%
Info: 	        TRELLIS_RAMW:     773/  10455     7%
Info: 	              DP16KD:     145/    208    69%
Info: 	          TRELLIS_IO:     151/    365    41%
```

| Clock | Target (MHz) | Run 1 after placement | Run 2 after placement |
|---|---|---|---|
| core_clk | 50.0 | 39.8 FAIL | 40.0 FAIL |
| fab_sclk | 150.0 | 76.1 FAIL | 70.8 FAIL |
| crd_sclk | 150.0 | 170.0 | 145.4 FAIL |
| eth_tx_clk | 125.0 | 67.0 FAIL | 69.9 FAIL |
| rx_clk[0..5] | 125.0 | four FAIL, 93.8 lowest | three FAIL, 73.0 lowest |
| sdram_clock | 100.0 | 99.7 FAIL | 94.4 FAIL |
| usb_clk | 60.0 | 93.0 | 103.9 |

Router2 brought the overused wires from 78,772 at its second iteration to
44,066 at its sixth, then stalled (46,308 at the tenth), so the run was
stopped after about 35 minutes of routing. The first run's router2 attempt
had stalled at 63,220, so the reduction removed about a third of the
overuse but not enough to route.

```
Info:     iter=2 wires=1357418 overused=78772 overuse=86229 archfail=NA
Info:     iter=6 wires=1433143 overused=44066 overuse=45280 archfail=NA
Info:     iter=10 wires=1481691 overused=46308 overuse=47279 archfail=NA
```

![placement density](placement.png)

## Cause and next step

The estimates barely moved with the smaller logic, which points at distance
rather than logic depth: every unit that closes alone (fabric above 200 MHz,
Ethernet above 196 MHz) loses its margin when the placer spreads it among the
core's cells across a die that is four-fifths full. The clocks of one PLL (core,
fabric and SDRAM from the upper-right PLL, the two transmit clocks from the
upper-left one) are related for nextpnr, so its estimates include the
crossings between them, which the FIFOs and synchronizers make safe. Those
crossing paths were not separated from the in-domain paths in this run,
because nextpnr prints its critical paths only after routing.

The next attempt places the fabric gear logic and the credit receiver in
regions at their banks, the Ethernet ports at theirs, and the core in the
middle, and shrinks the packers, which are now the largest unit.
