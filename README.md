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
| `doc/specification.rst` | formats bit by bit, the residue store and packer rules, credits and resynchronization, rates, buffer depths, caps, trace budget, interface timing budgets, clocks, crossings, resets |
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
| `flow` | synthesis, place-and-route, out-of-context timing and routed I/O report scripts |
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
`tb/` with a Makefile, which includes the checks of the coverage report and
of the netlist run's primitive models), runs the hold and clock crossing
checks on small routed designs that they must pass or refuse, synthesizes the whole design for the LFE5U-85F,
refuses a synthesis log with conflicting drivers, counts the reset release
copies and the replicated enable and strobe flops that synthesis kept, packs it with the LPF (`nextpnr-ecp5 --pack-only`), checks that every path
between clocks of the packed image ends in a synchronizer, handshake or
crossing FIFO (`make crossing-structure`), checks the LPF against
the pin plan and the flow scripts for relaxing options, refuses a register
that a reset clears asynchronously while registers of its clock that it
feeds are not cleared by that reset (`make reset-assertion`), and runs the planted
faults of `tests/mutants.csv`, each of which must be caught.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models of the residue store and of the SYNC handshake (rumur) |
| `make pnr SEEDS="1 2 3 4"` | places and routes the full design, one seed per run side by side, each with the hold, crossing and I/O checks after routing (50 to 65 minutes a seed in run W14, four seeds side by side with simulations running beside them) |
| `make bit` | packs the bitstream of the committed seed |
| `make release` | rebuilds every result from committed files: CI, both models, the full-length, trace readout, review, connector sweep, host and planted runs, the four-state run, line coverage, the netlist run, four seeds and the bitstream; every step runs and the target fails at the end if any step failed |
| `make -C tb/top full` | full-length top-level run at line rate |
| `make -C tb/top review` | the design-review cases and the trace cases, `trace_ring` on a second model with a ring of 4,096 records and `lost_first_message_classes2` on a two-class model |
| `make -C tb/top classes2` | `lost_first_message_classes2` alone on the two-class model (`FIC_CLASSES` 2) |
| `make -C tb/top trace-full` | trace readout beside 1.21 ms of line-rate traffic (about 5 minutes) |
| `make -C tb/top host` | MDIO, host refusals and time-outs, every domain reset alone, resent SYNC, slot pair and class word cases |
| `make -C tb/top planted` | the planted versions of the host cases, each of which must fail |
| `make -C tb/coverage coverage` | line coverage of the CI, review and host cases, against 90 percent |
| `make -C tb/netlist netlist` | `short_mix` on the synthesized netlist |
| `make -C tb/top connector-sweep` | `connector_pull` at all ten pull settings (13 to 17 us before each pull, 10 and 12 us down), a release step |
| `make -C tb/fabric sweep` | the credit phase training over every 25 ps of clock-to-data offset (about 8 minutes) |
| `make -C tb/scheduler equiv` | compares the cell buffer with that of 9eae6d8 cycle by cycle, two and three classes, two seeds of 200,000 cycles with four resets inside pops and eleven cases that must each be reached (about 9 minutes a class set) |
| `make -C tb/scheduler equiv-planted` | three planted copies of the late flag clear, each of which must fail the comparison |
| `make -C tb/scheduler scheduler-equiv` | compares every output of the scheduler with the RTL of 73e4c92 cycle by cycle, two and three classes, two seeds of 100,000 cycles with random traffic, credit messages, register accesses and resets (about 5 minutes) |
| `make -C tb/scheduler scheduler-equiv-planted` | six planted copies of the reduced scheduler, each of which must fail that comparison |
| `make -C tb/top misses` | the top-level cases listed in `tb/top/known_misses.txt`, each of which must fail exactly its listed checks (run by `host` too; the list is empty) |
| `flow/placement_paths.sh SEED` | places one seed without routing and ranks the paths of the clocks in `PATHS_CLOCK` (the core clock by default) by nextpnr's placement delay estimates; `make pnr` writes the same ranking of all twelve clocks for every seed before routing |
| `make synth-classes2` | synthesizes and packs the two-class image of release 1.0 |

Stages of the FPGA flow are redone when the content of their inputs changes.
Make `build/` a link to a folder outside the checkout to keep results between
checkouts.

## Status

The image is the three-class chip (192 unicast queues and 1,216 residue
entries), with the fixes made since release 1.0: the admission set-aside
with a pair for class 0 and one for classes 1 and 2, a share of a card's
cap for the lower classes, multicast caps per class and a shared limit on
the cell buffer, the credit receiver's alignment rules, sampling phase
training and check of kept taps, the scheduler's class check and the far
end's message rate, the trace writer's hold, the SDRAM row closed after
every reset and the SDRAM set-up at the command timing table's counts, the
ingress port's count of cut frames, the host bridge on a PLL copy of
`usb_clk` with its resynchronization rule, the cell buffer's late flag
clear, the crossing FIFOs and status snapshots that take the other side's
reset on their own clock's edges, the registers kept through their own
domain's reset (kept taps, counts, held reset requests and the host
request fields) fed through unreset stages, the fab_tx domain's reset
taken on `fab_sclk` edges with the forwarded clock stopping two edges after
the lanes and a stopped-clock synchronizer beside each of its reset
copies, the credit lanes' confirmed character boundary, the scheduler
reduced by a tenth with its outputs unchanged, the scheduler's resume at
each counter's own message after a SYNC or a lost credit link, and the
hold of a waiting card after an error on the credit link, with each counter
in doubt until its own next message. The floorplan holds the scheduler to
the lower half of the die since 5390447. The head's RTL is that of dd53f32
(8d7a485 takes out a register stage tried in between), and the release
steps ran on 8d7a485 (`runs/verification-8d7a485`). It has been placed on
eight seeds and routed in part (run Z13 of `runs/fpga-pnr-18`) but no seed
has routed (known issue 1), so it has no routed clock, hold, crossing or I/O
figure and no bitstream, and release 2.0 has not been made. Every layout is
a full place and route of the image; the tree holds no ECO script or patch.
Release
1.0 is the two-class image of b1ccabc (`runs/release-1.0`), which met
every clock on seeds 1 to 3 in run W14, and `make synth-classes2` still
builds that configuration. Each row names the commit or run of its
figures.

