FPGA top level
--------------

``rtl/fpga/fic_top.v`` connects every device pin to the unit that owns it
and wires the units to the ASIC core. It contains no logic of its own apart
from the MDIO pad, the release synchronizers of the fabric and credit
resets and the register slices between the Ethernet ports and the core. The pins are placed by ``constr/fic_top.lpf`` (see the pin and bank plan),
and the clocks and resets come from ``clocks`` and ``reset_control`` (see the
clock and reset plan).

Units
^^^^^

.. table:: Instances in fic_top

   ======================  =====  =================  ==============================================
   Unit                    Count  Clocks             Pins
   ======================  =====  =================  ==============================================
   ``clocks``              1      all                osc_25m, crd_clk
   ``reset_control``       1      all                board_reset_n
   ``eth_port``            6      rx, core           rgmiiN_rxc, rgmiiN_rx_ctl, rgmiiN_rxd
   ``clock_monitor``       6      core               none
   ``rgmii_tx``            6      eth_tx             rgmiiN_txc, rgmiiN_tx_ctl, rgmiiN_txd
   ``fic_core``            1      core               none
   ``fabric_tx``           1      core, fab_tx       fab_lane, fab_clk
   ``credit_rx``           1      crd_rx, core       crd_lane
   ``mdio_master``         1      core               mdc, mdio, phy_reset_n
   ``register_slice``      12     core               none
   ``trace_capture``       1      core, sdram        none
   ``sdram_controller``    1      sdram, host        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                                                     sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                                                     sdram_dqm, sdram_dq
   ``fabric_status``       1      core               none
   ``register_router``     1      core               none
   ``host_bridge``         1      host, core         usb_clk, usb_data, usb_rxf_n, usb_txe_n,
                                                     usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
   ======================  =====  =================  ==============================================

Each port's ``clock_monitor`` watches the buffered receive clock that its
``eth_port`` returns. Its ``clock_lost`` goes to the core as
``port_isolate`` and to the reset controller, which holds the port's
receive domain in reset while the clock is lost. ``fabric_tx`` takes one
edge clock per bank (``fab_eclk[0]`` for bank 2, ``fab_eclk[1]`` for bank 3)
and the shared 150 MHz ``fab_sclk``.

Flow
^^^^

You run the flow from the top of the checkout. Each stage keeps a stamp
with the sha256 of its inputs and of the tool version in ``build/fpga``, and
runs again only when that hash changes, so touching a file without changing
it costs nothing.

.. table:: Make targets

   ====================  ===============================================================================
   Target                Action
   ====================  ===============================================================================
   ``synth``             ``flow/synth.ys``: yosys ``synth_ecp5 -nowidelut`` into ``build/fpga/fic_top.json``
   ``pack-check``        ``flow/pack_check.sh``: nextpnr ``--pack-only`` with the LPF, fails on any error
   ``pnr``               ``flow/pnr.sh`` for each seed in ``SEEDS`` (default the committed seed 1)
   ``bit``               ``ecppack`` on the committed seed's routed design
   ``synth-classes2``    ``flow/synth_classes2.ys`` and the pack check of the two-class image
   ``lpf``               regenerate ``constr/fic_top.lpf`` from the pin plan
   ``lpf-check``         check the plan, compare the committed LPF, refuse eleven broken plans
   ``flow-check``        refuse flow scripts that relax timing or constraints
   ====================  ===============================================================================

For example, ``make pnr SEEDS="1 2 3 4"`` runs four seeds side by side.
Each run places with the static placer and routes with router2, writes
``report-seedN.json``, ``pnr-seedN.log``, the routed ``fic_top-seedN.config``
and a placement picture ``placed-seedN.png``. Before routing,
``flow/place_dump.py`` writes the name, type and site (x, y, z) of every
placed cell to ``placement-seedN.tsv``, and ``flow/render_units.py`` draws
it as ``units-seedN.png``, each tile in the colour of the unit with most
cells there. When a seed does not route, you can run nextpnr with
``--router2-heatmap`` and draw its congestion-by-coordinate file with
``flow/render_congestion.py``. ``scripts/pnr_summary.py``
prints the achieved and target frequency of every clock, the routed delay of
every clock crossing and the utilisation. It fails on a missed clock, on a
global clock without a frequency constraint, and on a missing report
section. It also fails on a hold violation that nextpnr reports. nextpnr-ecp5
times hold within each clock and prints its count only when it finds a
violation, and it does not time hold between clocks.

