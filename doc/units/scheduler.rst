Cell scheduler and fabric credits
---------------------------------

The scheduler (``rtl/core/scheduler.v``) holds the cells that the segmenter
emits in a shared buffer of 256 cells, sends them to the fabric cell FIFO as
the fabric grants credit, and answers the segmenter's admission requests
against per-card and multicast caps. It also keeps the credit epochs in step
with the far end, and cuts out a card that stops returning credit. It runs on
the 50 MHz core clock and uses only the ``rtl/lib`` wrappers. Two files sit
under it: ``cell_buffer.v`` (buffer RAM, free list, queue lists) and
``credit_class.v`` (the credit counters of one class, one instance per class).

Every table and count follows the ``CLASSES`` parameter, 3 in the image.
The unit then has 192 unicast queues, 3 multicast queues, 192 credit
counters and three ``credit_class`` instances. The two-class build has 128,
2, 128 and two, and nothing else changes.

Ports
^^^^^

The port list is the core's common scheduler list. The table gives the
behaviour that you see at each group of ports.

.. table:: Scheduler ports

   ==================================  ======  ===================================================
   Port                                Dir     Behaviour
   ==================================  ======  ===================================================
   ``sweep_done``                      out     high from 256 cycles after reset
   ``admit_*``, ``admit_answer``       in/out  answer in the next cycle: 1 grant, 2 wait, 3 drop,
                                               fields held until the answer cycle
   ``release_*``                       in      return unused reserved cells of one packet
   ``cell_in_valid/ready/data``        in/out  one 576-bit cell, ``ready`` at most every second cycle
   ``buffer_level``                    out     cells held in the buffer, 0 to 256
   ``mcast_dequeued``                  out     multicast cells dequeued per class, modulo 2^10
   ``bitmap_read/group``, ``bitmap``   out/in  group bitmap, two cycles after the read
   ``credit_valid/data``               in      one credit message (bytes 0 to 6)
   ``credit_link_up``                  in      credit link aligned, already synchronized
   ``credit_error``                    in      one cycle per step of the receiver's bad-message
                                               count, already synchronized
   ``cell_valid/ready/data/last``      out/in  two 288-bit beats a cell, beat 0 first
   ``trace_valid``, ``trace_header``   out     one pulse per cell sent, data or control
   ``reg_*``                           --      register block 0x4000
   ==================================  ======  ===================================================

Buffer and queues
^^^^^^^^^^^^^^^^^

The buffer is one ``sram_1r1w`` of 512 rows of 288 bits (8 DP16KD). Cell
``x`` is stored in rows ``2x`` (cell bytes 0 to 35) and ``2x + 1`` (bytes 36
to 71), so a row is exactly one output beat. Free cells wait in a 256-entry
FIFO, and queued cells are linked through a 256-entry next-pointer table with
a head and a tail per queue. A link entry also holds the group of the cell
that it points to, so the group of a new multicast head comes with the
successor read and no separate group table is kept. The next-pointer table
and the free FIFO are block RAMs (one DP16KD each). The FIFO head is read a
cycle ahead, and a cell returned to the slot being read is taken from the
write, because the block RAM read in that cycle still returns the old entry.

Each queue has a nonempty flag in a register, which the picker reads in
parallel. A flag changes only on an enqueue or a pop of its own queue. An
enqueue (even cycles) sets its queue's flag at once. A pop (cycle 1)
registers whether its queue held only that cell, and the flag is cleared at
the end of cycle 2 unless an enqueue in cycle 2 fills the queue again. In
cycle 2 the flag output is already masked with that registered result, so
the picker sees exactly the flags it would see with a clear at the end of
cycle 1, and no table read or compare lies between the decision and the
flags. A copy of the flags in a table of one bit per queue (LUT RAM) serves
the enqueue, which reads the flag of its own queue to decide whether the
cell becomes the head. A pop that empties its queue writes the table in
cycle 3, the cycle without another writer, and an enqueue to that queue in
cycle 2 takes the empty flag from the pop instead of the table. ``make -C
tb/scheduler equiv`` runs the cell buffer beside the one of commit 9eae6d8,
which cleared the flags in cycle 1, and compares every output in every
cycle under random cells, pops and card changes, with two and three classes
and two seeds of 200,000 cycles each. Each run also resets both copies four
times, in cycle 2 or 3 of a pop that empties its queue, and sweeps the
tables again with the phase counting as in the scheduler. A run fails on a
mismatch, on a pop that the bench makes outside cycle 1 or to an empty
queue, and on any of the cases below that it never reaches. Set
``CELL_BUFFER`` to run a copy of the RTL.

.. table:: Cases the equivalence run must reach, and how often the runs at fb52fa7 reached them

   ====  ========================================================  ======  ======  ======  ======
   No.   Case                                                      2, 1    2, 2    3, 1    3, 2
   ====  ========================================================  ======  ======  ======  ======
   0     enqueue in cycle 2 to the queue that cycle 1 emptied      281     337     210     235
   1     the same on a multicast queue                             127     161     117     88
   2     enqueue in cycle 2 to another queue beside an emptying    7,396   7,327   7,590   9,362
         pop
   3     enqueue in cycle 0 to the queue emptied in the frame      246     310     201     152
         before, which reads the table written in cycle 3
   4     one-cell queue grown in cycle 0 and popped in cycle 1     296     309     222     162
   5     discard (``pop_read`` low) that empties its queue         10,521  10,679  11,087  11,186
   6     pop of a unicast queue whose card is down                 53      91      147     96
   7     cell returned to the free FIFO slot being read            1,287   307     450     1,397
   8     multicast head reported by a pop                          8,358   7,963   7,583   8,132
   9     fresh multicast head after a refill in cycle 2            127     161     117     88
   10    reset in cycle 2 or 3 of an emptying pop                  4       4       4       4
   ====  ========================================================  ======  ======  ======  ======

The columns give classes and seed. Every run had 0 mismatching cycles, and
the bench made no pop outside cycle 1, beside a dequeue or to an empty
queue. ``make -C tb/scheduler equiv-planted`` runs the bench on three
planted copies (no mask in cycle 2, no bypass of the table in cycle 2, no
``refilled``), each of which must fail, and the unit testbench on the copy
without the mask, whose pop check must fail.

.. table:: Queue numbering

   ==============================  =========================  ==================
   Queue                           Number                     Count
   ==============================  =========================  ==================
   unicast, card ``c``, class      64 x class + c             64 x ``CLASSES``
   multicast, class                64 x ``CLASSES`` + class   ``CLASSES``
   ==============================  =========================  ==================

