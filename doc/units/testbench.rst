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
   mdc, mdio, phy_reset_n    ``mdio_phy_model``         clause 22 PHY at address 1 with a pull-up on MDIO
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
gives its count of violations, set-ups, write bursts, read bursts and
refreshes, and the shortest spacing of each command pair in cycles. The
set-up and refresh run in every case, so every case checks that the SDRAM
was set up and that no command pair came closer than the controller's cycle
counts (SDRAM controller, Testbench and model). Only the trace cases check
the other violations, because the other cases leave the trace idle.
Verilator has no unknown values, so the model's checks of unknown write data
and of the invalid part of each read beat never act here. The trace unit
testbench in Icarus covers them.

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
holds, the cells it has freed in the current epoch and a base. The
testbench builds it with the image's class count (``CLASSES``, taken from
``FIC_CLASSES`` as ``fic_top`` takes it, 3 unless defined), so it keeps 192
counters. The limit it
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
  turn the next counter of a sweep over all 192 counters and the next counter
  whose limit has changed. A message then starts every 0.1 us, and each
  counter is sent within 38.4 us, inside the message interval and refresh
  period of the specification (Credit link). Only a case that holds the
  messages on purpose leaves them, ``startup`` for its first 20 us and the
  core reset cases for about 2 us at each count of the messages.
- A case can take one counter out of the sweep and the changed counters
  (``held_counter``) and send it itself (``send_counter``), whole or with one
  bit of its limit inverted after the CRC is taken, so that the receiver
  drops it. It can also have the far end wait after each SYNC before its
  next message (``answer_delay``) and send one card's counters first then
  (``answer_card``). Only ``lost_first_message`` does.

The model fails the run on a credit overrun (a counter holding more than the
share), on a data cell of a class of ``CLASSES`` or more, and on a data cell after a
core reset and before its SYNC, allowing 2 us for cells already on the lanes.

PHY model
^^^^^^^^^

``tb/models/mdio_phy_model.v`` is a clause 22 management slave at one
address. It takes MDIO at every rising edge of MDC, counts the preamble ones,
and logs each frame with its preamble count, start, opcode, PHY and register
address, the turnaround bits as seen on the line and the data. A read
addressed to it is answered 300 ns after each rising edge of MDC, the latest
time that the MDIO registers allow, with the second turnaround bit low and
then the 16 data bits. A pause of MDC longer than 600 ns ends a frame, and a
frame that ends before its 64th bit is logged as cut short. ``phy_reset_n``
low restores every register and stops answers.

.. table:: PHY model registers

   ========  =========  ======  ==================================================
   Register  Reset      Access  Use in the model
   ========  =========  ======  ==================================================
   0         0x1140     RW      control
   1         0x796D     RO      status
   2, 3      0x0F1C,    RO      identifier, the model's own value
             0x0A01
   4         0x01E1     RW      advertisement
   9         0x0300     RW      1000BASE-T control
   16 to 31  0          RW      vendor registers
   other     0          RO      read as zero, writes ignored
   ========  =========  ======  ==================================================

The model also measures the shortest and longest high and low times of MDC
within frames, and the setup and hold of every bit that the master drives
against 10 ns each. The testbench counts core cycles in which the master
drives MDIO while the model does.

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
                          ``core_reset``, side by side under ``make -j``, and the self-test
                          of ``check_trace.py``
   ``review``             the design-review cases of the next table and the trace cases
                          ``trace``, ``trace_load``, ``trace_trigger``, ``trace_start``,
                          ``trace_ring``, ``trace_slow_host`` and ``trace_txe_hold``,
                          and ``lost_first_message_classes2`` on the two-class model
   ``classes2``           ``lost_first_message_classes2`` alone, on a model built with
                          ``FIC_CLASSES`` 2 into ``build/top/classes2``, as
                          ``make synth-classes2`` builds the two-class image
   ``full``               ``full_64``, ``full_mix`` and ``full_max`` at line rate, outside CI
   ``connector-sweep``    ``connector_pull`` at ten pull settings, a release step outside CI
                          (see Connector pull sweep)
   ``trace-full``         ``trace_full``, the trace readout at line rate for 1.21 ms, outside
                          CI
   ``trace-ring``         ``trace_ring``, ``trace_slow_host`` and ``trace_txe_hold`` on the model
                          with the small trace ring
   ``trace-check``        the self-test of ``check_trace.py`` alone
   ``full_max_no_flush``  ``full_max`` with no flush during the traffic
   ``<case>``             one case by name
   ``x-check``            the four-state run in Icarus
   ``cases``              write the ``top_*`` cases again with ``make_cases.py``
   ``host``               the MDIO, host protocol, domain reset, resent SYNC, slot pair and
                          class word cases, outside CI
   ``planted``            the same cases with planted faults, each of which must fail
   =====================  ==================================================================

Every target prints each check as it runs and ends with ``N passed, N
failed`` over the cases. In ``test`` each case ends with its own count, and
the target fails if any case fails. ``PLUSARGS`` passes extra plusargs to every run, for
example ``make full_max PLUSARGS=+flush_age_us=0``. The host bridge has its
own unit testbench, run with ``make -C tb/host test``.

.. table:: Plusargs

   ==========================  ==================================================================
   Plusarg                     Effect
   ==========================  ==================================================================
   ``+case=``, ``+cells=``     case file to run and cell file to write
   ``+scenario=``              ``startup``, ``lost_rx_clock``, ``lost_credit_link``,
                               ``epoch_change``, ``core_reset``, ``domain_reset``,
                               ``lost_first_message`` or ``trace``
   ``+held_frames=``           hold the last frames of every port, this many, until the case
                               lets them go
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
   ``+filter_value=``,         trace filter and trigger in hex, TRIGGER_COUNT and POST_DEPTH for
   ``+filter_mask=``,          the trace cases (default: all zero)
   ``+trigger_value=``,
   ``+trigger_mask=``,
   ``+trigger_count=``,
   ``+post_depth=``
   ``+trace_mode=``            the trace MODE register, written and read back before the arm
                               (default: not written)
   ``+trace_window=``          records the host can read back before the readout is lapped
                               (default 4,063,232)
   ``+trace_chunk_max=``       the largest trace command (default 2,048)
   ``+trace_behind=``          the backlog that the readout must exceed when the ports finish
   ``+trace_pause_at_us=``,    pause the readout this long after the traffic starts, for this long
   ``+trace_pause_us=``
   ``+trace_burst=``           headers driven into the trace in consecutive core cycles after the
                               traffic, on the small-ring model only
   ``+plant_trace_skip``,      write RING_SKIPPED as 0, a lost-record marker one too large or
   ``+plant_trace_marker``,    TRIGGER_COUNT one too large into the log that ``check_trace.py``
   ``+plant_trace_trigger``    reads, to see it fail
   ``+pulls=``                 for ``connector_pull``: number of pulls, with ``+pull_card=`` the
                               card that must be receiving at each pull and ``+link_down_us=``
                               the time the link is down
   ``+phase_frames=``          frames of the pulled phase before the full-rate phase
   ``+old_group=``,            for ``group_move``: the busy group and the free group that takes
   ``+new_group=``             its addresses
   ``+plant_no_epoch``         the far end keeps its epoch after a pull, to see the credit check
                               fail
   ``+reset_domain=``          for ``reset_alone``: 0 to 10 as for ``domain_reset``, 11 for the
                               host domain
   ``+rx_cut_words=``          for ``reset_alone`` of a receive domain: cut frames 4 and 12 once
                               the core has taken this many words of them (default: at a quarter
                               of the frame on the line)
   ``+far_interval_ns=``       for ``sweep_last_message``: time between the far end's messages
                               after the core reset (default 60 columns)
   ``+trace_size=``            every trace command asks for this many records, in place of the
                               list of sizes
   ``+trace_record_ns=``       the host takes one record of a trace answer in this time while the
                               ports send
   ``+txe_hold_at_us=``,       hold ``usb_txe_n`` high this long after the traffic starts, for
   ``+txe_hold_us=``           this long, in the middle of a trace answer
   ``+board_reset_us=``        for ``board_reset_trace``: length of the board reset (default 2)
   ``+core_reset_extras``      for ``core_reset``: an MDIO read under way, the PHY held in reset
                               and the trace running at the reset
   ``+phy_delay_ns=``          answer time of the PHY model after each rising edge of MDC
                               (default 300)
   ``+plant_expect``           shift every expectation of the host and reset cases by one, to see
                               each of their checks fail
   ``+crd_offset_ps=``         delay of every ``crd_clk`` edge after the data edge of the credit
                               lanes, 0 to 1,666 (default 0, edge-aligned)
   ``+crd_invalid_ps=``        time after each change of a credit lane in which it carries a
                               random bit, below 1,667 (default 0)
   ``+training_checks``        for ``lost_credit_link``: check the credit lock time and the
                               CREDIT_TRAINING taps against the two settings above, and that
                               they make tap 0 fail
   ``+plant_no_resend``        for ``sync_lost``: set SYNC_TIME to 65,535 cycles after the core
                               reset, so the lost SYNC is not sent again in time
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
on every class of every card the case names, that the lanes carried no
code or framing error, that the far end saw no credit overrun, and that the
captured cells pass the reference check. The design review cases are named
as in the design review table.

