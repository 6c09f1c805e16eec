Ingress Segmenter Specification
===============================

The segmenter prototype takes six RGMII gigabit ports into a sixteen-lane
fabric link on one LFE5U-85F (grade 8, CABGA381). Frames are stored whole per
port, looked up when they reach the head of their port's buffer, prefixed by a
4-byte packet descriptor and packed per queue into 72-byte cells. Multicast
packets are cut once and carry a group number, and the fabric replicates
them to the member cards of the group's bitmap.

The ASIC core runs at 50 MHz and is written for chip synthesis. Every SRAM,
clock gate, clock divider and synchronizer in it is an instance of a wrapper
from ``rtl/lib``. The MACs, the fabric link, the credit receiver, the trace
and the host bridge are FPGA units in ``rtl/fpga``.

This document fixes every format bit by bit. Byte 0 of any multi-byte field is
the most significant byte, and a byte is sent and stored most significant bit
first where a serial order applies.

Cells
-----

A cell is 72 bytes, an 8-byte header followed by 64 payload bytes. As a
576-bit vector, cell byte ``j`` occupies bits ``[575-8j -: 8]``, so the
header is ``[575:512]`` and payload byte ``k`` is ``[511-8k -: 8]``. On the
288-bit fabric cell interface, beat 0 carries cell bytes 0 to 35 and beat 1
carries bytes 36 to 71.

.. table:: Cell header (64 bits, bit 63 is the first bit of byte 0)

   ========  ===========  ====================================================
   Bits      Field        Meaning
   ========  ===========  ====================================================
   63:62     type         0 unicast, 1 multicast, 2 control, 3 reserved
   61:60     class        traffic class, 0 is the highest priority
   59:50     queue        group 0-1023 (multicast), card 0-63 in bits 55:50
                          with bits 59:56 zero (unicast)
   49:34     sequence     per-queue cell sequence, modulo 2^16
   33        first_valid  a descriptor starts in this cell's payload
   32:27     first        payload offset of the first descriptor that starts
                          here, 0 when first_valid is 0
   26        pad          the cell is a flush cell, padded with zero bytes
   25:20     fill         payload bytes in use when pad is 1 (1-63), else 0
   19:8      reserved     zero
   7:0       hec          CRC-8 of header bytes 0 to 6
   ========  ===========  ====================================================

The header check is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial
value 0, no reflection and no final XOR, computed over header bytes 0 to 6
in order.

A queue's sequence number counts every cell of that queue, flush cells
included, from 0 after a core reset. A unicast queue is a card and class pair,
so two unicast queues of one card have independent sequences.

Control cells carry no payload data (the 64 bytes are zero). Their queue
field holds an opcode in bits 59:56 and a card in bits 55:50, and the
sequence field holds an epoch in bits 49:42 and a restart flag in bit 41.
Bits 40:34, class, first, pad and fill are zero. A SYNC with restart set
is sent after a core reset and tells the far end that every queue's
sequence starts again at 0.

.. table:: Control cell opcodes

   ======  =========  ========================================================
   Opcode  Name       Meaning at the far end
   ======  =========  ========================================================
   0       SYNC       every cell sent before this one has arrived; start epoch
                      ``epoch`` with limits taken from the actual free space
                      and mark every card up
   1       CARD_DOWN  stop storing multicast copies for ``card`` and discard
                      the unicast cells queued for it
   ======  =========  ========================================================

The scheduler discards a down card's queued unicast cells, so the far end
sees a gap in those queues' sequences after a CARD_DOWN and must accept it.

Packet descriptor
-----------------

Each packet is prefixed in its queue's byte stream by a 4-byte descriptor.
The frame that follows runs from the destination address through the frame
check sequence, which is kept so the far end can check it.