The unit works in frames of four core cycles, numbered 0 to 3. A cell arrives in two cycles:
the first row is written in an even cycle, and the second row is written in
the odd cycle that follows, in which ``cell_in_ready`` is high. The cell joins
its queue in the next even cycle. A dequeue takes the head in cycle 1 of the
frame, reads the two rows in cycles 2 and 3, and returns the cell to the free
FIFO in cycle 3. Because list writes from arrivals happen only in even cycles
and those from dequeues only in odd cycles, every list table has one writer
in any cycle, and no cell is read and written in one cycle.

The header of an arriving cell selects its queue (type 0 unicast by card and
class, type 1 multicast by class). A cell is accepted and then discarded,
counted in ``CELLS_DISCARDED``, when its type is 2 or 3, when its class is
not below ``CLASSES``, or when it is unicast for a card that is down.

Dequeue order
^^^^^^^^^^^^^

One cell can leave per frame, which gives a ceiling of 12.5 M cells/s against
the fabric's 12.0 M cells/s. Control cells (SYNC, then CARD_DOWN) go first.
Data cells are sent only in the run state. Among the data cells, classes are
served by strict priority (class 0 first), and the 65 queues of a class (64
cards and the class's multicast queue) are served round-robin, starting after
the queue served last in that class.

A unicast queue is eligible when it holds a cell, its card is up and its
counter holds a token (see Credits). A multicast queue is eligible when it
holds a cell, the bitmap of the cell at its head has been read, and every
member card that is up holds a token in the class. Sending a multicast cell
takes one token from each of those cards. A multicast queue that waits for
one card does not hold up the unicast queues of its class.

The decision for a frame is built from registered state in three cycles
(eligibility, round-robin pick, class and control choice), and a decision is
used only in cycle 1 of the next frame. Tokens and queue flags change
against a decision only in cycle 1, and a multicast head that changes group
cancels the decision (see Multicast heads), so a decision never sends a cell
without credit. A card that goes down after a decision was built can still
send that one cell.

The decision register also holds the cards that the cell takes a token
from. For a multicast cell these are the members as they will read in cycle
1, that is the head bitmap and the down cards after the updates of the cycle
in which the decision is registered, so the charge starts from a register
and gives the same cards as the members of cycle 1.

One picker serves every class. It takes the first class that has an eligible
queue and picks round-robin within that class, which gives the same choice as
a picker per class followed by the strict priority.

Sent cells pass a four-beat output FIFO. A decision is used only when the
FIFO and the reads in flight leave room for two beats, so at most two cells
(the one leaving and one behind it) are committed when the fabric stops.
``trace_valid`` pulses in the cycle after beat 0 of each cell leaves, with
the cell's header.

Multicast heads
^^^^^^^^^^^^^^^

When a cell reaches the head of a multicast queue, the scheduler reads its
group's bitmap from the lookup (``bitmap_read``, two cycles of latency, one
read in flight). If the new head is of the same group as the cell before it
and the queue did not empty between them, the bitmap already held is used
without a read. A group cannot be rewritten while one of its cells is in the
buffer, so the held copy is current.

The bitmap is kept when a multicast cell leaves, so that the next cell of
the queue can be chosen for the next frame before the list has named it. The
notice of the new head arrives in cycle 0 of that frame. If the new head is
of another group, the notice withdraws the bitmap and the choice is dropped
in cycle 1, so no cell is ever charged against another group's members. A
queue of one group can therefore send a cell every frame, and a change of
group costs about two frames.

Credits
^^^^^^^

Each card and class has a counter with a cumulative 16-bit limit, taken from
the far end's messages, and a sent count. Both are kept modulo 2^16. The
available credit is ``limit - sent`` read as a signed 16-bit number. Zero or
a negative value means no credit, so a limit that is stale or behind the sent
count never turns into a huge credit. A counter that is more than 32,767
ahead also reads as negative, which cannot happen while the far end's buffer
share is below that.

Credit is drawn from a counter into a small token count (0 to 31), one per
card and class, so that a multicast cell can take a credit from up to 64
cards in one cycle. A refill engine per class visits one card per cycle and
moves ``min(available, 31 - tokens)`` into the tokens, adding the same amount
to the sent count. The sent count therefore includes the tokens held, and
``CREDIT_SENT`` subtracts them again, so it reads the cells actually sent in
the epoch.

The refill engines of every class are enabled and stepped back alike, so
they visit the same card in every cycle and step together. The card of each
stage, the decode of the card being written and the lookups of whether that
card or the selected card is charged in the cycle are made once for all
classes.

Each token count is a 5-bit down counter written bit by bit, so it maps to
plain LUTs rather than a carry chain per card. The refill stage that writes
the tokens carries the count read one stage earlier, less a charge in that
cycle, because nothing else can change the count of a card between the two
stages.

The registers read a copy of the selected counter (limit, sent count and
tokens) in each class, so the tables need no read port for them. The copy
follows every write to that counter. In the cycle after a write to
``CREDIT_SELECT``, the refill read ports and the token read of every class
load the copy instead, and the refill engine steps back to the card whose
read it dropped. A write to ``CREDIT_SELECT`` therefore delays the refill by
two cycles.

A counter is visited every 64 cycles, so one counter can pass up to 31 cells
per 64 cycles, more than the 16 per 64 cycles of a full frame rate. To keep a
single counter at full rate, the far end's share for it must cover about 100
cycles of traffic (the visit period plus the message turnaround), which is
about 24 cells.

