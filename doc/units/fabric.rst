Fabric Link and Credit Receiver
===============================

The fabric link carries cells from the core to the far end over 16 lanes of
8b/10b at 600 Mb/s, with a forwarded clock on a 17th pair. The credit link
brings credit messages back over 2 lanes and a forwarded clock. You will find
the transmitter in ``fabric_tx``, the receiver in ``credit_rx`` and
``credit_rx_lane``, the code in ``enc_8b10b`` and ``dec_8b10b``, and the status
registers in ``fabric_status``, all under ``rtl/fpga``. The slot and message
formats are those of the specification's Fabric link and Credit link sections.

Transmitter
-----------

The core writes each cell as two 288-bit beats. ``fabric_tx`` gathers both
beats in the core clock and then writes them into the cell FIFO on two
consecutive cycles, and only when the FIFO has room for both. The fab_tx side
takes a head beat only when the FIFO level shows both beats, and it takes the
tail in the next cycle. A whole cell is therefore in hand before its slot
starts, and a FIFO reset can never put half a cell on the lanes. The FIFO holds
8 cells (16 beats) in distributed RAM. It is built from eight 48-bit
``async_fifo`` slices that are written and read in step, one for each lane
pair, because a single 288-bit FIFO drives its read enable to 288 flops and
cannot run at 200 MHz. Slice s holds only the bytes that lanes 2s and 2s+1
send, laid out as in the table below, so that a lane pair's FIFO, slot bytes
and lane logic can be placed together beside the pair's pins. The header
bytes 0 to 7 are stored twice, once for lanes 0 to 7 and once for lanes 8 to
15, and the unused byte positions are written as zero.
Each slice takes its empty flag from a flop (``REGISTERED_EMPTY``), so that the
read enable of its word comes from flops and not from the Gray
pointer compare. A beat written into an empty slice reaches the read side one
``fab_sclk`` cycle later than with the compare, which the transmitter's
level check already allows for, since the level flop is a cycle behind the
pointer too.
Block RAM is not used, because the DP16KD output without its register has a
clock-to-out of 4.3 ns. With the cell being gathered, the cell
waiting for its slot and the cell being sent, a stop by the scheduler takes
effect within 11 slots (about 0.92 us).

.. table:: Cell bytes in slice s, for lanes a = 2s and b = 2s+1

   ========  ===========================  ===========================
   Position  Head beat                    Tail beat
   ========  ===========================  ===========================
   0, 1      bytes a mod 8, b mod 8       bytes 40+a, 40+b
   2, 3      bytes 8+a, 8+b               bytes 56+a, 56+b
   4, 5      bytes 24+a, 24+b (s < 6)     bytes 24+a, 24+b (s = 6, 7)
   ========  ===========================  ===========================

The framer runs on a 5-cycle pattern of ``fab_sclk``. It starts a column in
cycles 0 and 2, so each lane gets one character every 2.5 cycles (2 and 3
cycles alternately) and a slot of 5 columns lasts 12.5 cycles. At the last
column of a slot the framer takes the waiting cell, or sends an idle slot if
there is none. The framing half alternates with the slot parity, and the
first slot after a reset has the framing characters on lanes 8 to 15.

Each lane copies its five bytes of the slot, the framer's strobes and the
framer's decoded character picks into its own registers every cycle, so that
only register-to-register paths cross from the framer to the lanes along the
edge. The framer decodes the picks from the next state of its column and
slot, so the lane copies change in the same cycle as a decode in the lane
would. The slot register changes only
at the last column, and the next column that reads it starts two or three
cycles later, so the copy is always current when it is read. The lane then
chooses its character, looks up the disparity-free half of the code in the
next cycle, copies the result once more and
picks the form for the running disparity (``enc_8b10b_select``), so the
disparity loop is only a few LUTs long. The lane sends only two control
characters (K28.5 and K28.0), so it looks up data bytes alone
(``enc_8b10b_data_lookup``, the table with the K flag tied low) and takes the
parts of the two control characters as constants. This halves the depth of
the table, which was the worst ``fab_sclk`` path. Two characters (20 bits) are geared into five
4-bit words, and every lane drives its own ODDRX2F with ``fab_sclk`` and
``fab_eclk``. All lanes share one phase counter, and the reset copies of the
eight lane pairs and of the framer leave reset on the same edge, so every
lane starts its words on the same SCLK edge. The testbench checks this at
zero skew.

Each 10-bit code is sent bit a first, as in IEEE Std 802.3, Clause 36.
``code[0]`` of ``enc_8b10b`` is bit a and goes to ``D0`` of the ODDRX2F, which
is the first bit out. The byte order rule of the specification does not apply
on a coded lane, because the code fixes the order of the bits.

The forwarded clock comes from a 17th ODDRX2F fed with the constant word 1,
0, 1, 0. It is a 300 MHz clock whose edges are aligned with the data edges
(edge-aligned). The far end must delay its sampling clock by a quarter period
(0.83 ns) or sample with a shifted PLL output.

