Ingress Segmenter Specification
===============================

The segmenter prototype takes six RGMII gigabit ports into a sixteen-lane
fabric link on one LFE5U-85F (grade 8, CABGA381). Frames are stored whole per
port, looked up when they reach the head of their port's buffer, prefixed by a
4-byte packet descriptor and packed per queue into 72-byte cells. Multicast
packets are cut once and carry a group number, and the fabric replicates
them to the member cards of the group's bitmap. Unicast packets queue per
destination card and traffic class.

The image has three traffic classes. The core takes the count as the
``CLASSES`` parameter of ``fic_core``, which ``fic_top`` sets from the
``FIC_CLASSES`` macro (3 unless defined otherwise), so the image has 192
unicast queues and 1,216 residue entries. A two-class build
(``make synth-classes2``) has 128 unicast queues and 1,152 entries and
differs in nothing else. Where a figure depends on the class count, this
document gives the three-class figure and the two-class one beside it.

The ASIC core runs at 50 MHz and is written for chip synthesis. Every SRAM,
clock gate, clock divider and synchronizer in it is an instance of a wrapper
from ``rtl/lib``. The MACs, the fabric link, the credit receiver, the trace
and the host bridge are FPGA units in ``rtl/fpga``. What you see at the pins
and registers is described in the interface document.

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
   61:60     class        traffic class, 0 to ``CLASSES - 1`` (0 to 2), 0 is
                          the highest priority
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
tells the far end that every queue's sequence starts again at 0. The
scheduler sets it in every SYNC from a core reset until the far end has
answered one of them with the restarted flag (see Scheduler and credits).

.. table:: Control cell opcodes

   ======  =========  ========================================================
   Opcode  Name       Meaning at the far end
   ======  =========  ========================================================
   0       SYNC       every cell sent before this one has arrived; start epoch
                      ``epoch`` with limits taken from the actual free space
                      and mark every card up, also when ``epoch`` is already
                      the far end's epoch (a resent SYNC); with restart set,
                      restart every sequence and set the restarted flag of
                      the epoch's messages, also in a resent SYNC
   1       CARD_DOWN  stop storing multicast copies for ``card`` and discard
                      the unicast cells queued for it
   ======  =========  ========================================================

The scheduler discards a down card's queued unicast cells from the head of
each queue, so the far end sees a gap in those queues' sequences after a
CARD_DOWN and must accept it. The card's arriving unicast cells are refused
while it is down. If it comes back up before a queue is empty, the cells
still queued leave after the SYNC, and the refused cells leave a second gap
behind them in the new epoch.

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

Order at the far end
^^^^^^^^^^^^^^^^^^^^

Cells of one queue leave in sequence order. Packets are delivered in order
for each source port, destination card and queue, where the queue is the
group for a multicast copy and the card and class for a unicast packet.
Packets of one port in different classes, and a port's unicast and
multicast packets to one card, are scheduled independently and may pass each
other. The far-end model checks order by this rule and nothing stricter.

Queues and residue entries
--------------------------

.. table:: Queue numbering

   ============  ===========================  ================================
   Queue         Entry                        Count
   ============  ===========================  ================================
   group g       g                            1,024
   card c, cls   1024 + 64 x cls + c          192 (128 with two classes)
   ============  ===========================  ================================

An entry lives in bank ``entry mod 3`` at row ``entry div 3``. Each bank is
one ``sram_1r1w`` of 512 rows of 576 bits. Every group and every unicast
queue can therefore share a bank with any other queue, and each class's 64
queues are spread over all three banks.

.. table:: Bank and row map of the 1,216 entries

   ============  ================  ==========  ==========  ==========
   Entries       Queues            Bank 0      Bank 1      Bank 2
   ============  ================  ==========  ==========  ==========
   0-1,023       groups            rows 0-341  rows 0-340  rows 0-340
   1,024-1,087   class 0 cards     342-362     341-362     341-361
   1,088-1,151   class 1 cards     363-383     363-383     362-383
   1,152-1,215   class 2 cards     384-405     384-404     384-404
   ============  ================  ==========  ==========  ==========

Bank 0 holds 406 entries and banks 1 and 2 hold 405 each, so the highest
row used is 405 (383 with two classes). The rows above it are never read
or written after the reset sweep, which clears all 512 rows of every bank.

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
                        back, read from the store once it has left W when
                        that match is in W; else issue a read to the bank
   D      decode        SECDED decode of the read row (the read latency of
                        the block RAM comes before it)
   S      stream        merge 256-bit packet beats into the working residue,
                        emit each full cell
   E      encode        SECDED encode of the final residue
   W      write         write the bank's write port, or the bank's write
                        buffer
   =====  ============  ======================================================

Each bank has one read port and one write port, and the two packers share
one read path with its SECDED decode. When both packers read in the same
cycle, the unicast read goes first and the multicast read retries in every
following cycle until the path is free. A packer issues a read at most every
second cycle, so the multicast read waits one cycle. Every multicast write
passes through a two-entry write buffer that the three banks share, in the
order the writes are taken, so it never overtakes an older copy. The buffer
writes its oldest entry in every cycle in which the unicast packer does not
write that entry's bank. A multicast write that finds the buffer full is not
taken until the oldest entry drains, and the multicast packer waits.

A read takes the newest copy of its row from the other stages of its own
packer (the in-flight compare) when one of them holds the entry, and from
the block RAM otherwise. The store grants a read only while the reading
packer has no write of the row requested, staged or buffered. Such a write
could still reach the block RAM in the cycle of the read, where the block
RAM returns undefined data. A refused read is retried in every following
cycle, and it waits only for writes that are already on their way to the
block RAM. The in-flight compare covers every stage from the read latency
through W, and a request in W counts as not written back in the cycle of its
write. A request whose last match is in W does not copy it. The store has
already taken that write, but the queue-state table is written only as W
leaves, so the request waits in R until W has left and then reads both. The
Murphi models in ``model/murphi`` check this order with the further rules
listed in Residue store models. The segmenter section gives the cycle timing
and the store's own ports.

Flush requests and age
----------------------

Each packer keeps a queue-state table beside the residue, with one entry per
queue it owns: the cell sequence, a copy of the fill count and the time the
entry was last written. The multicast table also holds the group's class and
emit tag (see Group writes in the segmenter section). The owning packer writes these when the
store accepts its residue, so every table has one writer.

An age scanner walks each table through an arbitrated read port, one entry
per idle cycle of that port. A non-empty entry whose age exceeds
``FLUSH_AGE`` microseconds becomes a flush request to the owning packer.
Flush requests are issued only while the cell buffer holds fewer than
``FLUSH_LEVEL`` cells, and at most one per ``FLUSH_GAP + 1`` cycles,
alternating between the two tables when both have one.

Admission and arbitration
-------------------------

The arbiter looks at the head packet of each port in round-robin order and
looks it up when it reaches the head. It asks the scheduler to admit the
packet's worst-case cell count, ``floor((length + 4 + 63) / 64) + 1``. The
scheduler answers grant, wait or drop:

- grant: the cells are reserved against the card's cap (unicast) or the
  multicast caps of the packet's class and of all classes, and the packet
  goes to its packer;
- wait: the arbiter passes over this port and tries the next one, so a port
  whose head packet must wait never blocks the others;
- drop: the card is down, and the packet is dropped whole and counted.

A packer that finishes a packet returns its unused reservation. A port has
at most one packet in the segmenter at a time.

A packet is granted when the card's usage plus its cells fits under the cap,
less any cells set aside for other ports. A card has at most two
set-asides for class 0 and two for classes 1 and 2, and the multicast cap of
a class has at most two. Of each pair, the first port that is answered wait
with more than 3 cells owns the first, and the first port that is answered
wait with 3 cells (frames of 64 to 124 bytes) follows with the second. From
then on the two take alternate cells that the card frees, each up to its own
cell count, until it is granted or dropped. A port keeps its set-aside when
the other holder of its pair is granted, so a small packet keeps what it has
gained while a larger one is granted ahead of it. When a holder leaves, the
next port of its size class that is answered wait, in the order of the
round robin, takes its place. Other ports are granted only on what neither
holder has set aside. A set-aside whose cell count no longer fits under a
cap that the host has lowered is closed, at once on the cap as written. The
set-aside only refuses grants, so a card never holds more than it could
under the plain rule. Rates and sizes, Admission waits, derives the bounds
of the waits.

Two more rules refuse grants. They keep class 0 ahead at a busy card and
keep stalled cards from filling the cell buffer:

- Classes 1 and 2 of a card share 36 cells of its cap, a maximum packet and
  a shortest one. A unicast request of class 1 or 2 is granted only if the
  card's usage plus its cells fits under 36 cells, less the set-asides. The
  rest of the cap (30 cells at the reset cap of 66) is kept for class 0,
  and a class 0 request counts only the set-asides of class 0 holders.
  Because class 0 has a pair of its own, a class 1 or 2 owner never holds
  the place of a class 0 maximum packet. With a cap of 36 or less every
  class has the whole cap.
- A grant that takes the usage of a card, or of a class's multicast queues,
  above half its cap (33 cells) needs room in the buffer as a whole. The
  usage of every card and multicast class together, with the request's
  cells, must stay within 165 cells (``TOTAL_USAGE``). The first 33 cells
  of a card or class are never refused for this reason. When this limit
  refuses an owner whose set-aside is full, every other port of its card
  or class, its follower and classes 1 and 2 included, is compared with
  half the cap in place of the cap until the owner's next answer. The card
  then drains until the owner's packet fits within the first 33 cells.

Rates and sizes, Cell buffer and caps, derives both figures.

Traffic classes
---------------

A unicast packet takes the class that ``CLASS_MAP`` gives its VLAN priority
(priority 0 when the frame is untagged). A multicast packet takes the class
of its group from the group table, whatever its priority, because a group
has one residue entry and one sequence. ``CLASS_MAP`` and ``GROUP_CLASS``
refuse a class of ``CLASSES`` or more, so class 3 is never sent.

``CLASS_MAP`` resets to 0, which puts every unicast packet in class 0 until
you write it. The testbenches and the cases of the project use the mapping
below. It is the mapping for three traffic classes in the table
Recommended priority to traffic class mappings of IEEE Std 802.1Q, numbered
the other way round because class 0 is the highest here.

.. table:: Class of each VLAN priority

   ======================  =====  ======================
   Priority                Class  With two classes
   ======================  =====  ======================
   6, 7                    0      0
   4, 5                    1      0
   0 to 3, and untagged    2      1
   ======================  =====  ======================

That is ``CLASS_MAP`` = 0x0000_05AA (0x0000_0055 with two classes). Classes
are served by strict priority in the scheduler, so class 2 gets what
classes 0 and 1 leave. At six ports of line rate the fabric carries every
class (Throughput along the data path), and a class waits only for its own
credit. A class 2 queue whose card receives no credit goes down with the
card like any other queue.

Scheduler and credits
---------------------

Cells wait in a 256-cell buffer on per-queue lists: 64 x 3 unicast lists
(card and class) and one multicast list per class, 195 lists in all (130
with two classes). Classes are served by strict priority and queues within a
class round-robin. A unicast cell needs one credit of its card and class,
from one of 192 credit counters (128 with two classes). A multicast cell
needs one credit of every member card that is up, read from the group table
when the cell reaches the head of its list.

Credit messages carry a cumulative limit per card and class, modulo 2^16.
The scheduler refreshes each class's 64 counters with a refill engine of
its own, so a visit to every card takes 64 cycles whatever the class count.
The available credit is ``limit - sent``, read as a signed 16-bit number, so
a stale limit never turns into a large credit. Every message carries the far
end's epoch, a synced flag and a restarted flag. The far end sets restarted
once a SYNC of its current epoch has carried the restart flag, and clears it
when it starts an epoch of its own or takes a SYNC of another epoch without
restart. The flag tells the scheduler which SYNC a message answers.

A message whose class is not below ``CLASSES`` (class 2 or 3 with two
classes, class 3 with three) is ignored in every state. It sets no epoch and
no limit, starts or restarts no resynchronization and refreshes no counter.