Epochs and resynchronization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scheduler keeps its own epoch (the far end's epoch after the last SYNC)
and a learned far-end epoch ``E``. ``STATUS`` shows both and the state.

.. table:: Credit states

   =====  =======  ============================================================
   Code   State    What the scheduler does
   =====  =======  ============================================================
   0      sweep    clears every table (256 cycles)
   1      learn    waits for a message of a valid class, takes its epoch
                   as ``E``
   2      flush    holds the tokens at zero, clears every limit and sent count
                   (64 cycles), then sends SYNC with epoch ``E + 1``
   3      wait     takes limits of epoch ``E + 1`` with synced set (and
                   restarted set while the restart flag is owed), sends the
                   SYNC again until the first of them is taken
   4      run      sends data cells, watches for dead cards
   5      link     credit link lost, or waiting for a message after its return
   =====  =======  ============================================================

Data cells leave only in the run state, and the state leaves run at once on a
trigger, so the SYNC cell of a resynchronization is always behind the last
data cell. At the SYNC the scheduler's epoch becomes ``E + 1``, every card is
marked up and pending CARD_DOWN notices are dropped, because the far end
marks every card up on a SYNC as well.

A message is judged by its epoch, its synced and restarted flags and the
state. A message whose class is not below ``CLASSES`` is ignored in every
state.

.. table:: Message rules

   ==============  =======================================  ===========================================
   State           Message                                  Action
   ==============  =======================================  ===========================================
   sweep           any, while ``sweep_done`` is low         drop, count in no scheduler counter
   any             class not below ``CLASSES``              ignore
   learn           any other                                ``E`` = its epoch, go to flush
   flush           any other                                ``E`` = its epoch
   wait            epoch ``E + 1``, synced, restarted or    take the limit, go to run if the link is up
                   no restart owed
   wait            epoch ``E + 1``, synced, not restarted,  ignore
                   restart owed
   wait            epoch ``E``                              ignore
   wait            any other                                ``E`` = its epoch, go to flush
   run, link       own epoch, synced                        take the limit, go to run if the link is up
   run, link       own epoch, synced, limit advanced,       take the limit, ``E`` = its epoch,
                   card down                                go to flush
   run, link       any other                                ``E`` = its epoch, go to flush
   ==============  =======================================  ===========================================

A limit has advanced when the new limit minus the stored one, read as a
signed 16-bit number, is above zero.

The scheduler does not look at ``credit_valid`` until ``sweep_done`` is high,
so a message offered in any of the 256 cycles of the sweep is dropped,
whatever it carries. It sets no epoch and no limit, and neither
MESSAGES_TAKEN nor MESSAGES_IGNORED counts it. The credit receiver has
delivered it, so it is counted in MESSAGES_GOOD and never in MESSAGES_LOST.
STATUS still shows the sweep state in the first cycle with ``sweep_done``
high, but a message offered in that cycle is judged in the learn state.
Nothing that the resynchronization needs is lost, because the learn state
takes ``E`` from the next message, and limits are taken only from messages
that answer the SYNC that follows. The far end must start its next message
within one message interval (specification, Credit link), so the learn state
ends at most that long after ``sweep_done`` rises, in the third cycle after
the first message of a valid class is offered. If the far end sends nothing
more, or only messages of a class not below ``CLASSES``, the state stays
learn (``STATUS`` credit state 1) and no SYNC or data cell leaves. Each such
message is counted in MESSAGES_IGNORED, and the learned ``E`` keeps its
value.

In the flush state a message of a class not below ``CLASSES`` leaves ``E``
unchanged, so the SYNC carries the epoch after that of the last message of a
valid class.

The state moves from wait to run, and from link to run, at the clock edge
where a message is taken (``msg_take``) with ``credit_link_up`` high, so
STATUS shows the run state from the next cycle. The unit keeps no mark per
counter. After the flush every limit reads zero, and the refill engines draw
no token for a counter until its own message of the new epoch has written
its limit. Through a lost link the limits, sent counts and drawn tokens are
kept, because they belong to the same epoch and only understate the far
end's space. A message taken while the link is down leaves the state in wait
or link, and the next one taken with the link up moves it. If the far end
has moved to a new epoch while the link was down, its first message after
realignment starts a resynchronization instead (specification, Resuming
data).

A core reset puts the unit in the sweep state, then learn, so no data cell
leaves after a reset before the SYNC handshake has given a new epoch and
fresh limits. Cells that were in flight when the far end changed its epoch
cannot leave credit behind, because the scheduler takes limits only from
messages that the far end sends after it has received the SYNC.

Resent SYNC
^^^^^^^^^^^

In the wait state a timer counts the core cycles since the last SYNC left,
in every cycle in which ``credit_link_up`` is high. When it reaches
``SYNC_TIME`` and no message has been taken since the state was entered, the
scheduler sends the SYNC again with the same epoch and restart flag, counts
it in SYNCS_RESENT and CONTROL_CELLS, and starts the timer again. The first
message taken in the wait state is the far end's answer, and it ends the
copies. A message that is ignored neither ends the copies nor resets the
timer. A copy is decided like any control cell, and it is dropped
unsent if the state has left wait by the cycle in which it would be used.
Copies therefore leave only in the wait state, and every copy of one SYNC
comes before the first data cell of its epoch.

The restart flag is set by a core reset and cleared when the far end's
answer is taken. Every SYNC from a core reset until that answer carries it,
the copies included, and so does the SYNC of a resynchronization that
restarts before the answer. A far end that lost the first SYNC after a core
reset still learns from a copy that its sequences start again.

While the flag is owed, only a message with the restarted flag set (credit
message byte 1, bit 6) is an answer. The far end sets that flag once a SYNC
of its epoch has carried restart, so the message proves that the far end
has restarted its sequences. A message of epoch ``E + 1`` without it answers
a SYNC of the core before the reset and is ignored.

.. table:: Cases around a resent SYNC

   ============================  ==============================================
   Case                          Outcome
   ============================  ==============================================
   answer arrives just after a   The far end receives two SYNCs of epoch
   copy left                     ``E + 1`` with no cell between them. It takes
                                 each counter's limit again from its free
                                 space, which has only grown by the cells it
                                 freed since the first SYNC, so the limit
                                 equals the cumulative limit it was sending.
                                 The sent counts have not moved, because no
                                 data cell leaves in the wait state, and the
                                 credit stays exact.
   epoch change while waiting    A message of an epoch other than ``E`` and
                                 ``E + 1`` starts a new resynchronization
                                 (flush, then a SYNC of the new ``E + 1``) and
                                 starts the timer afresh. Copies of the old
                                 SYNC still on the fabric link reach the far
                                 end first and can move it through the old
                                 epoch again, which the scheduler sees as one
                                 more epoch change and answers with one more
                                 resynchronization.
   credit link lost while        The timer holds, because no answer can
   waiting                       arrive, and the state stays wait. The timer
                                 goes on when the link returns.
   card down while waiting       Cannot happen. Strikes are counted only in
                                 the run state, and the SYNC has marked every
                                 card up, so no CARD_DOWN cell comes between
                                 two copies. A card that is still dead goes
                                 down again after ``DOWN_TIME`` in the run
                                 state.
   core reset while waiting      The reset empties the cell FIFO, and a SYNC
                                 already past it (restart clear) reaches the
                                 far end within two slots. A far end that
                                 answers within the 256-cycle sweep gives the
                                 epoch of that SYNC, and the new SYNC carries
                                 the epoch after it. A slower far end is
                                 still in the old epoch ``E`` when the
                                 scheduler learns, so the old SYNC and the new
                                 one carry the same epoch ``E + 1``. Its
                                 answer to the old SYNC has restarted clear
                                 and is ignored, and the copies go on until a
                                 copy with restart reaches the far end, which
                                 then restarts its sequences and answers with
                                 restarted set.
   ============================  ==============================================

The Murphi model ``model/murphi/sync_resend.m`` checks these rules for one
counter, with a lost SYNC, a lost message, a core reset and an epoch that the
far end starts on its own, and with copies at any moment of the wait state.
The sweep may end while cells of the core before the reset, its SYNC
included, are still on the fabric link, so the far end can answer the old
SYNC after the new core has learned its epoch.
It checks that the far end never holds more than its share, that its limit
less the sent count equals its free space less the cells on the link once it
has the scheduler's epoch, that no data cell of a reset core arrives before a
SYNC with restart set, and that from every state data can flow again. It
leaves out the timer's length, the tokens, card down, a lost credit link and
the message class. Its far end can send a limit at any moment, as the message
interval and refresh period require. Without copies, the last check fails
after a core reset whose SYNC is lost. With a far end that sends only a
limit that has changed, the model deadlocks after a core reset whose sweep
drops the far end's last message.

The timer is 16 bits wide and restarts whenever a SYNC leaves. A write to
``SYNC_TIME`` applies to the count in progress. With a value below the SYNC
round trip (129 cycles, see the specification's SYNC time-out) the far end
receives copies even when it answers in time.

Admission and caps
^^^^^^^^^^^^^^^^^^

The segmenter asks to admit a packet with its worst-case cell count. The
scheduler keeps, per card, the cells granted, the cells released and the
cells freed (sent, discarded or refused at arrival), and the usage is granted
minus released minus freed. The multicast queues of each class have one such
usage, and the sum over the classes has a cap of its own (``MCAST_TOTAL``).
One more register keeps the usage of every card and class together
(``TOTAL_USAGE``), stepped by the same grants, releases, flush cells,
refusals and dequeues as the tables.

.. table:: Admission answers

   =======  ===================================================================
   Answer   Condition
   =======  ===================================================================
   3 drop   unicast for a card that is down, or a class not below ``CLASSES``
            (counted in ``PACKETS_DROPPED``)
   1 grant  usage plus the cells requested is at most the cap, less the
            cells set aside for other ports, and for multicast the usage of
            all classes plus the cells is at most ``MCAST_TOTAL``. For
            unicast of class 1 or 2 the cap is 36 cells, and class 0 counts
            only the set-asides of class 0 entries. A grant that takes the
            usage above half the cap also needs ``TOTAL_USAGE`` plus the
            cells to be at most 165. The cells are added to the usage.
   2 wait   otherwise, and before ``sweep_done``
   =======  ===================================================================

A grant reserves the whole worst case. The reservation turns into held cells
as the cells arrive, and the packer returns what it did not use with
``release_valid``, so the usage returns to zero once a card's cells are gone.
A flush cell has no reservation, so it is added to the usage when it arrives.
The flush cells and the freed cells of a card are kept as one count in one
table. Arrivals update it in even cycles and dequeues in cycle 3 of the
frame, so the table has one writer in any cycle. Updates from dequeues
therefore reach the usage two cycles late. That errs toward wait, never
toward an excess grant. The wait answer depends only on the card's own
usage and set-aside, so a slow card never holds up another card's request.

The set-aside keeps a large packet from waiting without bound while smaller
packets of other ports take every cell that its card frees, and keeps a
small packet from waiting without bound behind a stream of larger ones. The
unit keeps one entry for each port (``admit_port``, 0 to 5), with the card
or the class of a multicast request, the port's cell count, the cells set
aside so far and whether the entry owns or follows. An entry also notes
whether its request was of class 0 (or multicast), and the entries of a
card form two pairs, one of class 0 and one of classes 1 and 2. Each pair
has at most one owner and one follower. A wait answer opens the asking
port's entry when the request fits under the cap (36 cells for class 1 or
2) and the port has no entry for the card. It opens as the owner when the
request has more than 3 cells and its pair has no owner, and as the
follower when the request has 3 cells and its pair has no follower. The new
entry starts out of phase with the other entry of its pair, so the two take
alternate cells that the card frees (a unicast dequeue or discard of the
card, or a multicast dequeue), each up to its cell count. A holder's
request must leave the other entry of its pair free, and any other port's
request must leave both entries of the pair free. A class 1 or 2 request
must leave the class 0 pair's cells free as well, while a class 0 request
does not count the lower pair. A grant or a drop to the port closes its
entry, and so does a cap written below its cell count (below the smaller of
the cap and 36 for class 1 or 2, compared with the cap as written).

Entries open and close in the cycle after the answer, from the request
fields, which the segmenter holds until then. Each entry also holds three
rooms under its cap, registered from its cells and its partner's in its
pair as they stand after this cycle's dequeue: the cap less the other
holder's cells (for its own port), the cap less its own cells (for the other
holder's port) and the cap less both (for any other port). The rooms of a
class 1 or 2 entry also subtract the cells of the card's class 0 pair. A
class 0 request ORs the rooms of the class 0 entries that match its card. A
class 1 or 2 request ORs those of the lower pair, or those of the class 0
pair when the card has no lower entry, which a registered flag on each
class 0 entry tells. Each entry picks its room by the asking port, and a
request takes the cap when no entry is read, so no subtraction lies between
the request and the compare. The rooms follow an open or a close one cycle late, which
is never seen, because a request comes at least two cycles after the answer
that opened or closed an entry. The set-aside reads the unicast dequeues two cycles
late and the multicast dequeues one cycle late, each in the same cycle as
its usage, so the two never disagree. The
specification derives the waits (Rates and sizes, Admission waits).

The room kept for class 0 (``UCAST_CAP`` less 36, or none at a cap of 36
or less) is registered from ``UCAST_CAP`` and added to the need of a class
1 or 2 request, so the compare with the entry rooms stays as it was. The
shared limit compares the cells requested with 165 less ``TOTAL_USAGE``,
registered with the usage, in parallel with the room compare. A grant is
added to ``TOTAL_USAGE`` one cycle late, to keep the grant out of the sum,
and the next request, at least three cycles later, sees it.

Each owner's entry also keeps a flag, written at every wait answer to the
owner, that tells whether the shared limit refused it. While the flag is
set and the owner's set-aside is full, the rooms of every other port of its
pair, and of the lower pair beside a class 0 owner, are worked out from half
the cap instead of the cap. The flag reaches the rooms in the same cycle as
an open, so a request never sees it late.

To keep the rooms within the cycle, the card compare of every two entries is
registered from the entries' next values, the cells of a partner and of the
class 0 pair are picked by AND-OR (a pair holds at most one owner and one
follower), and the cell that a dequeue adds to a set-aside in this cycle is
subtracted last.

The caps are derived from the largest frame. A 2,000-byte frame with its
4-byte descriptor fills ``floor((2000 + 4 + 63) / 64) + 1 = 33`` cells in the
worst case, 32 cells plus one for the residue that the queue may already
hold. The default cap is two such packets, 66 cells, for each card
(``UCAST_CAP``, summed over its classes) and for the multicast queues of each
class (``MCAST_CAP``), and four, 132 cells, for the multicast queues of all
classes (``MCAST_TOTAL``). One packet can then be dequeued while the next is
packed, so a card or a multicast class that is sent at full rate never waits
at its cap. The cap does not need to cover the credit round trip, which the
far end's share covers. The specification counts the cells that stalled
cards hold against the 256 of the buffer (Rates and sizes, Cell buffer and
caps).

Card down
^^^^^^^^^

The scheduler counts periods of ``DOWN_TIME / 8`` cycles in the run state. A
card gets a strike at the end of a period in which one of its cells waited
for a token (a unicast head, or a multicast head of which it is an up member)
and none of its limits advanced. A period without waiting, or with an
advance, clears its strikes. At the eighth strike in a row the card is marked
down, between 7/8 and 9/8 of ``DOWN_TIME`` after its cells began to wait
(7/8 when they began at the end of a period without an advance, 9/8 when
they began at the start of a period with one). Outside the run state the
strikes are cleared, so a lost link or a resynchronization never marks a
card down.

A pulse on ``credit_error`` puts all 192 counters in doubt (128 with two
classes), in any state, and the next message taken of each counter ends its
doubt. A card whose eighth strike comes while one of its counters is in doubt
keeps counting strikes, and it is marked down at the first tick after that at
which none of its counters is in doubt, or at its twelfth strike. The strike
count is four bits per card. The report of the error reaches the unit at
least one cycle before a message that ended on the credit link after the
error, so a lost message whose advance would have cleared the strikes is
always reported before a tick could mark its card down.

When a card goes down, the scheduler:

- sends a CARD_DOWN control cell for it with its own epoch;
- leaves it out of every multicast credit check and charge;
- discards its queued unicast cells, one per frame and alternating with data
  cells, counted in ``CELLS_DISCARDED``, and returns their space and usage;
- refuses its arriving unicast cells (counted) and answers drop to its
  admission requests.

Reservations already granted to the card are returned as its cells arrive and
are refused, and by its releases.

A card comes back up when one of its limits advances, which starts a
resynchronization. Note that a resynchronization for any reason marks every
card up, so a card that is still dead goes down again after ``DOWN_TIME``.

The default ``DOWN_TIME`` is 5,000 cycles (100 us). It must be longer than the
time that a live but congested card can go without freeing a cell, and
shorter than 8/9 of the 115.6 us of line rate that the packet buffers
absorb, so a dead card is cut out before the ingress ports overflow behind
it. With the hold after a credit-link error, a ``DOWN_TIME`` of at least
94 us keeps a live card up through one lost message at the far end's 64 us
refresh period.

Reset
^^^^^

A core reset discards every cell. For 256 cycles after it, the unit clears
every table (lists, free FIFO, credit counters, admission counts) and holds
``cell_in_ready`` low and answers wait. ``sweep_done`` then rises, and the
unit starts in the learn state.

Event counters
^^^^^^^^^^^^^^

Each of the ten counters at 0x010 to 0x019 keeps its four low bits in
registers and its 28 high bits in a 16-entry table. A low count that wraps
leaves a carry, and one carry per cycle is added to the table, lowest counter
first. A counter wraps at most once in 16 cycles, so a carry is added within
ten cycles and never meets the next one. A read adds a carry that is still
owed, so it returns the same value as a full 32-bit register. The sweep
clears the table, and the counters read zero until it ends.

Verification
^^^^^^^^^^^^

The unit testbench is ``tb/scheduler/scheduler_tb.v``. It drives the unit
with a segmenter model (admission, cells, releases) and a far-end model. The
far end counts the cells it holds per card and class, frees them at a set
rate, acts on SYNC and CARD_DOWN as the specification describes, and sends a
limit message every six cycles, alternating a refresh in turn with a counter
that has changed. A case can withhold the messages of any counter and
release it again, and a released counter is sent ahead of the others. A case
can also hand the far end over to rounds, in which every counter is sent once
at a fixed spacing and one card's counter of the lowest class comes last. A
message that a round loses is not offered, and ``credit_error`` is pulsed in
the cycle where it would have been, as the credit receiver reports a drop.
Other cases send a few counters at set offsets in rounds of 3,200 cycles (64
us, the far end's refresh limit), can lose one of those messages in the same
way and can follow a round's last message with an error. The far end can
also hold the space of one counter, whose cells it then never frees.
The far end checks every cell for credit overrun, for order within its queue,
for its payload and for its trace header.

A monitor at the unit's ports takes the messages that the unit would take
(the epoch of the last SYNC that left, synced set, and restarted set while
the restart flag is owed) and charges every data cell to its counters: the
card and class of a unicast cell, and every member of a group cell's bitmap
that no CARD_DOWN since the SYNC has removed. It flags a cell for a counter
that has had no message since the SYNC, a data cell that leaves after a
credit link loss before a message of the epoch has arrived with the link up,
and a sent count that passes its limit as a signed 16-bit difference. A cell
counts as early when it leaves less than 4 cycles after the message that
allowed it, and a cell that leaves within 40 cycles of a link loss is taken
as decided before it. You run the testbench with:

.. code-block:: sh

   tb/scheduler/run.sh
   CLASSES=2 tb/scheduler/run.sh
   tb/scheduler/run_icarus.sh

The first two build with Verilator into ``build/scheduler/tb`` and run every
case, with the image's three classes or with two. ``make -C tb/scheduler
test``, which CI runs, is the first. Set ``LIBRARY=fpga`` to run on the FPGA
wrappers, and ``CORE_RTL`` and ``BUILD_DIR`` to run a copy of the RTL. The
third runs the first two cases in Icarus with four-state values and checks
that no control output is unknown in reset or after it, and then runs the
resume cases alone (``+resume``) and the card-down cases alone
(``+card_down``). It takes ``CLASSES`` (3 unless set),
``CORE_RTL`` and ``BUILD_DIR`` as ``run.sh`` does.
Every case also checks that each list pop comes in cycle 1, to a queue
whose flag is set, with no dequeue in flight.
Each ends with ``N passed, N failed``. ``run.sh`` exits nonzero unless
every failing check is listed in ``tb/scheduler/known_misses.txt`` and
every listed check fails. The Icarus run exits nonzero on any failure of the
first two cases, and on a failing check of the resume or card-down cases
that is not listed.

.. table:: Testbench cases

   ======================  ======================================================
   Case                    What it shows
   ======================  ======================================================
   registers               reset values, refused writes and addresses, an access
                           and an admission in the first cycle after a reset
   startup                 first SYNC after reset against the far end's initial
                           limits, no data before it, every cell delivered, two
                           groups of one class interleaved
   stalled_card            a dead card fed maximum frames in two classes stays
                           under its cap of 66, goes down, its space returns and
                           another card keeps flowing
   eight_stalled_cards     eight dead cards go down and a healthy card keeps
                           flowing
   dead_group_member       a group waits while a dead member is up, then flows
                           without it
   core_reset              reset in mid-traffic against a far end that applies
                           the SYNC 3,000 cycles late, no data before the new
                           epoch's limits
   epoch_change            five cells lost at the far end, SYNC with the new
                           epoch, limit minus sent equals the share once drained
   credit_link_loss        no data while the link is down, resume in the same
                           epoch, then a resynchronization after an epoch change
   stale_limit             a limit 1,000 behind the sent count gives no credit
   throughput              14 queues in two classes with a multicast group
   multicast_throughput    one group of eight cards alone
   admission_cap           wait at the cap, one answer per request
   admission_share         a 33-cell stream against five 3-cell streams at one
                           card's cap, the far end freeing a cell every 9 cycles:
                           the large stream waits at most 70 cells sent, every
                           stream keeps being granted, usage stays within 66
   admission_multicast     the same at the multicast cap
   admission_low_cap       a cap of 32 written while the 33-cell stream owns the
                           set-aside: the 3-cell streams keep being granted
   admission_pair          a 4- or 5-cell stream against one 3-cell stream at
                           one card's cap, at drain gaps of 8, 100 and 300
                           cycles: the 3-cell stream waits at most 16 cells sent
   lost_sync               the first SYNC after a core reset lost on the link,
                           its copy 256 to 264 cycles later with restart set,
                           SYNCS_RESENT, traffic resumes
   late_answer             a far end that holds the SYNC for 2,000 cycles gets a
                           copy about every ``SYNC_TIME`` of 300, the counters
                           count them, a dead card goes down only in run
   answer_meets_copy       with ``SYNC_TIME`` 8, copies reach the far end after
                           it has taken the SYNC and leave its limits unchanged
   epoch_change_waiting    the far end moves two epochs on while it holds the
                           SYNC, and the scheduler follows it
   link_loss_waiting       no copy while the credit link is down, copies again
                           when it returns
   restart_during_copies   twelve restarts while a copy is decided in every
                           frame, none of which leaves outside the wait state
   core_reset_waiting      a core reset while the far end holds the SYNC
   old_sync_answer         a restart-clear SYNC held 10 us (500 cycles) by the
                           far end, a core reset, the new SYNC lost: the old
                           SYNC's answer is ignored and no data cell leaves
                           before the far end has taken a SYNC with restart
   sweep_messages          messages that look like answers in sweep cycles 0, 128
                           and 255 after a core reset and one of the far end's
                           epoch in cycle 256: MESSAGES_TAKEN 0, MESSAGES_IGNORED
                           and RESYNCS 1 in the wait state, ``E`` learned from
                           the message in cycle 256 and never from the sweep, no
                           limit written before the answer, and the far end's
                           own limits in run
   class0_follower         a class 0 3-cell stream follows beside a lowest class
                           owner whose 33 cells are set aside, while a class 0
                           33-cell stream keeps card 40 busy: the follower waits
                           at most 16 cells sent
   lower_owner_share       the ``admission_share`` streams in class 0, four of
                           them 3-cell, after a lowest class port has taken the
                           owner's set-aside: the 33-cell stream waits at most
                           70 cells sent
   shared_limit_owner      a 33-cell stream and three 3-cell streams at busy card
                           33 while dead cards 1, 16 and 20 hold 160 cells: the
                           33-cell stream keeps being granted and waits at most
                           103 cells sent
   lowered_cap_owner       ``UCAST_CAP`` written to 40 while a lowest class port
                           owns the set-aside: the owner keeps its entry and
                           cells
   stalled_holders         dead cards 1 and 16 take 66 cells each in class 0,
                           then groups of every class hold them too (five
                           holders, four with two classes): ``TOTAL_USAGE``
                           stays within 231 (198) and healthy card 33's 33, and
                           card 33 keeps flowing
   usage_idle              unicast and groups of every class and a dead card
                           with lower-class cells that goes down: at idle
                           ``TOTAL_USAGE``, ``MCAST_USAGE``, every
                           ``MCAST_CLASS_USAGE`` and ``CARD_USAGE`` read zero,
                           and no cycle has a pop and an arrival in the usage
                           table
   resume_unicast          the far end refreshes two counters after the SYNC of
                           a core reset and one after an epoch change in
                           mid-traffic: their queues send while every other
                           counter waits, card 9 sends once it alone is
                           released, and card 3 in class 1 waits beside its
                           class 0 queue
   resume_multicast        group 5 (cards 1, 4 and 9) waits for member card
                           9's first message while unicast queues of its class
                           send, and sends once card 9 alone is released
   resume_limit            limits offered for a withheld counter after the
                           SYNC: exactly 3 cells leave on a limit of 3, none on
                           a limit 1,000 behind the sent count, and 7 in all on
                           a limit of 7
   resume_link             a credit link loss in the same epoch with the far
                           end quiet for 45 cycles after realignment and then
                           refreshing card 6 alone: no data cell before that
                           message, and card 14, idle before the loss, sends
                           exactly the 16 cells of the limit it held. A second
                           loss in which the far end starts epoch 82: SYNC 83
                           with no data cell between the loss and the SYNC
   resume_link_multicast   group 5 with dead member card 9 down resumes after a
                           link loss on the 16 cells of cards 1 and 4, with the
                           far end refreshing card 20 alone, and card 9 stays
                           down
   resume_down             a card never refreshed after the SYNC goes down 875
                           to 1,050 cycles after the answer with ``DOWN_TIME``
                           1,000, and its first message starts SYNC 102
   first_message_late      rounds of 2,496 cycles (2,560 with two classes) after
                           a SYNC with ``DOWN_TIME`` 4,000: card 9, refreshed
                           last, stays up and receives once its counter is
                           refreshed
   first_message_lost      the same with card 9's first message of the epoch
                           lost: the card stays up and no packet for it is
                           dropped
   refresh_message_lost    the same rounds in the run state, with one of card
                           9's refreshes lost: the card stays up
   lost_advance            rounds of 1,728 cycles (1,792 with two classes),
                           ``DOWN_TIME`` 5,000: card 9 waits while its far end
                           holds its share, its next message has no advance,
                           the far end frees space and the message with the
                           advance is lost before 7/8 of ``DOWN_TIME``. The
                           card stays up, its cells leave within 100 cycles of
                           the next message, after ``DOWN_TIME``, no packet is
                           dropped, and CELLS_DISCARDED does not rise
   dead_card_late_error    rounds of 2,880 cycles (3,072 with two classes),
                           ``DOWN_TIME`` 5,000: dead card 11's counter of the
                           lowest class is sent with its limit unchanged, and
                           an error follows its message 3,900 to 4,100 cycles
                           into the wait. The rounds stop before the card's
                           other counters are sent again. No CARD_DOWN within
                           5,020 cycles of the wait, then CARD_DOWN at the
                           twelfth strike, 6,875 to 7,520 cycles into the
                           wait, and within 3,845 cycles (64 us +
                           ``DOWN_TIME`` / 8 and 20 cycles for the cell to
                           leave) of the error
   dead_card_no_error      the same without the error: CARD_DOWN 4,375 to 5,020
                           cycles into the wait
   error_before_wait       ``DOWN_TIME`` 2,000, an error in a period in which
                           dead card 11 does not wait, its wait starting in the
                           next period, and no message of its other counters
                           after the error: no CARD_DOWN within 2,020 cycles
                           of the wait, then CARD_DOWN at the twelfth strike,
                           2,750 to 3,020 cycles into it
   error_at_wait_start     the same with the wait starting in the period of the
                           error: no CARD_DOWN before the next message of its
                           counter of the lowest class, and CARD_DOWN at the
                           twelfth strike
   advance_in_wait         dead card 11 waits, its far end frees one cell 6
                           cycles after a tick, and the card waits again once
                           it has left: CARD_DOWN 4,375 to 5,645 cycles (7/8
                           to 9/8 of ``DOWN_TIME`` and 20 cycles) into the
                           second wait
   wait_at_period_end      dead card 11, whose counter of the lowest class is
                           never sent after the SYNC, begins to wait 2 to 20
                           cycles before a tick: CARD_DOWN 4,375 to 5,645
                           cycles into the wait
   held_class_lost         rounds of 3,200 cycles (64 us), ``DOWN_TIME`` 5,000:
                           the far end holds card 9's class 0 space and sends
                           that counter unchanged early in each round, class 1
                           advances late in each round, and its advance of the
                           second round is lost. Cells of both classes wait
                           from the loss, card 9 stays up, its class 1 cells
                           leave within 100 cycles of class 1's next message,
                           over ``DOWN_TIME`` after the last advance, no
                           packet is dropped and CELLS_DISCARDED does not rise
   held_group_lost         the same with class 1 held, for which a class 1
                           group of card 9 alone waits, and class 0's advance
                           lost
   dead_card_errors        the same rounds with dead card 21's counters sent
                           unchanged, and an error 4 cycles after each round's
                           last message: CARD_DOWN more than 5,020 cycles into
                           the wait and within 8,145 (13/8 of ``DOWN_TIME``
                           and 20 cycles)
   dead_card_one_error     dead card 21's counter of class 0, which its cells
                           wait for, sent early in the round and its other
                           counters 1,600 cycles later, and one error after
                           them 2,000 to 3,000 cycles into the wait: no
                           CARD_DOWN before the last of the card's counters'
                           next messages, after ``DOWN_TIME``, then CARD_DOWN
                           within 649 cycles of it (``DOWN_TIME`` / 8, 4
                           cycles to take the message and 20 for the cell),
                           within 3,845 cycles of the error and 8,145 of the
                           wait's start
   ======================  ======================================================

The resume cases follow the specification's rule that each counter sends on
its own credit after the SYNC's answer, or after the first message that
confirms the epoch once the credit link returns. The RTL before that rule
waits until every counter has been refreshed, so the twelve checks listed in
``tb/scheduler/known_misses.txt`` fail on it, and every other check of the
resume cases passes. On the RTL of commit 0c78ebc, which has the rule, every
check of the six cases passes with two and three classes, in Verilator and
in Icarus. That RTL fails three older checks of this testbench:
``sweep_messages`` reads the limits and ``sweep_last_message`` times the flow
before every counter has been refreshed, and with two classes
``shared_limit_owner`` finds 137 cells held instead of 160.

The card-down cases follow the specification's rule for a card in doubt
after an error on the credit link (Scheduler and credits). Each message that
they lose pulses ``credit_error`` in its cycle. At c00456c, on the RTL of
dd53f32, every check of the thirteen cases passes with two and three classes,
in Verilator and in Icarus. The RTL of 81077fb, whose doubt was one bit per
card, run through ``CORE_RTL`` from a copy of its three files, fails each
case where its rule is wrong. The figures below are those of the
three-class runs.

.. table:: Card-down cases on the RTL of dd53f32 and of 81077fb

   ====================  ===================================  ===================================
   Case                  dd53f32                              81077fb
   ====================  ===================================  ===================================
   first_message_lost    passes, card 9 up, no packet         passes
                         dropped
   refresh_message_lost  passes, card 9 up                    passes
   lost_advance          passes, the advance lost 3,384       passes
                         cycles into the wait, the next
                         message 5,112 cycles into it and
                         the first cell 61 cycles after it
   dead_card_late_error  passes, CARD_DOWN 7,403 cycles into  passes, but with two classes
                         the wait (6,963 with two classes),   CARD_DOWN 7,587 cycles into the
                         3,431 after the error                wait, after the next message of
                                                              class 1, and the twelfth-strike
                                                              check fails
   dead_card_no_error    passes, CARD_DOWN 4,907 cycles into  the same
                         the wait (4,467)
   error_before_wait     passes, CARD_DOWN 2,935 cycles into  CARD_DOWN 1,935 cycles into the
                         the wait                             wait, as without the error, 2
                                                              checks fail
   error_at_wait_start   passes, CARD_DOWN 2,907 cycles into  the same
                         the wait (2,903)
   advance_in_wait       passes, CARD_DOWN 5,591 cycles into  the same
                         the wait after the advance
   wait_at_period_end    passes, the wait 8 cycles before a   the same
                         tick, CARD_DOWN 4,392 cycles into
                         it (4,390)
   held_class_lost       passes, class 1's next message       card 9 down 2,268 cycles after the
                         6,400 cycles after its last          loss, 34 cells discarded, 337
                         advance, the first class 1 cell 69   packets dropped, a second SYNC, 5
                         cycles after it                      checks fail
   held_group_lost       passes, the same figures             the same, 62 cells discarded
   dead_card_errors      passes, CARD_DOWN 7,023 cycles into  card 21 still up 12,728 cycles
                         the wait, after 3 errors             into the wait, 3 checks fail
   dead_card_one_error   passes, the error 2,481 cycles into  CARD_DOWN 4,643 cycles into the
                         the wait, CARD_DOWN 214 cycles       wait, 1,034 before the last next
                         after the last of the next           message, 1 check fails
                         messages (5,677 into the wait) and
                         3,410 after the error
   ====================  ===================================  ===================================

In ``error_before_wait``, ``error_at_wait_start`` and
``dead_card_late_error`` the far end stops before the card's other counters
are sent after the error, so the card goes down at its twelfth strike.
``dead_card_one_error`` keeps the rounds going, and the card goes down at
the first tick after its counters' next messages. On 81077fb a message of a
counter that the cells wait for ended the doubt of the whole card, and a
period without waiting ended it too, so ``held_class_lost`` and
``held_group_lost`` (design review A68) lose card 9 at its held counter's
unchanged refresh, ``dead_card_one_error`` marks card 21 down at its eighth
strike after its class 0 refresh, and ``error_before_wait`` marks card 11
down as if there had been no error. With an error after each refresh, card
21 of ``dead_card_errors`` is never marked down (A69).

The checks that pass on 81077fb as well, and the checks of each case's
premise, were seen to fail on planted copies of the RTL of dd53f32 or on
copies of the testbench with a wrong input (Verilator, three classes,
``+card_down``). These copies are not kept.

.. table:: Card-down cases on planted copies

   ==============================================  ===============================================
   Planted copy                                    Failing checks
   ==============================================  ===============================================
   a card goes down at its seventh strike          ``wait_at_period_end`` 7/8 to 9/8, and
                                                   ``dead_card_no_error``
   a card goes down at its ninth strike            ``advance_in_wait`` 7/8 to 9/8, and
                                                   ``dead_card_no_error``
   the doubt never holds a card                    every case with an error on the credit link
   no bound at the twelfth strike                  every check of the CARD_DOWN in the three cases
                                                   that stop their rounds and in
                                                   ``dead_card_errors``, the card never down
   only an advance ends a counter's doubt          ``dead_card_one_error``, down at the twelfth
                                                   strike, beyond the first tick after the
                                                   messages and beyond 64 us and a period after
                                                   the error
   a message ends the doubt of every counter of    the three older cases of a live card, both
   its card                                        held cases, ``dead_card_one_error`` and the
                                                   twelfth-strike check of ``error_before_wait``
   testbench: the lost message sent as well, the   the premises of both held cases,
   errors left out, the stream of                  ``dead_card_errors``, ``dead_card_one_error``
   ``dead_card_one_error`` started 2,000 cycles    and ``wait_at_period_end``, and those of the
   early, 40 cycles of lead before the tick, and   twelfth-strike checks
   rounds that go on
   testbench: no class 0 hold, or no stream of     the wait of the held counter's cells, or of the
   the lost counter                                lost counter's cells, in both held cases
   ==============================================  ===============================================

The six resume cases run after the older cases, and the ten cases from
``lost_advance`` on after them, because the turn pointers of the
segmenter model and the far end carry over from case to case, and the exact
usage that ``shared_limit_owner`` checks depends on them. Each withheld
counter is silent for at most 2,400 cycles after the SYNC (48 us), within the
far end's refresh period. ``resume_down`` sets ``DOWN_TIME`` to 1,000 cycles,
below the refresh period, so that card 11 goes down before its counter is
refreshed.

In every case the far end checks that each SYNC copy carries the epoch of
the SYNC before it and keeps its restart flag, that the limits it takes from
its free space at a copy equal those it was sending, and that no SYNC of its
current epoch follows a data cell. Its messages carry the restarted flag,
and after a core reset it restarts its sequences only on a SYNC or copy with
restart, so a data cell of the reset core that comes earlier fails the
case. The testbench also asserts, from the unit's internal signals, that no
copy leaves outside the wait state.

Both throughput cases measure 5,000 cells in 20,000 cycles, which is the
frame ceiling of 12.5 M cells/s, above the 11.63 M cells/s that maximum frames
on all six ports need. Each of these faults, planted in a copy of the
RTL, made at least one case fail: data sent in the wait state, limits taken
from any epoch in the wait state, an unsigned available credit, multicast
cells charged to no card, discarded cells not returned to the usage, and a
flop left without reset. The same holds for these faults in the resent SYNC:
no copy at all, the restart flag cleared as the first SYNC leaves, a copy not
dropped when the state leaves wait, copies not ended by the answer, and a
timer that runs while the credit link is down. The answer taken without the
restarted flag (the RTL before commit f295e2a) fails ``old_sync_answer``.
A copy that judges messages in every cycle of the sweep, and one that judges a
message in its last cycle only, fail ``sweep_messages`` and no other case
(Top-level testbench, Planted faults in the unit testbenches).

The monitor's checks that pass on the RTL before the resume rule were seen
to fail on two copies of that RTL. A copy that returns from the link state
to run at realignment, without a message, sends 9 data cells in the 45 quiet
cycles of ``resume_link`` and 5 between the second loss and its SYNC, and
fails both checks and the monitor's link check, in that case alone. A copy
with an unsigned available credit fails ``resume_limit`` and ``stale_limit``
by the monitor's limit check and the far end's overrun check. These copies
are not kept.

The passing admission cases were seen to fail on these planted copies: the
shared limit taken out (``stalled_holders`` at 328 cells, ``shared_limit``),
``TOTAL_USAGE`` without the multicast dequeue (504 cells at idle in
``usage_idle``), ``MCAST_CLASS_USAGE`` without it, and a unicast pop that
reaches the usage table a cycle early (``usage_idle``, by its table check
and ``CARD_USAGE``). These copies are not kept.

The RTL lints clean with the behavioral wrappers (the waiver file only
covers the latch inside the behavioral clock gate):

.. code-block:: sh

   verilator --lint-only -Wall tb/scheduler/lint.vlt -y rtl/lib/behav \
     rtl/core/cell_buffer.v rtl/core/credit_class.v rtl/core/scheduler.v \
     --top-module scheduler

The out-of-context timing run is ``flow/ooc_scheduler.sh``, recorded in
``runs/scheduler-ooc/README.md``.
