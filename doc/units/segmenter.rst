Segmenter
---------

The segmenter (``rtl/core/segmenter.v``) takes the head packet of each of the
six ingress ports, looks it up, asks the scheduler to admit it and cuts it
into cells. A unicast packer and a multicast packer each handle one packet at
a time. They read the packet's rows from its port's buffer, prefix the 4-byte
descriptor, merge the bytes into the residue of the packet's queue and emit
every full cell. The residue of all 1,024 groups and ``64 x CLASSES`` unicast
queues lives in a banked residue store under SECDED. The unit runs on the
50 MHz core clock and uses only the ``rtl/lib`` wrappers.

.. table:: Modules

   ======================  =====================================================
   Module                  Contents
   ======================  =====================================================
   segmenter               top, flush issue, cell and release merge
   segmenter_arbiter       lookups, admission, dispatch, group-write check
   segmenter_registers     register block 0x3000 and counters
   packer                  one packer, ``MULTICAST`` 0 or 1
   packer_fifo             small queue with a registered head
   residue_store           three banks, write stages, shared write buffer,
                           read arbitration and the search for pending copies
   residue_store_bank      one bank, its write choice and clock gate
   residue_store_read      copy, capture and SECDED decode of the read path
   residue_store_encode    SECDED encode of a 512-bit entry
   queue_state             one queue-state table with its sweep
   age_scanner             walks one queue-state table for stale residue
   secded_72_64_*          Hsiao (72,64) encoder, syndrome and correction,
                           written by ``scripts/gen_secded.py``
   ======================  =====================================================

Arbitration and admission
^^^^^^^^^^^^^^^^^^^^^^^^^

The arbiter looks up a port's head packet once it is at the head, one lookup
a cycle in round-robin order over the ports, and never looks ahead of the
head. The result comes back three cycles later. A result with ``lookup_drop``
set pops the packet unread and counts it in DROP_LOOKUP. Otherwise the port
is ready for admission, and ``lookup_hit`` is not used because the lookup has
already applied its miss action.

Admission takes one ready port at a time, again round-robin, and only when
the packet's packer has room for it. The request carries the worst-case cell
count ``floor((length + 67) / 64) + 1`` (3 to 33). The arbiter registers the
request, because the scheduler sits across the die and its card usage
read-modify-write takes the whole next cycle. The port is chosen in one cycle,
the request is seen by the scheduler in the next and its answer in the one
after, so you see at most one request every three cycles. A port is asked
again only after its answer. The request also carries the port number
(``admit_port``), which the scheduler needs for its set-aside, and every
field holds until the cycle of the answer. The scheduler adds a grant to
``TOTAL_USAGE`` and an opened or closed set-aside to its rooms a cycle late
and relies on this spacing, which the unit testbench checks over every
request of its run.

.. table:: Admission answers

   ======  ========================================================================
   Answer  Action
   ======  ========================================================================
   grant   the packet goes to its packer's dispatch register and the port waits
           for the packer to pop it
   wait    the port stays ready and the arbiter moves on to the next port
   drop    the packet is popped unread and counted in DROP_ADMIT
   none    taken as wait
   ======  ========================================================================

A port has at most one packet in the segmenter. A packer pops it when the
last row has been read, and the port's next head can be looked up in the
next cycle. An arbiter drop is popped one cycle after the decision, so the
port is skipped for that cycle.

Packer stages
^^^^^^^^^^^^^

Each packer takes packets from its dispatch register and flush requests from
the age scanner, packets first. A request passes the stages below. The
packer keeps up to three requests between R and S, each in a slot with room
for its residue.

.. table:: Packer stages

   =====  ==========================================================================
   Stage  Action
   =====  ==========================================================================
   R      compare the entry with the slots, the packet in S and the packets in
          E and W. A match in E is final and is copied, a match in S or a slot
          is waited for, a match in W alone holds the request until W has
          left, and otherwise a read of the residue store and of the
          queue-state table is queued for the next cycle.
   D      the store reads the bank once no write of the row is pending and
          decodes the row (five cycles from grant to data)
   S      merge one 32-byte beat a cycle into the working residue and emit each
          full cell. A flush takes one cycle.
   E      present the final residue to the store write port
   W      the store encodes the entry and writes the bank or the bank's write
          buffer. The packer keeps W's entry and queue-state fields, but not
          its residue, and writes the queue-state entry as W leaves.
   =====  ==========================================================================

