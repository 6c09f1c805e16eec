Clock crossings of the FPGA units
---------------------------------

Every stream that changes clock in the FPGA units goes through
``async_fifo``. Single levels go through ``sync_cell``, and resets are
asserted asynchronously and released through a ``sync_cell`` in the
receiving clock. Where a reset from another clock would clear registers
that logic outside that reset reads, it is held by a ``sync_cell`` and
asserted on an edge of the receiving clock instead (see Reset handshake).

Crossing FIFO
^^^^^^^^^^^^^

``rtl/fpga/async_fifo.v`` keeps a binary and a Gray pointer on each side.
Each Gray pointer crosses to the other side through a ``sync_cell`` of
``ADDR_BITS + 1`` bits, so at most one bit changes between samples. The write
side is full when its Gray pointer equals the synchronized read pointer with
the top two bits inverted, and the read side is empty when the two Gray
pointers are equal. Both tests are made on Gray values, which keeps the
pointer conversion off the ``write_ready`` path.

The write side stages each accepted word in a register and writes the RAM one
cycle later. The Gray pointer that the read side sees is updated on the same
edge as that RAM write, so the read side can never fetch a word before it is
in the RAM.

The read side is first-word-fall-through. When the RAM holds a word and the
output register is empty or being read, the FIFO fetches the next word into
the output register, and ``read_valid`` shows that register. ``read_data``
holds until the word is taken.

.. table:: async_fifo ports and parameters

   ==================  =====  ====================================================
   Name                Dir    Meaning
   ==================  =====  ====================================================
   WIDTH                      word width
   ADDR_BITS                  RAM depth is ``2^ADDR_BITS`` words, at least 2
   BLOCK_RAM                  1 (default) maps the RAM to DP16KD, 0 to
                              distributed RAM
   write_clk           in     write clock
   write_reset_n       in     write side reset
   write_valid         in     a word is offered
   write_data          in     ``[WIDTH-1:0]``
   write_ready         out    a word can be taken this cycle
   write_level         out    ``[ADDR_BITS:0]`` words in the RAM as the write
                              side sees them, one cycle late
   write_open          out    the write side is open, low from a reset of either
                              side until it opens again
   read_clk            in     read clock
   read_reset_n        in     read side reset
   read_valid          out    ``read_data`` holds a word
   read_data           out    ``[WIDTH-1:0]``
   read_ready          in     the word is taken this cycle
   read_level          out    ``[ADDR_BITS:0]`` words that the read side can
                              see, output register included, one cycle late
   ==================  =====  ====================================================

The FIFO holds ``2^ADDR_BITS + 1`` words, the RAM and the output register.
Use ``BLOCK_RAM = 0`` for shallow FIFOs, because a DP16KD is at least 512
words deep and a distributed RAM costs logic for every 16 words.

.. table:: Latency

   ================================================  ===================================
   Event                                             Delay
   ================================================  ===================================
   word taken to ``read_valid``                      1 write cycle and 3 read cycles,
                                                     one more read cycle when the first
                                                     sync flop resolves late
   word read to the space seen by ``write_ready``    2 or 3 write cycles
   ================================================  ===================================

Reset handshake
^^^^^^^^^^^^^^^

A reset of either side resets both sides, and each side's outputs change
only on edges of its own clock. A side is cleared at once by its own reset,
together with the logic that feeds and reads it in that domain. The other
side's reset is held in this side's clock by a release synchronizer (the
hold) and then passes two flops without reset, so it clears the side on an
edge. Logic in this clock that the other reset does not clear, such as a
count that runs through that reset or the scheduler at a crd_rx reset,
therefore takes each word in full or not at all. Until the reset reaches
it, the side can still show the word in its output register and take
words, and what it takes is discarded with the reset.

Both pointers, both output flags and the output register are cleared.
Words still in the FIFO are discarded, and so is a word that a side takes
before the reset reaches it. The users count what they lose this way. Both
levels read zero until their side opens, because the other side's pointer
may be stale until then.