.. table:: Packet descriptor (32 bits, bit 31 is the first bit sent)

   =======  ==========  ======================================================
   Bits     Field       Meaning
   =======  ==========  ======================================================
   31:21    length      frame length in bytes, 64 to 2,000
   20:18    port        source port, 0 to 5
   17:6     port_seq    per-port sequence of committed frames, modulo 2^12
   5        multicast   1 for a multicast packet
   4:0      reserved    zero
   =======  ==========  ======================================================

Packing
-------

The payload stream of a queue is the concatenation, in packing order, of
descriptor and frame bytes of every packet of that queue. The stream is cut
into 64-byte payloads with no gap. A packet's tail therefore shares a cell
with the descriptor of the next packet of the same queue, and a descriptor may
straddle two cells.

The bytes that do not yet fill a cell after a packet are the queue's residue
(0 to 63 bytes). A flush emits the residue as a cell with ``pad`` set,
``fill`` equal to the residue length and the rest of the payload zero, and
leaves the residue empty. A flush of an empty queue emits nothing.

``first_valid`` and ``first`` name the first descriptor byte 0 that lies in
the cell's payload. A cell whose payload holds only the middle or the end of a
packet has ``first_valid`` 0.

The reference model in ``model/cellmodel.py`` is the definition of the cells
that a given packing order produces.

Queues and residue entries
--------------------------

.. table:: Queue numbering

   ============  ===========================  ================================
   Queue         Entry                        Count
   ============  ===========================  ================================
   group g       g                            1,024
   card c, cls   1024 + 64 x cls + c          128 (two classes), 192 (three)
   ============  ===========================  ================================

An entry lives in bank ``entry mod 3`` at row ``entry div 3``. Each bank is
one ``sram_1r1w`` of 512 rows of 576 bits. The highest row used is 383 with
two unicast classes and 405 with three.

.. table:: Residue entry, 512 data bits

   ========  ==========  =====================================================
   Bits      Field       Meaning
   ========  ==========  =====================================================
   511:8     bytes       residue byte ``k`` (0-62) in ``[511-8k -: 8]``
   7:6       reserved    zero
   5:0       fill        residue length, 0 to 63
   ========  ==========  =====================================================

The 512 data bits are stored as eight (72,64) SECDED words. Data word ``w``
is bits ``[64w+63 : 64w]`` and is stored with its 8 check bits as
``{check, data}`` in bits ``[72w+71 : 72w]`` of the 576-bit row. The code is
the Hsiao code whose check matrix ``rtl/core/secded_72_64.v`` holds, written
by ``scripts/gen_secded.py``.

A single-bit error is corrected on read, counted, and the corrected entry is
written back with the packet that read it. A double-bit error is counted, the
entry is treated as empty (fill 0), and the queue's next cell carries
``first_valid`` so the far end resynchronizes. The host can inject a single
or double error into the next write of a chosen bank.

Residue store and packers
-------------------------

Two packers share the store. The unicast packer handles only unicast
packets and unicast flushes, and the multicast packer only multicast packets
and multicast flushes, so no entry has two writers.

Each packer takes one request at a time from the segmenter arbiter. A
request is a packet (entry, length, port, descriptor) or a flush (entry,
length 0). It passes these stages:

.. table:: Packer stages

   =====  ============  ======================================================
   Stage  Name          Action
   =====  ============  ======================================================
   R      read          compare the entry with every request of the same
                        packer that is past R and has not written back; on a
                        match take the residue that the last match writes
                        back, else issue a read to the bank
   D      decode        SECDED decode of the read row (the read latency of
                        the block RAM comes before it)
   S      stream        merge 256-bit packet beats into the working residue,
                        emit each full cell
   E      encode        SECDED encode of the final residue
   W      write         write the bank's write port, or the bank's write
                        buffer
   =====  ============  ======================================================

Each bank has one read port and one write port. When both packers read one
bank in the same cycle, the unicast read goes first and the multicast read
waits one cycle. When both write one bank in the same cycle, the unicast
write goes to the block RAM and the multicast write waits in the bank's
two-entry write buffer. The buffer drains, oldest first, in any cycle in which
the unicast packer does not write that bank. A multicast write that finds the
buffer full stalls the multicast packer in stage W.

