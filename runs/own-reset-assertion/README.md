# Reset assertion check with each domain's own reset

`make reset-assertion` counted only resets that come from another domain,
so a register kept through its own domain's reset (kept taps, counts, held
reset requests, request fields that another clock takes) could sample the
logic that this reset clears at any point of the cycle and take a torn value.
The check now counts every asynchronous reset (2b1787b). Its two new
self-test cases are a kept value taken straight from the state the reset
clears, which it must find, and the same value taken through unreset
stages, which it must not.

On the netlist of 4e85961 the check fails with 176 registers:

    sum R1, bridge.release_copy_LUT4_D_Z in clock clock_generation.host_shifted: 61 registers, ...
    sum R3, credits.reset_region[2].release_copy_LUT4_D_Z in clock crd_sclk: 38 registers, ...
    sum R8, fabric.reset_region[0].release_copy_LUT4_D_Z in clock fab_sclk: 8 registers, 4 in fabric.lanes[0], 4 in fabric.lanes[1]
    sum R28, resets.host_release.second_LUT4_D_1_Z in clock clock_generation.host_shifted: 8 registers, ...
    sum R29, sdram.release_copy_LUT4_D_Z in clock sdram.clk: 1 registers, 1 in rtl/fpga/sdram_controller.v:301
    reset assertion: FAIL, 176 registers cleared asynchronously reach registers of their clock that the same reset does not clear

| Unit | Registers found | Register reached |
|---|---|---|
| host bridge | 61 | request fields, `command_open` |
| reset controller | 8 | held RESET requests and hold count |
| credit receiver | 40 | kept taps and windows, delivered, good and open flags of MESSAGES_LOST |
| fabric transmitter | 65 | the ODDRX2F serializers (64 lane word bits), the sent count |
| trace writer | 2 | the taken count |

The fix takes what a domain's reset clears into a register kept through
that reset in one of two ways (crossings document, Values kept through a
domain reset): a single-bit event through two unreset flops, or a value
through `keep_capture`, which stages it three cycles and takes it only while
the reset was seen high on three edges in a row. The lane words reach the
serializers through three unreset stages, and the sent count follows the
serializers' own reset decision.

On the netlist of 17d2d16:

    reset assertion: 34398 registers, 14510 with an asynchronous reset
    reset assertion: PASS, every register cleared asynchronously reaches only registers that the same reset clears

with an empty waiver file. Synthesis went from 44,462 LUT4 and 32,167 FF
to 44,545 LUT4 and 32,660 FF.

The first `keep_capture` took the third stage while the reset's two-flop
view was high on one edge. Its testbench (`make -C tb/keep_capture test`)
showed that a clear reaching the sources a cycle later than the view let
torn values into the kept register after resets of two edges, 162 to 267 per
seed in 8 seeds. With the view taken over three edges every late-tear run
passes, and that copy is one of the five planted copies that the testbench
must catch.

The check stops at every register and does not count unreset registers as
readers, so it cannot tell how many unreset stages a path passes. That the
stages are deep enough rests on the argument in the crossings document and
on the capture's testbench, and no simulation shows a flop going metastable.
