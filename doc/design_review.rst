Design Review
=============

The architecture was reviewed before design work by working concrete cases
through it, independently of its design. A second set of cases was raised
later against the same plan. Every case that held is listed below
with its fix and the test or run that covers it. A third table holds what
the models found, and a fourth the cases worked through a later change.

Severity is high where the case loses, reorders or misdelivers traffic or
hangs the device, and medium where it leaks credit or refuses traffic that
should pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A group's class taken per packet from its VLAN priority. A class-1
       packet leaves residue that a later class-0 packet completes, and
       strict priority then sends that cell ahead of the earlier class-1
       cells, so the far end sees the group out of sequence.
     - high
     - A group has one class, held beside its bitmap in the group table.
       VLAN priority is ignored for multicast.
     - Top-level case ``multicast_class`` (one group fed by ports at every
       priority, sequence and reassembly checked), passes.
   * - R2
     - Unicast packets for entries 1029, 1030, 1029 on consecutive cycles.
       The third reads entry 1029 before the first writes it back and
       emits a second cell 40 from stale residue.
     - high
     - Each request is compared with every request of its packer that has
       not written back, and a match takes the last match's residue
       instead of reading.
     - Pipeline model ``packer_pipeline``, residue stress tests
       ``alternating`` (5, 6, 5, 6 and 1029, 1030, 1029) and the replayed
       Murphi cases, top-level case ``alternating``, all pass.
   * - R3
     - Both packers finish packets in one cycle and update one queue-state
       table through its single write port, so one sequence update is lost.
     - medium
     - Each packer has its own queue-state table and is its only writer.
     - Residue stress test ``same_finish`` (both packers finishing in the
       same cycle, sequences checked contiguous), passes.
   * - R4
     - Credit computed as freed minus sent is zero after reset, so no cell
       is ever sent.
     - medium
     - A credit message carries a cumulative limit (cells freed plus the
       far end's buffer share), and the available credit is the limit
       minus the cells sent, modulo 2^16.
     - Scheduler unit test of start-up from reset and top-level case
       ``startup``, both pass.
   * - R5
     - The connector is pulled with 20 cells for card 12 in flight. They are
       never freed, so card 12 loses 20 credits for good.
     - high
     - The far end starts a new epoch when it has lost cells, and the
       scheduler resynchronizes on the change (see C4 for the order).
     - Top-level cases ``epoch_change`` (two new epochs with ten cells lost
       on the way, no credit left behind) and ``connector_pull`` (the
       connector pulled twice while card 12 receives, 20 cells lost and
       each counted at the far end, one resynchronization per pull, then
       six ports of maximum frames to card 12 at 11.63 M cells/s with every
       cell checked, and limit minus sent back at the share of 64 in both
       classes). ``epoch_change`` passes. ``connector_pull`` passed up to
       5fd732f, failed from fddbaba to 13bcaaf (port 2 dropped 4 frames
       for want of ingress buffer after the pulls) and passes again at
       b1ccabc, where the fabric transmitter's reset moved the cells. 5 of
       10 pull settings around the committed ones failed there, from the
       admission starvation of case A36. The three-class image with the
       credit receiver's phase training fails at the committed settings
       (README, known issue 25).
   * - R6
     - A host-written core reset clears the core side of the register
       handshake before the host sees the acknowledge, so it repeats. A
       stopped core clock hangs every host access.
     - high
     - The reset controller lives in the host domain, a reset write is
       acknowledged before it is applied, and a core access times out with
       an error status.
     - Host bridge unit test (accesses with the core clock stopped time out
       with status 1, 15 core resets each applied once), top-level
       ``core_reset`` and ``reset_*`` cases, all pass.
   * - R7
     - The host resets ``fab_tx`` alone with the fabric FIFO's write pointer
       at 300 and read pointer at 281. The read side then replays stale
       cells, one of them split.
     - high
     - A crossing FIFO is reset as a whole from either side, neither side
       leaves reset until both have, the fabric side restarts at a cell
       boundary and discarded cells are counted.
     - ``async_fifo`` unit test (each side reset alone in mid-traffic, a
       transfer in the first cycle after), ``fabric_tx`` unit test and
       top-level ``reset_fab_tx``, all pass.
   * - R8
     - Group 7's bitmap is rewritten from {1, 2} to {1, 2, 40} under
       traffic. Five cells dequeued in between take credit from card 40
       that the fabric never uses.
     - medium
     - A busy group is read-only and a write to it is refused with an
       error. Membership changes make-before-break through a free group.
     - Lookup unit test (write to a busy group refused) and top-level case
       ``group_move`` (free group 8 programmed under traffic, in-place writes
       to busy group 7 refused, both addresses moved to group 8, group 7
       cleared only once idle, every packet rebuilt for the bitmap it was
       cut under, cards 33 and 40 keep whole credit), both pass.
   * - R9
     - A 9,216-byte frame needs 145 cells, so two such frames to a stalled
       card in two classes need 290 of 256 cells and every port
       overflows.
     - high
     - The largest frame is 2,000 bytes (32 cells). Per-card caps summed
       over classes and a multicast cap admit whole packets. A port whose
       head must wait is passed over (see C2).
     - Scheduler unit test of a stalled card fed maximum frames in two
       classes, top-level cases ``stalled_card`` and ``in_phase``, all
       pass.
   * - R10
     - Port 5 waits 60 us behind five 9,216-byte frames and receives 7,480
       bytes meanwhile, which overflows its 16 KB buffer.
     - medium
     - The 2,000-byte frame limit of R9. The depth needed is about 1.81
       times the largest frame, and the specification derives the margin.
     - Top-level case ``in_phase`` shows no drop at any port, passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Group 3 has members 4 and 9 and card 9 stops granting credit. A group
       3 cell at the head of the class-0 multicast queue never leaves, every
       other class-0 group waits behind it, and the host cannot change the
       busy group.
     - high
     - After ``DOWN_TIME`` without any advance of its limits while cells
       wait, the card is marked down. A CARD_DOWN control cell tells the far
       end, multicast credit checks leave the card out, and a later advance
       of its limits brings it back through a resynchronization.
     - Scheduler unit test of a dead member card of a multicast group,
       passes.
   * - C2
     - Port 0 sends 2,000-byte frames to card 5, which returns credit at
       100 Mb/s. The only unicast packer waits 160 us for each, and ports 1
       to 5 overflow.
     - high
     - Admission is asked before the packer takes a packet, and a port
       whose head packet must wait is passed over so the other ports are
       served.
     - Top-level case ``slow_card`` (five ports at line rate to other
       cards), passes. Top-level case ``slow_share`` (port 1's 64-byte
       frames to the slow card behind port 0's maximum frames to it) passes
       with the admission set-aside of case A36, which bounds that wait at
       12 freed cells plus two for each flush cell (specification, Rates and
       sizes, Admission waits).
   * - C3
     - A core reset clears the sent counts while the far end keeps its
       cumulative limits, so card 5 sees 5,064 credits for 64 places.
     - high
     - After a core reset the scheduler sends no data cell until a SYNC
       control cell has given a new epoch and the far end has answered
       with limits taken from its actual free space.
     - Scheduler unit test of a core reset in mid-traffic and the SYNC
       handshake, top-level ``core_reset`` (SYNC with restart after each
       core reset), both pass.
   * - C4
     - The far end starts a new epoch while ten cells for card 5 are in
       flight. They arrive in the new epoch and leave a permanent excess of
       ten credits.
     - high
     - The scheduler sends SYNC behind its last data cell, and the far end
       issues new-epoch limits only after it receives SYNC, from its actual
       free space.
     - Scheduler unit test of an epoch change with cells in flight,
       top-level ``epoch_change``, both pass.
   * - C5
     - Eight cards stop granting credit with 32 cells each queued, which
       fills the 256-cell buffer, and traffic to healthy cards stops.
     - high
     - A down card's queued unicast cells are discarded and counted, their
       space is returned, and its new packets are dropped at admission.
     - Scheduler unit test of eight stalled cards while a healthy card
       keeps flowing, passes.
   * - C6
     - A packet is looked up to group 7 and waits. The host repoints the
       address and rewrites group 7, which is not busy, and the waiting
       packet is sent to the new members.
     - high
     - A packet is looked up only when it reaches the head of its port and
       is taken by the arbiter at once. Group writes are serialized with
       lookups, and a group named by a packet between lookup and write-back
       is busy.
     - Segmenter unit test (a group with residue answered busy, a flushed
       and dequeued group not busy) and ``tb/group_write`` (a group write
       placed on every cycle of a 124-byte and a 1,020-byte packet's life
       and against a packet held at admission, every write between lookup
       and write-back refused and the packet charged to the old members),
       both pass.

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Unicast request 1029, then multicast requests 6 and 6, all in bank 0.
       The first multicast write is buffered behind the unicast write, and
       the second reaches the write port in the cycle the buffer drains, so
       two writes meet on one port. Had the direct write won, the older
       buffered copy would later overwrite it and lose the residue.
     - high
     - A multicast write goes into the write buffer whenever the unicast
       packer writes that bank or the buffer is not empty.
     - Both Murphi models (``make model``, the plan as written kept as a
       counterexample target), residue stress replay ``protocol_plan`` and
       ``pipeline_plan``, all pass.

Changes after the review
------------------------

Later changes reduced the core's logic and wiring so that the image could be
routed. The two residue read paths were merged into one, with one SECDED
decode (A1). The packers share one row bus from the port buffers instead of
a six-way row select each (A2). The packer keeps no residue in W and holds
its three slot residues in a register file with one write port, and the
returned residue is no longer masked byte by byte (A3 to A5). The store
refuses a read that would meet a pending write instead of forwarding the
pending row, and its multicast writes pass in order through one buffer that
the three banks share (A6 and A7). The cases below were worked through the
changed design in the same way.

A later change registered the admission request, kept each group's class in
a protected word beside each way, sent a lost SYNC again, read the slot
counts as a pair and released most clock domains through reset copies.
Cases A8 to A14 were worked through that change. A still later change read
the lookup's address table through the DP16KD output register, so a lookup
is answered three cycles after its request, passed the receive bridge words
through a two-entry register stage, and gave each fabric lane its own copy of
its slot bytes and strobes. Cases A15 to A19 were worked through it.

Cases A20 to A26 were worked through three changes after that: the trace
MODE register, whose bit 0 starts a capture on its trigger header, the
board reset of the credit receiver's MESSAGES_LOST counts, and a lookup
compare stage that takes CLASS_MAP and MISS_ACTION as they stood at the
request. Arm and stop writes against MODE, a core reset with MODE 1 and a
TRIGGER_COUNT of 0 in MODE 1 were worked through the RTL by reading and
gave the outcomes that the trace pages state, so they are not listed.

Cases A27 to A34 were worked through two later changes. The SDRAM
controller registers its readout ring arithmetic in two steps and takes no
readout request in WRITE_CLOSE (68e5a61). The credit receiver keeps a start
flag in each deskew queue entry with registered filled flags, and its core
clock side leaves reset through two copies in a chain (9996852). Cases A27,
A30 and A32 found no fault in the RTL and say what was checked.

Case A36 came from ``connector_pull``, whose timing moved when the register
slices went in between the Ethernet ports and the ingress ports (fddbaba).
A separate review of its fix found a fault in it, and the fix was taken
out again. Cases A37 to A39 were worked through the admission set-aside
that replaced it (5c0fa3a). Cases A40 and A41 were found in the credit
receiver's phase training and A42 to A44 in the other changes after release
1.0 (the scheduler's class check and far-end message rate, the trace
writer's hold, the SDRAM row closed after every reset, the ingress port's
count of cut frames). Those that found no fault were the writer's hold
against bursts and wraps, the SDRAM set-up flag under every reset, the
lane skew refusal and its time stamps, the MESSAGES_LOST rule and the cut
word's classification. Case A45 was found in the proof of the set-aside's
bound for a small packet, and its fix added the follower's set-aside. Case
A47 was found in the budget of a credit outage, worked for
``connector_pull``. Cases A48 to A50 were worked through the check of kept
taps (0ea32a9) and the outage budget (b5fa290). The check found no fault
with lane 1 half a bit or a whole bit later, with a lane out of alignment
or taking bad code during the check, with character errors right after a
check that passed, with a board reset after one, and with taps 6 and 118,
whose checks reach taps 0 and 124 and no further (``tb_credit_check``). The
outage steps and the ``connector_pull`` rows of the budget recompute to
the figures given.

Cases A51 to A54 were worked through the host clock change (7105eb9 to
01c7d09), which clocks the host domain from the upper left PLL and holds it
in reset while that PLL is unlocked. These found no fault: the USB FIFO
budget recomputed by hand from its rows for both edges, outputs, driver
enables and inputs (margins 0.44, 0.35 and 0.31 ns for setup and 6.30, 6.34
and 4.38 ns for hold, phases 1.98 to 2.64 ns, terms up to 1.38 times), the
host PLL settings (60 MHz reference and PFD, VCO 600 MHz, CLKOS 11 eighths
of the VCO period after CLKOP, 2.29 ns), the RGMII transmit budget with its
reference over general routing (TXC and the data come from one PLL, so the
reference's phase and jitter reach both alike), the crossing structure of
the packed image with the host domain on the PLL output, the pin plan (a
dedicated route for ``usb_clk`` and ``crd_clk``, one supply a bank) and the
first access after the host domain leaves reset (``alone_host_clock``).
The Domain resets table still said that only a board reset resets the host
domain, and now names the PLL as well. The PLL's static phase offset,
jitter, duty cycle and lock time, and whether its LOCK falls when ``usb_clk``
stops, could not be checked, because no ECP5 PLL data sheet figure was in
hand, so the simulation model's 32 reference periods to lock and 1.5 periods
to drop it stand in for them.

Cases A55 and A56 were worked through the late clear of a popped queue's
flag in the cell buffer and the second register slice of each Ethernet port
(8570de3). The RTL showed no fault. The random equivalence run did not
reach every case that it was meant to show, and that is case A56.

Cases A57 to A59 were worked through the change that lets each side of a
crossing FIFO or status snapshot take the other side's reset on its own
edges (d7bda61, e5bcba0). These found no fault: a reset of either side
alone and of both together, a read reset while the write clock is stopped
and released before it returns (the write side transfers on the two edges
after the clock returns, and what it takes is discarded and counted), a
write reset while the read clock is stopped (the read side offers at most
two words of the old run when its clock returns), a clock that returns in
the middle of the hold, back-to-back pulses shorter than the synchronizer
depth, which the hold joins, the released flags, which are never set
before their side is cleared, both levels and ``write_open``, and the
first transfer after each reset. The opening times recompute to the
figures of the Reset timing table (104 and 140 ns for the bridge FIFO at
d7bda61). A
status snapshot cannot be loaded again before its target takes a source
reset, because that takes at least 40 ns in ``crd_sclk`` and the target
takes the reset within two core cycles. The fabric transmitter's cell FIFO
slices were not worked through.

Cases A60 to A62 were worked through two later changes: the credit lane
that keeps a confirmed character boundary against a comma found elsewhere
(f2fb346), and the fab_tx reset taken on ``fab_sclk`` edges in place of the
unreset lane word stages (a0e8d60, 0ffb829). These found no fault: a false
comma off the boundary of an aligned lane, the hold after a delay move
against the pipeline's delay in simulation (three cycles to spare, the
IDDRX2F's delay on the device assumed), the 24 settle cycles of each sweep
position against the far end's comma spacing, the sweep's judgement of a
position where a step moves the stream by a bit, the check of kept taps,
the recovery of a lost link without a core reset, the deskew refusal when
one lane realigns late, requests of two, three and nine edges at every
cycle of a slot, 1 ns glitches through a release synchronizer, the far end
whose lanes trail the clock by 2 UI, the restart after a loss of lock, a
lock loss in mid-cell, a core reset together with a fab_tx reset, the cell
FIFO's reset order, the pin levels and the first word after the release.
No register of the fab_tx domain is cleared part way through a cycle by the
request.

Cases A63 to A67 come from the scheduler's resume at each counter's own
message (0c78ebc): A63 from its Murphi model, A64 from its planted runs and
A65 to A67 from a review of the specification and the RTL that worked the
cases through it. The review found these to hold: a message of the old
epoch left in the credit receiver's FIFO, a link lost between the answer
and some counters' first messages, a link lost in the wait state with the
answer taken while it is down, a group cell with a member not yet refreshed
or gone down, the signed compare with limits and sent counts cleared to
zero, a limit more than 32,768 ahead (it cannot arise), a lost SYNC or
copy, the restart flag, a far end restarted during an outage, the order of
SYNC, CARD_DOWN and data cells, a down card's advancing message, and every
row of the Credit outage table on its own terms. It also found the README's
known issue 25 out of date, which is now corrected.

Cases A68 to A72 were worked through the hold of a waiting card after an
error on the credit link (81077fb), with the RTL of 7e32b6b beside it. The
cases ran in copies of the scheduler testbench and of ``tb_credit_errors``
with two and three classes, and are not yet in the repository. These held.
In 612 error cases on a trained link, every lost message was reported on
``credit_error`` no later than the core cycle in which it would have been
offered, reckoned from the message before it, 0 to 8 cycles ahead of that
cycle and 5 to 13 cycles ahead of the next message delivered. The cases
flipped every bit of every character of a message and of the idle column
after it on either lane, three times over, and sent bursts of 2 to 9
characters from a start, from the last data column and from the idle column,
and 388 messages were lost with the link up. The doubt is set on the core
edge after the report and a message is taken two edges after it is offered,
so no period can end between a lost message and its doubt. Bursts of four
characters or more retrain the lanes and the link falls. A burst across the
end of one message and the next start loses two messages for one step of
``MESSAGES_BAD``, which the doubt of every card covers. A core reset alone
and a crd_rx reset alone each give one report without a line error while the
count is not a multiple of 16, so every card is in doubt when data resume. A
card's doubt then ends within one refresh period of its cells starting to
wait, before 7/8 of ``DOWN_TIME``. Worked by reading, a message dropped when
a lane loses alignment is not reported, but ``credit_link_up`` falls before
it could have been taken and the link state clears the strikes. A report in
the sweep, learn, flush or wait state carries its doubt into the run state.
A live card that waits only for the counter whose message was lost stays up,
and A65's cases ``first_message_lost`` and ``refresh_message_lost`` pass on
81077fb when their loss is reported, where they fail on 7e32b6b. A loss in
the link state, after realignment, was worked by reading only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Both packers read in every cycle they can, on different banks. With
       one read path the multicast read could wait behind every unicast
       read, or be granted after a write it should have forwarded.
     - medium
     - The unicast packer reads at most every second cycle, so the
       multicast read waits at most one cycle. The search for pending
       writes runs one cycle after the grant, as before, so a read granted
       late sees the writes up to its own grant.
     - Both Murphi models (one bank, so one read port serves both packers),
       residue stress (30 cases), segmenter unit test and top-level CI
       cases, all pass. The full-length runs after the change are in the
       README status.
   * - A2
     - Both packers stream long packets from different ports at once. With
       one row bus, one packer could hold the bus and starve the other, or
       the two together could fall below line rate.
     - medium
     - The fetch units take turns when both ask, and only a beat that reads
       a row waits. The bus carries 1.6 GB/s against the 750 MB/s of six
       ports.
     - Segmenter unit test (25 cases), residue stress (30 cases), top-level
       CI cases (4) and the full-length runs (64-byte frames 9.498 M cells/s,
       mix 11.043 M cells/s, 2,000-byte frames, no loss), all pass.
   * - A3
     - A group's write is stalled in W behind a full write buffer when the
       group's next packet reaches R. With no residue in W the read gets the
       write from the store but the old sequence from the queue-state table,
       so two cells would carry one sequence number.
     - high
     - A youngest match in W holds the request in R until W has left, and
       the request then reads residue and queue state together.
     - Pipeline model clean with the hold and failing without it
       (``pipeline_read_beside_write``), residue stress (30), segmenter unit
       test (25), group write (15), top-level CI (4) and review (15) cases.
   * - A4
     - A store answer arrives in the cycle in which a waiting slot must copy
       the residue of E, and the three slot residues have one write port.
     - medium
     - The answer is written first and the copy a cycle later. Reads come at
       most every second cycle, and E cannot change while a copy waits,
       because nothing leaves S while E is valid.
     - Alternating-queue cases of the unit and top-level testbenches,
       residue stress (30), full-length runs.
   * - A5
     - Without the byte mask on returned residue, bytes past the fill would
       leak into the queue's next cell.
     - medium
     - Every residue write leaves the bytes past the fill zero (beats are
       masked past their length, the merge writes up to the new fill, a
       flush writes zeros), and a double error clears the entry.
     - ``tb/models/residue_tail_check.v`` in the unit, stress and top-level
       testbenches stops a run on a non-zero byte past the fill, and stops
       it on a planted flush of ones.
   * - A6
     - A group's last write waits in the write buffer behind a unicast write
       to its bank when the group's next read is granted. Without forwarding
       the read would take a stale row, or read the row in the cycle it is
       written and get undefined data.
     - high
     - The store refuses a read while its own side has a write of the row
       requested, staged or buffered. The packer retries, and the buffer
       drains in every cycle in which the unicast stage leaves the bank free.
       A read granted after a bank write sees its injected error, as before.
     - Protocol model (``protocol_skip_buffer`` caught), pipeline model
       (``pipeline_skip_buffer`` and ``pipeline_compare_skips_write`` read
       undefined data), store stress (5), residue stress (30), segmenter
       unit test (25), group write (15), top-level CI (4) and review (15).
   * - A7
     - With one multicast row per cycle, a group's write to bank 0 is blocked
       by a unicast write while another group's write to bank 1 follows.
     - medium
     - Every multicast write passes in order through the two-entry buffer
       that the banks share, and only its head is written. A write is not
       taken while the buffer is full and its head is blocked.
     - Protocol model (the plan as written is still a counterexample), store
       stress (``store_buffer_full``, ``store_random``), residue stress with
       no write stall in any case, top-level cases.
   * - A8
     - The scheduler sends SYNC A (epoch 141, restart clear) to a far end
       that acts on a SYNC 10 us after it arrives, and a core reset follows
       60 cycles later. The new core learns epoch 140 from the far end, which
       still holds A, and sends SYNC B (epoch 141, restart set), which the
       lanes lose. The far end then acts on A and answers with epoch 141 and
       synced set. The wait state took that as the answer to B, cleared the
       restart flag and sent no copy, so the new core's sequences started at
       0 at a far end that expected the old ones, and every card lost
       traffic.
     - high
     - The far end's credit messages carry a restarted flag (byte 1, bit 6),
       set once a SYNC of its epoch has carried restart. While the restart
       flag is owed, the scheduler takes only answers with it and ignores
       the others, so the copies of B go on and the far end restarts its
       sequences on the first one that reaches it.
     - Scheduler case ``old_sync_answer`` (fails on the RTL before f295e2a,
       passes), Murphi SYNC model with the sweep no longer waiting for the
       old core's cells (clean, and ``sync_old_answer`` without the flag
       caught), far-end model tests, top-level ``core_reset``,
       ``epoch_change`` and ``lost_credit_link``, all pass.
   * - A9
     - Bits 0 and 2 of group 7's class word (class 1, 0x35) flip in the way 0
       array and give 0x30. The majority rule read class 0, which is a valid
       class, so the next packet of the flow was admitted as class 0 and
       completed the residue into a class-0 cell. Strict priority sent that
       cell ahead of the group's class-1 cell that was still waiting, and
       the far end saw the group out of sequence. For each class word, 4 to 8
       of its 15 double errors decode to another valid class.
     - high
     - A class word with a double error gives no class. The lookup answers
       drop, counted in CLASS_UNCORRECTABLE and DROP_LOOKUP, for a hit in
       the way whose array has the error, and for every miss while the
       default group's class was read with one, until the group is written
       again.
     - Lookup cases ``class ECC`` and ``class double error in one array``
       (the latter fails on the RTL before f295e2a, passes), lookup out of
       context at 73.14 and 72.28 MHz (``runs/lookup-ooc``). No top-level
       case plants a double error in traffic yet.
   * - A10
     - The interface document said that the arbiter asks admission for one
       of several ready ports every two cycles. With the registered request
       it asks once every three cycles (16.7 M/s).
     - low
     - The row gives one request every three cycles.
     - Document corrected.
   * - A11
     - The packing time of a maximum packet was given as 3 + 9 + 63 cycles
       (1.50 us) from admission. With the registered request it is 4 + 9 +
       63 cycles (1.52 us), which still ends well before the 2.75 us in
       which its 33 cells are sent.
     - low
     - The text and the derivation use 4 cycles.
     - Document corrected, ``doc/derivations/budgets.py``.
   * - A12
     - The segmenter document gave the worst-case cell count
       ``floor((length + 67) / 64) + 1`` as 4 to 33. A 64-byte frame gives 3,
       so a checker that trusted the range would refuse legal requests.
     - low
     - The range is 3 to 33.
     - Document corrected.
   * - A13
     - The reset order after a board reset gave two clock edges for the
       host, eth_tx, core, sdram, fab_tx and crd_rx domains. A domain that
       leaves reset through copies is released on the third edge, after the
       two synchronizer flops and the copy.
     - low
     - Three edges for the copied domains, two for core and the receive
       domains.
     - Document corrected.
   * - A14
     - A merge left the old lane-to-lane skew table (0.78 ns in total, no
       longer the specification's budget) and a bare separator line in the
       fabric document, which docutils read as the underline of a section.
     - low
     - The old table and the separator are removed, and the section points
       to the specification's Fabric lanes budget.
     - Document corrected.
   * - A15
     - The arbiter's drain before a group write waited for the two lookup
       stages of the old latency. A lookup of an address in group 7 that is
       in its third cycle when the check reads the group's state is not yet
       a ready port, so the check finds the group idle, the write changes
       the class, and the packet is admitted with the new class behind cells
       of the old one.
     - high
     - The drain waits for all three lookup stages.
     - ``tb/group_write`` and ``tb/segmenter`` pass. The segmenter case
       ``group writes against a lookup of the group`` places the group's
       lookup in each of its three cycles at the request and expects busy.
       A copy of the arbiter whose drain leaves out the third stage passes
       it, and so does one whose drain waits for no lookup stage, because
       the check also counts ready ports in every cycle from the table read
       to the answer. The latest lookup, requested in the cycle of the
       request, makes its port ready by the answer cycle, so the case as
       written cannot occur in this RTL. A copy whose check counts sent
       ports only fails it.
   * - A16
     - A host read of the address table captured the row one cycle after the
       read, which is now the cycle before the row leaves the output
       register, so the host would read the row of an earlier lookup.
     - medium
     - The read waits one more cycle before the capture.
     - Lookup case ``hits in both ways`` (entry read back).
   * - A17
     - The lookup answer arrives a cycle later, so a port spends one more
       cycle between its head and admission. A 64-byte frame arrives every
       33.6 core cycles at line rate, and the six ports need 8.9 M lookups/s
       of the 50 M/s, so the rates hold.
     - low
     - None needed.
     - Full-length runs of ``make -C tb/top full``.
   * - A18
     - A fabric lane now reads its bytes from a copy made one cycle after the
       slot register. The first column of a new slot reads the copy two
       cycles after the slot is loaded at the earliest, and the last column
       of the old slot reads it in the cycle of the load, so both see the
       right slot. A copy made with an enable at the slot load would have
       cost a second wide enable net.
     - low
     - None needed.
     - ``tb/fabric`` and the top-level cases, which compare every cell at the
       far end.
   * - A19
     - With the three-cycle answer the class arrays are read two cycles after
       the request. A group write is applied in its acknowledge cycle, so a
       lookup requested in the cycle before the acknowledge read the new
       class, where the lookup's rule for reads that meet a write gives it
       the old one.
     - medium
     - The class arrays are written a cycle after the group table.
     - Lookup case ``reads around a group write``, with a lookup in each
       cycle around the acknowledge (fails on the RTL of 62033cf, passes at
       1a65395).
   * - A20
     - MISS_ACTION sends misses to group 88, of class 1, and the host
       writes group 88 with class 0. A miss requested in the acknowledge
       cycle of that write is answered with class 1, because the compare
       stage takes the default class as it stood at the end of the request
       cycle, and the write changes it at the end of that same cycle. A hit
       of group 88 requested in that cycle takes class 0 from the class
       array. The lookup page gives the new class to every lookup requested
       in the acknowledge cycle or later. The default group's double-error
       flag takes the same path.
     - medium
     - Fixed in aac7e0a. When a write of the default group is applied in
       a lookup's request cycle, the settings stage takes the class and
       flag that the write gives. The segmenter holds its arbiter in the
       acknowledge cycle, so no lookup met the write through it in normal
       use.
     - Lookup case ``default group write against misses`` passes at
       aac7e0a, 17 of 17. It failed on the RTL of 6b2d645, 16 of 17: the
       misses requested in the acknowledge cycles at 126.52 us (class 0
       written) and 126.84 us (class 1 written) were answered with class 1
       and class 0.
   * - A21
     - The lookup change applies a CLASS_MAP write from the lookups
       requested in its acknowledge cycle on, but only the MISS_ACTION
       write was tested. A compare stage that read CLASS_MAP directly would
       give the new map to card lookups requested one and two cycles before
       the acknowledge.
     - low
     - None needed in the RTL. The case is added.
     - Lookup case ``CLASS_MAP write against lookups`` passes. A copy of
       ``lookup.v`` whose compare reads CLASS_MAP directly fails it with
       four wrong classes (15 of 17).
   * - A22
     - MODE 0, headers in consecutive cycles and the record FIFO full.
       Headers 1398 and 1399 are lost, and their marker waits for room when
       the trigger header 1400 arrives. It passes the filter, is lost and is
       counted in that marker, record 1156, but TRIGGER_INDEX reads 1157, a
       post-trigger header. A trigger header that opens its own gap gets the
       marker's number. The trace page names the marker as the trigger's
       record for MODE 1 only.
     - low
     - Fixed in aac7e0a. A lost trigger header gives TRIGGER_INDEX the
       number of the marker that counts it (RECORDS plus a record still
       held), and the trace page says so for both modes.
     - Trace case of a trigger header lost in an overflow passes at
       aac7e0a, 60 of 60. It failed on the RTL of 6b2d645, 59 of 60. The check ``TRIGGER_INDEX names the marker
       that counts a lost trigger header`` sees 1157 against 1156 for the
       trigger at header 1400 (reported 2.77 ms into the run). The triggers
       at headers 1453 and 1506, which open their gaps, and 1559, which is
       recorded, read right.
   * - A23
     - A MODE 1 trigger header that fails the filter. The trace page gives
       TRIGGER_INDEX the next record's number (1), but the unit testbench
       only printed it. The MODE 1 text also allows a lost-records marker as
       record 1, which cannot arise, because nothing is offered before the
       trigger, so the trigger header always finds the FIFO's input
       register free.
     - low
     - The value is checked. The text is left as it is.
     - Trace check ``MODE 1 class 0 trigger: TRIGGER_INDEX 1, the next
       record`` passes, and the planted fault ``mode-index-filtered`` of
       ``tb/trace/faults.sh`` is caught by it.
   * - A24
     - The MESSAGES_LOST count flops in ``crd_sclk`` and the core clock are
       now released from the board reset pin. Before, their releases took
       ``host_reset_n``, a host clock flop, so the crossing check judged them
       as reset releases. Paths from pads are counted but not judged, so a
       copy of ``credit_rx.v`` that resets its ``crd_sclk`` count flops
       straight from the pin passes the hold and crossing checks (69 pad
       endpoints in ``crd_sclk`` instead of 11).
     - medium
     - Fixed in the crossing check: every asynchronous reset pin reached
       from a pad or a PLL lock output must belong to a release
       synchronizer, as it must for a reset launched in another clock.
     - ``flow/hold_ooc.sh credit_rx``, seed 1: the RTL passes, the copy
       released from the pin passes, and a copy released from the core
       clock's count release fails with 24 unsynchronized crossings. With
       the check extended, ``make hold-test`` refuses a planted register
       reset straight from the board reset pin (``pads -> core_clk,
       unsynchronized, pad into an asynchronous reset``).
   * - A25
     - The fabric page's crossing table did not list the board reset pin
       released in ``crd_sclk`` and the core clock for the MESSAGES_LOST
       counts.
     - low
     - Row added.
     - Document corrected.
   * - A26
     - After the lookup change the lookup test table still called the
       MISS_ACTION case failing. The trace page said that TRIGGER_INDEX was
       not checked for a MODE 1 trigger that fails the filter, and that the
       testbench never resets the ``sdram`` domain alone, which its last
       case does.
     - low
     - Text corrected, and the ``sdram`` reset case added to the trace test
       table.
     - Documents corrected.
   * - A27
     - The readout decision now reads the ring counts two cycles late, so a
       request decided within two cycles of a change of the counts would take
       the old ones. The counts move only at a record's last write beat and at
       a decision, and no request is taken in WRITE_DATA, WRITE_STOP or
       WRITE_CLOSE, so the first cycle that can decide after a write burst, the
       first GAP cycle three cycles after the last beat, already sees its last
       record. An ``sdram`` reset holds the counts at zero for at least two
       cycles, and the synchronized request rises two cycles after the release
       at the earliest. The command sequencer and its tRAS, tRCD, tRP and
       refresh counts are not changed.
     - low
     - None needed. The cases are added.
     - Trace cases ``readout requests placed around the end of write bursts``
       (359 requests seen 0 to 7 cycles after a burst's last beat, and 3 at
       ring wraps, seen in the beat that wraps and one and two cycles after it,
       249 decisions lapped) and ``sdram reset in WRITE_CLOSE with a readout
       request waiting`` pass at 9996852, with SDRAM timing kept. A monitor
       checks every decision of the run (409 by the end of the first case)
       against the counts of its own cycle. A copy of the controller that takes
       requests in WRITE_CLOSE fails the monitor, and a copy whose write count
       has no reset fails the reset case.
   * - A28
     - A lapped request (count 65,535, 97 records to jump) is refused, and the
       request falls for one ``sdram`` cycle and rises again. The refusal
       returns the grant to idle two cycles after the decision, so the next
       request is decided on the counts from before the refusal and
       RING_SKIPPED takes the jump twice (194). The one-step arithmetic before
       68e5a61 saw the moved read position. The trace page calls the request
       four-phase but gives no least time for its low phase. The bridge holds
       the request low for at least five host cycles (83 ns) between two
       commands, so it never meets this case.
     - low
     - The controller accepts no request in the two cycles after an accept
       (``accept_history``), so a request raised again at once is decided on
       the new read count, three cycles after the refusal.
     - Trace case ``a lapped refusal dropped for one sdram cycle and raised
       again``: its check ``RING_SKIPPED counts a jump once when the request is
       low for one cycle`` saw 194 against 97 on the RTL of 68e5a61 to
       9996852 (66 of 67), and passes with the fix (67 of 67).
   * - A29
     - The second ``sdram`` reset of the trace run (in WRITE_CLOSE) made the
       SDRAM model report refresh more than eight intervals behind, 17 times.
       After an ``sdram`` reset of a device already set up, the controller
       repeats the 200 us power-up wait and issues no AUTO REFRESH in it (26
       intervals). The SDRAM page said that refresh is never more than one
       interval behind, and the model counted from its first mode register set,
       so the first reset of a run passed only because refresh every 7.5 us had
       gained enough on the schedule before it. The reset discards the ring, so
       no stored record needs those refreshes.
     - low
     - The SDRAM page counts the schedule from the last LOAD MODE REGISTER and
       says why the repeated wait loses nothing. The SDRAM model pauses the
       schedule from a COMMAND INHIBIT after the setup to the next mode
       register set.
     - Trace run 66 of 67 with no SDRAM violation. Before the model change the
       same run also failed the timing checks after the second reset and at the
       end of the run. The planted faults ``refresh-slow`` and ``init-short``
       of ``tb/trace/faults.sh`` are still caught (2 passed, 0 failed).
   * - A30
     - The deskew queue entry now carries its start flag, set from ``{k,
       data}`` equal to K27.7 as it is appended, and the filled flags are
       registered from the next counts. The k-induction proof against the old
       section saw no reset in mid-traffic, no unknown value and none of the
       entries that no reset clears. The filled flags take the same reset and
       the same next value as the counts, an entry is read only while its
       queue's flag is set, the error bit stays out of the start compare as
       before, and no append selects slot 3 while the head pops. Verilator lint
       of the unit is clean.
     - low
     - None needed.
     - A four-state Icarus run of the old and new ``credit_rx`` on the same
       lanes, kept outside the repository. With 21 random events, each a
       crd_rx, core or board reset 0.1 ns to 2 us long at a random phase or a
       new lane 1 skew of up to 12 UI, and with bad CRCs, garbage and bit
       slips, it gave 43,564 columns, 261 lane drops and 6,511 messages with no
       column or output mismatch and no unknown control value. A copy whose
       filled flags follow the counts a cycle late fails it at the first
       column. ``tb/fabric`` passes (the credit receiver 24 of 24 in Verilator
       and in Icarus), and so does ``make -C tb/top x-check`` (2 of 2).
   * - A31
     - The combinational block that decodes the deskew append slots and the
       clocked block that moves the entries both use the integer ``slot`` as
       loop index, so two processes drive it. Yosys reports drivers conflicting
       with a constant on a flop that it made for ``slot`` in ``credit_rx`` (31
       bits against 0, bit 2 against 1), in ``make synth`` at 9996852 and in
       ``proc`` and ``check`` of the unit alone, and neither at the parent of
       9996852. The flop has no load and is removed, and simulation is not
       affected, but the warning is new in a log that CI does not read.
     - low
     - The combinational loop has its own indices (bb37158), and the warning
       is gone from ``make synth``.
     - ``make synth-log-check`` in CI refuses a synthesis log with a
       conflicting driver. It fails on the log of 9996852 (two warnings) and
       passes on the log of the fixed RTL.
   * - A32
     - The credit receiver's core clock side leaves reset through two copies in
       a chain. ``core_reset_n`` is the second flop of the core domain's
       ``sync_cell`` in ``reset_control``, and both copies and every flop they
       reset are in the core clock, so the release is a same-clock path that
       nextpnr times, and the side cannot leave reset before the core. A
       message reaches ``credit_valid`` only some cycles after the message
       FIFO's read side leaves reset, so no message is offered to a scheduler
       in reset. The reset copy check only counts the copies, which is enough,
       because any chain fed from ``core_reset_n`` releases no earlier. The
       clocks page still said that every region of a copied domain leaves reset
       one cycle after its synchronizer, and its release order left out the
       credit side.
     - low
     - Text corrected.
     - ``make reset-copies`` (18 named, 18 distinct flops) and ``make
       crossing-structure`` (PASS, the copy's release into the message FIFO's
       ``crd_sclk`` release synchronizer listed as a reset release, no group
       for the copies) at 9996852. Documents corrected.
   * - A33
     - A core reset is asserted while a good message is at the message FIFO's
       output. The assertion is not timed, and it reaches the credit receiver
       at the lower left through the copies, on a route that took 19.14 ns from
       the core's synchronizer on seed 2 of run V5, plus the copies' reset to
       output delay. If it reaches the scheduler first, then at a core clock
       edge between the two arrivals the FIFO still offers the message, so the
       receiver's delivered count steps while the scheduler, already in reset,
       drops it. MESSAGES_LOST then reads one short of the exact count that the
       specification gives. Had the credit side been reset first, the message
       would have been counted when the FIFO opened again. The window was there
       before the copies, and they keep it on the credit side.
     - low
     - Closed by a rule of the specification (Reset counts), with the RTL
       unchanged. A message counts as delivered at the core edge at which
       ``credit_valid`` is high, so MESSAGES_LOST counts exactly the good
       messages never offered. The scheduler can drop the message offered at
       an edge between the two arrivals of the reset, at most one for each
       core reset while the gap is under 60 ns, because messages reach
       ``credit_valid`` at least three core cycles apart. An exact count of
       the messages that the scheduler takes would need a count kept on the
       scheduler's own reset, inside the core.
     - ``tb_credit_rx`` at 1f56e1c, with a receiver whose core reset follows
       that of a stand-in for the scheduler's message flop by 2 ns. Each of
       nine runs of 30 messages asserts the reset at an offset from a core
       edge at which ``credit_valid`` is high and holds it for 1 us.
       MESSAGES_LOST grows by the messages never offered in all nine, and
       the stand-in misses the one message offered inside the gap at 1.9,
       1.5, 1.0, 0.5 and 0.1 ns before the edge and none at 8.0 and 2.5 ns
       before it or 0.5 and 8.0 ns after it (18 checks, Verilator and
       Icarus). With the stand-in on the receiver's delayed reset, the five
       runs inside the gap fail their miss check, and a copy of
       ``credit_rx`` whose delivered count takes the core reset fails the
       count check of all nine.
   * - A34
     - After a core reset the scheduler sweeps its tables for 256 cycles and
       ignores ``credit_valid`` until ``sweep_done``, while the message FIFO
       opens a few cycles after the reset. A good message that arrives in those
       5.1 us counts as delivered, in MESSAGES_GOOD and in the receiver's
       delivered count, but the scheduler neither takes it nor counts it in
       MESSAGES_IGNORED, and MESSAGES_LOST does not count it either. The
       scheduler's message rules have no row for the sweep state, and the
       interface counts only messages met during the reset. The two-cycle
       release does not change this.
     - low
     - The RTL is kept. A message offered while ``sweep_done`` is low is
       dropped and sets no epoch or limit, which loses nothing that the
       resynchronization needs, because the learn state takes ``E`` from the
       next message and limits come only from answers to the SYNC after it.
       The message rules now have a row for the sweep, and the paragraph below
       them says that MESSAGES_GOOD counts such a message and MESSAGES_LOST,
       MESSAGES_TAKEN and MESSAGES_IGNORED do not (specification, Cell
       scheduler and fabric credits, Epochs and resynchronization). The
       interface's row for a message during a resynchronization and the
       MESSAGES_IGNORED entry point to it.
     - ``tb/scheduler`` case ``sweep_messages`` on the RTL of 5f37db8.
       Messages in sweep cycles 0, 128 and 255 and in cycle 256 give
       MESSAGES_TAKEN 0, MESSAGES_IGNORED 1, RESYNCS 1, ``E`` from the cycle
       256 message and no limit before the answer, 21 of 21 with two and
       three classes and with the FPGA wrappers. A copy of the scheduler that
       judges messages in the whole sweep (MESSAGES_IGNORED 4) and one that
       judges its last cycle only (2) each fail the case, 20 of 21.
       MESSAGES_GOOD and MESSAGES_LOST are outside the unit, and this case
       does not read them.
   * - A35
     - With no traffic, a lap of the multicast queue-state table took 3,072
       cycles where the segmenter page says the scanner reads one entry in
       every free cycle of the table port. The scanner issued its next read
       only after it had judged the entry before, so it read one entry in three
       cycles, and a single stale entry could be 178.1 us old when flushed
       against the 134.2 us that the specification derives (Residue age).
     - low
     - The scanner reads in every free cycle. A stale entry drops the two
       reads behind it, and the scan goes on from the entry after it once the
       flush is issued.
     - ``tb/segmenter`` lap checks: 384, 3,072 and 3,792 cycles against 128,
       1,024 and 1,593 on the first scanner (30 of 33), 128, 1,024 and 1,589
       with the fix (33 of 33).
   * - A36
     - Six ports send mostly to card 12, and its connector is pulled twice.
       Card 12's unicast usage then stays between 33 and 66 cells for over
       80 us. Port 2's head is a 2,000-byte packet that needs 33 free cells,
       and the cells that the card frees go to 3-cell and 4-cell packets of
       other ports, so port 2 was answered wait 428 times and granted twice
       in 82 us, and dropped four frames for want of rows (FRAMES_FULL).
       Card 12's limits kept advancing, so ``DOWN_TIME`` never applied.
     - high
     - A set-aside. The first port answered wait for a card with more than
       3 cells takes every second cell that the card frees, up to its own
       count, and the other ports are granted on the other half. It waits
       for at most 66 freed cells plus the flush cells that arrive meanwhile
       (specification, Rates and sizes, Admission waits). The caps are
       unchanged. The bound first given for a 64-byte frame behind it was
       false (case A45). A hold that left the other ports for the card out of
       admission (c642fae) broke C2 and was taken out (b1ccabc).
     - ``connector_pull`` passed 61 of 61 at all ten pull timings (13 to 17
       us with 10 and 12 us down) at 85ae415, where five of ten fail on
       release 1.0 (df05014). At b69f1e0 and later all ten fail again, 56 of
       61, with the same drops with and without the follower of case A45,
       so a change outside the set-aside moved the case, and it is not yet
       found (``runs/admission-pair``). With the class rule and the shared
       limit of cases T1 and T5 all ten still fail 56 of 61, with fewer
       drops at the 10 us settings (``runs/class-admission``). ``tb/segmenter`` case of large packets at a busy card's
       cap passes, longest wait 293 cycles against 648 (1,598 on release
       1.0). ``tb/scheduler`` cases ``admission_share`` and
       ``admission_multicast`` pass, longest large wait 65 and 64 cells sent
       against 70, where the scheduler of release 1.0 starves it (3,216 and
       1,071). ``slow_share`` passes. These ran on the two-class image
       without the phase training. The three-class image with the training fails all
       ten pull timings at b69f1e0 (56 of 61 at the committed one, ports 1
       to 3 dropping frames), and without the training fails 16/10 (README,
       known issue 25).
   * - A37
     - With every wait answer opening a set-aside, the 3-cell requests of
       five ports took it in turn ahead of a sixth port's 33-cell request,
       which waited for 91 cells sent in ``admission_share`` against 70.
     - medium
     - Only a request of more than 3 cells opens a set-aside. Requests of 3
       cells are the smallest, so no size difference can starve them.
     - ``tb/scheduler`` case ``admission_share``, longest large wait 65 cells
       sent with two classes and 66 with three, passes.
   * - A38
     - The host writes ``UCAST_CAP`` 32, below a maximum packet's 33 cells,
       while such a packet owns a card's set-aside. The set-aside grows to
       33, above the cap, and every other port's request for the card waits
       for good.
     - high
     - A set-aside opens only for a request that fits under the cap, and
       closes when a cap is written below its count.
     - ``tb/scheduler`` case ``admission_low_cap``, 338 small packets granted
       after the write, passes. On a copy that keeps the set-aside open it
       grants none and fails.
   * - A39
     - Five ports of 3-cell packets compete for the half of the freed cells
       that the set-aside leaves, and the port visited first after room
       appears wins. With the far end's drain in step with the round robin,
       one port waited 384 cells sent in ``admission_share`` (95 on the
       scheduler of release 1.0).
     - medium
     - Open in part. With the follower's set-aside of case A45 the
       competing 3-cell ports take the follower's place in the order of the
       round robin, so a port waits behind at most four other followers, but
       no bound in freed cells is derived (specification, Rates and sizes,
       Admission waits).
     - ``tb/scheduler`` case ``admission_share`` prints the figure, 30 cells
       sent with three classes and 31 with two (190 and 384 before the
       follower), and no check applies to it.
   * - A40
     - A credit lane whose passing window is wide. With 25 ps taps, a
       sampling instant 1,650 ps after the data edge and 200 ps of invalid
       data, only positions 15 and 16 fail, so every passing run starts at
       position 0 or reaches position 31, and the training repeated its sweep
       for good with CREDIT_TRAINING reading taps 126 and runs 0. A run
       inside the sweep needs one bit and the widest window, more than the
       3.1 ns swept, while the budget checked the narrowest. At 20 and 18 ps
       taps a 0.5 ns failing region failed at 21 and 36 percent of board
       phases.
     - high
     - A run that touches an end of the sweep is taken, its tap in the
       middle of the run. The budget scans every board phase and window from
       the narrowest to one bit less one position through the rules, and
       closes for taps of 17 to 34 ps. CREDIT_TRAINING is written only when
       both lanes have a run.
     - ``tb_credit_training`` links 2 and 3 (failed on 27910b8, pass at
       ebc003c), its checks of CREDIT_TRAINING in the first sweep and after
       a refused one, and the top-level case ``credit_wide_eye``.
   * - A41
     - Credit lanes that carry no valid code until position 29 of the first
       sweep. The training took positions 29 and 30 (tap 118), 67 ps from
       the invalid time, and after the budget's 0.10 ns drift the link stayed
       up and delivered 1 of 69 messages with MESSAGES_BAD unchanged,
       because alignment was kept and a message whose K27.7 is corrupted
       never starts.
     - medium
     - A run under four positions is refused and the sweep repeated. Four
       character errors on a lane inside 1,024 cycles start a new training.
       An errored character between messages counts in MESSAGES_BAD, except
       after a dropped message until the next clean control column.
     - ``tb_credit_training`` link 4 (failed on 27910b8, passes at ebc003c),
       and link 5, whose receiver takes a run of two positions and must
       train again from the errors and count them (fails without either
       rule).
   * - A42
     - A far end whose last credit message before a pause arrives during the
       scheduler's 256-cycle sweep after a core reset. The scheduler waits
       in its learn state for the next message, and no document bounded when
       it comes. In learn and flush a message of class 3 (2 and 3 with two
       classes) gave the epoch, so the SYNC carried an epoch the far end
       never used.
     - medium
     - Learn and flush take the epoch only from a message of a class below
       ``CLASSES``. The far end must send a message at most 1.0 us after the
       one before and every counter within 64 us (specification, Credit
       link), which bounds the first SYNC to 8.88 us after the reset. The
       Murphi SYNC model takes the far end's unprompted messages and
       deadlocks without them (mutant ``sync_no_refresh``).
     - ``invalid_class`` at the scheduler and the top level (fails on
       release 1.0, passes at 84445cf), ``sweep_last_message`` at both
       levels (SYNC 377 cycles after the reset against 380, and 7.753 us
       against 8.88 us), ``make model``.
   * - A43
     - ``+crd_offset_ps`` and ``+crd_invalid_ps`` had no effect at the top
       level in Verilator, because ``top_tb`` set the far end's timing at
       time 0 and the model's own initial block loaded its defaults after
       it. ``short_mix`` with 817 and 200 ps passed 46 of 46, with the
       training seeing clean edges.
     - medium
     - The timing is set a step after time 0.
     - ``credit_wide_eye`` and ``lost_credit_link_trained``, each of which
       fails on a receiver that does not train.
   * - A44
     - ``host_paths`` probed 0x5007 as an unmapped fabric status offset after
       CREDIT_TRAINING took that address, and failed 1 of 97 checks.
     - low
     - The case probes 0x5008.
     - ``host_paths`` 97 of 97.
   * - A45
     - The bound of 12 freed cells for a 64-byte frame behind the owner of
       a set-aside is false. With a cap of 66, an owner of 4 cells and a
       port of 3 cells, the owner's grant leaves the usage at 66 and its
       next wait reopens the set-aside. Over the next four freed cells the
       usage is 65 to 62 and the set-aside 1, 1, 2 and 2, so the 3-cell port
       never fits and the owner fits at the fourth. The proof allowed for
       one owner grant only. In ``admission_pair`` a 3-cell packet waited
       3,835 cells sent behind a 4-cell owner at a drain gap of 100 cycles.
     - high
     - A second set-aside per card for the first port that waits with 3
       cells. The owner and the follower take alternate freed cells, and
       each keeps its set-aside across the other's grant. A holder of ``k``
       cells waits for at most ``2k`` freed cells plus two for each flush
       cell, 6 for a 64-byte frame, whatever the owner's size (specification,
       Rates and sizes, Admission waits). A follower of any size was tried
       first and not kept, because it holds back the 64-byte frames of
       other ports. Ports of 4 to 32 cells behind a smaller owner are case
       A46.
     - ``tb/scheduler`` case ``admission_pair`` at six settings (4- and
       5-cell owners at drain gaps 8, 100 and 300), longest 3-cell wait 4 to
       5 cells sent against 16, with two and three classes. Before the fix
       (b69f1e0) the four settings then in the case failed, with waits of
       19, 3,835, 21 and 3,798 cells sent. The admission model's worked case
       gives 5 freed cells with two holders and no grant with one.
   * - A46
     - The starvation of case A45 holds for any port of ``m`` = 4 to 32
       cells behind an owner of fewer than ``2m`` cells, which fits first
       after each of its own grants, for example a 2,000-byte frame behind
       a stream of 4-cell packets from another port.
     - high
     - Open. The follower's set-aside covers 3-cell requests only (case
       A45).
     - None yet.
   * - A47
     - ``connector_pull`` pulls the connector twice, 16 us apart. Each pull
       stops the credit clock for 10 us, and the receiver then sweeps its
       phase for 19.16 us before the SYNC and the refresh of every counter
       (38.4 us at the testbench's far end). Two such outages need 142.2 us
       of line time in the port buffers, where ports 1 to 3 hold 132.8 us of
       their frame mix, and the fabric's 7.3 percent spare regains only
       1.3 us between them. Ports 1 to 3 dropped 2, 6 and 1 frames.
     - high
     - Open in part. After a domain reset or a loss of alignment the
       receiver first checks the taps of the last training at five
       positions around them (four at 0ea32a9, case A48), 6.32 us, and
       sweeps only if a lane fails one (specification, Credit link, Sampling
       phase training). The two outages then need 116.5 us (Rates and
       sizes, Credit outage).
       At the far end's refresh limit of 64 us they need 155.1 us with no
       training at all, so no training rule rides through two pulls that
       close. With the check the case still drops 1 to 3 frames on ports 1
       and 2 after data resumes, because the ports whose heads need 33 cells
       of card 12 take one grant each in turn and ports 1 to 3, with the most
       2,000-byte frames, are drained little faster than they fill (cases
       A39 and A46). The scheduler now resumes each counter at its own
       message of the epoch (specification, Scheduler and credits, Resuming
       data, 0c78ebc), which takes up to 38.4 us off each pull at the
       testbench's far end. The case passes, and the two sweep settings 13 us
       before each pull still fail: the first pull catches no cell for card 12
       in flight, and port 2 drops 1 and 4 frames after the second pull.
     - ``tb_credit_training`` link 6, crd_rx reset alone with the timing
       kept and then moved half a bit, link up 5.840 and 23.100 us after
       the release (17 of 20 on the receiver of af7d89d, 20 of 20 at
       0ea32a9). ``tb_credit_phase`` retraining after a loss of 1,072 cycles
       through the check at every offset (438 and 507 of 507).
       ``lost_credit_link_trained`` link up 5.832 us after the outage.
       ``connector_pull`` 57 of 61 (56 before), 62 of 62 with the resume of
       0c78ebc; ``connector-sweep`` 8 of 10 there (0 of 10 before), the
       settings 13 us before each pull at 58 of 62.
   * - A48
     - A far end 0.10 ns later after a crd_rx reset, such as another card
       or a far end whose own PLL locked at another phase, with the
       narrowest window of the budget (1,107 ps invalid, taps 48 to 69
       passing). The check keeps tap 54, 6 taps from the lower edge, where a
       sweep takes tap 58. After the 0.10 ns drift the kept tap is 2 taps
       (0.05 ns) inside the window, half the smallest margin of 0.10 ns that
       the budget gives (Interface timing budgets, Credit receive), whose
       tap lies within half a position of the middle. With taps of 17 ps,
       the smallest that the budget allows, 2 ps are left.
     - medium
     - Fixed (50461b1). The check judges five positions, from 8 taps below
       the kept tap to 8 above, and skips a position below tap 0. A tap
       that passes lies at least 0.20 ns inside the passing region, so
       0.10 ns are left after the drift, the smallest margin that a sweep
       leaves, and the narrowest window shows all five positions while the
       timing is unchanged (Credit link, Sampling phase training, and
       Interface timing budgets, Credit receive). The check takes 948
       cycles (6.32 us) and a failed one 663, 81 more each. Every outage
       that a check ends is 0.54 us longer, and ``connector_pull``'s two
       pulls need 116.5 us of 132.8 us, 115.5 us before.
     - ``tb_credit_check`` link 0, 28 of 28. The check keeps the taps at the
       same timing, and with the far end 0.10 ns later it fails and the
       sweep takes tap 58, which keeps 4 taps after the drift. On the
       receiver of 0ea32a9 the bench passes 16 of 28, keeping tap 54. Link
       6 checks tap 6 at taps 2 to 14.
   * - A49
     - A crd_rx reset after which lane 1 is half a bit later, so lane 1
       fails the check and lane 0 passes. From the failed check until the
       sweep chooses taps, 19.2 us, CREDIT_TRAINING reads the kept taps and
       runs (0x0e0e1a1a) with bits 31 and 30 clear, where after a crd_rx
       reset it must read zero until a training chooses taps (Fabric status
       registers). A sweep that then finds no run leaves them shown for
       good, so the host reads taps that no training chose.
     - low
     - Fixed (50461b1). The kept taps are loaded into the word only when
       the check passes.
     - ``tb_credit_check`` link 1 reads zero during the check and in the
       sweep after it, where the receiver of 0ea32a9 reads 0x0e0e1a1a.
   * - A50
     - Two outages 16 us apart with 1,793-byte frames on every port. A frame
       takes 57 rows, so a port holds 8 frames (116.0 us), and the six ports
       bring 11.615 M cells/s, so 16 us regain 0.53 us and each outage may
       last 58.28 us, not the 58.4 us that Rates and sizes, Credit outage,
       gives for any frame length. That figure combined the 65-byte hold
       with the regain of ``connector_pull``'s mix. Credit link still gives
       the packet buffers 130 us of line rate, which Packet buffer corrects
       to 115.6 us.
     - low
     - Fixed. Rates and sizes (Credit outage) gives 58.2 us, and Credit link
       and the scheduler's card timeout give 115.6 us. Neither changes a
       conclusion, because 74.2 us and the 100 us ``DOWN_TIME`` are below
       115.6 us and ``connector_pull`` has its own rows. The check now
       takes a ride-through figure unrounded, so it would refuse 58.3 us
       as well.
     - ``doc/derivations/outage.py --check``, 9 of 9, run by
       ``tests/python/test_outage.py`` with no listed miss. The stated
       58.4 us and 130 us failed it before.
   * - A51
     - The host clock change itself. With ``usb_clk`` on the primary
       network, the falling-edge USB FIFO inputs missed setup by 0.38 ns on
       the assumed insertion of 1.0 to 3.0 ns, and a rising-edge sample
       missed hold by 3.56 ns (Interface timing budgets, USB FIFO).
     - medium
     - Fixed (7105eb9). The upper left PLL takes ``usb_clk`` from PCLKT0_0,
       closes its loop through CLKOP on a global of its own and clocks the
       whole host domain from CLKOS, 11 eighths of a VCO period (2.29 ns)
       later. The host domain is held in reset while the PLL is unlocked.
       The budget closes with 0.31 ns on four assumed PLL and global
       figures. The RGMII transmit PLL moved to the lower right corner.
     - ``budgets.py --check`` and ``--self-test``, ``make
       crossing-structure`` and ``make lpf-check`` pass at d2793ea, and
       ``alone_host_clock`` passes 61 of 61 there, the waiting command taken
       3 host cycles after the release. ``flow/io_timing_probe.sh`` (the
       routed reference and feedback, every USB pin on CLKOS) passed in
       ``runs/usb-clock``. Cases A52 to A54 were fixed in b5b3876 and
       6c8b9cf.
   * - A52
     - The host writes RESET with the sdram bit, and ``usb_clk`` stops
       0.10 us into the hold of 64 host cycles (1.07 us) that a RESET write
       applies (Clocks and resets, Register block 0x0000). The host PLL
       drops lock, the host reset clears the held requests at once, and the
       sdram domain leaves reset 0.14 us after it entered. Any domain's
       reset is cut the same way. A core reset can then be shorter than
       the three slots that the exact CELLS_DISCARDED count assumes.
     - low
     - Fixed (b5b3876, 6c8b9cf). Only the board reset clears the held requests,
       and a host domain reset reloads the hold count, so the domains stay in
       reset until 64 host cycles after the host domain leaves reset (Clocks
       and resets, Register block 0x0000).
     - ``host_clock_hold`` passes in ``make -C tb/top host``, the sdram
       reset held 3.78 us (2 us of it with ``usb_clk`` stopped). It failed
       at 4ef6c60 (held 0.14 us).
   * - A53
     - The host writes 0x64 to FLUSH_AGE (0x3001), and ``usb_clk`` stops on
       the edge at which the bridge raises its request to the core. The
       host reset clears the request, address, data and write flag of the
       bridge about 25 ns later, before the router's synchronizer shows the
       request. The router then takes a read of address 0x0000 in place of
       the write, although the register bus crossing rests on the address,
       data and write being held while the request is high (Other clock
       crossings). In the device the 49 cleared flops reach the router's
       capture edge at different times, so it can take a write that mixes
       the two, to a register and with data that the host never sent.
     - high
     - Fixed (b5b3876, 6c8b9cf). The address, data, write flag and tag of the
       core request, and the count and tag of the trace request, take the board
       reset alone and change only while their request is low, so a host reset
       drops the request alone and the far side takes it whole or not at all
       (Other clock crossings).
     - ``host_clock_request`` passes in ``make -C tb/top host``, the router
       taking the write of 0x64 to 0x3001. It failed at 4ef6c60 (a read of
       0x0000).
   * - A54
     - The host sends the first three bytes of a CLOCKS write of
       0x01000200, the bridge takes them, and ``usb_clk`` stops. The host
       reset drops the three bytes, so when the clock returns the bridge
       reads the rest of the write (01 00 02 00) as a new write to RESET
       and takes its data from the next command, a read of VERSION (02 00
       01). It resets rx0 with data 0x00020001, answers 81 00, and never
       answers the read. In traffic that reset drops port 0's frames.
     - high
     - Fixed (b5b3876, 6c8b9cf). A flag that only the board reset clears
       records that the bridge held part of a command. After a host domain
       reset with the flag set, the bridge discards bytes until seven 0xFF
       bytes in a row, which no command holds. The host purges the chip, sends
       the seven bytes and repeats the command when an answer byte is 100 us
       late (Ingress Segmenter Interface, Host resynchronization).
     - ``host_clock_command`` passes in ``make -C tb/top host``, the read
       unanswered until the host sends the sync bytes and then answered
       with VERSION, rx0 untouched. It failed at 4ef6c60. ``tb/host``
       drops the host PLL lock after three bytes of a write and checks the
       same outcome.
   * - A55
     - A pop now clears its queue's flag at the end of cycle 2 from a
       registered head and tail compare, the flag output is masked in cycle
       2, and the occupied table is written in cycle 3, with an enqueue in
       cycle 2 to the emptied queue taking its empty flag from the pop. A
       slip there shows a queue empty with cells in it, which strands them,
       or full with none, which pops an empty queue and frees a cell twice.
       Worked through: a one-cell queue popped with an enqueue to it in
       cycle 0 and in cycle 2, an enqueue in cycle 0 right after an emptying
       pop, a discard, a pop of a down card, multicast heads after a pop and
       after a refill, the free FIFO bypass, and a core reset in cycle 2 or
       3 of an emptying pop followed by the sweep. Each gives the outputs of
       the buffer of 9eae6d8 cycle for cycle. The scheduler registers its
       eligible queues from the flags of cycle 2, where the emptied queue is
       already masked, and pops only in cycle 1, so it never pops an empty
       queue or pops while a dequeue is in flight. The two register slices
       per Ethernet port add a core cycle after the bridge. Every word in
       them has left the bridge, a receive reset's cut word follows them, a
       core reset clears them, and ``isolate`` discards what they deliver,
       so no outcome of a receive reset, a core reset or a lost receive
       clock changes.
     - low
     - None needed. ``arrival_class`` came after 9eae6d8, has no reference
       there and is not compared.
     - ``make -C tb/scheduler equiv`` with the cases of A56, four runs of
       200,000 cycles, 0 mismatching cycles. ``make -C tb/scheduler
       equiv-planted``: copies without the cycle 2 mask, without the cycle
       2 bypass and without ``refilled`` fail it first at cycles 2,006,
       2,974 and 2,838 (40,000 cycles, three classes, seed 1).
       ``tb/scheduler`` 34 of 34 with the pop check, and 25 of 34 on the
       copy without the mask, which pops empty queues in 9 cases. Top-level
       cases ``lost_rx_clock`` (48 checks), ``reset_rx0`` (50), ``alone_rx0``
       (59), ``alone_rx0_cut_short`` (58), ``alone_core`` (69),
       ``short_mix`` (46), ``alternating`` (44), ``multicast_class`` (45)
       and ``core_reset`` (56) pass at 69ccc08, and so does ``make -C tb/top
       x-check`` (2 of 2).
   * - A56
     - The equivalence run under random stimulus counted nothing that it
       reached and never reset. Counted afterwards, the two-class run of
       seed 2 popped no queue of a down card, because the card toggle set
       one card from another card's flag once in 4,096 cycles, mostly on
       cards that held no cells. With the toggle fixed, the same run never
       filled the buffer, so no cell took the free FIFO bypass. A reset in
       cycle 2 or 3 of an emptying pop, which drops the table write of
       cycle 3, was never run.
     - low
     - Fixed. The bench counts eleven cases (Scheduler, Buffer and queues)
       and fails when one is never reached. It toggles a card's own flag,
       half the time on one of the four busy cards, stops popping for 2,000
       cycles in every 50,000 so that the buffer fills, and resets both
       copies four times a run in cycle 2 or 3 of an emptying pop, with the
       sweep counting the phase as the scheduler does.
     - ``make -C tb/scheduler equiv``: the two-class run of seed 2 fails
       with the old toggle (case 6 never reached) and with the new toggle
       alone (case 7 never reached), both with 0 mismatching cycles. With
       both fixes every run reaches every case (Scheduler, Buffer and
       queues).
   * - A57
     - The crossing reset change itself. A crd_rx reset asserted a few ns
       before the core edge at which ``credit_valid`` is high cleared the
       message FIFO's core side at once, so the scheduler and the delivered
       count, which that reset does not reach, could each take or miss the
       message on their own.
     - medium
     - Fixed (d7bda61, e5bcba0). Each side is cleared at once by its own
       reset and on its second or third edge by the other side's (Clock
       crossings of the FPGA units, Reset handshake).
     - ``async_fifo_tb`` 21 of 21 in each of its six forms and
       ``tb_credit_rx`` 161 of 161 (Icarus and Verilator) at 4169a94,
       with the crd_rx reset placed around an offered message.
   * - A58
     - A crd_rx reset of 8 ns, asserted 5 ns after the core edge before
       the one that fetches a message into ``credit_valid``. The core side
       takes the reset on the second edge, so the message is still offered
       and is counted as delivered on the third edge, the edge that sets
       the read released flag. Both cross into ``crd_sclk`` through their
       own synchronizers with no margin. When the delivered count's first
       flop resolves one edge late, the reopening is seen first, so
       MESSAGES_LOST adds the delivered message, and the unanswered count
       wraps to 31, which the next reset adds as well. Before the change
       the core side was cleared at once and the flag came three core
       cycles after the last delivery.
     - medium
     - Fixed (4e85961). Each side's released flag is now reset by the
       side's own reset as well as by the hold, so it is set on the edge
       after the side leaves both resets, with two of its edges between it
       and the last word that the side took. This holds in every
       ``async_fifo``. A side cleared by the other side's reset opens up to
       two of that side's edges later, so the bridge FIFO's write side now
       opens at most 144 ns after the later release (Clock crossings of the
       FPGA units, Reset timing).
     - ``tb_credit_rx`` case ``crd_pulse_with_late_count``, which holds the
       first flop one ``crd_sclk`` edge, 163 of 163 in Icarus and
       Verilator. It failed with MESSAGES_LOST +1 and then +31 for a reset
       that loses nothing before the fix. ``async_fifo_tb`` checks the new
       opening bound, 21 of 21 in each of its six forms, and fails on a copy
       whose read flag is set two edges later (write side open after
       160 ns).
   * - A59
     - The receive clock of a port stops in mid-frame for less than the
       clock monitor's loss time, and a core reset is asserted and released
       while it is stopped. The core reset reaches ``mac_rx`` only as the
       hold and its edge copy, which change together on the second receive
       edge after the clock returns, so the flush never starts. The bridge's
       write side is still cleared on that edge, ``mac_rx`` finds it closed
       at its next word and writes an error word when it opens. The core
       then takes a lone error word and counts a bad frame, where the
       Resets rules say that it sees no word of the frame.
     - low
     - Fixed (4e85961). The flush is taken from the edge copy alone, so it
       starts and ends on the same edges as the bridge's write side reset,
       and ``mac_rx`` now leaves a core reset 4 or 5 receive cycles after
       the release (Ethernet units, Resets). The reset assertion waiver for
       the OR was removed with it.
     - ``eth_port_tb`` case "core reset in mid-frame while the receive
       clock is stopped", 39 of 39 (frames_bad 0). Its two checks failed
       before the fix with frames_bad 1. The rounds around the bridge's
       opening check the later start of ``mac_rx`` and fail on a copy whose
       flush ends two receive cycles later still.
   * - A60
     - With the training on, the far end's lane 1 slips by one bit between
       messages. The lane keeps its confirmed boundary for 16 characters,
       whose character errors start a sweep, so the link returns 19.3 us
       after the slip, where the lane before the change slipped to the next
       comma and kept the link up. The specification said that the link
       returns at the next comma.
     - medium
     - None in the RTL. Two commas at the new offset would leave a whole
       message misframed between them, which costs the same sweep. The
       specification (Credit link) now says that a slip costs a sweep with
       the training on, and README known issue 33 lists it.
     - ``tb_credit_review`` link 0, two checks (link back within 2 us, no
       new training), listed as known misses.
   * - A61
     - A lane without commas for 30 columns, with bit b of the last K28.0
       before the commas return flipped, which forms a comma one bit early.
       The lane frames there and, being aligned, ignores the true commas,
       so the 16 characters that follow start a sweep (183 character errors
       in 25 us, one on the lane before the change). The first comma after
       a delay move has the same window.
     - low
     - Fixed (ca56981). A slip asks for a confirming comma at the new
       boundary, and until one comes the lane still slips to a comma at
       another offset.
     - ``tb_credit_review`` link 1, two checks, failing on f2fb346 and
       passing on ca56981 in Icarus and Verilator.
   * - A62
     - A fab_tx request seen on a single ``fab_sclk`` edge at the unit's
       port keeps the serializer reset high for one cycle. The cell whose
       last word the ODDRX2F took on that edge is counted as sent, so
       ``cells_discarded`` is one short at 2 points of 25. In ``fic_top``
       only a metastable sample of a glitch of the board reset or the PLL
       lock can make such a request, and both reset the core's counts.
     - low
     - Fixed (ca56981). The sent count also takes the serializer resets
       one edge earlier, and counts a cell only if both samples are low.
     - ``tb_fabric_review``, the one-edge request sweep, 17 of 17 after the
       fix, two checks failing before it. ``tb_fabric_tx`` 28 of 28.
   * - A63
     - With every counter refreshed as the condition to resume, the credit
       link is lost in the wait state within about three cycles of the last
       counter's refresh. The flag that every counter is refreshed is still
       set, so the scheduler resumes at realignment without a message, and a
       far end that started an epoch of its own during the outage takes data
       cells before its SYNC.
     - high
     - Fixed (0c78ebc). The scheduler resumes only in the cycle after a
       message taken in the wait or link state with the credit link up.
     - Murphi model ``resume_pair`` clean, its mutant
       ``resume_every_counter`` caught (``make model``, ``make -C
       model/murphi mutant``); ``tb/scheduler`` case ``resume_link``.
   * - A64
     - ``connector_pull`` started the far end's new epoch at each pull
       without arming its check of data cells before a SYNC, so a scheduler
       that resumes at realignment without a message passed 62 of 62 with no
       SYNC after either pull.
     - low
     - Fixed (d907f7e). The case arms the check at each new epoch, with
       2 us for the cells already in flight.
     - ``connector_pull``, which fails that check with the planted resume
       (``runs/credit-resume``).
   * - A65
     - After a SYNC every limit reads zero, so a card with cells queued has
       no credit until its counter's first message of the new epoch, and its
       ``DOWN_TIME`` runs from the resumption. A far end at the 64 us refresh
       limit sends that card's counter last in its round, and the message is
       lost on the credit link. The next comes about 128 us after the SYNC,
       and the card goes down between 88.8 and 101.3 us: a CARD_DOWN cell,
       its queued unicast cells discarded, its admissions answered drop, and
       a further resynchronization at its next message. A live card in the
       run state whose advancing message is lost waits as long, before the
       change too.
     - high
     - Fixed (81077fb, dd53f32). The credit receiver reports each step of
       its error count on ``credit_error``, every counter is in doubt from
       the report until its next message, and a card with a counter in doubt
       keeps its eighth strike for up to four periods (specification,
       Scheduler and credits). The far end's message rules stay as they are.
     - ``tb/scheduler`` cases ``first_message_lost`` and
       ``refresh_message_lost``, whose lost message is now reported, and the
       top-level case ``lost_first_message`` (the card's first message after
       a far end's own epoch lost with a bad CRC, three and two classes, 55
       of 55), all failing on 7e32b6b.
   * - A66
     - The Credit outage steps leave out the flush and the SYNC decision (69
       cycles, 1.38 us) and the first message's transit after realignment
       (0.29 us), and the SYNC round trip counts 13 committed slots (1.08 us)
       that drained during the outage. The upper bounds hold, because the
       refresh runs from the far end's taking of the SYNC, about 1.3 us
       before the answer arrives (``D`` + 74.2 and ``D`` + 86.8 us against
       the stated 74.5 and 87), but the row of a card refreshed first is
       low: about 21.1 us a pull and 40.9 to 41.3 us for two, against 20.5
       and 39.7.
     - low
     - Open. ``doc/derivations/outage.py`` checks the figures on the same
       terms, so it passes.
     - Arithmetic only.
   * - A67
     - Resuming at the first message after realignment needs a far end that
       lost cells to have started its new epoch before that message, where
       the rule before allowed a change up to the last counter's refresh.
       The specification gave this only as a description of the scheduler.
     - low
     - The far end's duty is stated with its message rate (specification,
       Credit link).
     - None. The top-level far end starts its epoch when the connector is
       back, before the link trains, so no case has a far end that changes
       epoch later.
   * - A68
     - Card 9 has cells of class 0 and class 1 queued. The far end holds its
       class 0 space, so that counter is refreshed once a 64 us round with
       its limit unchanged, while class 1 frees cells and its advance comes
       late in each round. Class 1's message of one round is lost and
       reported. The class 0 refresh 301 cycles later is a message of a
       counter that the card's cells wait for, taken without an advance, so
       it ends the doubt, and card 9 goes down 2,272 cycles after the loss
       and 927 cycles before class 1's next message would have come. Its
       queued cells are discarded (4 counted), its admissions are answered
       drop, and its next advance starts a resynchronization. With the
       message delivered it stays up. A member card of a class 1 group whose
       class 1 space is held goes down in the same way when its class 0
       advance is lost. The lost message can belong to any counter, so a
       message of another counter shows nothing about it. Card 9 goes down
       in the same cycles with two and three classes on 81077fb, and on
       7e32b6b.
     - high
     - Fixed (dd53f32). Each counter keeps its own doubt, set by every
       report and ended only by that counter's next message, and a card goes
       down only once none of its counters is in doubt, or at its twelfth
       strike.
     - ``tb/scheduler`` cases ``held_class_lost`` (class 0 held, class 1's
       advance lost) and ``held_group_lost`` (the group form), both failing
       on 81077fb and passing since dd53f32.
   * - A69
     - Dead card 21 frees no cell and each of its counters is refreshed once
       in 64 us with its limit unchanged. Its refresh comes 5,065 cycles
       (101.3 us) into its wait, in its last period, and one error follows 4
       cycles later. The doubt then lasts until its next refresh, and the
       card is marked down 8,853 cycles (177.06 us) after its cells began to
       wait (179.02 us with two classes), against 104.58 us with no error
       and 110.26 us on 7e32b6b, which does not see the error. With one
       error 4 cycles after each of its refreshes, one a refresh period and
       far below the four in 6.83 us that retrain a lane, it was still up
       after 2.07 ms (2.10 ms with two classes). A port whose head packet
       waits for the card reads nothing, and a port buffer holds 115.6 us of
       65-byte frames (specification, Rates and sizes, Packet buffer), so
       each such port drops frames for every card, and each group of which
       the card is a member stops.
     - high
     - Open, with a bound (dd53f32). The hold now ends at a card's twelfth
       strike, so a dead card is cut out at most 13/8 of ``DOWN_TIME``
       (162.5 us) after its wait begins however many errors come, in place of
       2 ms. One error late in its wait still holds it past the 115.6 us of
       the port buffers. No hold that keeps a live card through one lost
       message at the 64 us refresh period, which needs up to 129.3 us, cuts
       a dead card out within 115.6 us, and the far end's message rules stay
       as they are (README known issue 34).
     - ``tb/scheduler`` cases ``dead_card_errors`` (an error after each
       round, down at the twelfth strike) and ``dead_card_one_error`` (down
       at the first tick after the last of its counters' next messages),
       both failing on 81077fb.
   * - A70
     - No test drives ``credit_error`` into the scheduler. ``tb/scheduler``
       and ``scheduler_equiv_tb`` tie it low, and ``tb_credit_errors`` does
       not check it, so the doubt, its clears and the strikes held at seven
       are not exercised. At 81077fb ``tb/scheduler/run.sh`` (three classes)
       passes 47 of 49 cases, with the three listed checks of
       ``first_message_lost`` and ``refresh_message_lost`` still failing,
       and A65 and README known issue 34 still describe the card going down.
       With the report raised in the cycle of the lost message, both cases
       pass on 81077fb with two and three classes and fail on 7e32b6b.
     - low
     - Fixed. ``send_rounds`` raises ``credit_error`` with each message that
       it loses, and the three listed checks of A65 pass. ``tb_credit_report``
       checks that every bad message is reported before the next good message
       reaches ``credit_valid``, and a copy of ``credit_rx.v`` that delays the
       report by five cycles fails it. The equivalence bench still ties the
       input low, so it compares the unit without errors only.
     - ``tb/scheduler`` (60 of 60 cases, Verilator and Icarus, two and three
       classes), ``tb/fabric`` ``tb_credit_report`` (5 of 5).
   * - A71
     - The specification states the hold in Scheduler and credits, but Rates
       and sizes, Packet buffer, still says that a dead card is cut out
       before a port that waits for it overflows, and the scheduler unit
       page, Card down, marks a card down at its eighth strike with no word
       of the doubt or of ``credit_error``. In Scheduler and credits, the
       sentence that a live card survives one lost message fails in A68. The
       sentence that more than one error in each refresh period holds every
       waiting card up does not describe the RTL either. With one error
       every 500 cycles (10 us, 6.4 in each refresh period) dead card 21
       went down 7,281 cycles (145.62 us) after its wait began with three
       classes and 5,374 cycles (107.48 us) with two, because the hold needs
       an error between each unchanged refresh of the card and the next
       period end.
     - low
     - Fixed (dd53f32). Scheduler and credits states the rule once with the
       bounds of A68 and A69, Packet buffer gives the 9/8 bound and the
       condition under which an error holds a dead card up, and the unit
       page describes the doubt per counter and the twelfth strike.
     - Review of the text.
   * - A72
     - The period in which a card's last advance is taken gives no strike,
       even when its cells wait for a token for the rest of it, so a card
       whose cells begin to wait early in that period goes down up to nine
       periods later. Dead card 21 with no error was marked down 5,229
       cycles (104.58 us) after the first cycle in which its cells waited
       for a token after its last advance on 81077fb, and 5,513 cycles
       (110.26 us) on 7e32b6b. The specification gives 7/8 of ``DOWN_TIME``
       to ``DOWN_TIME``, and the new paragraph on a dead card within
       ``DOWN_TIME`` of its wait, so the margin to the 115.6 us of the port
       buffers is 3.1 us and not 15.6 us.
     - low
     - Fixed in the documents (dd53f32). The specification and the unit page
       give 7/8 to 9/8 of ``DOWN_TIME`` (87.5 to 112.5 us), which stays below
       the 115.6 us of the port buffers. The strike count is unchanged.
     - ``tb/scheduler`` cases ``advance_in_wait`` and ``dead_card_no_error``.

Three unicast classes
^^^^^^^^^^^^^^^^^^^^^

The three-class image (192 unicast queues, 1,216 residue entries) was
reviewed against the specification and interface pages written for it and
against the RTL with ``CLASSES`` 3. The cases worked without a fault were
class 2 under full load (delayed by strict priority, never starved),
throughput with maximum packets in every class to one card, the residue
bank and row map (the divide by three is exact for every entry up to
2,047), both writers on one bank (``tb/residue_stress``), the queue-state
tables at 192 entries, the scanner laps, the credit message's class field
and the single epoch, the class map and group classes, the trace filter by
class, the width of every register that the class count touches, and the
credit round trip over 192 counters.

Case T5 was found when the buffer argument was worked through again for the
fix of T2, with the stalled cards and classes counted as holders of a cap.

The class rule and the shared limit of T1 and T5 were then reviewed against
the specification and the RTL of f8a95de, and cases T6 to T9 were found
there. Each failed in ``tb/scheduler`` with two and three classes and was
listed in its known misses until its fix. Three cases were run without a fault: the
usages at idle after a card went down holding cells of the lower classes
(``usage_idle``), five stalled holders within 231 cells
(``stalled_holders``), and the spacing of admission requests, at least three
cycles, on which the grant's late step into ``TOTAL_USAGE`` relies
(``tb/segmenter``). Maximum packets in every class to one card and the
multicast dequeue's late step into the usages and set-asides were worked
from the RTL only and showed no fault. The figures of Rates and sizes, Cell
buffer and caps, and Admission waits were recomputed and hold, except that
a card's second maximum packet fits under the shared limit only while the
rest of the buffer holds at most 132 cells less the card's own usage, so
the 132 of that section holds once the first packet has nearly left.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Card 5 drains 1.0 cells/us. Port 0 sends it class 2 and port 1
       class 1 at line rate, and port 2 sends class 0 at 0.78 cells/us in
       2,000-byte frames. The card cap of 66 cells is summed over the
       classes and holds packets of two classes only, and admission takes
       whichever port asks when cells free, so the lower classes hold the cap
       and class 0 waits. Each class got a third of the 1,137 cells, and
       port 2 dropped two class 0 frames for want of rows.
     - medium
     - Classes 1 and 2 of a card share 36 cells of its cap, and class 0
       keeps the rest (30 at the reset cap) and counts no set-aside of a
       class 1 or 2 holder. A class 0 maximum packet then waits for at most
       3 freed cells of the lower classes (specification, Admission and
       arbitration; Rates and sizes, Cell buffer and caps). The 36 cells
       take an owner of 33 and a follower of 3. The first form kept half
       the cap (33) for the lower classes, and both set-asides of a lowest
       class card filled while neither fitted, so ``admission_share_lower``
       granted no large packet.
     - ``class_priority_fit`` (ten frames in each lower class, in the
       review set) passes 45 of 45 and fails 42 of 45 on the RTL before the
       fix (faa127d), where port 2 drops a class 0 frame.
       ``class_priority`` delivers all 14 class 0 frames, where port 2
       dropped one on the RTL before the fix (13 of 14 committed). It still
       fails 41 of 45, because ports 0 and 1 drop one class 2 and two class
       1 frames and the case checks for no drop at any port. Under strict
       priority those ports must drop (specification, Cell buffer and
       caps), so the case's check, not the rule, is open, and it stays
       outside the review set. ``tb/scheduler`` cases ``admission_share``
       (class 0 large stream, class 1 and 2 small streams only reported)
       and ``admission_share_lower`` (all in the lowest class, usage at
       most 36) pass with two and three classes.
   * - T2
     - Group 40 is class 2 with slow card 5 (0.174 cells/us) as its only
       member, and group 41 is class 0 with cards 10 and 11 at full rate.
       Both are fed maximum frames at line rate. The shared ``MCAST_CAP``
       fills with group 40's cells, so for 800 us the far end received only
       the slow card's rate of multicast, cards 10 and 11 stood idle, and
       port 1 dropped three frames. Card 5's limits advance, so it never
       goes down.
     - high
     - A multicast usage and ``MCAST_CAP`` for each class, and
       ``MCAST_TOTAL`` (132) for all classes together, so a class whose
       group waits for a slow member holds at most 66 cells and leaves 66 to
       the others. The multicast set-aside is kept per class. One stalled
       card in groups of every class still leaves 58 cells, but two stalled
       cards in groups of two classes then fill the buffer, which case T5
       bounds.
     - ``multicast_cap`` passes 46 of 46 (fails 3 of 46 before).
       ``tb/scheduler`` reads and writes ``MCAST_TOTAL`` and
       ``MCAST_CLASS_USAGE``.
   * - T3
     - The loaded lap check of the segmenter's age scanner estimates the
       lap from the pointer's progress. Placing a loaded unicast case ahead
       of it moved the multicast estimate to 1,600 cycles against the bound
       of 1,593, with real laps, timed on an instrumented copy, of 1,056 to
       1,400 cycles.
     - low
     - Open. The check should time real laps between pointer wraps.
     - The instrumented measurement was a one-off and is not in the
       repository.
   * - T4
     - In ``class_priority`` the port dropped sent frames 11 and 12, and the
       delivery check, which pairs frames by port sequence, reported
       sequences 12 and 13 lost and 11 changed.
     - low
     - Open. The delivery check should pair frames by content.
     - No test yet.
   * - T5
     - With the multicast caps per class of T2, two stalled cards in groups
       of two classes hold 4 x 66 = 264 cells and fill the buffer, so a
       healthy card's cells find no room. In ``tb/scheduler`` case
       ``shared_limit`` (cards 1 and 16 stalled, fed 1-cell packets in class
       0 and through groups 5 and 12 of two classes) the buffer held 256
       cells and healthy card 33 received none in 4,000 cycles with two
       classes. With three classes the buffer filled as well, but card 33
       still received 709 cells (859 after the fix), so the case passes
       there before the fix. A
       top-level form with two slow cards at 0.3 cells/us passed before the
       fix with maximum, mixed and 124-byte frames, and is not kept.
     - medium
     - A grant that takes a card or multicast class above half its cap
       needs ``TOTAL_USAGE`` plus its cells within 165. The cards and
       classes above 33 cells then hold at most 165 together, and four
       stalled holders of any kind at most 198, leaving 58 (specification,
       Rates and sizes, Cell buffer and caps). Five leave 25.
     - ``shared_limit`` passes with two and three classes (card 33 receives
       858 and 859 cells, ``TOTAL_USAGE`` at most 199), and fails with two
       classes on the RTL before the fix.
   * - T6
     - Card 40 is kept busy by a class 0 stream of 33-cell packets, the far
       end freeing a cell every 9 cycles. A lowest class port waits with 33
       cells, owns the set-aside and fills it, because class 0 keeps the card
       above 3 cells. A class 0 3-cell port then waits and follows. Once a
       class 0 entry matches, a request ORs the rooms of every entry of the
       card, so the follower's room is the cap less the lower owner's 33
       cells. It is granted only at a usage of 30, after 35 cells sent
       against the follower's bound of 6 freed cells (16 cells sent in the
       test, as in ``admission_pair``). Meanwhile the
       class 0 ports without an entry see the cap less both set-asides, 30
       cells, and no 33-cell packet fits.
     - medium
     - Fixed together with T7. The entries of a card form a class 0 pair and
       a class 1 and 2 pair, and a class 0 request ORs only the rooms of the
       class 0 pair, which count no lower entry (specification, Admission
       and arbitration). The first form, which kept one pair per card, let
       the follower in at once but granted no class 0 maximum packet at all
       in ``lower_owner_share`` and ``class0_follower``, because the lower
       owner held the owner's place, so it was not kept.
     - ``class0_follower`` passes with two and three classes, the follower
       waiting 6 and 7 cells sent, and fails with 35 on the RTL before the
       fix (9c9f156).
   * - T7
     - The ``admission_share`` streams in class 0 at card 42 (a 33-cell
       stream and four 3-cell streams, a cell freed every 9 cycles), after a
       lowest class port has waited first with a maximum packet. That port
       owns the set-aside but is never granted while class 0 keeps the card
       above 3 cells, and no class 0 port can take the owner's place while
       it is held. The class 0 maximum packet then races the 3-cell packets
       as any other port does, and waited 226 cells sent against the owner's
       bound of 70. With a class 0 3-cell stream in place of the lowest
       class port it waited 64. Before the class rule (faa127d) the case
       waited 135, the two maximum packet ports taking the owner's place in
       turn and racing as in A39 between, but the lowest class port was
       granted 24 times and gave up its place each time.
     - medium
     - Fixed. Class 0 keeps an owner and a follower of its own, apart from
       those of classes 1 and 2. The rooms of a lower entry subtract the
       class 0 pair's cells too, so a lower grant still leaves the usage and
       every set-aside within 36 cells, and a class 0 holder's bound holds
       against the class 0 pair alone (specification, Rates and sizes,
       Admission waits). Taking the owner's place from a lower owner was
       not chosen, because the lower port would lose its cells at every
       class 0 wait.
     - ``lower_owner_share`` passes with two and three classes, the class 0
       maximum packets waiting at most 64 cells sent, and fails with 226
       (245 with two classes) on the RTL before the fix (9c9f156).
   * - T8
     - Dead cards 1, 16 and 20 hold 64, 64 and 32 cells, so ``TOTAL_USAGE``
       is 160 (``DOWN_TIME`` raised, as for slow cards whose limits advance
       and which never go down). Busy card 33 gets a 33-cell stream and
       three 3-cell streams, a cell freed every 9 cycles. The 33-cell packet
       takes the card above 33 cells unless its usage is zero, so the shared
       limit refuses it, while the 3-cell packets stay within the first 33
       cells and take what the owner's set-aside leaves. The card never
       empties, and the 33-cell stream was granted once in 30,000 cycles
       while card 33 received 3,215 cells. The owner's bound of 66 freed
       cells does not hold under the shared limit, and a card that is not
       stalled does not keep flowing one maximum packet at a time, as Rates
       and sizes, Cell buffer and caps, states.
     - medium
     - Fixed. While the shared limit refuses a card's owner whose set-aside
       is full, the other ports of the card, the follower and the lower
       classes included, are compared with half the cap less the
       set-asides. The card then drains, and a maximum packet owner is
       granted within 99 freed cells (specification, Rates and sizes,
       Admission waits). The first form held the other ports from the
       owner's first refusal, before its set-aside was full. It kept the
       same bound but let the 3-cell streams through only between the
       owner's packets (3, 27 and 13 packets against 99 large ones).
     - ``shared_limit_owner`` passes with two and three classes: 42 large
       packets and 420, 281 and 268 small ones with three classes, the
       large stream waiting at most 79 cells sent against 103 checked. On
       the RTL before the fix (9c9f156) the large stream is granted once
       and waits 3,215 cells, failing both checks.
   * - T9
     - ``UCAST_CAP`` is written from 66 to 40 while a lowest class port owns
       card 41's set-aside with 12 cells. Its 33 cells fit under the 36 that
       the lower classes keep at a cap of 40, but the entry closes. The
       close compares the entry's cells plus the room kept for class 0 with
       the cap, and that room is registered from the cap, so in the cycle
       after the write it is still 30 and 63 is compared with 40. The owner
       loses its 12 cells and its place goes to the next port that waits.
     - low
     - Fixed. A class 1 or 2 entry now closes when its cells exceed the
       smaller of ``UCAST_CAP`` and 36, taken from the cap as written, and
       the open uses the same figure. The registered class 0 room is no
       longer read there.
     - ``lowered_cap_owner`` passes with two and three classes, the owner
       keeping its 11 and 13 cells through the write, and fails with both on
       the RTL before the fix (9c9f156), where the entry closes. The fault came with the class rule, so
       release 1.0 has no form of it.