The far end sends its messages unprompted, also when no limit has changed,
and keeps the message interval and refresh period of the credit link (see
Credit link). The scheduler depends on that in three places. After a core
reset it drops every message offered during its 256-cycle sweep and learns
the far end's epoch from the first message of a valid class after it. After
a SYNC, a counter has no credit until its first message of the new epoch,
and after a lost credit link no data cell leaves until a message confirms
the epoch. A message lost on the credit link is healed only by the next
message of its counter. A far end that stops sending holds the scheduler in
the learn state, or in a wait for a message, with no data cell sent, until it
sends again.

A card goes down when its cells have waited for its credit, without any of
its limits advancing, for between 7/8 and 9/8 of ``DOWN_TIME``. The scheduler
then sends a CARD_DOWN control cell, discards the card's queued unicast cells
(counted), refuses its arriving unicast cells, answers drop to its admission
requests and leaves it out of multicast credit checks. A card comes back up
when one of its limits advances, which starts a resynchronization.

An error on the credit link holds a waiting card up, because the message
that it destroyed may have carried the card's advance. The credit receiver
reports each step of its error count (``MESSAGES_BAD``) on ``credit_error``,
which reaches the scheduler before any message that ended on the link after
the error. From that report every counter is in doubt until its next message
is taken, whether or not that message advances its limit, since limits are
cumulative. A card whose wait has run out while one of its counters is in
doubt goes down at the first end of a period of ``DOWN_TIME / 8`` at which
none of them is, and at the latest four periods after it would have gone
down without the error.

A live card therefore survives one lost message in a wait. The lost
counter's next message comes within a refresh period (64 us), so the card
waits at most two refresh periods and the message transit, 129.3 us, for its
credit, within the 11/8 of ``DOWN_TIME`` (137.5 us) that the hold allows at
the least. This needs a ``DOWN_TIME`` of at least 94 us. Two lost messages of
one counter in one wait can still take a live card down.

A dead card's counters are still sent in every refresh period, with their
limits unchanged. With no error in its wait, a dead card goes down between
87.5 and 112.5 us after its cells begin to wait. An error in that time
defers it to the end of the period after the last of its counters' next
messages, at most 64 us and a period after the error and never beyond 13/8
of ``DOWN_TIME`` (162.5 us), and the ports that wait for it can then fill
(Rates and sizes, Packet buffer).

Resynchronization stops every data cell. The scheduler takes the far end's
current epoch ``E`` from any message of a valid class, sends a SYNC control
cell with epoch ``E + 1`` behind the last data cell, clears every sent count
and every limit, and takes limits only from messages that carry epoch
``E + 1`` with the synced flag set. A resynchronization starts after a core
reset, after an epoch change seen in a message, and when a down card comes
back.

Until the far end answers with a message of epoch ``E + 1`` and the synced
flag set, the scheduler sends the same SYNC again every ``SYNC_TIME`` core
cycles with the credit link up (256 at reset, 5.12 us), so a SYNC lost on the
fabric link delays the resynchronization without stopping it. Copies leave only while the scheduler
waits for that answer, so no data or CARD_DOWN cell lies between two copies
of one SYNC. The far end takes a copy like the first SYNC. No cell has
arrived since the first, so the free space it finds is the free space at the
first SYNC plus the cells freed since, which is the cumulative limit it was
already sending, and its limits continue without a step.

While the scheduler owes the restart flag, an answer must also carry the
restarted flag. A SYNC that the core sent before a reset can carry the same
epoch ``E + 1`` without restart, and a far end that takes it late answers
with synced set and restarted clear. The scheduler ignores such a message and
keeps sending copies, and the far end restarts its sequences on the first
copy that reaches it.

When the credit link loses its clock or alignment, the scheduler stops
sending data cells. It keeps its limits, sent counts and drawn credit, and
resynchronizes if a message after realignment shows another epoch or a far
end that is not synced.

Resuming data
^^^^^^^^^^^^^

The scheduler returns to the run state, where data cells leave, in the
cycle after a message is taken in the wait or link state with
``credit_link_up`` high. In the wait state that message
is the answer to the SYNC. In the link state it is any message of the own
epoch with the synced flag set, taken after realignment. From then on each
cell leaves as soon as its own counters hold credit, without waiting for the
other counters:

- After a SYNC every limit and sent count reads zero, so a counter has no
  credit until its first message of epoch ``E + 1`` has been taken. That
  message was sent after the far end took the SYNC, so its limit is counted
  from the free space that the SYNC found.
- After a lost credit link in the same epoch, every counter sends on the
  limit that it held before the loss. Limits are cumulative and the far end
  only advances them within an epoch, so a stale limit understates the far
  end's space, and the signed compare of ``limit - sent`` never turns it into
  a large credit.
- A multicast cell needs credit of every member card that is up, so it
  waits for the first message of the epoch of each of them.

The confirming message is needed because a far end that lost cells during
the outage starts an epoch of its own and expects no data cell before the
next SYNC. Its first message after realignment carries the new epoch with
synced clear, which starts a resynchronization instead. The SYNC copies need
no rule of their own. They leave only before the answer, so every copy
precedes every data cell of the epoch on the fabric link, and the far end
takes it with no cell between, as before. While the restart flag is owed,
only an answer with the restarted flag ends the wait, and messages of other
counters that answered an older SYNC arrive before it on the in-order credit
link and are ignored.

A card whose counters have not yet been refreshed counts as waiting for
credit in the run state, so its ``DOWN_TIME`` runs from the resumption. The
far end's refresh period (64 us) is below 7/8 of ``DOWN_TIME`` (87.5 us), so
a card that has space is refreshed, and its limit advances, before it can go
down. If its first message of the epoch is lost on the credit link, the next
one can come up to 128 us after the SYNC, beyond ``DOWN_TIME``, and the
receiver's report of the error keeps the card up until then (Scheduler and
credits). A report that comes in the wait state counts in the same way.

The Murphi model ``model/murphi/sync_resend.m`` checks these rules. Its far
end asserts that no data cell is sent beyond the free space of a counter
less the cells already on the fabric link, that no cell exceeds the share on
arrival, and that no data cell sent after an epoch change of the far end
during an outage arrives before a SYNC. The run with one counter keeps a
lost SYNC, a lost message, a core reset, an epoch change of the far end and
an outage of the credit link. The run with two counters and a multicast cell
that charges both has a share of one cell and loses no SYNC or message. Both
are clean. The earlier rule of waiting for every counter fails there,
because it cleared its marks of refreshed counters on a lost link only in
the run and link states. A link lost in the wait state after the last
counter was refreshed, but before the state changed, let data resume at
realignment without a message, and a far end that had started an epoch
during the outage received data before its SYNC. In the RTL of that rule the
window was the three cycles in which the marks were reduced. Three variants of
the rule above fail as expected:

.. table:: Resume variants in the model

   ==============================================  ==========================================
   Variant                                         Counterexample
   ==============================================  ==========================================
   data resume when the SYNC leaves, before its    a limit of an older SYNC of the same epoch
   answer                                          is taken in the run state, and a cell is
                                                   sent beyond the far end's space
   limits kept at the flush, sent counts cleared   a counter sends on its limit of the old
                                                   epoch before its first message of the new
                                                   one, beyond the far end's space
   data resume at realignment, before a message    a data cell reaches a far end that started
                                                   an epoch during the outage, before a SYNC
   ==============================================  ==========================================

The model leaves out the refill engine and its tokens, card down, classes,
the timers' lengths and more than two counters. The resumption is one state
change and keeps no mark per counter, because the cleared limits hold back
every counter that has not been refreshed.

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
   1     bit 7 synced, bit 6 restarted, bits 5:2 zero, bits 1:0 class (0 to 2)
   2     bits 5:0 card
   3-4   cumulative limit, modulo 2^16
   5-6   zero
   7     CRC-8 (as the cell header) of bytes 0 to 6
   ====  =================================================================

A message with a bad CRC or a non-data character is dropped and counted.
A message whose K27.7 is corrupted never starts, so the receiver also counts
every character with a code or disparity error that leaves the deskew while
no message is open, whether it is taken in a column or dropped while the
lanes are paired on a start. A column with errors on both lanes counts once.
After a message is dropped, no such character is counted until a column of
two control characters without error arrives, so that the rest of a message
that broke off, or the idle characters behind it, add nothing. Between
messages the count includes corrupted idle characters, and it is an upper
bound of the messages lost there.
The scheduler takes no limit from a message of class 3 (2 or 3 with two
classes) and counts it in MESSAGES_IGNORED.

The scheduler never asks for a message, so the far end must keep two figures
while the credit link runs, whether or not any limit has changed:

.. table:: Credit message rate at the far end

   =================  ==========================================================
   Figure             Rule
   =================  ==========================================================
   message interval   a message starts at most 1.0 us (60 columns) after the
                      start of the message before it
   refresh period     every counter (card and class) is sent at least once in
                      every 64 us
   =================  ==========================================================

A message and its idle column take 0.1 us, so the message interval uses at
most a tenth of the link when nothing changes. The refresh period sends 128
counters with two classes and 192 with three in 64 us, 2.0 M and 3.0 M
messages/s of the link's 10 M, and messages of changed counters count toward
it. The interval bounds the learn state after a core reset (SYNC time-out)
and the wait for a message after the credit link returns. The refresh period
bounds the wait of each counter for its first message after a SYNC, and
64 us keeps a whole resynchronization after a core reset (sweep, learn,
flush, SYNC round trip and refresh, 74.2 us) below the 115.6 us of line rate
that the packet buffers absorb (Packet buffer), even for the counter that
the far end refreshes last.

A far end that loses cells while the credit link is down must also start
its new epoch before it sends its first message after the link returns,
because the scheduler resumes at that message (Resuming data).

The rules replace a prompt from the scheduler. A prompt would need a new
control cell, its own copies when the fabric link loses it, and a far end
that answers it, and the far end would still have to send every counter
unprompted, because a lost message and a returning credit link are healed
only by later messages.

Each lane is aligned from its first K28.5 and loses alignment after 16
characters without one. The 16th character is still delivered, and the
first message that starts after the comma that ends a loss of alignment is
delivered, in every bit phase.

A lane moves its character boundary to a comma found at another offset
only until a comma found at the boundary has confirmed it, that is after a
loss of alignment, after each move of its boundary and after the training
has moved its delay (Sampling phase training). A confirmed lane keeps its
boundary and ignores a comma found at any other offset, because one bit
error can form a comma across two characters. A far end whose lane slips
by a bit therefore leaves that lane on the old boundary until it loses
alignment 16 characters later, and it realigns at the next comma. The
characters taken on the old boundary are character errors, so with the
training on, as ``fic_top`` builds the receiver, they start a sweep and the
link returns after it (19.16 us).

Lane skew
^^^^^^^^^

The far end keeps its two lanes less than one character apart. The receiver
pairs the lanes by their K27.7 start characters and deskews up to 19 bits,
in either direction. It measures the skew of every start column in bits and
refuses a column whose two starts arrived 20 bits or more apart. A refused
column is never taken as data. It counts as a loss of alignment, and
``credit_link_up`` falls and stays low until a start column is taken inside
the window. Because a message takes at least six columns (60 bits), lanes
20 to 40 bits apart never pair two starts inside the window, and their link
stays down. Lanes more than 40 bits apart can pair the start of one message
with that of the next inside the window, and then only the CRC-8 guards the
link, which passes about one mixed message in 256.

Sampling phase training
^^^^^^^^^^^^^^^^^^^^^^^

Each credit lane passes through a DELAYF input delay on its way to the
IDDRX2F. The delay has 128 taps, which are assumed to be 25 ps each, so it
spans 3.2 ns, nearly two bits. The receiver sets the delay of each lane by
itself, so the sampling phase needs no measurement on the board.

Training starts when the crd_rx domain leaves reset, which includes the
restart after a lost credit clock, because the lower left PLL holds the
domain in reset until it locks. It starts again when a lane, after
training, stays out of alignment for 1,024 ``crd_sclk`` cycles in a row
(6.83 us), or takes four characters with a code or disparity error inside
one window of 1,024 cycles. A shorter loss of alignment is recovered at the
next comma with the delays kept. While training runs, ``credit_link_up`` is
low, no message is delivered and no message is counted bad, and a core reset
is not needed.