| Item | Target | Result | Where |
|---|---|---|---|
| RTL of every unit | complete image | every unit of the plan is built and connected in `fic_top`, with three classes | `rtl/` |
| Pins | 171 with site and I/O standard | 171, checked against the Trellis database; each clock pin checked against the dedicated PLL reference routes of nextpnr's routing graph | `constr/pinplan.csv`, `doc/units/pins.rst` |
| Interface timing budgets | a budget for each external interface, assumed figures marked | 11 budgets, all close; the USB FIFO closes on assumed PLL figures (smallest margin 0.31 ns at 7105eb9, known issue 6); the credit receive phase closes through the training for DELAYF taps of 17 to 34 ps (25 ps assumed); checked against the committed tables in CI | `doc/derivations/budgets.py`, specification, Interface timing budgets |
| Routed I/O report | routed I/O delays within the budgets' limits | passes on the two-class image of b1ccabc on seeds 1 to 4 (run W14); the I/O probe passes with the host PLL at 7105eb9. Not run on the three-class image or with the DELAYF in the credit inputs | `flow/io_timing.py`, `runs/fpga-pnr-11`, `runs/usb-clock` |
| Reference models | bit-exact cells, far-end reassembly | 118 pytest tests pass at 9eae6d8, class 2 included | `tests/python` |
| Residue store protocol | model-checked before RTL | both Murphi models clean (`make model`, 5 of 5 at 8d7a485); the models hold no class, and nothing since changed the packers or the store | `runs/murphi` |
| SYNC handshake | model-checked before RTL | Murphi models clean at 8d7a485: the handshake with the far end's unprompted messages (4,586,904 states), and two counters with a multicast cell and a lost credit link for the resume at each counter's own message (5,579,412 states); 20 of 20 mutants caught (`make -C model/murphi mutant`). The models leave out card down and its hold after a credit-link error | `runs/murphi`, `runs/credit-resume` |
| Residue store stress | no loss or reordering with both packers on one bank | 58 of 58 and 30 seeds of the three-class set, class 2 unicast and multicast entries on one bank, at f64ec30; 30 of 30 and the three-class set 25 of 25 with the merge copies of 77e6b04 | `tb/residue_stress` |
| Top-level testbench | self-checking at the pins | `.ci/run` passed on a clean clone of 88a392b in 893 s with an empty environment, beside the release runs, planted faults 5 of 5; at 8d7a485: review and trace cases 28 of 28, with `connector_pull` 62 of 62 and `lost_first_message` 55 of 55 with three classes and with two; `class_priority`, outside the set, 41 of 45 at d2793ea (known issue 26); every top-level case also checks the SDRAM command spacing in cycles; the unit testbenches pass, `tb/fabric` with two listed misses (known issue 33) and `tb/scheduler` 60 of 60 with none | `tb/top`, `doc/units/testbench.rst`, `runs/verification-8d7a485` |
| Trace readback | trace read over the host bridge matches the cells | 11,487 of 11,487 records equal the far end's cells beside 1.21 ms of 64-byte frames at line rate, 58 of 58 checks at 8d7a485; a slow host and a held `usb_txe_n` get no overwritten record (`trace_slow_host`, `trace_txe_hold`) | `make -C tb/top trace-full review` |
| Host, MDIO and reset cases | every domain reset alone in mid-traffic, every host refusal and time-out, MDIO over the host bridge | 25 of 25 at 8d7a485, with the SDRAM set-up checked after the board reset and after a RESET write; the 23 planted runs all fail as they must at 8d7a485 | `make -C tb/top host planted` |
| Design review tests | a test or run for every case | every case has a test or run, A63 to A72 of the scheduler's resume and of its hold after a credit-link error included (A65, A68, A70 to A72 fixed in 81077fb, dd53f32 and the documents). Open: A69, a dead card held past the port buffers by an error in its wait (known issue 34). Failing tests: `class_priority` (known issue 26) and the two listed checks of A60 in `tb_credit_review` (known issue 33); and the `connector-sweep` target, 8 of 10 settings at 8d7a485 (known issue 25) | `doc/design_review.rst` |
| Full-length runs | six ports at line rate, no loss | 64-byte frames 9.469 M cells/s, mix 11.333 M cells/s, 2,000-byte frames 11.620 M cells/s, class 2 in each, no loss, at 8d7a485 | `make -C tb/top full` |
| Four-state run | no unknown control output after reset | passes at 8d7a485 (2 of 2) | `make -C tb/top x-check` |
| Line coverage | 90 percent of the RTL's lines | 97.9 percent of 4,318 lines over the CI, review and host cases at 8d7a485, every case passing (53 of 53) | `make -C tb/coverage coverage` |
| Netlist smoke test | passes on the synthesized netlist | `short_mix` 47 of 47 on the three-class netlist of 8d7a485, with the core nets that only scenario monitors read tied low | `make -C tb/netlist netlist` |
| Logic | about 49,300 LUTs (estimate) | 44,913 LUT4, 3,611 CCU2C and 32,610 FF at 8d7a485, which pack into 63,550 of 83,640 logic cells (run Z13; 62,989 at 2798b95, 63,143 at 4e85961, 64,942 at b71bbec; two classes at b1ccabc: 40,496 LUT4, 56,439 cells) | CI synthesis and pack, `runs/fpga-pnr-18` |
| Block RAM | 132 (estimate), 208 on the device | 154 DP16KD at 2798b95, 9 of them the credit banks' limit and sent tables moved out of distributed RAM (145 at b71bbec) | CI synthesis |
| Pack | packs for LFE5U-85F-8 CABGA381 with the LPF | passes in CI; no bitstream of the three-class image (the two-class bitstream of b1ccabc seed 1 packed) | `flow/pack_check.sh` |
| Segmenter alone | 66.7 MHz out of context | met with three classes: 71.25, 73.73 and 69.71 MHz on seeds 1 to 3 at 77e6b04 | `runs/segmenter-ooc` |
| Scheduler alone | 66.7 MHz out of context | met with three classes: 73.07 MHz on seed 1 at dd53f32, with the per-counter doubt (12,835 LUT4 and 4,171 FF); 75.44 MHz at 0c78ebc (12,392 and 3,915); 74.91 and 76.28 MHz on seeds 1 and 2 at 143f12d, after the reduction (68.67 and 68.14 MHz at b9611f0); 71.65 MHz on seed 1 with two classes at an earlier commit | `runs/fpga-pnr-18`, `runs/credit-resume`, `runs/scheduler-shrink`, `runs/class-admission` |
| Lookup alone | 66.7 MHz out of context | 79.08 MHz on seed 1 at a3d765f (two classes) | `runs/lookup-ooc` |
| Ethernet port alone | 167 MHz receive clock | 193.61 to 207.73 MHz on seeds 1 to 4 at 6fdff58 | `runs/ethernet-ooc` |
| Fabric transmit and credit receive alone | 200 MHz | not met: `fab_sclk` 165.67 and 163.80 MHz, `crd_sclk` 190.19 and 201.21 MHz on seeds 1 and 2 at 2798b95 (known issue 29) | `flow/ooc_fabric.sh`, `runs/fpga-pnr-17`, `runs/credit-outage`, `runs/fabric-ooc` |
| Trace and SDRAM alone | 133 MHz SDRAM clock | 144.38 MHz on seed 1 at 84fbed7, with the writer's hold | `runs/trace-ooc` |
| Hold check | every clock, after routing | passes on the two-class image of b1ccabc on seeds 1 to 4 (run W14); no routed three-class image | `flow/hold_check.py`, `runs/fpga-pnr-11` |
| Clock crossings | every crossing listed, synchronized and bounded in the routed delays | every crossing group of the packed three-class image ends in a synchronizer, handshake or crossing FIFO (CI); no register cleared by any asynchronous reset, a domain's own included, reaches a register of its clock that the same reset does not clear (`make reset-assertion`, CI, passing at 60fefbd with an empty waiver file; 176 registers at 4e85961 once own-domain resets are counted, 515 from other domains on 585ea3b; unreset registers are not checked, known issue 31); routed bounds only on the two-class image of b1ccabc (run W14) | `flow/crossing_check.py`, `scripts/check_reset_assertion.py`, `runs/own-reset-assertion`, `runs/fpga-pnr-11` |
| Full place and route | every clock met, hold too, on the committed seed and one other | not met for the three-class image, which has not routed; at 8d7a485 (run Z13) the core estimates are 34.45 to 38.21 MHz and the `fab_sclk` estimates 94.72 to 139.28 MHz on seeds 1 to 8, all eight seeds legalised, and seeds 1 to 4 stood at ROUTEBEST overused wires when routing was stopped (known issue 1). The two-class image of b1ccabc met every clock on seeds 1, 2 and 3 (run W14) | `runs/fpga-pnr-11` to `runs/fpga-pnr-18` |

