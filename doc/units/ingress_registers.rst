Ingress port registers
----------------------

Port ``p`` has its registers at ``0x1000 + 0x100 p`` on the register bus, and
the addresses below are word offsets inside that block. Every access is
answered one cycle after the request. An offset that is not listed answers
with ``error``, and so does a write to a read-only register, which then
changes nothing. Bits that are not described read as zero and are ignored on
a write.

.. table:: Ingress port registers

   ======  ===============  ======  =====  ===================================================
   Offset  Name             Access  Reset  Meaning
   ======  ===============  ======  =====  ===================================================
   0x00    FRAMES_GOOD      RO      0      frames committed to the buffer
   0x01    FRAMES_BAD       RO      0      frames dropped for ``error`` on the last word
   0x02    FRAMES_RUNT      RO      0      frames dropped as shorter than 64 bytes,
                                           other than those ending in the cut word
   0x03    FRAMES_OVERSIZE  RO      0      frames dropped as longer than 2,000 bytes
   0x04    FRAMES_FULL      RO      0      frames dropped for want of rows or of a
                                           descriptor entry
   0x05    FRAMES_ISOLATED  RO      0      frames in progress when ``isolate`` rose
   0x06    FRAMES_DISABLED  RO      0      frames discarded because they started while
                                           ENABLE was 0
   0x07    WORDS_ISOLATED   RO      0      bridge words discarded while ``isolate`` was high
   0x08    BUFFER_LEVEL     RO      0      [9:0] rows held by committed frames (0 to 512),
                                           [25:16] committed frames waiting (0 to 256)
   0x09    ENABLE           RW      1      [0] take frames. A frame that starts while this
                                           bit is 0 is discarded whole.
   0x0F    PORT_ID          RO      p      [3:0] the port number
   ======  ===============  ======  =====  ===================================================

The counters are 32 bits wide and wrap. Which counter a dropped frame lands
in is given by the frame outcome table of the ingress port.

Access outcomes
^^^^^^^^^^^^^^^

- A counter read in the cycle of an increment returns the value before the
  increment. No increment is lost.
- BUFFER_LEVEL read in the cycle of a commit or a pop returns the level
  before it.
- An ENABLE write applies to frames whose first word is taken in the cycle
  of its acknowledge or later. The frame in progress completes under the old
  setting.
- An access in the first cycle after a core reset is answered normally and
  reads the reset values.