.. table:: fabric_tx ports

   ==================  =====  ==================================================
   Port                Dir    Meaning
   ==================  =====  ==================================================
   core_clk            in     core clock, 50 MHz
   core_reset_n        in     core reset
   cell_valid          in     a beat is offered
   cell_ready          out    the beat is taken, low while the FIFO's core side is in reset
   cell_data[287:0]    in     beat 0 or 1 of a cell
   cell_last           in     beat 1
   fab_sclk            in     150 MHz gear clock from CLKDIVF
   fab_eclk            in     300 MHz edge clock from ECLKSYNCB
   fab_reset_n         in     fab_tx reset request, taken on ``fab_sclk`` edges
   fab_clocks_running  in     low while the fab clocks stop, resets the domain at once
   lane_out[15:0]      out    lane pads
   clock_out           out    forwarded clock pad
   cells_discarded     out    32-bit count of cells lost to a reset, exact
   slots_sent          out    32-bit count of slots, core clock
   idle_slots          out    32-bit count of idle slots, core clock
   ==================  =====  ==================================================

Credit receiver
---------------

Each credit lane passes through a DELAYF and then an IDDRX2F on ``crd_eclk``
that gives 4 bits per ``crd_sclk`` cycle, oldest in ``Q0``. The lane keeps a
17-bit window of received bits and looks for the K28.5 comma at the four offsets where a whole
character can start. It decides which character to take in one cycle and
takes it, four bits further down the window, in the next. A lane that is
not aligned moves its character boundary to the first comma it finds (bit
slip), is aligned from that comma, and takes the comma as its first
character. It stays aligned while commas keep coming at that boundary and
loses alignment after the 16th character without a comma, which is still
delivered. Once a comma has been found at the boundary, the lane ignores
commas at the other offsets. Until then it slips to them, and a slip or a
LOADN or MOVE pulse of its delay asks for a confirming comma again. After a
pulse, only a comma found 7 cycles or more after it confirms the boundary,
because the bits sampled before the move take that long to leave the
window. Decoding takes three pipeline stages: character lookup, encoder
table lookup and re-encoding at both disparities. A code is a code error
when neither disparity gives it back, and a disparity error when only the
other one does. The lane's ``aligned`` output travels down the pipeline with
the characters, so it rises with the first character and falls in the cycle
after the last one.

The two lanes are deskewed in 4-character queues. When one queue head is a
K27.7 and the other is not, the other lane is a character behind, so only its
head is dropped. Each entry carries a start flag, set when the character is
appended, and each queue a filled flag, so the drop and pop decision is one
level of logic from flops. Each entry also carries the bit time of its
character boundary, modulo 128 bits, taken from a cycle count and the lane's
offset in its window. When two starts meet at the heads, their skew in bits
is the difference of the two times, and a start column whose starts arrived
20 bits or more apart is refused (Credit link, Lane skew). A refused column
starts no message, and the link is reported down until a start column is
taken inside the window. A lane that loses alignment keeps its queue for
eight cycles, long enough for the other lane to deliver the characters that
pair with it inside the window, and then empties it. While a lane is out of
alignment with an empty queue, the other lane keeps only its last two
characters, so that the column after the first comma pairs when the lane
aligns again. A queue that overflows is emptied, which happens only if the
lanes drift apart.

The phase training sets the DELAYF of each lane (specification, Credit link,
Sampling phase training). Its state machine sits in ``credit_rx`` in
``crd_sclk`` beside the deskew, judges each lane from the lane's
``aligned``, bit slip and error outputs, and drives LOADN and MOVE of both
delays from flops. It only ever moves a delay up, so DIRECTION is tied low,
and CFLAG is left open because the timing database has no arc for it. Until
the lanes are trained the deskew treats both as out of alignment. The
run length is counted and compared with the best run a cycle ahead, so the
choice of a run is one level of logic from flops. A run still open at
position 31 is compared in the same way, as one position longer, when that
position is recorded. The taps and runs are written only when both lanes
have a run of ``MIN_RUN`` positions (4) or pass every position, so a
repeated sweep leaves CREDIT_TRAINING alone. The taps and runs of every
training that ends are kept on the board reset alone in ``keep_capture``,
which takes them through three stages without a reset and drops a load
that the crd_rx reset may have torn. The kept set is therefore written
three cycles after the training ends, and a crd_rx reset as the training
ends can leave the set kept before. The training first reads it at
least nine cycles after it ends, because a new training needs four
character errors and then four cycles of TRAIN_LOAD, so the three cycles
change no training. After training, a counter per
lane takes the character errors of a window of 1,024 cycles, and the fourth
error in one window starts a new training. ``TRAINING`` 0 keeps both delays
at tap 0 and the lanes trained from reset, with neither retraining rule.
The unit testbench also builds a receiver with ``MIN_RUN`` 2, which takes
the short run of a late far end, to show the error rule.

The message parser then takes a K27.7 column
and four data columns, lane 0 carrying the even bytes and lane 1 the odd
bytes. The CRC-8 is updated as each column arrives. A message with a bad CRC,
or with a control or errored character in its data columns, is dropped and
counted in ``messages_bad``. A character with a code or disparity error
that leaves the deskew while no message is open, in a column or dropped while
the lanes pair on a start, is counted there as well, once per column,
because it may be a corrupted K27.7. A flag set by a dropped message and
cleared by the next column of two clean control characters keeps the rest of
that message from being counted again. A message cut by a lost lane or an
overflow is dropped without a count. The deskewed column and its start and data
flags are registered before the parser, so that the enables of the message
and CRC registers come from flops, which adds one ``crd_sclk`` cycle
(6.7 ns) to every message. A good message is written to a 16-entry
asynchronous FIFO and appears in the core clock as a one-cycle
``credit_valid``. While the core is in reset the FIFO refuses writes, and the
messages lost then are counted (Resets).

