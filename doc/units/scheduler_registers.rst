Scheduler registers
-------------------

The scheduler's registers sit in block 0x4000 of the register bus, and the
addresses below are word addresses inside the block. Every access is
answered one cycle after the request. An address that is not listed answers
with ``error``, and so does a write to a read-only register, which then
changes nothing. Bits that are not described read as zero and are ignored on
a write.

.. table:: Scheduler registers

   =======  ==================  ======  =========  ================================================
   Address  Name                Access  Reset      Meaning
   =======  ==================  ======  =========  ================================================
   0x000    UCAST_CAP           RW      66         [9:0] cells that one card may hold or have
                                                   reserved, summed over its classes. Classes
                                                   1 and 2 get at most 36 of them.
   0x001    MCAST_CAP           RW      66         [9:0] cells that the multicast queues of one class
                                                   may hold or have reserved, the same for each class
   0x002    DOWN_TIME           RW      5,000      [23:0] core cycles of waiting without a limit
                                                   advance before a card goes down (7/8 to 9/8 of
                                                   it, up to 13/8 after a credit-link error); at
                                                   least 4,700 to keep a live card through one
                                                   lost message
   0x003    CREDIT_SELECT       RW      0          [5:0] card and [9:8] class (0 to 2) shown
                                                   by CREDIT_LIMIT, CREDIT_SENT and CARD_USAGE,
                                                   class shown by MCAST_CLASS_USAGE
   0x004    STATUS              RO      0          [0] sweep done, [10:8] credit state (see the
                                                   scheduler's states table), [12] credit link up,
                                                   [23:16] own epoch, [31:24] learned far-end epoch
   0x005    CARDS_DOWN_LOW      RO      0          bit ``c`` set while card ``c`` (0 to 31) is down
   0x006    CARDS_DOWN_HIGH     RO      0          bit ``c - 32`` for cards 32 to 63
   0x007    CREDIT_LIMIT        RO      0          [15:0] limit of the selected counter
   0x008    CREDIT_SENT         RO      0          [15:0] cells sent on the selected counter in
                                                   this epoch, modulo 2^16
   0x009    CARD_USAGE          RO      0          [9:0] cells held or reserved for the selected
                                                   card
   0x00A    MCAST_USAGE         RO      0          [9:0] cells held or reserved for multicast,
                                                   all classes together
   0x00B    BUFFER_LEVEL        RO      0          [8:0] cells in the buffer
   0x00C    SYNC_TIME           RW      256        [15:0] core cycles with the credit link
                                                   up after a SYNC before it is sent again
                                                   while no answer has been taken
   0x00D    MCAST_TOTAL         RW      132        [9:0] cells that the multicast queues of all
                                                   classes together may hold or have reserved
   0x00E    MCAST_CLASS_USAGE   RO      0          [9:0] cells held or reserved for multicast in
                                                   the class selected by CREDIT_SELECT
   0x00F    TOTAL_USAGE         RO      0          [9:0] cells held or reserved for every card
                                                   and multicast class together, held to 165 by
                                                   grants above half a cap
   0x010    CELLS_IN            RO      0          cells taken from the segmenter
   0x011    CELLS_OUT           RO      0          data cells sent
   0x012    CELLS_DISCARDED     RO      0          cells refused at arrival or discarded for a
                                                   card that went down
   0x013    PACKETS_DROPPED     RO      0          admission requests answered drop
   0x014    CONTROL_CELLS       RO      0          SYNC and CARD_DOWN cells sent
   0x015    MESSAGES_TAKEN      RO      0          credit messages whose limit was taken
   0x016    MESSAGES_IGNORED    RO      0          credit messages not taken after the sweep
                                                   (learning, stale, wrong epoch or bad class)
   0x017    RESYNCS             RO      0          resynchronizations started, the first one
                                                   after reset included
   0x018    CARDS_WENT_DOWN     RO      0          CARD_DOWN cells sent
   0x019    SYNCS_RESENT        RO      0          copies of a SYNC sent because no answer
                                                   came within SYNC_TIME
   =======  ==================  ======  =========  ================================================

The counters at 0x010 to 0x019 are 32 bits wide and wrap. A core reset clears
every register. CREDIT_SELECT takes class 3 (and class 2 in the two-class
build), and CREDIT_LIMIT and CREDIT_SENT then read zero, because no counter
has that class.

Access outcomes
^^^^^^^^^^^^^^^

Where an access can meet an update of the same resource, the outcome is as
follows:

- A counter read in the cycle of an increment returns the value before the
  increment. No increment is lost.
- A CREDIT_LIMIT read in the cycle in which a message writes the same counter
  returns the limit before the message. CREDIT_SENT, CARD_USAGE and
  TOTAL_USAGE likewise return the value before an update in the same cycle.
- A write to UCAST_CAP, MCAST_CAP or MCAST_TOTAL applies to requests from the cycle after
  the write is acknowledged, the room kept for class 0 included. Reservations already granted are kept, even
  above a lowered cap.
- A write to DOWN_TIME applies to the period being counted, and a write to
  SYNC_TIME to the wait for an answer in progress.
- A SYNC copy decided in the cycle in which the far end's answer is taken
  still leaves if the state is still wait. No copy leaves once the state
  has left wait.
- A write to CREDIT_SELECT applies to the next access.
- In the first cycles after a core reset, every register answers normally.
  CREDIT_LIMIT, CREDIT_SENT and CARD_USAGE read zero until ``sweep_done``,
  and the counters read zero.
