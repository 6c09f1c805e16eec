# Release runs

Release 1.0 is made from the steps of b1ccabc below. Every step passed, and
place and route meets every clock on the committed seed 1 and on seeds 2
and 3 (run W14). The open items are the README's known issues, among them
the admission starvation that `connector_pull` showed (known issue 25),
which that case no longer shows at its committed pull settings.

## Release steps of b1ccabc

Each step ran from a clean checkout with an empty build folder, six
checkouts side by side with place and route running beside them, instead of
one after another in a single `make release`, so that they would end in
time. The simulations, models, netlist run and place and route ran at
b1ccabc. The review set and line coverage ran again at 2a262f0, which adds
the review case `slow_share` and changes only documents, testbench cases
and the committed seed. `make ci` ran on a clean clone with an empty HOME.

| Step | Result | Time (s) |
|---|---|---|
| `make ci` (clean clones of 0d13332 and 35d170f, empty HOME) | every stage passed | 1,167, 1,081 |
| `make model` | 4 of 4 | 223 |
| `make -C tb/top full` | 9.494, 11.048 and 11.623 M cells/s, no loss, 3 of 3 | 438 |
| `make -C tb/top trace-full` | 57 of 57 checks, readout 6.325 M records/s beside the traffic | 535 |
| `make -C tb/top review` | 19 of 19 at b1ccabc, `connector_pull` 61 of 61; 20 of 20 at 2a262f0, `slow_share` 45 of 45 | 1,509, 1,123 |
| `make -C tb/top host` | 17 of 17 | 1,362 |
| `make -C tb/top planted` | 14 of 14 planted runs fail as they must | 803 |
| `make -C tb/top x-check` | 2 of 2, every control output known | 14 |
| `make -C tb/coverage coverage` | 97.9 percent of 3,768 lines over 39 of 39 cases at b1ccabc; 97.9 percent of 3,768 lines over 40 of 40 cases at 2a262f0 | 987, 584 |
| `make -C tb/netlist netlist` | `short_mix` 46 of 46 on the synthesized netlist | 1,249 |
| `make pnr SEEDS="1 2 3 4"` | run W14: every clock met on seeds 1 to 3, `core_clk` 48.35 MHz on seed 4 | |
| `make bit` (seed 1) | bitstream packed from the routed seed 1 of W14 | 2 |

Synthesis: 40,496 LUT4, 3,123 CCU2C, 1,309 DPR16X4, 30,029 FF, 145 DP16KD and
2 MULT18X18D, packed into 56,439 of 83,640 logic cells.

The times are wall-clock times on a machine shared with four place and
route runs. `connector_pull` passes at its committed settings, but a sweep
of ten pull settings on the same build fails five (`runs/admission-hold`).

## Release steps of 9ab21ac

The RTL, flow, scripts and constraints of 9ab21ac are those of 99d89a0, whose
netlist run W8 placed and routed (`runs/fpga-pnr-10`). Each step ran from a
clean checkout of 9ab21ac with an empty build folder, four checkouts side by
side with place and route running beside them. rumur was installed from its
Debian package.

| Step | Result | Time (s) |
|---|---|---|
| `make ci` (clean clone of 489efa6, empty HOME) | every stage passed | 920 |
| `make model` | 4 of 4 | 134 |
| `make -C tb/top full` | 9.494, 11.048 and 11.623 M cells/s, no loss, 3 of 3 | 259 |
| `make -C tb/top trace-full` | 57 of 57 checks, readout 6.325 M records/s beside the traffic | 184 |
| `make -C tb/top review` | 18 of 19: `connector_pull` fails 3 of 61 checks | 1,070 |
| `make -C tb/top host` | 17 of 17 | 927 |
| `make -C tb/top planted` | 14 of 14 planted runs fail as they must | 716 |
| `make -C tb/top x-check` | 2 of 2, every control output known | 6 |
| `make -C tb/coverage coverage` | fails: 98.0 percent of 3,754 lines, but `connector_pull` fails (38 of 39 cases) | 577 |
| `make -C tb/netlist netlist` | `short_mix` 46 of 46 on the synthesized netlist | 754 |
| `make pnr SEEDS="1 2 3 4"` | run W8: every clock met on seed 4; `fab_sclk` short on seeds 1 to 3 | |
| `make bit` (seed 4) | bitstream packed from the routed seed 4 of W8 | |

Synthesis: 40,644 LUT4, 3,129 CCU2C, 1,285 DPR16X4, 29,524 FF, 145 DP16KD and
2 MULT18X18D, packed into 56,459 of 83,640 logic cells.

`connector_pull` passed at 5fd732f (below) and fails since the register
slices of fddbaba. The same build with the slices replaced by wires passes
it (61 of 61). The cause is open (README, known issue 25).

The steps at 5fd732f, before the register slices, all passed: model 4 of 4,
full 9.498, 11.048 and 11.626 M cells/s, trace-full, review 19 of 19, host
17 of 17, planted 14 of 14, x-check, coverage 97.9 percent of 3,736 lines
over 39 cases, netlist 46 of 46.

## Release steps of 514832c

Every step of `make release` was run from clean checkouts of 514832c, each
with an empty build folder. The steps ran in four checkouts side by side
instead of one after another in a single `make release`, so that they would
end in time. A first `make release` from a clean checkout of f4a373d stopped
at `make model` after 20 minutes, because rumur was not installed on the
machine (`./models.sh: 35: rumur: not found`, all four models refused to
build). With rumur installed from its Debian package the models ran.

Place and route ran from a clean checkout of 954261b. Between 954261b and
514832c only documents, testbenches, the known-miss list and test models
changed; `rtl/`, `flow/`, `constr/`, `scripts/` and the Makefiles are the
same, so the netlist and every place-and-route input are those of 514832c.

## Simulation, synthesis and models

| Step | Result | Time (s) |
|---|---|---|
| `make ci` | every stage passed: lint, core primitive check, documents, 112 pytest tests, cases, 14 unit testbenches (`tb_credit_rx` with its listed misses), hold and floorplan tests, synthesis, synthesis log, reset copies (18 of 18), pack, crossing structure, LPF and flow checks, 5 of 5 planted faults | 1,695 |
| `make model` | 4 of 4: residue protocol 54,916 states, unicast pair 1,035,321, multicast pair 1,119,665, SYNC resend 2,100,890 | 148 |
| `make -C tb/top full` | 9.498, 11.048 and 11.626 M cells/s, no loss, 3 of 3 | 287 |
| `make -C tb/top trace-full` | 11,484 of 11,484 records, readout 6.337 M records/s beside the traffic | 226 |
| `make -C tb/top review` | 19 of 19 | 1,151 |
| `make -C tb/top host` | 17 of 17 | 895 |
| `make -C tb/top planted` | 14 of 14 planted runs fail as they must | 754 |
| `make -C tb/top x-check` | 2 of 2, every control output known | 7 |
| `make -C tb/coverage coverage` | 97.9 percent of 3,722 lines over 39 cases, against 90 | 639 |
| `make -C tb/netlist netlist` | `short_mix` 46 of 46 on the synthesized netlist | 799 |

Synthesis: 40,258 LUT4, 3,111 CCU2C, 1,285 DPR16X4, 28,784 FF, 145 DP16KD
and 2 MULT18X18D, packed into 56,037 of 83,640 logic cells.

The times are those of a loaded machine, with the four checkouts and four
place-and-route seeds running at once.

## Not run or not checked

- Testbench changes after 514832c (the core reset skew cases of
  `tb_credit_rx`) ran in CI on the final commit, not in these runs.
