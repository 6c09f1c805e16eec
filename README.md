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
the pin plan and the flow scripts for relaxing options, and runs the planted
faults of `tests/mutants.csv`, each of which must be caught.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models of the residue store and of the SYNC handshake (rumur) |
| `make pnr SEEDS="1 2 3 4"` | places and routes the full design, one seed per run side by side, each with the hold, crossing and I/O checks after routing (50 to 65 minutes a seed in run W14, four seeds side by side with simulations running beside them) |
| `make bit` | packs the bitstream of the committed seed |
| `make release` | rebuilds every result from committed files: CI, both models, the full-length, trace readout, review, host and planted runs, the four-state run, line coverage, the netlist run, four seeds and the bitstream; every step runs and the target fails at the end if any step failed |
| `make -C tb/top full` | full-length top-level run at line rate |
| `make -C tb/top review` | the design-review cases and the trace cases, `trace_ring` on a second model with a ring of 4,096 records |
| `make -C tb/top trace-full` | trace readout beside 1.21 ms of line-rate traffic (about 5 minutes) |
| `make -C tb/top host` | MDIO, host refusals and time-outs, every domain reset alone, resent SYNC, slot pair and class word cases |
| `make -C tb/top planted` | the planted versions of the host cases, each of which must fail |
| `make -C tb/coverage coverage` | line coverage of the CI, review and host cases, against 90 percent |
| `make -C tb/netlist netlist` | `short_mix` on the synthesized netlist |
| `make synth-classes3` | synthesizes and packs the three-class image |

Stages of the FPGA flow are redone when the content of their inputs changes.
Make `build/` a link to a folder outside the checkout to keep results between
checkouts.

## Status

This is release 1.0. Its steps ran from clean checkouts with empty build
folders, of b1ccabc for the simulations, models, netlist run and place and
route (run W14), and of 2a262f0 for the review set and line coverage, which
take in the review case `slow_share` (`runs/release-1.0`). The two commits
have the same RTL, flow, scripts and constraints. Every step passed, and
place and route meets every clock on the committed seed 1 and on seeds 2
and 3. What stays open is in the known issues below, the admission
starvation of known issue 25 among them. Each row names the commit of its
figures or the run record in `runs/` that holds them. Rows that name
neither come from commit 072728a.