Every case maps VLAN priorities to classes as the specification gives
(Traffic classes), so untagged frames and priorities 0 to 3 go to class 2.
The mixed cases add group 700 of class 2 to groups 6 and 300, and
``short_mix`` has group 1023 of class 2. The reference check rebuilds every
packet in its own queue, so each class of each card and each group is
checked for loss, order and content on its own. The credit checks of
``connector_pull`` and ``group_move`` cover every class of the cards they
name.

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
   stalled_card          top_stalled_card.case          card 9 dead, fed maximum frames in all three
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
                                                        no data cell while it is down, cells resume
                                                        within 50 us of the clock's return (PLL lock,
                                                        phase training, next message), RESYNCS unchanged,
                                                        no core reset
   lost_credit_link\_    top_lost_link.case             lost_credit_link with the credit clock 900 ps
   trained                                              after its data edge and 1,100 ps of each bit
                                                        invalid, so tap 0 fails: the link comes up
                                                        2,874 cycles after crd_rx leaves reset
                                                        from the board reset with swept taps, and
                                                        948 after the outage with the taps kept by
                                                        the check (CREDIT_TRAINING bit 30), each
                                                        at most 0.1 us and a cycle later, each lane's
                                                        tap passes and lies within 2.5 taps of the
                                                        middle of its passing window, every copy
                                                        exact
   credit_wide_eye       short_mix.case                 the far end's credit clock 817 ps after each
                                                        data edge with 200 ps of invalid data, so
                                                        only positions 15 and 16 of the phase
                                                        training fail and the run taken touches an
                                                        end of the sweep (A40)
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
                                                        per pull and no data cell between the far
                                                        end's new epoch and its SYNC, after 2 us of
                                                        grace, then six ports of maximum frames to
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
   trace_load            top_full_64.case, generated    the trace is read back while six ports send
                                                        64-byte frames at line rate, the readout falls
                                                        behind, every record equals the far end's
                                                        cells in order, no lost-record marker (see
                                                        Trace readout at full load)
   trace_full            top_trace_full.case,           as ``trace_load`` for 1.21 ms, and the backlog
                         generated                      passes 2,048 records
   trace_ring            top_trace_ring.case,           ring of 4,096 records: the readout is lapped
                         generated                      and skips by the rule, then a burst of headers
                                                        overflows the record FIFO and every gap has
                                                        its marker (see Trace ring lap and markers)
   trace_trigger         top_trace_trigger.case         class 2 filter, trigger on the sixth unicast
                                                        cell of card 30, 40 headers after it (see
                                                        Trace trigger and filter)
   trace_start           top_trace_trigger.case         as ``trace_trigger`` with MODE bit 0 set and
                                                        30 headers after the trigger: the ring holds
                                                        the start marker, the trigger header and the
                                                        next 30 class 2 headers only (see Trace start
                                                        on the trigger)
   multicast_cap         top_multicast_cap.case         class 2 group 40 of card 5 at 0.174 cells/us
                                                        beside class 0 group 41 of full-rate cards
                                                        10 and 11: every group 41 frame delivered
                                                        (T2)
   class_priority_fit    top_class_priority_fit.case    card 5 at 1.0 cells/us fed ten maximum frames
                                                        each in classes 2 and 1 at line rate and
                                                        fourteen in class 0 at 0.78 cells/us: no
                                                        frame dropped (T1)
   class_priority        top_class_priority.case        as ``class_priority_fit`` with twelve frames
                                                        in classes 2 and 1, outside the review set:
                                                        class 0 is delivered, and strict priority
                                                        makes ports 0 and 1 drop (T1)
   lost_first_message    top_lost_first_message.case    card 3's counter of class 2 held at the
                                                        SYNC of an epoch that the far end starts,
                                                        its first message of the new epoch lost
                                                        to a bit error, its next one 126 us after
                                                        the answer: card 3 stays up and every frame
                                                        is delivered (see Lost first message after
                                                        a SYNC)
   lost_first_message\_  top_lost_first_message\_       the same on the two-class model, with the
   classes2              classes2.case                  counter of class 1
   full_64, full_mix,    generated                      six ports at line rate, rates measured
   full_max
   ====================  =============================  =============================================

Connector pull sweep
^^^^^^^^^^^^^^^^^^^^

``connector_pull`` pulls the connector when card 12 first receives 6 cells
in a microsecond after a wait, so a cycle more or less anywhere in the
design moves the pulls and the cells around them. ``make connector-sweep``
runs the case at every pair of ``+reset_after_us=`` 13, 14, 15, 16 and 17
and ``+link_down_us=`` 10 and 12, as the cases ``connector_pull_13_10`` to
``connector_pull_17_12``, each with the checks of ``connector_pull``. The
target passes only if all ten pass, and each run takes about 90 s. On the RTL of
release 1.0 (df05014) five of the ten fail 3 of their 61 checks, because a port drops
frames for want of buffer (design review case A36):

.. table:: Sweep on the RTL of release 1.0

   ===============  =====================================
   Pull settings    Result
   ===============  =====================================
   13 and 12        port 2 drops 1 frame
   15 and 12        port 1 drops 1 frame
   16 and 10        port 2 drops 5 frames
   16 and 12        port 1 drops 3 frames
   17 and 12        port 1 drops 3 frames
   ===============  =====================================

The other five settings pass 61 of 61. With the scheduler's set-aside of
commits 5c0fa3a and fa68040 merged into the two-class image without the
credit receiver's phase training, ``make connector-sweep`` passed 10 of 10,
each setting 61 of 61, in 14.5 minutes, and ``slow_share`` still passed 45
of 45. On the three-class image with the training (b69f1e0) every setting
fails 56 of 61, ports 1 to 3 dropping frames for want of buffer, and with
the training taken out the three-class image still fails 16 and 10. With
the check of kept taps (0ea32a9) every setting fails 57 or 58 of 61, port 2
dropping 2 or 3 frames and port 1 one frame at six settings, each after data
has resumed (design review case A47). With the check of five positions
(50461b1) port 1 drops its frame at seven settings, and the rest is
unchanged.

A core reset clears the lookup tables, so frames that reach a port between
the reset and the host's new tables are committed and dropped as misses. The
``core_reset`` case reads the port counters and DROP_LOOKUP after it has
programmed the tables, counts those frames as lost by design, and shifts the
expected per-port sequences by the frames each port committed meanwhile.

Credit phase training at the top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``lost_credit_link_trained`` runs ``lost_credit_link`` with the far end's
credit clock 900 ps after its data edge and 1,100 ps of invalid time after
each data change, the closed eye of the Credit receive budget. The lower
left PLL samples half a bit after the clock edge, so tap 0 samples 66 ps
into the bit, inside the invalid time, and the passing window lies at taps
3 to 25. The testbench notes when crd_rx leaves reset and when
``credit_link_up`` rises, and it checks the lock time and CREDIT_TRAINING
once the traffic runs and again after the credit clock returns. The
cell checks of ``lost_credit_link`` then show that no copy was lost or
repeated across the outage.

On commit c88fd55 (RTL of 84ac242) the case passed 63 of 63 in 49 s. The
link came up 19.208 us after crd_rx left reset and 19.207 us after the
outage, both lanes took tap 14 (run 6) both times, data cells resumed 34 us
after the credit clock returned, and all 996 copies were delivered exactly.
Before c88fd55 the testbench set the far end's timing at time 0, where the
model's own initial block can set it back from its parameters. In Verilator
``+crd_offset_ps`` and ``+crd_invalid_ps`` then had no effect, and the case
failed with tap 64 and run 32 on both lanes.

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

Trace readout at full load
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``trace_load`` and ``trace_full`` cases run six ports of 64-byte frames
at line rate with the filter and trigger open, and the host reads the trace
back while the ports send. Before each trace command the testbench reads
RING_WRITTEN, RING_READ and RING_SKIPPED, then asks for the unread records,
at most the next size of the list 256, 1, 37, 700, 2,048 and 129. The odd
sizes make answers start and end anywhere in a burst or a row. The
testbench logs every command with the three values read before it. After
the counters have been read it stops the capture, fetches the rest and
checks that one more record is refused.

The capture writes the header of every cell, 9.49 M records/s at this load.
The bridge returns at most 7.5 M records/s (8 bytes a record on the 60 MHz
byte bus), so the readout is behind from its first command on, and the
backlog grows by at least 2.0 M records/s while the ports send. It passes
the largest command, 2,048 records, within 1.03 ms of traffic. From then on
every size of the list is granted in full, and an answer of 700 or 2,048
records fills the 512 places of the readout FIFO, so the controller's read
bursts wait for room while its write bursts go on. ``trace_load`` sends the
400 frames a port of ``full_64`` (0.27 ms of traffic) and checks that the
backlog grows and that the readout is slower than the capture.
``trace_full`` sends 1,800 frames a port (1.21 ms) and checks in addition
that the backlog passes 2,048 records when the ports finish.

Trace ring lap and markers
^^^^^^^^^^^^^^^^^^^^^^^^^^

The register map has no ring size, and Verilator takes no ``defparam``
below the top instance, so ``trace_ring`` runs on a second model. ``make
ring-build`` builds it into ``build/top/ring`` from a copy of
``sdram_controller.v`` with RING_BITS 12 and READ_SLACK 1,024, and defines
``TRACE_RING`` for the testbench. The ring holds 4,096 records, of which the
host can read the newest 3,072. The case asks for at most 320 records a
command, so the slack still covers the longest answer by the rule of the
trace page: 42.7 us of answer, 512 records at 12.0 M/s, plus the 512 of the
readout FIFO.

The ports send 1,000 frames of 64 bytes each at line rate, 6,381 cells, so
the ring wraps during the traffic. The readout pauses from 100 us to 500 us
into the traffic and then finds more than 3,072 records unread, so the read
position must jump to RING_WRITTEN minus 3,072 before the answer. It stays
lapped, and skips again, until the ports finish. Once the traffic has ended
and the readout has caught up, the testbench forces the ``trace_valid`` and
``trace_header`` inputs of ``trace_capture`` to send 2,000 numbered headers
(type 0, card 63) in consecutive core cycles while the readout goes on. At
50 M headers/s the record FIFO fills, and a lost-records marker must stand
ahead of every gap, with the size of the gap as its count. The burst is
needed because the core dequeues at most 12.0 M headers/s, at which the
record FIFO never fills. A lapped readout gives a skip and never a marker.

Trace trigger and filter
^^^^^^^^^^^^^^^^^^^^^^^^

``trace_trigger`` keeps class 2 (FILTER_MASK 0x3000000000000000,
FILTER_VALUE 0x2000000000000000) and triggers on unicast cells of card 30 in
any class (TRIGGER_MASK 0xCFFC000000000000, TRIGGER_VALUE
0x0078000000000000), with TRIGGER_COUNT 6 and POST_DEPTH 40. Its six ports
send short frames of priorities 1 and 5 (classes 2 and 1) to cards 3, 30
and 45 and to groups 6 (class 0) and 300 (class 1). The capture records from
the arm, and the trigger ends it, so the ring must hold the start marker,
every class 2 header up to the sixth card 30 match, and the 40 class 2
headers after it, and the capture must be done. Three of the first five
matches are class 1, so they count toward the trigger but are not recorded.
The sixth is class 2, which makes TRIGGER_INDEX its record number. The specification does not say which
number TRIGGER_INDEX takes when the trigger header fails the filter, so the
check fails if the case ever fires on such a header.

