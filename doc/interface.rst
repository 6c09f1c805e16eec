Ingress Segmenter Interface
===========================

The prototype is seen from outside through its pins and through the
registers that the host reaches over the USB FIFO bridge. Frames come in on
six RGMII ports, cells leave on sixteen LVDS lanes, and credit messages come
back on two. The host reads and writes 32-bit registers with short command
frames, and every register access ends in a status byte. This document gives
what you need to drive and check those ports. The cell, descriptor and
message formats are in the specification.


Pins
----

Every pin has one row in ``constr/pinplan.csv``, from which
``constr/fic_top.lpf`` is generated. The direction of each signal group is
given first, then the plan itself.

.. table:: Pin directions and levels

   ======================================  ======  =========  ===============================================
   Signals                                 Dir     Standard   Level while the logic behind it is in reset
   ======================================  ======  =========  ===============================================
   ``rgmii<n>_rxc``, ``rgmii<n>_rx_ctl``,  in      LVCMOS25   ignored
   ``rgmii<n>_rxd[3:0]``
   ``rgmii<n>_txc``                        out     LVCMOS25   125 MHz, running whenever its PLL runs
   ``rgmii<n>_tx_ctl``,                    out     LVCMOS25   low (eth_tx reset), and low in operation
   ``rgmii<n>_txd[3:0]``
   ``fab_lane[15:0]``                      out     LVDS       low from the fourth ``fab_sclk`` edge after
                                                              the request, or the fifth when the request
                                                              comes inside the first flop's setup window
                                                              (fab_tx reset)
   ``fab_clk``                             out     LVDS       low from two ``fab_sclk`` edges after the
                                                              lanes, the sixth or seventh edge after the
                                                              request (fab_tx reset)
   ``crd_clk``, ``crd_lane[1:0]``          in      LVDS       ignored
   ``mdc``                                 out     LVCMOS25   low (core reset)
   ``mdio``                                inout   LVCMOS25   released, needs a board pull-up
   ``phy_reset_n``                         out     LVCMOS25   high (core reset clears PHY_RESET)
   ``osc_25m``, ``board_reset_n``          in      LVCMOS33
   ``usb_clk``, ``usb_rxf_n``,             in      LVCMOS33
   ``usb_txe_n``
   ``usb_data[7:0]``                       inout   LVCMOS33   released (host reset)
   ``usb_rd_n``, ``usb_wr_n``,             out     LVCMOS33   high (host reset)
   ``usb_oe_n``, ``usb_siwu_n``
   ``sdram_clk``                           out     LVCMOS33   100 MHz, running whenever its PLL runs
   ``sdram_cke``                           out     LVCMOS33   low until the first set-up after
                                                              configuration, then high through every
                                                              reset
   ``sdram_ba[1:0]``, ``sdram_a[12:0]``    out     LVCMOS33   low (sdram reset)
   ``sdram_cs_n``, ``sdram_ras_n``,        out     LVCMOS33   high (sdram reset), so the SDRAM sees
   ``sdram_cas_n``, ``sdram_we_n``,                           COMMAND INHIBIT with every byte masked
   ``sdram_dqm[1:0]``
   ``sdram_dq[15:0]``                      inout   LVCMOS33   released (sdram reset)
   ======================================  ======  =========  ===============================================

For an LVDS signal the site is the true pin and ``pair`` gives the
complement.

.. csv-table:: Pin plan (``constr/pinplan.csv``)
   :file: ../constr/pinplan.csv
   :header-rows: 1

Line timing
-----------

.. table:: Line interfaces at the pins

   ===============  ==========================================================
   Interface        Timing
   ===============  ==========================================================
   RGMII receive    125 MHz double data rate, RXD[3:0] on the rising edge and
                    bits 7:4 on the falling edge. The PHY must delay RXC by
                    2 ns (RGMII-ID mode). The FPGA delays the data only as
                    much as its own clock network delays RXC.
   RGMII transmit   TXC at 125 MHz rises 2 ns after TX_CTL and TXD change, so
                    the PHY's own transmit delay must be off. TX_CTL and TXD
                    stay low, because the ports only send idle.
   fabric lanes     600 Mb/s 8b/10b on each lane, bit ``a`` of each code
                    first, in the slot layout of the specification.
                    ``fab_clk`` is a 300 MHz clock whose edges line up with
                    the bit boundaries of every lane.
   credit lanes     600 Mb/s 8b/10b on each lane, sent by the far end edge
                    aligned with its 300 MHz ``crd_clk``. The far end sends
                    messages unprompted, at least at the message interval
                    and refresh period of the specification (Credit link).
   MDIO             MDC at 2.5 MHz. MDIO changes on the falling edge of MDC
                    and is sampled about 40 ns before the rising edge (see
                    MDIO registers, Line timing).
   USB FIFO         ``usb_clk`` at 60 MHz from the chip, copied by a PLL,
                    rules below.
   SDRAM            100 MHz SDR, CAS latency 3, full-page bursts. Every
                    output changes on the fall of ``sdram_clk`` and the
                    SDRAM samples it on the rise (SDRAM controller).
   ===============  ==========================================================