Each side sets a released flag on the first edge after it has left both
resets, and the other side samples the flag through a ``sync_cell``. Either
reset clears both flags at once, whether or not the clocks run. A flag is
therefore never set before its side has been cleared by the other side's
reset, and at least two edges of its clock separate the flag from the last
word that the side took before that reset. A count of the words taken that
crosses beside the flag, such as the delivered count of the credit
receiver, then reaches the other clock first, even when its first sync flop
resolves late. A side opens, and only then raises ``write_ready`` or fetches
a word, when it has left reset and sees the other side's flag.

.. table:: Reset timing

   =====================================  ============================================
   Event                                  Time
   =====================================  ============================================
   side cleared by its own reset          at once
   side cleared by the other reset        2 or 3 edges of its own clock after the
                                          reset is asserted
   side leaves its own reset              2 or 3 edges of its own clock after the
                                          release
   side leaves the other reset            4 or 5 edges of its own clock after the
                                          release
   side's released flag set               3 or 4 edges of its own clock after its
                                          own release, 5 or 6 after the other
                                          side's release, whichever is later
   side opens                             at least 3 edges of the other clock and 4
                                          of its own after the later release, at most
                                          6 of the other clock plus 3 of its own, or
                                          7 of its own if that is later
   first write                            in the first cycle that the write side is
                                          open
   first read                             the latency above after the first write
   =====================================  ============================================

For the bridge FIFO of an Ethernet port (125 MHz write, 50 MHz read) the
write side opens at most 6 x 20 + 3 x 8 = 144 ns and the read side at most
7 x 20 = 140 ns after the later release.

A side whose clock has stopped keeps its state until the clock runs again.
Its own reset clears it at once, and the other reset clears its released
flag at once and reaches the rest of it on the second edge after the clock
returns. The other side therefore stays closed until that clock runs again
and the stopped side has been cleared and released. This is what port
isolation relies on. While a receive clock is lost, its domain is held
in reset and the core side of the bridge shows no word.

Crossings of the Ethernet units
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bound column gives the largest routed delay of the crossing from the
out-of-context runs of ``eth_port`` (seeds 1 to 4). Each Gray pointer bit
must reach its first sync flop within one period of the faster clock
(8 ns), so that at most one bit is in flight when the other side samples.

.. table:: Ethernet unit crossings

   ==============================  =======  =======  ==========================================  ===============
   Signal                          From     To       Method                                      Bound
   ==============================  =======  =======  ==========================================  ===============
   bridge FIFO words               rx       core     ``async_fifo``, 1024 x 36 in two DP16KD     through pointer
   bridge write pointer, 11 bits   rx       core     Gray code, ``sync_cell``                    0.92-0.96 ns
   bridge read pointer, 11 bits    core     rx       Gray code, ``sync_cell``                    0.93-1.25 ns
   bridge released flags           both     both     ``sync_cell``                               in the above
   bridge resets                   both     both     ``sync_cell`` hold, asserted on an edge     not timed
   receive reset seen by the core  rx       core     ``sync_cell`` hold, asserted on an edge     not timed
   core reset seen by ``mac_rx``   core     rx       ``sync_cell`` hold, asserted on an edge     not timed
   frame counters                  core     core     counted on the core side of the bridge      none
   clock monitor toggle            rx       core     divided by 8, ``sync_cell``                 not timed
   clock monitor divider reset     core     rx       asynchronous assert, ``sync_cell`` release  not timed
   MDIO input                      pad      core     ``sync_cell``                               none
   ==============================  =======  =======  ==========================================  ===============

The clock monitor toggle changes every four receive cycles (32 ns at
125 MHz), longer than a core period, so every change is sampled. Its routed
delay only shifts the moment a loss is seen. The reset crossings are not
timed by nextpnr, and their release is safe by construction because each
releases a synchronizer whose data input is constant. A held reset reaches
its logic from flops of the receiving clock, so its assertion is timed in
that clock.

The RGMII transmit side has no crossing. ``tx_clk`` and ``tx_clk90`` come
from one PLL, and each output register is clocked by one of them with
constant data.

