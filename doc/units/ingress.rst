Ingress port
------------

Each of the six ingress ports (``rtl/core/ingress_port.v``) takes the words
of its bridge FIFO, parses them into frames and stores every good frame whole
in a 16 KB packet buffer. A frame is shown to the segmenter only after its
last word has arrived with ``error`` clear, so the segmenter never sees a
frame that could still be dropped. The port runs on the 50 MHz core clock and
uses only the ``rtl/lib`` wrappers: one ``sram_1r1w`` for the buffer and one
``clock_gate`` for its capture and descriptor registers.

Receiving frames
^^^^^^^^^^^^^^^^

While ``enable`` is high the port takes one bridge word in every cycle in
which ``port_valid`` is high. It never holds ``port_ready`` low for a full
buffer. A frame that does not fit is dropped instead, so the bridge FIFO is
drained at 1.6 Gb/s and cannot back up into the MAC. ``port_ready`` is low
during reset, in the first cycle after it, and while ``enable`` is low (the
core is not ready).

The first word after a frame's last word, after a reset or after an
isolation starts the next frame. Frame byte ``b`` is written to row
``start + b div 32`` at bits ``[255-8(b mod 32) -: 8]``, one 32-bit lane per
word, and every frame starts at a new row. A frame of ``L`` bytes therefore
takes ``ceil(L / 32)`` rows, and a 64-byte frame takes exactly two.

While the frame arrives, the port keeps the destination address (bytes 0 to
5) and the VLAN priority. The priority is bits 7:5 of byte 14 when bytes 12
and 13 are 0x8100, and 0 otherwise.

Committing and dropping
^^^^^^^^^^^^^^^^^^^^^^^

On the last word the frame's length is ``4 w + count + 1``, where ``w`` is the
index of the last word. The first matching rule below decides what happens
to the frame, and exactly one counter is incremented.

.. table:: Frame outcome

   =====  ======================================================  ===============
   Order  Condition                                               Outcome
   =====  ======================================================  ===============
   1      the frame started while the ENABLE register was 0       FRAMES_DISABLED
   2      length below 64 bytes, and the last word is not the     FRAMES_RUNT
          cut word
   3      more than 500 words, or ``error`` with length 2,000     FRAMES_OVERSIZE
   4      ``error`` set on the last word                          FRAMES_BAD
   5      a row or a descriptor entry was not free                FRAMES_FULL
   6      none of these                                           committed,
                                                                  FRAMES_GOOD
   =====  ======================================================  ===============

A bridge FIFO cuts a frame longer than 2,000 bytes at 2,000 bytes and sets
``error``, so a 2,000-byte frame with ``error`` set is counted as oversize.
Note that a 2,000-byte frame with a bad FCS is therefore counted as oversize
too. The port also stops writing at word 500 on its own, so an uncut frame
longer than 2,000 bytes cannot run past its rows.

The cut word (``last`` and ``error`` set, ``count`` 3, data zero) is the
word with which an Ethernet port ends a frame that its bridge cut, at a
receive reset, at the opening after a reset or when the bridge was full
(Ethernet ports, Bridge FIFO and Resets). Such a frame is counted in
FRAMES_BAD at every length from 4 bytes (the cut word alone) to 1,996 bytes,
and in FRAMES_OVERSIZE at 2,000 bytes. A runt from the line ends in the same
word only when its length is a multiple of 4 and its last four bytes are
zero, so such a runt is counted in FRAMES_BAD too.

A frame is dropped as full when one of its rows would go beyond the 512 rows
of the buffer, counting the rows of every committed frame not yet popped.
The descriptor queue holds 256 entries, one for every frame that the rows can
hold, so it never fills before the rows. A dropped frame leaves nothing
behind, since its rows are reused by the next frame.

A committed frame gets the next value of the port's 12-bit sequence, which
starts at 0 after reset and counts committed frames only. The segmenter's
packet descriptor carries it as ``port_seq``.

Head of the queue
^^^^^^^^^^^^^^^^^