A training that starts after a domain reset or a loss of alignment first
checks the taps of the last training, if one has ended since the board
reset. The first training after the board reset, a training started by
character errors and a repeated sweep go straight to the sweep. The kept
taps and runs are held on the board reset alone, because every lost credit
clock resets the domain. They are kept three ``crd_sclk`` cycles after the
training ends. A crd_rx reset that is asserted as a training ends leaves
either the taps and runs of that training or those kept before, and either
set is whole.

A training sweep follows these rules:

1. Both delays are loaded with tap 0, and then stepped together through 32
   positions at taps 0, 4, 8 to 124.
2. At each position the lanes are given 24 cycles to find a comma, and then
   watched for 48 cycles (19 characters). A lane passes the position when
   it is aligned in every one of those cycles, makes no bit slip and takes
   no character with a code or disparity error.
3. For each lane, the receiver takes the longest run of consecutive passing
   positions, the first of equal runs. A run that starts at position 0 or
   reaches position 31 is taken like any other. Its tap is the middle of
   the run, 4 x first + 2 x (length - 1). A lane that passes every position
   takes tap 64.
4. A run shorter than four positions is refused. If either lane has no run
   of four positions or more and does not pass every position, the sweep is
   repeated for both lanes, and CREDIT_TRAINING keeps what it showed.
5. Otherwise the taps and runs of both lanes are written to CREDIT_TRAINING,
   both delays are loaded with tap 0 again and moved up to their own taps,
   and after 24 more cycles the lanes are trained.

A check follows these rules:

1. Both delays are loaded with tap 0, and each is moved up to its kept tap
   less 8.
2. Both are stepped together through five positions 4 taps apart, the kept
   tap less 8 and 4, the kept tap, and plus 4 and 8, and each lane is
   judged at each position as in the sweep.
3. A lane whose kept tap is below 8 skips the position below tap 0. It
   starts at its kept tap less 4, is judged there twice and is not moved by
   the first step.
4. If both lanes pass all their positions, the kept taps and runs are
   loaded as in rule 5 of the sweep, and CREDIT_TRAINING shows them with
   its checked bit set. Otherwise the sweep follows at once, and
   CREDIT_TRAINING keeps what it showed before the check.

A check that passes puts the kept tap at least two positions (8 taps)
inside the passing region on each side, which leaves a checked tap the
margin of a swept one (Interface timing budgets, Credit receive). A far end
whose timing has moved since the last training, such as another card behind
the connector, keeps its old taps only if they still have that margin, and
is swept otherwise.

A sweep takes no tap below 6 or above 118, so the highest position of a
check is tap 126, inside the delay's 128 taps, and only the lowest can fall
below tap 0. Taps 6 and 118 come only from a run of four positions at an
end of the sweep. Over the board phases and windows of the budget's scan a
sweep takes taps 8 to 114, so the skipped position concerns windows
narrower than the budget's, where the check of tap 6 covers only 4 taps
below it. A run of four positions spans 12 taps and a check 16, so a tap
from such a run passes its check only when the window reaches past the run.

The middle of a run that touches an end of the sweep is not the middle of
the lane's window, because the window goes on past the end. Every position
of the run passed, though, so the tap lies half the run's span inside the
passing positions on each side, and at least that far from the failing
region on either side. The same holds for a run that one edge of the window
does not bound, such as a run that starts when the far end first sends
valid code, which is why a run must be long enough on its own. Four
positions put the tap 1.5 positions (0.15 ns) inside them, more than the
drift after training, and a window of 0.40 ns always shows them, less than
the narrowest window that the budget allows. Interface timing budgets
(Credit receive) derives both figures.

A training whose first sweep succeeds ends 2,874 ``crd_sclk`` cycles
(19.16 us at 150 MHz) after the domain leaves reset, and
``credit_link_up`` follows as soon as both lanes are aligned and the core
has seen it, within about 0.1 us. Each repeated sweep adds 2,589 cycles
(17.26 us). A check that passes ends the training 948 cycles (6.32 us)
after it starts, and one that fails adds 663 cycles (4.42 us) before the
sweep.

A sampling phase that drifts into the failing region after training does not
always cost alignment. Commas can still be found while other characters are
corrupted, and a message whose K27.7 is corrupted never starts. The error
rule above retrains such a lane. It counts a character error in the cycle
that the lane delivers it, and clears both lanes' counts at the end of each
window. One bit error makes at most two character errors, the errored
character and a disparity error in a later one, so four errors need at least
two bit errors inside 4,096 bits. At an assumed bit error rate of 1e-12 that
happens about 8.4e-18 times in a window, 146,484 windows a second, or once
in about 26,000 years.

The two lanes can settle on different taps, which adds up to 124 taps
(3.1 ns, under two bits) to the skew between them. Together with the far
end's skew of less than one character it stays well inside the deskew
window of 19 bits.

The chosen taps, the width of each lane's run and whether the lanes are
trained are shown in CREDIT_TRAINING (Fabric status registers). The
receiver's ``TRAINING`` parameter, 1 in ``fic_top``, can be set to 0 to keep
both delays at tap 0 with no sweep and no retraining, which the unit
testbench uses for its cases of alignment, deskew and resets. Its
``MIN_RUN`` parameter, the shortest run taken, is 4 in ``fic_top``.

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
an unmapped address. The interface document gives the byte timing, the
register map and the outcome wherever two requests meet.

Internal interfaces
-------------------

Every interface below is in the clock named with it. ``valid`` and ``ready``
follow the usual rule: a transfer happens in a cycle where both are high, and
``valid`` with its data holds until then. Domain resets gives when a port
stops accepting transfers at a reset.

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

The FPGA version of ``sram_1r1w`` builds an SRAM of up to 512 rows with
``LATENCY`` 2 from DP16KD blocks in 512 x 36 mode and uses the block's own
output register for the second read stage, so no fabric flop sits beside
the block. Every other shape is left to the block RAM inference of yosys.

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

   =========================  ======  ========================================
   Port                       Dir     Meaning
   =========================  ======  ========================================
   clk, reset_n               in      core clock and its reset
   test_enable                in      clock-gate test enable, tied low here
   port_valid[5:0]            in      bridge FIFO word available, per port
   port_data[6*36-1:0]        in      bridge FIFO words, port ``p`` at
                                      ``[36p+35:36p]``
   port_ready[5:0]            out     word taken
   port_isolate[5:0]          in      the port's receive clock is lost
   cell_valid, cell_ready     out/in  fabric cell beats
   cell_data[287:0]           out     beat 0 or 1 of a cell
   cell_last                  out     beat 1
   credit_valid               in      one credit message, CRC good
   credit_data[55:0]          in      message bytes 0 to 6, byte 0 in 55:48
   credit_link_up             in      credit link aligned (synchronized)
   credit_error               in      the receiver's error count stepped
   reg_req, reg_write         in      register bus
   reg_addr[15:0]             in
   reg_wdata[31:0]            in
   reg_ack, reg_error         out
   reg_rdata[31:0]            out
   trace_valid                out     one cell header dequeued
   trace_header[63:0]         out
   core_ready                 out     the post-reset sweep has ended
   =========================  ======  ========================================

Core units
^^^^^^^^^^

``ingress_port`` (six, core clock) stores frames in a 16 KB buffer of 512
rows of 256 bits. A frame starts at a new row, and frame byte ``b`` is in row
``start + b div 32`` at bits ``[255-8(b mod 32) -: 8]``. A frame becomes
visible at the head only after its last word arrives with ``error`` clear.
Committed frames wait in a descriptor queue of 256 entries in block RAM (two
DP16KD a port). A 64-byte frame takes two rows, so minimum frames fill the
512 rows no later than the queue, and longer frames fill the rows first. A
frame that finds no free row or no free entry, or that is cut by
``isolate``, is dropped whole.

While ``isolate`` is high the port takes and discards every word. It relies
on the bridge FIFO being flushed and the MAC being held in reset while
``isolate`` is high, so that the MAC restarts at a frame boundary and the
first word after ``isolate`` falls starts a frame.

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

``lookup`` answers one request per cycle, three cycles after it. It returns
``hit``, ``drop``, ``multicast``, ``destination[9:0]`` (group or card) and
``class[1:0]``. A miss takes the action in ``MISS_ACTION`` (drop, or a
default group). It gives the scheduler a bitmap read port that answers two
cycles after the read: ``bitmap_read``, ``bitmap_group[9:0]``, ``bitmap[63:0]``. The group
table holds each bitmap as one SECDED word of 72 bits. The group's class is
kept beside it in a separate 1,024 x 6 array as a SECDED word of its own,
because the bitmap's code takes all 72 bits of the row. Table commands from the host are acknowledged
on the register bus when they have finished, so the bus is held until then.

Group table writes are serialized with lookups. On a host write of group
``g`` the lookup raises ``group_write_request`` with ``group_write_group``
and holds it until ``group_write_ack``. The segmenter stops issuing lookups
and admissions, lets those in flight finish, and then raises
``group_write_ack`` with ``group_write_busy`` for exactly one cycle, four or
more cycles after the request. Its arbiter stays held in that cycle, in which
the lookup applies the write if the group is not busy. The lookup drops its
request after the acknowledge, and a request still seen in the next cycle is
ignored. A group is busy when its residue is not empty, a packet naming it
is past lookup and before write-back, or its last emitted cell is still in
the cell buffer (its emit tag).

.. table:: segmenter to scheduler

   ========================  ======  ================================================
   Signal                    Dir     Meaning
   ========================  ======  ================================================
   admit_request             out     ask to admit one packet, registered with its fields
   admit_multicast           out
   admit_card[5:0]           out     unicast card, or the class of a multicast packet
   admit_class[1:0]          out
   admit_cells[5:0]          out     worst-case cell count
   admit_answer[1:0]         in      next cycle: 1 grant, 2 wait, 3 drop
   release_valid             out     return unused reserved cells
   release_multicast         out
   release_card[5:0]         out
   release_class[1:0]        out
   release_cells[5:0]        out
   cell_valid, cell_ready    out/in  one cell
   cell_data[575:0]          out     header and payload
   buffer_level[8:0]         in      cells in the cell buffer
   mcast_dequeued[3*10-1:0]  in      multicast cells dequeued per class, modulo 2^10
   ========================  ======  ================================================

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
   async_fifo      ``#(WIDTH, ADDR_BITS, BLOCK_RAM, REGISTERED_EMPTY)``;
                   ``write_clk``,
                   ``write_reset_n``, ``write_valid``, ``write_data``,
                   ``write_ready``, ``write_level[ADDR_BITS:0]``, ``write_open``;
                   ``read_clk``, ``read_reset_n``, ``read_valid``,
                   ``read_data``, ``read_ready``,
                   ``read_level[ADDR_BITS:0]``. Gray pointers.
                   ``BLOCK_RAM`` 1 maps the RAM to DP16KD and 0 to
                   distributed RAM. ``REGISTERED_EMPTY`` 1 takes the read
                   side's empty flag from a flop, which delays a word by one
                   read cycle. A reset of either side resets both
                   sides, and neither side leaves reset until both have
                   entered and left it. Each side's outputs change only on
                   its own clock's edges, except when its own reset clears
                   them. ``write_ready`` and ``read_valid`` are low while
                   their own side's reset is asserted, and from the second
                   or third edge of their clock after the other side's.
   eth_port        ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]`` (pads);
                   ``rx_clk`` (out, the buffered receive clock);
                   ``rx_reset_n``; ``core_clk``, ``core_reset_n``,
                   ``port_valid``, ``port_data[35:0]``, ``port_ready``;
                   ``frames_good``, ``frames_bad`` (counters, core clock)
   clock_monitor   ``core_clk``, ``core_reset_n``, ``monitored_clk``;
                   ``clock_lost`` (level, core clock), which rises within
                   2 us of the monitored clock stopping and falls after the
                   clock has run for ``CLOCK_GOOD_TIME``
   rgmii_tx        ``tx_clk`` (125 MHz), ``tx_clk90``, ``tx_reset_n``; pads
                   ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``;
                   sends idle
   fabric_tx       ``core_clk``, ``core_reset_n``, ``cell_valid``,
                   ``cell_ready``, ``cell_data[287:0]``, ``cell_last``;
                   ``fab_sclk`` (150 MHz), ``fab_eclk[1:0]`` (300 MHz, one
                   edge clock per bank, bit 0 for bank 2),
                   ``fab_reset_n``; pads ``lane_out[15:0]``, ``clock_out``;
                   ``cells_discarded`` (core clock)
   credit_rx       ``#(TRAINING, MIN_RUN)``; ``crd_sclk`` (150 MHz), ``crd_eclk`` (300 MHz),
                   ``crd_reset_n``; pads ``lane_in[1:0]``; ``core_clk``,
                   ``core_reset_n``, ``credit_valid``, ``credit_data[55:0]``,
                   ``credit_link_up``, ``credit_error``; ``messages_bad``,
                   ``credit_training``
                   (core clock);
                   ``host_clk``, ``host_reset_n``, ``messages_lost`` (host clock)
   mdio_master     ``clk``, ``reset_n`` (core clock); register-bus slave at
                   0x7000; pads ``mdc``, ``mdio_out``, ``mdio_oe``,
                   ``mdio_in`` and ``phy_reset_n``, the shared PHY reset
   ==============  ===========================================================

