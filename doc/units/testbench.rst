Top-level testbench
-------------------

The top-level testbench (``tb/top/top_tb.sv``) runs ``fic_top`` in Verilator
with the behavioral wrappers of ``rtl/lib/behav`` and the ECP5 models of
``sim/ecp5``, and drives every input pin from a model of the device that sits
on it. It reads a case file, programs the lookup tables over the USB FIFO,
sends the frames of every port, captures every cell on the fabric lanes and
hands the cells to the reference check (``python3 -m model.check``). A run
passes when every check of the testbench and of the reference model passes.

Models at the pins
^^^^^^^^^^^^^^^^^^

.. table:: Pin models

   ========================  =========================  ====================================================
   Pins                      Model                      Behaviour
   ========================  =========================  ====================================================
   osc_25m, board_reset_n    testbench                  25 MHz, board reset held for 1 us
   rgmiiN_rxc, rx_ctl, rxd   ``rgmii_source`` (six)     RGMII-ID PHY, 8-byte preamble, each receive clock
                                                        offset from -90 to +90 ppm in steps of 36 ppm and
                                                        drifting by 0.5 ppm/us between -99 and +99 ppm
   fab_lane, fab_clk         ``fabric_rx_model``        far-end lane receiver, lanes delayed by 0, 1 or
                                                        2 bits plus 0, 400 or 1,250 ps, at most 2 UI
   crd_clk, crd_lane         ``far_end_credit``         far-end credit policy around ``credit_tx_model``
   usb_clk, usb_data, ...    ``usb_fifo_host``          245 synchronous FIFO chip and the host software
   mdio                      pull-up                    no PHY answers
   sdram_*                   ``sdram_model``            SDR SDRAM with timing checks, pins delayed on
                                                        the board side
   ========================  =========================  ====================================================

The skew is applied from the bits that the receiver model sees at each edge
of the forwarded clock, because a delay process per lane costs more
simulation time than the core. No fraction falls within 400 ps of the
receiver's sampling point, half a bit after each clock edge.

Every SDRAM pin reaches the model 4.5 ns after it leaves the FPGA, and DQ
comes back 0.5 ns late. These are the middle of the assumed board ranges on
the SDRAM controller page, and the controller's read capture point is placed
for them. Every Verilator run carries the model, and the end of each log
gives its count of violations, write bursts, read bursts and refreshes, but
only the ``trace`` case checks them, because the other cases leave the trace
idle. Verilator has no unknown values, so the model's checks of unknown
write data and of the invalid part of each read beat never act here. The
trace unit testbench in Icarus covers them.

USB FIFO host
^^^^^^^^^^^^^

``tb/models/usb_fifo_host.v`` drives ``usb_clk`` at 60 MHz and changes
``usb_rxf_n``, ``usb_txe_n`` and the byte it offers 2 ns after each rising
edge. A byte passes to the FPGA at every rising edge where ``usb_rd_n`` and
``usb_rxf_n`` are both low, and to the host where ``usb_wr_n`` and
``usb_txe_n`` are both low. ``txe_busy_percent`` and ``rxf_gap_percent`` make
the chip refuse or withhold bytes at random. The tasks
``reg_write(address, data, status)`` and ``reg_read(address, data, status)``
send one command frame, check the answer header (0x81 or 0x82) and return
the status, or 255 when no answer comes within 100 us. A read answer carries
four data bytes whatever its status, as the specification's frame table
shows, and a missing one is counted in ``short_answers``. Set
``DATA_AFTER_ERROR`` to 0 for the form in which a failed read ends after its
status, and the model then counts any data byte that follows in
``error_data``.

The host unit testbench (``tb/host/host_tb.v``) runs the model against
``host_bridge``, ``register_router``, ``reset_control`` and a register slave
whose latency goes from 1 to 9 core cycles. It checks every block, status 2
for an error that a unit answers (block 0x0000 included), status 3 for a
block with no unit, reads through a busy chip, a time-out with status 1 when
the core clock stops before or during an access, block 0x0000 and a core
reset while the core clock is stopped, and 15 core resets with a read queued
at every offset around the end of the reset hold.