``credit_link_up`` is high when both lanes are trained and aligned, no
refused start column is outstanding, ``crd_sclk`` is running and the crd_rx
domain is out of reset. The core watches ``crd_sclk``
through a divided toggle, and declares the clock lost after 64 core cycles
(1.28 us) without an edge. The clock counts as running again after seven
edges in a row (about 0.37 us).

.. table:: Link-up timing measured in ``tb_credit_rx`` (Verilator, RTL of 1f56e1c)

   ===================================  =========
   Event                                Time
   ===================================  =========
   link up after reset                  0.44 us
   link down after the clock stops      1.32 us
   link up after the clock restarts     0.40 us
   link down after commas stop          0.38 us
   ===================================  =========

The unit testbench runs its receivers with ``TRAINING`` 0, so these times
leave out the training. In ``fic_top`` the link first comes up once the
training has ended, 19.16 us after the domain leaves reset, and 6.32 us
after a later crd_rx reset or lost clock when the kept taps pass their check
(specification, Credit link, Sampling phase training).

.. table:: credit_rx ports

   ==================  =====  ==================================================
   Port                Dir    Meaning
   ==================  =====  ==================================================
   crd_sclk            in     150 MHz clock from the shell PLL
   crd_eclk            in     300 MHz edge clock from the shell PLL
   crd_reset_n         in     crd_rx reset
   lane_in[1:0]        in     lane pads
   core_clk            in     core clock
   core_reset_n        in     core reset
   credit_valid        out    one good message, one cycle
   credit_data[55:0]   out    message bytes 0 to 6, byte 0 in bits 55:48
   credit_link_up      out    link aligned and clocked, core clock
   credit_error        out    one-cycle pulse at each step of the count of
                              dropped messages, core clock, ahead of the
                              message FIFO (specification, Scheduler and
                              credits)
   messages_bad        out    32-bit count of dropped messages, core clock
   credit_training     out    CREDIT_TRAINING word, core clock
   board_reset_n       in     board reset pin, clears the MESSAGES_LOST counts,
                              released in ``crd_sclk`` and ``core_clk`` by their
                              own synchronizers
   host_clk            in     host clock
   host_reset_n        in     host reset, asserted by the board reset only, for
                              the count's host clock copy
   messages_lost       out    32-bit count of good messages lost to a reset of
                              the message FIFO, host clock
   ==================  =====  ==================================================

Clock crossings
---------------

.. table:: Crossings

   =====================================  ===========================  ==============================
   Signal                                 From, to                     Method
   =====================================  ===========================  ==============================
   cell beats                             core to fab_tx               async_fifo, 8 x 48 x 16
   slot and idle toggles                  fab_tx to core               two flops, slots 80 ns apart,
                                                                       pair taken in a quiet cycle
   fab_tx out of reset                    fab_tx to core               two flops
   cells sent (4-bit Gray)                fab_tx to core               two flops per bit
   credit messages                        crd_rx to core               async_fifo, 56 x 16
   bad message count (4-bit Gray)         crd_rx to core               two flops per bit
   training word, 32 bits                 crd_rx to core               toggle handshake
   link status, divided clock, reset      crd_rx to core               two flops
   messages taken (4-bit Gray)            core to crd_rx               two flops per bit
   lost message count                     crd_rx to host               toggle handshake, 32 bits
   lost message count reset               board pin to crd_rx, core    asynchronous assert,
                                                                       ``sync_cell`` release in each
   =====================================  ===========================  ==============================

A slot toggle changes at most once per 12 ``fab_sclk`` cycles (80 ns), which
is four core cycles, so no toggle is missed. The slot and idle toggles of one
slot change on the same ``fab_sclk`` edge, but each has its own synchronizer,
so the two counts can move a core cycle apart. Both counts of one slot move
within two consecutive cycles, and the next slot's counts at least three
cycles after the first of them, so at least one cycle in which neither count
moves lies between two slots.
``fabric_status`` takes the pair of counts only in such a cycle, which makes
the SLOTS_SENT and IDLE_SLOTS pair exact with no further crossing. The count
of cells sent changes at most as often, and the count of messages taken at
most once per message (100 ns), so each Gray count moves by at most one
between two samples. The Gray count changes at most
once per two columns, and a sample always reads a value that the count held.
Each count in the core clock waits two cycles after the other domain leaves
reset, so a count that the other domain clears is followed and never added.

Resets
------

A reset of either domain resets the whole cell FIFO, and at a fab_tx reset
the transmitter also loses the cells that it holds between the FIFO and the
pins. ``cells_discarded`` counts every one of them exactly. A cell counts as
sent once the word that carries its last bits has left the ODDRX2F of every
lane whole. That word enters the gear at the end of the eighth ``fab_sclk``
cycle after its last column is chosen and the ODDRX2F at the end of the
tenth.