Only the youngest match counts, and the order from young to old is the
slots, S, E and W. A slot that waits on a match gets its residue, sequence
and emit tag in one of two ways. When it follows the matching packet directly
through S it takes the working residue as it stands after that packet's last
beat. Otherwise it copies them from E once the match has left S, and every
packet spends at least one cycle in E. The alternating pattern of entries 5,
6, 5, 6 therefore never reads a copy that an earlier packet is still
changing.

The slot residues are a register file of three entries with one write port,
which S reads at the head. The port takes the store's answers and the copies
from E, and an answer goes first. A copy that meets an answer is taken in the
next cycle. That cycle carries no answer, because a packer issues a read at
most every second cycle, and E's residue register still holds the copy,
because it changes only when a packet leaves S and no packet leaves S while E
is valid. Only one request can take a given copy from E, because any later
request of the same entry matches that request first, so two copies never
meet on the port. In a cycle with neither, the port writes E's residue into
the tail slot while that slot is free. A request pushed with a final match
in E therefore finds E's copy in its slot, and the port never waits for the
in-flight compare. The port is decided a cycle ahead from registers: the
slot of each answer travels with its read, and a flag per slot records that
the slot waits for the packet in E.

A match in W is not copied. E handed that write to the store when it moved to
W, and the store returns it to every read granted later. The queue-state
table gets the write only as W leaves, so a request whose youngest match is in
W stays in R until W has left and then reads the store and the table. W stays
in the compare in the cycle of its bank write and for as long as the store's
write port is not ready. Such a request costs a store read instead of a copy,
which matters only when a packet of the same queue arrives just as the
previous one is written back.

The read is issued from a register in the cycle after R, so the store sees
only flops on its request ports, and the store returns the newest copy as it
stands in the cycle the read is granted. Nothing is lost by that cycle. A packet that
matched nothing at R has no older packet of its entry between R and W, and
packets that arrive later are younger and cannot write the entry first.

A packet of ``L`` bytes is streamed as ``ceil((L + 4) / 32)`` beats. Beat
``k`` holds stream bytes ``32 k`` to ``32 k + 31``, where the stream is the
descriptor followed by the frame. The fetch unit reads one row a cycle from
the port's buffer, up to five beats ahead of S, and builds each beat from the
last four bytes of the previous row and the first 28 bytes of the new one.
The descriptor takes the place of the previous row for beat 0. Every beat
passes through all the entries of the beat queue, which takes a cycle more
than a queue whose head could load a beat directly, and the fifth beat covers
that cycle so that S still gets one beat a cycle.

The two packers share one row bus from the port buffers. In each cycle at
most one of them reads a row, the two fetch units taking turns when both
ask, and the bus carries the row of the port read two cycles earlier. A beat
that reads no row (the last beat, when its bytes are all in the carried four)
does not wait for the bus. One row a cycle is 1.6 GB/s, more than twice the 750 MB/s
that six ports bring, so a packer waits for the bus only while the other one
streams too.

In S the beat is rotated by the fill modulo 32 and split over two 32-byte
chunks of a 95-byte window after the residue, so the merge needs only the
working fill and the beat, both from flops. When the window holds 64 bytes or
more, the first 64 form a cell and the rest (at most 31 bytes) stay. Because
every beat adds at most 32 bytes, a packet emits at most one cell per beat
and never two in consecutive beats.

Every residue that a packer writes has zero bytes past its fill, because the
beats are masked past their length, the merge places bytes only up to the new
fill and a flush writes zeros. A packer therefore takes an entry back from
the store without a byte mask, and clears it whole only after a double error.
The unit, stress and top-level testbenches stop with an error on any store
write with a non-zero byte past the fill (``tb/models/residue_tail_check.v``).

.. table:: Timing of one packet on an idle packer

   ===========================  ============================================
   Event                        Cycle
   ===========================  ============================================
   request in R                 0
   store read granted           1 (2 when a unicast read wins the bank)
   residue in the slot          7
   first beat in S              8, or right after the previous packet's
                                last beat when the slot is ready by then
   last beat of ``b`` beats     ``7 + b``
   entry written to the bank    ``9 + b``
   ===========================  ============================================