Residue tail check
^^^^^^^^^^^^^^^^^^

``tb/models/residue_tail_check.v`` is bound into every packer in the unit,
residue stress and top-level testbenches. It stops the run when a packer
writes an entry with a non-zero byte past the fill or a non-zero reserved
bit, because the packer takes the entry back without a byte mask. It is kept
out of the netlist and coverage builds.

Far-end credit policy
^^^^^^^^^^^^^^^^^^^^^

``tb/models/far_end_credit.v`` keeps, for every card and class, the cells it
holds, the cells it has freed in the current epoch and a base. The limit it
sends is ``base + freed`` modulo 2^16. The rules are these:

- Before the first SYNC the epoch is 0x40, the synced flag is clear and the
  base is the share (64 cells).
- A SYNC sets the epoch from the cell, sets the synced flag, marks every card
  up and sets each base to the share minus the cells actually held, with
  freed at zero. Limits of a new epoch therefore exist only after its SYNC.
- Each card drains its cells at its own rate (20 cells/us by default), class
  0 first. A dead card has rate 0 and a slow card a small one.
- A CARD_DOWN discards the card's unicast cells. Their credit is returned
  only once the card drains again, so a dead card's limits never advance and
  it stays down until the next SYNC.
- A multicast cell is stored once for every member card that is up.
- Messages go out whenever fewer than two wait in the transmitter, taking in
  turn the next counter of a sweep over all 128 counters and the next counter
  whose limit has changed.

The model fails the run on a credit overrun (a counter holding more than the
share), on a data cell of a class of 2 or more, and on a data cell after a
core reset and before its SYNC, allowing 2 us for cells already on the lanes.

Running it
^^^^^^^^^^

You run everything from ``tb/top``. The model builds into ``build/top/obj``
with four Verilator jobs, and each case runs in ``build/top/runs/<case>``
with its log, its cells and any case file derived for the check.

.. table:: Make targets in ``tb/top``

   =====================  ==================================================================
   Target                 Runs
   =====================  ==================================================================
   ``test``               the CI set: ``short_mix``, ``alternating``, ``multicast_class``,
                          ``core_reset``
   ``review``             the design-review cases of the next table and ``trace``
   ``full``               ``full_64``, ``full_mix`` and ``full_max`` at line rate, outside CI
   ``full_max_no_flush``  ``full_max`` with no flush during the traffic
   ``<case>``             one case by name
   ``x-check``            the four-state run in Icarus
   ``cases``              write the ``top_*`` cases again with ``make_cases.py``
   =====================  ==================================================================

Every target prints each check as it runs and ends with ``N passed, N
failed`` over the cases. ``PLUSARGS`` passes extra plusargs to every run, for
example ``make full_max PLUSARGS=+flush_age_us=0``. The host bridge has its
own unit testbench, run with ``make -C tb/host test``.

.. table:: Plusargs

   ==========================  ==================================================================
   Plusarg                     Effect
   ==========================  ==================================================================
   ``+case=``, ``+cells=``     case file to run and cell file to write
   ``+scenario=``              ``startup``, ``lost_rx_clock``, ``lost_credit_link``,
                               ``epoch_change``, ``core_reset``, ``domain_reset`` or ``trace``
   ``+reset_domain=``          bit of the RESET register for ``domain_reset``
   ``+dead_card=``             card whose far-end drain rate is 0
   ``+slow_card=``             card that drains slowly, at ``+slow_rate=`` cells/us
   ``+flush_age_us=``          FLUSH_AGE during the traffic, 0 for no flush (default: reset
                               value)
   ``+measure``                report the rates
   ``+limit_us=``              simulated time after which the run fails
   ``+backdoor``               reach the register bus through forced internal signals instead of
                               the USB FIFO. The run then fails its check that the bus was
                               reached from the pins.
   ``+plant_overrun``          check the far end against a share of 16, to see the overrun check
                               fail
   ``+plant_trace_drop``       drop one record read back before the trace comparison, to see it
                               fail
   ``+pulls=``                 for ``connector_pull``: number of pulls, with ``+pull_card=`` the
                               card that must be receiving at each pull and ``+link_down_us=``
                               the time the link is down
   ``+phase_frames=``          frames of the pulled phase before the full-rate phase
   ``+old_group=``,            for ``group_move``: the busy group and the free group that takes
   ``+new_group=``             its addresses
   ``+plant_no_epoch``         the far end keeps its epoch after a pull, to see the credit check
                               fail
   ``+plant_ignore_busy``      take a refused group write as applied, to see the member and
                               credit checks fail
   ==========================  ==================================================================

