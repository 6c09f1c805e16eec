# Routed I/O delays, probe run

`flow/io_timing_probe.sh` at commit 14ba647, seed 1. It synthesizes
`fic_top` with every FPGA unit and a stand-in for the core, places and routes
it with the committed LPF, and runs `flow/io_timing.py` after routing. The
report is checked against the limits that `doc/derivations/budgets.py`
derives at the same commit. This is the first run of the report. No full
design has been routed with it yet.

The run decided two things. The STOP routes of the fabric edge clocks come
out longer than the limit of the clock plan when nothing holds the start flop
near the banks, and the USB bridge's output and enable routes are longer than
the USB budget leaves for them, even in a nearly empty device. Both stay open
(README, known issue on the interface budgets).

## Result

The report's verdict is FAIL with 27 faults, and `--gate` fails on it.
nextpnr ended with status 1 because `fab_sclk` (148.35 MHz) and `crd_sclk`
(140.15 MHz) of the stand-in design missed 150 MHz. The report is written
before that check, so it was complete.

| Figure | Limit (ns) | Routed (ns) | Outcome |
|---|---|---|---|
| spread of ECLK pin to pad, bank 2 (9 outputs) | 0.32 | 0.006 | pass |
| spread of ECLK pin to pad, bank 3 (8 outputs) | 0.32 | 0.006 | pass |
| PLL to ECLKSYNCB, banks 2 and 3 | difference 0.10 | 0.150 and 0.150 | pass |
| STOP to the bank 2 and 3 ECLKSYNCB | 2.50 each, 0.80 apart | 3.167 and 3.184 | fail |
| STOP to the bank 6 ECLKSYNCB | 2.50 | 2.444 | pass |
| I/O register to pad, every ODDRX1F and ODDRX2F | 0.10 | 0.100 | pass |
| pad to I/O register, every IDDRX1F and IDDRX2F | 0.05 | 0.050 | pass |
| USB RD#, WR#, OE# flop to pad | 1.41 | 1.012 to 1.247 | pass |
| USB data flop to pad | 1.41 | 1.270 to 1.772 | 7 of 8 fail |
| USB data driver enable to pad | 1.06 | 2.154 to 3.088 | 8 of 8 fail |
| USB inputs, shortest pad to flop | at least 3.58 | 1.373 to 1.970 | 10 of 10 fail |
| `crd_clk` pad to the lower left PLL | report only | 0.250 | |

Lines from the report:

    fab_lane[0]     2 fab_eclk[0]$eclk2_0        0.000   0.977   0.100   0.959   2.036
    clock_generation.fab_bank2_sync fabric  ECLKI 0.150 from clock_generation.upper_right_pll, STOP 3.167 from clock_generation.start[0].stop_flop_TRELLIS_FF_Q
    usb_data[3]    enable bridge.usb_data_oe_TRELLIS_FF_Q to pad 3.088
    FAIL usb_data[7]: pad to flop route 1.373 ns below the 3.581 ns that hold needs

## Cause and what follows

nextpnr gives the edge clock trees and the primary network no delay, so the
lane spread holds only the ODDRX2F, its dedicated connection and the LVDS
buffer, and it is the same for every lane. The skew budget's data sheet term
stays the figure that counts.

The STOP flop sits in the core clock logic, placed by the static placer
without regard to the banks, and nextpnr does not time STOP. The two routes
differ by 0.017 ns, so they are close to each other, but both exceed the
2.5 ns that the clock plan allows. A placement constraint for the start flop
near banks 2 and 3, or a STOP register clocked at the banks, would be needed
to meet it.

The USB bridge drives its pads from fabric flops, and the data driver
enable also passes an inverting LUT in front of each tristate. With the assumed clock insertion of up to 3.0 ns, the data and
enable routes leave the chip's 7.5 ns setup unmet. The inputs are far from
the 3.58 ns that hold needs, because the chip may change them at the clock
edge. Both are open until the bridge moves its pins into I/O registers with
a known clock phase or the insertion is measured.

Not checked: the full design, other seeds, and the clock network delays,
which no tool gives.

## Probe run after the I/O changes

`flow/io_timing_probe.sh` at commit f78c076, seed 1, with the same stand-in
core. Three changes lie between the two runs. Every RGMII RXD and RX_CTL
input passes a DELAYG in `SCLK_CENTERED` mode before its IDDRX1F (cc0129e).
Every USB FIFO pin sits in I/O registers, with the inputs sampled on the
falling edge of `usb_clk` and one tristate register per data pin (8f37762).
One ECLKSYNCB gates the fabric edge clock for both lane banks, and nextpnr
carries its output into the edge clock buffers of banks 2 and 3 (2a0d125).
The report at f78c076 checks the packed registers, the tap counts and the
source of every lane's edge clock instead of the USB routes and the STOP
limits (f78c076).

The verdict is PASS and `--gate` passes. nextpnr ended with status 0, every
clock of the stand-in design met (`fab_sclk` 208.81 MHz, `crd_sclk`
152.88 MHz, `usb_clk` 93.08 MHz), and the run took 4 min 48 s on two cores.
The same report run on the RTL of 67cd22c, the merge before the changes, gives
60 faults: two fabric ECLKSYNCB, 30 USB registers missing from the I/O logic
and 30 RGMII inputs without a delay.