A 64-byte frame is three beats, so a packer spends three cycles on it in
steady state, against the 5.6 cycles that six ports at line rate leave. The
unit testbench measures 3.99 cycles per 64-byte frame over 600 frames with
one packer doing all the work, where it measured 3.04 while the lookup
answered in two cycles. The cycles above three are those in which S stalls
for one of the reasons below.

S stalls in these cases, and nothing else holds it:

- the beat of the packet has not yet arrived from the port buffer;
- both entries of the packer's cell queue are full;
- on the last beat, E still holds the previous packet, or the previous
  packet's reservation release has not yet been sent.

Cells, headers and releases
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A packet's first emitted cell carries ``first_valid`` with the descriptor's
offset. A frame is at least 64 bytes, so that cell always comes out while the
packet is in S and no residue ever holds a descriptor start. The sequence
counts every cell of the queue, flush cells included. A flush cell has pad
set, fill equal to the residue length and zero bytes after the residue, and a
flush of an empty entry emits nothing.

When a packet leaves S, its packer returns ``admit_cells`` minus the cells
that the packet emitted on the release port. The unicast release goes first
when both packers release in one cycle. Flushes have no reservation and
release nothing.

Each packer queues up to two cells. A cell passes through both entries of
the queue, so it reaches the head of the queue one cycle after it is emitted
and the head register has a single source. The two packers' cells are merged
into ``cell_data`` through one output register. When both have a cell waiting
they take turns. ``cell_valid`` and ``cell_data`` hold until ``cell_ready``.

Wide registers
^^^^^^^^^^^^^^

Every register that holds a residue or a cell is split into four parts, and
each part loads from its own copy of the decision. No load enable or data
select then reaches the whole width, and each copy can be placed beside its
part. Where the pipeline allows it, the decision is made a cycle ahead from
the next state of the packer or the store, so the enable of a part comes
from a flop beside it, or from one gate on ``go`` in S. Nothing loads in a
different cycle than before, so the timing above and the residue store rules
are unchanged. The copies carry the ``keep`` attribute, because synthesis
would otherwise merge them.

.. table:: Register copies

   ============================  =========  ====================================  ========================
   Register                      Bits       Decision of each part                 Copy per part
   ============================  =========  ====================================  ========================
   slot residues                 3 x 504    write port: answer, copy from E or    port write and slot,
                                            free tail                             answer due and slot
   working residue               504        load on ``go`` or an idle take, take  head ready, idle take,
                                            the head slot, merge                  flush flag, fill
   E residue                     504        load as the packet leaves S           flush flag
   cell queue, entry and head    2 x 576    head free, entry valid                head valid, entry valid
   beat queue head               263        head free, entry valid                head valid, entry valid
   unicast write stage (store)   576        zeros while the store sweeps          sweep flag
   multicast buffer, head and    2 x 576    head empty or draining, tail full,    head open, tail open,
   tail (store)                             tail empty or moving up               tail full
   bank write data (store)       3 x 576    unicast or multicast row              unicast take
   ============================  =========  ====================================  ========================

The working residue takes the head slot whenever the head is ready as the
current packet leaves S or while S is idle. A ready slot never waits for
another request, because a slot becomes ready only as it stops waiting, so
the working residue needs no compare with S or E for that choice. The choice
does not wait for ``go``, because an idle take never meets ``go`` and a part
that loads without an idle take loads exactly when ``go`` is set. Each part
of the working residue also merges its own bytes, from its own copies of the
working fill and of S's flush flag, into both its working and its E residue.
Only the rotation of the beat is shared. The cell
queue's entry loads in every cycle in which it is empty or moves to the
head, because nothing is pushed while it is full. Each bank's write enable
and row are registered a cycle ahead as well.

Residue store
^^^^^^^^^^^^^

Entry ``e`` (``g`` for group ``g``, ``1024 + 64 c + k`` for card ``k`` and
class ``c``) is row ``e div 3`` of bank ``e mod 3``. Each bank is one
``sram_1r1w`` of 512 rows of 576 bits with a latency of two cycles, and a row
holds the 512-bit entry as eight (72,64) SECDED words. A bank has one read
port and one write port, and one ``clock_gate`` that runs the block RAM only
in cycles with a read, the cycle after a read, or a write. The write buffer
runs on the core clock with its own enables, because a gate enable that
includes the read grant would reach every buffer flop in the same cycle.