The line-rate cases are generated into ``build/top/cases`` by
``python3 tb/top/make_cases.py --full``, because they are too large to
commit. A run with ``+measure`` reports the rate of every port and of the
fabric over a window from 30 us after the start until the first port runs
out of frames. A port's rate counts the frames it committed in the window
with their preamble and gap, so 1.000 Gb/s is line rate.

Cases
^^^^^

Every case reads the counters at the end and checks that each port
committed its good frames and counted its bad, runt and oversize frames,
that no port dropped a frame for want of buffer, that DROP_LOOKUP equals the
misses of the case, that the scheduler buffer and every card usage are back
to zero, that CREDIT_LIMIT minus CREDIT_SENT equals the far end's free space
on every counter of every card the case names, that the lanes carried no
code or framing error, that the far end saw no credit overrun, and that the
captured cells pass the reference check. The design review cases are named
as in the design review table.

.. table:: Cases

   ====================  =============================  =============================================
   Case                  Case file                      Checks in addition
   ====================  =============================  =============================================
   short_mix             short_mix.case                 errored frames of every kind, misses, card 17
                                                        draining at only 2 cells/us
   alternating           alternating.case               queues 5, 6, 5, 6 from three ports (R2)
   multicast_class       multicast_class.case           one group fed at every priority (R1)
   startup               short_mix.case                 the far end holds its first message until
                                                        20 us into traffic, so the cells wait for the
                                                        SYNC handshake and the initial limits
                                                        (R4)
   stalled_card          top_stalled_card.case          card 9 dead, fed maximum frames in two
                                                        classes, goes down, other cards keep flowing,
                                                        its own losses allowed (R9)
   in_phase              top_in_phase.case              six ports send maximum frames in phase to
                                                        card 7 (R9, R10)
   slow_card             top_slow_card.case             card 5 drains at 100 Mb/s while five ports
                                                        run at line rate to other cards (C2)
   lost_rx_clock         top_lost_clock.case            port 2 clock stopped for 5 us in a maximum
                                                        frame: CLOCKS shows the loss, the frame is
                                                        counted in FRAMES_ISOLATED, every other frame
                                                        is delivered
   lost_credit_link      top_lost_link.case             credit clock stopped for 20 us in traffic:
                                                        no data cell while it is down, cells resume,
                                                        RESYNCS unchanged, no core reset
   epoch_change          top_lost_link.case             twice, 5 data cells are lost before the far
                                                        end and it starts a new epoch: two more
                                                        resynchronizations, no credit left behind,
                                                        gaps and the packets they cut allowed
                                                        (R5)
   core_reset            top_core_reset.case            core reset from the host 40 us into traffic,
                                                        a read queued behind it answers with the
                                                        reset value, one reset per write, cells before
                                                        the reset checked with losses allowed, the
                                                        whole case sent again and checked exactly
   reset_rx0,            top_lost_link.case             one domain reset from the host 30 us into
   reset_eth_tx,                                        traffic (port 0 pauses between frames for
   reset_fab_tx,                                        its own reset): RESET shows it, no core
   reset_crd_rx,                                        reset, no resynchronization and every copy
   reset_sdram                                          exact, except that after the fab_tx reset
                                                        the far end starts a new epoch, one
                                                        resynchronization follows and the cells
                                                        lost on the lanes are allowed (R7)
   connector_pull        top_connector_pull.case        the connector pulled twice for 10 us while
                                                        card 12 receives, cells lost on the lanes
                                                        counted at the far end, one resynchronization
                                                        per pull, then six ports of maximum frames to
                                                        card 12 checked exactly, with card 12's limit
                                                        minus sent back at its share (R5)
   group_move            top_group_move.case            free group 8 programmed under traffic, writes
                                                        to busy group 7 refused, both addresses
                                                        moved to group 8, group 7 cleared once idle,
                                                        every packet rebuilt for the bitmap it was cut
                                                        under (R8)
   trace                 short_mix.case                 the trace read back over the USB FIFO equals
                                                        the cells at the far end (see Trace
                                                        readback)
   full_64, full_mix,    generated                      six ports at line rate, rates measured
   full_max
   ====================  =============================  =============================================

