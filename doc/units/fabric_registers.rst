Fabric Status Registers
=======================

The fabric status block answers at 0x5000 on the core-clock register bus.
``fabric_status`` receives the block select and the 12-bit word offset, and
it answers every access with ``reg_ack`` for one cycle, one cycle after
``reg_select`` rises. Every register is read-only. A write, or a read of an
offset not listed, is answered with ``reg_error`` set, which the host sees as
a refused write.

.. table:: Registers, block 0x5000

   ======  ================  ===========================================================
   Offset  Name              Contents
   ======  ================  ===========================================================
   0x000   STATUS            bit 0: credit link up; bits 31:1 zero
   0x001   SLOTS_SENT        slots sent on the fabric link; the read copies
                             the idle slots among them into IDLE_SLOTS
   0x002   IDLE_SLOTS        idle slots among the slots of the last
                             SLOTS_SENT read, zero before the first one
   0x003   CELLS_DISCARDED   cells lost to a reset of the cell FIFO or of fab_tx, exact
   0x004   MESSAGES_GOOD     credit messages passed to the core
   0x005   MESSAGES_BAD      credit messages dropped for a bad CRC or character, and columns
                             with a character error between messages
   0x006   LINK_DROPS        falls of the credit link-up status
   0x007   CREDIT_TRAINING   taps and passing runs of the credit lanes' phase training
   ======  ================  ===========================================================

Every count is 32 bits wide, wraps, and is cleared by a core reset.

CREDIT_TRAINING shows the result of the last completed training of the
credit receiver (specification, Credit link, Sampling phase training).

.. table:: CREDIT_TRAINING fields

   =======  ===========================================================
   Bits     Contents
   =======  ===========================================================
   6:0      lane 0 tap, 0 to 124
   14:8     lane 1 tap
   21:16    lane 0 run, 4 to 31 passing positions of 4 taps around the
            tap, 32 when every position passed
   29:24    lane 1 run
   30       taps kept by a check of the last training's taps, clear
            after a sweep
   31       lanes trained, low while a training runs
   others   zero
   =======  ===========================================================

The word crosses from ``crd_sclk`` through a handshake and is at most about
0.2 us old. After a crd_rx reset it reads zero until the first training
chooses its taps, and bit 31 rises 285 ``crd_sclk`` cycles later, when the
lanes are trained. A check that keeps the last taps writes them back with
bit 30 set. A check that fails, and a sweep that finds no run of four
positions on a lane, change no field, so after a crd_rx reset the word
reads zero until a sweep chooses taps. When a training starts again, bit 31 falls and the taps
and runs of the last training stay until the new ones are chosen. A core
reset does not start a training, and the word reads zero only while the
core is in reset and for up to 0.2 us after it.

To read the slot counts as a pair, you read SLOTS_SENT and then IDLE_SLOTS.
The SLOTS_SENT read returns the slot count and copies the idle count of the
same moment into IDLE_SLOTS, and IDLE_SLOTS returns that copy until the next
SLOTS_SENT read. Other accesses between the two reads, to this block or to
any other, leave the copy alone. The cell slots sent up to that moment are
``SLOTS_SENT - IDLE_SLOTS``. A read of IDLE_SLOTS alone returns the copy of
the last SLOTS_SENT read, or zero if SLOTS_SENT has not been read since the
core reset.

The slot counts cross from the fab_tx clock as two toggles, and the two
toggles of one slot can arrive a core cycle apart. ``fabric_status``
therefore keeps the pair from the last cycle in which neither count moved,
and SLOTS_SENT and the copy read that pair. The pair lags the link by up to
seven core cycles, four of them in the crossing.

A core reset clears the counts, the pair and the copy. A fab_tx reset stops
the counts for its length and leaves the copy alone. The slot just before a
fab_tx reset can be counted in one count and not in the other, so the cell
slots across a fab_tx reset can be one off.

.. table:: fabric_status ports

   ==================  =====  ==================================================
   Port                Dir    Meaning
   ==================  =====  ==================================================
   clk, reset_n        in     core clock and reset
   reg_select          in     block 0x5000 selected, held until the ack
   reg_write           in     write
   reg_addr[11:0]      in     word offset in the block
   reg_wdata[31:0]     in     write data, not used
   reg_ack             out    answer, one cycle
   reg_rdata[31:0]     out    read data, zero for a refused access
   reg_error           out    refused or unmapped
   credit_link_up      in     from ``credit_rx``
   credit_valid        in     from ``credit_rx``
   slots_sent          in     from ``fabric_tx``
   idle_slots          in     from ``fabric_tx``
   cells_discarded     in     from ``fabric_tx``
   messages_bad        in     from ``credit_rx``
   credit_training     in     from ``credit_rx``, core clock
   ==================  =====  ==================================================
