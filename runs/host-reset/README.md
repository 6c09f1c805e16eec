# Host reset alone and the SDRAM set-up flag

The top-level case `alone_host` failed on the RTL of 0a60a56. The testbench
forces `host_reset_n` low for 2 us in the middle of a trace readout, and 23
records of the ring read back as zeros afterwards:

```
  record 172 is 0000000000000000, expected 54b0001c00000025
  record 173 is 0000000000000000, expected 10080090000000ca
FAIL trace read after the host reset: records 128 to 930 equal the far end's 930 cells since the arm (23 off)
FAIL alone_host (56 passed, 1 failed, 66 s)
```

`sdram_controller` released its set-up flag and the SDRAM DQ output enable
through a `sync_cell` fed by `host_reset_n`, as if it were the board reset.
A host reset alone therefore dropped the DQ drivers while a trace write
burst was under way, and the SDRAM wrote an undriven bus.

## Fix

Commit 3ad3756 adds a second synchronizer to `reset_control` that releases
`board_reset_n` alone in the `sdram` clock (`sdram_board_reset_n`), and
`fic_top` wires it to the controller's new `board_reset_n` input. The flag
and the DQ output enable take it, and the controller's own synchronizer is
removed. A host request, a PLL unlock and the host reset leave both as they
are, and the `sdram` domain reset still reaches the enable only through
`data_oe`, in step with DQM.

The four-state run failed on the first try with the fix:

```
  unknown on an SDRAM control pin (bit 25)
FAIL 4000 of 4000 samples hold X or Z, the first at 20005000 ps
```

The bit is `sdram_cke`, the OR of `clock_enable` and the set-up flag. The
testbench held `board_reset_n` low from its declaration, so the reset never
had an edge, and the SDRAM clock starts only after the board reset ends. The
new synchronizer therefore went from X to 1 without being cleared, and the
flag stayed X until the device was set up. The old synchronizer was cleared
because `host_reset_n` falls from X on the first `usb_clk` edge. The
testbench now drives the board reset from X to low 1 ps into the run, as the
PLL model already does with its lock. The RTL of 0a60a56 passes the changed
testbench as well, and `+plant_unknown` still fails it.

## Results

Run on a machine shared with other work, several runs side by side.

| Run | 0a60a56 | 3ad3756 |
|---|---|---|
| `make lint` | | pass, 6 s |
| `make -C tb/trace test` | | 46 of 46, 75 s |
| `make -C tb/top alone_host` | 56 of 57, fail | 57 of 57 |
| `make -C tb/top host` | | 17 of 17 cases, 22 min 22 s |
| `make -C tb/top review` | | 18 of 18 cases, 23 min 23 s (both model builds included) |
| `make -C tb/top` (CI cases) | | 4 of 4 cases and the trace check's 22 of 22, 4 min 38 s (model build included) |
| `make -C tb/top x-check` | 2 of 2 | 2 of 2 (1 of 2 before the testbench change) |
| `make mutants` | | 5 of 5 caught, 4 min 7 s |
| `make crossing-structure` | | pass, 39 s |
| `make reset-copies` | | 16 of 16 copies |

`make synth` took 6 min 45 s and `make pack-check` 11 s on 3ad3756. The first
pack-check was stopped by a SIGTERM from outside the run after 2.5 s and
passed when run again.

| Netlist | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD | Logic cells packed |
|---|---|---|---|---|---|---|
| 0a60a56 | 39,970 | 3,102 | 1,285 | 27,282 | 145 | 55,723 of 83,640 |
| 3ad3756 | 39,863 | 3,107 | 1,285 | 27,282 | 145 | 55,630 of 83,640 |

The flop count is the same, because one two-flop synchronizer moved from the
controller to `reset_control`. The 107 fewer LUT4 were not traced to a
cause.

## Coverage with the host cases

Commit b9bb8cb adds the 17 host cases to `make -C tb/coverage coverage`. On
the RTL of 3ad3756 the run took 14 min 23 s, model build included, four cases
at a time:

```
cases: 38 passed, 0 failed
PASS line coverage 97.9 percent of 3615 RTL lines, target 90 percent
```

The same coverage files, reported over the 21 CI and review cases alone,
give 3,444 lines (95.3 percent). The files with the most uncovered lines:

| File | Uncovered | Lines left |
|---|---|---|
| `rtl/core/lookup.v` | 31 | counter reads 0x030 to 0x035, default-group write |
| `rtl/core/segmenter_registers.v` | 8 | ECC_INJECT write |
| `rtl/core/scheduler.v` | 6 | cap, DOWN_TIME and SYNC_TIME writes, default state |
| `rtl/core/ingress_port.v` | 5 | buffer full and word overflow, their counters, the port enable write |
| `rtl/core/residue_store.v` | 5 | second entry of the multicast write buffer |
| `rtl/fpga/mac_rx.v` | 5 | drop of a frame that finds no space |
| `rtl/fpga/credit_rx.v` | 4 | a bad message column, the bad message count |
| `rtl/fpga/host_bridge.v` | 3 | bytes taken while a byte is written, default state |
| `rtl/lib/behav/sram_1r1w.v` | 3 | collision report |
| `rtl/fpga/register_router.v` | 2 | default state |

A run with `CASES="short_mix alone_host_expect"` in a separate folder fails
on the planted case, at 93.3 percent, as it must:

```
coverage: case alone_host_expect did not pass (runner status 1)
FAIL line coverage 93.3 percent of 3615 RTL lines, target 90 percent
```

With `HOST_CASES` renamed in a copy of the top-level Makefile, the new
`case-lists` step stops the run before the build.

## Not run

The planted host runs (`make -C tb/top planted`) were not run again, except
`alone_host_expect` above. The out-of-context trace scripts were changed for
the new port and only checked to elaborate. No place and route was run.
