Trace registers
---------------

``trace_capture`` is the register bus slave for block 0x6000 in the core
clock, and the offsets below are word offsets inside that block. Every
access is answered one cycle after ``reg_select`` with a one-cycle
``reg_ack``. An offset that is not listed and a write to a read-only
register answer with ``reg_error`` and change nothing. A write to one of the
settings (0x002 to 0x00B and 0x014) while the capture is arming, armed or triggered
also answers with ``reg_error`` and changes nothing, so the settings of a
running capture never change under it. Bits that are not described read as
zero and are ignored on a write.

.. table:: Trace registers

   ======  ==================  ======  =====  =====================================================
   Offset  Name                Access  Reset  Meaning
   ======  ==================  ======  =====  =====================================================
   0x000   CONTROL             W       0      [0] 1 arms, [1] 1 stops, reads 0
   0x001   STATUS              RO      0      [8] SDRAM set up, [4] a header was lost since the
                                              start, [2:0] capture state
   0x002   FILTER_VALUE_HIGH   RW      0      filter value, header bits 63:32
   0x003   FILTER_VALUE_LOW    RW      0      filter value, header bits 31:0
   0x004   FILTER_MASK_HIGH    RW      0      filter mask, header bits 63:32
   0x005   FILTER_MASK_LOW     RW      0      filter mask, header bits 31:0
   0x006   TRIGGER_VALUE_HIGH  RW      0      trigger value, header bits 63:32
   0x007   TRIGGER_VALUE_LOW   RW      0      trigger value, header bits 31:0
   0x008   TRIGGER_MASK_HIGH   RW      0      trigger mask, header bits 63:32
   0x009   TRIGGER_MASK_LOW    RW      0      trigger mask, header bits 31:0
   0x00A   TRIGGER_COUNT       RW      0      fire on this trigger match, 0 never fires
   0x00B   POST_DEPTH          RW      0      headers recorded after the trigger header
   0x00C   MATCHES             RO      0      trigger matches since the start
   0x00D   RECORDS             RO      0      records put into the record FIFO since the start,
                                              start marker included
   0x00E   LOST                RO      0      headers lost since the start, saturating
   0x00F   TRIGGER_INDEX       RO      0      record number of the trigger header
   0x010   RING_WRITTEN        RO      0      records written to the ring since the start,
                                              start marker included
   0x011   RING_READ           RO      0      read position, records since the start
   0x012   RING_SKIPPED        RO      0      records jumped over by lapped readouts
   0x013   RECORDS_DISCARDED   RO      0      records discarded from the record FIFO by an
                                              ``sdram`` reset, since the core reset
   0x014   MODE                RW      0      [0] 1 starts the recording on the trigger
                                              header, 0 records from the start
   ======  ==================  ======  =====  =====================================================

The capture states and the record numbering are described on the trace
page. "The start" is the moment the start marker enters the record FIFO,
when MATCHES, RECORDS and LOST are cleared. RING_WRITTEN, RING_READ and
RING_SKIPPED are cleared later, when the marker is written to the SDRAM.

To take a capture, you write the settings, write 1 to CONTROL, and poll
STATUS until the state reads 4 (done). You then read RING_WRITTEN and
RING_READ and fetch the unread records with the host bridge's trace
command. TRIGGER_INDEX minus RING_SKIPPED is then the position of the
trigger record among the records you have fetched, counted from the first.

Where accesses meet
^^^^^^^^^^^^^^^^^^^

A header takes two core cycles to reach the filter, and the capture state
that it meets is the one in the cycle after that. The outcomes are as
follows:

- An arm write restarts the capture from any state, a running one
  included. It queues a new start marker behind any record or lost-records
  marker already waiting, and clears TRIGGER_INDEX.
- After an arm, the first header that can be recorded or counted as a
  trigger match is the one presented one cycle before ``reg_ack`` is high,
  when the record FIFO has room. While the FIFO is full the start is later,
  and STATUS reads 1 until the marker is in.
- After a stop, the last header recorded is the one presented three cycles
  before ``reg_ack`` is high. A stop of an idle or done capture changes
  nothing, and a write with both bits set arms.
- A header that passes the filter while a lost-records marker waits for
  room is lost too, and it is counted in that marker.
- A trace answer and the writer meet at the ring positions of the granted
  records. The answer always wins: the writer is held short of every
  granted record that is not yet read from the SDRAM, and a header that
  passes the filter while the held writer leaves the record FIFO full is
  lost and counted in LOST and in a lost-records marker, as in an overflow
  (trace page, Readout). RECORDS_DISCARDED does not count it.
- A read returns the value from before any update in the cycle of the
  acknowledge.
- RING_WRITTEN, RING_READ, RING_SKIPPED and STATUS bit 8 come through a
  snapshot from the ``sdram`` clock and are up to 0.2 us old. A trace
  command that the bridge is answering can move RING_READ by its whole
  count at once, as soon as the SDRAM side grants it.
- LOST and the marker counts stop at 0xffffffff. RECORDS_DISCARDED wraps.
- RECORDS_DISCARDED rises when the record FIFO opens again after an
  ``sdram`` reset, about 0.1 us after the reset ends.
