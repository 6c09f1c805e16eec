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

## Fix of cases A52 to A54

The host domain stays reset, not stopped, while the host PLL is unlocked,
because a PLL without its reference keeps its VCO running until LOCK falls,
and a stopped domain would hold the USB strobes where they were while the
chip may run again before the PLL relocks. The reset now leaves three
things alone (b5b3876, with the board reset copy of 6c8b9cf). The held
RESET requests take the board reset only, and a host reset reloads the
64-cycle hold. The core request's address, data, write flag and tag, and
the trace request's count and tag, take the board reset only, so a host
reset drops the request alone. A flag that the board reset alone clears
records that the bridge held part of a command. After a host reset with the
flag set, the bridge discards bytes until seven 0xFF in a row. The host, on
an answer byte 100 us late, purges the chip, sends the seven bytes and
repeats the command (Ingress Segmenter Interface, Host resynchronization),
and `host_clock_command` now does so.

| Case | 4ef6c60 | 6c8b9cf |
|---|---|---|
| `host_clock_hold` | 46 of 47, sdram reset held 0.14 us | 47 of 47, held 3.78 us |
| `host_clock_request` | 45 of 46, router took a read of 0x0000 | 46 of 46, router took the write of 0x64 to 0x3001 |
| `host_clock_command` | 45 of 47, rx0 reset, read unanswered | 47 of 47, read answered after the sync bytes, rx0 untouched |
| `alone_host_clock` | 61 of 61 (at d2793ea, above) | 61 of 61, waiting command taken 3 host cycles after the release |
| `tb/host` | not run | 34 of 34, with the new resynchronization checks |
| `tb/trace` | not run | 67 of 67 |

    sdram reset held 3.78 us
    the router took write 1, address 3001, data 00000064 (0 changed fields seen)
    [136.6 us] no answer to the read, sending the sync bytes and the read again
    answer 82, status 0, data 00010000, received 1, 0 bytes of the cut write's answer before it, after the sync bytes

At b5b3876 the kept flops took the board reset pin directly, and `make
crossing-structure` refused 39 crossings from the pad into asynchronous
resets of the host domain. 6c8b9cf gives them a copy of the board reset
released by a `sync_cell` on `host_clk`, and the check passes, with the
reset copies at 24 of 24.

The 4ef6c60 column is the RTL before the fix, whose RTL equals that of
d2793ea, run with the testbench of 6c8b9cf (the host of
`host_clock_command` sends the sync bytes when its read goes unanswered).
All three fail there as before: the sdram reset held 0.14 us, the router
took write 0, address 0000, and the cut write's answer came back in place of
the read's, with rx0 reset.

| Run at 6c8b9cf | Result |
|---|---|
| CI cases `short_mix`, `alternating`, `multicast_class`, `core_reset` | 4 of 4 |
| host cases, the three stopped-clock cases among them | 25 of 25 |
| `make -C tb/top misses` | no listed miss, 0 cases |
| planted host and ring cases (`make -C tb/top planted`) | 23 of 23 caught |
| `make -C tb/top x-check` | 2 of 2 |
| `tb/host`, `tb/trace` | 34 of 34, 67 of 67 |
| `make crossing-structure` | PASS |
| reset copies | 24 of 24 |
| `python3 doc/derivations/budgets.py --check` | PASS, 11 interface budgets |
| `make lint` | clean |

## Not run or not checked

The review and trace sets, the full-length runs, coverage, the netlist run
and place and route were not run. The RTL change leaves the USB FIFO pins
and their I/O registers as they were, so the budget is unchanged, but no
routed I/O report was made.

The behaviour of LOCK when the reference stops is still assumed. Until it
falls, the bridge runs on the free-running VCO while the chip is stopped
and can take a byte twice. A doubled byte that completes a command in
those cycles is carried out, which no case shows. If LOCK held its last
state, the host domain would never be reset. The resynchronization was not
shown with the clock stopped in the middle of a read burst on the bus.
