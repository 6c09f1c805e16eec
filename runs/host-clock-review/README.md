# Review of the host clock change

The host clock change (7105eb9 to 01c7d09) clocks the host domain from the
upper left PLL and resets that domain while the PLL is unlocked. It was
worked through at d2793ea against the requirements and the specification.
The new cases are design review cases A51 to A54.

## Checks that passed

| Run | Result |
|---|---|
| `python3 doc/derivations/budgets.py --check` | PASS, 11 interface budgets |
| `python3 doc/derivations/budgets.py --self-test` | 7 passed, 0 failed |
| `budgets.py host_phase` | 10 to 12 steps close, 11 set, terms up to 1.38 times |
| `make crossing-structure` | PASS, host domain as `clock_generation.host_shifted`, no problem |
| `make lpf-check` | LPF unchanged, 12 of 12 self-test cases |
| `alone_host_clock` | 61 of 61 |
| `short_mix` with the new testbench | 46 of 46 |

The USB FIFO margins were recomputed by hand from the rows of the budget
and agree with the script (setup 0.44, 0.35 and 0.31 ns, hold 6.30, 6.34
and 4.38 ns).

## Cases that fail

Each case stops `usb_clk` for 2 us before the tables are programmed. The
second column is d2793ea, the third a copy of it whose host reset takes the
board reset alone (`reset_control.v`, `host_release`), where a stopped
`usb_clk` only pauses the host domain.

| Case | d2793ea | Host reset on the board reset alone |
|---|---|---|
| `host_clock_hold` | 46 of 47, sdram reset held 0.14 us | 47 of 47, held 3.63 us |
| `host_clock_request` | 45 of 46, router took a read of 0x0000 | 46 of 46, router took the write of 0x64 to 0x3001 |
| `host_clock_command` | 45 of 47, answer 81 00 then nothing, rx0 reset | 47 of 47, answers 81 00 and 82 00 00010000 |

    sdram reset held 0.14 us
    the router took write 0, address 0000, data 00000000 (1 changed fields seen)
    answer 00, status 0, data 00000000, received 0, 2 bytes of the cut write's answer before it

`make -C tb/top misses` passes all three at d2793ea, each failure one of
its listed misses in `tb/top/known_misses.txt`. On the copy the same
command fails all three, because every listed miss passes there. With no
simulator built it fails all three as well.

## Not checked

No ECP5 data sheet or sysCLOCK PLL guide was in hand, so the PLL's static
phase offset, output jitter, duty cycle and lock time stay assumed, and so
does the behaviour of LOCK when the reference stops. The simulation model
locks after 32 reference periods and drops lock 1.5 periods after the
reference stops. The feedback route from the CLKOP global into CLKFB has
no delay in nextpnr. The full host, planted and review sets were not run
again, and the cases were not run on release 1.0, whose host domain runs on
`usb_clk` itself.