Rates and sizes
---------------

This section derives the main sizes and margins. The script
``doc/derivations/budgets.py`` repeats every calculation and prints the
figures, section by section, when you run it with ``python3``. Figures marked
as assumed are board or far-end values that no part of the project measures.
The timing budgets of the external interfaces follow in their own section.

Throughput along the data path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame of ``L`` bytes takes ``L + 20`` byte times on the wire (preamble,
start delimiter and the minimum gap), so a port at line rate delivers
``125 M / (L + 20)`` frames per second. The table gives the load of each
step with all six ports at line rate, against the capacities below.

.. table:: Capacity of each step

   ==============================  ===================================  ==========================
   Step                            Capacity                             Demand per frame
   ==============================  ===================================  ==========================
   bridge read and ingress write   one 32-bit word a cycle per port,    ``ceil(L / 4)`` words
                                   50 M words/s (1.6 Gb/s)
   lookup                          one a cycle for all ports, 50 M/s    one lookup
   admission                       one every three cycles, 16.7 M/s     one request
   packer                          one 32-byte beat a cycle, 50 M/s,    ``ceil((L + 4) / 32)``
                                   every packet in one packer           beats
   scheduler                       one cell every four cycles,          ``(L + 4) / 64`` cells
                                   12.5 M cells/s
   fabric                          16 x 60 M characters/s over 80,      ``(L + 4) / 64`` cells
                                   12.0 M cells/s
   ==============================  ===================================  ==========================

The cells per second are ``6 x 125 M / (L + 20) x (L + 4) / 64``, because
packing leaves no gap between packets of a queue.