The domain takes its reset request on ``fab_sclk`` edges, through two
flops that no reset clears and a tree of two copy levels, so every register
of the domain is cleared and released on an edge, as by a synchronous
reset, and no register is cleared part way through a cycle. The framer,
the lanes and each lane pair's serializer copy all take the request on the
fourth edge after it, or the fifth when it comes inside the first flop's
setup window. Each lane passes its words from the gear to the ODDRX2F
through one flop with no reset, and the serializer copy resets the ODDRX2F
on the edge where the gear is cleared, so the lane pins go low from that
fourth edge. A word that an ODDRX2F took two edges or more before then has
left whole. The forwarded clock stops two edges after the lanes, so a far
end whose lanes trail the clock still takes the last bits of a word that
left as the lanes reset, and it starts again one edge after the lanes leave
reset. Only stopped fab clocks (``fab_clocks_running`` low, after a loss of
lock of the upper right PLL) reset the domain at once, because it then has
no edge to take the request on, and the lanes then go low at once while the
forwarded clock stops with the clock. Each copy takes ``fab_clocks_running``
through a synchronizer of its own beside it, so the copies may leave that
reset an edge apart when the clocks return. They still leave the request
together, because ``fab_clocks_running`` holds the request as well, and the
request needs four edges to reach them against the synchronizers' two or
three.

The sent count takes its decision from the same serializer resets. A token
marks the last word of each cell. The framer's reset clears it while the
word is in the gear or before, and it then passes through three flops with
no reset. It counts only if no lane pair's serializer reset was high on
the first or the second edge after the one on which the ODDRX2F took the
word, so a cell whose last word left on some lanes and not on others is
discarded, even when a request is taken on a single edge.

The transmitter counts the cells that it has sent in a 4-bit Gray count,
which only the core reset clears, so that it runs through a fab_tx reset.
The core side keeps the cells written to the FIFO and not yet reported sent.
When the FIFO opens again after a reset, the count sent has settled, and
every cell still outstanding is added to ``cells_discarded``. A head beat
whose tail found the FIFO in reset and a beat that is not part of a cell are
counted as well. The count therefore rises when the FIFO opens again, a few
core cycles after the fab_tx reset ends.

A core reset clears the counters, and the cells that the transmitter holds
at a core reset still leave within three slots, long before the shortest
core reset of 1.07 us ends. After either reset the transmitter restarts at a
cell boundary. ``tb_fabric_tx`` checks that no split, stale or repeated cell
reaches the far end, and that ``cells_discarded`` equals the cells that the
far end misses, for a fab_tx reset at sixteen points of a slot. It then
sweeps the reset over 25 ``fab_sclk`` cycles of back-to-back cells, a slot
of 12 cycles and one of 13, at four points a cycle (100 ps before and after
each rising and falling edge). Each point is placed by counting cycles from
the release of the reset before it, because the slot timing restarts there,
and is checked against both far-end models. A sent token staged through one
flop more or one fewer fails the sweep at the four points of one cycle in
each slot.

The sweep checks a far end whose lanes trail the forwarded clock by 2 UI as
well. Such a far end needs the clock to run on after the lanes reset, to
take the last bits of a cell that ends on a word boundary and leaves just
as the serializers reset.

A good credit message is lost when a core or crd_rx reset empties the
message FIFO or holds it closed. The receiver counts them in MESSAGES_LOST
of the host block. The count and its parts run on the board reset alone,
released in ``crd_sclk`` and the core clock, so neither of the resets that
lose messages clears it. The core side counts the messages that it takes in a
4-bit Gray count, and the crd_rx side keeps the good messages not yet
taken. The resets clear ``credit_valid``, the good flag and the FIFO's open
flag at any point of the cycle, so each passes two flops without a reset
before it is counted, and a flag on the edge where a reset lands is counted
whole or not at all. The delivered count therefore moves on the second
core edge after the one that delivers the message. The good and open flags
wait three more cycles side by side, to keep that count ahead of the
opening. In the tightest case of ``tb_credit_rx``, a crd_rx reset pulse
just before a fetch, the last delivered message leaves the outstanding
count six ``crd_sclk`` cycles before the FIFO is seen to open. When the FIFO opens again, every message still outstanding is added
to the count, which reaches the host clock through a toggle handshake
(``trace_status_sync``) and is at most about 0.2 us old. While ``crd_sclk``
is stopped the host reads the last value. ``tb_credit_rx`` checks the count
against the messages missing after a 1 us core reset. It drives the board
reset pin and the host reset from separate signals, and checks that a
pulse of ``host_reset_n`` alone leaves a non-zero count as it was and that a
pulse of ``board_reset_n`` alone clears it.

Timing
------

You can time both units alone with ``flow/ooc_fabric.sh``. It asks for
200 MHz on ``fab_sclk`` and ``crd_sclk`` and 66.7 MHz on the core clock, a
third above their rates, and fails if any clock misses. Every path inside a
clock is a single-cycle path, and no multicycle or false path is declared.
The lookup halves of the encoder and decoder are kept as their own
hierarchy, because the flattened mapping gave them paths about twice as deep.
The results, the seeds and the steps that reached them are recorded in
``runs/fabric-ooc/README.md``.

Lane-to-lane skew
-----------------

The far end can deskew 2 UI (3.33 ns at 600 Mb/s). The skew budget, from the
ODDRX2F registers to the far-end sampler, is in the specification's Interface
timing budgets (Fabric lanes). It holds only while both banks start their
words on the same SCLK edge. If they started on different edges, the skew
would be a whole 4-bit word, which exceeds the budget. This is why every lane
shares one phase counter and every reset copy of the domain is released on
one edge. The testbench checks the lanes at zero skew and with up to 2 UI of
skew added on chosen lanes.

Verification
------------