The timing at the pins that each interface needs, and whether it is met, is
in the specification's Interface timing budgets. The USB FIFO timing is met
only on the PLL figures that its budget assumes. The credit receiver finds the sampling
phase of each credit lane by itself (specification, Credit link, Sampling
phase training).

USB FIFO bus
------------

The bridge (``rtl/fpga/host_bridge.v``) runs on ``host_clk``, which the upper
left PLL locks to ``usb_clk`` (60 MHz) from the FIFO chip in its synchronous
mode, nominally 2.29 ns behind it at the PLL. The bridge is held in
reset while that PLL is unlocked, so once a stopped ``usb_clk`` has cost the
lock it drives every strobe high and releases the data pins. It changes
every output on the rising edge of ``host_clk`` and samples every input on
the falling edge that follows, so it sees the value that the chip drove
after the matching rising edge of ``usb_clk`` and acts on
it at the next rising edge. In the rules below, a pin "at an edge" is the
value the chip takes at that rising edge, which is the value the bridge
sampled half a period before. Its receive buffer has 16 places, of which it
fills at most 13, and it queues at most 15 bytes to send besides the one on
the bus.

Reading from the chip
^^^^^^^^^^^^^^^^^^^^^

Reads go first. When ``usb_rxf_n`` is low and the bridge holds no more than
11 received bytes, it turns its data drivers off and drives ``usb_oe_n`` low,
and in the next cycle drives ``usb_rd_n`` low. It takes ``usb_data`` at every
rising edge at which ``usb_rxf_n`` and ``usb_rd_n`` are both low. At the first
edge at which ``usb_rxf_n`` is high, or the bridge holds 12 bytes or more, it
raises ``usb_rd_n`` and ``usb_oe_n`` together. A byte offered at that edge
with ``usb_rxf_n`` low is still taken, because ``usb_rd_n`` was low there.

Writing to the chip
^^^^^^^^^^^^^^^^^^^

When no read is due, ``usb_txe_n`` is low and an answer byte is waiting, the
bridge drives the byte and ``usb_wr_n`` low on the same edge. The chip takes
a byte at every rising edge at which ``usb_wr_n`` and ``usb_txe_n`` are both
low. After each such edge the bridge presents the next byte, as long as bytes
remain and ``usb_rxf_n`` is high.

- At an edge where ``usb_txe_n`` is high, the bridge takes the byte on the
  bus to be refused. It raises ``usb_wr_n``, releases the bus and sends that
  byte again later.
- When it has no byte left, or ``usb_rxf_n`` has fallen, it raises
  ``usb_wr_n`` and releases the bus at that edge, so a read interrupts a
  write burst.

The bridge releases ``usb_data`` at least one cycle before it lowers
``usb_oe_n``, and drives it again no earlier than one cycle after it raises
``usb_oe_n``. ``usb_siwu_n`` stays high.

Host commands
-------------

The host sends command frames and the bridge answers each one before it
takes the next. Addresses are 16-bit register word addresses and data words
are 32 bits, both sent most significant byte first. A byte that is not a
command code, where a command code is expected, is skipped without an answer.

.. table:: Command frames as the bridge handles them

   =======  ==============================  =========================================
   Command  Host sends                      Bridge answers
   =======  ==============================  =========================================
   write    0x01, address (2), data (4)     0x81, status
   read     0x02, address (2)               0x82, status, data (4), zero unless
                                            status is 0
   trace    0x03, count (2)                 0x83, status, then count x 8 record
                                            bytes only when status is 0
   =======  ==============================  =========================================