Trace start on the trigger
^^^^^^^^^^^^^^^^^^^^^^^^^^

``trace_start`` runs the traffic and settings of ``trace_trigger`` with
``+trace_mode=1`` and POST_DEPTH 30, so the capture records nothing while it
is armed and starts on the sixth card 30 match. The records read back must
be the start marker, then the far end's cells from the trigger cell on that
are class 2, 31 of them, and nothing else. The check also needs TRIGGER_INDEX
1, MATCHES 6, RECORDS 32, LOST 0 and the state done, at least one class 2
header before the trigger that is not recorded, and at least one earlier
match of class 1. The trigger cell is class 2 in this case, so the record
number of a trigger header that fails the filter is not reached here.

Trace check
^^^^^^^^^^^

``tb/top/check_trace.py`` compares the records read back with the headers
that entered the trace, which are the far end's cells from the arm on in
order of arrival, followed by any burst headers. From the settings in the
log it builds the record stream that the specification defines and walks the
answers in order. It checks that:

- every granted command starts at RING_READ and returns its full count
- a command skips exactly when more than the window is unread, by
  RING_WRITTEN minus the window minus RING_READ, with RING_WRITTEN taken
  before and after the command as bounds, and RING_SKIPPED adds up the skips
- every record equals the next expected header, each lost-records marker
  stands where its gap starts and counts it, and the marker counts add up to
  LOST
- the records reach the end of the stream, with RING_READ, RING_WRITTEN and
  RECORDS equal to the records read and skipped
- MATCHES counts the trigger matches up to the trigger, TRIGGER_INDEX names
  the trigger header and the capture state is the expected one
- the case drops headers at the filter and has trigger matches that fail it,
  when it sets them.
- with MODE bit 0 (the ``mode`` line of the log), no header before the
  trigger is expected, at least one such header passes the filter, the
  stream is the start marker, the trigger header and POST_DEPTH headers, and
  TRIGGER_INDEX is 1.

``make trace-check`` runs it on 28 logs built from random headers, five of
them good and 23 with a planted fault: a record dropped, swapped, doubled or
of the wrong class, a readout gap marker, a wrong LOST, MATCHES,
TRIGGER_INDEX, state or marker count, a missing marker, markers where none
may be, a skip missing or one short, no lap where one is needed, an extra
record after the post-trigger depth, a line it cannot parse, and for MODE 1
the headers before the trigger recorded, the trigger header missing,
TRIGGER_INDEX 0, an extra record after the depth and an input in which no
header passes the filter before the trigger. For the MODE 1 logs the check
that must fail is named, and the self-test fails if that check passes. It fails
unless every good log passes and every bad one fails, and ``make test`` runs
it first.

Host protocol and MDIO
^^^^^^^^^^^^^^^^^^^^^^

You run the cases of this and the next two sections with ``make -C tb/top
host`` and their planted versions with ``make -C tb/top planted``. Neither
target is part of CI, because the 17 cases of release 1.0 take about 15
minutes on three cores.

The ``mdio`` case runs ``short_mix`` and reaches the PHY model over the
USB FIFO beside the traffic. It reads the identifier, writes register 17 and
reads it back, and compares every frame that the PHY heard with the command
that started it: 32 preamble ones, start 01, the opcode, both addresses, the
turnaround as seen on the line (10 for a write and for an answered read, 11
for a read of an absent PHY) and the data, in 25.2 us from the first
preamble edge to the last data edge. It also checks that a COMMAND write
during a frame is refused with status 2 and leaves no second frame on the
line, that COMMAND reads back the last command accepted, that a read of
absent PHY 9 sets STATUS bit 16 with data 0xFFFF, that STATUS and offset 3
refuse writes, that PHY_RESET drives the pin and the PHY's registers return
to their reset values, that MDC is 200 ns high and 200 ns low, and that
MDIO changes 200 ns before the rising edge with no bus conflict.

The ``host_paths`` case runs every refusal and time-out of the host
protocol before its traffic, and then ``short_mix`` with the trace armed.

.. table:: Host protocol outcomes checked by host_paths

   ==========================================  =========================================================
   Stimulus                                    Expected
   ==========================================  =========================================================
   ten bytes that are not command codes        no answer, and the next read is answered for itself
   read and write of blocks 0x8000 to 0xF000   status 3, read data zero
   unmapped offset in each of the 8 blocks     status 2 for a read and a write, read data zero
   (port 6 and port 15 of block 0x1000 too)
   write to a read-only register of each       status 2, value unchanged
   block
   class 3 in CLASS_MAP, ADDRESS_COMMAND for   status 2, nothing changed
   card 64, ECC_INJECT of bank 3
   trace setting written while armed           status 2
   trace command of 0 records                  status 0 and nothing after it
   trace command past the write position       status 2, nothing after it, RING_READ kept
   oscillator stopped: block 0x0000            IDENTITY, PLL lock lost, RESET shows eth_tx, core,
                                               fab_tx and sdram
   oscillator stopped: core write, core read,  status 1 after 68.3 to 69.5 us, read data zero
   trace command
   oscillator running again                    next access answered for itself, one core reset,
                                               FLUSH_AGE holds 100 or the timed-out 77
   oscillator stopped after record 20 of a     every record sent, the records before the stop equal
   readout                                     the far end's cells, the rest are gap markers, the
                                               first 68.3 us after the last record
   ==========================================  =========================================================

The lane errors of the far end while the oscillator is stopped are shown and
then counted again from zero, because the lanes stop with it.

Domain resets alone
^^^^^^^^^^^^^^^^^^^

The ``reset_alone`` scenario runs ``top_reset_alone.case``, which is the
mixed traffic of ``top_lost_link`` with maximum frames at positions 4 and 12
of every port. The trace is armed before the traffic, one domain is reset 30
us into it, a transfer waits at each port of that domain when its reset
ends, and at the end the trace is read back and compared with the far end's
cells. Every case checks that RESET shows the domain, that no core reset
follows, that RESYNCS moves only for a fab_tx reset, the counters of every
port, credit and usage as in every case, and the cells against the
reference model. The core domain runs the ``core_reset`` scenario with
``+core_reset_extras``.

.. table:: Reset cases

   ================  =======================================  ================================================
   Case              Transfer waiting when the reset ends     Checks in addition
   ================  =======================================  ================================================
   alone_rx0 to      the next frame's first preamble symbol,  the port's receive domain is reset in the middle
   alone_rx5         sampled on the first receive clock edge  of frames 4 and 12. The line is silent through
                     after the first reset; the tail of       the first reset and carries the rest of the
                     frame 12 after the second                frame through the second. Both frames are lost,
                                                              counted in FRAMES_BAD only when the core had
                                                              taken part of them, every other frame exact,
                                                              the trace equal to the far end's cells
   alone_eth_tx      none at the pins, which send idle        TXC of port 0 keeps running through the reset
                                                              and its period stays 8 ns within 1 us of the
                                                              release, TX_CTL and TXD of every port stay low
   alone_core        a register read, bridge words and        MDIO released, MDC low, the PHY reset pin high
                     credit messages                          and the frame under way cut at the PHY; MDIO,
                                                              trace and fabric registers cleared; no bridge
                                                              word taken in the 1,025 cycles of the sweep
                                                              while words wait; every credit message sent
                                                              around the reset taken by the core or counted
                                                              in MESSAGES_LOST; the ring holds the capture up
                                                              to the reset, followed by at most 31 places of
                                                              the cut write burst
   alone_fab_tx      the core's next cell beat                no beat taken from the third core edge after the
                                                              domain takes the reset (its fourth fab_sclk
                                                              edge), beats taken again after it, the
                                                              far end's cells equal
                                                              the traced ones less one run, CELLS_DISCARDED
                                                              equal to that run, one resynchronization
   alone_crd_rx      a credit message queued at the release   LINK_DROPS 1, the messages sent around the
                                                              reset at least those taken by the core plus
                                                              MESSAGES_LOST, the trace equal to the far end's
                                                              cells
   alone_sdram       a trace command queued behind the        the command answered at once with status 2 and
                     RESET write                              its request waiting at the release; CKE high
                                                              through the reset, BURST TERMINATE as the first
                                                              command within four SDRAM clock edges of the
                                                              release and PRECHARGE ALL two edges later; no
                                                              row open past 120 us; RECORDS minus
                                                              RECORDS_DISCARDED equal to the records the
                                                              controller took; the ring after the reset holds
                                                              every cell to the last, with gaps only at
                                                              lost-records markers that add up to LOST;
                                                              the SDRAM set up again after the reset
   alone_host        a read command waiting in the chip       the answer in progress stops, RD#, WR# and OE#
                                                              high through the reset, the bridge turns to the
                                                              waiting command within three host cycles and
                                                              answers it alone, the records after the lost
                                                              answer equal the far end's cells; MESSAGES_LOST
                                                              made non-zero by crd_rx resets beforehand and
                                                              read unchanged after the host reset
   alone_host_clock  a read command waiting in the chip       as ``alone_host``, with the host domain reset by
                                                              the host PLL losing lock while ``usb_clk`` stops
   ================  =======================================  ================================================

The host domain is reset by the board reset and by a host PLL that has lost
lock. ``alone_host`` forces ``host_reset_n`` inside ``reset_control`` low for
2 us and releases it just after a rising edge of ``usb_clk``, in place of its
synchronizer. ``alone_host_clock`` stops ``usb_clk`` for the same 2 us
instead, so the PLL model drops lock and the synchronizer asserts the reset,
and it counts the host cycles to the waiting command from the moment
``host_reset_n`` rises after the PLL has locked again. The board reset pin
stays high, so MESSAGES_LOST, which only the board reset clears, must keep its
value. Ten microseconds into the traffic the case resets the crd_rx domain
from the host, up to four times, until MESSAGES_LOST reads non-zero, and it
reads the count again after the host reset. The testbench reads the words that
the core takes from each bridge FIFO, the cell beats at the fabric side, the
record handshake of the SDRAM controller and the credit messages taken by the
core at the ports between the units, and the SDRAM commands at the board side
of the pins.