Committed frames wait in a 256-entry descriptor queue in block RAM (row,
length, destination address, priority, two DP16KD). The sequence is not
stored, because frames leave in commit order and a pop counter gives it. The
oldest frame is shown on the ``head_*`` outputs while ``head_valid`` is high.
If the queue was empty, a frame reaches the head two cycles after its last
word is taken, and a pop brings the next frame to the head in the following
cycle.

You read a frame with ``read_enable`` and ``read_row``, one row a cycle, and
the row appears on ``read_data`` two cycles later. Raising ``head_pop`` for
one cycle releases the head frame and frees its rows from the next cycle.
You may pop in the cycle of the frame's last read, because the read has
already taken its data when a new frame can write the row. A pop while
``head_valid`` is low is ignored.

Only rows of the head frame may be read. The buffer returns undefined data
for a row that is written in the same cycle, and only free rows are written.

Isolation
^^^^^^^^^

While ``isolate`` is high the port takes every word and discards it. The
frame in progress when ``isolate`` rises is dropped and counted in
FRAMES_ISOLATED, and every word taken while ``isolate`` is high is counted in
WORDS_ISOLATED. When ``isolate`` falls, the next word starts a new frame.

The port relies on the clock monitor path to flush the bridge FIFO and hold
the MAC in reset while ``isolate`` is high, so that the first word after
``isolate`` falls is the first word of a frame. A word stream that resumed in
the middle of a frame would be taken as a new frame and committed if its last
word had ``error`` clear. Committed frames, the descriptor queue and the
other ports are not affected by isolation.

Reset
^^^^^

A core reset empties the buffer and the descriptor queue, clears the
counters and the sequence, and sets ENABLE to 1. The frame in progress is
lost, and the port expects the bridge FIFO to have been reset with it, so the
first word after reset starts a frame. ``head_valid`` and ``reg_ack`` are low
during reset. A register access in the first cycle after reset is answered
normally.

Rates and sizes
^^^^^^^^^^^^^^^

.. table:: Sizes

   ==============================  =========================================
   Item                            Value
   ==============================  =========================================
   Buffer                          512 rows of 256 bits (16 KB), 8 DP16KD
   Write                           one 32-bit word a cycle (1.6 Gb/s)
   Read                            one 256-bit row a cycle, latency 2
   Descriptor queue                256 frames, 2 DP16KD
   Largest frame                   2,000 bytes, 63 rows
   ==============================  =========================================

The rows limit how many frames can wait, for minimum frames too. At 64 bytes
a port fills its 512 rows with 256 frames in about 172 us of line rate when
nothing is popped.

Testbench
^^^^^^^^^

``tb/ingress`` runs the port under Verilator with a bridge source, a
consumer that reads and pops every head frame and checks each byte against
the frame it sent, and a register host. Run it with ``make -C tb/ingress``.

.. table:: Ingress testbench cases

   ==============================  ====================================================
   Case                            Checks
   ==============================  ====================================================
   reset and enable                ``port_ready`` low in reset and with ``enable`` low,
                                   register reads in the first cycle after reset
   good frames                     lengths 64 to 2,000, tagged and untagged, head
                                   fields, sequence and every byte read back
   bad, runt and oversize frames   each dropped whole and counted once
   frames ended by the cut word    the cut word alone and after 3, 14, 15 and 40
                                   words counted bad, after 499 words oversize,
                                   runts of 63 and 8 bytes counted as runts
   buffer full                     row limit with large frames (exact fit and one
                                   row over) and with 256 minimum frames, BUFFER_LEVEL
   isolate mid-frame               cut frame with its tail discarded, cut frame with
                                   the bridge FIFO flushed, whole frames while isolated
   64-byte frames back to back     300 frames, one word a cycle, no drop
   port disable                    frame discarded and counted while disabled
   register errors                 writes to counters, unmapped offsets, another
                                   port's block
   reset mid-traffic               queued and partial frames discarded, sequence
                                   restarts at 0
   ==============================  ====================================================

The back-to-back case takes 300 frames of 64 bytes in 4,800 cycles, which is
1.600 Gb/s, and commits all 300.