Crossing check
^^^^^^^^^^^^^^

Every path from a register in one clock to a register in another must end in
one of the structures below. ``flow/crossing_check.py`` runs in nextpnr
after routing (``flow/post_route.py``), lists each such path with the
structure it ends in and measures it against its bound, and
``flow/hold_gate.sh`` fails the seed when a path ends anywhere else or
misses its bound. The check finds the structures from the design's own
cells: two flops of ``sync_cell`` in one clock, the first feeding the
second, form a synchronizer; a ``sync_cell`` with a constant data input
releases a reset; a register whose inputs take a synchronizer's output
through logic alone captures data that a handshake holds still; and a block
RAM inside ``async_fifo`` written in one clock and read in another holds a
crossing FIFO's words.

.. table:: What the crossing check measures

   ===========================  ==============================================  ======================
   Structure                    Measured                                        Bound
   ===========================  ==============================================  ======================
   level synchronizer, 1 bit    routed delay to the first flop, for the record  none
   multi-bit synchronizer       latest arrival at the first flops less the      1 capture period
                                earliest, across the bits
   handshake                    latest data arrival less the capture clock's    2 capture periods
                                earliest arrival, plus setup
   reset release synchronizer   nothing, the assertion is asynchronous          none
   crossing FIFO block RAM      nothing, the pointers order write and read      none
   ===========================  ==============================================  ======================

The pointer synchronizers of ``async_fifo`` carry Gray codes and are multi-bit
synchronizers. At most one bit of a pointer may be in flight when the first
flops sample, so the spread of the bits' arrivals must stay below one
capture period. A handshake's data and its level leave their registers on
the same edge at the earliest. The first synchronizer flop can take the
level at the next capture edge, and the register takes the data two capture
edges after that, so the data must arrive within two capture periods.

Only a pair of clocks whose every path passes is taken out of the related
hold timing of ``flow/hold_check.py``, which otherwise times two outputs of
one PLL as synchronous with 0.3 ns of skew. Paths from pads and from the
PLL lock outputs are counted but not judged, except at an asynchronous
reset pin. Such a reset must belong to a release synchronizer, because the
release of any other register would not be timed in its clock, so the
check fails a register that the board reset pin or a lock output resets
directly (``make hold-test`` plants one).

The check cannot tell how the synchronizer's output and the crossing data
are combined. A register that mixes crossing data with a synchronizer
output in any other way also passes as a handshake. It also cannot tell
whether the source holds the data still for the handshake, which the
protocols above guarantee and the unit testbenches check.

``make crossing-structure``, which CI runs, packs the synthesized image and
lists the same paths without routing, so an unsynchronized crossing fails
before place and route. The list below comes from that run on commit
8421fe6, and its training word row from the run on commit 84ac242. Its bounds take the periods of the clock plan, and each seed's
``crossing-seedN.txt`` gives the routed figures.