| Item | Target | Result | Where |
|---|---|---|---|
| RTL of every unit | complete image | every unit of the plan is built and connected in `fic_top` | `rtl/` |
| Pins | 171 with site and I/O standard | 171, checked against the Trellis database | `constr/pinplan.csv`, `doc/units/pins.rst` |
| Interface timing budgets | a budget for each external interface, assumed figures marked | 11 budgets at f78c076: 9 close, 2 do not (USB FIFO input setup, credit receive phase), checked against the committed tables in CI | `doc/derivations/budgets.py`, specification, Interface timing budgets |
| Routed I/O report | routed I/O delays within the budgets' limits | passes on the full image of b1ccabc on seeds 1 to 4 (run W14; one ECLKSYNCB for both lane banks, every USB FIFO pin in I/O registers, every RGMII data input with its 39-tap delay) | `flow/io_timing.py`, `runs/fpga-pnr-11`, `runs/io-timing` |
| Reference models | bit-exact cells, far-end reassembly | 112 pytest tests pass at a7d208c, with the far end's rules for a resent SYNC and its restarted flag | `tests/python` |
| Residue store protocol | model-checked before RTL | both Murphi models clean, the plan's write-port conflict found and fixed | `runs/murphi` |
| SYNC handshake | model-checked before RTL | Murphi model clean with the sweep ending while the old core's SYNC is on the link and answers carrying the restarted flag (2,100,890 states); without the flag the answer to a SYNC from before a core reset is taken, and without copies a lost SYNC after a core reset stops data for good | `runs/murphi` |
| Residue store stress | no loss or reordering with both packers on one bank | 30 passed and the lookup-latency set 25 of 25, Murphi cases replayed, at 514832c | `tb/residue_stress` |
| Top-level testbench | self-checking at the pins | CI cases 4 of 4, review and trace cases 20 of 20 at 2a262f0 (19 of 19 at b1ccabc, before `slow_share`), and the 14 unit testbenches, `tb_credit_rx` and `tb_segmenter` with their listed misses (known issues 24 and 25) | `tb/top`, `doc/units/testbench.rst` |
| Trace readback | trace read over the host bridge matches the cells | every record equals the far end's cells, read beside 1.21 ms of 64-byte frames at line rate, no record lost (readout 6.325 M records/s beside the traffic, 57 of 57 checks); lapped readout, lost-record markers, trigger, start on a trigger and filter as specified, at b1ccabc | `make -C tb/top trace-full review` |
| Host, MDIO and reset cases | every domain reset alone in mid-traffic, every host refusal and time-out, MDIO over the host bridge | 17 of 17 pass at b1ccabc, `alone_host` keeping MESSAGES_LOST through a host-only reset; the 14 planted runs all fail as they must | `make -C tb/top host planted` |
| Design review tests | a test or run for every case | every case has a test or run, and every test passes but that of A33, which fails as the review expects (known issue 22). `connector_pull` passes at its committed settings, but the starvation of case A36 is open (known issue 25) | `doc/design_review.rst` |
| Full-length runs | six ports at line rate, no loss | 64-byte frames 9.494 M cells/s, mix 11.048 M cells/s, 2,000-byte frames 11.623 M cells/s, no loss, at b1ccabc | `make -C tb/top full` |
| Four-state run | no unknown control output after reset | passes at b1ccabc, with the board reset asserted from X | `make -C tb/top x-check` |
| Line coverage | 90 percent of the RTL's lines | 97.9 percent of 3,768 lines over all 40 CI, review and host cases at 2a262f0 (39 of 39 at b1ccabc, the same figure) | `make -C tb/coverage coverage` |
| Netlist smoke test | passes on the synthesized netlist | `short_mix` 46 of 46 on the netlist of b1ccabc, with the core nets that only scenario monitors read tied low | `make -C tb/netlist netlist` |
| Logic | about 49,300 LUTs (estimate) | 40,496 LUT4, 3,123 CCU2C, 1,309 DPR16X4 and 30,029 FF at b1ccabc, which pack into 56,439 of 83,640 logic cells (67 percent) | CI synthesis and pack, `runs/fpga-pnr-11` |
| Block RAM | 132 (estimate), 208 on the device | 145 DP16KD at b1ccabc | CI synthesis |
| Pack | packs for LFE5U-85F-8 CABGA381 with the LPF | passes at b1ccabc, and the bitstream of seed 1 packs (`make bit`) | `flow/pack_check.sh`, `runs/fpga-pnr-11` |
| Segmenter alone | 66.7 MHz out of context | not met on every seed: 72.82, 61.91 and 71.56 MHz routed on seeds 1 to 3 at 1c50ab0, seed 2 on a unicast packer path with 15.04 ns of routing (74.72, 72.16 and 75.89 MHz at 9e49c9d; store alone 88.71 MHz) | `runs/segmenter-ooc`, `runs/admission-hold` |
| Scheduler alone | 66.7 MHz out of context | 80.29 MHz on seed 1 at a32aa36 (80.60 at cda98fd) | `runs/scheduler-ooc` |
| Lookup alone | 66.7 MHz out of context | 79.08 MHz on seed 1 at a3d765f, with the address table read through the block RAM's output register (73.14 and 72.28 MHz on seeds 1 and 2 at f295e2a) | `runs/lookup-ooc` |
| Ethernet port alone | 167 MHz receive clock | 193.61 to 207.73 MHz on seeds 1 to 4 at 6fdff58, with the receive MAC's flag flops (174.95 to 197.43 before) | `runs/ethernet-ooc` |
| Fabric transmit and credit receive alone | 200 MHz | met at 954261b on seeds 1 and 3: `fab_sclk` 206.06 and 208.33 MHz, `crd_sclk` 230.89 and 221.04 MHz (`fab_sclk` also 210.88 MHz on seed 2 at 56049dc); 189.57 MHz on `fab_sclk` at 68e5a61. Not run again since the lane-pair slices of 391f038 | `runs/fabric-ooc` |
| Trace and SDRAM alone | 133 MHz SDRAM clock | 138.91 to 143.66 MHz on seeds 1 to 4 at f05b718 | `runs/reset-release` |
| Hold check | every clock, after routing | passes on the full image of b1ccabc on seeds 1 to 4 (run W14), and nextpnr reported no hold violation | `flow/hold_check.py`, `runs/fpga-pnr-11`, `runs/hold-checks` |
| Clock crossings | every crossing listed, synchronized and bounded in the routed delays | passes on the routed full image of b1ccabc on seeds 1 to 4 (run W14); every crossing group of the packed image ends in a synchronizer, handshake or crossing FIFO, and every asynchronous reset reached from a pad or PLL lock belongs to a release synchronizer (CI) | `flow/crossing_check.py`, `runs/fpga-pnr-11`, `runs/hold-checks` |
| Full place and route | every clock met, hold too, on the committed seed and one other | met. The netlist of b1ccabc (run W14) meets every clock on seeds 1, 2 and 3; seed 1 is committed (`core_clk` 55.84, `fab_sclk` 163.13, `crd_sclk` 190.69, `eth_tx_clk` 185.98, `sdram_clock` 110.00, `usb_clk` 93.48, lowest receive clock 149.32 MHz). Seed 4 misses `core_clk` (48.35 MHz, known issue 1) and meets every other clock | `runs/fpga-pnr-11` |

