Trace
-----

The trace records the cell headers that the scheduler dequeues. The core
gives one header per dequeue on ``trace_valid`` and ``trace_header``, at
most 12.0 M headers/s. ``trace_capture`` filters them, counts trigger
matches, and passes the records through a record FIFO to the ``sdram``
clock. ``sdram_controller`` writes them into a ring of 4,194,304 records
(32 MB) in the SDRAM and reads them back for the host, which fetches them
with the host bridge's trace command. The registers are in block 0x6000
(see the trace registers page), and the SDRAM side is on the SDRAM
controller page.

.. table:: trace_capture ports

   ========================  =====  =========================================================
   Port                      Dir    Meaning
   ========================  =====  =========================================================
   clk, reset_n              in     core clock and its reset
   trace_valid               in     one header dequeued
   trace_header[63:0]        in     the header
   reg_select, reg_write     in     register bus slave for block 0x6000, request held
                                    until ``reg_ack``
   reg_addr[11:0]            in     word offset in the block
   reg_wdata[31:0]           in
   reg_ack                   out    one cycle, one cycle after ``reg_select``
   reg_rdata[31:0]           out
   reg_error                 out    with ``reg_ack``
   sdram_clk, sdram_reset_n  in     ``sdram`` clock and its reset (record FIFO read side)
   record_valid              out    ``sdram`` clock, a record is offered
   record_data[63:0]         out    the record
   record_ready              in     the record is taken
   record_level[9:0]         out    records in the FIFO as the read side sees them
   ring_status[96:0]         in     ``sdram`` clock, from ``sdram_controller``
   ========================  =====  =========================================================

Capture
^^^^^^^

You set the filter, the trigger and the post-trigger depth while the
capture is idle or done, then arm it. Arming queues a start marker, and the
capture starts recording once the marker has entered the record FIFO. From
then on every header that passes the filter becomes a record.

A header passes the filter when ``(header xor FILTER_VALUE) and FILTER_MASK``
is zero, so a zero mask passes every header. The trigger test is the same
with TRIGGER_VALUE and TRIGGER_MASK, and it is applied to every header,
whether or not it passes the filter. The capture fires on the Nth trigger
match after the start, where N is TRIGGER_COUNT. A TRIGGER_COUNT of 0 never
fires, and the capture then runs until you stop it, overwriting the oldest
records of the ring.

When the capture fires, TRIGGER_INDEX takes the stream index of the trigger
header's record. The trigger header is recorded if it passes the filter.
If it fails the filter, TRIGGER_INDEX takes the number of the next record,
the first one after the trigger. If it passes the filter but is lost to an
overflow, TRIGGER_INDEX takes the number of the lost-records marker that
counts it, whether that marker was already waiting or opens a new gap.
Then exactly POST_DEPTH further headers that pass the filter are recorded,
whether or not they are lost to an overflow, and the capture is done. With
a POST_DEPTH of 0 it is done with the trigger header.

With MODE bit 0 set, the capture starts on the trigger instead: while it is
armed it counts trigger matches but records no header, so the start marker
is followed directly by the trigger header's record (record 1), if the
trigger header passes the filter, and then by the POST_DEPTH headers after
it that pass the filter. TRIGGER_INDEX is then 1: the trigger header's
record, or the lost-records marker that stands in its place when the record
FIFO had no room for it. A header that neither fires nor comes after the trigger is neither
recorded nor counted in LOST. With a TRIGGER_COUNT of 0 such a capture
records nothing but its start marker until you stop it.

.. table:: Capture states (STATUS bits 2:0)

   =====  ==========  =================================================================
   Value  State       Meaning
   =====  ==========  =================================================================
   0      idle        after reset or a stop, nothing is recorded
   1      arming      the start marker waits for room in the record FIFO
   2      armed       counting trigger matches, and recording unless MODE bit 0 is set
   3      triggered   recording the post-trigger headers
   4      done        the post-trigger depth is reached, nothing is recorded
   =====  ==========  =================================================================

