Clocks and resets
-----------------

The prototype has twelve clock domains. Four EHXPLLL make the transmit,
core, SDRAM, edge and host clocks, the six RGMII receive clocks come straight
from their pins, and ``rtl/fpga/clocks.v`` holds every clock primitive. ``rtl/fpga/reset_control.v`` gives each domain its own reset
and holds the host's register block 0x0000.

Clock plan
^^^^^^^^^^

The 25 MHz oscillator drives the upper right and lower right PLLs, the lower
right one over general routing. The lower left PLL runs from the 300 MHz
clock that the far end forwards with the credit lanes, so it locks only
while the credit link is connected. The upper left PLL runs from the USB
FIFO chip's ``usb_clk``, which reaches it on the dedicated route from
PCLKT0_0, so it locks only while the chip's clock runs. Each PLL carries a
``BEL`` attribute that fixes its corner.

.. table:: Clock plan

   ============  ========  =================  ==================  =======  ==================================  ==============
   Domain        MHz       Source             PLL and output      VCO MHz  Dividers                            Phase
   ============  ========  =================  ==================  =======  ==================================  ==============
   rx0..rx5      125       RGMII RXC pins     none                         none
   eth_tx        125       osc_25m            lower right CLKOP   625      CLKI 1, CLKFB 5, CLKOP 5            0
   eth_tx 90     125       osc_25m            lower right CLKOS   625      CLKOS 5, CPHASE 5, FPHASE 2         90 degrees
   core          50        osc_25m            upper right CLKOS   600      CLKI 1, CLKFB 12, CLKOS 12          0
   sdram         100       osc_25m            upper right CLKOS2  600      CLKOS2 6                            0
   fab_tx edge   300       osc_25m            upper right CLKOP   600      CLKOP 2, one ECLKSYNCB              0
   fab_tx        150       fab_tx edge        CLKDIVF             600      DIV 2.0                             0
   crd_rx edge   300       crd_clk pins       lower left CLKOS    600      CLKI 1, CLKFB 1, CLKOS 2, FPHASE 4  90 degrees
   crd_rx        150       crd_rx edge        CLKDIVF             600      DIV 2.0                             0
   host          60        usb_clk pin        upper left CLKOS    600      CLKI 1, CLKFB 1, CLKOS 10,          2.29 ns
                                                                               CPHASE 10, FPHASE 3
   ============  ========  =================  ==================  =======  ==================================  ==============

The VCO runs at ``f_CLKI x CLKFB_DIV x D / CLKI_DIV``, where ``D`` is the
divider of the output that closes the feedback loop (CLKOP in all four
PLLs), and each output runs at the VCO frequency over its own divider:

- lower right: 25 x 5 x 5 / 1 = 625 MHz, and 625 / 5 = 125 MHz on CLKOP and CLKOS
- upper right: 25 x 12 x 2 / 1 = 600 MHz, and 600 / 2, 600 / 12 and 600 / 6
  give 300, 50 and 100 MHz
- lower left: 300 x 1 x 2 / 1 = 600 MHz, and 600 / 2 = 300 MHz on CLKOP and CLKOS
- upper left: 60 x 1 x 10 / 1 = 600 MHz, and 600 / 10 = 60 MHz on CLKOP and CLKOS.

