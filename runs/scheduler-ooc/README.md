# Scheduler out-of-context timing

The scheduler was placed and routed alone with `flow/ooc_scheduler.sh`
(yosys `synth_ecp5 -nowidelut` on the `rtl/lib/fpga` wrappers, then
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 66.7`).
The target is 66.7 MHz, a third above the 50 MHz core clock. The script fails
when the clock is slower, when the report has no clock or utilization line,
and when an ABC step in yosys has crashed.

```sh
SEED=1 flow/ooc_scheduler.sh
CLASSES=2 SEED=1 flow/ooc_scheduler.sh
```

The script builds three classes unless `CLASSES` says otherwise.

## Result

The figures are for the reduced unit described under Size reduction.

| Classes | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 2 | 1 | 81.55 | 11,689 | 3,304 | 333 | 10 |
| 2 | 2 | 83.30 | 11,689 | 3,304 | 333 | 10 |
| 3 | 1 | 71.99 | 14,939 | 4,093 | 405 | 10 |

```
Info: Max frequency for clock 'clk': 81.55 MHz (PASS at 66.70 MHz)
Info:               DP16KD:      10/    208     4%
Info:           TRELLIS_FF:    3304/  83640     3%
Info:         TRELLIS_COMB:   11689/  83640    13%
Info:         TRELLIS_RAMW:     333/  10455     3%
```

## Size reduction

The full image did not fit and route, and the unit was more than four times
the 3,500 LUTs of the requirements' estimate. Its size was cut without a
change at its ports or registers. The committed RTL was run again as the
baseline, and it came out larger than the older figures in the history table
below, because of the last changes before the commit.

| Build | Classes | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| Before | 2 | 15,588 | 3,462 | 499 | 9 | 72.82 / 81.53 |
| After | 2 | 11,689 | 3,304 | 333 | 10 | 81.55 / 83.30 |
| Before | 3 | 20,302 | 4,272 | 603 | 9 | 74.58 / not run |
| After | 3 | 14,939 | 4,093 | 405 | 10 | 71.99 / not run |

A synthesis that keeps the hierarchy showed where the cells went. The token
counts of the credit banks were the largest item. Each 5-bit count had its
own carry chain for the multicast charge, and three 64-way multiplexers read
the counts (two refill stages and the register readback). Every LUT RAM table
was copied once per read port, and the register readback alone held a copy
of the limit and sent tables and a token multiplexer in every class.

These changes were made, each checked with the unit testbench. The savings
are yosys cells of the two-class build (LUT4, plus two per CCU2C and four per
DPR16X4), measured one change at a time:

| Change | Cells saved (about) |
|---|---|
| Token counts counted down bit by bit instead of by carry chain | 500 |
| Second refill stage carries the count instead of reading it again | 500 |
| Register copy of the selected counter, loaded by borrowing the refill read for one cycle | 600 |
| Group of the next cell kept in the next-pointer entry, group table removed | 310 |
| Free FIFO read a cycle ahead from block RAM (the tenth DP16KD) | 300 |
| One round-robin picker for all classes | 200 |
| Flush and freed counts of a card kept as one admission table | 220 |
| Event counters with 4 low bits in flops and 28 high bits in LUT RAM | 260 |

The shared picker first cost timing. With the class flags reduced in the
picker stage, both seeds dropped to 68.81 and 69.88 MHz on a path from the
eligible flags through the class choice into the lowest-bit carry chain. The
class flags are now registered with the eligible queues, which gave 82.33
and 77.15 MHz.

The register copy and the flush-and-freed table change the timing of two
internal updates. A write to `CREDIT_SELECT` delays the refill engines by two
cycles, and a dequeue reaches the admission usage two cycles late instead of
one, which errs toward a wait answer. The copy, the free FIFO bypass, the
merged admission table and the split counters were each compared in
simulation against the old form on every cycle of the twelve cases, with a
temporary monitor in a copy of the RTL. For the copy, the monitor also moved
the selected card every eight cycles. No difference was seen, and each
monitor reported a planted fault. The unit testbench alone did not catch a
counter read that dropped its owed carry, because no case reads a counter
in the cycle in which a carry is owed.

One intermediate run showed a new yosys warning (drivers conflicting with a
constant) because one loop variable was shared by a combinational and a
clocked block of the counters. The variable was split, and the final runs
have no warning.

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

The unit is still well above the 3,500 LUTs of the requirements' estimate.
A synthesis that keeps the hierarchy now gives this split, against the
committed RTL (LUT4 and CCU2C cells, LUT RAM blocks):

| Part | LUT4 before | LUT4 after | CCU2C before | CCU2C after | DPR16X4 before | DPR16X4 after |
|---|---|---|---|---|---|---|
| Scheduler control, admission, output, registers | 4,448 | 4,145 | 439 | 285 | 205 | 183 |
| Cell buffer lists and free FIFO | 1,769 | 1,429 | 36 | 40 | 134 | 54 |
| Credit bank, each of 2 | 1,911 | 1,616 | 224 | 38 | 80 | 48 |

The largest remaining share is the 64 token counts of each class, about 13
LUTs each with their charge, refill and flag logic, which a multicast cell
needs to take a credit from up to 64 cards in one cycle. The admission tables
keep a read port for the admission card, one for each update and one for
`CARD_USAGE`, because those reads can all fall in one cycle. The 288-bit
write multiplexer of the cell buffer and the zeroing of control cell payload
cost about 280 LUTs each.

## Not checked

nextpnr-ecp5 times hold within the unit's clock, which is unrouted out of
context and so has no skew, and prints a line only for a violation
(`runs/hold-checks`). `flow/ooc_scheduler.sh` does not look for that line, so
hold was not checked in these runs. Paths to and from the unit's ports are
not covered by an out-of-context run. The reduced three-class build was run on one seed only,
and so was its baseline. The whole image was not placed and routed again
after the reduction, so whether it now fits is still open. The monitors that
compared the reduced forms with the old ones are not kept in the
repository.

## Resent SYNC

The SYNC copies (commit a32aa36) add a 16-bit timer, the SYNC_TIME register, a tenth event counter and a few flags, 39 flops and 160 logic cells in all. The unit was run again on seed 1, and the committed RTL of cda98fd on the same seed as the before figure.

| Build | Fmax seed 1 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|
| Before, cda98fd | 80.60 | 11,704 | 3,016 | 333 |
| After, a32aa36 | 80.29 | 11,864 | 3,055 | 333 |

The worst path after the change runs from `select_card` into a token count, as before, and none of the new logic is on it:

```
Info:   clk-to-q  0.40  0.40 Source select_card_TRELLIS_FF_Q.Q
Info: 3.61 ns logic, 8.84 ns routing
Info: Max frequency for clock 'clk': 80.29 MHz (PASS at 66.70 MHz)
```

Seed 2 and the three-class build were not run after the change.

## Class check in the learn state

The learn and flush states now take an epoch only from a message of a class below `CLASSES` (commit 84445cf), one more input to the learn condition. The unit was run on seed 1 with `flow/ooc_scheduler.sh`, and the RTL of release 1.0 (df05014) on the same seed beside it.

| Build | Fmax seed 1 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|
| Before, df05014 | 80.16 | 11,864 | 3,057 | 333 |
| After, 84445cf | 77.29 | 11,833 | 3,057 | 333 |

Both worst paths run from `select_card` through the refill of class 0 into an eligibility flop, and the message logic is on neither. The loss is in routing (9.38 ns against 8.86 ns):

```
Info:   clk-to-q  0.40  0.40 Source select_card_TRELLIS_FF_Q_3.Q
Info: 3.56 ns logic, 9.38 ns routing
Info: Max frequency for clock 'clk': 77.29 MHz (PASS at 66.70 MHz)
```

Seed 2 and the three-class build were not run after the change.

## Three classes on seeds 1 to 3

The three-class unit was placed on seeds 1 to 3 side by side, at a8eac2b
(the RTL of release 1.0 with the class check of 84445cf) and after 748f144.
It met the target on every seed before the change. The worst paths of
seeds 1 and 2 ran from `select_card`, the register that `CREDIT_SELECT`
writes, through the token read of a class into the take of its refill stage
and the 16-bit add of the sent count. Seed 3 ended on a token count, through
the charge of a multicast cell (2.84 ns logic, 10.94 ns routing).

```
Info: Max frequency for clock 'clk': 69.73 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source select_card_TRELLIS_FF_Q_3.Q
Info:    routing  1.83  2.23 Net count_event_..._Z[0] (41,18) -> (8,18)
Info:    routing  1.31 13.18 Net bank[2].credits.take[1] (32,5) -> (46,4)
Info: 3.79 ns logic, 10.55 ns routing
```

The token read chose its card with `select_load`, so the select card reached
the take, although a select load holds both refill stages and the take is
never used in that cycle. The refill now reads the count of its own card
only, and the select copy has a 64-way token read of its own. The change is
equivalent: every register takes the same next value in every cycle. It was
proved with yosys (`equiv_make` of the old and new `credit_class`,
`equiv_simple`, `equiv_induct`, 3,434 equivalence cells proven), and the
same proof fails on a copy whose select copy reads the refill's card. The
proof script is not part of the repository.

| Build | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| a8eac2b | 72.76 MHz | 69.73 MHz | 72.55 MHz | 15,102 | 3,846 | 405 |
| 748f144, own token read | 76.86 MHz | 74.04 MHz | 76.99 MHz | 15,912 | 3,846 | 405 |

The second token read costs 810 logic cells, 270 per class. The worst path
of seed 1 is now the round-robin picker, from the class flags through the
65-bit lowest-bit carry into `pick_onehot` (4.34 ns logic, 8.67 ns routing).
Seeds 2 and 3 end on a token count, from the eligibility of a multicast
head through its charge (3.06 and 3.11 ns logic, 10.45 and 9.87 ns
routing). Neither was changed, because both are the picking and charging
that the credit rules define. The admission answer is on none of these
paths. Its inputs are ports of the unit here, so its 21-level path from the
arbiter's card through the granted table (run W14, seed 1) is seen only on
the full image.

The unit testbench passes 21 of 21 with two classes and 21 of 21 with three
after the change. Not run: hold (as above), two classes on these seeds, and
the full image.