A trace command with a count of 0 is answered with status 0 and no record.
Otherwise the bridge asks the SDRAM side for ``count`` records under a new
4-bit tag. A refusal (fewer records unread) is answered with status 2, and
no grant within 4,096 ``host_clk`` cycles with status 1. After a grant the
records follow the status byte, 8 bytes each, most significant byte first.
A record that does not arrive within 4,096 cycles of the previous one is
sent, with every later one of the command, as the readout gap marker
0xC200000000000000. A host that takes the answer slowly, or a chip that
holds ``usb_txe_n`` high, never receives an overwritten record. The trace
writer waits for the granted records instead, and headers that find the
record FIFO full meanwhile are lost and marked. The record format, the ring,
the read position and this rule are described in the specification (Trace,
Readout).

.. table:: Status byte

   ======  ==================================================================
   Status  Cause
   ======  ==================================================================
   0       the access was done
   1       time-out: no answer within 4,096 ``host_clk`` cycles (68.3 us)
   2       the addressed unit answered with an error (unmapped offset,
           write to a read-only register, refused write or command), the
           host block 0x0000 included, or the trace readout was refused
   3       no unit answers at this block (0x8000 to 0xF000)
   ======  ==================================================================

Block 0x0000 lives in the host clock and answers one host cycle after the
access. Every other block is reached through a four-phase handshake into the
core clock. The request passes a ``sync_cell``, the router forwards it to the
unit, and the acknowledge passes a ``sync_cell`` back. Every unit answers a
plain register one core cycle after its request. ADDRESS_COMMAND and
GROUP_COMMAND of the lookup answer when the command has finished, and each
further core cycle adds one core cycle to the time below.

The answer time runs from the rising edge of ``usb_clk`` at which the chip
hands over the last command byte to the edge at which it takes the answer
code, while ``usb_rxf_n`` stays high and ``usb_txe_n`` is low. The request
and the acknowledge each wait up to one cycle for the next edge of the clock
that takes them, which gives the ranges.

.. table:: Answer time of a plain register access

   ================  ==============================================================
   Block             Answer time
   ================  ==============================================================
   0x0000            8 host cycles (133 ns)
   0x1000 to 0x7000  12 to 13 host cycles plus 4 to 5 core cycles. The chip takes the
                     answer code at the 17th, 18th or 19th edge (283 to 317 ns).
   ================  ==============================================================

The bridge stages the address, data, write flag and tag of a core access
before it raises the request, so that a host domain reset cannot tear them
(specification, Other clock crossings). Each core access
carries a one-bit tag, set a cycle before the request, and the router returns
it with the acknowledge. The bridge takes only an answer
whose tag matches, and the router serves a new request at once when the tag
changes. An access that times out may still be carried out later, when the
core clock returns, but its answer is never taken for the next access, and
the next access is carried out. You should read back a register after a
time-out to learn whether the timed-out write was applied.

Host resynchronization
^^^^^^^^^^^^^^^^^^^^^^

When ``usb_clk`` stops, the host PLL loses lock and the host domain is reset
(specification, Clocks and resets). If the bridge had begun to receive a
command at that moment, the rest of that command would be read as a new one
when the clock returns. The bridge therefore discards every received byte
after such a reset until it has seen seven 0xFF bytes in a row, and only
then takes command codes again. No run of seven 0xFF bytes fits in a
command, because at most six address and data bytes follow a command code,
and 0xFF is skipped where a command code is expected.

When no answer byte arrives within 100 us of the last byte that you sent or
received for a command, you must purge the chip's buffers, send seven 0xFF
bytes and then send the command again. The bridge sends the first answer
byte, and every record of a trace answer, within 4,096 ``host_clk`` cycles
(68.3 us), so a missing byte means that the command or its answer was lost
to a host domain reset. A write sent again may be applied twice, and
a RESET write then holds its domains again. A host domain reset that comes
while the bridge holds no part of a command (for example while it sends an
answer) leaves it taking commands at once, and the seven 0xFF bytes are then
skipped.

The bridge notes that it holds part of a command two host cycles late, and it
takes the note back only three host cycles after the command is decoded. A
host domain reset in those three cycles, or one that lands within the setup
time of a ``host_clk`` edge, can therefore send the bridge to resynchronize
although it held no part of a command. A note torn by the reset can only
set it, so a command that the bridge held is not missed. If you then see no
answer to your next command, you recover as described above.

.. table:: Bridge after a host domain reset

   ====================================================  ==========================================
   Host domain reset while                               Bridge after the reset
   ====================================================  ==========================================
   a command byte is on the bus (``usb_rd_n`` or         discards bytes until seven 0xFF
   ``usb_oe_n`` low), waits in the bridge or is being
   decoded, or the bridge is resynchronizing
   the bridge waits for an answer or sends one           takes the next command byte
   the board reset is asserted                           takes the next command byte
   ====================================================  ==========================================