``tb/fabric/run_tests.sh`` lints the units and runs every testbench, the line
models in both Verilator and Icarus. It ends with a line that counts the
passed and failed testbenches. ``make -C tb/fabric test`` runs the lint, the
nineteen testbench runs and the cell file check as separate steps side by side
under make's job limit (``make -j``), each run in its own folder. The count
at the end reads every step's result, and a step that left none fails. Run
the script alone to take the steps in turn. A testbench passes when every check that
fails is listed in ``tb/fabric/known_misses.txt`` and every listed check
fails, so the list always names exactly the checks that the RTL misses. A
run with one listed check left out of the list and a passing check added to
it fails on both.

.. table:: Testbenches

   ======================  ====================================================
   Testbench               Checks
   ======================  ====================================================
   ``tb_8b10b``            every character at both disparities against balance
                           and disparity rules, 24 code words typed from the
                           Clause 36 tables, run length and comma position
                           over every pair of characters, round trip, and all
                           1024 codes at both disparities for code and
                           disparity errors
   ``tb_fabric_tx``        800 cells bit for bit through ``fabric_rx_model``,
                           straight and with 0.33, 1, 1.33 and 2 UI of skew on chosen
                           lanes, back to back and with random gaps, slot
                           counters, a fab_tx reset and a core reset in
                           mid-traffic, fab_tx resets at 16 points of a slot
                           and at 100 points over 25 cycles, the cell file
                           read back
   ``tb_credit_rx``        200 messages with lane 1 late by 7 bits and with
                           lane 0 late by a character, a bad CRC, a clock stop,
                           commas lost, a bit slip on both lanes, a crd_rx
                           reset and a core reset in mid-traffic, MESSAGES_LOST
                           kept by a host reset and cleared by a board reset
                           pulse, 250 messages back to back with lane 1 late by
                           a character and with either lane late by 16 to 19
                           bits, one lane a character late from each column of
                           a message and back in step, the cut messages counted
                           bad, lanes 2 to 5 characters apart for a while and
                           from reset with no message changed and the link
                           dropped 20 to 40 bits apart, then exact again in
                           step, commas withheld on one lane until its
                           alignment times out at six places in a message, one
                           lane a bit late from a start, data or idle column,
                           and a core reset that reaches the receiver 2 ns
                           after a stand-in for the scheduler's message flop,
                           asserted at nine offsets from an edge at which
                           ``credit_valid`` is high, with MESSAGES_LOST checked
                           against the messages not offered and the stand-in's
                           misses against the gap. After each bit slip a lane
                           that slipped must lose alignment once, after 16
                           characters without a comma, and return on a comma,
                           the other lane must stay aligned, exactly the
                           messages from the first with a late character to the
                           last before the first start after that comma must be
                           lost and the others arrive exact, the link must fall
                           and return with no reset, and MESSAGES_BAD must rise
                           by at least one and at most once per character taken
                           late
   ``tb_credit_errors``    a receiver with ``TRAINING`` 1 on a trained link
                           with messages back to back, and single bit errors on
                           lane 0 that form a comma off the character boundary:
                           the ninth bit of an idle K28.5 sent as 1100000101
                           before a K27.7, and the seventh bit of a K27.7 sent
                           as 1101101000. After each, no lane may slip or lose
                           alignment, lane 0 must take one or two character
                           errors, no training may start, ``credit_link_up``
                           must stay high, MESSAGES_BAD must rise by at most
                           one and every message but the one that holds the
                           errors must arrive exact. Then three such errors,
                           each in a window of 1,024 cycles of its own, with
                           the same checks and at most three messages bad or
                           lost
   ``tb_credit_report``    400 messages back to back, about a third of them
                           with one bit of the limit or of the CRC inverted,
                           some two or three in a row: every good message
                           exact, ``credit_error`` high for one cycle per bad
                           message, as many reports as MESSAGES_BAD counts,
                           and each report in a cycle before the next good
                           message reaches ``credit_valid``
   ``tb_credit_training``  seven training receivers, each with its own far end
                           at a chosen clock offset and data-invalid time
                           (clean edges, invalid 300 ps, invalid 200 and 150
                           ps with failing positions 15 and 16 only, and
                           invalid 300 ps with no valid code on the lanes
                           until position 29 of the first sweep, once with
                           ``MIN_RUN`` 4 and once with 2), the link up and
                           trained, CREDIT_TRAINING in the first sweep and
                           after a refused one, every message delivered after
                           a drift of 0.10 ns, and the receiver with
                           ``MIN_RUN`` 2 training again from character errors
                           after the drift with MESSAGES_BAD counting them.
                           The seventh (invalid 300 ps) has its crd_rx
                           domain reset alone twice: with the far end's
                           timing kept it must keep its taps through the
                           check, link up 948 cycles after the release, and
                           with the timing moved half a bit it must fail the
                           check and sweep, link up 3,537 cycles after it
   ``tb_credit_check``     seven training receivers, each with a board reset
                           and a crd_rx reset of its own and lane 1 behind a
                           delay that can change, worked through a crd_rx
                           reset alone: the narrowest window of the budget
                           (invalid 1,107 ps) at the same timing, which the
                           check keeps, and then with the far end 0.10 ns
                           later, which it must not keep, then the 0.10 ns
                           drift, against a sweep at the same timing; the
                           tap in use must lie within half a position of
                           the middle and keep 0.10 ns; lane 1 half a bit
                           and a whole bit later; lane 0 without commas and
                           both lanes with bad code during the check; bad
                           code 1 us after a check that passed; a board
                           reset after one; and taps 6 and 116 (invalid 1,230 ps, lane 1
                           600 ps late), checked at taps 2 to 14 with the
                           position below tap 0 skipped and at taps 108 to
                           124. Each checks the link's time back against
                           948, 3,537 or 2,874 cycles,
                           CREDIT_TRAINING with bit 30, and messages
                           delivered with none counted bad
   ``tb_fabric_status``    every register, one-cycle ack, refused write,
                           unmapped address, access right after reset, 400
                           pair reads of SLOTS_SENT and IDLE_SLOTS while the
                           counts move with the idle count a cycle early,
                           on time or late, the copy kept across other
                           accesses and cleared by a core reset
   ``tb_credit_phase``     23 receivers with ``TRAINING`` 1, in two batches,
                           on far ends with a 1,100 ps invalid time and
                           clock-to-data offsets from 0 to 1,650 ps in steps
                           of 75 ps, lane 1 a further 733 ps late on odd
                           steps. For each: CREDIT_TRAINING zero in the first
                           sweep, link up 2,874 cycles after the crd_rx reset
                           and at most 0.1 us and a cycle later, nothing
                           taken or counted bad before it, each lane's tap
                           and run as the training rules give, the tap inside
                           its passing window and near its middle, 40
                           messages exact. Lane 1 of one receiver without
                           commas through the first sweep, which sweeps again
                           with CREDIT_TRAINING still zero and locks 2,589
                           cycles later. One lane out of alignment for 922
                           cycles, which keeps the taps, and the other for
                           1,072 cycles, which trains again with the last
                           taps shown meanwhile, keeps them through the
                           check and brings the link back 948 cycles later
                           without a core reset, each followed by 40 messages
                           exact. Each batch starts with the board reset, so
                           its first training sweeps
   ``tb_credit_review``    two training receivers as ``fic_top`` builds them,
                           each with a far end sending a message every 0.6 us
                           or on request: one lane slipped by a bit between
                           messages must bring the link back within 2 us with
                           no new training, and a lane without commas for 30
                           columns must come back within 1 us of the first
                           comma with no new training, alone and with bit b
                           of the last K28.0 before that comma flipped, which
                           forms a comma one bit early, taking at most two
                           character errors
   ``tb_fabric_review``    the fab_tx request swept over 25 cycles of
                           back-to-back cells, one point a cycle, taken on
                           three, two and one ``fab_sclk`` edges and as 1 ns
                           glitches through a release synchronizer as in
                           ``fic_top``, just after and just before a rising
                           edge, with ``cells_discarded`` checked against both
                           far-end models at every point
   ======================  ====================================================

