# Out-of-context timing of eth_port

`flow/ooc_ethernet.sh` synthesizes `eth_port` (receive pins, MAC and the 1,024 x 36 bridge FIFO) with `synth_ecp5 -nowidelut` and places and routes it alone with `nextpnr-ecp5 --out-of-context` on the LFE5U-85F, speed grade 8, CABGA381. The receive clock is constrained to 167 MHz and the core clock to 67 MHz, a third above their 125 and 50 MHz. The script runs seeds 1 to 4 and fails if any seed misses either clock.

## First run

The first run placed the real primitives and stopped in the packer:

```
ERROR: IDDRX1F 'pins.data_input[3].data_register' D input must be connected only to a top level input
```

Out of context, nextpnr inserts no I/O buffers, so an IDDRX1F has no pad to sit on. With the IDDRX1F replaced by fabric flops, routing then failed on the DCCA output, with router1 stopping on an assertion (`it->second.pip != PipId()`) and router2 with `Failed to route arc 0.0 of net 'rx_clk', from X0/Y0/G_CLKO_TDCC7 to X55/Y22/JCLKA_EBR`. The script therefore maps IDDRX1F to two fabric flops per edge and DCCA to a wire before synthesis. The pad timing is budgeted in the Ethernet unit document instead, and the DCCA is left to the full-chip run.

With those stand-ins, the receive clock missed its target on seed 1:

```
Info: Max frequency for clock 'core_clk': 138.68 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock   'rx_clk': 155.86 MHz (FAIL at 167.00 MHz)
```

The critical path ran from the registered RX_DV through the MAC's word selection and the FIFO's `write_push` to the write port of the block RAM, 1.50 ns of it on the last net alone (five LUT levels, 1.50 ns logic and 4.92 ns routing in 6.42 ns).

## Fix

The FIFO now stages each accepted word in a register and writes the block RAM one cycle later. The Gray pointer that the read side sees is updated on the same edge as the RAM write, so a word is never visible before it is stored. The critical path now ends at the FIFO pointer flops next to the MAC (5.08 ns on seed 1, 1.29 ns logic and 3.79 ns routing). The FIFO testbenches were run again on the change and pass.

| Run | Seed | rx_clk (MHz) | core_clk (MHz) | rx to core (ns) | core to rx (ns) |
|---|---|---|---|---|---|
| before, direct RAM write | 1 | 155.86 (fail) | 138.68 | 1.06 | 0.97 |
| after, staged RAM write | 1 | 196.81 | 126.60 | 0.94 | 1.12 |
| after | 2 | 196.08 | 124.38 | 0.92 | 1.25 |
| after | 3 | 207.13 | 134.79 | 0.94 | 0.93 |
| after | 4 | 216.26 | 136.33 | 0.96 | 1.14 |

The last two columns are nextpnr's largest cross-domain delays, which bound the routed delay of every Gray pointer bit well inside the 8 ns receive period. The unit uses 277 LUT4, 52 CCU2C, 335 flops and 2 DP16KD.

The script was seen to fail once on purpose, with the receive clock raised to 300 MHz (`208.68 MHz (FAIL at 300.03 MHz)`, exit status 1).

## Receive MAC flags

The `rx_clk[3]` paths of the full image (`runs/fpga-pnr-10`, W3) start at the
MAC's frame length or fill count and end at the bridge's write pointer enable.
By then the script no longer packed, because the receive pins had gained
DELAYG input delays, which have no pad out of context either
(`ERROR: DELAYG 'pins.data_input[3].data_delay' must be connected directly to
top level input or output`). It now maps DELAYG to a wire as well.

On the netlist of 4de70ec the worst receive path of seed 1 has the same shape
as in the full image: `mac.length[6]` through five LUTs to the write pointer
enable, 1.48 ns of logic and 4.24 ns of routing. Synthesis names the first
LUTs after the control capture's output net
(`pins.control_register.Q0_TRELLIS_FF_DI_Q_LUT4_Z`), which is where the run
record's "control capture" came from. 6fdff58 loads flags for the length at
its limit, the short frame, the started and full word and the good CRC with
their fields, so the word and frame decisions start from flops. The worst
path is then the CRC update into its good-CRC flag.

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 4de70ec, rx_clk (MHz) | 174.95 | 197.43 | 196.62 | 190.26 |
| 6fdff58, rx_clk (MHz) | 198.22 | 207.73 | 199.72 | 193.61 |
| 4de70ec, core_clk (MHz) | 159.57 | 160.85 | 159.72 | 163.13 |
| 6fdff58, core_clk (MHz) | 163.93 | 161.86 | 164.64 | 164.10 |

The unit grows by 7 LUT4, 3 CCU2C and 5 flops (309 LUT4, 55 CCU2C, 416
flops, 2 DP16KD).

## Not checked

- Hold between clocks. nextpnr-ecp5 times hold within each clock, fails the run on a violation and prints its `Hold/min time violations` line only then, so these passing runs had no violation within a clock. It does not time hold between clocks, and its port clocks are unrouted out of context. `flow/hold_ooc.sh` now checks this unit after routing (`runs/hold-checks`).
- The IDDRX1F, its pad timing and the DCCA clock path, which the stand-ins replace. The full-chip run with the pin constraints covers them.
- The asynchronous reset crossings, which nextpnr does not time.