On the RTL of 7105eb9 ``alone_host_clock`` passes 61 of 61, the bridge turning
to the waiting command 3 host cycles after the release. On a copy of that RTL
whose host reset takes the board reset alone, the bridge keeps running with
``usb_clk`` stopped and the case fails 6 of 61 (no reset, the waiting command
lost, MESSAGES_LOST read as 0 from a garbled answer, the bus checks at the
end), and ``alone_host_clock_expect`` fails 13 of 61 as a planted run must.

Stopped host clock
^^^^^^^^^^^^^^^^^^

Three cases stop ``usb_clk`` for 2 us before the tables are programmed, so
that the host PLL drops lock and resets the host domain, and then run
``short_mix``. They are host cases (``make -C tb/top host``).

.. table:: Stopped host clock cases

   ======================  ========================================  ==========================================
   Case                    Clock stopped                             Checked
   ======================  ========================================  ==========================================
   ``host_clock_hold``     0.10 us into the hold of a RESET write    the sdram reset lasts the 64 host cycles
                           of the sdram bit                          (1.07 us) of the hold
   ``host_clock_request``  on the edge at which the bridge raises    the address, data and write flag that the
                           a FLUSH_AGE write to the core             router takes equal those raised
   ``host_clock_command``  after the bridge has taken three bytes    a read of VERSION sent after the restart
                           of a CLOCKS write                         is answered, and rx0 is never reset
   ======================  ========================================  ==========================================

In ``host_clock_command`` the host sends the rest of the cut write while the
clock is stopped and a read of VERSION after the restart. When that read
gets no answer within 100 us, the host drops what it holds, sends seven
0xFF bytes and the read again, as Ingress Segmenter Interface, Host
resynchronization, asks.

At 4ef6c60 the sdram reset lasted 0.14 us, the router took a read of
address 0x0000, and the rest of the cut write became a write of RESET that
reset rx0 and swallowed the read (design review cases A52 to A54), each a
listed miss of ``tb/top/known_misses.txt``. The list is now empty, and
``make -C tb/top misses`` runs no case.

Frames cut short by a receive reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``alone_rx0_cut_short`` runs ``alone_rx0`` with ``+rx_cut_words=2``, so
that the receive resets cut frames 4 and 12 of port 0 before the core has
taken 64 bytes of them. A whole RESET write takes longer than a 64-byte
frame lasts, so the testbench sends the first six bytes of the write when
the frame starts and the last byte once the core has taken two words of it.
The core has taken 5 words when the reset arrives and gets each frame as 28
bytes ending in the bridge's error word. That error word is counted in
FRAMES_BAD (specification, Ethernet ports, Resets), so the case expects
FRAMES_BAD 2 and FRAMES_RUNT 0 at port 0 besides the checks of
``alone_rx0``. It also fails unless both cut frames reached the core with
fewer than 64 bytes and the error flag, because it would test nothing
otherwise. On the RTL of release 1.0 (df05014) the port counts both frames
in FRAMES_RUNT, and the case fails 2 of its 58 checks. With the ingress port
of commit 0ed5f62 it passes 58 of 58, and ``alone_rx0`` still passes 59 of
59.

Credit messages of an invalid class
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A credit message whose class is not below CLASSES is ignored in every
scheduler state (specification, Scheduler and credits). Both tests take
CLASSES from the design, so with two classes they offer classes 2 and 3,
and with three classes class 3 only. Each invalid message carries an epoch
that the scheduler would learn, or that would start a resynchronization, if
its class were valid.

The scheduler unit case ``invalid_class`` keeps its far end quiet after a
core reset. It offers the invalid messages in the learn state, where the
state must stay learn with no SYNC sent, then a valid message of epoch 90,
and the invalid messages again in the flush state. The one SYNC must carry
epoch 91, MESSAGES_IGNORED must count every message offered so far, and
invalid messages in the wait state (one shaped as the answer) and in the run
state must leave the state and RESYNCS alone. On the RTL of release 1.0 the
case fails with two and with three classes: the first invalid message in
learn is taken as the far end's epoch, and the SYNC carries 34. With the
scheduler of commit 84445cf every case of the unit testbench passes, with
two and with three classes.

The top-level case ``invalid_class`` runs ``short_mix``. Before the tables
are written, the far end falls silent and the core is reset from the host.
Once STATUS shows the learn state, the far end sends one message of each
invalid class, and 3 us later the state must still be learn with no SYNC
sent. The far end then sends its normal messages again, and the SYNC that
follows must carry the far end's epoch before the reset plus one. RESYNCS
must read 1 at the end, and the traffic must pass the usual checks. On the
RTL of release 1.0 the case fails 2 of its 51 checks, because the scheduler
learns epoch 73 from the class 3 message and the SYNC carries 74 against
the far end's 65. With commit 84445cf it passes 51 of 51, and the SYNC
carries 66.

The far end's last message in the sweep
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a core reset the scheduler drops every message of its 256-cycle sweep
and learns the far end's epoch from the next message of a valid class. The
far end must start a message at most 1.0 us (60 columns) after the start of
the one before (specification, Credit link), and the first SYNC must then
reach it within 8.88 us of the end of the reset (specification, SYNC
time-out). These cases put the far end's last message before a pause of a
whole interval into the sweep.