| Figure | Before, 14ba647 | After, f78c076 |
|---|---|---|
| RGMII receive budget | open, hold needs an insertion below 0.90 ns | closes, 0.58 ns on the data sheet figures |
| RGMII data delays | none | 39 taps on all 30 inputs |
| USB RD#, WR#, OE# and data | fabric flops, data routes 1.270 to 1.772 ns against 1.41 ns | output registers, budget margin 0.69 ns |
| USB data driver enables | fabric flops and LUTs, 2.154 to 3.088 ns against 1.06 ns | tristate registers, budget margin 0.59 ns |
| USB inputs | fabric flops, 1.373 to 1.970 ns against the 3.58 ns hold needs | falling-edge input registers, hold 4.78 ns, setup -0.38 ns |
| I/O register connections | 0.100 out, 0.050 in | 0.100 out, 0.050 enable, 0.050 in |
| Fabric ECLKSYNCB | two, STOP 3.167 and 3.184 ns against 2.5 ns | one, STOP 2.585 ns, both bank buffers fed from it in 0.100 ns |
| Report verdict | FAIL, 27 faults | PASS |

Lines from the report:

    clock_generation.fab_sync    fabric  ECLKI 0.150 from clock_generation.upper_right_pll, STOP 2.585 from clock_generation.start[0].stop_flop_TRELLIS_FF_Q
    fab_eclk[0]$eclk3_0$buffer   bank 3 ECLKI 0.100 from clock_generation.fab_sync
    fab_lane[8]     3 fab_eclk[0]$eclk3_0        0.000   0.977   0.100   0.959   2.036
    rgmii2_rxd[1]    rx_clk[2]                IDDRX1_ODDRX1 in 0.050, delay 39 taps
    usb_data[3]      $glbnet$usb_clk$TRELLIS_ IREG_OREG     out 0.100, enable 0.050, in 0.050, sampled on the falling edge

## Cause and what follows, after the changes

The STOP route is longer than the 2.5 ns of the old clock plan, and no limit
applies to it any more. With one ECLKSYNCB the route decides only the edge on
which both banks start, because the ECLKSYNCB takes STOP through its own
synchronizer, so the same-edge start holds by construction. The report
checks instead that every lane's edge clock comes from that one ECLKSYNCB.

The USB outputs now meet the chip's setup on the budget's figures. The inputs
cannot close on any edge of `usb_clk`. A rising edge register misses hold by
3.56 ns, because the chip may change its outputs at the edge itself, and the
falling edge misses setup by 0.38 ns, because the chip's maximum output delay
is longer than half a period less the clock path. The falling edge was chosen
because it keeps the bridge's behaviour at the pins exactly as before, and its
miss rests on the assumed 1.0 ns minimum clock insertion, which would have to
be 1.38 ns. The host testbench ran the previous and the new bridge in
lockstep on the same pins, including 40 reads with random TXE# and RXF# gaps,
and their outputs matched on all 18,148 clock edges. That comparison was a
one-off run and is not kept in the repository.

Not checked: the full design with the report, other seeds, the clock network
delays, the CLKOUT duty cycle and whether the 39 taps that nextpnr-ecp5 writes
for `SCLK_CENTERED` are the factory setting behind the data sheet figures.
The USB input budget stays open until the clock insertion or the chip's output
delay is measured on the board.

## USB input capture options

Two ways of closing the USB FIFO input budget were weighed against its
figures at commit b62cdde (specification, Interface timing budgets, USB FIFO).
A rising edge sample has 7.95 ns of setup margin and misses hold by 3.56 ns,
so a fixed data delay between the two would close it. A DELAYG gives at most
127 taps, and no source of the budget gives the delay of a tap, so that delay
is not shown. The other way is a sampling clock from a PLL.

`flow/io_timing_probe.sh`, seed 1, ran on a copy of b62cdde whose USB input
registers took the rising edge of an EHXPLLL output fed from `usb_clk` (about
2.3 ns after its falling edge), with the output and tristate registers left
on `usb_clk`. The copy was not committed. nextpnr refused it while packing:

    ERROR: IOLOGIC 'usb_data_pin[2].buffer$IOL' has conflicting clocks 'usb_clk$TRELLIS_IO_IN' and 'usb_sample_clk'

Each data pin keeps its input, output and tristate registers in one I/O
logic block with one clock, so a PLL sampling clock has to clock the whole
bridge. The free PLL, in the lower right corner, takes its reference only
from bank 3 pins at 2.5 V or from general routing, and the PLL inputs on
3.3 V pins (A6, A19) belong to PLLs in use.

The same probe on b62cdde itself passed (verdict PASS, nextpnr status 0,
every USB pin in I/O registers with the connections of the f78c076 run,
inputs sampled on the falling edge, `usb_clk` 105.08 MHz and `fab_sclk`
193.24 MHz in the stand-in design). The budget stays open. The full design
was not routed for this record, since its USB logic is unchanged.

| Figure | Falling edge (design) | Rising edge, no delay |
|---|---|---|
| setup margin (ns) | -0.38 | 7.95 |
| hold margin (ns) | 4.78 | -3.56 |