Record format
^^^^^^^^^^^^^

Every record is 64 bits. A record whose type (bits 63:62) is 0, 1 or 2 is
the cell header exactly as it was dequeued. The specification reserves
header type 3, which the core never sends, and the trace uses it for
markers.

.. table:: Marker record

   =====  =======  ================================================================
   Bits   Field    Meaning
   =====  =======  ================================================================
   63:62  type     3
   61:56  kind     0 lost records, 1 capture start, 2 readout gap
   55:32  zero
   31:0   count    kind 0: headers that passed the filter and were lost just
                   before this point, up to 0xffffffff, otherwise 0
   =====  =======  ================================================================

Records are numbered from the capture start marker, which is record 0 of
every capture. A lost-records marker takes a record number like any other
record. The readout gap marker is never stored in the ring. The host bridge
sends it in place of a record that did not arrive (see Readout).

The ring stores a record as four 16-bit words, bits 63:48 first, and the
host bridge sends it as 8 bytes, bits 63:56 first.

Overflow
^^^^^^^^

The record FIFO holds 513 records (an ``async_fifo`` of 512 x 64 in two
DP16KD, plus its output register). When a header passes the filter and the
FIFO is full, the header is lost and counted, in LOST and in a pending
count. As soon as there is room again, a lost-records marker with the
pending count is put into the FIFO ahead of any later record. A header that
arrives while that marker is still waiting is lost too and counted in it.
Every gap in the stream is therefore announced by a marker whose count is
the size of the gap, and the counts of all markers add up to LOST.

At 12.0 M records/s the FIFO never fills unless an answer holds the writer
(see Readout). The writer takes a record at most
143 cycles of the ``sdram`` clock after it would normally start a write
burst (one read burst and one refresh), which is 18 records at 12.0 M/s on
top of the 32 that start a burst. The other 463 places absorb bursts of
headers faster than the average. A run of headers in consecutive core cycles
(50 M/s) fills the FIFO in about 19 us.

SDRAM bandwidth and ring duration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the full 12.0 M headers/s the records are 768 Mb/s of data. Writing them
in bursts of 32 takes 50.3% of the SDRAM cycles, refresh 1.1%, and the rest
(48.6%) is left for readout. The controller could write 23.6 M records/s
(1.51 Gb/s) with readout idle, against the 1.12 Gb/s that 70% efficiency
would give. The SDRAM controller page shows the burst timing.

The ring holds 4,194,304 records, which is 0.350 s at 12.0 M records/s and
0.361 s at the worst traffic demand of 11.63 M cells/s. The host can read
the newest 4,063,232 of them (0.339 s at 12.0 M/s), because the readout
keeps a slack of 131,072 records away from the writer.

Readout
^^^^^^^

The read position lives in the ``sdram`` clock, in ``sdram_controller``,
and counts records from the capture start marker. RING_WRITTEN gives the
records written so far and RING_READ the read position, so
RING_WRITTEN - RING_READ records are unread.

You send the trace command 0x03 with a count of 1 to 65,535 records. The
bridge passes the request to the SDRAM side, which decides on it at once:

- if at least ``count`` records are unread, it grants them. The bridge
  answers 0x83, status 0 and ``count`` records of 8 bytes, the oldest
  unread first, and the read position moves on by ``count``.
- if fewer are unread (you read past the write position), it refuses. The
  bridge answers 0x83 and status 2 with no records, and the read position
  does not move.

A count of 0 is answered with 0x83 and status 0 at once. If the SDRAM side
does not answer within 4,096 host cycles (68 us), for example while its
clock domain is in reset, the bridge answers 0x83 and status 1 with no
records. Once the answer has started, the bridge always sends all
``count`` records. If a record does not arrive within 4,096 host cycles,
the bridge sends a readout gap marker in its place and in place of every
record left in that answer.

The ring wraps every 4,194,304 records. When a request finds more than
4,063,232 records unread, the writer has overtaken part of them, and the
read position first jumps to RING_WRITTEN - 4,063,232. RING_SKIPPED adds up
the records jumped over, so the first record of the answer is record
RING_READ (before the request) plus the skip.