``tb_credit_training`` failed four of its seven checks on the RTL of commit
27910b8, in Verilator and in Icarus. Links 2 and 3 failed only positions 15
and 16, so no passing run lay inside the sweep and they swept again for good,
with CREDIT_TRAINING showing taps of 126 and runs of 0. Link 4 took the two
positions after its lanes began to carry valid code as its run, and after the
drift it delivered one message of 69 while its link stayed up and
MESSAGES_BAD did not move.

.. table:: ``tb_credit_training`` results (Verilator)

   ===================================  =======  ========  ==========================================
   RTL                                  Bench    Checks    Failing checks
   ===================================  =======  ========  ==========================================
   27910b8                              b4ebec9  3 of 7    links 2 and 3 never trained, link 2 read
                                                           0x7e7e with no taps chosen, link 4
                                                           delivered 1 of 69 after the drift
   ebc003c                              f8ab2bf  13 of 14  link 2 read after training
   ebc003c without the error rule       f8ab2bf  10 of 14  link 5 delivers 1 message, 2,333 counted
                                                           bad, no retraining
   ebc003c without the count between    f8ab2bf  12 of 14  link 5 leaves MESSAGES_BAD unchanged
   messages
   ebc003c writing taps after a         f8ab2bf  12 of 14  link 4 reads 0x02027676 in its second
   refused sweep                                           sweep
   ===================================  =======  ========  ==========================================

The check of kept taps was added at 0ea32a9. On the receiver before it
(credit_rx of af7d89d), ``tb_credit_training`` passes 17 of 20, link 6
coming back 19.220 us after each crd_rx reset with bit 30 clear, and
``tb_credit_phase`` passes 438 of 507, because after the loss of 1,072
cycles none of the 23 receivers has its link back within the check's time,
so the 40 messages that follow are not taken, and bit 30 stays clear. At
0ea32a9 they pass 20 of 20 and 507 of 507, link 6 back 5.840 us after the
reset with its taps kept and 23.100 us after it once its timing has moved,
and the 23 receivers back 5.720 to 5.760 us after their retraining starts.
With the check of five positions (50461b1) they still pass 20 of 20 and 507
of 507, link 6 back 6.380 and 23.640 us after the reset and the 23
receivers 6.260 to 6.300 us after their retraining starts.

``tb_credit_check`` passes 28 of 28 on the receiver of 50461b1, in Verilator
and in Icarus, and ``tb/fabric/known_misses.txt`` lists none of its checks.
Link 0 keeps its taps through a check at the same timing. With the far end
0.10 ns later its check fails at the position 8 taps below the kept tap 54,
and the sweep takes tap 58 in the window of taps 48 to 69, which keeps 4
taps after the drift. Link 6 is checked at taps 2 to 14 and 108 to 124.