## Known issues

Each item is open. Missed targets, failing tests and parts not yet built are
all listed here.

1. `core_clk` misses on one seed of four. The netlist of b1ccabc
   (`runs/fpga-pnr-11`, run W14) meets every clock, hold and the crossing
   and I/O checks on seeds 1, 2 and 3, and seed 1 is committed. Seed 4
   misses `core_clk` at 48.35 MHz on the unicast packer's merge path (slot
   fill to the working residue, 18.49 ns of routing across the core), and
   seed 3 meets it with 1.3 percent to spare. The fabric clock, short on
   three seeds of W8, now meets on all four (151.75 to 164.88 MHz): each
   cell FIFO slice carries the bytes of one lane pair only, the lanes copy
   the framer's decoded picks, and the fab_tx domain is released by a
   synchronizer of its own through a tree of copies (W11 to W14). The
   core units are still placed without regions (known issue 2).
2. The floorplan regions are now used for the fabric, credit, Ethernet,
   SDRAM and USB bridge logic. They stopped the static placer in `runs/fpga-pnr-3` because
   its strict legaliser searches outward from where the analytical stage left
   a cell and never ends for a cluster split between regions, a cell type
   without a site in the region or an overfull region. `flow/regions.py`
   avoids the three cases (`runs/fpga-place-6`). The annealer's swaps leave
   a few region cells outside their region (6 and 14 of 16,466, up to 14
   tiles out). Regions for the core units, tried in six forms, did not raise
   the core clock's estimate on both seeds and are not used.
3. The segmenter synthesizes to 18,442 LUT4 at 9e49c9d against the 9,000 of
   the estimate, mostly in the 576-bit row paths of the packers and the
   residue store (6,037 LUT4 alone), and uses 51 DP16KD against the plan's
   50. Out of context it met the 66.7 MHz target on seeds 1 to 3 at
   9e49c9d (`runs/segmenter-ooc`, run 16), but at 1c50ab0 seed 2 gives
   61.91 MHz on a unicast packer path with 15.04 ns of routing
   (`runs/admission-hold`). Its worst
   paths are the packers' merge data path, from the working fill through the
   byte enables into the working residue, with 11 to 12 ns of routing. The
   full image has not been placed with this netlist.
4. The scheduler takes about 11,700 LUT-sized cells with two classes and
   14,900 with three, against the 3,500 of the estimate. The per-card token
   counts that charge one multicast cell to 64 cards in one cycle are most of
   it. It uses 10 DP16KD against the plan's 8.
