MDIO registers
--------------

``mdio_master`` gives the host clause 22 access to the PHY management
registers and drives the shared PHY reset pin. It is a register bus slave
for block 0x7000 in the core clock, and the addresses below are word offsets
inside that block. Every access is answered one cycle after ``reg_select``
with a one-cycle ``reg_ack``. An offset that is not listed, a write to
STATUS and a COMMAND write while a frame is under way answer with
``reg_error`` and change nothing. Bits that are not described read as zero
and are ignored on a write.

.. table:: MDIO registers

   ======  =========  ======  =====  ================================================
   Offset  Name       Access  Reset  Meaning
   ======  =========  ======  =====  ================================================
   0x000   COMMAND    RW      0      a write starts one frame (fields below), a read
                                     returns the last command accepted
   0x001   STATUS     RO      0      [31] busy, [16] no response to the last read,
                                     [15:0] data of the last read
   0x002   PHY_RESET  RW      0      [0] 1 drives the PHY reset pin low
   ======  =========  ======  =====  ================================================

.. table:: COMMAND fields

   ======  ========  ====================================================
   Bits    Field     Meaning
   ======  ========  ====================================================
   26      write     1 for a write frame, 0 for a read frame
   25:21   phy       PHY address
   20:16   register  register address
   15:0    data      data of a write frame, ignored for a read
   ======  ========  ====================================================

To read a PHY register, you write COMMAND with ``write`` clear and poll
STATUS until ``busy`` is clear, then take the data from STATUS. A write
works the same way with ``write`` set, and STATUS then only tells you when
the frame has left.

Line timing
^^^^^^^^^^^

MDC is the core clock divided by 20, 2.5 MHz with 200 ns high and 200 ns
low. Each frame is 64 bits: 32 preamble ones, start 01, opcode (01 write,
10 read), PHY address, register address, turnaround and 16 data bits.
``mdio_out`` changes on the falling edge of MDC, 200 ns before the PHY
samples it on the rising edge. For a read, ``mdio_oe`` is dropped after the
register address, so the PHY drives the second turnaround bit and the data.

The master samples the line in the core cycle where it raises MDC, through
a two-flop ``sync_cell``, so the value it takes is the one on the pin about
40 ns before the rising edge. That is 360 ns after the previous rising edge,
against the 300 ns within which a PHY must drive its data. If the PHY leaves
the second turnaround bit high, STATUS bit 16 is set and the data reads as
the pull-up's ones. Between frames ``mdio_oe`` is low and MDC stays low.

A frame takes 64 x 400 ns = 25.6 us, and ``busy`` clears one MDC half
period after its last bit.

Access outcomes
^^^^^^^^^^^^^^^

- A COMMAND write in the cycle where ``busy`` clears is refused, because
  ``busy`` is still high in that cycle. Poll STATUS and write again.
- A STATUS read in the cycle of the last data bit returns the data before
  that bit. Read STATUS again once ``busy`` is clear.
- A PHY_RESET write takes effect on the pin in the cycle after the
  acknowledge, also while a frame is under way. The frame is not stopped.
- A core reset ends any frame at once, releases the line and clears every
  register, so the PHY reset pin goes high.

The testbench ``tb/ethernet/mdio_master_tb.v`` runs these registers against
a PHY model at address 5 that answers 300 ns after each rising edge of MDC.
It checks the PHY reset register, the refused and unmapped accesses, a
write and two reads of PHY registers, a read of an absent PHY, the MDC
period and its high and low times, and that every acknowledge lasts one
cycle.
