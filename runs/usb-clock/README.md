# USB FIFO clock from the upper left PLL

The USB FIFO input budget did not close at af7d89d. The bridge ran on
`usb_clk` through a DCCA and the primary network, and the falling-edge input
registers missed setup by 0.38 ns on the assumed insertion of 1.0 to 3.0 ns.
A rising-edge sample missed hold by 3.56 ns (`runs/io-timing`).

## Pins and PLLs

The Trellis `iodb.json` of the LFE5U-85F names the GPLL pins only. The
routing graph of nextpnr-ecp5 0.11.1, walked up from each PLL's `CLKI_PLL`
wire, shows which pads reach each reference mux on a dedicated route:

| PLL | Pads | In use at af7d89d |
|---|---|---|
| upper left | F2, G3, A4 (bank 7), A6, A10, B11 (bank 0) | RGMII transmit, `osc_25m` on A6 |
| upper right | J19, J20, C18 (bank 2), A19, B12, D11 (bank 1) | core, SDRAM and fabric edge, `osc_25m` over routing |
| lower left | G2, H2, P3 (bank 6) | credit edge, `crd_clk` on P3 |
| lower right | L19, L20, U16 (bank 3) | free |

The 3.3 V banks 0 and 1 hold the GPLL pins A6 and A19 and the PCLKT pins
A10, B11, B12 and D11, each of which reaches one of the two upper PLLs
directly. `usb_clk` already sits on B11 (PCLKT0_0), which feeds the upper
left PLL. The free lower right PLL takes only 2.5 V bank 3 pins. The
RGMII transmit PLL needs no phase relation to its reference, so it moved to
the lower right corner, where `osc_25m` reaches it over general routing,
and the upper left PLL became the host PLL. The pin plan keeps every site.
Its notes now name the PLL that `usb_clk` and `crd_clk` must reach, and
`scripts/gen_lpf.py` refuses a clock on a pin without a dedicated route to
that PLL.

## Clock structure

The host PLL runs its VCO at 600 MHz and closes its loop through CLKOP on a
global of its own (`host_feedback`, through a DCCA). nextpnr reaches CLKFB
from that global through the CIB tap (`G_HPBX` to `JCLK0` to `JCLKFB3`), so
the loop cancels the global's insertion. CLKOS, 11 eighths of a VCO period
(2.29 ns) later, drives `host_clk` through a second DCCA. Every bridge
register keeps its place in the I/O logic, inputs on the falling edge, and
every host-domain unit moved from `usb_clk` to `host_clk`. The host domain
is now also held in reset while the host PLL is unlocked.

## Budget

`python3 doc/derivations/budgets.py interfaces` at 7105eb9. The clock terms
now run from CLKOUT at the chip to the bridge's I/O logic: the CLKOUT trace,
the input buffer, the routed reference route (0.20 to 0.30 ns), the PLL's
static phase offset (0.2 ns each way, assumed), the phase, the two globals
apart (0.3 ns, assumed) and the jitter that the PLL does not follow (0.15
ns, assumed). The falling edge carries a duty cycle error of 0.15 ns
(assumed).

| Margin (ns) | af7d89d, `usb_clk` on the primary network | 7105eb9, host PLL |
|---|---|---|
| outputs, setup / hold | 0.69 / 5.46 | 0.44 / 6.30 |
| driver enables, setup / hold | 0.59 / 5.50 | 0.35 / 6.34 |
| inputs, setup / hold | -0.38 / 4.78 | 0.31 / 4.38 |
| smallest | -0.38 | 0.31 |

    CLKOS global at the bridge I/O logic against the CLKOP global at CLKFB  assumed  -0.30  -0.30
    margin                                                                           0.31   4.38
    earliest CLKOS phase for input setup                                             1.98
    CLKOS phase set, 11 steps of 0.208 ns                                            2.29
    latest CLKOS phase for output and enable setup                                   2.64

`budgets.py host_phase` gives a smallest margin of 0.10 ns at 10 steps and
0.14 ns at 12 steps, and a miss at 9 and at 13. The output and enable setup
at the chip (7.5 ns) and its output delay (9 ns) leave about 2.6 ns of the
period for every FPGA and board term, so the window cannot grow. Scaling
the four assumed PLL and global terms together, the budget stays closed up
to 1.38 times their values, as the same command prints:

    at 11 steps the budget closes with the assumed PLL and global terms up to 1.38 times as large

A one-off scan of every phase step at 1.3 and 1.5 times the terms found 11
steps best at both, with a smallest margin of 0.07 and -0.09 ns.

## Routed figures