5. The hold check and the routed crossing check pass on the full image of
   b1ccabc on seeds 1 to 4 (`runs/fpga-pnr-11`), where seeds 1 to 5 of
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
6. Two external interface budgets do not close (specification, Interface
   timing budgets). The USB FIFO inputs are sampled in I/O registers on the
   falling edge of `usb_clk` (commit 8f37762). Hold closes, but setup misses
   by 0.38 ns, because the chip's maximum output delay leaves too little of
   the half period above the assumed 1.0 ns minimum clock insertion, and no
   edge of `usb_clk` closes both (`runs/io-timing`). The credit receive
   sampling phase rests on PLL and edge clock tree delays that no document
   gives, so it must be measured on the board. The RGMII receive budget
   closes only if the 39 taps that nextpnr-ecp5 writes for a DELAYG in
   `SCLK_CENTERED` mode are the factory setting behind the data sheet
   figures. The other budgets close with assumed board terms (RGMII transmit
   by only 0.10 ns). The routed report passes on the probe design at commit
   f78c076, but it is not yet part of `flow/pnr.sh` and has not run on the
   full design. The primary clock insertion (assumed 1.0 to 3.0 ns), the
   PLL phase and duty errors, the USB clock's duty cycle and every board
   term are assumed.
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
    covers the 21 CI and review cases and the 17 host cases. It still leaves
    out the lookup's counter reads (0x030 to 0x035) and default-group write,
    the segmenter's ECC_INJECT write, the scheduler's cap writes, the second
    entry of the multicast write buffer (reached by the residue stress
    only), the MAC's drop of a frame that finds no space and the block RAM
    collision report.
10. After a board reset the SDRAM controller runs the plain power-up
    sequence, because it cannot tell whether the SDRAM was powered up again,
    so a board reset in the middle of a trace burst leaves that row open for
    200 us, beyond the largest tRAS of 120 us. A reset of the SDRAM domain
    alone closes the row at once, which `alone_sdram` sees at the pins
    (BURST TERMINATE and PRECHARGE ALL, longest row open 1.31 us at ad23349).
    The SDRAM controller's set-up flag and DQ output enable, and the credit
    receiver's MESSAGES_LOST counts, take the board reset alone, each
    released in its own clock. `alone_host` shows a non-zero MESSAGES_LOST
    kept through a host-only reset, but only a count of 1, because whether
    a crd_rx reset loses a message depends on its timing.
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
    answers (commit a32aa36). The `sync_lost` top-level case drops the first
    SYNC after a core reset on the lanes, and the copy reaches the far end
    5.52 us after it with the restart flag, with no further core reset and no
    credit overrun (8e2df04; on the RTL before a32aa36 the case never reaches
    the run state). SYNC_TIME rests on the far end's assumed answer time of 1 us;
    a slower far end receives copies, which it must take like the first SYNC.
    A card goes down between 7/8 of DOWN_TIME and DOWN_TIME after its cells
    start waiting.
15. The group class words are corrected on read (commit 1e75bb9), as the
    bitmaps are, but neither is scrubbed, so a corrected error stays until
    the group is written again and a second upset in that word makes it a
    double error. A class double error makes every lookup of the group in
    that way answer drop (commit f295e2a) until the host writes the group
    again. The top-level `class_upset` case plants a single and a double
    error and passes (2fd151c). The class words cost 2,013 more logic cells in the lookup
    than the bare class bits. The address table has no ECC at all: an upset
    entry can send a frame to another card or group, or make it miss.