The scheduler unit case ``sweep_last_message`` offers that message in sweep
cycle 255 and the next one 50 cycles (1.0 us) later, in cycle 305. The state
must still be learn between them, it must leave learn within three cycles of
the second message, and the SYNC must leave within 380 cycles of the reset
(256 of sweep, 50 of interval, 2 of crossing jitter, 3 for the message rules
and 69 for the flush and the SYNC's decision). The far end then answers and
data cells must flow. ``sweep_then_silent`` offers one message in sweep cycle
240 and nothing more for 5,000 cycles, in which the state must stay learn
with no SYNC, no data cell and nothing counted in MESSAGES_IGNORED, and the
scheduler must reach the run state once the far end sends again.
``+far_interval=`` sets the interval in cycles.

The top-level case ``sweep_last_message`` runs ``short_mix``. Before the
tables are written, the far end falls silent and the core is reset from the
host. From 4.7 us after the reset ends, the testbench sends one message
every 60 columns of the credit link (1.0002 us with the model's 1.667 ns
bit) until the far end has taken the SYNC, and then lets the far end send
as usual. The first message must reach the core in the last 56 cycles of
the sweep and the second after it, the first SYNC must reach the far end
within 8.88 us of the end of the reset, with restart set and the far end's
epoch plus one, RESYNCS must read 1 and the traffic must pass the usual
checks. The planted run ``sweep_message_late`` sends a message every 3.0
us, which a far end must not do, and must fail the 8.88 us check. Note that
this case runs before any traffic, so no cell is committed past the
scheduler when the SYNC is decided, and the first SYNC still arrives within
8.88 us at an interval of 2.0 us (8.753 us with commit 84445cf). The unit
case's bound of 380 cycles is the one that tells the 1.0 us interval apart.

The RTL of release 1.0 already behaves like this, because the rule that
keeps the learn state short is the far end's message interval. The unit
cases pass on it, and so does the top-level case (52 of 52, messages taken
in core cycles 246 and 296 of the reset, the first SYNC at the far end
7.753 us after it), as they do with commit 84445cf. The checks were seen to fail on the planted run and
on two planted copies of the scheduler, one that leaves learn a cycle later
(learn ends 4 cycles after the message and the SYNC leaves in cycle 381) and
one that takes a message of the sweep when the sweep ends (it leaves learn
at once in ``sweep_then_silent``).

Trace answers taken slowly
^^^^^^^^^^^^^^^^^^^^^^^^^^

A trace answer never returns an overwritten record, however slowly the host
takes it and however long the USB FIFO chip holds ``usb_txe_n`` high. The
writer is held instead, and the headers that then find the record FIFO full
are lost, counted in LOST and announced by lost-records markers
(specification, Trace, Readout). With the 32 MB ring the writer reaches a
granted record only after about 10.9 ms of stalled answer, so the two cases
run on the model with the ring of 4,096 records and a read slack of 1,024
(see Trace ring lap and markers). Each asks for answers of 900 records
(``+trace_size=900``), more than the 512 places of the readout FIFO, and
pauses its readout for the first 300 us of traffic, so that its first answer
starts about 2,800 records behind the writer.

``trace_slow_host`` sends the 1,000 frames a port of ``top_trace_ring``.
While the ports send, the host takes one record every 1,333 ns, a tenth of
the bridge's 7.5 M records/s, and the USB FIFO model holds ``usb_txe_n``
high whenever its 1,000 bytes are full. ``trace_txe_hold`` sends the 1,800
frames a port of ``top_trace_full`` (1.21 ms at line rate). Once the readout
resumes at 300 us, and while the answer has more than 200 records left, the
USB FIFO model holds ``usb_txe_n`` high for 1 ms and the host reads nothing.
Both cases then read the rest at the byte rate and check the log with
``check_trace.py --markers some``: every record of every answer must equal
the header stored under its record number, the answers must follow each
other except for the jumps that RING_SKIPPED counts, the markers must give
the size of every gap and add up to LOST, and at least one marker must
appear, because the held writer must lose headers at these rates. They also
check RECORDS_DISCARDED 0, and that the host took its records at no more
than one every 1,333 ns or that ``usb_txe_n`` stayed high for 1 ms without a
break.

On the RTL of release 1.0 (df05014) both cases fail. In ``trace_slow_host``
the host took 278 records in 369.2 us beside the traffic (0.750 M
records/s), and records 802 to 899 of its first answer, 98 records, were
overwritten before the readout read them, with no marker (55 of 56 checks).
The same case with the host at the byte rate returns every record exactly,
so the slow host alone causes the loss. In ``trace_txe_hold`` the hold
lasted from 514.0 to 1,514.0 us and 386 records from record 514 on came
back overwritten (55 of 56 checks).

With the writer hold of commit 84fbed7, ``trace_slow_host`` passes 56 of 56:
no record is overwritten, and three markers count the 643 headers lost
while the writer was held, equal to LOST. ``trace_txe_hold`` passes 56 of
56: no record is overwritten, and one marker counts the 6,350 headers lost
during the hold, equal to LOST.

Board reset in a trace write burst
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``board_reset_trace`` runs ``short_mix`` with the trace armed. From 20 us
into the traffic it waits for the next WRITE command at the SDRAM pins and
pulls ``board_reset_n`` low 160 ns later, in the middle of the write burst,
for 2 us. It then follows the SDRAM commands until the set-up that the reset
starts has ended, at most 260 us after the first PRECHARGE ALL, and ends the
run there, because the chip has lost its tables. Every SDRAM reset, the
board reset included, must keep CKE high, issue BURST TERMINATE in the first
cycle after it and PRECHARGE ALL two cycles later, and close the row no
later than eight ``sdram`` cycles (0.08 us) after the reset ends
(specification, Reset counts, and SDRAM controller, Device setup). The case
checks that the reset fell in a write burst with its row open, that CKE
stayed high and the two commands came in that order, that PRECHARGE ALL
reached the pins within 0.08 us of the rise of ``board_reset_n``, that the
cut row was open no longer than the burst before the reset, the reset and
0.08 us, that no row was open longer than the largest tRAS of 120 us, that
the SDRAM was set up again, and that the SDRAM model saw no timing
violation. The times are taken at the SDRAM side of the board and less the
4.5 ns of board delay.

On the RTL of release 1.0 (df05014) the case fails 5 of its 18 checks: CKE
falls for the 201 clock edges of the reset, and the row cut at 233.20 us
stays open for 202.24 us, until the PRECHARGE ALL of the power-up sequence
200.05 us after the reset. The SDRAM model counts 10,206 violations (CKE low
after initialization). With commit 84fbed7 the case passes 18 of 18: CKE
stays high, PRECHARGE ALL reaches the pins 0.066 us after the reset ends,
and the cut row is open for 2.26 us. No command can reach the SDRAM while the board reset
is held, so the row stays open as long as the reset. With
``+board_reset_us=150`` the cut row is open for 150.26 us, and the case
fails its tRAS check with commit 84fbed7 too (17 of 18).

Resent SYNC, slot pair and class word
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``sync_lost`` resets the core from the host before the traffic and holds
lane 5 low for 2 us from the moment the fabric side takes the first SYNC
after the reset, so that the far end drops that slot. The far end must then
take exactly one SYNC, with the restart flag, between 5.12 and 7.70 us after
the lost one left the core. SYNCS_RESENT must read 1, RESYNCS 1, no further
core reset may follow, and ``short_mix`` must then pass exactly with no
credit overrun. The lane errors of the 2 us are shown and then counted again
from zero.

``slot_pair`` reads IDLE_SLOTS before any SLOTS_SENT read and expects zero.
It then reads 24 pairs under ``short_mix``, with a scheduler read between
SLOTS_SENT and IDLE_SLOTS, and each pair's cell slots must lie between the
far end's cells before the SLOTS_SENT read and 1 us after the IDLE_SLOTS
read, with neither count going back. On the quiet link at the end, the cell
slots must equal the far end's cells exactly, and IDLE_SLOTS read alone
later must return the same copy.

``class_upset`` runs ``top_lost_link.case``. After the tables are written,
the testbench flips bit 2 of group 6's class word in the array that its
address's way reads, and writes group 300 again with ECC_INJECT bits 2 and 3.
CLASS_CORRECTED must count every lookup of group 6 and CLASS_UNCORRECTABLE
every lookup of group 300, ECC_LAST_GROUP must name one of them,
DROP_LOOKUP must count every packet of group 300 and PACKETS_DROPPED and
DROP_ADMIT none, every
copy of group 300 must be lost (``check_top.py --drop-group``), and every
other packet, group 6 with its class included, must be delivered exactly.

Lost first message after a SYNC
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``lost_first_message`` shows a live card kept up through the loss of its
first message after a SYNC, as the specification describes (Scheduler and
credits, Resuming data). Cards 0 to 7 are mapped, and ``DOWN_TIME`` and
``SYNC_TIME`` keep their reset values. Eight untagged frames of 200 to 340
bytes go to card 3 from the six ports, and twelve frames to cards 0 to 7,
two of them to card 3 with priorities 3 and 1, so that all its frames are
of one class. Each port's last frame, a 300-byte untagged frame to card 3,
is held until 2 us after the SYNC's answer.

Two microseconds into the traffic the far end starts an epoch of its own,
so the scheduler stops data and sends a SYNC. The far end takes card 3's
counter of the lowest class (class 2, class 1 on the two-class model) out
of its sweep and sends it as the SYNC leaves the core, still in its own
epoch. It answers the SYNC 0.9 us after taking it, with card 3's other
counters first, and goes on with its sweep. The counter's first message of
the new epoch follows 63 us after its last one with one bit of the limit
inverted, and its next message, whole, 63 us after that. Every counter
therefore keeps the refresh period and the message interval (Credit link),
which the case checks from the start of each message on the link.

The case checks, beside the checks of every case, that the counter is
taken more than ``DOWN_TIME`` after the answer, that no CARD_DOWN cell
leaves and CARDS_WENT_DOWN, CARDS_DOWN_LOW and CARDS_DOWN_HIGH read zero
before that message and at the end, that no cell of card 3 in that class
leaves before the message and the first within 5 us after it, that
MESSAGES_BAD rises by exactly one, that CELLS_DISCARDED does not rise, that
PACKETS_DROPPED and DROP_ADMIT read zero, that no resynchronization follows
the far end's own, and that every frame passes the reference check.

The runs were made at 6a0e9c2, whose RTL is that of 81077fb. The RTL before
the doubt after an error (7e32b6b) was run from a worktree of that commit
with the testbench, models and case files of d66a1a9, which differ from
those of 6a0e9c2 only by an unused variable and read no signal that the
older RTL lacks.

.. table:: ``lost_first_message`` results

   ===========  =======  ========  =========================================================
   Model        RTL      Checks    Figures
   ===========  =======  ========  =========================================================
   3 classes    81077fb  55 of 55  counter taken 125.7 us after the answer, card 3's cells
                                   1.35 us after it, no CARD_DOWN, MESSAGES_BAD 0 to 1,
                                   other counters at most 38.71 us apart, 51 s
   2 classes    81077fb  55 of 55  the same, other counters at most 26.01 us apart, 46 s
   3 classes    7e32b6b  48 of 55  CARD_DOWN 113.3 us after the answer, 34 cells discarded,
                                   7 admissions answered drop, a second resynchronization
                                   at the counter's message, all 16 frames to card 3 lost
   2 classes    7e32b6b  48 of 55  CARD_DOWN 100.8 us after the answer, otherwise the same
   ===========  =======  ========  =========================================================

Card 3's last limit advance is the first message of its other counters,
just after the answer. In the three-class run that message came just after
a ``DOWN_TIME / 8`` tick, so its period cleared the strikes at its end and
eight more periods passed before the card went down, 113.2 us after the
advance. The specification then gave at most ``DOWN_TIME``, and it now
gives 9/8 of it (112.5 us). The top-level figure has not been measured again
against that bound. The unit case ``advance_in_wait`` has the same shape and
passes since c00456c (Cell scheduler and fabric credits, Verification).

Planted runs
^^^^^^^^^^^^

``make planted`` runs the cases below, and each must fail. ``+plant_expect``
shifts every expectation of the new checks by one (a status, a count, a
time by 2 us or a record index), so every new check is seen to fail on a
wrong expectation. Two runs plant a fault in the stimulus instead.

.. table:: Planted runs

   ======================  ===========================  =============================================
   Run                     Plant                        Fails
   ======================  ===========================  =============================================
   mdio_late_phy           PHY answers 380 ns after     the five read values, each one bit late and
                           MDC rises, after the         flagged as no response
                           master's sampling point
   sync_lost_no_resend     SYNC_TIME 65,535 after the   the run state is not reached, no traffic
                           core reset
   alone_rx0_cut_late      ``+rx_cut_words=20``, so     the check that both cut frames reached the
                           each cut frame reaches the   core with fewer than 64 bytes
                           core as 100 bytes
   sweep_message_late      the far end sends a message  the 8.88 us check of the first SYNC
                           every 3.0 us after the core
                           reset
   <case>_expect           ``+plant_expect``            every check of the case's own section
   ======================  ===========================  =============================================

Results of the host and reset cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The runs below were made on commit ad23349, with the RTL of the resets and
rtlfix branches merged. The cases marked with an asterisk ran again on commit
8e2df04, which changes only the planted expectations and the folder of the
debug cell file, with the same result, and alone_core ran again with its
planted run on commit 3b8dc6e, which accepts any content in the places of a cut
write burst. The times are those of a machine
loaded by other work, three runs side by side, and are about twice those of
an idle machine.

.. table:: Host and reset cases

   ===============  ======  ======  ===============================================================
   Case             Result  Checks  Figures
   ===============  ======  ======  ===============================================================
   mdio             pass    74      7 frames, MDC 200.0 ns high and low, MDIO set up 200.0 ns
                                    before MDC rises, 78 s
   host_paths       pass    97      time-outs answered after 68.48 to 68.57 us, first gap marker
                                    68.40 us after the last record, records 0 to 21 then 132
                                    markers, 174 s
   alone_rx0 *      pass    59      both cut frames partly taken and counted bad, the next frame's
                                    first symbol sampled 8.0 ns after the release, 136 s
   alone_rx1 to     pass    59      each, 141 to 271 s
   alone_rx5
   alone_eth_tx *   pass    57      141 s
   alone_core *     pass    69      12 of 437 credit messages counted in MESSAGES_LOST, the rest
                                    taken; the ring holds 327 records, then 24 places of the cut
                                    burst, 328 s
   alone_fab_tx     pass    56      CELLS_DISCARDED 9 for 9 cells missing at the far end, 285 s
   alone_crd_rx *   pass    57      159 s
   alone_sdram      pass    60      RECORDS_DISCARDED 28, 128 records taken before the reset,
                                    BURST TERMINATE in the fourth SDRAM clock after the release,
                                    longest row open 1.31 us, 232 s
   alone_host       pass    57      records 128 to 930 read after the forced host reset equal the
                                    far end's cells, 76 s (commit 3ad3756)
   sync_lost *      pass    52      the copy reached the far end 5.52 us after the lost SYNC, 105 s
   slot_pair        pass    49      quiet link 5,516 slots, 5,362 idle, 154 cells, 150 s
   class_upset      pass    50      74 lookups of group 6 corrected, 66 of group 300 dropped, 127 s
   ===============  ======  ======  ===============================================================

On commit 3ad3756, where the SDRAM controller's set-up flag and DQ output
enable take the board reset instead of ``host_reset_n``, all 17 cases passed
again. Before that commit ``alone_host`` failed 1 of 57 checks, with 23
records read back as zeros after the host reset.

On the RTL before the rules of those branches (commit 085f89e without the
merges), ``alone_fab_tx`` counted 5 of 9 lost cells, ``slot_pair`` failed 4
checks, ``class_upset`` 5, and ``sync_lost`` never reached the run state.

Every planted run of ``make planted`` failed, as it must. Each new check of
the host and reset cases failed in at least one of them, and
``mdio_late_phy`` failed the five register reads with each value one bit
late and STATUS bit 16 set. ``sync_lost_no_resend`` never reached the run
state.

Results of the MODE and MESSAGES_LOST checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The checks for the trace MODE register and for the board reset of
MESSAGES_LOST were run on the RTL of commit 5114459. Each was also run once
on a bad input, and failed there. A bad RTL file was placed in a copy of the
checkout outside the repository, and the top-level model of that copy was
built into a folder of its own with ``BUILD`` set. The unit run of the old
credit receiver takes ``credit_rx.v`` of commit 5114459~1 with an unused
``board_reset_n`` input added, because the testbench connects that port.

.. table:: MODE and MESSAGES_LOST runs

   ================================  ==========================================  ================================================
   Run                               RTL or input                                Result
   ================================  ==========================================  ================================================
   ``make -C tb/trace test``         5114459                                     57 of 57
   trace fault mode-records-armed    recording while armed, whatever MODE says   50 of 57, all seven MODE 1 capture checks fail,
                                                                                 LOST among them with the filter open
   trace fault mode-trigger-dropped  trigger header not recorded with MODE 1     55 of 57, RECORDS 22 and the ring contents fail
   trace fault mode-while-armed      MODE written while armed                    45 of 57, the refused write takes effect and
                                                                                 the captures after it run with MODE 1
   trace fault mode-read-width       MODE reads bit 0 in all 32 bits             55 of 57, both MODE read checks fail
   trace fault mode-reset            MODE resets to 1                            49 of 57, the reset value and the core reset
                                                                                 checks fail
   ``make -C tb/fabric test``        5114459                                     12 of 12, ``tb_credit_rx`` 24 of 24 in
                                                                                 Verilator and Icarus
   ``tb_credit_rx`` (Icarus)         ``credit_rx.v`` of 5114459~1                22 of 24: a host reset alone takes
                                                                                 MESSAGES_LOST from 15 to 0, and a board reset
                                                                                 pulse leaves 11
   ``trace_start``                   5114459                                     54 of 54, 32 records, TRIGGER_INDEX 1, MATCHES
                                                                                 6, 21 class 1 headers before the trigger not
                                                                                 recorded, 48 s
   ``trace_start``                   ``trace_capture.v`` recording while armed   53 of 54: ``check_trace.py`` finds 53 records
                                                                                 (the 21 headers before the trigger among them)
                                                                                 and TRIGGER_INDEX 22
   ``alone_host``                    5114459                                     61 of 61, MESSAGES_LOST 1 after one crd_rx
                                                                                 reset and 1 after the host reset, 55 s
   ``alone_host``                    ``credit_rx.v`` and ``fic_top.v`` of        60 of 61: MESSAGES_LOST 1 before the host reset
                                     5114459~1                                   and 0 after it
   ``alone_host_expect``             ``+plant_expect``                           48 of 61, the three crd_rx reset checks and
                                                                                 the MESSAGES_LOST check among the failures
   ``make trace-check``              planted logs                                28 of 28
   ================================  ==========================================  ================================================

On the same commit ``make -C tb/top test`` passed its four cases (short_mix
46 of 46, alternating 44, multicast_class 45, core_reset 56), and
``trace_trigger`` (54 of 54) and ``trace_load`` (56 of 56) passed again with
the changed ``check_trace.py``. The other review, host and planted cases and
``trace_ring`` were not run again.

Four-state run
^^^^^^^^^^^^^^

``make x-check`` builds ``tb/top/x_check_tb.v`` with Icarus and the same
``sim/ecp5`` models. Idle PHYs and the credit model run, and from 20 us to
40 us after the board reset the testbench samples every control output each
5 ns: the RGMII transmit pins, ``fab_lane``, ``fab_clk``, ``mdc``,
``phy_reset_n``, the SDRAM command, address and mask pins and the USB FIFO
strobes. Any X or Z fails the run. It also checks that ``usb_data`` and
``sdram_dq`` are released. The board reset falls from X to low 1 ps into
the run, as a reset pin does at power-up. The SDRAM set-up flag and DQ
output enable take no reset and start from their configuration value of 0. ``make x-check XFLAGS=+plant_unknown`` forces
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
with 54 of 54. On commit 4cdfe17 the four CI cases, the 18 review and trace
cases and ``trace_full`` passed, with the figures of the trace rows below.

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
   trace_load          pass    56 of 56, 2,557 records (the start marker and 2,556 headers) read
                               back in order, 11 commands beside the traffic, backlog 32 records
                               at the first grant and 567 when the ports finished, readout
                               5.83 M records/s against 9.38 M written, no marker, 129 s. With
                               ``+plant_trace_drop``, 55 of 56. On ``short_mix.case``, where
                               the readout keeps up, 55 of 56
   trace_full          pass    57 of 57, 11,484 records read back in order, backlog 3,563 when
                               the ports finished, readout 6.43 M records/s against 9.33 M
                               written, 2,577 SDRAM read bursts against 362 write bursts, no
                               marker, 270 s. With ``+trace_behind=100000`` on ``trace_load``,
                               56 of 57
   trace_ring          pass    57 of 57, 7,822 records written and 6,198 read, six skips of
                               1,624 records in all, each by the rule, 250 markers counting the
                               810 headers lost in the burst (LOST 810), no SDRAM timing
                               violation, 250 s. With ``+plant_trace_skip`` and with
                               ``+plant_trace_marker``, 56 of 57
   trace_trigger       pass    54 of 54, 63 records, TRIGGER_INDEX 22, MATCHES 6, the filter
                               dropping 56 headers, three class 0 matches before the trigger,
                               state done, 82 s. With ``+plant_trace_trigger``, 53 of 54
   full_64             pass    0.993 to 1.002 Gb/s per port, 9.50 M cells/s
   full_mix            pass    0.990 to 1.032 Gb/s per port, 11.04 M cells/s
   full_max            pass    1.039 Gb/s per port, 11.62 M cells/s (6.70 Gb/s of cells)
   ==================  ======  ==================================================================

The per-port rates count whole frames committed in the window, so a port
with 2,000-byte frames reads a few percent above or below line rate.

Results with three classes
^^^^^^^^^^^^^^^^^^^^^^^^^^

The cases were run again on the three-class image (RTL of f64ec30,
``runs/three-classes``), with the class map and the class 2 groups described
under Cases. Every case passed with the check counts of the two-class runs
above, ``trace_trigger`` and ``trace_start`` after their filter was moved to
class 2 (54 of 54 each, TRIGGER_INDEX 17 in ``trace_trigger``). The
line-rate runs gave 9.473 M cells/s with 64-byte frames, 11.336 M cells/s
with the mix and 11.623 M cells/s with 2,000-byte frames, with no loss, and
class 2 carried more cells than either other class in each of them.
``trace_full`` read back 11,487 of 11,487 records at 6.332 M records/s
beside the traffic. ``short_mix`` passed 46 of 46 on the three-class netlist.

Line coverage
^^^^^^^^^^^^^

``make -C tb/coverage coverage`` builds the same testbench with Verilator's
line coverage, runs the CI, review and host cases (the ``CI_CASES``,
``REVIEW_CASES`` and ``HOST_CASES`` lists of ``tb/top/Makefile``), merges
their coverage and reports it per RTL file of ``rtl/core``, ``rtl/fpga`` and
``rtl/lib/behav``. It fails below 90 percent, on a missing or empty coverage
file, on an RTL file without coverage data, on a failing case and on a case
list that is empty or missing. ``make -C tb/coverage
test`` runs the report's checks on bad inputs and is part of CI. Files with
continuous assignments only (``secded_72_64.v``, ``residue_store_encode.v``
and ``rgmii_tx.v``) carry no line point, and ``clock_divider.v`` has no
instance. ``tb/coverage/exclusions.txt`` lists them with their reasons.

On commit 1e01eb5 the 19 cases cover 3,170 of 3,342 lines (94.9 percent).
The lowest files are ``mdio_master.v`` (37.5 percent, no case uses MDIO),
``sram_1r1w.v`` (76.9, the collision report), ``register_router.v`` (82.8,
unmapped blocks) and ``lookup.v`` (86.0, counter reads and the miss action
writes). On commit 4cdfe17, with ``trace_load`` and ``trace_trigger`` added,
the 21 cases cover 3,180 lines (95.2 percent), ``trace_capture.v`` 97.0
percent and ``sdram_controller.v`` 99.2 percent. ``trace_ring`` runs on its
own model and is not part of the coverage run. On commit b9bb8cb (the RTL
of 3ad3756), with the 17 host cases added, the 38 cases cover 3,539 of 3,615
lines (97.9 percent), against 3,444 (95.3 percent) for the 21 CI and review
cases of the same run. ``mdio_master.v`` rises from 37.5 to 100 percent,
``host_bridge.v`` from 91.4 to 98.7 and ``lookup.v`` from 84.2 to 88.8.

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

Planted faults in the unit testbenches
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The newer reset, group-write and timing cases of the unit testbenches were
each run on a copy of the RTL with one fault planted, made outside the
checkout and reached through ``CORE_RTL`` (``tb/segmenter/run.sh``,
``tb/scheduler/run.sh``, ``make -C tb/lookup``) or ``FPGA_RTL``
(``tb/ethernet/run.sh``). Some were also run from a copy of the checkout
whose testbench has a wrong input or a bound one cycle too tight. A case that
is not caught by any copy is listed with the reason.

.. table:: Planted copies

   ===============================  ====================================  ==============================================
   Case                             Planted copy                          Result
   ===============================  ====================================  ==============================================
   segmenter, group writes          ``segmenter_arbiter.v``: the drain    passes, 30 of 30. The acknowledge comes one
   against a lookup of the group    waits for look1 and look2 only        cycle earlier (5 instead of 6 cycles with the
                                    (review case A15)                     lookup two cycles before the request), which
                                                                          the documents allow, and the busy answers do
                                                                          not change (see A15)
   same                             the drain waits for no lookup stage   passes, 30 of 30, every acknowledge 5 cycles
                                                                          after its request
   same                             the busy check counts sent ports,     fails, 29 of 30: the 4 writes whose lookup was
                                    not ready ones                        requested 0 to 3 cycles before the request
                                                                          are answered not busy
   same                             lookups not held while the check      fails, 27 of 30: 3 lookups of the group
                                    runs                                  issued 1 to 3 cycles after the request, each
                                                                          write answered not busy, and the older check
                                                                          of lookups owed at the acknowledge
   segmenter, large packets         ``segmenter.v`` reports every         fails, longest wait 1,598 cycles against 648,
   against small ones at one        request as port 0, so the             as on release 1.0. The testbench's admission
   card's cap (review case A36)     testbench's set-aside never holds     model takes the scheduler's set-aside, and on
                                    cells for the waiting port            the RTL the case passes, 293 cycles
   eth_port, receive reset at the   ``eth_port.v`` clears its mid-frame   fails, 30 of 32: each reset 1 to 13 ns after
   last word                        flag a cycle after the last word      the edge gives an error word after the whole
                                                                          frame
   eth_port, receive reset while    ``mac_rx.v`` leaves the owed error    fails, 30 of 32: in both rounds the owed
   an overflow error word is owed   word out of its reset                 error word reaches the core after the reset
   eth_port, receive reset          ``eth_port.v`` leaves the mid-frame   fails, 31 of 32: the two rounds with the core
   together with a core reset       flag out of the core reset            reading take 3 words after the core reset
   eth_port, frames around the      ``async_fifo.v``: ``write_ready``     fails, 36 of 37: the 6 frames whose first word
   bridge's opening after a reset   without the opening handshake         came before the opening arrive whole. Each
                                                                          FIFO testbench fails 10 of 20
   same                             ``mac_rx.v``: a word that finds no    fails, 36 of 37: those 6 frames reach the core
                                    space is dropped, the rest of its     without their first word, counted good, and an
                                    frame written                         error word follows each
   same                             ``mac_rx.v``: no error word owed for  fails, 30 of 37: those 6 frames leave no word
                                    a word that finds no space            and no count. Six older cases fail too
   same                             ``async_fifo.v``: ``write_ready`` a   fails, 36 of 37: the 6 frames whose first word
                                    cycle after the side opens            came in the opening cycle get an error word
   same                             ``eth_port.v``: the core reset's      fails, 35 of 37: frames sampled 2 cycles after
                                    release reaches ``mac_rx`` through    the release are skipped, and only 2 rounds
                                    two more flops                        meet the bridge before it opens
   same                             the testbench sends each second       fails, 32 of 37, the check of the second
                                    frame with a bad FCS                  frame among them
   same                             the testbench sends the full          fails, 36 of 37: no round meets the bridge
                                    preamble in every round               before or in its opening cycle
   lookup, MISS_ACTION write        the RTL before the fix, whose         fails, 14 of 15: the six misses requested
   against lookups                  compare stage read the action         one and two cycles before the acknowledge get
                                    register two cycles late              the new action. The RTL now passes, 15 of 15
   lookup, CLASS_MAP write          ``lookup.v`` whose compare stage      fails, 15 of 17: the four card lookups
   against lookups                  reads CLASS_MAP directly              requested one and two cycles before the two
                                                                          acknowledges take the new map. ``default
                                                                          group write against misses`` fails on the
                                                                          RTL as well (see the lookup page)
   lookup, address read against     ``lookup.v``: the read also waits     fails, 17 of 18: 17 of the 36 short reads and
   lookups                          for a cycle without a lookup in the   the read against 2,352 lookups answered a
                                    stage behind the request              cycle late
   same                             the testbench's bound one cycle       fails, 17 of 18: the answer after 2,356
                                    tighter                               cycles exceeds it
   segmenter, reset sweep           the testbench's bound one cycle       fails, 25 of 29 in the simulation (the three
                                    tighter (1,024)                       lap checks failed on the scanner as well)
   segmenter, age scanner laps      ``age_scanner.v`` before the fix      fails, 30 of 33: laps of 384, 3,072 and
                                    that reads in every free cycle (one   3,792 cycles against 128, 1,024 and 1,593
                                    read in three cycles)
   scheduler, credit messages in    ``scheduler.v`` judges a message in   fails, 20 of 21: MESSAGES_IGNORED reads 4
   the sweep after a core reset     every cycle of the sweep              against 1 in the wait state, and ``E`` is the
                                                                          sweep messages' epoch 81 for one cycle
   same                             ``scheduler.v`` judges a message in   fails, 20 of 21: MESSAGES_IGNORED reads 2, and
                                    the last cycle of the sweep only      ``E`` is 81 for one cycle
   credit_rx, deskew cases          ``credit_rx.v`` that empties a        fails, 106 of 119: the four receivers with a
   (``tb_credit_rx``, Icarus)       deskew queue at 3 entries, not 4      lane 18 or 19 bits late, the only ones whose
                                                                          queues reach 3 entries
   same                             drops the head of the lane that       fails, 56 of 119: all eight 16 to 19 bit
                                    shows a lone start (lane 1's          receivers, every character slip, and comma,
                                    instead of lane 0's)                  bit slip and wide skew cases. Lane 1 a
                                                                          character late passes, because its queues had
                                                                          paired the lanes in step before the batch
   same                             never drops a head                    fails, 52 of 119, in every group of new cases
   same                             drops lane 0's head only              fails, 88 of 119: every character slip case,
                                                                          the lane 1 16 and 17 bit receivers, two comma
                                                                          cases and a bit slip
   same                             drops both heads on a lone start      fails, 52 of 119, in every group of new cases
   same                             sets the filled flags from the count  fails, 47 of 119, in every group of new cases
                                    before the cycle's pop and append
   same                             appends at the count when the head    fails, 50 of 119, in every group but lane 1 a
                                    pops                                  character late
   same                             sets the start flag for a data byte   fails, 72 of 119, in every group of new cases
                                    0xFB as well
   same                             counts no bad message for a control   fails, 99 of 119: the eight character slips
                                    character in a data column            into a data column and the lane 1 bit slips
                                                                          into data columns 1 and 2
   same                             takes a control character in a data   fails, 108 of 119: lane 1 30 bits late
                                    column as data                        delivers a changed message. The other cut
                                                                          messages still fail their CRC
   same                             ignores the CRC                       fails, 93 of 119: lanes 3 to 5 characters
                                                                          apart deliver changed messages, and the
                                                                          bad CRC message reaches the 20 and 25 bit
                                                                          receivers
   same                             flips a bit of every message          fails, 38 of 119, in every group, every "no
                                                                          message changed" check among them
   same                             lowers the link status while a queue  fails, 94 of 119: every link check beyond the
                                    holds 3 or more                       deskew and of the bit slips, and the 18 and 19
                                                                          bit receivers
   same                             lowers the link status in a cycle     fails, 99 of 119: the link checks of the
                                    that drops a head                     character slips, the bit slips and 8 beyond
                                                                          the deskew
   same                             keeps the link status up without      fails, 99 of 119: the link check of every
                                    alignment                             comma case
   same                             ``COMMA_TIMEOUT`` 10                  fails, 104 of 119: the messages before the
                                                                          time-out in five comma cases
   same                             ``COMMA_TIMEOUT`` 24                  fails, 107 of 119: the cut message of the five
                                                                          comma cases that have one is delivered
   same                             ``COMMA_TIMEOUT`` 18                  not caught, 111 of 119. The alignment flag then
                                                                          falls as the 16th character without a comma
                                                                          reaches the deskew, so the two cases whose
                                                                          time-out follows a whole message pass
   same                             fills the queues while a lane is      not caught, 109 of 119 as the RTL. The lane
                                    unaligned                             takes no character then, so the other queue
                                                                          overflows and empties itself
   same                             keeps the parser's place when         not caught, 109 of 119. The cut message ends on
                                    alignment is lost                     the next comma column and is counted bad, for
                                                                          which the documents give no rule
   credit_rx, core reset 2 ns       ``credit_rx.v`` whose delivered       fails, 107 of 128 in Verilator and Icarus:
   later than the scheduler's       count takes the core reset in place   all nine runs (MESSAGES_LOST grows by 18 or
   (review case A33)                of the board reset                    30 against 11 or 12), and the long core reset
                                                                          and both-resets cases
   same                             ``async_fifo.v`` that clears          fails, 111 of 128 in Verilator and Icarus: the
                                    ``read_valid`` at the first edge in   runs 8.0 and 2.5 ns before the edge, where the
                                    reset, not at once                    receiver offers the message in reset and
                                                                          MESSAGES_LOST grows by 11 against 12
   same                             the testbench's stand-in on the       passes, 118 of 128: all nine runs, with the
                                    receiver's delayed reset              10 older misses only
   credit_rx, deskew window         ``credit_rx.v`` that takes every      fails, 127 of 137 in Verilator: the four
   (``tb_credit_rx`` at 1f56e1c)    start column                          receivers 20 to 40 bits apart, five wide
                                                                          slips, and lane 1 40 bits late delivers
                                                                          changed messages
   same                             ``credit_rx.v`` that never clears     fails, 121 of 137 in Verilator: every wide
                                    the refusal                           slip in step again, the comma and bit slip
                                                                          link checks
   credit_rx, review case A33       ``credit_rx.v`` whose delivered       fails, 126 of 137 in Verilator: the count
   rule (at 1f56e1c)                count takes the core reset in place   check of all nine runs, the long core reset
                                    of the board reset                    and both-resets cases
   same                             the testbench's stand-in on the       fails, 132 of 137 in Verilator: the miss
                                    receiver's delayed reset              check of the five runs inside the gap
   DELAYF model (``tb_delayf``,     ``DELAYF.v`` that moves down while    fails, 2 of 8: every move, limit and delay
   Icarus, at 84ac242)              DIRECTION is low                      check but the load
   fabric_status, CREDIT_TRAINING   ``fabric_status.v`` that reads zero   fails, 17 of 18: the CREDIT_TRAINING read
   (``tb_fabric_status``, Icarus,   at 0x007
   at 84ac242)
   credit_rx phase training         ``credit_rx.v`` whose tap is the      fails, 322 of 507: the tap and run check and
   (``tb_credit_phase``,            first position of the run             the window check of 46 lanes, after reset and
   Verilator, 75 ps sweep,                                                after retraining
   testbench of 544e337)
   same                             the middle plus 2 taps                fails, 396 of 507: the tap and run check of
                                    (``4 x first + 2 x length``)          all 46 lanes, and 9 taps past the window's
                                                                          middle by more than 2.5 taps
   same                             the last of equal runs                fails, 485 of 507: the 11 lanes that see two
                                                                          runs of equal length
   same                             a run may start at position 0         fails, 502 of 507: lanes at 675, 692 and
                                                                          825 ps take the run from position 0. The
                                                                          sweep in 125 ps steps passed this copy
   same                             ``SETTLE_CYCLES`` 16                  fails, 441 of 507: every lock 17.47 us
                                                                          after reset, every retraining 17.34 us
                                                                          against at least 18.964 us, and 18 tap
                                                                          and run checks
   same                             a sweep without a run on a lane is    fails, 494 of 507: the receiver that sweeps
                                    not repeated                          twice locks on the first sweep with lane 1
                                                                          at tap 126 and loses messages
   same                             no retraining                         fails, 437 of 507: no training starts after
                                                                          1,072 cycles out of alignment on any of the
                                                                          23 receivers
   same                             retraining after 768 cycles           fails, 408 of 507: the loss of 922 cycles
                                                                          retrains on every receiver
   same                             the position judged without the       not caught, 506 of 507 as the RTL. A sample
                                    code and disparity errors             in the invalid time gives random bits that
                                                                          also move the commas, so the lane slips or
                                                                          loses alignment there anyway
   same                             ``DELAYF.v`` that moves down while    fails, 141 of 507: the delay never leaves tap
                                    DIRECTION is low                      0, so the lanes pass every position or none,
                                                                          and 18 receivers never lock
   same                             ``DELAYF.v`` with a 50 ps tap         fails, 322 of 507: the tap and run check and
                                                                          the window check of 46 lanes
   same                             ``credit_rx.v`` whose crd_rx reset    fails, 500 of 507: the six receivers of the
                                    leaves the chosen taps                second batch show the first batch's taps in
                                                                          their first sweep
   same                             ``credit_rx.v`` that flips bit 0 of   fails, 414 of 507: every exact batch and every
                                    every message                         changed-message check
   same                             ``credit_rx.v`` whose deskew takes    fails, 372 of 507: messages taken or counted
                                    lanes before they are trained         bad while training on 42 checks, links up
                                                                          early, and wrong taps on 9 receivers
   credit_rx, bit errors on a       ``credit_rx_lane.v`` of f2fb346~1,    fails, 7 of 16 (2 of 16 in Icarus): lane 0
   trained link                     which slips to a comma off its        slips at every error, makes two to four
   (``tb_credit_errors``,           boundary at once                      character errors and raises MESSAGES_BAD
   Verilator)                                                             by two to five, and four errors in one
                                                                          window start a sweep
   same                             ``credit_rx.v`` whose training never  fails, 4 of 16: only the framing and
                                    ends                                  MESSAGES_BAD checks of the single errors
                                                                          pass, because the receiver takes nothing
   credit_rx, bit slips             ``credit_rx_lane.v`` of f2fb346~1     fails, 162 of 184, also in Icarus: the
   (``tb_credit_rx``, Verilator)                                          framing, message and link checks of all
                                                                          seven bit slips, and the MESSAGES_BAD check
                                                                          of the slip in an idle column. The lanes
                                                                          slip back at the next comma and lose at
                                                                          most one message each
   same                             ``credit_rx.v`` that counts no        fails, 180 of 184: the MESSAGES_BAD check of
                                    character error between messages      the four slips at a start or idle column,
                                                                          where no message starts until the lanes
                                                                          align again
   lost_credit_link_trained         ``credit_rx.v`` whose tap is the      fails, 57 of 63: both lock times 17.45 us,
   (at c88fd55)                     first position of the run, with       and tap 4 on both lanes after reset and after
                                    ``SETTLE_CYCLES`` 16                  the outage (window taps 3 to 25)
   same                             ``credit_rx.v`` that keeps bit 31     fails, 61 of 63: both CREDIT_TRAINING reads
                                    of CREDIT_TRAINING low                (06060e0e)
   same                             the case run with                     fails, 57 of 63: tap 0 samples 833 ps into
                                    ``+training_checks`` alone (no        the bit, outside a 0 ps invalid time, and
                                    offset, no invalid time)              the window checks find no window (tap 64)
   same                             the testbench with the far end's      fails, 59 of 63: tap 64 with run 32 on both
                                    timing set at time 0, as before       lanes after reset and after the outage, because
                                    c88fd55                               the far end ran edge-aligned with no invalid
                                                                          time
   credit_rx, error report          ``credit_rx.v`` that raises           fails, 4 of 5: the first late report is for
   (``tb_credit_report``, Icarus)   ``credit_error`` 5 core cycles        the message before message 8. With 4 cycles
                                    later                                 it passes 5 of 5, 1 cycle to spare
   scheduler, card down after an    five copies of ``scheduler.v``, each  each fails at least one card-down case that
   error on the credit link         with one fault in the doubt or the    passes on the RTL (Cell scheduler and fabric
   (``+card_down``, Verilator)      strikes (at 0c5913e, RTL of 81077fb)  credits, Verification)
   same, per-counter doubt (at      six copies of ``scheduler.v`` of      each fails at least one card-down case that
   c00456c, RTL of dd53f32)         dd53f32, each with one fault in the   passes on the RTL, and five copies of the
                                    doubt or the strikes, and copies of   testbench with a wrong input fail the
                                    the testbench with a wrong input      premise checks of the new cases (Cell
                                                                          scheduler and fabric credits, Verification)
   ===============================  ====================================  ==============================================


