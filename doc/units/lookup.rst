Destination and group lookup
----------------------------

The lookup (``rtl/core/lookup.v``) turns a frame's destination address into
a destination and a class, and holds the group table that the scheduler reads
for multicast credit. It answers one lookup in every cycle, three cycles after
the request, and one bitmap read in every cycle, two cycles after the read.
The address table is read through the DP16KD output register, because the
compare and the class decode behind it need the whole next cycle. It runs
on the 50 MHz core clock and uses only the ``rtl/lib`` wrappers and the
generated ``secded_72_64`` modules.

Tables
^^^^^^

.. table:: Lookup tables

   ===============  =================  ========================  ===============
   Table            Rows               Storage                   Block RAM
   ===============  =================  ========================  ===============
   Address table    512 sets x 2 ways  ``sram_1r1w`` 512 x 144   4 DP16KD
   Group table      1,024 groups       ``sram_1r1w`` 1024 x 72   4 DP16KD
   Group classes    1,024 groups       two 1024 x 6 arrays       none (LUT RAM)
   ===============  =================  ========================  ===============

Each address set holds two 72-bit entries, way 0 in bits 71:0 and way 1 in
bits 143:72. An entry is laid out as follows.

.. table:: Address entry (72 bits)

   =======  ============  ======================================================
   Bits     Field         Meaning
   =======  ============  ======================================================
   71:60    spare         written as zero
   59       valid         the entry is in use
   58       multicast     1 for a group, 0 for a card
   57:48    destination   group 0 to 1023, or card 0 to 63 with bits 57:54 zero
   47:0     address       destination MAC address
   =======  ============  ======================================================

A group row holds the 64-bit bitmap (bit ``c`` is card ``c``) as one Hsiao
(72,64) SECDED word, ``{check, bitmap}``, with the check bits of
``secded_72_64_encode``. The group's class is kept beside the row in a
separate array, because the 72 bits of the row are taken by the code. Each
class is stored as a 6-bit SECDED word of its own, and the array is kept
twice, once for each way of the address table, with the same word in both.

.. table:: Class word (6 bits), for class ``c``

   =====  ====================================
   Bits   Contents
   =====  ====================================
   5:4    both ``c[1] ^ c[0]``
   3:2    ``c``
   1:0    ``c``
   =====  ====================================

The four words (0x00, 0x35, 0x3A and 0x0F for classes 0 to 3) differ from
each other in four bits. Each class bit is read as the majority of its three
copies in the word: class bit 0 from word bits 0, 2 and ``1 ^ 4``, and class
bit 1 from word bits 1, 3 and ``0 ^ 5``. One flipped bit spoils at most one
copy of each class bit, so the class is right, and a word at distance 1
from a valid word counts as a corrected error. A word at distance 2 or more
from all four is a double error.

Hash
^^^^

An address ``a`` (bit 47 is the first bit of byte 0) goes to set
``h(a)``, the XOR of its 9-bit slices taken from bit 0 upward:

