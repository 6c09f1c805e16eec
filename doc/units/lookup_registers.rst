Lookup registers
----------------

The lookup's registers sit in block 0x2000 of the register bus, and the
addresses below are word addresses inside the block. A plain access is
answered one cycle after the request. A command (ADDRESS_COMMAND or
GROUP_COMMAND) is answered when it has finished, as the lookup describes.
An address that is not listed answers with ``error``, and so does a write to
a read-only register or a refused write, which then changes nothing. Bits
that are not described read as zero and are ignored on a write.

.. table:: Lookup registers

   =======  ====================  ======  =====  ==============================================
   Address  Name                  Access  Reset  Meaning
   =======  ====================  ======  =====  ==============================================
   0x000    ADDRESS_MAC_HIGH      RW      0      [15:0] address bits 47:32
   0x001    ADDRESS_MAC_LOW       RW      0      [31:0] address bits 31:0
   0x002    ADDRESS_RESULT        RW      0      [31] valid, [16] multicast, [9:0] group or
                                                 card
   0x003    ADDRESS_COMMAND       W       \-     [0] way, [4] 1 to read the entry into the
                                                 staging registers, 0 to write it. Reads as 0.
   0x004    ADDRESS_HASH          RO      0      [8:0] set of the staged address
   0x010    GROUP_BITMAP_LOW      RW      0      bitmap bits 31:0 (cards 0 to 31)
   0x011    GROUP_BITMAP_HIGH     RW      0      bitmap bits 63:32 (cards 32 to 63)
   0x012    GROUP_CLASS           RW      0      [1:0] class of the group, 0 to 2
   0x013    GROUP_COMMAND         W       \-     [9:0] group, [16] 1 to read the group into the
                                                 staging registers, 0 to write it. Reads as 0.
   0x020    CLASS_MAP             RW      0      bits [2p+1:2p] are the class (0 to 2) of a
                                                 unicast frame with VLAN priority ``p``
   0x021    MISS_ACTION           RW      0      [16] 1 to send a miss to the default group,
                                                 0 to drop it, [9:0] default group
   0x022    ECC_INJECT            RW      0      [0] flip bitmap bit 0, [1] flip bitmap bit 1,
                                                 [2] flip class word bit 0, [3] flip class
                                                 word bit 1, in the next group write only
   0x030    LOOKUPS               RO      0      lookups answered
   0x031    HITS                  RO      0      lookups that hit
   0x032    MISSES                RO      0      lookups that missed, under either action
   0x033    GROUP_WRITES_REFUSED  RO      0      group writes refused as busy
   0x034    ECC_CORRECTED         RO      0      group rows read with a corrected error
   0x035    ECC_UNCORRECTABLE     RO      0      group rows read with a double error
   0x036    ECC_LAST_GROUP        RO      0      [9:0] group of the last ECC error, of a bitmap
                                                 or a class
   0x037    STATUS                RO      0      [0] sweep done
   0x038    CLASS_CORRECTED       RO      0      class words read with a corrected error
   0x039    CLASS_UNCORRECTABLE   RO      0      class words read with a double error (a
                                                 lookup that reads one answers drop)
   =======  ====================  ======  =====  ==============================================

The counters at 0x030 to 0x035, 0x038 and 0x039 are 32 bits wide and
wrap. A class counter moves by two when a lookup and a host access count in
one cycle. A core reset
clears every register. ECC_INJECT clears itself when a group write is
applied, and stays set across a refused write.

Command answers
^^^^^^^^^^^^^^^

An ADDRESS_COMMAND read is answered 4 cycles after its request when no lookup
is requested in the cycle after it. The read waits for the first cycle
without a lookup request, so each cycle with a lookup request from the cycle
after the request on delays the answer by one cycle. Lookups in the request
cycle and after the wait do not delay it. The segmenter requests at most
2,352 lookups in a row (specification, Destination and group lookup, Host commands), so the answer comes
within 2,356 core cycles (47.1 us) of the request. That is within the host
bridge's time-out of 68.3 us.

Refused writes
^^^^^^^^^^^^^^

The following writes answer with ``error`` and change nothing:

- any command before the sweep has ended,
- an ADDRESS_COMMAND write while ADDRESS_RESULT holds a valid card entry
  with a card above 63,
- a GROUP_CLASS write, or a CLASS_MAP write with any field, of a class of
  ``CLASSES`` or more,
- a GROUP_COMMAND write to a busy group (the lookup describes the
  handshake), which also increments GROUP_WRITES_REFUSED.

Access outcomes
^^^^^^^^^^^^^^^

- A counter read in the cycle of an increment returns the value before the
  increment. No increment is lost.
- A write to a group that is busy is refused and leaves the bitmap, the class
  and ECC_INJECT unchanged. The staging registers keep the refused values.
- A lookup or bitmap read that meets a table write sees the old or the new
  contents as the lookup's rules for reads that meet a write give.
- An access in the first cycle after reset is answered normally. Commands
  are refused until STATUS bit 0 is set.
- A read command (ADDRESS_COMMAND or GROUP_COMMAND with the read bit)
  overwrites the staging registers, including the address, with the stored
  entry. GROUP_COMMAND with the read bit loads the class and the bitmap,
  both after correction.