On the receiver of 0ea32a9, whose check judged four positions from 6 taps
below to 6 above, the bench passes 16 of 28 (Verilator). The check keeps
tap 54, 2 taps inside the window after the drift, and in the sweep after
link 1's failed check CREDIT_TRAINING reads 0x0e0e1a1a, the kept taps and
runs (design review cases A48 and A49). The other failures there are the
times of the shorter check (5.840 and 23.100 us against 6.380 and 23.640
us) and link 6's check positions (0 to 12 and 110 to 122). An earlier
form of the bench, with link 0's far end moved at once and link 6 on taps
6 and 118, passed 24 of 27 there with these three checks failing. The
bench probes signals that the receiver before 0ea32a9 lacks, so it was not
run there.

Planted copies of the receiver of 50461b1, each with one change, fail the
bench as it stands (Verilator, not committed):

.. table:: ``tb_credit_check`` on planted copies of ``credit_rx.v``

   ============================================  ========  ==========================================
   Change                                        Checks    Failing checks
   ============================================  ========  ==========================================
   four check positions, 6 taps each side        17 of 28  link 0 keeps tap 54, and the times
   kept taps loaded after a failed check         27 of 28  link 1 reads 0x0e0e1a1a in the sweep
   character errors start a check                27 of 28  link 4 back after 6.370 us, checked
   kept taps survive the board reset             25 of 28  link 5 keeps them, link 0's sweep
   ============================================  ========  ==========================================

The check that link 2 reads zero while no training has chosen taps is taken
at the end of the run, after link 2 has trained, so it holds when the word
reads zero or shows a training, and the checks that CREDIT_TRAINING reads
zero in the first sweep and in link 4's second sweep cover the rule. The copies
without a rule are planted copies of ``credit_rx.v`` of commit ebc003c and
are not committed.

An aligned lane ignores a comma off its character boundary (Credit link),
because one bit error can form a comma across two characters.
``tb_credit_errors`` plants two such errors and then three in separate
windows on a trained link and checks that no lane slips or loses alignment,
that no training starts and that only the message holding the errors is
lost; ``runs/credit-framing`` gives its results on this receiver and on a
copy that moves its boundary to such a comma at once. An idle K28.5 taken as
1100000111 is a valid K28.7 at positive disparity, so its only character
error is a disparity error in the K27.7 behind it. That K27.7 still starts
its message, which arrives exact, and MESSAGES_BAD counts the error once. A
corrupted K27.7 costs its own message and one count.

A lane that really slips a bit is misframed until its alignment times out,
so a slip costs three messages, or two when it falls in the idle column
after a message. A slip in a data column raises MESSAGES_BAD by one,
because the message in flight is dropped and nothing else is counted until
a clean column of control characters. A slip at a start or idle column
raises it by 4 to 13, one for each errored character of a late lane that
leaves the deskew while no message is open, a column counting once. With
the training on, as ``fic_top`` builds the receiver, those character errors
start a sweep, and ``tb_credit_review`` has the link back 19.3 us after the
slip; its two checks that ask for the link within 2 us and no new training
are listed in ``tb/fabric/known_misses.txt`` (README, Known issues).

``tb_credit_report`` passes 5 of 5 on the receiver of 81077fb, in Verilator
and in Icarus. Of its 400 messages 149 are bad in Icarus and 143 in
Verilator, whose ``$random`` gives another stream, and in both the closest
report comes 5 core cycles before the next good message, which is one idle
column behind the bad one. A copy of ``credit_rx.v`` that delays ``credit_error`` by
4 more cycles still passes with 1 cycle to spare, and one that delays it by
5 fails the last check, with the first late report at message 8 (Icarus,
not committed). The check therefore holds the specification's rule that the
report reaches the scheduler before any message that ended on the link after
the error (Scheduler and credits).

The top-level case ``credit_wide_eye`` puts the same wide window on the
credit link of ``fic_top``. It passes 46 of 46 checks at b04aa61, whose
receiver is that of ebc003c. On the same tree with ``credit_rx.v`` of
c8d454f it passes 8 of 10, the scheduler never reaching its run state within
1,500 us.

``tb_credit_rx`` passes all 184 of its checks at ca56981, in Verilator and
in Icarus, and ``tb/fabric/known_misses.txt`` lists none of them. Its
receivers are built with ``TRAINING`` 0 and sample at
tap 0, so it does not test the phase training, which ``tb_credit_phase``
covers (below). The checks that the rules of Credit link (Lane skew) and
Reset counts decide are these:

- Receivers whose lanes are 20, 25, 30 and 40 bits apart drop their link
  and take no message from 250 messages back to back. Messages six columns
  apart put lanes 40 bits apart exactly 20 bits off on the neighbouring
  message, which the release 1.0 RTL paired and the CRC-8 passed about once
  in 256.
- A lane slipped by two or more characters must drop the link and take no
  message where the lanes are then 20 to 40 bits apart, and keep it and take
  every message where they are under 20 bits apart. The slips to 45 and
  50 bits are held only to the rule that no message is changed.
- For the core reset that reaches the receiver 2 ns after a stand-in for the
  scheduler's message flop, MESSAGES_LOST must grow by the messages of the
  run that were never offered on ``credit_valid``, and the stand-in must
  miss exactly the message offered at the edge between the two resets when
  the reset falls in that gap, and no message otherwise.