Each VCO lies inside the 400 to 800 MHz range. The lower right PLL closes
its loop through CLKOP on the global network, because CLKOP is the
``eth_tx`` clock anyway. The upper left PLL closes its loop through CLKOP on
a global that serves nothing else (``host_feedback``, through a DCCA), so
that its CLKOS reaches the bridge a fixed phase after ``usb_clk`` whatever
the insertion of the global network (specification, Interface timing
budgets, USB FIFO). The other two use the internal CLKOP feedback
(``INT_OP``), so their loops take no global clock. The design promotes 14
of the 16 global clocks (nextpnr's pack log).

A static phase is set in eighths of a VCO period. An output is at zero phase
when ``CPHASE = DIV - 1`` and ``FPHASE = 0``, and each step of CPHASE adds
one VCO period and each step of FPHASE one eighth. The 90 degree transmit
clock is a quarter of 8 ns, 2.0 ns, which is 1.25 periods of the 1.6 ns VCO
(CPHASE 4 + 1, FPHASE 2). The credit edge clock is a quarter of 3.33 ns,
0.83 ns, which is half a period of the 1.67 ns VCO (FPHASE 4). It places the
sampling edges of the IDDRX2F in the middle of the 1.67 ns bits, which the
far end sends edge-aligned with its clock. The host clock is 11 eighths of
the 1.67 ns VCO period after the feedback output (CPHASE 9 + 1, FPHASE 3),
2.29 ns. Note that the credit centring is
nominal, because the internal feedback does not cancel the delay of the
input buffer and of the edge clock tree. The credit receiver aligns its
words in logic, so a fixed offset costs margin only.

Domains
^^^^^^^

.. table:: Clock domains and what they clock

   ========  =====================================  ===  ====================================================
   Domain    Clock net                              MHz  Logic
   ========  =====================================  ===  ====================================================
   rx0..rx5  ``rx_clk[p]``, DCCA of ``rgmiiP_rxc``  125  ``rgmii_rx``, ``mac_rx``, write side of the bridge
                                                         FIFO, prescaler of the clock monitor
   eth_tx    ``eth_tx_clk``, ``eth_tx_clk90``       125  the six ``rgmii_tx``
   core      ``core_clk``                           50   ``fic_core``, read side of every bridge FIFO, clock
                                                         monitors, core sides of ``fabric_tx`` and
                                                         ``credit_rx``, ``trace_capture``, ``fabric_status``,
                                                         ``register_router``, ``mdio_master``, edge clock
                                                         start sequencers
   fab_tx    ``fab_sclk``, ``fab_eclk[1:0]``        150  framer, encoders and ODDRX2F of ``fabric_tx``
   crd_rx    ``crd_sclk``, ``crd_eclk``             150  IDDRX2F, lanes and message parser of ``credit_rx``
   sdram     ``sdram_clock``                        100  ``sdram_controller``, read side of the trace record
                                                         FIFO
   host      ``host_clk``                           60   ``host_bridge``, block 0x0000 of ``reset_control``,
                                                         read side of the trace readout FIFO
   ========  =====================================  ===  ====================================================

The edge clocks ``fab_eclk[1:0]`` and ``crd_eclk`` run at 300 MHz and clock
only the I/O registers of their banks.

Edge clocks
^^^^^^^^^^^

The sixteen fabric lanes and the forwarded clock span banks 2 and 3. One
ECLKSYNCB, driven by the upper right CLKOP, gates the edge clock, and nextpnr
carries its output into the edge clock buffer of each bank. One CLKDIVF, fed
by the same gated clock, gives the 150 MHz ``fab_sclk`` to every lane. All
ODDRX2F start their 4-bit words on the same edge because both banks and the
divider receive the same gated clock, which the divider starts with. A small
sequencer in the core clock starts it after the PLL locks:

.. table:: Edge clock start, in core clock cycles after lock is seen

   =====  ==========================================================
   Cycle  Step
   =====  ==========================================================
   0      STOP high on the ECLKSYNCB, CLKDIVF in reset
   8      CLKDIVF reset released, edge clock still stopped
   16     STOP released
   24     edge clock reported running to the reset controller
   =====  ==========================================================

The ECLKSYNCB takes STOP through its own synchronizer, so the route and
timing of STOP decide only on which edge the clock starts, and both banks
start on that edge. Note that two ECLKSYNCB, one a bank, would each take
STOP on their own edge, and no tool times that. The routed report of
``flow/io_timing.py`` (specification, Interface timing budgets, Routed
figures) checks on every run that there is one fabric ECLKSYNCB and that
every lane takes its edge clock from it. The credit edge clock has the same
sequence, started by the lower left lock, with a single ECLKSYNCB in bank 6.

Resets
^^^^^^

Every domain reset is active low, asserted asynchronously as soon as one
of its sources asks for it, and released by a two-flop ``sync_cell`` in the
domain's own clock. A domain whose clock has stopped stays in reset until
its clock runs again.

A domain whose logic lies in more than one region of the die does not
drive its registers from that synchronizer. The synchronizer feeds one
release flop per region instead, which the placer puts beside the logic it
drives, so that no loaded reset net crosses the die. Each copy is cleared
together with the synchronizer and leaves reset on the next edge of the
domain clock, so every region of such a domain leaves reset on the same
edge, one cycle after the synchronizer. The core domain's chain of two
copies, described below the table, is the one exception. The copies are
marked ``(* keep *)``, because synthesis would otherwise merge them into one
flop.

.. table:: Release copies

   ==========  ======  ====================================================================
   Domain      Copies  Regions
   ==========  ======  ====================================================================
   fab_tx      11      two halves of the fabric strip, then the framer and one copy for each
                       lane pair with its cell FIFO slice's read side (lanes 6 and 7 with
                       the forwarded clock)
   eth_tx      6       the output registers of each port
   crd_rx      3       lane 0, lane 1, deskew queues and message parser
   sdram       1       SDRAM controller
   host        1       USB FIFO bridge
   core        2       the credit receiver's core clock side, in a chain of two (below)
   ==========  ======  ====================================================================

