# Residue store model runs

These runs checked the residue store plan with the two Murphi models in `model/murphi`, using Rumur v2025.02.02-1 and cc 12.4.0 (`-O2 -mcx16`) on x86-64, one thread each. You repeat them with `make -C model/murphi`, `make -C model/murphi mutant` and `make -C model/murphi cases`.

## Plan as written

The first full runs failed in both models on the write port of the bank. A multicast write that collides with a unicast write waits in the write buffer. In a later cycle the unicast packer does not write the bank, so the buffer drains, and the next multicast write goes straight to the block RAM in that same cycle. The message model found it with requests 1029, 6, 6:

```
Rule "bank write", take_unicast: true, take_multicast: true fired.
Rule "write", p: MULTICAST fired.
Rule "bank write", take_unicast: false, take_multicast: true fired.
Assertion failed: ...protocol_plan.m:359.5-58: two writes on one bank write port
```

The fix sends a multicast write into the buffer whenever the buffer is not empty, so the buffer keeps the write order and the port has one writer in each cycle. The models carry it as `BUFFER_WHILE_PENDING`, and the specification needs the same sentence.

An early version of both models forwarded a residue only when its match left S. A request that matched an entry already in E or W then waited forever. The message model reported it as a deadlock and the pipeline model as `forwarded residue not ready at S`. Both models now take a final residue from E or W at once.

## Results

| Run | Verdict | States | Rules fired | Time |
|---|---|---|---|---|
| protocol, plan as written | two writes on one write port | 8,064 | 35,502 | 0 s |
| pipeline, plan as written | two writes on one write port | 1,040,632 | 2,306,495 | 55 s |
| protocol, with fix | no error | 46,092 | 222,838 | 2 s |
| unicast_pair, with fix | no error | 1,042,483 | 2,445,904 | 52 s |
| multicast_pair, with fix | no error | 1,141,241 | 2,787,698 | 67 s |

Every clean run explored its whole state space with deadlock detection on. The protocol run also checked that the idle state can be reached from every state.

## Planted bugs

| Run | Bug | Counterexample | States | Time |
|---|---|---|---|---|
| protocol_skip_buffer | multicast read skips the write buffer | stale residue merged | 10,490 | 0 s |
| protocol_no_compare | no in-flight compare | younger match read the bank | 119 | 0 s |
| pipeline_no_compare | no in-flight compare | stale residue reached S | 50,366 | 2 s |
| pipeline_compare_skips_latency | compare leaves out L1 and L2 | stale residue reached S | 61,761 | 1 s |
| pipeline_compare_nearest | compare sees only L1 | stale residue reached S | 229,225 | 7 s |
| pipeline_compare_nearest_multicast | compare sees only L1, no unicast traffic | stale residue reached S | 6,628 | 0 s |
| pipeline_compare_skips_write | compare leaves out W | stale residue reached S | 1,047,242 | 58 s |
| pipeline_skip_buffer | multicast read skips the write buffer | stale residue reached S | 1,043,579 | 60 s |

Every planted bug was caught. A run of `unicast_pair` without the same-cycle forward found no error in 1,042,483 states (55 s), because the compare of stage W and the buffer search already cover every same-cycle write.

## Not checked

Runs with four requests per packer timed out at 300 s in both pipeline configurations (about 6.2 million states explored), so the committed runs use three, or two unicast and four multicast. Residue bytes, SECDED, the flush thresholds, other banks and starvation bounds are outside the models. The search returns the shortest counterexample, which for every compare bug is one entry requested twice a few cycles apart, so the directed cases contain no alternating pattern such as 1029, 1032, 1029 or 5, 6, 5, 6.