The writer never overwrites a granted record before the readout has read
it from the SDRAM. While a grant has records left to read, the controller
starts a write burst only when at least 32 ring positions lie between its
write position and the oldest of those records. Otherwise the writer is
held. It leaves the records in the record FIFO until read bursts have moved
the oldest unread granted record on, or the grant has ended because all of
its records were read or its request fell.

A held writer discards nothing itself. The record FIFO fills behind it, and
once the FIFO is full the capture loses headers exactly as in an overflow
(see Overflow). Each lost header is counted in LOST, and a lost-records
marker with the size of the gap goes ahead of the next record.
RECORDS_DISCARDED does not change. You can therefore check a readout as
follows:

- every record of an answer with status 0 is the record stored under its
  record number, however slowly the host takes the answer and however long
  the USB FIFO chip holds ``usb_txe_n`` high
- the records of consecutive answers follow each other without a repeat,
  except for the jump that RING_SKIPPED counts
- every gap in the stream of headers that pass the filter is announced by
  a lost-records marker of its size, and the marker counts add up to LOST.

The slack of 131,072 records makes a hold rare. When a request is granted,
its oldest record is at least the slack ahead of the writer. An answer of
65,535 records is 524,280 bytes, at least 8.74 ms on the 60 MHz byte bus,
in which the writer adds at most 104,858 records, so an answer taken at the
full byte rate never holds the writer. A granted request that starts at the
oldest readable record holds the writer once the answer stalls for more
than 10.9 ms at 12.0 M records/s, or once the host takes an answer of
65,535 records at less than about 4.0 M records/s (53% of the byte rate).
The record FIFO then absorbs 513 records (43 us) before headers are lost.
Stopping the capture before you read it back gives a fixed picture and
loses nothing.

When you arm, the read and write counts start again at the start marker of
the new capture, as soon as that marker is written to the SDRAM. This can
take up to 10.24 us after the arm while few records arrive, or longer while
an answer holds the writer, and until then
RING_WRITTEN and RING_READ still describe the previous capture. An answer
that is still running when the marker is written finishes from its old ring
positions.

The bridge and the SDRAM side exchange a four-phase request. The bridge
holds ``readout_request`` with the count and a 4-bit tag, which it advances
for every trace command. The SDRAM side puts a grant word with the tag
(granted or refused) into the readout FIFO, followed by the granted records,
each with the tag. The bridge drops every word whose tag is not that of its
current command, so records left over from a timed-out command never reach
the host. If the request is dropped early, the SDRAM side stops after the
burst in progress.

.. table:: Readout FIFO word (69 bits)

   ======  ========  ==============================================================
   Bits    Field     Meaning
   ======  ========  ==============================================================
   68      grant     1 for the answer to a request, 0 for a record
   67:64   tag       tag of the request
   63:0    data      the record, or in a grant word bit 0 set when granted
   ======  ========  ==============================================================

Clock crossings
^^^^^^^^^^^^^^^

The bound column gives the largest routed delay between the two clocks,
either way, in the out-of-context runs of the trace (seeds 1 to 4), for the
records taken at commit f05b718. It
bounds every path of the crossing, which must stay well inside the faster
clock's period.

.. table:: Trace crossings

   =======================  =====  =====  ==================================================  =========
   Signal                   From   To     Method                                              Bound
   =======================  =====  =====  ==================================================  =========
   records                  core   sdram  ``async_fifo``, 512 x 64 in two DP16KD              1.33 ns
   readout words            sdram  host   ``async_fifo``, 512 x 69 in two DP16KD              1.12 ns
   ring status, 97 bits     sdram  core   ``trace_status_sync`` snapshot, toggle handshake    1.33 ns
   readout request          host   sdram  ``sync_cell``                                       1.12 ns
   readout count and tag    host   sdram  held stable while the request is high               1.12 ns
   records taken, 4 bits    sdram  core   Gray count, two flops per bit                       1.45 ns
   FIFO, snapshot resets    all    all    asynchronous assert, ``sync_cell`` release          not timed
   =======================  =====  =====  ==================================================  =========