.. table:: Load at six ports of line rate (percent of each step's capacity)

   =====  =========  =======  ======  =====  ======  =======  =====  ======
   L      Mframe/s   Ingress  Lookup  Admit  Packer  Mcell/s  Sched  Fabric
          per port
   =====  =========  =======  ======  =====  ======  =======  =====  ======
   60     1.563      46.9     runt    runt   runt    runt     runt   runt
   64     1.488      47.6     17.9    53.6   53.6    9.49     75.9   79.1
   65     1.471      50.0     17.6    52.9   52.9    9.51     76.1   79.3
   92     1.116      51.3     13.4    40.2   40.2    10.04    80.4   83.7
   93     1.106      53.1     13.3    39.8   53.1    10.06    80.5   83.8
   124    0.868      53.8     10.4    31.2   41.7    10.42    83.3   86.8
   125    0.862      55.2     10.3    31.0   51.7    10.43    83.4   86.9
   2,000  0.062      61.9     0.7     2.2    46.8    11.63    93.0   96.9
   =====  =========  =======  ======  =====  ======  =======  =====  ======

A 60-byte frame is a runt. It loads the bridge and the ingress write and is
dropped there. At 92 and 124 bytes the descriptor and frame fill exactly 3
and 4 beats, and one byte more (93, 125) costs a whole beat, which is the
packer's worst case after 64-byte frames. The highest load on every step
stays below 62 percent except the scheduler and the fabric, which carry
2,000-byte frames at 93.0 and 96.9 percent.

The packer reads ``ceil(L / 32)`` rows of the port buffer, one a cycle, which
is never more than its beats, so the row reads need no column of their own.

The mixes that concentrate traffic do not change the table. All packets to
one queue go through one packer, which the table already assumes, and find
their entry in flight in the packer so they read no residue. Their cells
draw on one credit counter, which passes up to 31 cells per 64 cycles, more
than the 16 of the full dequeue rate. All multicast packets also go through
one packer, and each cell costs one slot whatever the size of its group,
because the fabric replicates it. The bitmap read at the head of a multicast
list needs at most one read per dequeue, one per four cycles.

Flush padding
^^^^^^^^^^^^^

A flush costs a whole slot. The scanner issues at most one flush per
``FLUSH_GAP + 1`` cycles, 65 at the reset value, which is 769 k flushes/s.
In the worst mix the packets are spread over so many queues that no queue
gets a second packet within ``FLUSH_AGE``, so every packet leaves a residue
that is flushed on its own. Taken over every frame length, the sum of data and flush cells peaks
at 955 bytes:

.. table:: Data and flush cells at six ports of line rate (M cells/s)

   =======  ======  ======  ======  ==============
   L        Data    Flush   Sum     Fabric
   =======  ======  ======  ======  ==============
   64       9.487   0.769   10.256  85.5 percent
   955      11.526  0.769   12.296  102.5 percent
   2,000    11.626  0.371   11.997  100.0 percent
   =======  ======  ======  ======  ==============

At 955 bytes the flush policy asks for 2.5 percent more than the fabric
carries. ``FLUSH_LEVEL`` prevents the loss. Once the cell buffer holds
128 cells no flush is issued, and data alone (11.53 M cells/s) drains the
buffer again, so flushes take only the spare 0.47 M slots/s. Data keeps its
line rate, and the residue waits longer, as the age figures below show.

Packet buffer
^^^^^^^^^^^^^

Each port has 512 rows of 32 bytes and a 256-entry descriptor queue, and a
frame starts at a new row, so a frame of ``L`` bytes takes ``ceil(L / 32)``
rows. When the segmenter reads nothing (the fabric is stopped, or the head
packet waits for its card), a port holds the frames below before it drops.

.. table:: Frames a port holds with nothing read

   =====  ====  ======  =========  ==========
   L      Rows  Frames  Limit      Line time
   =====  ====  ======  =========  ==========
   64     2     256     both       172.0 us
   65     3     170     rows       115.6 us
   97     4     128     rows       119.8 us
   1,000  32    16      rows       130.6 us
   2,000  63    8       rows       129.3 us
   =====  ====  ======  =========  ==========

The buffer absorbs at least 115.6 us of line rate (65-byte frames, which
waste 31 of every 96 bytes). A dead card is cut out at most 9/8 of
``DOWN_TIME`` (112.5 us) after its cells begin to wait, below that, so it is
cut out before a port that waits for it overflows, unless an error on the
credit link falls in its wait (Scheduler and credits).

When six ports send 2,000-byte frames in phase to one card, the last port in
the round-robin waits for five frames, 5 x 2,004 bytes at 768 MB/s (12.0 M
cells/s of 64 bytes), which is 13.05 us, and its own frame is then read in
2.61 us. Meanwhile 1,957 bytes arrive. The port then holds 3,957 bytes,
1.98 times the largest frame, in at most 63 + 24 x 3 = 135 rows if the new
bytes come as 65-byte frames. That leaves 377 of 512 rows.

Cell buffer and caps
^^^^^^^^^^^^^^^^^^^^

A 2,000-byte packet and its descriptor make 31.3 cells, and with a residue
already in the queue a packet can complete
``floor((2,000 + 4 + 63) / 64) + 1 = 33`` cells. The caps (``UCAST_CAP`` per
card, summed over its classes, and ``MCAST_CAP`` for the multicast queues
of each class) are two such packets, 66 cells. ``MCAST_TOTAL`` holds the
multicast queues of all classes together to 132 cells, so a class whose
groups wait for a slow member holds at most its own 66 and leaves 66 to the
other classes. Packing a maximum packet takes 4 + 9 + 63 cycles (1.52 us)
from the admission request, less than the 2.75 us in which the 33 cells
before it are sent at full rate, so a card fed class 0, or a multicast
class, at full rate never waits at its cap while the buffer has room (see
below).

A card that stops taking cells holds its unicast cells and stops every
multicast group that it belongs to, so its groups' classes hold their
multicast cells too. Each such card or class is a holder below. With the
caps alone, each holder keeps up to 66 cells. Two stalled cards in groups
of two classes then hold 4 x 66 = 264 cells, more than the buffer, and a
healthy card's cells find no room until the card-down rule removes a dead
card. A slow card whose limits keep advancing is never removed. The
``shared_limit`` case of the scheduler testbench shows it: two stalled cards
fed 1-cell packets in class 0 and through groups of two classes fill the
buffer with 4 x 65 cells, and with two classes a healthy card receives
nothing.

The shared limit of Admission and arbitration bounds this. A grant that
takes a holder above 33 cells needs the usage of the whole buffer, with the
grant, to stay within 165. Take the holders above 33 cells at any time, and
the last grant that took one of them there. The buffer held at most 165
cells after that grant, and each of these holders has lost cells or kept
them since, never gained above 33. So the holders above 33 cells hold at
most 165 together, except for flush cells. With ``m`` of them above 33, the
cells above 33 are at most ``min(33 m, 165 - 33 m)``, which is 66 at most
(``m`` = 2 or 3). ``k`` stalled holders therefore keep at most
``min(66 k, 33 k + 66)`` cells.

.. table:: Cells held by stalled cards and multicast classes

   ========  ==============================================  =====  =====
   Holders   Example                                         Held   Left
   ========  ==============================================  =====  =====
   2         one card in a group of one class                132    124
   3         three cards without groups                      165    91
   4         two cards in groups of two classes, or one      198    58
             card in groups of all three
   5         two cards in groups of three classes            231    25
   6         six cards without groups                        264    none
   ========  ==============================================  =====  =====

Four stalled holders, of any kind, leave 58 cells, more than one maximum
packet. Release 1.0, with one multicast cap, left 58 cells with three
stalled cards only while none of them was in a group. Every card or class
that is not stalled still gets 33 cells, one maximum packet, at any usage
of the buffer, so it keeps flowing one packet at a time when the holders
have taken the room above it. Its other ports alone cannot keep it above
those 33 cells, because once its owner's set-aside is full they are granted
only within half the cap (Admission waits).

The 165 cells cost a card or class at full rate nothing while the rest of
the buffer holds 132 cells or fewer, because its second maximum packet then
fits. When the rest holds more, the second packet waits for the buffer,
and a maximum-packet stream to one card runs one packet at a time.

Classes 1 and 2 of a card share 36 cells (Admission and arbitration). A
card fed maximum packets in those classes alone holds one of them, so it is
sent one packet at a time, and ``in_phase`` (six ports of maximum frames
to one card, all class 2) waits longer than with the whole cap. A class 0
maximum packet fits once the card's usage is 33 cells or less. Classes 1
and 2 hold at most 36 of them, so besides its own class's cells ahead of it
the packet waits for at most 3 of theirs to be freed, while the shared
limit leaves it room. In ``class_priority`` the far end frees card 5's cells class 0 first,
at 1.0 cells/us. Class 0 arrives at 0.78 cells/us, so classes 1 and 2 are
sent 0.22 cells/us while their 24 maximum frames arrive in 195 us. Their
751 cells need 751 - 43 = 708 cells of buffering, against 128 in the far
end's two shares, 36 in the cap and 2 x 250 in the two port buffers, 664
in all. Those ports must therefore drop frames under strict priority.
``class_priority_fit`` sends ten frames in each lower class, 626 cells, and
no port may drop there.

The set-aside of Admission and arbitration only refuses grants, so no
grant takes a usage above its cap, and these figures hold with it.

The caps do not cover the credit round trip. That is covered by the far
end's buffer share for each counter, which must hold the cells that one
queue sends at full rate during a round trip.

.. table:: Credit round trip for one counter

   ===============================================  =========
   Step                                             Time
   ===============================================  =========
   cells committed past the scheduler (13 slots)    1.083 us
   board, cable and far-end deskew (assumed)        0.200 us
   far end frees the cell and answers (assumed)     1.000 us
   one credit message, six columns                  0.100 us
   credit receive, crossing to the core             0.133 us
   refill engine visit, 64 cycles                   1.280 us
   total                                            3.80 us
   ===============================================  =========

That is 46 cells at 12.0 M cells/s. A far end that refreshes its 192
counters strictly in turn, one message each 0.1 us, adds up to 19.2 us, and
then needs a share of 276 cells for one queue at full rate (128 counters,
12.8 us and 199 cells with two classes). The class count changes nothing
else in the round trip, because each class has its own refill engine.

Admission waits
^^^^^^^^^^^^^^^

The waits below are counted in cells that the card frees, so they hold at
any drain rate. Each one ends once the request fits, and the port is granted
at its next turn in the admission round robin. A flush cell that arrives for
the card meanwhile has no reservation and adds to the count.

The card's usage plus both set-asides never rises above the cap, except by
the flush cells that arrive. A freed cell lowers the usage by one and raises
at most one set-aside by one. A holder is granted only if its cells fit under
the cap less the other holder's set-aside, and its own set-aside closes with
the grant. Any other port is granted only if its cells fit under the cap less
both set-asides.

A holder with ``k`` cells is granted within ``2k`` freed cells of the wait
answer that opened its set-aside, plus two for each flush cell. It gains one cell in every two
that the card frees, whoever holds the other half, so after ``2k`` freed
cells its set-aside holds ``k``. The usage plus the other holder's set-aside
is then at most the cap less ``k``, and the holder fits. A flush cell is
worked off within two more freed cells, because a full holder's turn lowers
the usage without raising a set-aside. From then on the holder fits until
it is granted, because no grant raises the usage plus both set-asides above
the cap.

A maximum packet that owns the set-aside therefore waits for at most 66
freed cells, 5.5 us at the fabric's full rate of 12.0 M cells/s. A 3-cell
packet behind the owner, with no other 3-cell port competing, follows and is
granted within 6 freed cells, whatever the owner's size and however often
the owner is granted. At the slow card of review case C2 (0.174 cells/us) this is 34.5 us,
plus 11.5 us for each flush cell, within the 115.6 us that a port buffer
holds with up to four flush cells.

A single set-aside, taken over by the owner's next wait after each grant,
does not give this bound. With a cap of 66, an owner of 4 cells and a port
of 3 cells, the usage after the owner's grant is 66. Over the next four freed
cells the usage falls to 62 and the reopened set-aside rises to 2, so the
3-cell port never fits before the owner fits again, and waits for good.

The same holds for a port of ``m`` = 4 to 32 cells behind an owner of fewer
than ``2m`` cells, which is granted first every time, and no bound is
derived for it. A follower of any size would bound that wait too, but it
would hold half of the freed cells for up to 66 of them against every other
port, the 64-byte frames of the other ports included.

Ports that wait while both set-asides are held race for what neither holds,
as under the plain rule. The 3-cell ports take the follower's place in turn,
in the order of the admission round robin, so one waits behind at most four
other followers. No bound in freed cells is derived for them, because the
freed cells between a follower's grant and the next wait answer depend on
the packer's dispatch, and an owner that is granted in that gap can take
them. The same holds for several ports that wait with more than 3 cells.
The multicast set-asides are kept per class against ``MCAST_CAP``, and a
multicast request that fits under its class cap but not under
``MCAST_TOTAL`` waits as under the plain rule, with no bound.

The class rule and the shared limit change these bounds in three ways. A
class 0 request counts only the class 0 pair. A class 1 or 2 grant leaves
the usage plus every set-aside of the card within 36 cells, and a freed cell
raises at most one set-aside of each pair, so the usage plus the class 0
pair never rises above the cap and a class 0 holder's bound above holds
unchanged.
A class 1 or 2 holder's bound holds against 36 cells instead of the cap,
and a class 0 cell granted meanwhile adds to its count like a flush cell,
because strict priority lets class 0 take the card whole. A request that
takes its card or class above 33 cells also waits while the buffer's usage
is above 165 less its cells. With no holder stalled besides its own card or
class, the rest of the buffer holds far less than that in every case
below.

While the shared limit keeps refusing a class 0 or multicast owner of
``k`` cells, it is granted within ``2k + 33`` freed cells of the wait answer
that opened its set-aside, 99 for a maximum packet, plus two for each flush
cell. Its set-aside holds ``k`` after ``2k`` freed cells, and the usage plus
the set-asides of its pair is then at most the cap, so the usage is at most
the cap less ``k``. From then on every other port compares with half the
cap less the set-asides, so a grant leaves the usage at most half the cap
less ``k``, and the usage falls by one with each freed cell until it gets
there, within 33 freed cells. The owner then fits within half the cap,
where the shared limit never refuses it. Meanwhile the follower's bound of
6 freed cells does not hold, and no bound is derived for it. A class 1 or 2
owner gets the same rule, but class 0 is not held for it, so its class 0
cells count as flush cells. A request other than an owner's that the
shared limit refuses has no bound in freed cells.

Five rules were worked through the review cases with
``doc/derivations/admission.py`` (commit f7e996a for the first four, f0a6397
for two holders). It models the round robin of one request every three
cycles, the packer's beats, the usage and drain of each card with the far
end's share, and the port buffers at line rate, but it is not cycle-exact.
The present rule waited 429 cycles in the unit case against the RTL's 1,598,
and it does not reproduce the RTL's drops in ``connector_pull``. The table
compares the rules, and the RTL runs decide. The worked case was run for
the last two rules only.

.. table:: Admission rules worked through the model

   ======================================  =======  ======  =========  =======  =======
   Figure                                  Present  Hold    Overshoot  One      Two
                                                                       holder   holders
   ======================================  =======  ======  =========  =======  =======
   unit case, longest large wait (cycles,  429      66      146        256      252
   bound 648)
   ``slow_share``, port 1 frames dropped   0        53      0          0        0
   ``slow_share``, port 1 longest wait     7.2      11.5    7.2        18.7     18.7
   (us)
   ``slow_card``, frames dropped           0        0       0          0        0
   ``in_phase``, longest wait (us)         11.8     2.7     11.6       11.6     11.6
   ``connector_pull``, ten pull settings,  85.7     18.5    51.3       46.2     43.9
   longest wait (us)
   largest usage above a cap (cells)       0        0       33         0        0
   worked case, 4-cell owner, longest      --       --      --         never    5
   3-cell wait (freed cells)                                           granted
   ======================================  =======  ======  =========  =======  =======

The overshoot rule grants a waiting maximum packet once its card has freed
33 cells since its first wait answer. It keeps small packets moving, but a
card can then hold 99 cells, so only two stalled cards would leave room for
a maximum packet, and a small packet can wait for 36 freed cells behind the
overshoot. The hold breaks C2. One holder meets both bars with the caps
unchanged, but starves a small packet behind an owner of fewer than twice
its cells. Two holders bound that wait for 3-cell packets and leave the
other figures within the bars.

The class rule and the shared limit were then added to the model as a
sixth rule, together with a far end that frees a slow card's cells class 0
first and a scheduler that serves the classes in strict priority, 64 cells
of far-end share per counter. The model changed, so the two holders were
run again beside the new rule (``runs/class-admission``).

.. table:: Two holders without and with the class rule and the shared limit

   ==============================================  ===========  ===========
   Figure                                          Two holders  With the
                                                                class rule
   ==============================================  ===========  ===========
   unit case, longest large wait (cycles, bound    252          252, 283
   648), class 0, class 2                                       in class 2
   ``slow_share``, port 0 longest wait (us)        193.8        193.8
   ``slow_share`` and ``slow_card``, frames        0            0
   dropped
   ``in_phase``, longest wait (us)                 11.6         22.0
   ``class_priority``, class 0 longest wait (us)   0.0          6.9
   ``class_priority``, frames dropped, ports 0, 1  0, 0, 0      1, 2, 0
   and 2
   ``connector_pull``, ten settings, longest wait  44.2         47.7
   (us), frames dropped                            and 0        and 0
   ==============================================  ===========  ===========

The model still drops nothing in ``class_priority`` under two holders,
where the RTL dropped class 0 frames, so the RTL runs decide. Under the
class rule the model and the RTL drop the same frames, one of class 2 and
two of class 1, which the arithmetic of Cell buffer and caps requires.

The model's ``pairs`` rule adds the class 0 pair of set-asides and the hold
of the other ports at half the cap while the shared limit refuses a full
owner. It gives exactly the figures of the class rule in every row of the
table (``--rules classes,pairs``), so these cases do not reach the
situations of review cases T6 to T8 in the model.

SYNC time-out
^^^^^^^^^^^^^

The scheduler sends a SYNC again when no answer has come ``SYNC_TIME``
cycles after the last copy left. The answer to a SYNC takes the path of a
credit round trip, with the far end's handling of the SYNC in place of
freeing a cell and without the refill visit.

.. table:: SYNC round trip

   ===============================================  =========
   Step                                             Time
   ===============================================  =========
   SYNC behind the cells committed past the         1.083 us
   scheduler (13 slots)
   board, cable and far-end deskew (assumed)        0.200 us
   far end takes the SYNC and answers (assumed)     1.000 us
   one credit message, six columns                  0.100 us
   credit receive, crossing to the core             0.133 us
   message registers and rules, three cycles        0.060 us
   total                                            2.58 us
   ===============================================  =========

That is 129 core cycles. ``SYNC_TIME`` is 256 cycles (5.12 us) at reset,
about twice the round trip, so a far end that answers within its assumed time
never receives a copy. A lost SYNC delays the resynchronization by at most
5.12 us plus one round trip, 7.70 us, against the 100 us of ``DOWN_TIME``.
A far end that answers later than 5.12 us receives copies, which it handles
like the first SYNC.

After a core reset, the first SYNC also waits for the sweep and for a message
that gives ``E``. Arrivals keep the far end's spacing within the jitter of
the crossing, so the first message after the sweep reaches the scheduler at
most one message interval and that jitter after ``sweep_done`` rises.

.. table:: First SYNC after a core reset, from the end of the reset

   ===============================================  =========
   Step                                             Time
   ===============================================  =========
   sweep, 256 cycles                                5.120 us
   next message, one message interval               1.000 us
   crossing jitter, two core cycles                 0.040 us
   message registers and rules, three cycles        0.060 us
   flush, 64 cycles, and the SYNC's decision,       1.380 us
   one frame and one cycle (69 cycles)
   SYNC behind the cells committed past the         1.083 us
   scheduler (13 slots)
   board, cable and far-end deskew (assumed)        0.200 us
   total                                            8.88 us
   ===============================================  =========

A far end that keeps the message interval therefore takes the first SYNC
within 8.88 us of the end of a core reset, or one ``SYNC_TIME`` and one
SYNC round trip later when the fabric link loses it. The scheduler leaves the
learn state in the third core cycle after the first message of a valid class
that is offered with ``sweep_done`` high. A message of a class not below
``CLASSES`` is ignored and does not end the learn state.

Credit outage
^^^^^^^^^^^^^

While the credit link is down the scheduler sends no data cell, and every
port goes on receiving at line rate. Once the caps are full, nothing leaves
the port buffers, so they hold the whole outage. The outage runs from the
loss of the credit clock until data cells flow again, and the script
``doc/derivations/outage.py`` adds up its steps.

.. table:: Steps of an outage of the credit clock

   ========================================  ==========  ============
   Step                                      Sweep (us)  Check (us)
   ========================================  ==========  ============
   clock absent                              ``D``       ``D``
   PLL lock (simulation model, assumed)      0.60        0.60
   phase training                            19.16       6.32
   next message, one message interval        1.00        1.00
   SYNC round trip                           2.58        2.58
   first message of the card's counters,     64.00       64.00
   far-end limit
   total with the limit                      ``D`` + 87  ``D`` + 74.5
   ========================================  ==========  ============

The far end that starts a new epoch after the lost cells needs the SYNC.
Data resume at its answer, and a card's cells then wait only for the first
message of the card's own counters in the new epoch (Resuming data). A far
end may send those last, so the refresh period and not the training is
still the largest step of the bound, but every card whose counters come
earlier resumes earlier. The testbench's far end refreshes its 192 counters
in 38.4 us at most, so the card's wait there lies between 0 and 38.4 us. The
lock time of the device's PLL is not known to the project, and the figure is
that of the simulation model.

A port buffer holds 115.6 us of line rate with 65-byte frames and more
with any other length (Packet buffer). After the outage the fabric drains
the backlog only at the rate that it carries above the ports' arrivals. In
the first part of ``connector_pull`` the six ports bring 11.12 M cells/s,
92.7 percent of the fabric's 12.0 M, so a backlog of ``T`` us of line time
takes 12.7 ``T`` us to drain while every port sends. A second outage that
comes within that time adds its backlog to what is left of the first.

The chip therefore rides through one outage of up to 115.6 us with any
frame length. Two outages 16 us apart may last 58.2 us each with any frame
length, the least being with 1,793-byte frames. A port then holds 8 frames
(116.0 us), and the six ports bring 11.615 M cells/s, so the 16 us regain
0.53 us. With the frame mix of ``connector_pull``, whose ports hold 132.8
us at the least, each may last 67.0 us, and each 16 us between them
regains 1.3 us.

.. table:: Two pulls of ``connector_pull``, 16 us apart, against 132.8 us

   ======  ==========  =========  ============  ==========
   Down    Training    Refresh    One pull, us  Two, us
   ======  ==========  =========  ============  ==========
   10 us   sweep       38.4 us    71.7          142.2
   10 us   check       38.4 us    58.9          116.5
   10 us   none        38.4 us    52.6          103.9
   12 us   sweep       38.4 us    73.7          146.2
   12 us   check       38.4 us    60.9          120.5
   10 us   check       64 us      84.5          167.7
   10 us   none        64 us      78.2          155.1
   10 us   check       0          20.5          39.7
   ======  ==========  =========  ============  ==========

The refresh column is the pulled card's wait for its counters after the
answer. With the sweep and the card refreshed last the two pulls overflow
the ports by 9 to 13 us, and with the check they fit with 12 to 16 us to
spare. A card refreshed first needs only 39.7 us for both pulls. At the far
end's refresh limit no training time fits a card that is refreshed last,
because the two pulls then need 155.1 us with no training at all, so two
pulls that close together are ridden through at that limit only for cards
that the far end refreshes early.

These figures assume that the fabric drains every port in step with its
arrivals, and the admission does not ensure that. After an outage every
port's head packet can need 33 cells of the same card, and the ports then
take one grant each in turn, with their smaller packets behind it. A port
whose traffic is mostly maximum frames is drained little faster than it
fills, so it gains nothing between two outages and can overflow after the
second while the other ports empty (design review cases A39, A46 and A47).

Fabric cell FIFO
^^^^^^^^^^^^^^^^

The fabric cell FIFO holds 16 beats of 288 bits (8 cells) in distributed
RAM. The scheduler can dequeue 12.5 M cells/s and the fabric takes 12.0 M,
so under load every stage between them is full. When the scheduler stops
(credit exhausted, credit link lost or a resynchronization), these cells are
already committed and still leave:

.. table:: Cells committed past the scheduler

   ==========================================  =====
   Stage                                       Cells
   ==========================================  =====
   scheduler output FIFO, four beats           2
   fabric_tx gather register                   1
   cell FIFO                                   8
   fabric side pending cell                    1
   slot being sent                             1
   total                                       13
   ==========================================  =====

A stop therefore takes effect within 13 slots, 1.08 us. The fabric link
section counts the 11 slots behind ``fabric_tx`` alone.

Residue age
^^^^^^^^^^^

The age is kept in microseconds and compared with ``FLUSH_AGE`` (100 us at
reset). Each scanner reads one entry in every cycle in which its packer
leaves the table port free. The packer takes the port twice for each packet,
to read the entry and to write it back. Six ports of 64-byte frames at line
rate bring 6 x 125 M / 84 = 8.93 M packets/s, 0.179 a core cycle, so one
packer that takes them all leaves the port free in 1 - 2 x 0.179 = 0.643 of
the cycles. A lap of a table, not counting the cycles in which the scanner
waits for the flush of a stale entry, therefore takes at most:

.. table:: Scanner lap

   =========  =======  ======================  ======================================
   Table      Entries  No traffic              64-byte frames at line rate
   =========  =======  ======================  ======================================
   multicast  1,024    1,024 cycles (20.5 us)  1,024 / 0.643 = 1,593 cycles (31.9 us)
   unicast    192      192 cycles (3.8 us)     192 / 0.643 = 299 cycles (6.0 us)
   =========  =======  ======================  ======================================

With two classes the unicast table has 128 entries and a lap of 128 and 200
cycles. A lap is rounded up to whole cycles, and the unicast lap is shorter
than the multicast one in both builds, so the multicast lap sets the bound
on the age below. An entry turns stale at most ``FLUSH_AGE`` + 1 us after its last
write, because the age counts whole microseconds. A single stale entry is
seen within one lap and flushed at the next flush slot, at most
``FLUSH_GAP + 1`` = 65 cycles (1.3 us) later, so at the reset values it is
at most 101 + 31.9 + 1.3 = 134.2 us old when flushed.

The worst case is every one of the 1,216 entries going stale at once. Each
waits its turn behind the others at the flush rate, which at full load is
the lower of 769 k/s and the fabric's spare slots.

.. table:: Worst residue age, every entry stale

   ======================  ===========  ==========  =================
   Load                    Flush rate   Last flush  With two classes
   ======================  ===========  ==========  =================
   64-byte frames          769 k/s      1.68 ms     1.60 ms
   2,000-byte frames       374 k/s      3.35 ms     3.18 ms
   ======================  ===========  ==========  =================

The age counter wraps at 65.5 ms, far above these figures.

Trace bandwidth
^^^^^^^^^^^^^^^

A record is the 64-bit header of each cell at scheduler dequeue, which is
744 Mb/s at the 11.63 M data cells/s of 2,000-byte frames and 768 Mb/s if
every slot carries a cell. The trace section derives the SDRAM share and
the ring duration from the controller's burst timing, and the script
repeats them.

.. table:: SDRAM use at 12.0 M records/s

   ==========================================  ==================
   Item                                        Value
   ==========================================  ==================
   raw rate, 16 bits at 100 MHz                1.6 Gb/s
   bursts, 128 beats in 134 cycles             0.955
   refresh, 1 - 8 / 750                        0.989
   write efficiency                            0.945, 1.51 Gb/s
   trace writes                                50.25 percent
   refresh                                     1.07 percent
   left for readout                            48.68 percent
   ==========================================  ==================

The ring of 32 MB holds 4,194,304 records, 0.350 s at 12.0 M cells/s and
0.361 s at 11.63 M. None of these figures depends on the class count,
because every cell header becomes one record whatever its class.

You keep a class with the filter's mask on header bits 61:60. One filter
keeps one class (mask both bits), classes 0 and 1 (mask bit 61, value 0)
or classes 0 and 2 (mask bit 60, value 0). Classes 1 and 2 together cannot
be kept without class 0, because no value and mask select 01 and 10 without
00 or 11. A trace of class 2 alone keeps at most what the fabric carries of
class 2, so it never needs more than the rates above.

The trace path has run at full rate in its unit testbench. In the top-level ``trace`` case the trace read back over the host
bridge equals the headers of the cells at the far end.

Block RAM
^^^^^^^^^

.. table:: DP16KD use

   =========================================  ========  =====
   Unit                                       Each      Total
   =========================================  ========  =====
   bridge FIFOs, 1,024 x 36                   2 x 6     12
   packet buffers, 512 x 256                  8 x 6     48
   ingress descriptor queues, 256 x 72        2 x 6     12
   lookup address and group tables            4 + 4     8
   residue banks, 3 x 512 x 576               16 x 3    48
   multicast queue state, 1,024 x 51          3         3
   unicast queue state, 192 x 38              0         0
   cell buffer, 512 x 288                     8         8
   credit limits and sent counts, 64 x 16     3 x 3     9
   fabric cell FIFO, 16 x 288                 0         0
   trace record and readout FIFOs, 512 deep   2 + 2     4
   host bridge, register byte buffers         0         0
   total of 208                                         152
   =========================================  ========  =====

The unicast queue state (128 x 38 with two classes) is in distributed RAM,
and the scheduler's token counts and queue lists are in flip-flops and
distributed RAM. Each credit class keeps its limits twice (for the refill
and for the compare of a new message) and its sent counts once in block
RAM, so every class adds 3 blocks. The
multicast queue state takes three blocks rather than the planned two,
because its 51 bits do not fit two 36-bit blocks, and the descriptor queues
add 12 blocks. The fabric cell FIFO and the host bridge use distributed RAM
and registers in place of the planned 12 blocks, and the trace FIFOs take 4
of the planned 8. The first synthesis of the top level reports fewer (see FPGA
top level, First results), because the register bus is still tied idle and
synthesis removes what only the bus reaches.

Requirement figures checked
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Where two figures disagree, the requirement stands as the target and the
arithmetic is recorded here.

.. table:: Figures of the requirements against the design

   ======================================  ================================  ===========================================
   Requirement                             Design                            Arithmetic
   ======================================  ================================  ===========================================
   at most about 6.75 Gb/s of cells with   6.70 Gb/s (11.63 M cells/s x      6.75 Gb/s is the limit for unbounded
   headers                                 576 bits)                         frames, 6 Gb/s x 72 / 64. The 2,000-byte
                                                                             limit gives 6 x 2,004 / 2,020 Gb/s x 72 / 64.
   7.68 Gb/s of lane payload               6.91 Gb/s of cells                16 x 600 Mb/s x 8 / 10 is 7.68 Gb/s, and
                                                                             the slot framing takes 8 of every 80
                                                                             characters. The margin over 6.75 Gb/s is
                                                                             2.4 percent.
   about 175 of the 205 pins               171 pins                          72 RGMII + 40 LVDS + 39 SDRAM + 15 USB
                                                                             + 3 MDIO and PHY reset + 2 oscillator
                                                                             and board reset.
   about 750 Mb/s of trace, 1.12 Gb/s at   744 to 768 Mb/s, 1.51 Gb/s at     64 bits x 11.63 M and x 12.0 M cells/s.
   70 percent efficiency                   94.5 percent                      See Trace bandwidth.
   roughly a third of a second in 32 MB    0.350 to 0.361 s                  4,194,304 records over 12.0 M and
                                                                             11.63 M records/s.
   132 block RAMs                          152 of 208                        See Block RAM.
   a third class, 192 queues and 1,216     192 unicast queues, 1,216         64 cards x 3 classes, and 1,024 groups
   entries                                 entries in rows 0 to 405          + 192. See Queues and residue entries.
   ======================================  ================================  ===========================================

The derivations above also correct some figures of the architecture
(Ingress Segmenter Prototype Architecture, sections Fabric link, Trace and
host bridge, Resources, and Scheduler and fabric credits).

.. table:: Architecture figures corrected

   ===========================================  ============  ==============
   Figure                                       Architecture  Derived
   ===========================================  ============  ==============
   line time that a packet buffer absorbs       about 130 us  115.6 us
                                                              (65-byte frames)
   buffer needed behind five maximum frames     1.81 frames   1.98 frames,
                                                              counting the
                                                              port's own read
   trace ring at full load                      0.34 s        0.350 s
   multicast queue state                        2 DP16KD      3 DP16KD
   block RAM in use                             146           152
   cells committed when the scheduler stops     a few         13 (1.08 us)
   ===========================================  ============  ==============

Interface timing budgets
------------------------

Every external interface has a budget in this section. The script
``doc/derivations/budgets.py`` derives each one (run it with the argument
``interfaces`` to print them), writes the tables below with ``--rst``, and
with ``--check`` fails when a committed table or a verdict of this section no
longer matches the derivation. The pytest suite runs the check and the
script's self-test in CI. You should change a figure in the script, never in
a table.

Each row names its source, and the table below gives the full citation of
every source. A row marked ``assumed`` is a board, far-end or clock-network
figure that no data sheet or tool gives, and you must replace it when a
board measurement exists. A row marked ``Trellis`` is a cell delay from the
grade-8 timing data that nextpnr times with. In every table a figure that
helps the margin is positive, and a column adds up to its margin, which must
not be negative.

Every budget closes on the figures available. The USB FIFO budget closes
only through the PLL figures that it assumes, which are explained with its
tables.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin sources
   :end-before: .. end sources

Routed figures
^^^^^^^^^^^^^^

nextpnr routes and times the paths between the I/O registers and their pads
and the edge clock routes, but it gives the primary clock network and the
edge clock trees no delay. ``flow/io_timing.py`` runs inside nextpnr after
routing and writes a report of the packed I/O logic and the routed delays:

- for each fabric lane and ``fab_clk``, the delay from the ODDRX2F edge clock
  pin to the pad (ODDRX2F cell delay, routed IOLDO connection, LVDS output
  buffer) and its spread in each bank
- for each ECLKSYNCB, the route from its PLL output and the route of STOP
  from the start flop, and for each edge clock buffer, the route from its
  ECLKSYNCB
- for the credit link, the routes from the ``crd_clk`` pad to the PLL and
  from each lane pad to its IDDRX2F
- for the host PLL, the route from the ``usb_clk`` pad to its reference and
  the feedback route from the global of its CLKOP
- for every other pad with an I/O register, the routes between the registers
  and the pad, the I/O logic mode and clock and the DELAYG tap count.

The report ends with a verdict. It checks each routed delay against the limit
that ``budgets.py`` derives for it (the ``routed`` rows), that the fabric
lanes of both banks take their edge clock from one ECLKSYNCB, that every USB
FIFO pin has its output, tristate and falling-edge input registers in the I/O
logic, clocked by the host PLL's CLKOS, that the ``usb_clk`` reference route
lies within the budget's range and the PLL's feedback comes from its own
CLKOP global, and that every RGMII data input has its DELAYG in
``SCLK_CENTERED`` mode. It fails on a pad, register or route it cannot find. To get the report
from a run, add ``--post-route flow/io_timing.py`` to the nextpnr command with
``IO_TIMING_REPORT`` naming the report file, and then run ``python3
flow/io_timing.py --gate`` on that file, which fails unless the verdict is a
pass. The report is written before nextpnr judges the clocks, so a run whose
clocks fail still has it. ``flow/io_timing_probe.sh`` places and routes the
FPGA units with a small stand-in for the core and the committed pin sites in a
few minutes and runs the report, so you can see the figures without a full
route.

RGMII receive
^^^^^^^^^^^^^

The PHY is expected in RGMII-ID mode, so it delays RXC by about 2 ns and the
clock edge arrives inside each 4 ns data bit, with the data valid on both
sides of it at the FPGA pins.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin rgmii_rx
   :end-before: .. end rgmii_rx

The data sheet figures hold for Lattice's GDDRX1_RX.SCLK.Centered interface,
in which each data input passes through a DELAYG set to ``SCLK_CENTERED``, so
that the data is delayed about as much as the clock is delayed by its buffer
and the primary network (ECP5 and ECP5-5G High-Speed I/O Interface, generic
DDR receive interfaces). ``rgmii_rx`` has such a DELAYG on every RXD and
RX_CTL input. nextpnr-ecp5 writes the mode as the fixed tap count in the
table, and the budget assumes that this is the setting the data sheet figures
were characterized with. Without the DELAYG, hold would depend on a clock
insertion below the last figure of the table, which no data sheet or tool
gives.

RGMII transmit
^^^^^^^^^^^^^^

TXC comes from an ODDRX1F on the 90-degree PLL output, so it rises 2 ns after
each change of TXD and TX_CTL, and the PHY's own transmit delay must be off.
The ports send idle only, so this budget applies once a frame source is
connected.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin rgmii_tx
   :end-before: .. end rgmii_tx

SDRAM
^^^^^

Commands, address, masks and write data leave from ODDRX1F registers with
both inputs equal, and the forwarded clock from an ODDRX1F with D0 low and D1
high, so the SDRAM clock rises half a period after every other output
changes. The SDRAM figures are those of the MT48LC16M16A2, whose geometry
(4 banks of 8,192 rows of 512 columns of 16 bits) the ring uses. Its -6A, -7E
and -75 grades have the same input and output timing at CAS latency 3.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin sdram_write
   :end-before: .. end sdram_write

The clock high and low times (5 ns less the duty and skew terms above) stay
well above the 2.5 ns minimum of tCH and tCL.

Read data is sampled by IDDRX1F registers on the internal clock, four
periods (40 ns) after the READ command leaves its output register
(``CAPTURE_STAGES`` 7, ``CAPTURE_FALLING`` 0, see SDRAM controller, Read
capture). The budget runs from that launch edge. The clock of the launching
ODDRX1F and of the capturing IDDRX1F is the same primary clock, so its
insertion cancels except for the skew between the two registers.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin sdram_read
   :end-before: .. end sdram_read

The falling-edge sample half a period earlier (35 ns) fails setup, as the
last row shows, so keep ``CAPTURE_FALLING`` at 0 unless measured board
delays say otherwise.

USB FIFO
^^^^^^^^

The bridge runs on ``host_clk``, a copy of the chip's 60 MHz CLKOUT
(``usb_clk``) that the upper left PLL makes. ``usb_clk`` enters on PCLKT0_0
(B11), which has a dedicated route into that PLL's reference. The PLL closes
its loop through CLKOP on a global of its own, so the loop aligns CLKOP at
the end of the global network with ``usb_clk`` at the PLL, and the insertion
of the network, which no tool gives, drops out of the budget. CLKOS leaves
``HOST_PHASE`` eighths of a VCO period after CLKOP (11 steps of 0.208 ns,
2.29 ns) and reaches the bridge on a second global, through a DCCA like the
feedback's. Every bridge input and output sits in an I/O register of its
pin, so the only routes in the budgets are the fixed connections between
I/O logic and pad and the reference route from the pad to the PLL, which
``flow/io_timing.py`` checks after routing. RD#, OE#, WR# and the data leave
from output registers on the rising edge of ``host_clk``, and each data
pin's driver is turned on and off by its own tristate register.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin usb_output
   :end-before: .. end usb_output

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin usb_enable
   :end-before: .. end usb_enable

The chip may change RXF#, TXE# and the data at the clock edge itself (t4, t5
and t11 have a minimum of 0), so the input registers sample on the falling
edge of ``host_clk``, which takes the value that the chip drove after the
preceding rising edge of CLKOUT. The bridge logic uses it at the next rising
edge of ``host_clk``.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin usb_input
   :end-before: .. end usb_input

