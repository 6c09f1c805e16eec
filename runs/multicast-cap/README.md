# Multicast cap per class

With three classes the multicast queues of every class shared one usage
and one `MCAST_CAP` of 66 cells. In `multicast_cap` (design review case T2)
group 40 is class 2 with slow card 5 (0.174 cells/us) as its only member,
and group 41 is class 0 with cards 10 and 11 at full rate. Group 40's cells
filled the shared cap, group 41 went out only as fast as card 5 drained, and
port 1 dropped three frames.

## Fix

Each class has its own multicast usage, held against `MCAST_CAP`, and the
sum over the classes is held against `MCAST_TOTAL` (0x00D, 132 cells). A
class whose group waits for a slow member holds at most 66 cells and leaves
66 to the other classes. `MCAST_CLASS_USAGE` (0x00E) reads the usage of the
class in `CREDIT_SELECT`. The multicast set-aside is kept per class, and the
arbiter sends the class in `admit_card` for a multicast request so that the
set-aside compare is the same as for a card. The class usage is one register
per class, stepped by the cycle's arrivals, releases and dequeues, and the
granted cells are added behind a select so that the grant meets no adder.

The buffer argument was redone (specification, Rates and sizes, Cell buffer
and caps). One stalled card in groups of every class, two stalled cards in
groups of one class, or three stalled cards without groups hold 198 cells
and leave 58. Two stalled cards in groups of two or three classes hold 264
and fill the buffer until the card-down rule removes one, and two slow cards
in that position stall the fabric to their drain rate. With one shared cap
that took three stalled cards with groups.

## Before and after

| Run | a924a35 (shared cap) | with the fix |
|---|---|---|
| `multicast_cap` | fail 43 of 46 on b69f1e0, port 1 drops 1 frame | pass 46 of 46 |
| scheduler out of context, seed 1 | 71.69 MHz, 16,801 TRELLIS_COMB, 4,206 FF | 72.72 MHz, 17,091 TRELLIS_COMB, 4,248 FF |
| deepest path from `admit_*`, weighted LUT count | 13.0 | 14.0, through the grant into the class usage |

The first form stepped the class usage with the grant inside the sum and
failed out of context at 50.04 MHz, on a path from the set-aside entries
through the grant and three adders into the class usage.

## Other runs with the fix

| Run | Result |
|---|---|
| `make lint check-core docs` | clean |
| `tb/scheduler`, three and two classes | 32 of 32 each, with reads and writes of `MCAST_TOTAL` and `MCAST_CLASS_USAGE` |
| `sh tb/segmenter/run.sh` | 37 of 37 |
| `short_mix`, `alternating`, `multicast_class`, `core_reset` | 46, 44, 45 and 56 of each, pass |
| `slow_card`, `slow_share`, `in_phase`, `stalled_card` | 45, 45, 44 and 47 of each, pass |
| `class_priority` (case T1, open) | fail 42 of 45 |
| `connector_pull` 13/10, 14/10, 16/10 | fail 56 of 61 each, with the drops of b69f1e0 (`runs/admission-pair`) |

## Not run

The rest of `connector-sweep`, the host, planted, coverage, netlist and
full-length runs, `make ci` as a whole and place and route of the full
image. The multicast set-aside has no unit case of its own per class, and
no testbench case stalls two cards in groups of two classes.