``trace_status_sync`` loads a snapshot of the ring status in the ``sdram``
clock when it sees the core side's request toggle, and answers with its
own toggle. The core side takes the snapshot only after it sees the answer,
and the snapshot does not change until the next request, so every bit is
stable for at least two core cycles when it is taken. A snapshot is renewed
about every 100 ns and is at most 0.2 us old. Like the FIFOs, the crossing
is reset as a whole by either reset.

The readout count and tag are sampled in the ``sdram`` clock only after the
synchronized request is high, and the bridge holds them until the request
has fallen again.

Resets
^^^^^^

A core reset returns the capture to idle and clears its settings and
counters. An ``sdram`` reset, the board reset included, closes any open
SDRAM row and starts the power-up sequence again (SDRAM controller, Device
setup), and it clears the ring positions. Either reset also resets the record FIFO as a whole, so the
records in it (up to 513) are discarded. The records that an ``sdram`` reset
discards are counted in RECORDS_DISCARDED, and a core reset clears that
count with the others. While the FIFO is in reset the core side counts every
recorded header as lost, so an ``sdram`` reset in mid-capture also shows up
as a lost-records marker. The ring then starts again at position 0 without a
start marker, and you must arm again to get a consistent ring. A write burst
that is under way when the FIFO is reset is cut, so the ring positions of an
interrupted capture do not hold valid records.

RECORDS_DISCARDED lives in the core clock. The SDRAM side counts the records
that it takes from the FIFO in a 4-bit Gray count, which only the core reset
clears, released in the ``sdram`` clock, so the count runs through an
``sdram`` reset. Each take reaches the count through two flops that no reset
clears, so a take on the edge where an ``sdram`` reset lands is counted in
full or not at all. The count reaches the core clock through two flops per
bit, and moves by at most one between two samples because a record takes
four ``sdram`` cycles. The core side keeps the records pushed and not yet
taken, and when the FIFO opens again after a reset it adds every record
still waiting to RECORDS_DISCARDED. Records pushed afterwards are new ones.
After an ``sdram`` reset, RECORDS minus RECORDS_DISCARDED is the number of
records that the controller took from the FIFO, which the trace testbench
checks.
A host reset
discards the readout FIFO, and the SDRAM side ends a grant whose request
has fallen.

Testbench
^^^^^^^^^

``make -C tb/trace test`` lints the trace units and runs ``tb/trace/trace_tb.v``
in Icarus, in about 90 s. The testbench drives ``trace_capture``,
``sdram_controller`` and the host bridge with the USB FIFO host model and
the SDRAM model, with a ring of 4,096 records (``RING_BITS`` 12) and a slack
of 512 so that the ring wraps within a short run. The controller keeps its
real 200 us power-up wait and refresh interval.