``tb_credit_phase`` gives each receiver its own ``credit_tx_model``,
set with ``set_timing(offset, 1100)``, and its own stand-in for the PLL, an
edge clock that follows the far end's clock by 833 ps. At tap ``t`` a lane
therefore samples ``(offset + 833 - 25 t)`` modulo 1,667 ps into its bit,
where the offset of lane 1 is less its extra delay, and a position fails
when that falls in the invalid time. The testbench applies the rules of
Credit link (Sampling phase training) to the positions that this gives. A
sample within 3 ps of an edge of the invalid time can go either way in the
simulator, so every way such positions can go is tried, and so are the
positions that a lane without commas may have failed. The tap and run in
CREDIT_TRAINING must be one of the results. The tap must also pass and lie
within 2.5 taps of the middle of its passing window in whole taps, which is
the half position of the Credit receive budget and half a tap for the
window's edges. The 1,100 ps invalid time leaves the 0.56 ns window that the
budget says the training sees.

The receivers share one crd_rx reset and one core clock. Messages flow on
every far end from before the reset, so the training is judged with traffic
on the lanes. The loss of alignment comes from ``withhold_commas``. A lane
loses alignment 11 columns after the first withheld comma (the 16th
character without one), so 380 withheld columns keep it out for 922 cycles
and 440 for 1,072. Training must start again 1,024 cycles after the loss,
which CREDIT_TRAINING shows within 0.2 us and 50 ns of lane pipeline, and
the link must be back within the check's 948 cycles and 0.1 us of that,
with the taps unchanged and CREDIT_TRAINING bit 30 set. The case that
sweeps twice withholds 1,100 columns of lane 1 from just before the reset
on the first receiver, so lane 1 fails every position of the first sweep
and its first three positions of the second may fail as well.

CI runs the sweep in steps of 75 ps. A sweep in steps of 125 ps took a
minute less but missed a planted copy that lets a run start at position 0
(Planted faults in the unit testbenches), because none of its offsets puts
the longest run there. The target ``make -C tb/fabric sweep`` runs the
sweep in steps of 25 ps, one tap, over 67 offsets in four batches, once with
the 1,100 ps invalid time and once with 400 ps, the far end's invalid time
and jitter alone. It then runs the CI sweep with lane 1 late by a further
9 bits on odd steps (15,736 ps), most of the far end's character of skew,
to which the taps add their own. It is kept out of CI for its run time. A run that does not
end in 20 ms of simulated time fails.

The receiver whose first sweep finds no run on lane 1 sweeps again, and
CREDIT_TRAINING reads zero through the second sweep, as the register map
says until the first training chooses its taps; the bench checks it.

.. table:: Phase training results (RTL of 84ac242, testbench of 544e337, Verilator)

   ==========================  =========  ========================================================
   Run                         Checks     Figures
   ==========================  =========  ========================================================
   CI sweep, 75 ps steps       506 of     link up 19.220 to 19.230 us after the crd_rx reset
                               507, the   (19.164 to 19.271 us allowed), 36.490 us on the
                               listed     receiver that sweeps twice (36.427 to 36.534 us),
                               miss       training again 6.96 to 7.00 us after a loss of 1,072
                               failing    cycles (6.828 to 7.078 us), link back 19.10 to 19.14
                                          us after that (18.964 to 19.264 us), and 0.189 us
                                          after the commas return from a loss of 922 cycles.
                                          184 us simulated in 91 s beside other runs
   25 ps steps, 1,100 ps       1,474 of   the same lock, retraining and short-loss figures at
                               1,475, as  every offset, 33 different taps from 14 to 110, runs of
                               above      5 or 6 positions, each tap at most 1.5 taps from the
                                          middle of its window, 2.5 taps once where a withheld
                                          comma failed position 0 of a retraining. 352 us
                                          simulated in 212 s
   25 ps steps, 400 ps         1,474 of   the same lock and retraining figures, runs of 12 or
                               1,475, as  13 positions
                               above
   75 ps, lane 1 9 bits late   506 of     the same lock and retraining figures, no message
                               507, as    changed or lost after lock, 83 s
                               above
   ==========================  =========  ========================================================

The line models in ``tb/models`` serve the top-level testbench too.
``fabric_rx_model`` samples each lane in the middle of the bit after every
edge of the forwarded clock, aligns characters on commas, pairs characters
into columns by arrival time, finds slots by their framing characters, and
writes every cell as 144 hex digits on one line, byte 0 first. A slot with a
code error is dropped. ``credit_tx_model`` sends idle columns and messages
queued by ``send_message(epoch, synced, traffic_class, card, limit)``, and can
send a bad CRC, stop its clock, send columns with no comma, or slip one bit.
On one lane alone it can also send extra K28.5 characters, repeat one bit, or
send K28.0 in place of K28.5, each from a chosen column of a message, and it
can send extra idle columns before the next message. ``set_timing(offset,
invalid)`` makes every clock edge follow its data edge by ``offset`` ps and
fills the first ``invalid`` ps after each change of a lane with a random
bit (parameters ``CLOCK_OFFSET`` and ``DATA_INVALID``, both 0 by default).
The class argument is named ``traffic_class`` because ``class`` is a keyword
in SystemVerilog.