In the first three eth_port rows the 24 older cases pass on the copy, so
each of those cases is the only one that catches its fault. Of the copies
for the frames around the bridge's opening, the one without the owed error
word fails six older cases and the one without the handshake fails the FIFO
testbenches. The other three fail the new case alone. The credit_rx rows are runs of
``tb_credit_rx`` on a copy of ``credit_rx.v`` with one fault, which
``FPGA_RTL`` brings into ``tb/fabric/run_tests.sh``. The RTL itself passed
109 of the 119 checks before the core reset runs were added (the fabric page
and the README list the 10 that fail), so each result counts those 10 among
its failures. With the nine core reset runs the RTL passes 113 of 128, and
the A33 rows count the five runs inside the gap among their failures, except
the stand-in row, in which those five pass. The rows marked 1f56e1c are runs
of that commit's testbench, on whose RTL all 137 checks pass. The bit error
and bit slip rows are runs of ``tb_credit_errors`` and ``tb_credit_rx``,
which pass 16 of 16 and 184 of 184 on the RTL, with the rest of the tree
unchanged. The copies that
empty a queue at 3 entries, count no bad message for a control character,
take a control character as data, lower the link status or change
``COMMA_TIMEOUT`` are missed by every older case. The phase training rows
are runs of ``tb_credit_phase`` alone on copies of ``credit_rx.v`` or
``DELAYF.v`` reached through ``FPGA_RTL`` and ``ECP5_SIM``. The RTL fails
one of its 507 checks, the listed CREDIT_TRAINING read in the second sweep,
so each result counts it among its failures. The top-level rows are runs of
a copy of the checkout built into a folder of its own. The check that the
credit link comes up twice in ``lost_credit_link_trained`` has not been
seen to fail on any copy. The copies of ``mac_rx.v`` and
``eth_port.v`` give the flag an initial value in place of its reset, so
their lint steps fail as well, and so do those of the two A33 copies (an
unused board reset release, and a flop reset both at once and at an edge).