Writes are encoded on their way in. A unicast write is held for one cycle in
the unicast write stage and goes to its bank from there. The stage's row
register has no reset and loads zeros while the store sweeps, so it holds
zeros while reset is held, and the sweep writes those zeros. The reset must
therefore see at least one clock edge before its release, which a
synchronously released reset always does. After the sweep the register loads
in every cycle, and a bank takes it only with a staged write.

Every multicast write goes through a two-entry write buffer that the three
banks share, in the order the writes are taken. Only the oldest entry (the
head) is written. It drains in every cycle in which the unicast stage does
not write its bank, so each bank chooses between just two rows, the unicast
stage and the head. The head and the tail load in every cycle in which they
are free, and an entry loaded without a write is never valid. A multicast
write is taken unless the buffer holds two
entries and the head cannot drain in that cycle, and the buffer never holds
more than two. A write to a free bank waits behind a head whose bank is
busy, and the multicast packer is held only while both entries are occupied
and the head is blocked. With both packers attached, no case of the residue
stress holds the multicast packer (WRITE_STALL stays 0).

A granted read is registered, and the store reads the block RAM one cycle
after the grant. The row of that bank is captured in the cycle its data
appears, and the syndromes and the correction follow in the next cycle. Read
data is valid five cycles after the grant.

.. table:: What two packers on one bank or one read path do

   ============================  ==================================================
   Case                          Outcome
   ============================  ==================================================
   both read in one cycle        the unicast read is granted and the multicast
                                 read retries in every following cycle until the
                                 shared read path is free (READ_WAIT), whichever
                                 banks they read. A packer issues a read at
                                 most every second cycle, so the multicast read
                                 waits one cycle.
   read of a row with a pending  the read is refused and retried in every
   write                         following cycle until the write has reached the
                                 block RAM (READ_WAIT for the multicast side)
   both write one bank           the unicast write goes to the block RAM and the
                                 multicast write waits in the write buffer
                                 (WRITES_BUFFERED)
   multicast write, buffer not   the write joins the buffer behind the older
   empty                         entries, so it never overtakes them
   multicast write, buffer full  the write is not taken and the multicast packer
                                 holds it until the head drains (WRITE_STALL)
   buffer drain                  the head, in every cycle without a unicast write
                                 to its bank
   ============================  ==================================================

A read of row ``r`` granted in cycle ``t`` reads the block RAM in cycle
``t + 1``. The store grants it only if no write of ``r`` by the same side is
requested in cycle ``t``, held in the unicast write stage in cycle ``t`` or
held in the write buffer in cycle ``t``. These are all the writes that can
still reach the block RAM in or after cycle ``t``. A write requested later
reaches the block RAM in cycle ``t + 2`` at the earliest, after the read. A
granted read therefore never meets a write of its row, and it returns the
row as it stands after every write of its side that was taken up to cycle
``t``. A refused read stays requested in the packer's read register. The
unicast stage writes in cycle ``t`` itself, so its compare is not needed to
avoid a collision. It is kept, so that no read granted in the cycle of a
bank write sees the error injected into that write.

A refused read waits only for writes that are already on their way. A
unicast write reaches the block RAM one cycle after it is taken, and the
head of the buffer drains in every cycle in which the unicast stage leaves
its bank free. With the packers attached, the in-flight compare keeps a read
away from the packer's own stages E and W, so a unicast read is never
refused, and a multicast read is refused only while an older write of its
entry is still in the buffer.

An error injected into a write that reaches the block RAM in cycle ``w`` is
seen by every read of the row granted after cycle ``w``. A read of the row
granted in cycle ``w`` or earlier is either refused or reads the block RAM
before the write.

An entry has one writer, so each side's read is compared with its own
side's writes only.

A corrected single-bit error is counted in ECC_SINGLE, and the corrected
entry goes back with the packet that read it. A double-bit error is counted in
ECC_DOUBLE, the entry is taken as empty, and the queue's next cell therefore
starts with a descriptor and carries ``first_valid``. The bytes that were in
the entry are lost, and the far end sees the packet that owned them cut
short.

