# Scheduler out-of-context timing

The scheduler was placed and routed alone with `flow/ooc_scheduler.sh`
(yosys `synth_ecp5 -nowidelut` on the `rtl/lib/fpga` wrappers, then
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 66.7`).
The target is 66.7 MHz, a third above the 50 MHz core clock. The script fails
when the clock is slower, when the report has no clock or utilization line,
and when an ABC step in yosys has crashed.

```sh
SEED=1 flow/ooc_scheduler.sh
CLASSES=3 SEED=1 flow/ooc_scheduler.sh
```

## Result

| Classes | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 2 | 1 | 77.21 | 15,210 | 3,447 | 463 | 9 |
| 2 | 2 | 83.88 | 15,210 | 3,447 | 463 | 9 |
| 2 | 3 | 79.69 | 15,210 | 3,447 | 463 | 9 |
| 3 | 1 | 75.57 | 19,905 | 4,257 | 567 | 9 |
| 3 | 2 | 79.30 | 19,905 | 4,257 | 567 | 9 |

```
Info: Max frequency for clock 'clk': 77.21 MHz (PASS at 66.70 MHz)
Info:               DP16KD:       9/    208     4%
Info:           TRELLIS_FF:    3447/  83640     4%
Info:         TRELLIS_COMB:   15210/  83640    18%
Info:         TRELLIS_RAMW:     463/  10455     4%
```

On seed 1 both builds end at a token count of a credit bank. The path starts
at the registered decision, goes through the multicast member mask and the
refill adder, and takes 12.95 ns (two classes) and 13.23 ns (three classes)
of the 15.0 ns period.

## What changed on the way

The first run met the target by less than 1 MHz. Its critical path ran from
the pending CARD_DOWN notices through a 64-bit lowest-bit carry chain and the
CRC-8 of the control header into the decision register, across most of the
die. Because a decision is used only in cycle 1 of a four-cycle frame, the
notice is now picked into a register a cycle ahead, which costs nothing in
behaviour.

The next path ran from a credit message through the LUT RAM read of the
stored limit, the 16-bit advance compare and the resynchronization decision
into the 128 refreshed marks. The compare was moved one stage earlier, with a
forward of the limit being written in the same cycle, so the classification
starts from registers.

A later seed showed the freed-cell count of the admission table (a LUT RAM
read, an increment and a write) behind the dequeue decision. That update is
now made a cycle late. This errs toward a wait answer, never toward an excess
grant.

On one version of the RTL, ABC aborted inside `&mfs` (`Assertion 'Lit >= 0'
failed`) and yosys went on with the netlist it had before that step, printing
only a warning. One such run reached nextpnr and passed, so the script
now refuses such a netlist. Writing the token count reads of `credit_class.v`
as part-selects of the flat vector again avoided the abort, and no run since
has shown it.

Keeping a multicast head's bitmap across a dequeue (so that one group can
send a cell every frame) put the check of that bitmap into cycle 1, ahead of
the list pop. The three-class build then failed at 65.15 MHz, on a path from
the frame phase through the choice between a data cell and a discard, the
195-entry head and tail tables and the empty-queue compare. The pop is now
settled with the decision and held in a register, so the list reads of
cycle 1 start from a register.

| Step | Classes | Fmax, seed 1 (MHz) | Critical path |
|---|---|---|---|
| First run | 2 | 67.49 | CARD_DOWN notice pick and header CRC |
| Notice picked a cycle ahead | 2 | 72.56 | message limit compare into the credit state |
| Limit compare a stage earlier | 2 | 75.79 | decision into the token refill |
| Freed count a cycle late | 2 | 75.48 | decision into the token refill |
| Same, three classes | 3 | 73.34 | decision into the token refill |
| Bitmap kept across a dequeue | 3 | 65.15 (fail) | cycle-1 pop into the queue flags |
| Pop settled with the decision, final | 3 | 75.57 | decision into the token refill |
| Same, final | 2 | 77.21 | decision into the token refill |

## Size against the estimate

The unit is far above the 3,500 LUTs of the requirements' estimate, at about
15,200 LUT-sized cells with two classes and 19,900 with three. A synthesis
that keeps the hierarchy gives this split (LUT4 and CCU2C cells, LUT RAM
blocks):

| Part | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|
| Scheduler control, admission, output, registers | 4,272 | 429 | 169 |
| Cell buffer lists and free FIFO | 1,795 | 36 | 134 |
| Credit bank, each of 2 | 1,911 | 224 | 80 |

The largest share is the per-card token counts, 64 per class, each with its
own charge and refill logic, which a multicast cell needs to take a credit
from up to 64 cards in one cycle. LUT RAM tables are copied once for each
read port. The ninth DP16KD is the next-pointer table, which yosys placed in
block RAM because its read address is registered.

The split was taken before the last two changes, which moved the total by
less than one percent.

## Not checked

Hold time, and paths to and from the unit's ports, are not covered by an
out-of-context run. The three-class build was run on two seeds.