Register map
------------

Every register is 32 bits wide at a word address. The top four address bits
select the block. Unless a block says otherwise, an access is answered one
cycle after the request, an offset that is not listed answers with an
error, a write to a read-only register answers with an error and changes
nothing, bits that are not described read as zero and are ignored on a
write, and counters are 32 bits wide and wrap.

.. table:: Register blocks

   =======  =================  ======  ===============================================
   Block    Unit               Clock   Described in
   =======  =================  ======  ===============================================
   0x0000   reset controller   host    the specification, Register block 0x0000
   0x1000   ingress ports      core    Ingress port registers
   0x2000   lookup             core    Lookup registers
   0x3000   segmenter          core    Segmenter registers
   0x4000   scheduler          core    Scheduler registers
   0x5000   fabric status      core    Fabric status registers
   0x6000   trace              core    Trace registers
   0x7000   MDIO               core    MDIO registers
   =======  =================  ======  ===============================================

Block 0x0000 is described with the reset controller, because it is part of
the clock and reset plan and runs while the core clock is stopped. In block
0x1000 only the six ports answer (0x1000 to 0x15FF), and an access to
0x1600 to 0x1FFF is answered with status 2 and zero data, like any offset
that is not listed.

.. include:: units/ingress_registers.rst

.. include:: units/lookup_registers.rst

.. include:: units/segmenter_registers.rst

.. include:: units/scheduler_registers.rst

Fabric status registers
-----------------------

.. include:: units/fabric_registers.rst
   :start-line: 3

.. include:: units/trace_registers.rst

.. include:: units/mdio_registers.rst

Resets seen from the host
-------------------------

You reset a domain by writing its bit in RESET (address 0x0002 of block
0x0000), and the host domain only by ``board_reset_n`` or by stopping
``usb_clk`` (Host resynchronization). The write is answered before the reset is
applied. What each domain's reset does to the traffic is
given in the specification, Domain resets.

After a core reset every core register reads its reset value and answers
from the first cycle. The units then sweep their tables for 1,025 core
cycles, during which the ports hold ``port_ready`` low, lookup commands are
refused with an error, and STATUS bit 0 of the lookup and the segmenter
reads 0. The scheduler's own sweep ends after 256 cycles, and no data cell
leaves before the SYNC handshake that follows. The host must then program
the lookup tables again, because the sweep clears them.

Traffic classes
---------------

The image carries three traffic classes, 0 the highest. Class 3 is never
sent or taken. The two-class build (``make synth-classes2``) treats class 2
as it treats class 3 here.

.. table:: Where the class appears

   ===========================  ===========================  ====================================================
   Place                        Field                        Range and rule
   ===========================  ===========================  ====================================================
   cell header                  bits 61:60                   0 to 2. A group's cells carry the group's class.
   credit message               byte 1, bits 1:0             0 to 2. A message of class 3 gives no limit and is
                                                             counted in MESSAGES_IGNORED.
   GROUP_CLASS (0x2012)         [1:0]                        0 to 2. A group write of class 3 is refused.
   CLASS_MAP (0x2020)           [2p+1:2p] per priority       0 to 2. A write with any field of 3 is refused.
   CREDIT_SELECT (0x4003)       [9:8]                        0 to 2 select a counter. Class 3 reads zero.
   trace filter and trigger     header bits 61:60            any value and mask
   ===========================  ===========================  ====================================================

CLASS_MAP resets to 0, so every unicast packet is class 0 until you write
it. The specification (Traffic classes) gives the mapping of priorities to
classes that the testbenches use, 0x0000_05AA.

Where requests meet
-------------------