The phase is a trade between the two tables. A later ``host_clk`` gives the
inputs more setup and costs the outputs setup at the chip, whose 7.5 ns setup
and 9 ns output delay leave about 2.6 ns of the 16.67 ns period for every FPGA
and board term. The phases between the first and last figures below the input
table close all three budgets, and the phase set lies between them. ``python3
doc/derivations/budgets.py host_phase`` prints the margins at each step. Five
figures of these tables are assumed, because the data sheet figures of the PLL
(static phase offset, output jitter, duty cycle) and the skew between two
globals are not in hand: the PLL offset (0.2 ns each way), the two globals
apart (0.3 ns), the jitter that the PLL does not follow (0.15 ns), the duty
cycle error (0.15 ns) and the board traces. The same command shows that the
budget stays closed with the four PLL and global figures up to 1.38 times as
large. If the board shows a larger PLL offset or skew, you should measure the
setup margins at the chip and move ``HOST_PHASE`` by whole steps. The budget
check reads ``HOST_PHASE`` from ``rtl/fpga/clocks.v`` and fails when it
differs from the budget's.

A PLL copy for the input registers alone cannot be packed, because each
data pin's input, output and tristate registers share one I/O logic clock,
so the PLL clocks the whole bridge. Only the two upper PLLs take a 3.3 V pin
on a dedicated route (Pins and banks, Clock pins), so the RGMII transmit
PLL, whose phase to its reference does not matter, sits in the lower right
corner and takes ``osc_25m`` over general routing, and the upper left PLL is
the host PLL. Without the PLL, the insertion of the primary network (no
tool gives it) would leave the falling-edge inputs short of setup unless it
were at least 1.38 ns.