`flow/io_timing_probe.sh`, seed 1, at 7105eb9, which now routes the
globals that nextpnr skips (as the full flow does) before the report. The
verdict is PASS, nextpnr ended with status 0, and `host_clk` met 60 MHz at
103.41 MHz in the stand-in design:

    usb_clk pad to clock_generation.upper_left_pll.CLKI at X1/Y4/EHXPLL_UL: 0.250
    clock_generation.host_feedback global to clock_generation.upper_left_pll.CLKFB: 0.000
    bridge clock host_clk from the DCCA of clock_generation.upper_left_pll.CLKOS
    usb_data[3]      host_clk                 IREG_OREG     out 0.100, enable 0.050, in 0.050, sampled on the falling edge

The packer took the PLL clock for every USB I/O logic block, since the
input, output and tristate registers of each pin share it. nextpnr gives
the global route into CLKFB no delay, so the feedback term stays assumed.
The same report on the RTL of release 1.0 (df05014, with the new
`io_timing.py` and `budgets.py`) fails with 16 faults: the 13 USB pins
clocked by `$glbnet$usb_clk$TRELLIS_IO_IN`, no reference route to a host
PLL and no feedback route.

`make pnr SEEDS=1` on the full three-class netlist of 7105eb9 placed the
design with these estimates before routing (the X3 seeds of
`runs/fpga-pnr-12` for comparison, where `usb_clk` had no estimate listed):

| Clock | Target (MHz) | Seed 1, 7105eb9 | X3 seeds 1 to 3 |
|---|---|---|---|
| host_clk | 60.00 | 82.54 | not listed |
| core_clk | 50.00 | 40.39 | 41.10 to 41.96 |
| fab_sclk | 150.01 | 133.32 | 139.16 to 145.43 |
| eth_tx_clk | 125.00 | 145.45 | not listed |

The seed was stopped while routing, about 1 h 25 min into router2, so it
has no routed clock, hold, crossing or I/O figure. Its overused wires came
down more slowly than in X3:

| Iteration | Seed 1, 7105eb9 | X3 of `runs/fpga-pnr-12` |
|---|---|---|
| 1 | 50,858 | 47,861 to 47,965 |
| 8 | 17,827 | 13,481 to 14,155 |
| 12 | 14,206 | 9,847 and 10,646 |
| 159 | 4,406 | not listed |

The netlist differs from X3 in the host PLL, the moved transmit PLL and the
scheduler changes made since, so this one seed does not say which of them
costs routing. The full image still has no routed I/O report.

## Tests

Simulation ran on the RTL of 7105eb9, which later commits leave unchanged.

| Run | Result |
|---|---|
| `make -C tb/top test` (CI cases) | 4 of 4: short_mix 46, alternating 44, multicast_class 45, core_reset 56 checks |
| `make -C tb/top host` | 22 of 22, `alone_host_clock` among them |
| `alone_host_clock` | 61 of 61, the bridge on the waiting command 3 host cycles after the release |
| `alone_host_clock`, host reset without the PLL lock | 55 of 61: no reset while `usb_clk` stops, the waiting command lost |
| `make -C tb/top planted` | 23 of 23 caught, `alone_host_clock_expect` failing 13 of 61 |
| `make -C tb/top review` cases, one by one | 23 of 24; `connector_pull` fails 56 of 61 as before (known issue of the admission set-aside), `trace_ring`, `trace_slow_host` and `trace_txe_hold` pass on the ring model |
| `make -C tb/top x-check` | 2 of 2, every control output known from 20 to 40 us |
| `make -C tb/host test`, `make -C tb/trace test` | 31 of 31, 67 of 67 |
| `make synth`, `pack-check` | 4 EHXPLLL, 43,045 LUT4, 3,455 CCU2C, 31,610 FF, 145 DP16KD, packed into 62,090 of 83,640 logic cells |
| `make crossing-structure` | PASS, the host domain as `clock_generation.host_shifted`, no failing endpoint |
| `make reset-copies` | PASS |
| `make lpf-check` | LPF unchanged, 12 of 12 self-test cases, the new one a `usb_clk` sent to a PLL it cannot reach |
| `budgets.py --check`, `--self-test` | PASS, 7 of 7, the new case an RTL `HOST_PHASE` unlike the budget's |
| `io_timing.py --self-test` | 22 of 22, the new cases a USB register on `usb_clk`, a reference over general routing and a missing feedback |

In simulation the bridge's pin registers start at their reset values, as
configuration leaves them. Before that change the CI cases failed on the
USB bus check, because the bridge clock runs only after the host PLL locks
and the model's registers sat at zero until its first edge applied the
reset.

`make ci` in the checkout at a152c1d ended with `ci: every stage passed`,
the planted faults 5 of 5 caught, in about 50 minutes with a place-and-route
seed and other simulations beside it. The commits after it change the
documents, the budget script's printout, this record, the planted case list
and a comment in `clocks.v`. The trace readout beside line rate, the full-length runs, coverage, the
netlist run and the models were not run again.

## Not checked

The PLL's static phase offset, its output jitter and duty cycle and the skew
between two globals are assumed, because the ECP5 data sheet's PLL table is
not in hand and nextpnr gives the global network no delay. The reference
route figure is nextpnr's. Nothing here measures a board.
