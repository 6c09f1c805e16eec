# Out-of-context timing of the trace

`flow/ooc_trace.sh` synthesizes `trace_capture` and `sdram_controller` together (with the record FIFO, the readout FIFO and the status crossing) with `synth_ecp5 -nowidelut`, and places and routes them alone with `nextpnr-ecp5 --out-of-context` on the LFE5U-85F, speed grade 8, CABGA381. The core clock is constrained to 67 MHz, the SDRAM clock to 133 MHz and the host clock to 80 MHz, a third above their 50, 100 and 60 MHz. The script runs seeds 1 to 4 and fails if any seed misses a clock. As for the Ethernet unit, the ODDRX1F and IDDRX1F are replaced by fabric flops, because nextpnr cannot place them without pads out of context, and the pad timing is budgeted in the SDRAM controller document instead.

## First run

The SDRAM clock missed its target by a wide margin on seed 1:

```
Info: Max frequency for clock  'core_clk': 132.40 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock 'sdram_clk': 79.64 MHz (FAIL at 133.01 MHz)
```

The critical path started at the controller's state register and ran through the sizing of the next burst (the room left in the readout FIFO, the grant, the end of the row and 32 records, each a compare or a subtraction) and the ring arithmetic of a readout request into the in-flight count and the command registers. It was 12.5 ns, 5.8 ns of it logic in 79 cells.

## Fixes

Three changes were needed, each found from the critical path of the run before it.

1. The burst choice (wanted and size, for writes and reads) and the arithmetic of a readout request (unread records, lap and skip) are registered ahead of the idle state. Only the idle state reads them, and it is entered at least three cycles after the last change of anything they depend on, apart from a read of the record FIFO, which only makes the choice smaller. A request is not accepted during a write burst or in the cycle after it, so its registered counts are current. This gave 115.83 MHz. The new critical path ran from the record FIFO's block RAM output (4.26 ns clock to output) through the start marker decode to the enables of the ring counters.
2. The start marker is decoded into a register while its record waits at the FIFO output, which it does for all four beats. This gave 115.39 MHz, now limited by the readout FIFO room feeding the read burst size in one cycle (8.67 ns).
3. The room is registered in its own stage, and the read size and its wanted flag are formed together one stage later, so both come from the same snapshot of the grant.

The trace testbench was run again after each change and passes (36 checks). The remaining critical path is the block RAM output of the record FIFO through the 4-to-1 beat select into the DQ output register, 7.09 ns on seed 1.

| Run | Seed | sdram_clk (MHz) | core_clk (MHz) | host_clk (MHz) |
|---|---|---|---|---|
| first | 1 | 79.64 (fail) | 132.40 | 237.87 |
| registered burst choice | 1 | 115.83 (fail) | 124.47 | 215.19 |
| registered burst choice | 2 | 111.52 (fail) | 132.36 | 249.81 |
| start marker registered | 1 | 115.39 (fail) | 132.24 | 211.69 |
| room staged, final | 1 | 141.00 | 150.06 | 189.39 |
| final | 2 | 138.73 | 144.72 | 206.57 |
| final | 3 | 141.24 | 146.61 | 207.90 |
| final | 4 | 138.10 | 150.85 | 184.47 |

The largest routed delays between clocks on the final runs were 1.13 ns from core to SDRAM, 1.33 ns from SDRAM to core, 1.12 ns from host to SDRAM and 1.12 ns from SDRAM to host, far inside the 7.5 ns period of the fastest clock. The two units use 1,906 LUT4, 367 CCU2C, 1,963 flops and 4 DP16KD.

## Not checked

- Hold between clocks. nextpnr-ecp5 times hold within each clock, fails the run on a violation and prints its `Hold/min time violations` line only then, so these passing runs had no violation within a clock. It does not time hold between clocks, and its port clocks are unrouted out of context. `flow/hold_ooc.sh` now checks this unit after routing (`runs/hold-checks`).
- The ODDRX1F, IDDRX1F and pad timing, which the stand-ins replace. The SDRAM controller document budgets them with assumed board and I/O figures, and the full-chip run with the pin constraints must cover the placement.
- The DQ output enable, which the wrapper leaves unconnected, so its flop is not in these runs.
- The host bridge, whose trace command logic runs in the host clock and is timed with the bridge.
- The asynchronous reset crossings, which nextpnr does not time.

## Writer hold

The writer now stops 32 records short of the oldest granted record that the readout has not read. The distance from the write position to that record is a 22-bit subtraction in its own register, and the compare with 32 is a second register that only gates the registered write choice. Seed 1 was run with the script reduced to that seed, on the RTL of 84fbed7 and on that of df05014 for comparison, with the same tools.

| RTL | Seed | sdram_clk (MHz) | core_clk (MHz) | host_clk (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| df05014 | 1 | 144.36 | 116.51 | 226.60 | 1,849 | 406 | 2,134 |
| 84fbed7 | 1 | 144.38 | 120.32 | 221.09 | 1,862 | 425 | 2,153 |

The critical path of `sdram_clk` on 84fbed7 is still the readout accept, from the controller's state register through `accept` to the read count (6.93 ns, 1.84 ns of it logic). No path through the hold is near it. Seeds 2 to 4 were not run, and the DQ output enable, which now takes no reset, is still left out of the wrapper.