A read takes the newest copy of its row among, from newest to oldest: the
other stages of its own packer (the in-flight compare), the bank's write
buffer (newest entry first), and the write being applied to the block RAM in
the same cycle. Only then does it use the block RAM's data. The Murphi models
in ``model/murphi`` check this order.

Flush requests and age
----------------------

Each packer keeps a queue-state table beside the residue, with one entry per
queue it owns: the cell sequence, a copy of the fill count and the time the
entry was last written. The multicast table also holds the group's emit tag
(see Group table writes). The owning packer writes these at stage W, so every
table has one writer.

An age scanner walks the tables through an arbitrated read port, one entry
per idle cycle of that port. A non-empty entry whose age exceeds
``FLUSH_AGE`` becomes a flush request to the owning packer. Flush requests
are issued only while the cell buffer holds fewer than ``FLUSH_LEVEL`` cells,
and at most one per ``FLUSH_GAP`` cycles.

Admission and arbitration
-------------------------

The arbiter looks at the head packet of each port in round-robin order and
looks it up when it reaches the head. It asks the scheduler to admit the
packet's worst-case cell count, ``floor((length + 4 + 63) / 64) + 1``. The
scheduler answers grant, wait or drop:

- grant: the cells are reserved against the card's cap (unicast) or the
  multicast cap, and the packet goes to its packer;
- wait: the arbiter passes over this port and tries the next one, so a port
  whose head packet must wait never blocks the others;
- drop: the card is down, and the packet is dropped whole and counted.

A packer that finishes a packet returns its unused reservation.

Scheduler and credits
---------------------

Cells wait in a 256-cell buffer on per-queue lists: 64 x 2 unicast lists
(card and class) and one multicast list per class. Classes are served by
strict priority and queues within a class round-robin. A unicast cell needs
one credit of its card and class. A multicast cell needs one credit of every
member card that is up, read from the group table when the cell reaches the
head of its list.

Credit messages carry a cumulative limit per card and class, modulo 2^16.
The available credit is ``limit - sent``. Every message carries the far
end's epoch and a synced flag.

A card goes down when cells have waited for its credit for ``DOWN_TIME``
without any of its limits advancing. The scheduler then sends a CARD_DOWN
control cell, discards the card's queued unicast cells and residue-free
reservations (counted), answers drop to its admission requests, and leaves
it out of multicast credit checks. A card comes back up when one of its
limits advances, which starts a resynchronization.

Resynchronization stops every data cell. The scheduler takes the far end's
current epoch ``E`` from any message, sends a SYNC control cell with epoch
``E + 1`` behind the last data cell, clears every sent count, and takes
limits only from messages that carry epoch ``E + 1`` with the synced flag
set. Data cells resume once every counter has been refreshed in the new
epoch. A resynchronization starts after a core reset, after an epoch change
seen in a message, and when a down card comes back.

When the credit link loses its clock or alignment, the scheduler stops
sending data cells. After realignment it resumes once every counter has been
refreshed in the same epoch, or resynchronizes if the epoch has changed.

Fabric link
-----------

Each of the 16 lanes carries 8b/10b at 600 Mb/s. A slot is 5 columns of 16
characters, one character per lane per column, 12.5 cycles of the 150 MHz
gear clock. Slots are numbered continuously. In slot ``s`` the framing half
is lanes 0-7 when ``s`` is even and lanes 8-15 when ``s`` is odd.

.. table:: Slot layout

   ========  =============  =================================================
   Column    Framing half   Other half
   ========  =============  =================================================
   0         K28.5          cell bytes 0-7, byte ``i`` on the ``i``-th lane of
                            the half (idle slot: K28.0)
   1-4       cell bytes     byte ``8 + 16 (c - 1) + L`` on lane ``L``
                            (idle slot: K28.0 on every lane)
   ========  =============  =================================================

Every lane therefore carries a comma every second slot, which the far end
uses for character alignment and lane deskew. An idle slot differs from a
cell slot by K28.0 in place of data.