The host domain is held in reset while the host PLL is unlocked, so a
stopped ``usb_clk`` resets the bridge and the host register block, and the
domain leaves reset three ``host_clk`` edges after the PLL locks again
(Clocks and resets). The reset raises ``usb_rd_n``, ``usb_wr_n`` and
``usb_oe_n`` at once, so the chip transfers nothing while the PLL relocks.
What the reset keeps, and how the host finds the start of a command again,
is given in Clocks and resets and in Ingress Segmenter Interface, Host
resynchronization.

Fabric lanes
^^^^^^^^^^^^

The far end deskews lanes within 2 UI (3.33 ns at 600 Mb/s). The budget adds
the lane-to-lane contributions from the ODDRX2F registers to the far-end
sampler.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin lane_skew
   :end-before: .. end lane_skew

The data sheet term covers every output of one bank on one edge clock.
Lanes 0 to 7 and ``fab_clk`` are in bank 2 and lanes 8 to 15 in bank 3. One
ECLKSYNCB drives the edge clock buffers of both banks, and nextpnr gives
neither edge clock tree a delay, so the tree term between the banks is
assumed. The routed report checks that the spread of the routed ECLK-to-pad
delays in each bank stays within the data sheet term and that the routes from
the ECLKSYNCB to the two buffers differ by no more than their row.

The word alignment term is zero because one ECLKSYNCB starts the edge clock
of both banks, one CLKDIVF serves both, and every lane shares one reset and
one phase counter (Clocks and resets, Edge clocks). A start one edge clock
edge apart would alone cost 2 UI. The routed report checks on every run that
every lane takes its edge clock from that one ECLKSYNCB. The budget also
holds with the assumed board and connector terms five times larger, as the
last row shows.

Credit receive
^^^^^^^^^^^^^^

The far end sends both credit lanes edge-aligned with its 300 MHz
``crd_clk``. The lower left PLL makes a copy of that clock 90 degrees late,
and its ECLKSYNCB drives the IDDRX2F of both lanes. The sampling instant
then carries the delays that the PLL's internal feedback does not
compensate: the route from the ``crd_clk`` pad to the PLL, the PLL's static
phase offset, the ECLKSYNCB and the bank 6 edge tree, less the route from
each lane pad to its IDDRX2F. The data sheet gives none of them, so the
receiver trains the delay of each lane until it samples the middle of the
passing run that the lane shows (Credit link, Sampling phase training). Every
static term, the lane's own trace mismatch included, is then measured and
taken out, and the budget needs only the window that the training needs.

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin credit_phase
   :end-before: .. end credit_phase

The training finds the middle of a passing run inside the sweep to within
half a position of 4 taps, and the phase can drift after training by the
assumed 0.10 ns of the PLL, edge tree and delay line over temperature and
voltage. What is left on each side is the margin. The window that the
training sees is the sum of both margins, the step and the drift on both
sides, and the narrowest window must show the shortest run taken, four
positions. A tap in the middle of four passing positions lies 1.5 positions
inside them, which must exceed the drift, and this covers a run that
touches an end of the sweep or that valid code alone starts.

The widest window that still fails a position is one bit less one position.
A run inside the sweep would need one bit and that window, 3.23 ns, more
than the 3.1 ns swept, which is why a run at an end of the sweep is taken.
Where the sweep holds one bit and three positions, every board phase leaves
either a whole window inside the sweep or a run of at least four positions
from position 0. The budget also scans every board phase in steps of 5 ps
and every window from the narrowest to the widest in steps of 20 ps through
the rules of the training, and gives the smallest margin that it finds.

