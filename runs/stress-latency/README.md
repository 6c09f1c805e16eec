# Lookup latency in the residue stress model

The lookup now answers three cycles after the request (specification, lookup
section, and the Lookups section of the lookup unit). The C++ lookup model in
`tb/residue_stress/residue_stress.cpp` still answered after two cycles, so
`make -C tb/residue_stress test` failed every segmenter case. The arbiter
takes `lookup_done` only in the third cycle and asks again when it is low,
so an answer one cycle early was never taken:

```
  FAIL cycle 101034: no progress for 100000 cycles with packets waiting
  FAIL cycle 1038: admission request matches no head frame
5 passed, 25 failed
```

## Fix

The model's depth is now the constant `lookup_latency`, set to 3. The model
keeps that many stages and answers from the last one. No RTL was changed.

To show that the cases depend on the model's latency, the constant was set
to 2 and then to 4, each built in its own build folder, and then set back to 3.
Both wrong depths fail every segmenter case with the same two messages, and
the five store cases, which have no lookup, still pass.

## Results

Times include the Verilator builds of both models.

| Run | `lookup_latency` 2 | 3 | 4 |
|---|---|---|---|
| `make -C tb/residue_stress test`, store cases | 5 of 5 | 5 of 5 | 5 of 5 |
| `make -C tb/residue_stress test`, segmenter cases (two classes) | 0 of 25 | 25 of 25 | 0 of 25 |
| `make -C tb/residue_stress test`, total and time | 5 of 30, fail, 52 s | 30 of 30, pass, 35 s | 5 of 30, fail, 51 s |
| `make -C tb/residue_stress test3` (three classes) | | 25 of 25, 24 s | |

The runs used `SEED=1` and `SCALE=1`, the defaults. Other seeds and larger
scales were not run.
