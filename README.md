# Ingress Segmenter FPGA Prototype

This is the pre-silicon FPGA prototype of the line-card fabric interface
chip's ingress segmenter. Six RGMII gigabit ports feed a store-and-forward
packet buffer per port. Each frame is looked up when it reaches the head of
its buffer, prefixed by a 4-byte packet descriptor and packed per queue into
72-byte cells (an 8-byte header and 64 bytes of payload). Multicast packets
are cut once and carry a group number, and the fabric replicates them. The
cells leave on sixteen 600 Mb/s 8b/10b lanes as the fabric grants credits on
a two-lane credit link. Every cell header can be traced into a 16-bit SDR
SDRAM, and a USB FIFO bridge carries the register bus and the trace readout.

The device is an LFE5U-85F, grade 8, in the CABGA381 package, built with
Yosys and nextpnr-ecp5. The segmenter core in `rtl/core` is ASIC-style
Verilog that goes to chip synthesis unchanged. It reaches SRAMs, clock gates,
clock dividers and synchronizers only through the wrappers in `rtl/lib`, whose
`behav` versions serve simulation and chip synthesis and whose `fpga`
versions map to DP16KD block RAM and clock enables.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats bit by bit, the residue store and packer rules, credits and resynchronization, rates, buffer depths, caps, skew and trace budgets, clocks, crossings, resets |
| `doc/interface.rst` | pins, host protocol, register map, and the outcome wherever requests meet |
| `doc/design_review.rst` | every review case, its fix and the test or run that covers it |
| `doc/units/` | one document per unit, included by the two above |
| `runs/` | the record of each run that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | ASIC core: ingress ports, lookup, segmenter, packers, residue store, scheduler |
| `rtl/lib` | wrapper library, behavioral and FPGA versions |
| `rtl/fpga` | FPGA units: RGMII MAC, crossing FIFOs, fabric link, credit receiver, trace, SDRAM, host bridge, clocks, resets, top |
| `sim/ecp5` | simulation models of the ECP5 primitives that Yosys has only as black boxes |
| `constr` | pin plan and the LPF generated from it |
| `flow` | synthesis, place-and-route and out-of-context timing scripts |
| `model` | Python cell model, far-end reassembly model, stimulus generator, Murphi models |
| `tb` | unit testbenches, the residue store stress and the top-level testbench |
| `tests` | pytest suite, cases written by the project (`tests/cases`), planted faults |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what is missing. It lints the core and
the top with Verilator, checks that the core instantiates no ECP5 primitive,
runs the pytest suite of the models, passes every case through the ideal
segmenter and the checkers, runs every unit testbench (each folder under
`tb/` with a Makefile), synthesizes the whole design for the LFE5U-85F,
packs it with the LPF (`nextpnr-ecp5 --pack-only`), checks the LPF against
the pin plan and the flow scripts for relaxing options, and runs the planted
faults of `tests/mutants.csv`, each of which must be caught.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models of the residue store (rumur) |
| `make pnr SEEDS="1 2 3 4"` | places and routes the full design, one seed per run |
| `make bit` | packs the bitstream of the committed seed |
| `make release` | rebuilds every result from committed files: CI, both models, the full-length and review runs, the four-state run, four seeds and the bitstream |
| `make -C tb/top full` | full-length top-level run at line rate |

Stages of the FPGA flow are redone when the content of their inputs changes.
Make `build/` a link to a folder outside the checkout to keep results between
checkouts.

## Status

The figures below come from commit 072728a, whose clean-clone CI run passed in 13 minutes, unless a row names a run or another commit.
Each unit run is recorded in `runs/`.

| Item | Target | Result | Where |
|---|---|---|---|
| RTL of every unit | complete image | every unit of the plan is built and connected in `fic_top` | `rtl/` |
| Pins | 171 with site and I/O standard | 171, checked against the Trellis database | `constr/pinplan.csv`, `doc/units/pins.rst` |
| Reference models | bit-exact cells, far-end reassembly | 98 pytest tests pass | `tests/python` |
| Residue store protocol | model-checked before RTL | both Murphi models clean, the plan's write-port conflict found and fixed | `runs/murphi` |
| Residue store stress | no loss or reordering with both packers on one bank | 30 passed, Murphi cases replayed | `tb/residue_stress` |
| Top-level testbench | self-checking at the pins | CI cases 4 of 4 pass, review and trace cases 13 of 13 pass at ecf5d5e | `tb/top`, `doc/units/testbench.rst` |
| Full-length runs | six ports at line rate, no loss | 64-byte frames 0.993 to 1.002 Gb/s a port and 9.50 M cells/s, mix 11.04 M cells/s, 2,000-byte frames 11.62 M cells/s, no loss | `make -C tb/top full` at 629bc86, same RTL |
| Logic | about 49,300 LUTs (estimate) | 54,827 LUT4, 3,214 CCU2C, 773 DPR16X4 and 38,721 FF, which pack into 68,006 of 83,640 logic cells (81 percent) | CI synthesis |
| Block RAM | 132 (estimate), 208 on the device | 145 DP16KD | CI synthesis |
| Pack | packs for LFE5U-85F-8 CABGA381 with the LPF | passes in CI | `flow/pack_check.sh` |
| Segmenter alone | 66.7 MHz out of context | 50.7 MHz routed before the store was reduced (store alone now 77.2, packer alone 85.3) | `runs/segmenter-ooc` |
| Scheduler alone | 66.7 MHz out of context | 81.6 and 83.3 MHz on seeds 1 and 2 | `runs/scheduler-ooc` |
| Lookup alone | 66.7 MHz out of context | 65.8 to 66.8 MHz on seeds 1 to 3 | `doc/units/lookup.rst` |
| Ethernet port alone | 167 MHz receive clock | 196.1 to 216.3 MHz on seeds 1 to 4 | `runs/ethernet-ooc` |
| Fabric transmit and credit receive alone | 200 MHz | 202.7 to 208.5 and 200.6 to 203.8 MHz on seeds 1 to 4 | `runs/fabric-ooc` |
| Trace and SDRAM alone | 133 MHz SDRAM clock | 138.1 to 141.2 MHz on seeds 1 to 4 | `runs/trace-ooc` |
| Full place and route | every clock met, hold too, four seeds | not met: seed 1 placed twice, router1 and router2 did not converge | `runs/fpga-pnr-1`, `runs/fpga-pnr-2` |