## Known issues

Each item is open. Missed targets, failing tests and parts not yet built are
all listed here.

1. The three-class image does not route, so the shipped image has no routed
   clock, hold, crossing or I/O figure and no bitstream. The core clock and
   the fabric clock are the limits. On the netlist of 8d7a485 (run Z13 of
   `runs/fpga-pnr-18`, 63,550 of 83,640 logic cells, 76 percent) the core
   estimates are 34.45 to 38.21 MHz on seeds 1 to 8 against 50 and the
   `fab_sclk` estimates 94.72 to 139.28 MHz against 150, a mean of 131.60
   MHz on seeds 2 to 7. `eth_tx_clk` misses 125 MHz on seeds 3, 5 and 8
   (120.45 at the lowest) and `sdram_clock` 100 MHz on seeds 3 and 5 (90.88).
   At iteration 8 the router stood at 23,577 to 24,049 overused wires on
   seeds 1 to 4 (Z6 16,874 to 18,701), and after 34 to 39 minutes of
   routing at 14,671 to 16,806, when it was stopped.
   The core's worst path is the register bus, combinational from the
   bridge's core-clock flops at the top edge through the router and the
   core's decode to the scheduler's select and the credit banks' RAM address
   (30.37 ns in the placement ranking of seed 1). The same netlist placed
   on the floorplan before 5390447 gave 38.04 MHz on seed 3, and the netlist
   of 81077fb, which differs only in the scheduler's card-down hold, 51.79
   MHz there (45.44 on seed 3 of Z11), so on seed 3 the per-counter doubt of
   dd53f32 costs the core 8 to 14 MHz. Its own logic is not on the worst paths, and the
   cause was not found. A stage in flops for the register bus in and out of
   the core (a698b9f) kept the scheduler's register paths off the top of
   the ranking, but with it the strict legaliser failed on five of six
   seeds (run Z12), so 8d7a485 takes it out again.
   The fabric clock is the subject of four attempts. Fewer unreset lane
   word and token stages (Z9, a0e8d60), a release flag paired with its reset
   LUT, which the strict legaliser refused (`runs/fpga-pnr-16`), and a
   stopped-clock synchronizer beside each of the domain's reset copies
   (2798b95) did not bring `fab_sclk` back to Z6's 125.62 MHz on seeds 2 to
   7 (Z10 111.69). The cause found in `runs/fpga-pnr-18` is that the static
   placer places without regions and leaves them to its legaliser, and the
   scheduler's credit banks took the fabric strip beside lanes 0 to 7,
   whose logic the legaliser then moved down the strip. Since 5390447 the
   floorplan holds the scheduler to rows 48 to 93 and frees the bridge's
   core-clock cells from the host region. With the netlist of 81077fb (run
   Z11) that raised the `fab_sclk` mean to 144.13 MHz on seeds 1 to 8, with
   seeds 1, 2 and 6 at 150 or above, brought the router's overuse at
   iteration 8 to Z6's level (15,826 to 17,283), and the router then came
   down to 1,321 to 3,054 overused wires without reaching zero. The
   netlist of 4e85961 (Z6) gives 140.37 and 152.44 MHz on seeds 2 and 3 of
   the same floorplan. But the core clock of Z11 fell to 43.31 to 48.00
   MHz, with the register bus into the scheduler in the lower half worst,
   and with the netlist of 8d7a485 (Z13) the `fab_sclk` mean on seeds 2 to
   7 is still above Z6's, 131.60 against 125.62 MHz, but the routing is
   not, so the requirement that no other clock slows is not met by this
   attempt either. The fabric
   clock's worst paths with the scheduler below the lanes are the cell FIFO
   slices' release flags (7.09 ns on the placement of seed 2). The heap
   placer, which keeps cells in their regions while it spreads them, did
   not finish its analytical stage in 75 minutes, and a keep-out of the
   upper strip built from a region that is not a rectangle held the strict
   legaliser for more than 37 minutes.
   Three different attempts at the core clock missed before the resume
   change: a region for the scheduler (run X2 of `runs/fpga-pnr-12`,
   floorplan), a smaller credit structure and merge copies (X3,
   restructuring) and the cell buffer's late flag clear with a second
   register slice per Ethernet port (Y1 of `runs/fpga-pnr-13`, pipelining).
   The two-class image of b1ccabc (release 1.0, run W14 of
   `runs/fpga-pnr-11`), at 67 percent of the logic cells, met every clock,
   hold and the crossing and I/O checks on seeds 1, 2 and 3 and missed
   `core_clk` on seed 4 (48.35 MHz), and it is the last layout that
   finished.