A check of the kept taps does not find the middle again. It keeps a tap
only when the positions two steps away on both sides pass, so the tap lies
at least two positions (0.20 ns) inside the passing region, and 0.10 ns
are left after the drift, no less than the scan finds for a sweep. A swept
tap lies within half a position of the middle of its window, so a window
of five positions (0.50 ns), narrower than the narrowest that the training
sees, shows every position of the check while the timing stays where it
was trained.

The tap is assumed, because the data sheet gives the delay range but no
step. With the shortest run of four positions, the budget closes for a tap
from 17 ps, below which the middle of four positions lies closer to a
failing one than the drift, to 34 ps, above which the narrowest window can
show only three positions (taps scanned in steps of 1 ps by the
``credit_taps`` section of the budget script). A check leaves 0.04 ns after
the drift with taps of 17 ps. Above 27 ps the narrowest window no longer
shows the check's five positions, so a check at unchanged timing can fail
and add its 663 cycles before the sweep.

MDIO
^^^^

MDC is a fabric flop output at 2.5 MHz, and MDIO is sampled through a
``sync_cell`` (MDIO registers, Line timing).

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin mdio_write
   :end-before: .. end mdio_write

.. include:: derivations/interface_budgets.rst
   :start-after: .. begin mdio_read
   :end-before: .. end mdio_read

.. include:: units/top.rst

.. include:: units/pins.rst

.. include:: units/clocks.rst

Domain resets
-------------

Each domain reset can be asserted alone from the host's RESET register. The
table gives what you see when one domain is reset while the others run. A
port stops accepting transfers by the third edge of its own clock after the
logic behind it enters reset, and accepts none until that logic has left
reset. A crossing FIFO is reset as a whole from either side, so the other domain
sees its side of the FIFO empty and closed for the same time. That side
takes the reset on the second or third edge of its own clock after the
reset is asserted, so a port in that clock can accept a transfer on the
first two edges, which the reset then discards and the counts below
include. An asynchronous close would let the flops behind the port split
on one transfer.

.. table:: Reset of one domain alone

   =======  ======================================================================
   Domain   Outcome
   =======  ======================================================================
   rx port  The port's bridge FIFO is emptied and its MAC restarts at the next
            frame. If the core had taken part of a frame, the core side offers
            an error word and the ingress port drops that frame as bad. The other
            ports, the packet buffer and every queue are untouched.
   eth_tx   TX_CTL and TXD of all six ports are held low and TXC keeps running.
            Nothing else changes, because the transmit side only sends idle.
   core     Every queue is discarded: packet buffers, lookup tables, residue,
            queue state and cell buffer. Every crossing FIFO to the core is
            reset as a whole, so each MAC drops the rest of its frame and the
            fabric side restarts at a cell boundary. The units sweep their tables
            (1,025 cycles) while the ports hold ``port_ready`` low, and the
            bridge FIFOs absorb the 20.5 us of the sweep (each holds 32.8 us of
            line rate). The scheduler then learns the far end's epoch and sends
            a SYNC with the restart flag before any data cell, sent again
            until the far end answers. The host must
            program the lookup tables again. Good credit messages that the
            message FIFO holds or refuses during the reset are lost and
            counted in MESSAGES_LOST.
   fab_tx   The fabric cell FIFO is emptied, and its cells and those that the
            transmitter holds are lost and counted exactly in
            ``cells_discarded``. The lanes stop for the reset and then restart
            with the next whole cell. The far end sees the lost cells
            as sequence gaps, starts a new epoch, and the scheduler
            resynchronizes. A SYNC among the lost cells is sent again after
            ``SYNC_TIME``. The core holds its cells while ``cell_ready`` is
            low.
   crd_rx   The credit message FIFO is emptied, its good messages are counted in
            MESSAGES_LOST, and ``credit_link_up`` falls. The scheduler stops
            data cells and resumes as after a lost credit link.
   sdram    No effect on the traffic. The SDRAM controller closes any open row
            at once, then repeats its power-up sequence, the ring positions
            are cleared and the records in the record FIFO are discarded and
            counted in RECORDS_DISCARDED.
   host     The host domain is reset by the board reset and by the host PLL
            losing lock, never from the RESET register. The bridge loses any
            command in progress and answers nothing for it. After a loss
            of lock it discards bytes until the host's seven sync bytes
            if it held part of a command (Ingress Segmenter Interface, Host
            resynchronization).
            The host domain reset clears neither the resets held from
            RESET nor the fields of a core or trace request, which only
            the board reset clears. The trace
            readout FIFO is reset as a whole, and the trace writes to the
            SDRAM go on.
   =======  ======================================================================

Reset counts
^^^^^^^^^^^^

Three counters account for what a domain reset discards. Each counts the
items that were handed to a crossing FIFO and never taken out at its far
side, so the count is exact. The far side reports what it has taken in a
4-bit Gray count that the reset being counted does not clear, and the near
side adds every item still outstanding when the FIFO opens again after the
reset. An item handed over in the cycle that the FIFO opens is a new one.

.. table:: Counts of discarded items

   ==================  =========  ===========================================  ==============  ================
   Register            Address    Counts                                       Lives in        Cleared by
   ==================  =========  ===========================================  ==============  ================
   CELLS_DISCARDED     0x5003     cells lost to a reset of the fabric cell     core clock      core reset
                                  FIFO or of fab_tx, including the cells
                                  between the FIFO and the pins
   RECORDS_DISCARDED   0x6013     trace records discarded from the record      core clock      core reset
                                  FIFO by an ``sdram`` reset
   MESSAGES_LOST       0x0005     good credit messages lost to a core or       ``crd_rx``      board reset
                                  crd_rx reset of the credit message FIFO      clock
   ==================  =========  ===========================================  ==============  ================

The rules that decide each count are these:

- A cell counts as sent, and is not discarded, once the word that carries
  its last bits has left the ODDRX2F of every lane whole. The fab_tx domain
  takes its reset request on ``fab_sclk`` edges, so the reset clears no
  lane word part way through a cycle, and each lane pair's serializers are
  reset on the edge where its gear is cleared. The count decides from the
  same serializer resets. It rises when the cell FIFO
  opens again, a few core cycles after the reset ends.
- A record counts as taken when the SDRAM controller takes it from the
  record FIFO. The records that the FIFO refuses while it is closed are
  counted in LOST instead. RECORDS minus RECORDS_DISCARDED is then the number
  of records taken since the start, and the ring holds those taken since the
  ``sdram`` reset.
- A credit message counts as delivered at the core edge at which
  ``credit_valid`` is high, which happens only while the receiver's core
  side is out of reset. A crd_rx reset reaches that side on the second or
  third core edge after it is asserted, and ``credit_valid`` changes only on
  core edges, so the scheduler, MESSAGES_GOOD and the delivered count each
  take a message in full or not at all. A core reset clears ``credit_valid``
  at any point of the cycle, and the delivered count takes it through two
  flops that no reset clears, so the message offered at the core edge on
  which a core reset reaches the receiver's core side counts either as
  delivered or as lost. Messages that are cut by a crd_rx
  reset or fail their CRC are not good and are not counted here. A message
  whose good flag rises on the ``crd_sclk`` edge on which a crd_rx reset is
  asserted counts either as good and lost or as cut. The assertion of a core reset
  is not timed, and it reaches the scheduler and the receiver's core side at
  different times. When it reaches the scheduler first, a message offered at
  a core edge between the two arrivals counts as delivered, but the
  scheduler drops it. Messages reach ``credit_valid`` at least three core
  cycles apart, so while the two arrivals are less than 60 ns apart this
  happens to at most one message at each core reset. Such a message carries
  a cumulative limit that the resynchronization after the reset replaces. MESSAGES_LOST lives in the
  ``crd_rx`` clock on the board reset alone, so it runs through both of the
  resets that it counts. The host block reads it through a toggle handshake,
  at most about 0.2 us old, and reads the last value while ``crd_sclk`` is
  stopped.

Once the SDRAM has been set up, every ``sdram`` reset, the board reset
included, keeps CKE high, and the controller issues BURST TERMINATE in the
first cycle after the reset and PRECHARGE ALL two cycles later. No row
stays open longer than the burst before the reset, the reset and 0.08 us,
well inside the largest tRAS of 120 us of the -7 and -6 parts while the
reset is shorter than 118 us (SDRAM controller, Device setup). The flag
that records the set-up is cleared only by configuring the FPGA, which must
follow every power-up of the SDRAM, because the power-up rules allow no
PRECHARGE ALL in the initial pause. The DQ output enable follows the burst
logic one cycle later, in step with DQM, in every reset.

Lost clocks and lost links
^^^^^^^^^^^^^^^^^^^^^^^^^^

A receive clock that stops is reported lost by its clock monitor within
1.1 us. The port's receive domain is then held in reset, which empties its
bridge FIFO, and ``port_isolate`` drops the partial frame and discards every
word. Committed frames, the residue and the other ports carry on. After the
clock has run for ``CLOCK_GOOD_TIME`` (100 us) the domain leaves reset and the
MAC starts at the next frame.

A credit link that loses its clock unlocks the lower left PLL, which resets
the credit receive domain. The core also sees the divided credit clock stop
within 64 core cycles. Either way ``credit_link_up`` falls, the scheduler
stops data cells and the lanes carry idle slots. Nothing in the core is
reset. When the clock returns, the receiver trains its sampling phase again
(Credit link, Sampling phase training), and once the lanes are aligned
transmission resumes as described in Scheduler and credits.

A stopped core clock (upper right PLL unlocked) resets the core, fab_tx and
sdram domains. The host block still answers, and any access to the core ends
with the time-out status.

.. include:: units/crossings.rst

Other clock crossings
---------------------

The register bus crossing below completes the lists of the clock and reset
logic (domain resets, clock lost, PLL lock, edge clock start), of the
Ethernet units (bridge FIFOs, clock monitors), of the trace (records, ring
status, readout) and of the fabric link (cell FIFO, credit messages, slot
counters, link status). Its address, data and answer are held stable while
a level that crosses through a ``sync_cell`` announces them. Only the board
reset clears the address, data, write flag and tag, and the bridge changes
them only while its request is low. A host domain reset therefore drops the
request alone, and the router takes a raised access whole or not at all.
The trace readout request of the bridge keeps its count and tag in the same
way.

The bridge state that loads these fields is cleared by the host domain reset
at any point of the cycle, so the fields are loaded through ``keep_capture``.
It passes the load and the value through three flops that no reset clears
and takes the third only while the host domain reset, seen through two
flops, was high on three edges in a row. A load that a host domain reset
cuts is therefore dropped
whole, together with the command, because the same reset sends the bridge
back to its start. The order of one access is as follows, counted in host
cycles from the cycle in which the bridge decides on it:

.. table:: Order of a core or trace request in the bridge

   =====  ===============================================================
   Cycle  Step
   =====  ===============================================================
   0      the bridge decides on the access and loads the first stage
   1, 2   the second and third stages take the value
   3      the kept address, data, write flag, tag, count and trace tag
          change at the edge that ends this cycle
   4      the request rises at the edge that ends this cycle
   =====  ===============================================================

The fields are therefore stable for a whole host cycle before the request
rises, as the tag must be so that both bits pass the request's
``sync_cell`` in order. A host domain reset that comes before cycle 4 ends
keeps the request low, and one that comes later drops the request with the
fields already stable.

.. table:: Crossings of the register bus

   ==============================  ==========  ==========  ==========================================
   Signal                          From        To          Method
   ==============================  ==========  ==========  ==========================================
   register request                host        core        level through ``sync_cell``, four-phase
   register address, data, write   host        core        held stable while the request is high
   register acknowledge            core        host        level through ``sync_cell``
   read data and status            core        host        held stable while the acknowledge is high
   ==============================  ==========  ==========  ==========================================

The credit message FIFO never fills, because a message takes at least six
columns (100 ns) and the core takes one every cycle, so its ``write_ready``
is not used.

.. include:: units/reference_models.rst

.. include:: units/ingress.rst

.. include:: units/lookup.rst

.. include:: units/segmenter.rst

.. include:: units/residue_models.rst

.. include:: units/scheduler.rst

.. include:: units/ethernet.rst

.. include:: units/trace.rst

.. include:: units/sdram.rst

.. include:: units/testbench.rst

.. include:: units/fabric.rst