.. table:: Clock crossings of the image

   ============  ============  ===================================================  ==========
   From          To            Structure                                            Bound
   ============  ============  ===================================================  ==========
   rx0..rx5      core          bridge FIFO write pointer, Gray, 11 bits             20 ns
   rx0..rx5      core          bridge FIFO block RAM                                none
   rx0..rx5      core          bridge released flag, clock monitor toggle           none
   rx0..rx5      core          bridge and receive reset releases                    none
   core          rx0..rx5      bridge FIFO read pointer, Gray, 11 bits              8 ns
   core          rx0..rx5      bridge released flag                                 none
   core          rx0..rx5      domain, bridge and clock monitor reset releases      none
   core          fab_tx        8 cell FIFO write pointers, Gray, 5 bits each        6.67 ns
   core          fab_tx        8 cell FIFO words, 48 bits each, handshake           13.33 ns
   core          fab_tx        cell FIFO released flag, reset releases              none
   fab_tx        core          8 cell FIFO read pointers, Gray, 5 bits each         20 ns
   fab_tx        core          slot and idle toggles, 2 bits                        20 ns
   fab_tx        core          released flag, fab_tx running, reset release         none
   core          crd_rx        message FIFO read pointer, Gray, 5 bits              6.67 ns
   core          crd_rx        released flag, reset releases                        none
   crd_rx        core          message FIFO write pointer, Gray, 5 bits             20 ns
   crd_rx        core          credit message words, handshake                      40 ns
   crd_rx        core          bad character count, Gray, 4 bits                    20 ns
   crd_rx        core          link status, 3 bits                                  20 ns
   crd_rx        core          training word, 25 bits that can change, handshake    40 ns
   crd_rx        core          released flag, reset release                         none
   core          sdram         record FIFO write pointer, Gray, 10 bits             10 ns
   core          sdram         record FIFO block RAM                                none
   core          sdram         released flag, ring request toggle, reset releases   none
   sdram         core          record FIFO read pointer, Gray, 10 bits              20 ns
   sdram         core          ring status snapshot, 97 bits, handshake             40 ns
   sdram         core          released flag, ring answer toggle, reset releases    none
   host          core          register request and tag, 2 bits                     20 ns
   host          core          register address, data and write, handshake          40 ns
   core          host          register acknowledge and tag, 2 bits                 16.67 ns
   core          host          register read data and status, handshake             33.33 ns
   core          host          receive clock lost, 6 bits                           16.67 ns
   sdram         host          readout FIFO write pointer, Gray, 10 bits            16.67 ns
   sdram         host          readout FIFO block RAM, released flag                none
   host          sdram         readout FIFO read pointer, Gray, 10 bits             10 ns
   host          sdram         readout count and tag, handshake                     20 ns
   host          sdram         readout request, released flag, reset releases       none
   every domain  host          domain in reset, 1 bit each                          none
   host          every domain  reset request, reset releases                        none
   ============  ============  ===================================================  ==========

Reset assertion check
^^^^^^^^^^^^^^^^^^^^^

A domain reset is asserted at once and released in its own clock, so its
assertion can land anywhere in the cycle of a register that it clears. That
is harmless where every register that samples the cleared one is cleared by
the same reset. Where a sampling register keeps running, a clear inside its
setup and hold window lets each of its bits decide on its own, and a count
or a Gray pointer can end far from both of its neighbours. No simulation
shows this, because a simulator resolves the race the same way every time.

``scripts/check_reset_assertion.py`` finds these registers in the
synthesized netlist. ``make reset-assertion``, which CI runs, runs the
check's self-test and then the check on ``build/fpga/fic_top.json``. It
prints a sum for each reset and writes every finding, with one register that
it reaches, to ``build/fpga/reset-assertion.txt``. Add ``--explain TEXT`` to
list every register reached by the findings whose names contain ``TEXT``.

The check covers every asynchronous reset, a domain's own reset included,
because that one is asserted at once too. A register is cleared by its own
domain's reset when every path back from its reset ends in a release
synchronizer of its own clock (a register whose data input is a constant, or
the previous stage of the same synchronizer with the same reset) or in a
register of its own clock without an asynchronous reset. The check prints how
many registers that is, for information only.

For every asynchronous reset the check lists what can assert it other than
an edge of the cleared register's own clock. It follows the reset net
back through logic to its sources:

- a pin, a PLL ``LOCK`` or another output of a clock or I/O primitive is a
  source;
- a register of the same clock adds the sources of its own asynchronous
  reset;
- a release synchronizer of another clock adds the sources of its own reset,
  because it can only fall when that reset is asserted;
- any other register of another clock is a source itself.

A register whose reset has sources is a finding when it reaches, through
logic alone, a register of its own clock whose asynchronous reset lacks one
of those sources, or has none. Registers with no asynchronous reset are not
counted as readers. They hold data that a register with a reset qualifies,
and their outputs change only on clock edges, so two of them in a row are
the usual way to bring another domain's reset into a clock. The search stops
at every register, at asynchronous reset pins and at block RAM.

