# Follower's set-aside for a 3-cell packet behind the owner

The specification bounded the wait of a port with `m` cells behind the owner
of a card's set-aside at `4m` freed cells. The bound was false (design review
case A45). With a cap of 66, a 4-cell owner and a 3-cell port, the owner's
grant leaves the usage at 66 and its next wait reopens the set-aside from
zero, so the 3-cell port never fits before the owner fits again. The
scheduler testbench case `admission_pair` measured a 3-cell wait of 3,835
cells sent at a drain gap of 100 cycles against a bound of 16.

## Rule

A card has a second set-aside, the follower's, for the first port that waits
with 3 cells. Owner and follower take alternate freed cells, each up to its
own count, and each keeps its set-aside across the other's grant. A holder of
`k` cells is granted within `2k` freed cells plus two for each flush cell
(specification, Rates and sizes, Admission waits), 6 for a 64-byte frame. A
port of 4 to 32 cells behind an owner of fewer than twice its cells has no
bound (case A46, open), and ports that compete for what neither holder keeps
race as before (case A39, open in part).

A follower of any size was tried first (fe89155 before its last change). It
bounds the larger ports too, but holds half of the freed cells for up to 66
of them against every other port, and it was not kept.

The model `doc/derivations/admission.py` works the case (commit f0a6397):

```
worked case: cap 66 full, one freed cell at a time, the owner asks ahead of a 3-cell port
  share      owner of 4 cells: 500 owner and 0 3-cell grants in 2,000 freed cells, longest 3-cell wait 2000 freed cells
  pair       owner of 4 cells: 250 owner and 333 3-cell grants in 2,000 freed cells, longest 3-cell wait 5 freed cells
```

## Admission path

Each entry registers three rooms under its cap from its own and its
partner's cells after the cycle's dequeue. A request ORs the rooms of the
entries that match its card and takes the cap when none matches, so the
subtraction of the set-aside from the cap left the request-to-grant path.
A weighted count of the synthesized scheduler (LUT4, LUT RAM read and carry
entry 1, carry ripple 0.1, from the `admit_*` inputs to the first flop) gives:

| RTL | Deepest path from `admit_*` |
|---|---|
| b69f1e0 | 13.3 |
| first form, rooms from the entries' next values | 18.5, from `admit_card` through an opened entry into the rooms |
| rooms from the entries, late pick of two compares | 14.0 |
| a924a35, one compare against a room picked early | 13.0 |

The count is a proxy made with `synth_ecp5 -nowidelut` and a script outside
the repository. It is not a timing result, and the full image was not placed.

## Before and after

| Run | b69f1e0 | a924a35 |
|---|---|---|
| `tb/scheduler` `admission_pair`, 4-cell owner, gaps 8, 100 and 300 | fail, 3-cell waits 19, 3,835 and 3,798 cells sent | pass, 4 to 5 |
| `tb/scheduler` `admission_pair`, 5-cell owner, gap 100 | fail, 21 | pass, 4 |
| `tb/scheduler` `admission_pair`, 5-cell owner, gaps 8 and 300 | not run (added after) | pass, 5 and 4 |
| `tb/scheduler` `admission_share`, longest large and small wait | 67 and 190 | 68 and 30 |
| `tb/scheduler` `admission_multicast`, longest large and small wait | 63 and 105 | 65 and 22 |
| `tb/scheduler`, three classes (two classes) | 26 passed, 4 failed (two classes not run) | 32 of 32 (32 of 32) |
| scheduler out of context, seed 1 | 70.75 MHz, 15,920 TRELLIS_COMB, 3,972 FF | 71.69 MHz, 16,801 TRELLIS_COMB, 4,206 FF |

Both out-of-context runs were made on the same machine. The worst path of
a924a35 starts at `credit_link_up`, not in the admission. The fe89155 form
reached 72.28 MHz, and the first form 66.21 MHz (FAIL), on a path from
`picked_class` into a token count that the set-aside does not touch.

## Other runs on a924a35

| Run | Result |
|---|---|
| `make lint check-core docs` | clean |
| `sh tb/segmenter/run.sh` | 37 of 37 |
| `make -C tb/top test` | 4 of 4 |
| `slow_share`, `slow_card`, `in_phase`, `stalled_card` | 45, 45, 44 and 47 of each, pass |
| `connector-sweep`, ten settings | 0 of 10, each 56 of 61 |

`connector-sweep` fails on b69f1e0 as well, with the same drops at every
setting that was run on both. The record of 85ae415 had it pass 10 of 10, so
a change between 85ae415 and b69f1e0 outside the admission set-aside moved
the case. It was not found.

| Setting (after/down, us) | b69f1e0, drops of ports 1, 2, 3 | a924a35 |
|---|---|---|
| 13/10, 13/12, 14/12, 15/12, 16/10, 17/10, 17/12 | 3, 10, 2 each | 3, 10, 2 each |
| 14/10, 15/10 | 2, 6, 1 each | 2, 6, 1 each |
| 16/12 | 4, 10, 2 | 4, 10, 2 |

## Not run

Place and route of the full image, `make ci` as a whole, the planted,
coverage, netlist, host and full-length runs, and the connector-sweep
settings that the table does not list.