.. code-block:: text

   h(a) = a[8:0] ^ a[17:9] ^ a[26:18] ^ a[35:27] ^ a[44:36] ^ {6'b0, a[47:45]}

Equivalently, bit ``j`` of the set index is the XOR of every address bit
``i`` with ``i mod 9 = j``. The ADDRESS_HASH register shows the set of the
address in the staging registers, which you can use to check your own hash.

.. table:: Hash examples

   =================  ===========
   Address            Set
   =================  ===========
   02:00:00:00:00:05  0x025 (37)
   01:00:5E:00:00:03  0x198 (408)
   01:23:45:67:89:AB  0x14C (332)
   =================  ===========

Each set has two ways, and you choose the way when you write an entry.
Two addresses with the same set fit, and a third one in that set cannot be
stored. The hardware does not search for a free way, so your host software
keeps track of which ways it has used.

Lookups
^^^^^^^

A request in cycle ``t`` reads the set of ``lookup_dmac`` at the end of
cycle ``t``, takes the row through the block RAM's output register at the end
of cycle ``t + 1``, compares both ways and reads the group's class in cycle
``t + 2``, and shows the answer, with ``lookup_done``, in cycle ``t + 3``. Every output other than ``lookup_done``
is zero when ``lookup_done`` is low. A way matches when it is valid and its
address equals ``lookup_dmac``. If both ways match, way 0 wins.

.. table:: Lookup answers

   ====================  ===  ====  =========  ===============  =====================
   Case                  hit  drop  multicast  destination      class
   ====================  ===  ====  =========  ===============  =====================
   hit, card             1    0     0          card             CLASS_MAP of the PCP
   hit, group            1    0     1          group            the group's class
   hit, group, class     1    1     1          group            0
   double error
   miss, drop            0    1     0          0                0
   miss, default group   0    0     1          default group    the group's class
   miss, default group,  0    1     0          0                0
   class double error
   ====================  ===  ====  =========  ===============  =====================

A drop answer makes the segmenter drop the packet and count it in
DROP_LOOKUP.

A lookup requested before ``sweep_done`` answers as a miss.

Bitmap reads
^^^^^^^^^^^^

A ``bitmap_read`` in cycle ``t`` shows the bitmap of ``bitmap_group`` on
``bitmap`` in cycle ``t + 2``, and the value holds until the next read
completes. The row is decoded on the way out. A single-bit error is corrected
and counted in ECC_CORRECTED. A double-bit error is counted in
ECC_UNCORRECTABLE and the stored bitmap is passed on unchanged, because no
better value exists. The row in the table is not rewritten in either case.
ECC_LAST_GROUP names the group of the last error. The host can plant errors
with ECC_INJECT to test this path.

Class reads
^^^^^^^^^^^

The class word is decoded on every read, the way the bitmap is. A
corrected error gives the right class and is counted in CLASS_CORRECTED. A
double error is counted in CLASS_UNCORRECTABLE and gives no class. A lookup
that hits a group entry whose word has a double error answers drop. The
majority of such a word is a valid class for 4 to 8 of the 15 double errors
of each word, and a packet looked up with another class than the one its
group's cells already wait in can overtake them. ECC_LAST_GROUP names the
group of the last error, and takes the bitmap's group when a bitmap error
and a class error are seen in one cycle. The stored word is not rewritten,
so every lookup of the group drops until you write the group again.

Each array is decoded on its own. A double error in one array drops only
the lookups that hit in its way, and the other way keeps its class. The
default group's class is read when MISS_ACTION is written. If that read
finds a double error, every miss answers drop until MISS_ACTION is written
again or the default group is rewritten. A GROUP_COMMAND read loads the
majority value into GROUP_CLASS, and CLASS_UNCORRECTABLE tells you that it
is not to be trusted.

Only reads whose class is used are counted:

- a lookup that hits a group entry, in the array of the way that hits;
- a GROUP_COMMAND read, which loads the class into GROUP_CLASS;
- a MISS_ACTION write, which takes the default group's class.

The class read of the other way, and of a way that holds a card entry, is
not counted. A lookup and a host access can both count in one cycle, and the
counter then moves by two, with ECC_LAST_GROUP taking the lookup's group. ECC_INJECT bits 2 and 3 flip bits 0 and 1 of the
class word of the next group write, in both arrays, so bit 2 alone plants a
corrected error and both bits a double error.

Host commands
^^^^^^^^^^^^^

You program the tables through staging registers and a command register
(see the lookup registers). A command is acknowledged when it has finished,
so the bus is held until then.

To write an address entry, you write ADDRESS_MAC_HIGH, ADDRESS_MAC_LOW and
ADDRESS_RESULT, then ADDRESS_COMMAND with the way. The entry is written in
the first cycle without a lookup request for the same set, and the command
is acknowledged in the next cycle. To delete an entry, you write it with the
valid bit clear. A read command waits for a cycle with no lookup request at
all, and loads the stored entry into the three staging registers.

To write a group, you write GROUP_BITMAP_LOW, GROUP_BITMAP_HIGH and
GROUP_CLASS, then GROUP_COMMAND with the group number. The lookup then raises
``group_write_request`` with ``group_write_group`` and holds it until the
segmenter answers with ``group_write_ack``. In that cycle the segmenter holds
its arbiter and tells with ``group_write_busy`` whether the group is in use.

- If the group is not busy, the bitmap row and the class are written at the
  end of the acknowledge cycle, and the command is acknowledged without
  error in the next cycle.
- If the group is busy, nothing is written, the command is acknowledged
  with ``error`` in the next cycle, and GROUP_WRITES_REFUSED is incremented.
  The staging registers keep their values, so you can retry with a single
  GROUP_COMMAND write.

A group read command waits for a cycle with no ``bitmap_read``, and loads the
corrected bitmap and the class into the staging registers.

The lookup never drops a command. A command that keeps meeting a lookup of its
set, or a read that keeps meeting lookups or bitmap reads, waits until a free
cycle comes. At the packet rates of six gigabit ports, lookups use fewer
than one cycle in five, but they can come in long runs.

The segmenter requests at most one lookup a cycle, each of a different frame
at the head of a port, so a run of lookups in consecutive cycles is bounded
by the frames that the six ports hold when it starts or receive during it.
With 64-byte frames, the shortest that a port stores, the frames that a
port can show at its head during a run of ``L`` cycles are at most:

- 256 frames already committed to its packet buffer, one per descriptor
  entry;
- 66 frames of which it has part or all when the run starts: the frame that
  it is writing into the buffer, 64 whole frames in its bridge FIFO and
  register stage (1,027 words, 16 a frame) and the frame arriving at the
  pins;
- ``L / 33.6`` frames that arrive whole during the run, one per 672 ns at
  line rate.

The run therefore satisfies ``L <= 6 x 322 + 6 L / 33.6``, so
``L <= 1,932 / 0.8214 = 2,352`` cycles (47.0 us). The bound holds whatever the frames are. Runs close to it need
frames that their lookup drops, such as frames to an address that you have
just deleted while MISS_ACTION drops misses, because a frame that goes on to
admission holds its port until the packer has read it. The lookup registers
give what this means for the answer to an address read.

Reads that meet a write
^^^^^^^^^^^^^^^^^^^^^^^

The order of a lookup and a table write that meet is fixed as follows.

- An address entry is written in the cycle before the command's acknowledge.
  A lookup requested in the acknowledge cycle or later sees the new entry,
  and one requested before the write cycle sees the old one. No lookup of
  the same set is requested in the write cycle, because the write waits for
  a cycle without one. An entry is written as one 72-bit lane, so a lookup
  never sees half of it.
- A lookup requested before the acknowledge cycle of a group write sees the
  old class of the group, and one requested in that cycle or later sees the
  new class. The segmenter holds its arbiter in the acknowledge cycle, so in
  normal use no lookup is requested in it.
- A bitmap read requested before the acknowledge cycle sees the old bitmap.
  A bitmap read of the same group in the acknowledge cycle is given the new
  row directly, because the block RAM would return undefined data, and
  later reads see the new bitmap from the table.
- A write to MISS_ACTION or CLASS_MAP applies to lookups requested in the
  cycle of its acknowledge or later, and a lookup requested before that
  cycle is answered with the old setting. The compare stage takes both
  settings as they stood when the lookup was requested. The default group's class is taken from the class
  array when MISS_ACTION is written, and is updated by every later group
  write of the default group.

Sweep
^^^^^

After reset the lookup clears both tables, one group row a cycle, with the
first 512 cycles also clearing one address set each. ``sweep_done`` rises
1,024 cycles after reset is released. During the sweep every command is
refused with ``error``, and plain registers can be read and written. After
the sweep every entry is invalid, every bitmap is zero and every group has
class 0.

Testbench
^^^^^^^^^

``tb/lookup`` runs the unit under Verilator with a register host, a
segmenter model for the group-write handshake and a reference copy of the
tables. Every lookup answer is checked three cycles after its request, and
every bitmap two cycles after its read. Run it with ``make -C tb/lookup``.
The testbench builds the unit with two classes, so its refusals are those of
the two-class build (class 2 and 3 refused). The image's lookup differs only
in the class limit, which ``host_paths`` checks at the top level with class
3.

.. table:: Lookup testbench cases

   ==================================  ==============================================
   Case                                Checks
   ==================================  ==============================================
   sweep after reset                   access in the first cycle, commands refused
                                       during the sweep, ``sweep_done`` time
   hash                                the examples above and 40 random addresses
   hits in both ways                   three addresses of one set, classes of cards
                                       and groups, entry read back
   misses                              drop, default group and its class, deleted
                                       entry
   MISS_ACTION write against lookups   a miss looked up in every cycle from three
                                       before the write's request to three after
                                       it, three writes: lookups requested before
                                       the acknowledge get the old action, the
                                       rest the new one
   refused register writes             card above 63, class above ``CLASSES - 1``,
                                       writes to read-only registers
   one lookup a cycle                  1,000 lookups back to back, counters
   bitmap reads                        600 reads back to back
   group writes to a busy group        refusal, error, counter, table unchanged
   reads around a group write          lookups and bitmap reads in the cycle before
                                       and in the acknowledge cycle
   CLASS_MAP write against lookups     a card entry looked up in every cycle from
                                       three before the write's request to three
                                       after it, two writes, every PCP value: the
                                       old map before the acknowledge, the new one
                                       from it on
   default group write against misses  misses to the default group requested two
                                       cycles and one cycle before a write of that
                                       group's class, in its acknowledge cycle and
                                       after it, two writes. Fails, see below
   address write against lookups       write held off by lookups of its set
   address read against lookups        36 reads with runs of 0 to 7 lookups
                                       starting 2 cycles before to 3 cycles after
                                       the request: each answer after 4 cycles
                                       plus the run's cycles from the cycle after
                                       the request on, entry read back; one read
                                       against a run of 2,352 lookups from the
                                       cycle after the request, answered within
                                       2,356 cycles
   bitmap ECC                          single error corrected, double error counted
   class ECC                           corrected errors in both ways, a double error
                                       answered drop, only the hit way of a group
                                       entry counted, host reads counted, a lookup
                                       and a MISS_ACTION write counted in one
                                       cycle, misses dropped while the default
                                       group's class has a double error, all 64
                                       stored words planted and read back by the
                                       host
   class double error in one array     0x35 planted as 0x30 in the way 0 array
                                       (majority class 0): way 0 lookups and
                                       misses to the group as default drop, way 1
                                       keeps class 1, a rewrite of the group ends
                                       the drops
   reset mid-traffic                   tables cleared, sweep repeated
   ==================================  ==============================================

The case ``MISS_ACTION write against lookups`` found that the new action
reached the misses requested in the cycle before the write's request and in
its request cycle, because the compare stage read the action register two
cycles after the request (14 of 15 on the RTL before the fix). The compare
stage now takes the miss action and the class map as they stood when the
lookup was requested, and the case passes. ``CORE_RTL`` and
``BUILD`` point ``make`` at another copy of the RTL, such as a planted one.

The case ``default group write against misses`` found that a miss requested
in the acknowledge cycle of a write of the default group took the group's
old class, where a hit of the group in that cycle takes the new one (16 of 17
on the RTL of 6b2d645). The settings stage now takes the class that a group
write of the default group gives in the same cycle, and the case passes (17
of 17).

A copy of ``lookup.v`` whose compare stage reads CLASS_MAP directly, as
before the fix, fails ``CLASS_MAP write against lookups`` with four wrong
classes, the lookups requested one and two cycles before each acknowledge.

A copy of ``lookup.v`` whose address read also waits for a cycle without a
lookup in the stage behind the request fails ``address read against
lookups`` (17 of 18), with 17 of the 36 short reads and the long one
answered a cycle late. The testbench with the bound one cycle tighter fails
the case as well (17 of 18).