The store and the packers keep the rules that the residue store models add
(Residue store models, Rules the models add), as the table shows.

.. table:: Model rules in the RTL

   ====  ========================================================================
   Rule  In the RTL
   ====  ========================================================================
   1     the slots stand for L1, L2 and D, and the compare also covers S, E and
         the entry of W
   2     youngest match, E copied (a cycle later when a store answer takes the
         slots' write port), S through the working residue or from E after it
         leaves S, and a match in W held in R until W has left
   3     the store refuses a read while the same side requests, stages or
         buffers a write of the row, and a granted read takes the block RAM
   4     returned data goes into the request's slot in the cycle it appears
   5     while the multicast write port is not ready, E and W hold, and S, the
         slots and R hold in turn
   6     a multicast read retries until the read path is free and no write of
         its row is pending, and a request that matches issues no read
   7     the queue-state entry is read with the residue, travels with it and is
         written as W leaves, and no request reads it while W holds its entry
   8     every multicast write passes through the buffer, the head drains while
         the unicast stage leaves its bank free, and a write is not taken while
         the buffer is full
   ====  ========================================================================

For rule 3 the store also compares a write requested in the grant cycle.
With the packers attached, rule 1 already keeps such a read from being
issued, and the compare only matters when the store is driven on its own.

Queue state, age and flushes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each packer owns a queue-state table and is its only writer. It writes the
entry in the cycle its write leaves W.

.. table:: Queue-state tables

   ===========  ========  =====  ===============================================
   Table        Entries   Bits   Fields, from bit 0
   ===========  ========  =====  ===============================================
   unicast      64 x      38     sequence (16), fill (6), time (16)
                CLASSES
   multicast    1,024     51     sequence (16), fill (6), time (16), emit tag
                                 (10), class (2), tag valid (1)
   ===========  ========  =====  ===============================================

The unicast table is a register file (distributed RAM on the FPGA) and the
multicast table an ``sram_1r1w`` of 1,024 x 51 bits, three DP16KD. The
packer reads its table together with its residue read and always goes first.
The group-write check and the age scanner use the cycles in which the packer
neither reads nor writes the table. The multicast table has one read port.
The unicast register file has a read port for the packer and one for the
age scanner, each addressed by its own index register, so the packer's read
grant from the residue store never reaches the table address. The scanner
still reads only in the cycles left free by the packer.

The time is a 16-bit count of microseconds. An age scanner per table reads
one entry in each free cycle of the port. An entry with a non-zero fill that
was last written more than FLUSH_AGE microseconds ago becomes a flush
candidate, and the scanner waits until it is issued. A flush is issued only
while ``buffer_level`` is below FLUSH_LEVEL, and at most one in FLUSH_GAP
cycles, alternating between the two scanners. It waits in a register for its
packer and enters it like a packet. The packer reads the real fill, so a
flush of an entry that has just been packed or flushed is harmless.

Note that the age is taken modulo 2^16 microseconds (65.5 ms). An entry that
cannot be flushed for that long, because the cell buffer stays above
FLUSH_LEVEL, looks young again and is flushed one wrap later.

Group writes
^^^^^^^^^^^^

When the lookup raises ``group_write_request``, the arbiter stops issuing
lookups and admissions, lets the lookups and the admission in flight finish,
and reads the group's multicast queue-state entry. The group is busy when any
of these holds:

- its residue fill is not zero;
- its emit tag is valid and lies after ``mcast_dequeued`` of its class but
  not after the count of multicast cells of that class emitted so far, so its
  last cell is still queued in the segmenter or the cell buffer;
- a port holds a looked-up packet for it, the multicast dispatch register or
  flush register names it, or a multicast packer stage from R to W holds it,
  in any cycle from the table read to the answer.

``group_write_ack`` and ``group_write_busy`` are raised for one cycle, five or
more cycles after the request, and the arbiter stays held in that cycle. The
lookup must drop its request after the acknowledge, and a request seen again
in the next cycle is ignored. An emit tag that is more than 1,024 cells old
can fall inside the window again and make an idle group look busy until the
count moves past it, so a refused write can be retried.

Reset and sweep
^^^^^^^^^^^^^^^

A core reset discards every residue. After it the store writes zeros to
every row of the three banks (512 cycles) and each queue-state table clears
its entries (1,024 cycles for the multicast table). ``sweep_done`` rises when
all three have finished. Until then no lookup is issued, the store grants no
read and accepts no write, and the packers take nothing. The register slave
answers normally from the first cycle after reset.

Residue store ports
^^^^^^^^^^^^^^^^^^^

The store can be driven on its own, for example by a directed stress
testbench. Every signal is in the core clock, and the ports of the two sides
are the same apart from their prefix (``unicast_`` or ``multicast_``).

.. table:: residue_store ports

   =============================  ======  =====  ===========================================
   Port                           Dir     Bits   Meaning
   =============================  ======  =====  ===========================================
   clk, reset_n, test_enable      in      1      core clock, reset, clock-gate test enable
   sweep_done                     out     1      every row has been cleared after reset
   <side>_read_request            in      1      read one row, held until granted
   <side>_read_bank               in      2      bank 0 to 2
   <side>_read_row                in      9      row 0 to 511
   <side>_read_grant              out     1      the read is taken in this cycle
   <side>_read_valid              out     1      read data, five cycles after the grant
   <side>_read_data               out     512    the entry, corrected
   <side>_read_single             out     1      with valid: a single-bit error was corrected
   <side>_read_double             out     1      with valid: an uncorrectable error was found
   <side>_write_request           in      1      write one row, held until ready
   <side>_write_bank              in      2      bank 0 to 2
   <side>_write_row               in      9      row 0 to 511
   <side>_write_data              in      512    the entry
   <side>_write_ready             out     1      the write is taken in this cycle
   inject_armed                   in      1      flip bits in the next write of the bank
   inject_bank                    in      2
   inject_word                    in      3      word 0 to 7 of the row
   inject_double                  in      1      flip bit 1 of the word as well as bit 0
   inject_applied                 out     1      this cycle's bank write carries the error
   unicast_read_wait              out     1      a unicast read was held this cycle, during
                                                 the sweep or behind a write of its row
   multicast_read_wait            out     1      a multicast read was held this cycle
   multicast_write_stall          out     1      a multicast write was not taken this cycle
                                                 because the buffer was full
   multicast_write_buffered       out     1      a multicast write taken in the previous
                                                 cycle missed the block RAM
   =============================  ======  =====  ===========================================

The store keeps these rules:

- ``read_grant`` and ``write_ready`` depend only on registered state and on
  the two sides' requests in the same cycle. Both are low until
  ``sweep_done``, and after it every row reads as zero.
- A read is granted only while its own side has no write of the row
  requested in the same cycle, staged or buffered. A granted read returns
  the newest value that its own side wrote to the row. A row must be written
  by one side only, because the store does not compare with the other side's
  writes.
- ``unicast_write_ready`` is high whenever ``sweep_done`` is. The multicast
  side is ready unless the buffer holds two writes and its head cannot drain
  in that cycle.
- A write reaches the block RAM in the cycle after it is taken, or later
  when it waits in the buffer. A read of its row is refused until then.
- The store does not clear ``inject_armed``. The driver should drop it when
  ``inject_applied`` rises. Sweep writes never carry an injected error.

Sizes and resources
^^^^^^^^^^^^^^^^^^^

.. table:: Sizes

   ================================  ===============================================
   Item                              Value
   ================================  ===============================================
   Residue banks                     3 x 512 x 576 bits, 48 DP16KD
   Multicast queue state             1,024 x 51 bits, 3 DP16KD
   Unicast queue state               192 x 38 bits (128 with two classes),
                                     distributed RAM
   Slots per packer                  3
   Beats fetched ahead               5 per packer
   Cells waiting per packer          2, then one output register
   Store read latency                5 cycles from grant
   Sweep                             1,025 cycles from reset to ``sweep_done``
   Logic after synthesis             18,442 LUT4 and 10,746 flip-flops at
                                     9e49c9d, of which the store takes 6,037
                                     and 2,948 (out-of-context synthesis)
   ================================  ===============================================

The multicast table takes three DP16KD where the architecture counted two,
because its 51 bits (with the emit tag, the group's class and a 16-bit time)
do not fit the 36 bits of two blocks. The segmenter therefore uses 51 block
RAMs.

Running the unit test
^^^^^^^^^^^^^^^^^^^^^

You run the unit test with ``sh tb/segmenter/run.sh``. It lints the RTL with
two and three classes, builds the Verilator model with three classes (two
with ``CLASSES=2``), runs it, compares the
captured cells with ``model/cellmodel.py`` through ``model/reassembly.py`` and
runs two small Icarus checks. The testbench stands in for the six ports, the
lookup and the scheduler and checks, among other things:

.. table:: Unit test cases

   ===========================================  ====================================
   Case                                         Checked
   ===========================================  ====================================
   reset                                        ``sweep_done`` within 1,025 cycles
   registers after reset, refused accesses      reset values, ``error``
   600 back-to-back 64-byte frames              cycles per frame, every frame read
   alternating entries 5, 6, 5, 6               stream rebuilt exactly
   900 mixed frames with waits, drops and       every packet rebuilt once, in port
   random ``cell_ready``                        order, in its own queue
   one group and unicast queues on one bank     buffered multicast writes, streams
                                                rebuilt exactly
   group writes                                 not busy when unused, busy with
                                                residue, not busy after the flush
   group writes against a lookup of the group   14 writes from 3 cycles before the
                                                frame reaches its port to 10 after
                                                it: busy exactly when the group's
                                                lookup was requested before the
                                                acknowledge (in each of its three
                                                cycles at the request included), no
                                                lookup between the request and the
                                                acknowledge
   flush of every residue                       pad cells, FLUSH_CELLS, zero padding
   reservations                                 admitted minus released equals the
                                                data cells of each queue
   single-bit injection                         counted once, data intact
   double-bit injection                         counted once, one packet lost
   every cell before the injections             bit-exact against the model
   SECDED modules alone (Icarus)                clean words, all 72 single and all
                                                2,556 double errors of six words
   four-state reset (Icarus)                    no unknown control output in 1,200
                                                cycles after reset, sweep ends
   age scanner laps, unicast and multicast      each lap within the specification's
   table with no traffic, multicast table       bound (Residue age): three stale
   under 64-byte frames at line rate to         entries per lap, the cycles an
   eight groups in turn                         entry from the difference of the
                                                two gaps between their flushes
   ===========================================  ====================================

The three lap checks failed on the first scanner, which issued the next read
only after it had judged the entry before, so it read at most one entry in
three cycles even on an idle port: 384 cycles a lap of the unicast table and
3,072 of the multicast table with no traffic, and 3,792 (75.8 us) under
64-byte frames at line rate. A single stale entry could then be 178.1 us old
when flushed. The scanner now reads in every free cycle. A stale entry drops
the two reads behind it, and the scan goes on from the entry after it once
the flush is issued. With three classes the laps are 192, 1,024 and 1,584
cycles against bounds of 192, 1,024 and 1,593, and with two classes 128,
1,024 and 1,589 against 128, 1,024 and 1,593 (1.55 cycles an entry under
load, in line with the free share of 0.643 on which the specification's
bound rests). The testbench maps priorities to classes as the specification
(Traffic classes) gives, so the mixed traffic reaches class 2 queues.

Each part prints its checks as it goes, and the script ends with the line
``N passed, N failed`` over all of them. Set ``CORE_RTL`` to another folder
of core RTL and ``BUILD_DIR`` to a folder under ``build/`` to run the same
checks on a planted copy. Keep the copy in a folder that ends in
``rtl/core``, because the lint waivers match that path. The top-level testbench page lists the planted
copies that the group-write case was run on and what each gave.

``tb/group_write`` runs the whole core in its own clock, with the host's
register accesses and the far end's credit messages driven directly. It
places a group write on every cycle of a 124-byte and a 1,020-byte packet's
life and against a packet held at admission. Every write between the lookup
and the residue write-back must be refused, and the packet's cells must be
charged to the old members. Writes before the lookup and after the last
dequeue must be applied. You run it with ``make -C tb/group_write test``, and
``PLUSARGS=+plant_ignore_busy`` shows its checks failing. You time the unit out of context
with ``sh flow/ooc_segmenter.sh``, which also takes ``residue_store`` or
``packer`` as the top. The unit test does not drive the store into a full
write buffer, because a real unicast packer writes a bank at most once in
three cycles. The directed stress of the store covers that case.