## Known issues

Each item is open. Missed targets, failing tests and parts not yet built are
all listed here.

1. The full design does not close timing and has not finished routing. Seed
   1 of `runs/fpga-pnr-1` placed the design and its router did not converge.
   The placement estimates miss the core clock (39.8 of 50 MHz), `fab_sclk`
   (76.1 of 150 MHz), `eth_tx_clk` (67.0 of 125 MHz), four receive clocks
   (93.8 to 120.1 of 125 MHz) and the SDRAM clock (99.7 of 100 MHz). Seeds 2
   to 4 have not been run. The cause is the size of the segmenter and the
   scheduler. After their reduction the logic packs into 81 percent of the
   device, and the place and route of that netlist is recorded in
   `runs/fpga-pnr-2`.
2. The segmenter synthesizes to about 33,500 LUT4 against the 9,000 of the
   estimate, mostly in the 576-bit row paths of the packers and the residue
   store (13,200 LUT4 alone), and uses 51 DP16KD against the plan's 50. Out
   of context it routed at 50.7 MHz against the 66.7 MHz target before the
   store was reduced, and has not been placed since.
3. The scheduler takes about 11,700 LUT-sized cells with two classes and
   14,900 with three, against the 3,500 of the estimate. The per-card token
   counts that charge one multicast cell to 64 cards in one cycle are most of
   it. It uses 10 DP16KD against the plan's 8.
4. The lookup times at 65.8 to 66.8 MHz out of context, short of 66.7 MHz on
   two of three seeds.
5. Hold time is not checked anywhere, because nextpnr-ecp5 prints no hold
   analysis. The ECLKSYNCB stop routes are not timed either.
6. The external interface budgets rest on assumed figures: the RGMII receive
   window (the IDDRX1F setup and hold are not entered), the SDRAM read
   capture (0.2 ns of hold margin on a -6 part), the lane-to-lane skew
   (0.78 ns of 3.33 ns, every term assumed) and the credit receive clock
   phase (nominal 90 degrees).
7. Trace read back over the host bridge equals the cells of a top-level run
   (`make -C tb/top trace`, 154 of 154 headers), but only at the rate of a
   short case. Readout while the trace writes, a ring wrap and lost-record
   markers are tested in the trace unit testbench only.
8. Line coverage of the testbench, the smoke test on the synthesized
   netlist and the release runs of four seeds have not been run. The
   four-state run in Icarus (`make -C tb/top x-check`) passes: no control
   output is unknown from 20 to 40 us after reset.
9. A reset of the SDRAM domain discards up to 513 records of the record FIFO
   without counting them, and can leave a row open beyond the SDRAM's
   largest tRAS. Resets of the SDRAM or host domain alone are not tested
   with trace running.
10. `cells_discarded` can count up to 4 cells short at a `fab_tx` reset, and
    credit messages lost during a core reset are not counted.
11. A group's emit tag from more than 1,024 multicast cells ago can alias into
    the queued window, so an idle group can be answered busy for a while and
    the host must retry the write.
12. Residue age is kept modulo 65.5 ms, so an entry held unflushed that long
    (cell buffer above FLUSH_LEVEL throughout) is flushed one wrap later.
13. A SYNC lost on the fabric link is not resent. Recovery relies on the far
    end starting a new epoch. A card goes down between 7/8 of DOWN_TIME and
    DOWN_TIME after its cells start waiting.
14. The group class array (1,024 x 2 bits) has no ECC.
15. The three-class core (192 unicast queues, 1,216 residue entries) passes
    the unit tests of the segmenter and scheduler but has not been built as
    a whole image.
16. The RGMII transmit side sends idle only. PAUSE is not built, and MDIO has
    no PHY model in the top-level testbench.
17. Three review tests are still open: the connector pulled twice with cells
    in flight and then full rate to the affected card, a group moved under
    traffic, and a group write against a packet between lookup and
    write-back. The design review table names them.