2. The floorplan regions are now used for the fabric, credit, Ethernet,
   SDRAM and USB bridge logic. They stopped the static placer in
   `runs/fpga-pnr-3` because its strict legaliser searches outward from
   where the analytical stage left a cell and never ends for a cluster split
   between regions, a cell type without a site in the region or an overfull
   region. `flow/regions.py` avoids the three cases (`runs/fpga-place-6`).
   The annealer's swaps leave a few region cells outside their region (6 and
   14 of 16,466, up to 14 tiles out). Regions for the core units, tried in
   six forms, did not raise the core clock's estimate on both seeds and are
   not used, a region for the scheduler made the three-class image worse
   (run X2 of `runs/fpga-pnr-12`), and one for the cell buffer lowered the
   core estimate of X3 from 41.96 to 40.17 MHz (`runs/fpga-pnr-13`). A
   region that keeps every other cell out of the fabric strip needs 77
   percent of the LUT sites left of it, and the strict legaliser did not end
   in 40 minutes (run Z2 of `runs/fpga-pnr-14`). `flow/regions.py` assigns
   a cluster to the region that most of its cell names point at, and
   synthesis names some cells after nets of another unit. A core carry
   chain named after a credit net was held in the credit region (run Y3),
   so the credit region now bars clusters with a core-clock register
   (9379451), and the LUT that joins the crd_rx count release and the host
   release, named after the host release, followed that release into the
   host region and set `crd_sclk` at 84.93 to 99.62 MHz on seeds 2 to 4 of
   Z4; 0093a28 takes the host release out again, and `crd_sclk` was
   back at 192.94 and 183.52 MHz when seeds 2 and 3 were placed with it (run
   Z5). The
   release synchronizers of the receive domains and of crd_rx now sit in
   their ports' and the credit receiver's regions (9282759, 280f026), where
   beside the reset controller they set the `rx_clk[5]` and `crd_sclk`
   estimates of Z1 and Z3. On the netlist of a2f89fa, seed 1 did not leave
   the strict legaliser in 38 minutes (run Z7 of `runs/fpga-pnr-15`), while
   seeds 2 to 4 passed it; the cause was not found. On the netlist of
   7ff80e3 all eight seeds of run Z9 passed it. On the netlist of 2798b95
   seeds 1 and 8 did not leave it in 70 minutes (run Z10), and of the
   trial netlists of `runs/fpga-pnr-17` one (V1) left it on no seed and
   another (V3) stopped in it on seed 4. With the scheduler held to the
   lower half (5390447) every seed of Z11 and Z13 left it in 15 to 30
   minutes, while the netlist of a698b9f, with the core's register bus in
   flops, failed in it on five of six seeds and was still in it after 30
   minutes on four seeds of the earlier floorplan (run Z12 of
   `runs/fpga-pnr-18`); the cause was not found. The static placer's
   analytical stage places without regions, so a region's cells are
   legalised from wherever that stage left them.
3. The segmenter synthesizes to 18,995 LUT4 and 51 DP16KD with three
   classes at 77e6b04 (18,571 with the RTL of release 1.0), against the
   9,000 LUTs of the estimate, mostly in the 576-bit row paths of the
   packers and the residue store. Out of context it meets 66.7 MHz on seeds
   1 to 3: 76.25, 71.45 and 71.30 MHz with the release RTL, and 71.25,
   73.73 and 69.71 MHz at 77e6b04, whose merge gives each part of the
   working residue its own copies of the fill and the flush flag
   (`runs/segmenter-ooc`, runs 18 to 21). Its worst paths are now the
   store's SECDED decode into the read error flags and the multicast
   packer's slot control, each with about 11 to 12 ns of routing. Copies
   cannot cut the SECDED path, because the error flags of all eight words
   meet in one register. That the merge copies always equal the originals
   rests on an induction argument, and the whole-packer equivalence run did
   not finish.
