# Segmenter out-of-context timing

The target is 66.7 MHz, a third above the 50 MHz core clock, on the LFE5U-85F
grade 8. Each run synthesizes with `yosys synth_ecp5 -nowidelut` on the FPGA
wrappers and places and routes with `nextpnr-ecp5 --out-of-context --85k
--package CABGA381 --speed 8`. You repeat a run with
`sh flow/ooc_segmenter.sh [top] [seed]`, where the top is `segmenter` (the
default), `residue_store` or `packer`, and the run writes to
`build/segmenter/ooc-<top>/`. Runs 1 to 4 were made with an earlier form of
the script that took only the segmenter.

## Result

The target is not met for the segmenter as a whole. The residue store alone
and one packer alone both meet it with room to spare.

| Run | Top | LUT4 | FF | DP16KD | Fmax | Status |
|---|---|---|---|---|---|---|
| 1 | segmenter, first RTL | 40,276 | 22,547 | 51 | 27.6 MHz placed | routing stopped |
| 2 | segmenter, registered requests | 39,262 | 22,595 | 51 | 46.6 MHz placed | router2 did not converge |
| 3 | segmenter, W copy in the packer | 43,228 | 23,639 | 51 | 47.5 MHz placed | placement only |
| 4 | segmenter, shared copy bus | 39,625 | 23,639 | 51 | 50.7 MHz routed | FAIL, 37.0 MHz placed |
| 5 | residue_store alone | 19,187 | 12,090 | 48 | 86.0 MHz routed | PASS |
| 6 | multicast packer alone | 9,133 | 5,178 | 0 | 85.3 MHz routed | PASS |

"Placed" is the estimate that nextpnr prints after placement. Runs 3 and 4
differ mostly in their placement, so the estimate moves by about 10 MHz from
one placement to the next.

## Run 1 to 2

The first RTL put the in-flight compare, the store's read arbitration, the
forward search and the block RAM read enable in one cycle, and fed the write
buffer's flops from a clock-gate enable that included the read grant. The
packer also merged the first beat of a packet straight from its slot, so a
slot multiplexer sat in front of a 760-bit shifter. Run 2 registers the read
request in the packer, moves the write buffer to the core clock with its own
enables, loads the next packet's residue into the working registers as the
current one leaves S, and replaces the shifter with a 32-byte rotation and
byte enables. The estimate went from 27.6 to 46.6 MHz.

## Run 2 to 4

Runs 3 and 4 follow the rules of the residue models (a copy of W in the
packer compare, unicast reads strictly first) and take out LUTs again (one
copy bus for the slots, byte enables instead of a flush multiplexer). None of
this changed the estimate beyond placement noise. After run 4 the group check
and the age scanner register the queue-state output before they compare it.
Those two modules are in no run below, so the final RTL of the whole
segmenter has not been placed.

Router1 took 90 minutes on run 4 (183,479 arcs) and ended at 50.70 MHz,
above the 50 MHz clock but short of the 66.7 MHz target. The worst path
starts at the unicast packer's request entry, runs through the in-flight
compare and the slot-take logic and ends on a slot's clock enable. It has
2.73 ns of logic and 16.99 ns of routing, because the packer's control logic
was placed across the die, from column 5 to column 100.

```
Info: Max frequency for clock 'clk': 50.70 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source unicast_packer.r_entry_TRELLIS_FF_Q.Q
Info:    routing  2.10  9.10 Net unicast_packer.load_..._LUT4_Z_C[1] (4,43) -> (45,42)
Info:    routing  2.64  14.96 Net unicast_state.sweeping_..._LUT4 (7,45) -> (53,33)
Info:    routing  3.28  19.72 Net unicast_packer.load_..._LUT4_C_Z (47,36) -> (100,20)
Info:      setup  0.00  19.72 Source unicast_packer.slot_residue[2]_TRELLIS_FF_Q_487.CE
Info: 2.73 ns logic, 16.99 ns routing
```

About 8,000 endpoints fail, most of them by 1 to 3 ns.

## Residue store alone

The store (three banks, both read paths with forwarding and SECDED decode,
both write stages and the write buffers) routes at 85.98 MHz. Its worst path
is from the sweep flag through the read grant and the forward search to the
block RAM read address.

```
Info: Max frequency for clock 'clk': 85.98 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source sweeping_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.17 Source unicast_read_grant_LUT4_Z.F
Info:      logic  0.18  8.33 Source banks[2].bank_store.memory.read_address_LUT4_Z_2.F
Info:    routing  3.12  11.46 Net banks[2].bank_store.read_row[6] (33,23) -> (64,46)
Info: 1.47 ns logic, 10.16 ns routing
```

## Multicast packer alone

One packer routes at 85.30 MHz with `sh flow/ooc_segmenter.sh packer`. An
earlier placement of the same netlist gave 75.30 MHz, with the stream stage's
emit decision (fill plus beat bytes) driving the load enable of the cell
queue. In the run kept here the worst path is the in-flight compare at R,
which decides whether the request leaves R and so enables every slot
register.

```
Info: Max frequency for clock 'clk': 85.30 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source s_entry_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  11.72 Source slot_tag[1]_TRELLIS_FF_Q_9.CE
Info: 2.02 ns logic, 9.71 ns routing
```

## Not done

The store and one packer each pass alone, so the logic depth of either is not
the limit. Put together, the 40,000 LUTs spread over half of the device, and
short control paths such as the packer's compare at R end up with most of
their delay in routing. The best figure of the whole segmenter is therefore
50.70 MHz (run 4), and the target stays open.

The likely next steps, none of them tried yet:

- Register the decision of R (slot push, copy from E or W) so that it enables
  the slot registers one cycle later from a flop, and register the stall
  signal of each stream stage in copies, since it reaches every working, E
  and cell register of the packer.
- Register the store's read data once more on the packer side, so the
  576-bit paths between the two placements get a full cycle.
- Take LUTs out. The count is about four times the 9,000 of the estimate,
  mostly because 576-bit rows are multiplexed in many places (slot loads,
  forwarding, bank write data, read capture). Fewer LUTs also means less
  spread and less congestion.