A core reset clears the lookup tables, so frames that reach a port between
the reset and the host's new tables are committed and dropped as misses. The
``core_reset`` case reads the port counters and DROP_LOOKUP after it has
programmed the tables, counts those frames as lost by design, and shifts the
expected per-port sequences by the frames each port committed meanwhile.

Trace readback
^^^^^^^^^^^^^^

The ``trace`` case checks the trace path from scheduler dequeue to the host.
Once the trace STATUS shows the SDRAM set up, the testbench clears the
filter and trigger masks, leaves TRIGGER_COUNT at 0 and arms the capture
while no cell is on the lanes. Ten microseconds into the traffic the far end
starts a new epoch, so a SYNC falls among the data cells. After the counters
have been read, the testbench stops the capture, waits until RING_WRITTEN
equals RECORDS and fetches every unread record with trace commands of 64
records.

Record 0 must be the capture start marker. Every later record must equal,
in order, the header of the next cell that the far-end receiver captured
after the arm, control cells included, and no other marker may appear. The
case also checks that nothing was lost, that MATCHES equals the number of
headers, that a further command of one record is refused with status 2,
that RING_READ then equals RING_WRITTEN, and that the SDRAM model saw no
timing violation over the whole run. ``+plant_trace_drop`` removes one
record before the comparison, which must then fail.

Four-state run
^^^^^^^^^^^^^^

``make x-check`` builds ``tb/top/x_check_tb.v`` with Icarus and the same
``sim/ecp5`` models. Idle PHYs and the credit model run, and from 20 us to
40 us after the board reset the testbench samples every control output each
5 ns: the RGMII transmit pins, ``fab_lane``, ``fab_clk``, ``mdc``,
``phy_reset_n``, the SDRAM command, address and mask pins and the USB FIFO
strobes. Any X or Z fails the run. It also checks that ``usb_data`` and
``sdram_dq`` are released. ``make x-check XFLAGS=+plant_unknown`` forces
``usb_oe_n`` to X to show the check failing.

Results
^^^^^^^

These runs were made on commit ecf5d5e, with
``fic_top`` driving the register bus from the host bridge, so every register
access went over the USB FIFO pins. The full-length runs were made on
commit 629bc86, before the residue store and the scheduler were reduced, and
again with the RTL of commit 80cefb5 (one residue read path), with the same
rates to the last digit, and on commit 1e01eb5 (the smaller packers and
store), where the 64-byte run gives 9.494 M cells/s against 9.498 before
and the other two the same rates. On commit 1e01eb5 the four CI cases and
the 15 review and trace cases passed again. Every review case and ``trace`` passed again on
commit 68c972a, ``connector_pull`` with 61 of 61 checks and ``group_move``
with 54 of 54.