.. table:: Cells that the reset assertion check reads

   ======================================  ==============================  ===================================
   Cell                                    Clock                           Asynchronous reset
   ======================================  ==============================  ===================================
   ``TRELLIS_FF``                          ``CLK``, either edge            ``LSR`` with ``SRMODE`` ASYNC,
                                                                           otherwise ``LSR`` is data
   ``DP16KD``, each port apart             ``CLKA``, ``CLKB``              ``RSTA``, ``RSTB`` with
                                                                           ``RESETMODE`` ASYNC
   ``TRELLIS_DPR16X4``                     ``WCK`` for the write, the      none
                                           read is logic
   ``IDDRX1F``, ``IDDRX2F``, ``ODDRX1F``,  ``SCLK``                        ``RST``
   ``ODDRX2F``
   ======================================  ==============================  ===================================

The ``RST`` of a DDR register is taken as asynchronous, as the primitive
models in ``sim/ecp5`` treat it. ``LUT4``, ``CCU2C``, ``MULT18X18D`` without
its registers, the tristate and delay buffers and the 8b/10b lookup modules
are logic. Any other cell type, an unknown port or parameter, a
``TRELLIS_FF`` setting other than those above, or a module below the top
that holds registers stops the check with an error. The self-test synthesizes
the small designs of ``tests/cases/reset_assertion.v``, each with the
registers that the check must find marked in its source, and feeds the check
netlists that it must refuse.

A path is accepted only through the waiver file
``flow/reset_assertion_waivers.txt``. Each line names the cleared register,
the register reached and the reason, separated by ``|``, and ``*`` in a name
matches any text. A finding is accepted when the waivers cover every register
that it reaches, and a waiver that accepts nothing, or that has no reason,
stops the check.

.. table:: Reset assertion check results

   =============================  =========  ===========================================================
   Netlist                        Result     Findings
   =============================  =========  ===========================================================
   585ea3b, before the mend       fails      515 registers: the read and write sides of every crossing
                                             FIFO (the credit message FIFO's ``output_valid`` among
                                             them), both status snapshots, and the receive and core
                                             reset monitors of the Ethernet ports
   b5c246c                        passes     6 registers accepted by the one waiver line, the
                                             ``core_reset_hold`` of each Ethernet port
   4e85961                        passes     none, with an empty waiver file
   =============================  =========  ===========================================================

The check reads structure, not logic functions. A source counts as
asserting a reset when it reaches the reset through logic at all, and a path
through logic counts even where other inputs mask the cleared register.
That is why ``core_reset_hold`` was a finding at b5c246c, where the flush of
``mac_rx`` came from the hold ORed with its own ``rx_clk`` copy. The flush
now takes the copy alone.
The release synchronizers are recognized by their constant or chained data
input alone. Because registers without an asynchronous reset are not
readers, the check cannot tell a register of that kind whose value is used
after a reset (a stage or a field that nothing qualifies) from the data
registers that a cleared valid flag qualifies. It does not check how many
unreset stages a path passes through either, so the staged capture below is
checked by its own testbench, not by this check.

Values kept through a domain reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register that must keep its value through its own domain's reset (kept
taps, counts, held reset requests, request fields that another clock takes)
takes what the reset clears in one of two ways.

- A single-bit event or flag passes through two flops without a reset
  (``sync_cell`` with its reset tied high) before the kept register counts or
  follows it. The first flop can go metastable on the edge where the reset
  lands, and the second gives it a cycle to settle, so the event at that edge
  is counted or not, whole. This adds one cycle.
- A value of several bits goes through ``keep_capture``. Its load and data
  pass three flops without a reset, and the kept register takes the third
  stage only while the domain reset, seen through two flops without a reset,
  was high on three edges in a row. The clear reaches the sources within a
  cycle of reaching the first of those flops, and their logic within one
  more, because both are timed paths. A torn value that the first stage
  takes on any of those edges would reach the kept register three edges
  later, when the view of the reset has been low on at least one of the
  three edges it looks at, so it is never taken. A load presented in the
  few cycles before the reset lands is taken whole or dropped whole. This
  adds three cycles. The argument needs the reset to stay asserted for at
  least two edges, and the load to be low while its sources are in reset.