Credit link
-----------

The credit link has two lanes of 8b/10b at 600 Mb/s. Idle columns are K28.5
on both lanes. A message is one column of K27.7 followed by four columns of
data, lane 0 carrying the even bytes and lane 1 the odd bytes. At least one
idle column separates messages.

.. table:: Credit message

   ====  =================================================================
   Byte  Contents
   ====  =================================================================
   0     epoch
   1     bit 7 synced, bits 6:2 zero, bits 1:0 class
   2     bits 5:0 card
   3-4   cumulative limit, modulo 2^16
   5-6   zero
   7     CRC-8 (as the cell header) of bytes 0 to 6
   ====  =================================================================

A message with a bad CRC or a non-data character is dropped and counted.

Register bus and host bridge
----------------------------

The register bus is 32 bits wide with 16-bit word addresses in the core
clock. A master raises ``req`` with ``write``, ``addr`` and ``wdata`` and
holds them until the slave answers with ``ack`` for one cycle, with
``rdata`` and ``error``. The top four address bits select the unit.

.. table:: Register blocks

   =========  ============================================================
   Address    Unit
   =========  ============================================================
   0x0000     host domain: identity, resets, PLL lock, clock monitors
   0x1000     ingress ports, port ``p`` at ``0x1000 + 0x100 p``
   0x2000     lookup: address table, group table, class map
   0x3000     segmenter: flush settings, ECC, counters
   0x4000     scheduler: caps, down time, credit state, counters
   0x5000     fabric transmit and credit receive
   0x6000     trace
   0x7000     MDIO
   =========  ============================================================

The host bridge speaks to an 8-bit synchronous USB FIFO. Command frames:

.. table:: Host command frames

   =========  =============================  ================================
   Command    Host sends                     Bridge answers
   =========  =============================  ================================
   write      0x01, addr (2), data (4)       0x81, status
   read       0x02, addr (2)                 0x82, status, data (4)
   trace      0x03, count (2)                0x83, status, count x 8 bytes
   =========  =============================  ================================

Status is 0 for success, 1 for a time-out, 2 for a refused write and 3 for
an unmapped address.

Internal interfaces
-------------------

Every interface below is in the clock named with it. ``valid`` and ``ready``
follow the usual rule: a transfer happens in a cycle where both are high, and
``valid`` with its data holds until then.

