# Release runs of 514832c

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