4. The scheduler is the largest unit of the three-class image. Out of
   context it takes 16,405 TRELLIS_COMB, 4,120 TRELLIS_FF and 19 DP16KD
   with three classes and meets 66.7 MHz at 74.91 and 76.28 MHz on seeds 1
   and 2 at 143f12d (`runs/scheduler-shrink`). At 73e4c92 it took 18,296
   and 4,558 with 10 DP16KD, 68.67 and 68.14 MHz, and 20,757 placed logic
   cells in run Y1, against the 3,500 LUTs of the estimate. The reduction
   keeps every output cycle for cycle, which `make -C tb/scheduler
   scheduler-equiv` compares with 73e4c92 outside CI. It moves the credit
   banks' limit and sent tables into 9 DP16KD, so the scheduler uses 19
   against the plan's 8. Most of what is left is the per-card token counts
   of the three credit banks (about 2,200 cells), which charge a multicast
   cell to 64 cards in one cycle, the admission set-asides (about 2,200)
   and the 195 queue flags of the cell buffer. A bank with its token counts
   in distributed RAM is estimated at 1,250 cells against 1,672 and is not
   built. The packed image fell from 65,087 to 63,071 logic cells, 63,143
   at 4e85961 in run Z4 (`runs/fpga-pnr-14`), and to 62,989 at 2798b95,
   where the resume at each counter's own message took out the 192
   refreshed marks (the scheduler alone 12,392 LUT4 and 3,915 FF at
   0c78ebc, `runs/credit-resume`), and to 63,550 at 8d7a485 with the
   per-counter doubt's 192 flags and four-bit strike counts (the scheduler
   alone 12,835 LUT4 and 4,171 FF, 73.07 MHz at dd53f32).
   Two terms of the registered charge (a bitmap arriving, and a card going
   down, in the decision's own cycle) were never exercised by the unit test
   and rest on reading the RTL. A pop now clears its queue's flag a cycle
   late behind a masked output (8570de3, design review cases A55 and A56),
   which `make -C tb/scheduler equiv` compares cycle for cycle with the cell
   buffer of 9eae6d8 outside CI; `arrival_class`, added later, has no
   reference there.
5. The hold check and the routed crossing check pass on the two-class image
   of b1ccabc on seeds 1 to 4 (`runs/fpga-pnr-11`), where seeds 1 to 5 of
   `runs/fpga-pnr-5` had 380 to 406 hold violations on crossings between
   clocks of one PLL. The crossing check and the hold figures rest on the
   limits below.
   It cannot prove that a synchronizer's output gates a handshake's data, nor
   that the source holds that data still. The hold check assumes 0.3 ns of
   skew on the primary clock network and between clocks of one PLL, because
   neither nextpnr nor the Trellis database has delays for the clock
   networks. PLL output phases, ECLKSYNCB and CLKDIVF delays, the ECLKSYNCB
   stop and pad-to-register paths are not modelled. The two MULT18X18D are
   now modelled. They are `entry_scaled` in `rtl/core/packer.v`, a multiply
   by 683 that divides the entry by three, where the requirements count no
   multipliers. The DELAYG input of an I/O cell is taken as a pad-side pin, so
   the RGMII input delay is not timed by the check.
6. The USB FIFO budget closes only on assumed PLL figures (specification,
   Interface timing budgets, USB FIFO). The bridge runs on `host_clk`, a
   copy of `usb_clk` from the upper left PLL: `usb_clk` on PCLKT0_0 (B11)
   reaches that PLL on a dedicated route (0.250 ns routed in the I/O probe),
   the PLL closes its loop through CLKOP on a global of its own, so the
   insertion of the global network cancels, and CLKOS, 11 eighths of the VCO
   period (2.29 ns) later, clocks every bridge register, the inputs still on
   the falling edge (7105eb9). The smallest margins are 0.31 ns (input
   setup) and 0.35 ns (driver enable setup), where the bridge on `usb_clk`
   missed input setup by 0.38 ns. They rest on four assumed figures (PLL
   static phase offset 0.2 ns, the two globals apart 0.3 ns, jitter the
   PLL does not follow 0.15 ns, duty cycle error 0.15 ns), and the budget
   opens above 1.38 times them. A board measurement of the setup margins,
   with `HOST_PHASE` moved in steps of 0.208 ns, must replace them. The
   RGMII transmit PLL moved to the lower right corner, where `osc_25m`
   reaches it over general routing, and that reference's jitter is not in
   the RGMII transmit budget. A stopped `usb_clk` holds the host domain in
   reset until the PLL locks again (`alone_host_clock`). The reset keeps
   the held RESET requests and the fields of the core and trace requests,
   and a bridge that held part of a command discards bytes until seven 0xFF
   bytes in a row; the host must purge the chip, send those seven bytes and
   repeat the command whenever an answer byte is 100 us late (interface,
   Host resynchronization; design review cases A52 to A54, 6c8b9cf). LOCK is
   assumed to fall within a few reference periods of `usb_clk` stopping, as
   the simulation model's does. Until it falls the bridge runs on the
   free-running PLL output and may take a byte twice, and if LOCK held its
   last state the host domain would not be reset. A write that the host
   repeats after a time-out may be applied twice. The I/O probe
   passes (`runs/usb-clock`), but the full image has no routed I/O report
   (item 1).
   The credit receive phase is now trained on each lane by a DELAYF sweep
   (specification, Credit link, Sampling phase training). The training
   takes the longest passing run of at least four positions, a run at
   either end of the sweep included, and retrains after four character
   errors in 1,024 cycles. Its budget closes with a smallest margin of
   0.10 ns over every board phase and window, but only for a DELAYF tap of
   17 to 34 ps, which the data sheet does not give (25 ps assumed). A lane
   that never shows a run of four positions sweeps again without limit with
   the link down, and a lane that passes every position takes tap 64, which
   the budget does not cover. The tap, the 0.10 ns drift after training and
   the window terms must be measured on the board, where CREDIT_TRAINING
   shows the taps and runs chosen. No routed I/O report has run with the
   DELAYF in the credit inputs. The RGMII receive budget closes only if
   the 39 taps that nextpnr-ecp5 writes for a DELAYG in `SCLK_CENTERED` mode
   are the factory setting behind the data sheet figures. The other budgets
   close with assumed board terms (RGMII transmit by only 0.10 ns). The
   primary clock insertion (assumed 1.0 to 3.0 ns), the PLL phase and duty
   errors, the USB clock's duty cycle and every board term are assumed.
7. The trace read back over the host bridge equals the far end's cells while
   six ports send 64-byte frames at line rate and the readout runs beside
   them (`make -C tb/top trace-full`, 11,484 of 11,484 records at 4cdfe17),
   and the trigger and class filter record what the specification defines
   (`trace_trigger`). The ring wrap, the lapped readout and lost-record
   markers are shown at the top level only on a second model whose ring
   holds 4,096 records (`trace_ring`), because the register map has no ring
   size. The markers need headers forced into the trace at 50 M/s, because
   the core's 12.0 M headers/s never fill the record FIFO. A lap of the
   32 MB ring is not simulated. The trace unit testbench checks the record
   number that TRIGGER_INDEX takes when a MODE 1 trigger header fails the
   filter (1, the next record's). The
   bridge returned 6.43 M records/s beside the traffic, against the 7.5 M/s
   of its byte bus. By default the trace records from the arm and a
   trigger ends the capture after POST_DEPTH headers. With MODE bit 0 the
   capture starts on the trigger (`trace_start` and the trace unit
   testbench).
8. The netlist smoke test runs `short_mix` only, with 37 core nets that
   only the scenario monitors and backdoors of other cases read tied low in
   its wrapper, and the class word upset left out of the netlist build. The register backdoor,
   `+plant_ignore_busy` and the first-request check of `core_reset` reach
   nets that synthesis removes. Its DP16KD and MULT18X18D models are the
   project's own and are checked against the behavioral wrappers only in the
   modes the netlist uses.
9. Line coverage counts procedural lines only, so continuous assignments
    (the SECDED encoder and decoder among them) are not measured. The run
    covers the CI, review and host cases. It still leaves
    out the lookup's counter reads (0x030 to 0x035) and default-group write,
    the segmenter's ECC_INJECT write, the scheduler's cap writes, the second
    entry of the multicast write buffer (reached by the residue stress
    only), the MAC's drop of a frame that finds no space and the block RAM
    collision report.
10. The SDRAM controller's set-up flag is cleared only by configuring the
    FPGA, so every later reset, the board reset included, keeps CKE high and
    issues BURST TERMINATE and PRECHARGE ALL first (84fbed7). In
    `board_reset_trace` a board reset in a write burst leaves the row open
    2.26 us, PRECHARGE ALL following 0.066 us after the reset (202.24 us and
    10,206 model violations on release 1.0). Two limits stay. No command
    can reach the SDRAM while a reset is held, so a board reset longer than
    118 us still holds a row open past tRAS (150.26 us with a 150 us reset),
    and reset supervisors often hold their reset for milliseconds. The early
    PRECHARGE ALL is legal only on an SDRAM that kept its power, so the board
    must reconfigure the FPGA whenever it powers the SDRAM up again, which
    no test can show. The credit receiver's MESSAGES_LOST counts still take
    the board reset alone, released in their own clock.
11. The exact `cells_discarded` relies on the ODDRX2F taking a word on the
    SCLK edge as its simulation model does, and on every core reset lasting
    longer than the three slots that the transmitter needs to send what it
    holds (the host's hold is 1.07 us). MESSAGES_LOST and RECORDS_DISCARDED
    rise only when their FIFO opens again, so the messages lost at a lost
    credit clock are shown only once the clock has returned. At the top level
    (ad23349), CELLS_DISCARDED equals the 9 traced cells that never reached
    the far end at a fab_tx reset (5 before d2728c1), RECORDS_DISCARDED
    equals the records in the FIFO at an `sdram` reset (28), and
    MESSAGES_LOST accounts for every message around a core reset (12 of
    437). Around a crd_rx reset the testbench can only bound MESSAGES_LOST,
    because it cannot see which messages the receiver took before its reset.
12. A group's emit tag from more than 1,024 multicast cells ago can alias into
    the queued window, so an idle group can be answered busy for a while and
    the host must retry the write.
13. Residue age is kept modulo 65.5 ms, so an entry held unflushed that long
    (cell buffer above FLUSH_LEVEL throughout) is flushed one wrap later.
14. A lost SYNC is sent again every SYNC_TIME (256 cycles) until the far end
    answers (commit a32aa36), and `sync_lost` shows the copy reaching the
    far end 5.52 us after the first with the restart flag. The far end must
    now send a credit message at most 1.0 us after the one before and every
    counter at least once in 64 us (specification, Credit link), which
    bounds the first SYNC after a core reset to 8.88 us from the reset's end.
    These are far-end figures that the project cannot measure. A far end
    that breaks them holds the scheduler in its learn state, with no SYNC
    and no data, and only STATUS (credit state 1) shows it: there is no
    time-out or counter. Part of the 8.88 us (the crossing jitter and the
    flush step) is estimated, `sweep_last_message` checks it at the unit
    level with no spare cycle and at the top level only loosely, and the
    64 us refresh period is never approached by the testbench's far end
    (38.4 us). SYNC_TIME rests on the far end's assumed answer time of
    1 us. A card goes down between 7/8 of DOWN_TIME and DOWN_TIME after its
    cells start waiting.
15. The group class words are corrected on read (commit 1e75bb9), as the
    bitmaps are, but neither is scrubbed, so a corrected error stays until
    the group is written again and a second upset in that word makes it a
    double error. A class double error makes every lookup of the group in
    that way answer drop (commit f295e2a) until the host writes the group
    again. The top-level `class_upset` case plants a single and a double
    error and passes (2fd151c). The class words cost 2,013 more logic cells in the lookup
    than the bare class bits. The address table has no ECC at all: an upset
    entry can send a frame to another card or group, or make it miss.
16. The image is three-class by default since f64ec30: 192 unicast queues,
    1,216 residue entries, the three-way class map of VLAN priorities of the
    specification (Traffic classes), and class 2 traffic in the top-level
    cases. The two-class configuration is still built by `make
    synth-classes2` (synthesis and pack, the release 1.0 figures exactly),
    linted in the core's own lint (`fic_core` defaults to two), run by the
    segmenter and scheduler unit tests with `CLASSES=2` outside CI and by the
    two-class set of the residue stress in CI. `tb/lookup` and
    `tb/group_write` are two-class only. The top-level testbench takes
    `FIC_CLASSES`, but no top-level case has run with two classes since
    f64ec30. The class map follows the three-class row of the Recommended
    priority to traffic class mappings table of IEEE Std 802.1Q as it was
    recalled, not checked against the standard.
17. The RGMII transmit side sends idle only, and PAUSE is not built. The
    top-level PHY model answers clause 22 frames at one address; it has no
    clause 45 frames and no register side effects.
18. `SLOTS_SENT` and `IDLE_SLOTS` read as a pair since commit ef72513, but
    the slot just before a fab_tx reset can be counted in one of the two
    counts and not the other, so the cell slots across a fab_tx reset can be
    one off. The `slot_pair` case checks 24 pairs under traffic against the
    far end's cells and the quiet link exactly (ad23349; it fails 4 checks on
    the RTL before ef72513). A pair under traffic is checked only between the
    far end's cells before the read and 1 us after it, so a pair one slot
    off would pass there, and `connector_pull` still brackets the cell slots
    with two SLOTS_SENT reads.
19. nextpnr-ecp5 0.11.1 gives a clock that reaches a block RAM only globals
    0 to 7 and skips it without a message when they are taken. The image has
    nine such clocks, so `rx_clk[0]` to `rx_clk[4]` had no routing at all on
    seeds 1 to 5 of `runs/fpga-pnr-5` while nextpnr reported their
    frequencies as met. `flow/global_clocks.py` now routes every skipped
    DCCA net on a free global after routing, and the seed fails on a pin it
    cannot reach (`runs/hold-checks`). `make hold-test` shows it on a
    reduced design with three skipped receive clocks, and on seeds 1 to 3 of
    e64845a it routed all five to 212 of 212 pins each (`runs/fpga-pnr-7`).
    nextpnr's Max frequency lines
    and report are written before it runs and never see these routes.
20. A trace answer now holds the writer 32 records short of the oldest
    granted record not yet read (84fbed7), so a slow host or a held
    `usb_txe_n` never receives an overwritten record. `trace_slow_host`
    (the answer read at a tenth of the byte rate) and `trace_txe_hold`
    (`usb_txe_n` high for 1 ms) pass record by record, where release 1.0
    returned 98 and 386 overwritten records. Headers that find the record
    FIFO full meanwhile are lost, counted in LOST and marked, so LOST does
    not tell a held writer from a plain overflow. Both cases run on the
    model with a ring of 4,096 records, because on the 32 MB ring the
    writer is held only after an answer has stalled for about 10.9 ms, which
    is not simulated. The hold rests on the write position being still for
    four cycles before idle and on `READ_SLACK` being at least 32, which no
    assertion checks.
21. Three cases that the unit testbenches did not reach are now specified
    and checked, and what they found or left open is listed here. The
    outcome of a frame that starts before an Ethernet port's bridge has
    opened again after a reset is given (specification, Ethernet ports,
    Resets) and checked by `tb/ethernet` in 80 rounds. The core gets the
    whole frame, one error word for it, or nothing when it began before the
    MAC left reset. Three things stay weak there. The ingress port
    recognizes the error word by its content (0ed5f62), so an errored runt
    from the line whose length is a multiple of 4 and whose last four bytes
    are zero is counted in FRAMES_BAD, not FRAMES_RUNT, and no top-level
    case covers a frame of the error word alone. The case places each
    round by the bridge's and the MAC's internal signals. In simulation the
    core reset's release always reaches the MAC in 2 receive cycles, never
    the 3 allowed. The segmenter's sweep times are now checked in
    `tb/segmenter`: the reset sweep against its 1,025 cycles, which it
    meets, and each age scanner's lap against the bound that the
    specification now derives (Residue age). The laps first missed all
    three bounds, because the scanner read one entry in three cycles
    (3,072 cycles a lap of the multicast table against 1,024, and a stale
    entry up to 178.1 us old against 134.2 us). The scanner now reads in
    every free cycle, and the laps are 128, 1,024 and 1,589 cycles against
    128, 1,024 and 1,593 (33 of 33), and 192, 1,024 and 1,584 with three
    classes against 192, 1,024 and 1,593. The loaded lap is estimated from
    the pointer's progress, within about 8 cycles of the 4-cycle margin
    (design review case T3). An address table read over the register bus is
    now specified to answer 4 cycles after its request plus one for each
    cycle of a lookup run from the cycle after it, within 2,356 core cycles
    against the longest run of 2,352 lookups that the segmenter can request
    (interface, Lookup registers, Command answers), and `tb/lookup` checks
    both (18 of 18). That run is derived from buffer sizes and line rate,
    not measured on the segmenter, and the unit testbench drives it
    directly. The segmenter case with the group's lookup in each of its
    three cycles at a group write passes on a copy of the arbiter whose
    drain leaves out the third lookup stage (design review case A15), and on
    one whose drain waits for no lookup stage. The group-write check counts
    ready ports until its answer, so the drain does not change any
    documented outcome and no test shows it to matter
    (`doc/units/testbench.rst`, Planted faults in the unit testbenches).
22. MESSAGES_LOST counts the good messages that the credit receiver never
    offered to the core, a message counting as delivered at the core edge
    where `credit_valid` is high (specification, Reset counts). At most one
    message per core reset can be offered to a scheduler already in reset
    and is then lost without a count (design review case A33). `tb_credit_rx`
    checks both rules with the receiver's reset 2 ns after a stand-in for
    the scheduler's. An exact count of what the scheduler takes would need a
    counter inside the core.
23. The scheduler's learn and flush states now take the epoch only from a
    message of a class below CLASSES (84445cf), which `invalid_class` shows
    at the unit and top level (it fails on release 1.0). The Murphi SYNC
    model has no message class, so the class check is covered only by
    simulation.
24. `tb_credit_rx` passes 184 of 184 and `tb_credit_errors` 16 of 16. A
    lane that slips a bit keeps its old boundary until its alignment times
    out, which costs three messages, or two when the slip falls in the idle
    column after a message, and MESSAGES_BAD is checked there only to rise
    by at least one and at most once per character taken late. Lanes 20 to
    40 bits apart are refused and hold the link down, and for lanes more
    than 40 bits apart only the CRC-8 guards against a mixed message, which
    passes about one in 256.
    Slips of 45 and 50 bits are checked only for no changed message.
    `tb/fabric/known_misses.txt` lists only the two checks of item 33. The
    character error rule of the
    training counts in fixed windows of 1,024 cycles, so errors split across
    two windows can escape it, and a corrupted K27.7 right after a dropped
    message is not counted in MESSAGES_BAD when the idle column between them
    is corrupted too. Between messages MESSAGES_BAD is an upper bound. In
    `tb_credit_phase` a planted copy that judges a position without code or
    disparity errors is not caught, and the training is not tested near the
    deskew's 20-bit limit. After a crd_rx reset or a loss of alignment the
    receiver checks its kept taps at five positions, 8 taps either side,
    before it sweeps (design review cases A47 to A50, `tb_credit_check` 28
    of 28 at 50461b1, 16 of 28 on the receiver of 0ea32a9). The check's
    span is fixed at 8 taps: at the assumed 25 ps it leaves the sweep's
    0.10 ns after the drift, at 17 ps only 0.04 ns, and above 27 ps the
    narrowest window may fail a check with nothing moved, which adds 663
    cycles before the sweep. A tap taken from a run of exactly four
    positions always pays a failed check and a sweep. The out-of-context
    script passes the input delay straight through, so the flops that drive
    its controls are not timed there.
25. Admission uses a set-aside (specification, Admission and arbitration;
    Rates and sizes, Admission waits). The first port answered wait for a
    card with more than 3 cells owns it and takes every second cell that the
    card frees, and the first port that waits with 3 cells follows it on the
    cells the owner does not take. The owner waits for at most 66 freed
    cells and a 64-byte frame behind it for at most 6, each plus the flush
    cells that arrive meanwhile. The `tb/segmenter` case of large packets at
    a busy card's cap passes (293 cycles against 648, 1,598 on release 1.0)
    and left the listed misses, and `admission_share` and `admission_pair`
    pass. A port of 4 to 32 cells behind an owner of fewer than twice its
    cells still starves (design review case A46), and ports that compete for
    the cells neither holder takes have no derived bound (A39).
    The scheduler now resumes each counter at its own message after a SYNC
    or a lost credit link (specification, Scheduler and credits, Resuming
    data; 0c78ebc), in place of waiting until every counter had been
    refreshed, which took up to 38.4 us at the testbench's far end.
    `connector_pull` passes 62 of 62 at its committed setting (58 of 62 at
    7ff80e3), and `make -C tb/top connector-sweep` passes 8 of 10 settings
    at 8d7a485, as at 2798b95 (0 of 10 before 0c78ebc). The two settings
    13 us before each pull fail at 58 of 62: the first pull catches no cell
    for card 12 in flight, so the case's own check of the pull fails, and
    port 2 commits 71 and 68 of its 72 good frames after the second pull.
    At a698b9f, whose core answered each register access two cycles later,
    all ten settings passed, so the two failures follow the case's timing;
    neither was traced. The drops come after data resumes, where the ports
    whose heads need 33 cells of card 12 take one grant each in turn (A39,
    A46). The outage budget (Rates and
    sizes, Credit outage) counts the pulled card's wait for its own
    counters, 0 to 38.4 us at the testbench's far end; for a card that the
    far end refreshes last it is unchanged, and at the far end's 64 us
    refresh limit two pulls 16 us apart still cannot be ridden through. The
    budget's steps leave out the flush and a message's transit, which makes
    the row of a card refreshed first about 1.5 us low for two pulls
    (design review A66).
26. Classes 1 and 2 of a card share 36 cells of its cap, and class 0 keeps
    the rest without counting their set-asides (design review case T1,
    e1f433c). `class_priority_fit` (in the review set) passes 45 of 45 and
    fails 42 of 45 on the RTL before. `class_priority` delivers every class
    0 frame but still fails 41 of 45, because under strict priority ports 0
    and 1 must drop 1 and 2 lower-class frames (specification, Cell buffer
    and caps); it stays outside the review set as a listed miss until its
    check is decided. A class 1 or 2 stream to one card runs one maximum
    packet at a time, which doubles the admission model's wait in `in_phase`
    (11.6 to 22.0 us, the case passes). Class 0 has a set-aside pair of its
    own beside that of classes 1 and 2 (T6, T7, b9611f0), so its owner's 66
    and follower's 6 freed-cell bounds hold beside a lower-class owner.
    `tb/segmenter`'s admission model has neither the class rule, the pairs
    nor the shared limit of item 27, and no top-level case reaches the rules
    of T6 to T9: the far end's cells of every case run before and after them
    are byte for byte the same.
27. The multicast queues of each class have their own usage and `MCAST_CAP`,
    with `MCAST_TOTAL` (132) over all classes (T2), and `multicast_cap`
    passes 46 of 46 in the review set. Because two stalled cards in groups
    of two classes could then fill the buffer (T5, shown by the
    `tb/scheduler` case `shared_limit` with two classes only), a grant that
    takes a card or a multicast class above half its cap needs the buffer's
    total usage (`TOTAL_USAGE`) plus its cells within 165. Four stalled
    holders leave 58 cells, five leave 25, six fill the buffer. While the
    shared limit refuses an owner whose set-aside is full, the card's other
    ports are held to half the cap, so the owner gets in within 2k + 33
    freed cells, 99 for a maximum packet (T8, `shared_limit_owner`). Its
    follower and the other refused requests have no bound in freed cells,
    and a class 1 or 2 owner held by the limit does not hold back class 0. A
    grant reaches `TOTAL_USAGE` a cycle late, and the held flag and the pair
    rooms rely on admission requests at least three cycles apart, which
    `tb/segmenter` checks (3 in 6,122 requests) and no assertion in the
    scheduler does. A UCAST_CAP write below 66 no longer closes a
    lower-class set-aside that still fits (T9). No top-level case shows T5;
    `usage_idle` checks in `tb/scheduler` that every usage register returns
    to zero. With two classes a stalled class 0 group slowed a healthy
    card's class 0 unicast in `tb/scheduler` to 162 cells in 4,000 cycles,
    which has not been investigated.
28. Two test weaknesses found by the review of the three-class image are
    open: the loaded scanner lap check estimates the lap within about 8
    cycles of its 4-cycle margin (T3), and the top-level delivery check
    pairs frames by port sequence, so a drop in the middle of a port's
    stream is reported as later frames lost or changed (T4).
29. `fab_sclk` and `crd_sclk` miss 200 MHz out of context
    (`flow/ooc_fabric.sh`): at 2798b95 `fab_sclk` reaches 165.67 and 163.80
    MHz and `crd_sclk` 190.19 and 201.21 MHz on seeds 1 and 2
    (`runs/fpga-pnr-17`; 177.34 and 172.15 MHz for `fab_sclk` at 7ff80e3,
    with the same worst path). The worst `fab_sclk` path runs from a cell FIFO
    slice's read pointer through its Gray code to the fetch logic, and the
    worst `crd_sclk` path on seed 1 from the message queue's head through a
    carry compare into `column_refused`. The full two-class image met 150
    MHz on both clocks on all four seeds of W14.
30. `make ci` now runs its stages side by side (`make -j6` in `.ci/run`),
    the planted faults among them, and took 551 to 692 s on clean clones of
    3c25923 and 813e791 at load averages of 13 to 18 (`runs/ci-time`),
    against 1,889 s at af7d89d, and 989 s at d2793ea at a median load of 20
    (`runs/verification-d2793ea`) and 540 s at b71bbec, so the aim of about
    twenty minutes is met. In one of those runs the Icarus run of
    `tb_credit_rx` ended a minute in with no summary line and the run failed
    as it must; a process clean-up of another job on the shared machine sent
    that signal. The fabric script now writes a simulator's nonzero exit
    status to its log. The planted faults' baselines repeat `tb-fabric`,
    `tb-lookup` and `tb-trace` on a copy of the tracked files, about 860 s
    of step time. A clean-clone run of 4ef6c60 failed when the Icarus run of
    `tb_credit_rx` (319 s on a quiet machine) reached its 900 s time-out at
    load 20; the limits are now 1,800 s a run and 3,600 s a planted copy
    (78ce592).
31. A register that keeps its value through its own domain's reset takes
    what that reset clears through unreset flops: a single-bit event through
    two, a value through `keep_capture`, which stages it three cycles and
    takes it only while the reset was seen high on three edges in a row
    (crossings document, Values kept through a domain reset). That this is
    enough rests on an argument, not on a check: the reset must stay
    asserted for at least two edges, its paths to the view and to the
    sources must be timed paths of one cycle, and the load must be low while
    its sources are in reset. `make reset-assertion` does not count
    unreset registers as readers, so it cannot tell a value used after a
    reset that nothing qualifies from qualified data, nor count the stages
    of a path (one stage would pass it). The capture's testbench models a
    tear one and two cycles after the reset reaches its view, but no
    simulation shows a flop going metastable or skew between reset copies.
    The fab_tx domain takes its reset request on `fab_sclk` edges through
    two unreset flops and a tree of copies, so its framer, lanes and
    serializer resets change on one edge only while that tree's paths meet
    `fab_sclk`, which no routed image has shown (item 1). On an ASIC the kept register's
    own reset must stay asserted through the second edge of a running clock,
    with the domain reset asserted from the first, because the unreset
    stages start from their power-up state. At a fab_tx reset the ODDRX2F
    cuts the word it is sending when its reset rises, so the pins carry a
    short piece of a real word before the zeros; no cell counted as sent is
    affected. The host bridge's `command_open` can now be set by a torn
    sample, which costs a needless resynchronization.
32. The requirements say that no port accepts a transfer while the logic
    behind it is in reset. A side of a crossing FIFO takes the other side's
    reset on the second or third edge of its own clock, so on the first two
    edges after another domain's reset is asserted a port can still accept a
    transfer, which the reset then discards and the counts include
    (CELLS_DISCARDED for a cell beat taken at a fab_tx reset). The
    `alone_fab_tx` case and `eth_port_tb` allow those two edges. Closing the
    port at once would mean clearing its flops asynchronously from another
    clock, which can tear them (specification, Domain resets).
33. `tb/fabric/known_misses.txt` lists two checks of `tb_credit_review`.
    A credit lane keeps its confirmed character boundary and ignores a comma
    found at another offset, because one bit error can form a comma across
    two characters (specification, Credit link; `tb_credit_errors`). A far
    end whose lane really slips by a bit therefore leaves that lane framed
    on the old boundary for 16 characters, and with the training on their
    character errors start a sweep, so the link comes back 19.3 us after the
    slip where the bench asks for 2 us and no new training (design review
    case A60). Telling a slip from a false comma would need a second comma
    at the new offset, which leaves a whole message misframed between them
    and costs the same sweep.
34. A dead card whose wait meets an error on the credit link can be cut
    out later than the port buffers hold (design review case A69). Since
    dd53f32 each report on `credit_error` puts every counter in doubt until
    its own next message, and a card with a counter in doubt keeps counting
    strikes to its twelfth, so that a live card survives one lost message
    at the far end's 64 us refresh period, which needs up to 129.3 us
    (specification, Scheduler and credits). A dead card is then held until
    the last of its counters' next messages: with one error late in its
    wait it goes down up to 64 us and a period after the error, and with an
    error after each of its refreshes at its twelfth strike, at most 13/8 of
    `DOWN_TIME` (162.5 us) after its wait began (`dead_card_one_error`,
    `dead_card_errors`). The port buffers hold 115.6 us of line rate (Rates
    and sizes, Packet buffer), so each port whose head packet waits for the
    card can then drop frames for every card. No hold keeps both the live
    card and the ports at the 64 us refresh period; a far end that sends
    each counter within about 40 us would, and the far end's message rules
    are not changed. The hold needs a `DOWN_TIME` of at least 94 us, and a
    smaller one written by the host again loses a live card to one lost
    message, as do two lost messages of one counter in one wait.
    `scheduler_equiv` ties `credit_error` low, so the equivalence with
    73e4c92 is checked only without errors.