.. table:: Trace testbench cases

   ========================================  ===================================================
   Case                                      Checked
   ========================================  ===================================================
   power-up                                  sequence and timing, STATUS ready bit
   register access                           unmapped and read-only writes, settings refused
                                             while armed, stop
   3,000 headers at 12.0 M/s                 nothing lost, every record read back through the
                                             bridge, refresh while records wait, SDRAM timing
   5,000 headers at 12.0 M/s, host reading   nothing lost, every record read once across the
                                             ring wrap, no read burst while a write is due
   filter, trigger count 3, depth 20         state done, TRIGGER_INDEX, MATCHES, record count,
                                             records in order
   MODE register                             reset value 0, bit 0 only, write refused while
                                             armed, cleared by a core reset
   MODE 1, trigger count 3, depth 20,        state done, TRIGGER_INDEX 1, MATCHES 3, RECORDS 22,
   headers in consecutive cycles             LOST 0, the ring holds exactly the start marker,
                                             the trigger header and the next 20 class 1 headers
   MODE 1, class 0 trigger, depth 5          MATCHES 4, LOST 0, TRIGGER_INDEX 1, the ring holds
                                             exactly the start marker and the next 5 class 1
                                             headers
   MODE 1, trigger count 0, filter open,     state still armed, MATCHES 32, RECORDS 1, LOST 0,
   2,000 headers in consecutive cycles       only the start marker in the ring
   3,000 headers in consecutive cycles       markers present, marker counts equal LOST, every
                                             gap preceded by a marker of its size
   trigger header lost in an overflow,       TRIGGER_INDEX is the record that holds the trigger
   four captures of 2,000 headers in         header or the lost-records marker that counts it,
   consecutive cycles, triggers at headers   and at least one trigger header joins a marker
   1400 to 1559                              already waiting. Fails, see below
   readout protocol                          count 0, refusal past the write position
   5,000 headers into 4,096 records          skip on a lapped read, records after the skip
   core reset after 1,000 of 3,000 headers   STATUS read in the first cycle after the reset,
                                             counters and settings cleared, SDRAM timing, a
                                             new capture read back whole
   ``sdram`` reset after 1,000 of 3,000      RECORDS_DISCARDED equals the records pushed and not
   headers in consecutive cycles             taken, the open row closed within tRAS, SDRAM timing
   readout requests placed at the            requests seen 0 to 7 cycles after the last beat of
   controller around the end of write        a burst and 0 to 2 cycles after the beat that wraps
   bursts, three ring wraps                  the ring, granted and refused, lapped and not, every
                                             decision on the counts of its cycle, SDRAM timing
   a lapped refusal dropped for one          RING_SKIPPED counts the jump once. Fails, see below
   ``sdram`` cycle and raised again
   ``sdram`` reset in WRITE_CLOSE with a     the request is decided after the reset on the
   request waiting                           cleared counts and refused, SDRAM timing
   ========================================  ===================================================

A monitor in the testbench checks every readout decision of the run, those
of the bridge's commands included. It works out the read position, the
skip, the grant address and the answer word from RING_WRITTEN, RING_READ and
RING_SKIPPED as they stand in the cycle of the decision and compares them
with what the controller registers.

``make -C tb/trace faults`` plants 21 faults, one at a time, in copies of the
RTL (beat order, filter, trigger count, post-trigger depth, marker count,
settings while armed, refresh interval, tRCD, tWR, power-up wait, read
priority, record FIFO depth, refusal status, lap skip, reset state, and for
MODE: recording while armed, the trigger header left out, a MODE write taken
while armed, all 32 bits reading bit 0, a reset value of 1, and a
TRIGGER_INDEX that counts a trigger header failing the filter) and fails
unless the check named for each fault fails. ``./faults.sh`` with fault names runs only those. It takes about 10
minutes on two cores and is not part of ``make unit``.

The testbench resets the ``sdram`` domain alone twice but never the host
domain, and it does not reach the bridge's time-out and gap marker paths.

The case of the trigger header lost in an overflow found that a trigger
header counted in a lost-records marker that was already waiting gave
TRIGGER_INDEX the number of the record after that marker (1157 against the
marker's 1156, with the trigger at header 1400, on the RTL of 6b2d645). The
index now names the marker, as the capture rules above say, and the case
passes (60 of 60).

The case of a lapped refusal dropped for one cycle found that a request
decided two cycles after a refusal takes the counts from before the
refusal, because the controller registers its ring arithmetic in two
steps (RTL of 68e5a61 and later). With 97 records to jump, RING_SKIPPED
grows by 194. The bridge holds the request low for at least five host
cycles between two commands, so only a driver of the controller's own
ports meets this (66 of 67).

Resources
^^^^^^^^^

The out-of-context synthesis of ``trace_capture`` and ``sdram_controller``
uses about 1,900 LUT4, 370 CCU2C, 1,960 flops and 4 DP16KD, against the
estimate of 4,500 LUTs and 8 block RAMs. The host bridge's share of the
readout is not included.