The table lists every case in which two requests can meet on one address or
resource, and what you see. Where a unit's section of the specification
gives more detail, the section is named.

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both packers read the residue store in one cycle
     - The unicast read is granted and the multicast read retries until the
       shared read path is free (READ_WAIT), whichever banks they read. A
       packer reads at most every second cycle, so the multicast read waits
       one cycle.
   * - Both packers write one residue bank in one cycle
     - The unicast write goes to the block RAM and the multicast write waits in
       the two-entry write buffer that the banks share (WRITES_BUFFERED). Every
       multicast write joins the buffer behind older entries. A full buffer
       holds the multicast packer (WRITE_STALL). The buffer writes its oldest
       entry in every cycle without a unicast write to that entry's bank.
   * - A residue read of a row that is being written
     - The read takes the newest copy from its own packer's stages. Otherwise
       the store refuses it while its own side has a write of the row
       requested, staged or buffered, and the packer retries until the write
       has reached the block RAM (Segmenter, Residue store).
   * - A flush and a packet for one entry
     - The packer takes packets first. The flush reads the real fill, so a
       flush of an entry that was just packed or flushed emits nothing or
       only what is left.
   * - Both packers release reservations, or both have a cell, in one cycle
     - The unicast release goes first. Cells take turns through the one
       output register.
   * - A host write to a busy group
     - Refused with status 2. The bitmap, the class and ECC_INJECT are
       unchanged, GROUP_WRITES_REFUSED counts it, and the staging registers
       keep the values, so you can retry with one GROUP_COMMAND write. A group
       is busy while it holds residue, while a looked-up packet names it, and
       while its last cell is still queued.
   * - Head packets of several ports ready at once
     - The arbiter looks them up one a cycle and asks admission for one every
       three cycles, both in round-robin order. A port answered wait is passed
       over until its turn comes again, so it never blocks the others. The
       first port answered wait for a card with more than 3 cells, in class 0
       and again in classes 1 and 2, takes every second cell that the card
       frees until its packet fits, and the other ports for that card are
       granted on the other half (specification, Admission and
       arbitration).
   * - A group write and a lookup or bitmap read of that group
     - Requests before the acknowledge cycle see the old bitmap and class,
       requests in it or later see the new ones (Destination and group
       lookup, Reads that meet a write). The segmenter holds its arbiter in
       that cycle.
   * - A lookup in the same cycle as an address-table write
     - The write waits for a cycle without a lookup of the same set. A lookup
       requested in the acknowledge cycle or later sees the new entry, and
       one before the write cycle sees the old one. No lookup sees half an
       entry.
   * - A MISS_ACTION write and a lookup
     - The new action applies to lookups requested in the acknowledge cycle
       or later.
   * - A counter read in the cycle of an update
     - The read returns the value before the update, and no increment is
       lost. A segmenter counter that both packers step in one cycle moves
       by two.
   * - A status or level read in the cycle of a change
     - BUFFER_LEVEL, CREDIT_LIMIT, CREDIT_SENT and CARD_USAGE return the
       value before the change. Host block status bits pass two host flops
       and show the state two cycles earlier.
   * - A setting written while it is in use
     - ENABLE applies to frames whose first word is taken in the acknowledge
       cycle or later. Caps apply from the cycle after the acknowledge and
       keep reservations already granted. FLUSH_AGE, FLUSH_LEVEL and
       FLUSH_GAP apply from the acknowledge, and a flush already issued is
       carried out. DOWN_TIME applies to the period being counted.
   * - An ECC_INJECT write in the cycle of the write that carries the
       previous injection
     - The host write wins, so the new injection is armed and hits the next
       write of its bank. A residue write in the acknowledge cycle already
       carries the error.
   * - A lock or clock loss in the cycle of the write that clears its flag
     - The flag stays set.
   * - A RESET write while a reset is being held
     - Its domains are added and the 64 cycles start again.
   * - An access during a core reset
     - The router is reset with the core. A request still held by the bridge
       is carried out once the reset ends, so a write takes effect after the
       reset, or the bridge reports a time-out first.
   * - An access in the first cycle after a reset
     - Answered normally with the reset values. Lookup commands are refused
       until the sweep ends (Resets seen from the host).
   * - An access to a block whose clock has stopped
     - The bridge answers status 1 after 68.3 us. Block 0x0000 still answers.
   * - A COMMAND write to the MDIO block while a frame is under way
     - Refused with an error, also in the cycle in which ``busy`` clears.
       PHY_RESET writes take effect at once and do not stop the frame.
   * - Two cells for one card at the same time
     - The scheduler sends one cell per four cycles. A card's unicast queues
       of different classes and the multicast queue of its class are
       separate queues, so their order is set by strict priority between
       classes and round-robin within a class. The far end must accept any
       order between them and keeps order only per source port, card and
       queue.
   * - Cells of all three classes for one card, each with credit
     - Class 0 cells leave first, then class 1, then class 2. A class waits
       only while a higher class has a cell with credit, so a class 2 queue
       moves whenever classes 0 and 1 of every card are empty or out of
       credit. Each class keeps its own sequence.
   * - A CLASS_MAP write while packets of that priority are queued
     - Packets looked up before the acknowledge cycle keep their class and
       queue, and later ones take the new class. The two queues are
       independent, so a later packet of the port can reach the card before
       an earlier one of the old class.
   * - A unicast cell arriving for a card that is going down
     - The cell is refused and counted in CELLS_DISCARDED, and its
       reservation is returned.
   * - A credit message during a resynchronization
     - In the sweep after a core reset, until ``sweep_done`` is high, a
       message is dropped and no scheduler counter counts it. In the learn
       state a message of a valid class sets ``E`` and starts the flush, and
       in the flush state it only sets ``E``. In the wait state a message of epoch
       ``E + 1`` with synced set is taken, one of epoch ``E`` is ignored, and
       any other epoch restarts the resynchronization. Messages not taken
       after the sweep are counted in MESSAGES_IGNORED (Cell scheduler and
       fabric credits, Epochs and resynchronization). The first message taken
       in the wait state ends the SYNC copies.
   * - A credit message of a class not below ``CLASSES``
     - Ignored in every state (class 2 or 3 with two classes, class 3 with
       three). It sets no ``E`` and no limit, does not end the learn state
       and does not start a resynchronization, and after the sweep it is
       counted in MESSAGES_IGNORED.
   * - The far end's last message before ``sweep_done`` rises
     - The message is dropped, and the scheduler takes ``E`` from the next
       one, which a far end that keeps the message interval starts within
       that interval. The first SYNC then reaches the far end within the
       time that the specification gives from the end of the core reset
       (SYNC time-out). If no message
       of a valid class follows, the scheduler stays in the learn state
       (STATUS credit state 1), and no SYNC and no data cell leave.
   * - The far end's answer and a SYNC copy
     - A copy is sent when ``SYNC_TIME`` cycles with the credit link up pass
       without an answer. A copy decided before the answer is taken still
       leaves while the state is wait, so the far end can receive two SYNCs of
       one epoch. No cell lies between them, and the far end takes the second
       like the first, with the same limits as a result (Cell scheduler and
       fabric credits, Resent SYNC). No copy leaves after the state has left
       wait.
   * - A read of SLOTS_SENT and IDLE_SLOTS
     - A SLOTS_SENT read copies the idle count of the same moment into
       IDLE_SLOTS, so reading SLOTS_SENT and then IDLE_SLOTS gives a pair
       whatever comes between the two reads. An IDLE_SLOTS read returns that
       copy until the next SLOTS_SENT read (Fabric status registers).
   * - A group class read with an error and a bitmap read with an error in
       one cycle
     - Each is counted in its own counter. ECC_LAST_GROUP takes the group of
       the bitmap read (Lookup registers).
   * - A credit message while the credit receive domain or the core is
       reset
     - The message FIFO is emptied and the message is lost. A good message
       lost so is counted in MESSAGES_LOST of the host block. A message
       offered on ``credit_valid`` while the scheduler is already in reset
       and the receiver is not yet counts as delivered, and a message on the
       edge where a reset lands counts either as delivered or as lost
       (Reset counts). The limit is cumulative, so the next message for that
       counter heals it.
   * - A reset of the fabric cell FIFO with cells in it
     - The fabric side takes a cell only when both beats are in the FIFO, so
       no half cell reaches the lanes, and it restarts at a cell boundary.
       The lost cells, those in the FIFO and those between the FIFO and the
       pins, are counted exactly in CELLS_DISCARDED of the fabric block
       (Domain resets, Reset counts).
   * - Trace readout while the trace is writing
     - The SDRAM controller serves refresh first, then trace writes, then
       readout bursts (SDRAM controller, Bursts and priority), so readout
       slows down and records are never lost to it.
   * - Records of an earlier trace command still arriving
     - They carry the earlier tag and the bridge drops them.
   * - A reset of the sdram domain while a trace command is being answered
     - The readout FIFO is emptied and the ring positions are cleared. The
       SDRAM side sees the request still raised and answers it again as a
       new request, which it refuses because too few records are unread,
       and the bridge drops that answer. Each record of the command that
       has not been sent goes out as the gap marker, the first after
       4,096 ``host_clk`` cycles and the rest at once.
   * - The USB chip has bytes to deliver while the bridge is sending
     - The bridge ends the write burst at that edge and reads first.
   * - A command sent while the previous one is being answered
     - The bytes wait in the chip and in the bridge's 16-byte buffer. Commands
       are carried out one at a time in arrival order.