Wrapper library (``rtl/lib``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. table:: Wrappers. Each has a behavioral version (``rtl/lib/behav``) and an
   FPGA version (``rtl/lib/fpga``) with the same ports.

   ===============  ==========================================================
   Module           Ports and parameters
   ===============  ==========================================================
   sram_1r1w        ``#(DEPTH, WIDTH, LANE, LATENCY)``; ``clk``;
                    ``write_enable``, ``write_address``, ``write_data``,
                    ``write_mask[WIDTH/LANE-1:0]``; ``read_enable``,
                    ``read_address``, ``read_data``. Read data appears
                    ``LATENCY`` (1 or 2) cycles after ``read_enable`` and
                    holds until the next read. A read of the row being
                    written in the same cycle returns undefined data (the
                    behavioral version returns X and reports it), so users
                    forward around it.
   clock_gate       ``clk``, ``enable``, ``test_enable``; outputs
                    ``gated_clk`` and ``clk_enable``. Logic behind the gate is
                    written ``always @(posedge gated_clk) if (clk_enable)``.
                    The ASIC version gates the clock with a latch and ties
                    ``clk_enable`` high; the FPGA version passes ``clk`` and
                    drives ``clk_enable`` from ``enable``.
   clock_divider    ``#(RATIO)``; ``clk``, ``reset_n``; outputs
                    ``divided_clk`` and ``clk_enable``, used the same way. The
                    FPGA version passes ``clk`` and pulses ``clk_enable`` once
                    every ``RATIO`` cycles.
   sync_cell        ``#(WIDTH)``; ``clk``, ``reset_n``, ``d``, ``q``: two
                    flops per bit, reset low.
   ===============  ==========================================================

Ingress (``rx`` clock to core clock)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The MAC writes 36-bit words into the port's bridge FIFO, which the core reads
first-word-fall-through with ``valid`` and ``ready``.

.. table:: Bridge FIFO word

   ======  ========  ==========================================================
   Bits    Field     Meaning
   ======  ========  ==========================================================
   35      last      last word of a frame
   34      error     with ``last``: bad FCS, RGMII error, runt or oversize
   33:32   count     with ``last``: bytes in this word minus 1, else 3
   31:0    data      frame bytes, the first in bits 31:24
   ======  ========  ==========================================================

Frames run from the destination address through the FCS. A frame longer
than 2,000 bytes is cut at 2,000 bytes and marked with ``error``.

Core top (``fic_core``, core clock)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. table:: fic_core ports

   =========================  =====  =========================================
   Port                       Dir    Meaning
   =========================  =====  =========================================
   clk, reset_n               in     core clock and its reset
   test_enable                in     clock-gate test enable, tied low here
   port_valid[5:0]            in     bridge FIFO word available, per port
   port_data[6*36-1:0]        in     bridge FIFO words, port ``p`` at
                                     ``[36p+35:36p]``
   port_ready[5:0]            out    word taken
   port_isolate[5:0]          in     the port's receive clock is lost
   cell_valid, cell_ready     out/in fabric cell beats
   cell_data[287:0]           out    beat 0 or 1 of a cell
   cell_last                  out    beat 1
   credit_valid               in     one credit message, CRC good
   credit_data[55:0]          in     message bytes 0 to 6, byte 0 in 55:48
   credit_link_up             in     credit link aligned (synchronized)
   reg_req, reg_write         in     register bus
   reg_addr[15:0]             in
   reg_wdata[31:0]            in
   reg_ack, reg_error         out
   reg_rdata[31:0]            out
   trace_valid                out    one cell header dequeued
   trace_header[63:0]         out
   core_ready                 out    the post-reset sweep has ended
   =========================  =====  =========================================

Core units
^^^^^^^^^^

``ingress_port`` (six, core clock) stores frames in a 16 KB buffer of 512
rows of 256 bits. A frame starts at a new row, and frame byte ``b`` is in row
``start + b div 32`` at bits ``[255-8(b mod 32) -: 8]``. A frame becomes
visible at the head only after its last word arrives with ``error`` clear.
A frame that finds the buffer full, or that is cut by ``isolate``, is
dropped whole.

.. table:: ingress_port to segmenter

   ======================  =====  =============================================
   Signal                  Dir    Meaning
   ======================  =====  =============================================
   head_valid              out    a committed frame is at the head
   head_row[8:0]           out    its first row
   head_length[10:0]       out    its length in bytes
   head_sequence[11:0]     out    its per-port sequence
   head_dmac[47:0]         out    destination address
   head_pcp[2:0]           out    VLAN priority, 0 when untagged
   head_pop                in     release the head frame (read or dropped)
   read_enable             in     read one row
   read_row[8:0]           in
   read_data[255:0]        out    two cycles after read_enable
   ======================  =====  =============================================

``lookup`` answers one request per cycle, two cycles after it. It returns
``hit``, ``multicast``, ``destination[9:0]`` (group or card) and
``class[1:0]``. A miss takes the action in ``MISS_ACTION`` (drop, or a
default group). It gives the scheduler a bitmap read port with the same
latency: ``bitmap_read``, ``bitmap_group[9:0]``, ``bitmap[63:0]``.

Group table writes are serialized with lookups. On a host write of group
``g`` the lookup raises ``group_write_request`` with ``group_write_group``.
The segmenter holds its arbiter, answers ``group_write_ack`` with
``group_write_busy``, and keeps the arbiter held in that cycle, in which the
lookup applies the write if the group is not busy. A group is busy when its
residue is not empty, a packet naming it is past lookup and before write-back,
or its last emitted cell is still in the cell buffer (its emit tag).

.. table:: segmenter to scheduler

   =======================  =====  ============================================
   Signal                   Dir    Meaning
   =======================  =====  ============================================
   admit_request            out    ask to admit one packet
   admit_multicast          out
   admit_card[5:0]          out    unicast card
   admit_class[1:0]         out
   admit_cells[5:0]         out    worst-case cell count
   admit_answer[1:0]        in     next cycle: 1 grant, 2 wait, 3 drop
   release_valid            out    return unused reserved cells
   release_multicast        out
   release_card[5:0]        out
   release_cells[5:0]       out
   cell_valid, cell_ready   out/in one cell
   cell_data[575:0]         out    header and payload
   buffer_level[8:0]        in     cells in the cell buffer
   mcast_dequeued[3*10-1:0] in     multicast cells dequeued per class,
                                   modulo 2^10
   =======================  =====  ============================================

The fabric side (``fab_tx`` clock) reads cell beats from the fabric cell FIFO
and fills every slot with no cell as an idle slot. The credit receiver
(``crd_rx`` clock) passes each message with a good CRC through an
asynchronous FIFO to the core.

FPGA units (``rtl/fpga``)
^^^^^^^^^^^^^^^^^^^^^^^^^

Each unit instantiates its own I/O registers (IDDRX1F, ODDRX1F, ODDRX2F,
IDDRX2F). The clock primitives (EHXPLLL, ECLKSYNCB, CLKDIVF) and the reset
controller are in ``clocks`` and ``reset_control``, and ``fic_top`` connects
every unit to the device pins.

.. table:: FPGA units

   ==============  ===========================================================
   Module          Ports
   ==============  ===========================================================
   async_fifo      ``#(WIDTH, ADDR_BITS)``; ``write_clk``, ``write_reset_n``,
                   ``write_valid``, ``write_data``, ``write_ready``,
                   ``write_level``; ``read_clk``, ``read_reset_n``,
                   ``read_valid``, ``read_data``, ``read_ready``,
                   ``read_level``. Gray pointers. A reset of either side
                   resets both sides, and neither side leaves reset until
                   both have entered and left it. ``write_ready`` and
                   ``read_valid`` are low while either side is in reset.
   eth_port        ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]`` (pads);
                   ``rx_clk`` (out, the buffered receive clock);
                   ``rx_reset_n``; ``core_clk``, ``core_reset_n``,
                   ``port_valid``, ``port_data[35:0]``, ``port_ready``;
                   ``frames_good``, ``frames_bad`` (counters, core clock)
   clock_monitor  ``core_clk``, ``core_reset_n``, ``monitored_clk``;
                   ``clock_lost`` (level, core clock), which rises within
                   2 us of the monitored clock stopping and falls after the
                   clock has run for ``CLOCK_GOOD_TIME``
   rgmii_tx       ``tx_clk`` (125 MHz), ``tx_clk90``, ``tx_reset_n``; pads
                   ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``;
                   sends idle
   fabric_tx      ``core_clk``, ``core_reset_n``, ``cell_valid``,
                   ``cell_ready``, ``cell_data[287:0]``, ``cell_last``;
                   ``fab_sclk`` (150 MHz), ``fab_eclk`` (300 MHz),
                   ``fab_reset_n``; pads ``lane_out[15:0]``, ``clock_out``;
                   ``cells_discarded`` (core clock)
   credit_rx       ``crd_sclk`` (150 MHz), ``crd_eclk`` (300 MHz),
                   ``crd_reset_n``; pads ``lane_in[1:0]``; ``core_clk``,
                   ``core_reset_n``, ``credit_valid``, ``credit_data[55:0]``,
                   ``credit_link_up``; ``messages_bad`` (core clock)
   mdio_master    register-bus slave at 0x7000; pads ``mdc``,
                   ``mdio_out``, ``mdio_oe``, ``mdio_in``
   ==============  ===========================================================