16. The three-class core (192 unicast queues, 1,216 residue entries) passes
    the unit tests of the segmenter and scheduler. As a whole image
    (`make synth-classes3` at commit 59dc3a1)
    it synthesizes to 54,882 LUT4, 3,259 CCU2C, 949 DPR16X4, 37,260 FF and
    145 DP16KD and packs into 69,243 of 83,640 logic cells (82 percent), four
    points above the two-class image. It has not been placed, and its top-level
    testbench has not been run.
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
20. The trace readout's slack (specification, Trace, Readout) is shown to
    cover an answer only at the full 60 MHz byte rate, because it counts the
    writer's records over the shortest time an answer can take. A host that
    reads the answer more slowly, or a chip that holds `usb_txe_n` high for
    long, lets the writer run on at up to 12.0 M records/s, and once the
    answer outlasts what the slack covers, the writer reaches granted records
    that the readout has not yet read. No test reads an answer slowly.
21. Three cases that the unit testbenches did not reach are now specified
    and checked, and what they found or left open is listed here. The
    outcome of a frame that starts before an Ethernet port's bridge has
    opened again after a reset is given (specification, Ethernet ports,
    Resets) and checked by `tb/ethernet` in 80 rounds. The core gets the
    whole frame, one error word for it, or nothing when it began before the
    MAC left reset. Three things stay weak there. The ingress port counts
    that error word in FRAMES_RUNT, not FRAMES_BAD. The case places each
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
    128, 1,024 and 1,593 (33 of 33). An address table read over the register bus is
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
22. A core reset that reaches the credit receiver after the scheduler
    leaves MESSAGES_LOST one short when a core edge between the two
    arrivals offers a message, which the receiver counts delivered and the
    scheduler drops (design review case A33). `tb_credit_rx` shows it with
    the receiver's reset 2 ns after a stand-in for the scheduler: at five
    offsets inside the gap MESSAGES_LOST grows by 11 where 12 messages were
    not taken, in Verilator and in Icarus, and those five checks are listed
    misses. Resets that reach both sides before the edge or both after it
    are counted exactly. On the routed design the route of the credit
    side's reset took 19.14 ns on one seed, and while the gap is under 60 ns
    the count is at most one short for each core reset. The RTL is unchanged and no fix or rule
    change has been chosen.
23. The documents say that a credit message whose class is not below
    CLASSES is ignored in every scheduler state, but the scheduler's learn
    and flush states take its epoch, because the epoch learning has no class
    check. No test offers such a message in those states. After a core
    reset the scheduler drops the messages that arrive during its 256-cycle
    sweep (scheduler page, Message rules) and learns the far end's epoch
    from the next message, so a far end that sent its last message in the
    sweep leaves the scheduler waiting; no document gives the far end's
    message interval.
24. `tb_credit_rx` fails 15 of its 128 checks on the RTL, five of them
    those of known issue 22. The fifteen are listed in
    `tb/fabric/known_misses.txt`, and `make -C tb/fabric test` passes only
    while exactly those checks fail, so a new failure or a listed miss that
    starts to pass fails it. Of the other ten, a lane that ends a loss of
    alignment loses the character after its first comma in some bit
    phases, and with it the next message (six cases). The deskew drops the
    last two characters before the alignment time-out, because `aligned`
    falls four cycles ahead of the decoded characters (three cases). With
    lane 1 40 bits late, beyond the deskew's two characters, the lanes pair
    one message apart, and the CRC-8 passes about one mixed message in 256
    (one case). The fabric page (Verification) gives the cause of each.
25. A port whose head is a maximum packet can be starved at a busy card's
    cap, because the cells that the card frees go to smaller packets of
    other ports (design review case A36, `runs/admission-hold`). In the
    review case `connector_pull`, after the two pulls, port 2 was answered
    wait 428 times in 82 us and dropped four frames for want of rows. The
    case passes at b1ccabc with its committed pull settings, only because
    the fabric transmitter's reset changes moved the cells, and 5 of 10
    pull settings around them fail (ports 1 or 2 drop 1 to 5 frames). An
    admission hold fixed it but broke the rule that a waiting port never
    blocks the others (review case `slow_share` dropped 136 of port 1's
    frames with it), so it was taken out. The unit case of large packets
    at a busy card's cap is a listed miss of `tb/segmenter` (longest wait
    1,598 cycles against 648). A rule that bounds both waits is not yet
    chosen.