The fab_tx domain's reset request is released by a synchronizer of its own
in the fabric strip (``fabric_release``), fed by the domain's asynchronous
reset request, and the fabric transmitter takes that request through two
more flops with no reset, so the domain's reset is asserted and released on
``fab_sclk`` edges. Only stopped fab clocks reset the domain at once. The
controller's synchronizer for the domain only feeds the RESET register. The
copies form a tree of two levels, so the framer and the lanes enter reset
on the fourth ``fab_sclk`` edge after the request and leave it on the sixth
edge after the request ends, all on the same edge, and each cell FIFO
slice's read side leaves it two edges later through its own release
synchronizer.

A receive domain serves one port, so its synchronizer already drives that
port's logic alone and has no copy. The core domain has no copy for its own
units. The credit receiver's core clock side (the message FIFO's read side,
the bad message count and the link watch) sits in the credit region at the
lower left corner, far from the core's synchronizer, so its reset passes
through two copies in a chain outside that region. That side therefore
leaves reset two core cycles after the rest of the core domain, never
before it: the core is out of reset when the first credit message is
offered, and the credit link reads down for those two cycles.
Every crossing FIFO and status crossing keeps its own ``sync_cell`` pair on
each side, fed by the domain reset. Where the other side's domain reset
reaches a side whose outputs are read by logic outside that reset, it is
held and asserted on an edge of that side's clock (Clock crossings of the
FPGA units, Reset handshake).