.. table:: Results

   ==================  ======  ==================================================================
   Case                Result  Figures
   ==================  ======  ==================================================================
   host unit test      pass    28 of 28
   x-check             pass    2 of 2, 4,000 samples with every control output known
   short_mix           pass    46 of 46, 108 of 108 copies exact
   alternating         pass    44 of 44, 24 of 24 copies exact
   multicast_class     pass    45 of 45, 78 of 78 copies exact
   core_reset          pass    56 of 56, SYNC with restart after each core reset
   startup             pass    46 of 46, no cell before the first credit message
   stalled_card        pass    47 of 47, card 9 went down once, no port drop
   in_phase            pass    44 of 44, no port drop
   slow_card           pass    45 of 45, card 5 never down, no port drop
   lost_rx_clock       pass    48 of 48, one port isolated, other ports exact
   lost_credit_link    pass    52 of 52, no data cell in the 20 us outage, no resynchronization
   epoch_change        pass    47 of 47, two resynchronizations, no credit left behind
   reset_rx0           pass    50 of 50
   reset_eth_tx        pass    50 of 50
   reset_fab_tx        pass    49 of 49, one resynchronization
   reset_crd_rx        pass    50 of 50
   reset_sdram         pass    50 of 50
   trace               pass    59 of 59, the 154 headers read back (153 data cells and one SYNC)
                               equal the far end's cells in order, no SDRAM timing violation.
                               With ``+plant_trace_drop``, 57 of 59 and 77 records off
   connector_pull      pass    61 of 61, 20 cells lost in two pulls and counted at the far end,
                               card 12 then at 11.63 M cells/s, 64 of 64 credits in both
                               classes. With ``+plant_no_epoch``, 57 of 61
   group_move          pass    54 of 54, 13 writes to busy group 7 refused, 1,060 of 1,060
                               copies rebuilt. With ``+plant_ignore_busy``, 48 of 54
   full_64             pass    0.993 to 1.002 Gb/s per port, 9.50 M cells/s
   full_mix            pass    0.990 to 1.032 Gb/s per port, 11.04 M cells/s
   full_max            pass    1.039 Gb/s per port, 11.62 M cells/s (6.70 Gb/s of cells)
   ==================  ======  ==================================================================

The per-port rates count whole frames committed in the window, so a port
with 2,000-byte frames reads a few percent above or below line rate.

Line coverage
^^^^^^^^^^^^^

``make -C tb/coverage coverage`` builds the same testbench with Verilator's
line coverage, runs the CI and review cases, merges their coverage and
reports it per RTL file of ``rtl/core``, ``rtl/fpga`` and ``rtl/lib/behav``.
It fails below 90 percent, on a missing or empty coverage file, on an RTL
file without coverage data and on a failing case. ``make -C tb/coverage
test`` runs the report's checks on bad inputs and is part of CI. Files with
continuous assignments only (``secded_72_64.v``, ``residue_store_encode.v``
and ``rgmii_tx.v``) carry no line point, and ``clock_divider.v`` has no
instance. ``tb/coverage/exclusions.txt`` lists them with their reasons.

On commit 1e01eb5 the 19 cases cover 3,170 of 3,342 lines (94.9 percent).
The lowest files are ``mdio_master.v`` (37.5 percent, no case uses MDIO),
``sram_1r1w.v`` (76.9, the collision report), ``register_router.v`` (82.8,
unmapped blocks) and ``lookup.v`` (86.0, counter reads and the miss action
writes).

Netlist smoke test
^^^^^^^^^^^^^^^^^^

``make -C tb/netlist netlist`` runs ``short_mix`` on the synthesized
netlist. It writes the Yosys netlist as Verilog, adds probe ports for the few
nets that ``top_tb.sv`` reaches inside the design, and builds it with
Yosys's ECP5 cell models, the models of ``sim/ecp5`` and the project's own
DP16KD and MULT18X18D models in ``tb/netlist/ecp5``. Those two models stop
the run on a mode that the netlist does not use, and ``make -C tb/netlist
test`` checks them against the behavioral wrappers in CI. The register
backdoor, ``+plant_ignore_busy`` and the first-request check of
``core_reset`` reach nets that synthesis removes, so only cases without them
can run on the netlist.

On commit 1e01eb5, ``short_mix`` passed 46 of 46 checks on the netlist (154
cells, 108 of 108 copies delivered). The Verilator build takes about 15
minutes with four jobs and 3.9 GB, and the case 88 s.

Known issues
^^^^^^^^^^^^

- The cells of the run before a core reset are checked with every loss
  allowed, because the frames in flight at the reset are lost by design.
- The ``trace`` case does not cover readout while the trace is still
  writing, lost-record markers, a ring wrap, or a reset of the SDRAM or host
  domain with the trace running.