After routing, ``flow/post_route.py`` runs inside nextpnr. It builds one
timing graph from the routed delays and the Trellis grade-8 timing data and
runs two checks on it. ``flow/crossing_check.py`` writes
``crossing-seedN.txt``, which lists every path between clocks with the
synchronizer, handshake or crossing FIFO it ends in (Crossing check, in
Clock crossings of the FPGA units). ``flow/hold_check.py`` then writes
``hold-seedN.txt`` with the worst hold slack of every clock and, for each
pair of launch and capture clocks, the violations whose worst path starts in
that launch clock. It also writes ``setup-seedN.txt`` with the 20 worst
setup endpoints of each clock, each with its launch register and its logic
and routing delay, because nextpnr reports one path per clock.
``flow/hold_gate.sh`` fails the seed on a hold violation, on a crossing that
ends in no synchronizer or misses its bound, on an unknown cell or arc, on
an untraced or unrouted clock and on a missing report. The hold check allows
0.3 ns of clock skew on the primary network and 0.3 ns between outputs of
one PLL, assumed figures, since neither tool has delays for the clock
networks. A pair of clocks whose every crossing passes the crossing check is
not timed for hold. ``make hold-test`` routes ten small designs and checks
31 results, some of which the checks must refuse.

The static placer leaves a fifth less wire than the heap placer on this
design, and router2 gets a third further with it (``runs/fpga-pnr-3``).

Router2 runs with ``--router2-alt-weights``, which keeps its
present-congestion cost fixed instead of raising it in every iteration.
With the default weights it came down to between 11 and 518 overused wires
on the current netlist and then lost ground on every seed; with the
alternate weights it keeps coming down (``runs/fpga-pnr-5``). An arc may
also leave the bounding box of its pins by 6 tiles instead of 3, so that two
nets of a dense spot can take different wires. nextpnr has no command-line
option for that margin, so ``flow/router_settings.py`` writes it into the
``settings`` of the netlist's top module, in a copy that ``flow/pnr.sh``
routes and then deletes.

Floorplan
^^^^^^^^^

``flow/floorplan.py`` runs in nextpnr before placement. It fixes the 48
block RAMs of the residue store and keeps the logic of the fabric, credit,
Ethernet and SDRAM units beside their pins with rectangular regions. Every
other cell, the other block RAMs included, is placed freely by the static
placer.

A store row of 576 bits is sixteen 36-bit columns with one DP16KD per bank.
The three blocks of one column sit side by side, so the write data of a
column and the read capture that picks a bank stay within a few tiles of each
other. The script stops nextpnr when a block RAM name is missing.

.. table:: Residue store block RAM sites

   ===========  =============  ========================  =======
   Columns      Row (y)        Sites in the row           x
   ===========  =============  ========================  =======
   0 to 7       46             14 to 37 (24 of 52)        35 to 89
   8 to 15      70             14 to 37 (24 of 52)        35 to 89
   ===========  =============  ========================  =======

Column ``c`` of bank ``b`` takes site ``14 + 3 (c mod 8) + b`` of its row,
counted from the left. The store holds bits ``36 c`` to ``36 c + 35`` of a row
in column ``c``, so one SECDED word spans two neighbouring columns. The
class count changes none of these sites, because each bank keeps its 512
rows whether it holds 384 or 406 entries. The three-class image has been
placed with them but has not routed (``runs/fpga-pnr-12``).

The regions below hold the logic that runs in the clocks of the pins beside
them. Tiles are counted as nextpnr counts them, x from the left and y from
the top. Logic tiles span x 2 to 124 and y 2 to 93, with block RAM and DSP
rows in between. The fill is the share of the region's LUT sites that its
own cells take on the netlist of commit 1e01eb5 (``runs/fpga-place-6``), and
for the fabric and right Ethernet regions on that of 3825ea6, for the
host region on that of ed37ab0, and for the credit region on that of
5c6b1c2. The credit region was widened from 15 to 25 tiles, because the
phase training took the receiver past the 75 percent fill limit of the
narrow one. The fabric
region was widened from 13 to 19 tiles, because on that netlist the 576-bit
slot path and the lanes' copies of it overfilled the routing of the narrow
strip (``runs/fpga-pnr-8``). The host region keeps the USB FIFO bridge
beside its pins and beside the trace readout FIFO in the SDRAM region, which
the bridge reads in ``host_clk``. Placed freely, the bridge sat 30 to 45 tiles
from its pins (``runs/fpga-pnr-9``).

.. table:: Floorplan regions

   ========================  ==================================  ===========  ========  ===============================  =====
   Region                    Instance prefixes                   x            y         Pins beside it                   Fill
   ========================  ==================================  ===========  ========  ===============================  =====
   ``fabric``                ``fabric``, ``fabric_registers``    106 to 124   2 to 93   fab_lane, fab_clk (banks 2, 3)   31 %
   ``ethernet_right_upper``  ``ethernet[4]``                     100 to 105   14 to 45  rgmii4 (bank 2)                  26 %
   ``ethernet_right_lower``  ``ethernet[5]``                     100 to 105   47 to 88  rgmii5 (bank 3)                  20 %
   ``credits``               ``credits``                         2 to 26      74 to 93  crd_lane, crd_clk (bank 6)       47 %
   ``ethernet_left_lower``   ``ethernet[0]``, ``ethernet[1]``    2 to 14      46 to 72  rgmii0, rgmii1 (bank 6)          28 %
   ``ethernet_left_upper``   ``ethernet[2]``, ``ethernet[3]``    2 to 17      14 to 45  rgmii2, rgmii3 (bank 7)          18 %
   ``sdram``                 ``sdram``                           70 to 124    2 to 9    SDRAM data and address (bank 1)  38 %
   ``host``                  ``bridge``                          40 to 69     2 to 12   USB FIFO (bank 0)                24 %
   ``scheduler``             ``core.cell_scheduler``             2 to 124     48 to 93  none                             40 %
   ========================  ==================================  ===========  ========  ===============================  =====

