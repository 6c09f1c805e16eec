Pins and banks
--------------

The design uses 171 of the 205 user pins of the LFE5U-85F in CABGA381. The
2.5 V interfaces sit on the left and right sides, where the board's fabric
connector and PHYs are, and the 3.3 V SDRAM and USB FIFO chip sit on top.
The hand-written plan ``constr/pinplan.csv`` gives every signal its site,
bank, I/O standard and, for a differential pair, its complement pin.
``scripts/gen_lpf.py`` checks the plan against the Trellis device database
(``iodb.json``) and writes ``constr/fic_top.lpf`` from it. Do not edit the LPF
by hand. Change the plan and run ``make lpf``.

Banks
^^^^^

.. table:: Bank plan, pins counted against the package

   ====  ======  =====  ====  =========  ====================================================
   Bank  Side    VCCIO  Used  Available  Interfaces
   ====  ======  =====  ====  =========  ====================================================
   0     top     3.3 V  23    27         oscillator, board reset, USB FIFO, SDRAM commands
   1     top     3.3 V  33    33         SDRAM address, bank, data and masks
   2     right   2.5 V  30    34         fabric lanes 0 to 7 and ``fab_clk``, RGMII port 4
   3     right   2.5 V  28    33         fabric lanes 8 to 15, RGMII port 5
   6     left    2.5 V  30    33         credit lanes and ``crd_clk``, RGMII ports 0 and 1
   7     left    2.5 V  27    32         RGMII ports 2 and 3, MDC, MDIO, PHY reset
   ====  ======  =====  ====  =========  ====================================================

That is 58 of 67 pins on the right, 57 of 65 on the left and 56 of 60 on
top. Bank 8 holds the configuration pins and is not used.

Rules
^^^^^

``gen_lpf.py`` refuses a plan that breaks any of these rules, and
``make lpf-check`` also shows it refusing eleven broken copies of the plan:

- every site is a pin of CABGA381 and lies in the bank that the plan names
- every top-level port bit of ``fic_top`` has exactly one row, and no site
  or complement pin is used twice
- an LVDS output is on an A pio of bank 2, 3, 6 or 7, and its B pio is left
  free for the complement, because only those pairs have true LVDS drivers
- an LVDS input is on an A or C pio with its B or D complement free
- a clock input is on a PCLKT pin or on the true pin of a PLL input pair
- a clock that the plan sends to a PLL is on a pin with a dedicated route
  into that PLL's reference (table below)
- each bank has a single VCCIO (LVCMOS33 at 3.3 V, LVCMOS25 and LVDS at 2.5 V)
- the plan uses 171 pins in all.

The right side has exactly 17 A/B pairs, 9 in bank 2 and 8 in bank 3, so all
of them carry the 16 lanes and the forwarded clock. Lanes 0 to 7 are in bank
2 and lanes 8 to 15 in bank 3, so each bank's edge clock tree serves one half
of the slot layout, and ``fab_clk`` takes the bank 2 pair nearest bank 3, in
the middle of the lanes. The RGMII ports of the right side use C/D pios only.

Clock pins
^^^^^^^^^^

.. table:: Clock inputs

   ==============  ======  =======  ==================  ===========================
   Signal          Site    MHz      Pin function        Feeds
   ==============  ======  =======  ==================  ===========================
   osc_25m         A6      25       ULC_GPLL1T_IN       upper right and lower right PLLs
   crd_clk         P3, P4  300      LLC_GPLL0 pair      lower left PLL
   rgmii0_rxc      H2      125      PCLKT6_0            port 0 receive
   rgmii1_rxc      G2      125      PCLKT6_1            port 1 receive
   rgmii2_rxc      F2      125      PCLKT7_0            port 2 receive
   rgmii3_rxc      G3      125      PCLKT7_1            port 3 receive
   rgmii4_rxc      J20     125      PCLKT2_0            port 4 receive
   rgmii5_rxc      L19     125      PCLKT3_0            port 5 receive
   usb_clk         B11     60       PCLKT0_0            upper left PLL, host domain
   ==============  ======  =======  ==================  ===========================

Each PLL takes its reference on a dedicated route only from the pins below,
which the routing graph of nextpnr-ecp5 lists for the LFE5U-85F (the
Trellis ``iodb.json`` names only the GPLL pins). Any other pin reaches a PLL
over general routing, whose delay no tool gives for the clock's phase.

.. table:: Dedicated PLL reference pins

   ===========  ================================  ======================================
   PLL          Pins (bank)                       Use in the plan
   ===========  ================================  ======================================
   upper left   F2, G3, A4 (7), A6, A10, B11 (0)  ``usb_clk`` on B11
   upper right  J19, J20, C18 (2), A19, B12,      none, ``osc_25m`` over general routing
                D11 (1)
   lower left   G2, H2, P3 (6)                    ``crd_clk`` on P3
   lower right  L19, L20, U16 (3)                 none, ``osc_25m`` over general routing
   ===========  ================================  ======================================

The lower right PLL takes only bank 3 pins, which are at 2.5 V, so no 3.3 V
clock can reach it directly. The clocks whose phase matters at their pins,
``usb_clk`` and ``crd_clk``, sit on dedicated pins, and the oscillator, whose
phase matters to nothing, reaches its two PLLs over general routing.

The LPF gives each of these a FREQUENCY constraint. nextpnr derives the
frequency of every PLL output and of both CLKDIVF outputs from the PLL and
divider settings, and its log of the pack step lists all of them, so the LPF
needs no constraint on a generated clock.

Board notes
^^^^^^^^^^^

The LPF sets only the site and the I/O standard of each pin, so every
output has the default drive strength and slew rate of its standard, and no
input has a pull resistor or on-chip termination. The board must therefore
provide:

- a 100 ohm termination across each LVDS input pair (``crd_clk``,
  ``crd_lane[1:0]``), and across each LVDS output pair at the far end
- a pull-up on ``mdio``, which the FPGA releases between frames and while the
  PHY drives a read.

Five pins take sites with a special function that the design does not use.
``fab_lane[0]`` (C18) and ``sdram_ba[0]`` (A19) sit on PLL input sites and are
outputs, so those PLL inputs are not available, and ``rgmii0_tx_ctl`` (K5),
``rgmii2_txd[2]`` (B2) and ``rgmii4_txc`` (D20) sit on the VREF sites of banks
6, 7 and 2, which no LVCMOS or LVDS standard needs. The timing that each
interface needs at the pins, and the board figures that its budget assumes,
are given in the specification's Interface timing budgets.

Pin table
^^^^^^^^^

.. csv-table:: Pin plan (``constr/pinplan.csv``)
   :file: ../../constr/pinplan.csv
   :header-rows: 1