Known issues
^^^^^^^^^^^^

- ``trace_start`` fires on a class 1 header only. The trace unit testbench
  checks TRIGGER_INDEX 1 for a MODE 1 trigger header that fails the filter.
- The lookup case ``default group write against misses`` and the trace case
  of a trigger header lost in an overflow fail on the RTL (lookup and trace
  pages).
- ``connector_pull`` fails 4 of its 61 checks at 0ea32a9 and at 50461b1,
  where each pull costs the credit receiver a check of its kept taps
  (5.78 us, 6.32 us since 50461b1) after its PLL locks again, in place of
  the sweep's 19.16 us (5 of 61 before). Ports 1 and 2 drop 1 and 2 frames
  for want of buffer 19 to 43 us after data resumes, because the ports take card 12's freed cells one 33-cell grant
  each in turn (design review case A47). At 1f56e1c, without the training,
  it passed 61 of 61 on the two-class image.
- ``alone_host`` shows MESSAGES_LOST kept at a count of 1, the count that one
  crd_rx reset left in that run.
- A SLOTS_SENT and IDLE_SLOTS pair under traffic is checked against the far
  end's cells only within the 1 us window of its reads. Only the pair on a
  quiet link is checked exactly.
- Around a crd_rx reset, MESSAGES_LOST is only bounded by the messages that
  the far end sent and the core took, because the testbench cannot see which
  messages the receiver had taken before its reset.
- In every ``alone_rx`` case the core had taken part of both cut frames, so
  a receive domain reset before the core takes a word of its frame was not
  seen at the top level.
- ``+plant_expect`` shows that each new check compares against its
  expectation, not that each would catch a fault in the RTL. Only
  ``mdio_late_phy`` and ``sync_lost_no_resend`` plant a fault in the stimulus.

- The cells of the run before a core reset are checked with every loss
  allowed, because the frames in flight at the reset are lost by design.
- The ring wrap, the lapped readout and the lost-record markers are shown on
  the model with a ring of 4,096 records only, and the markers only with
  headers forced into ``trace_capture``. A lap of the 32 MB ring takes
  0.35 s of traffic, which is not simulated.
- No trace case resets the SDRAM or host domain with the trace running.
- The segmenter's drain before a group write is not shown to matter by any
  test. Copies whose drain leaves out one or all lookup stages pass every
  case, because the group-write check already counts ready ports until its
  answer.