Only control state is reset. Registers that hold data qualified by a reset
valid flag or state (cell beats, message bytes, decoder stages, record
words, the MAC's frame fields) have no reset, which keeps them off the reset
nets. The 8b/10b codes, the running disparity and the gear of each fabric lane
keep their reset, so the lane pins carry zeros until the first character
after a reset is complete.

.. table:: Reset sources

   =============  ==================  =========================================================
   Domain         Reset               Asserted by
   =============  ==================  =========================================================
   rx0..rx5       ``rx_reset_n``      board reset, host request, the port's clock monitor
   eth_tx         ``eth_tx_reset_n``  board reset, host request, lower right PLL unlocked
   core           ``core_reset_n``    board reset, host request, upper right PLL unlocked
   fab_tx         ``fab_tx_reset_n``  board reset, host request, upper right PLL unlocked,
                                      edge clocks not yet running
   crd_rx         ``crd_rx_reset_n``  board reset, host request, lower left PLL unlocked,
                                      edge clock not yet running
   sdram          ``sdram_reset_n``   board reset, host request, upper right PLL unlocked
   host           ``host_reset_n``    board reset, upper left PLL unlocked
   =============  ==================  =========================================================

The SDRAM controller's set-up flag takes no reset. Configuration clears it,
so the controller closes an open row after a board reset as after any other
``sdram`` reset (SDRAM controller, Device setup).

A receive domain is held in reset while its port's ``clock_monitor`` reports
the clock lost, and leaves reset two receive clock edges after the monitor
reports it good again. A lost credit clock unlocks the lower left PLL, which
resets the credit receive domain and restarts its edge clock when the clock
returns. A stopped ``usb_clk`` unlocks the upper left PLL in the same way,
which resets the host domain (the bridge and this register block) until the
clock returns and the PLL locks again. Neither case touches the core.

The host domain is reset, not stopped, when the host PLL loses lock. A PLL
whose reference stops keeps its VCO running and drifting, so its outputs
keep toggling at an unknown rate until LOCK falls, and the frozen bus
strobes of a stopped domain could stay low while the chip runs again before
the PLL relocks. The reset raises the strobes at once and leaves three kinds
of state untouched, so that nothing the host has been told is lost:

- the held RESET requests, which only the board reset clears (through a
  copy released on ``host_clk``)
- the address, data, write flag and tag of the bridge's core request and
  the count and tag of its trace request, which the far side may be taking
  (Other clock crossings)
- a flag that the bridge held part of a command, which sends it to
  resynchronize with the host (Ingress Segmenter Interface, Host
  resynchronization).

No ECP5 data sheet or sysCLOCK PLL guide was in hand, so the behaviour of
LOCK when the reference stops is assumed. The design needs LOCK to fall
within a few reference periods, as in the simulation model (1.5 periods).
Until it falls, the bridge runs on a free-running clock while the chip is
stopped and can take a byte twice. A doubled byte inside a command is
dropped with that command, but one that completes a command in those
cycles is carried out. If LOCK held its last state when the reference
stops, the host domain would run on from the drifting VCO and never be
reset.

Reset order
^^^^^^^^^^^

No domain waits for another. Each leaves reset on its own clock once its
sources let go, and every crossing FIFO stays closed until both of its sides
are out of reset (see Clock crossings of the FPGA units). After power-up
and after each ``board_reset_n`` you see this order:

.. table:: Release after a board reset

   ====  ===============  ===========================================================================
   Step  Domain           Released
   ====  ===============  ===========================================================================
   1     host             three ``host_clk`` edges after ``board_reset_n`` rises, once the upper
                          left PLL has locked to ``usb_clk``
   2     rx0..rx5         two receive clock edges after ``board_reset_n`` rises, for every port whose
                          RXC runs, because each clock monitor reports its clock good while the core
                          is in reset
   3     eth_tx           three ``eth_tx_clk`` edges after the lower right PLL locks
   4     core, sdram      two core clock edges and three SDRAM clock edges after the upper right PLL locks,
                          and the credit receiver's core clock side two core clock edges later
   5     fab_tx           24 core cycles after the core clock sees that lock (the edge clock start
                          above), then six ``fab_sclk`` edges
   6     crd_rx           when the far end's ``crd_clk`` runs: the lower left PLL locks, its edge
                          clock starts 24 core cycles later, then three ``crd_sclk`` edges
   ====  ===============  ===========================================================================

The host, eth_tx, sdram and crd_rx domains leave reset through their
region copies, one edge after their synchronizer, so on the third edge.
fab_tx takes the release of its synchronizer through two more flops and
its tree, so on the sixth.

After step 4 the core units sweep their tables for 1,025 cycles, during
which the ports hold ``port_ready`` low, and ``core_ready`` rises when the
sweep ends. The class count does not change the sweep, because the longest
tables are the 1,024 multicast queue-state entries and the 512 rows of each
residue bank, and the scheduler's 195 queue lists fit its 256-cycle sweep. The SDRAM controller spends its first 200 us in the power-up
sequence. A receive port whose clock does not run is reported lost within
1.1 us of the core leaving reset, and its domain stays in reset until the
clock has run for ``CLOCK_GOOD_TIME``.

Register block 0x0000
^^^^^^^^^^^^^^^^^^^^^

The block runs in the host clock, so you can read it and reset any domain
while the core clock is stopped. It answers one cycle after ``reg_select``
with ``reg_ack``, and with ``reg_error`` for an unmapped address or a write
to a read-only register.

.. table:: Host block registers

   =======  =============  ======  ===========  =======================================================
   Address  Name           Access  Reset        Meaning
   =======  =============  ======  ===========  =======================================================
   0x000    IDENTITY       RO      0x46494353   design identity
   0x001    VERSION        RO      0x00010000   register map version
   0x002    RESET          RW      0            write 1 to reset a domain, read 1 while in reset
   0x003    PLL            RO/W1C  0            bits 2:0 lock now, bits 10:8 lock lost since cleared
   0x004    CLOCKS         RO/W1C  0            bits 5:0 receive clock lost now, bits 13:8 lost since
                                                cleared
   0x005    MESSAGES_LOST  RO      0            good credit messages lost to a core or crd_rx reset
                                                since the board reset
   =======  =============  ======  ===========  =======================================================

Bits 10:0 of RESET are, in order, rx0 to rx5, eth_tx, core, fab_tx, crd_rx
and sdram. The PLL bits are lower right, upper right and lower left. The
host PLL has no bit, because its loss of lock resets this block. A
write to RESET is acknowledged first, and the requested resets are applied
from the third host cycle after the acknowledge for 64 host cycles
(1.07 us), so the write that asked for a reset always gets its answer. The
write passes three flops that no reset clears and is taken only while the
host domain, seen through two more flops, was out of reset on three edges in
a row, so a write that a
host domain reset cuts is dropped whole and never asserts or drops a domain
reset on its own. Only the board reset clears the held requests and the hold
count, and the 64 cycles start again while the host domain is seen in reset.
If ``usb_clk`` stops during a hold, the requested domains stay in reset until
67 host cycles after the host domain leaves reset again. The outcome where
accesses meet is as follows:

- a RESET write during a hold adds its domains and restarts the 64 cycles
- a RESET read shows a domain in reset at most six host cycles after the
  acknowledge, and shows it out of reset two host cycles after its
  synchronizer releases it
- a lock or clock loss in the same cycle as a write that clears its flag
  leaves the flag set
- the status bits pass through two host clock flops, so a read reflects
  the state two cycles earlier, and every flag reads 0 in the first cycle
  after a board reset.

Clock crossings
^^^^^^^^^^^^^^^

Every crossing of the FPGA units, its synchronizer and its bound are listed
in Clock crossings of the FPGA units, and the register bus crossing in
Other clock crossings. The clock and reset logic adds these:

.. table:: Crossings in the clock and reset logic

   ==========================  ============  ==============  ======================================
   Signal                      From          To              Method
   ==========================  ============  ==============  ======================================
   domain reset request        host          every domain    asynchronous assert, sync_cell release
   board reset, host copy      pin           host            asynchronous assert, sync_cell release
   clock lost                  core          rx, host        asynchronous assert, sync_cell
   PLL lock                    PLL           every domain    asynchronous assert, sync_cell release
   domain in reset             every domain  host            sync_cell
   edge clocks running         core          fab_tx, crd_rx  asynchronous assert, sync_cell release
   STOP and CLKDIVF reset      core          edge clocks     ECLKSYNCB resynchronizes STOP
   ==========================  ============  ==============  ======================================

The simulation models of EHXPLLL, ECLKSYNCB and CLKDIVF in ``sim/ecp5``
follow this plan. The PLL model measures its reference, locks after 32
steady reference periods, drops lock within 1.5 reference periods of the
reference stopping, and starts every output on the reference edge where it
locks, offset by its static phase. Its LOCK falls from unknown to low at
time zero, so the edge clock sequencers, which are reset by lock alone, leave
no unknown value in a four-state run.