The scheduler region keeps the scheduler out of the fabric strip beside
lanes 0 to 7, whose pins sit at rows 11 to 41, and its fill is that of
8d7a485. The host region bars clusters with a core-clock register, as the
credit region does, so the bridge's core-clock side is placed freely
(``runs/fpga-pnr-18``).

On the routed seeds 1 to 3 these regions meet the SDRAM clock and bring the
credit clock to 146 to 163 MHz, but ``rx_clk[3]`` misses on two of them
(``runs/fpga-place-6``).

Apart from the scheduler, the core units have no region. Without its
region the placer puts the scheduler in the upper right beside the fabric
logic, where its credit banks take the strip beside the upper lanes, because
nextpnr's static placer places without regions and leaves them to its
legaliser. Regions that put
the segmenter arbiter next to the scheduler's admission tables, with or
without the scheduler held on the right, did not raise the core clock's
estimate after placement on both seeds and cost 6 to 21 percent more wire
(``runs/fpga-place-6``).

A region is given by instance path prefixes, so it holds the cells whose
names begin with them. Yosys names a cell after the net it drives, so a cell
on a net of the parent lands outside its unit's region, and a renamed
instance drops out of it. A prefix part without an index (``ethernet``)
matches every instance of the array, one with an index (``ethernet[4]``)
only that instance. ``flow/regions.py`` applies the regions with these rules:

- Cells that the packer ties into one cluster (a flip-flop and the LUT on its
  ``DI`` input, a carry chain, a distributed RAM and its write port) go
  together to the region that most of them name.
- Cells already placed (I/O, PLL, the fixed block RAMs) and clusters with a
  cell type that the region has no site for stay free.
- A region that its cells would fill beyond 75 percent of the sites of any
  type, or that ends up with no cell, stops nextpnr before placement.

These rules follow from the placer. The static placer's analytical stage
ignores regions, and its legaliser searches outward from where that stage
left a cell until it finds a legal site inside the region. It never gives
up on one cell, so a cluster whose cells lie in two regions, or a region with
no free site of the right type, keeps nextpnr running without end. A region
far from where its unit would sit on its own costs placement time instead
(20 and 26 minutes against 12 and 13 without the regions, in
``runs/fpga-place-6``). The annealer that refines the placement can swap a
region cell out of its region when an unconstrained cell takes its site, so
a few cells end up outside (6 and 14 of 16,466 with these regions, up to
14 tiles out). Each routed seed lists the cells of every
region in ``regions-seedN.tsv``, and ``units-seedN.png`` outlines the
regions. ``make floorplan-test`` places a small design with good regions and
with planted bad ones, which must be refused or kept whole.

Results
^^^^^^^

The figures below come from ``make synth`` on commit 89f56ab and the
placement of the same logic (commit 50be470, ``runs/fpga-pnr-6``). Every PLL
and CLKDIVF output has a frequency that nextpnr derives from the 25 MHz and
300 MHz input constraints.

.. table:: Synthesis and pack

   ==========================  =======  =========
   Resource                    Used     Available
   ==========================  =======  =========
   LUT4 (yosys)                39,970
   CCU2C (yosys)               3,102
   TRELLIS_COMB (LUT4 slots)   55,723   83,640
   TRELLIS_FF                  27,253   83,640
   TRELLIS_RAMW                1,285    10,455
   DP16KD                      145      208
   TRELLIS_IO                  151      365
   ==========================  =======  =========

A full place and route of an earlier netlist (stand-ins for the segmenter
and the credit receiver, 23,785 LUT4 slots) met every clock on seed 1
except ``fab_sclk``, which reached 108.3 MHz of 150 MHz. Its critical path
runs through the 8b/10b encoder of one lane. The first netlist with every
real unit to finish routing is that of commit 1e01eb5, on seeds 1 to 5
(``runs/fpga-pnr-5``). It misses the core clock (34.34 to 37.76 of
50 MHz), ``fab_sclk`` and ``crd_sclk`` (87.88 to 110.18 of 150 MHz) and, on some seeds, ``eth_tx_clk`` and ``sdram_clock``, and the
hold check fails on crossings between clocks of one PLL. With the admission
request registered, seed 1 of commit a28c630 routes at 46.62 MHz of core
clock (``runs/fpga-pnr-6``). The later netlists were placed with core clock
estimates of 48.64 to 53.19 MHz, but their routing did not finish, so no
routed figure of the final netlist exists. The earlier runs, their overuse
and their estimates after placement are recorded in ``runs/fpga-pnr-1`` to
``runs/fpga-pnr-4``.