The fab_tx domain avoids the question for its lane words. Its reset request
passes two flops without a reset before its tree of reset copies, so every
register of the domain is cleared on an edge and none is torn, and the
words need no unreset stages (Fabric Link and Credit Receiver, Resets). Only stopped fab
clocks clear the domain at once.

Kept value capture testbench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -C tb/keep_capture test``, which ``make unit`` includes, runs three
parts in Icarus. Each run prints its progress and ends with a ``PASS`` or
``FAIL`` line, and a part fails when the simulator is missing, a run exits
with an error or a summary line is absent.

- ``random``: widths 16 and 1 on 8 seeds, each with 2,000 domain reset
  assertions between stretches of random traffic. You can set ``SEEDS``,
  ``ASSERTIONS`` and ``WIDTHS`` on the command line.
- ``late-tear``: 8 seeds at width 8 in which half of the assertions reach
  ``domain_seen`` one or two cycles before the tear, as from a clear that
  reaches ``load`` and ``data`` late. It runs a tear one cycle late after
  resets of two edges or more and of three or more, and two cycles late
  after resets of three or more.
- ``planted``: the testbench against copies of the module with one line
  changed. It fails unless every copy ends a seed with at least one error.

The testbench drives the tear itself. On the edge chosen for an assertion,
``load`` and ``data`` carry torn bits from 0.5 ns before to 0.5 ns after the
edge. They are either random, or each bit is the old value, the reset value,
a random bit or, on odd seeds, X. ``domain_reset_n`` falls between 8.9 ns
before and 9.8 ns after that edge of the 10 ns clock, so the first flop of
``domain_seen`` sees it first on the torn edge or on the next one. Half of
the resets last the shortest allowed number of edges and the others up to
six more, and ``load`` stays low until the release edge. ``keep_reset_n``
falls at random instants, inside domain resets too, and rises on an edge.
Both resets are asserted from power-up, and the unreset flops start from
random values as they would in an ASIC.

.. table:: What the kept value capture testbench checks

   ==========================  ================================================================
   Case                        Rule
   ==========================  ================================================================
   load, domain running        A clean load with ``domain_reset_n`` high on the three edges
                               before it and the three after it is in ``kept`` on the third
                               edge after it.
   load near an assertion      Any other clean load is taken whole on the third edge or
                               dropped. A run must see both.
   torn edge, no load          ``kept`` holds its value.
   between edges               ``kept`` changes only on a clock edge or in keep reset.
   keep reset                  ``kept`` is zero 50 ps after ``keep_reset_n`` falls and on every
                               edge while it is low.
   ==========================  ================================================================

.. table:: Kept value capture testbench results

   ===================================  ============================================================
   Run                                  Result
   ===================================  ============================================================
   ``random``, 16 runs                  all pass
   ``late-tear``, 24 runs               all pass
   ``planted``, one data stage          fails on seed 1 with 9,930 errors, wrong values taken
   ``planted``, no domain gate          fails on seed 1 with 745 errors, torn values taken
   ``planted``, gate after one flop     fails on seed 1 with 191 errors, torn values taken after
                                        resets of two edges
   ``planted``, clocked keep clear      fails on seed 1 with 190 errors, ``kept`` not clear at once
   ``planted``, one edge of history     fails on seed 1 with 189 errors with a tear one cycle late
   ===================================  ============================================================

``keep_reset_n`` must stay asserted through the second edge of a running
clock, with ``domain_reset_n`` asserted from the first, because until then
the stages and the view of the reset hold their power-up state. The
testbench releases keep reset after two to five edges. With
``+keep_release=1`` it releases it after the first, and a power-up value can
reach ``kept``. On the FPGA every flop starts at zero, and the board reset
lasts far longer.

A simulator resolves a flop in the window of the assertion one way. The
testbench covers both outcomes of the first flop of ``domain_seen`` through
the side of the edge on which the reset falls, and no flop goes metastable.
