Reference models
----------------

The Python package ``model`` defines the cells that the segmenter must
produce and rebuilds packets the way the far end does. It uses only the
Python 3.11 standard library. The packer model is the definition of the
cells: for a given packing order of each queue, every cell the RTL emits must
equal the model's cell bit for bit. The far-end model takes a captured cell
stream and tells you which packets reached which cards, and which were lost,
duplicated, reordered or corrupted.

Running a check
^^^^^^^^^^^^^^^

A testbench run writes the cells it receives, in arrival order, to a cell
file. You check that file against the case that drove the run:

.. code-block:: sh

   python3 -m model.check --case tests/cases/short_mix.case --cells build/tb/short_mix.cells

The command runs the bit-exact check and the delivery check, prints each
fault it finds and ends with ``N passed, N failed``. It exits with a nonzero
status when either check fails, when no cell was captured, or when a file
cannot be read or has a line it cannot parse.

A cell file has one cell per line as 144 hex digits, header first. Text
after ``#`` is a comment. The capture must begin at a core reset, because
every queue is then expected to start at sequence 0 with a descriptor.

You can produce the cells of an ideal segmenter, which packs the case's
packets in file order and flushes every queue at the end:

.. code-block:: sh

   python3 -m model.segmenter --case tests/cases/alternating.case --out build/models/alternating.cells

New cases are written by the generator. The three committed cases were made
by the commands at their tops.

.. code-block:: sh

   python3 -m model.stimulus --seed 4 --frames 500 --out tests/cases/long_mix.case --mix mixed

.. table:: Generator options

   ==============  ============================================================
   Option          Meaning
   ==============  ============================================================
   ``--seed``      random seed, so a case can be made again exactly
   ``--frames``    number of frames, errored frames included
   ``--out``       case file to write
   ``--mix``       frame lengths: ``short`` (64 to 128 bytes), ``max`` (2,000
                   bytes) or ``mixed`` (both, the default)
   ``--pattern``   ``random`` (the default), ``alternating`` (cards 5 and 6
                   in turn from three ports) or ``multicast_class`` (group 5
                   fed from every port at every VLAN priority)
   ==============  ============================================================

Case files
^^^^^^^^^^

A case holds the lookup tables and the frames of each port. The Verilator
testbench reads the same file, so every record is one line of fields
separated by spaces. Numbers are decimal unless the table says hex, and
lines starting with ``#`` are comments.

.. table:: Case records

   ======================================  ======================================
   Record                                  Meaning
   ======================================  ======================================
   ``G group class bitmap``                group table entry, bitmap as 16 hex
                                           digits with bit ``c`` for card ``c``
   ``A address u|m dest``                  address table entry, address as 12
                                           hex digits, dest a card (``u``) or
                                           a group (``m``)
   ``M pcp class``                         class map entry
   ``F port gap_ns frame``                 a good frame in hex, destination
                                           address through FCS
   ``E port gap_ns kind frame``            an errored frame (``fcs``, ``runt``,
                                           ``long`` or ``rxer``) that the port
                                           must drop
   ======================================  ======================================

``gap_ns`` is the idle time on the port before the frame, preamble not
included. The frames of one port are sent in file order. ``read_case``
refuses an ``F`` frame that is shorter than 64 bytes, longer than 2,000 bytes
or has a bad FCS, and an address that names a group with no ``G`` record.

``expected_packets`` applies the lookup to the committed frames. A unicast
packet takes its class from the class map at its VLAN priority (0 when the
frame is untagged), and a multicast packet takes its group's class. The
models take classes 0 to 2. The generator writes the class map of the
specification (Traffic classes), and its random pattern gives groups 3, 200
and 1023 the classes 0, 1 and 2. An
address that is not in the table is a miss and the frame is dropped.
``port_seq`` counts the committed frames of each port modulo 4096, misses
included, and errored frames are not counted.

Checking rules
^^^^^^^^^^^^^^

The bit-exact check splits the cells into queues (group, or card and class).
For each queue it reads the packing order and the flush points out of the
captured stream, using the descriptors and the pad cells, packs them again
with ``QueuePacker`` from the first captured sequence, and compares every
cell. A packet whose tail is still in residue at the end of the capture is
completed with zero bytes, which never reach a compared cell. Parsing starts
again at the next descriptor start after a sequence jump or a bad descriptor.
A group whose class is changed between packets starts a new run at that cell.

The delivery check runs the far-end model over the cells and matches every
packet copy it delivers with the sent packets by card, port and
``port_seq``.

.. table:: Delivery results

   ==============  ============================================================
   List            A copy is listed when
   ==============  ============================================================
   ``lost``        it was sent to the card and never delivered
   ``duplicated``  it was delivered to the card more than once
   ``reordered``   it arrived after a later packet of the same port, card and
                   queue
   ``corrupted``   its frame differs, its FCS is bad, one of its cells failed
                   the header check, or it came on the wrong queue or class
   ``unexpected``  it was never sent to that card
   ``withheld``    it is a multicast copy for a card that was down
   ``errors``      the far end saw a fault in the cell stream itself
   ==============  ============================================================

``ok`` is true when every list except ``withheld`` is empty. Order is
checked per queue because cells of different queues of one port are
scheduled independently and can legally pass each other.

The far end treats these cases specially:

- A cell with a bad header check is dropped, unless its queue expects
  exactly that sequence. In that case its bytes are used and every packet
  that touches it is reported as corrupted.
- A sequence gap drops the queue's partial packet, and parsing resumes at the
  next cell with ``first_valid``. A sequence behind the expected one is a
  duplicate and the cell is dropped.
- A descriptor start in the header that does not match the stream drops the
  partial packet and resynchronizes at the stated start.
- After ``CARD_DOWN`` for a card, multicast copies for it are withheld and
  its unicast queues may skip sequence numbers, because the scheduler
  discards their queued cells. ``SYNC`` marks every card up.
- After a ``SYNC`` with restart set, a queue whose next cell has sequence 0
  is taken to have been restarted by a core reset. A ``SYNC`` without it
  leaves the sequences running.
- A ``SYNC`` of the current epoch with no data cell since the last one is a
  copy. It is counted in ``sync_copies`` and acts like the first. A copy may
  set the restart flag that the epoch's first ``SYNC`` did not carry, which
  happens when a core reset sends a ``SYNC`` of the same epoch as the one
  before it. A copy without the flag after a ``SYNC`` with it is an error.
  Other ``SYNC`` cells are counted in ``syncs``.
- ``restarted`` is the flag that the far end's credit messages carry. It is
  set once a ``SYNC`` of the current epoch has carried restart, and a
  ``SYNC`` of another epoch sets it to its own restart flag.
  ``make_credit`` and ``parse_credit`` build and read the 8-byte credit
  message.

Python interface
^^^^^^^^^^^^^^^^

Other tests import these names. ``kind`` is ``'unicast'`` or
``'multicast'`` everywhere, and header flags are returned as booleans.

.. table:: model.crc and model.cellmodel

   ====================================================  ==========================================
   Name                                                  Returns
   ====================================================  ==========================================
   ``crc8(data)``                                        header check of ``data``
   ``crc32_fcs(frame_without_fcs)``                      the 4 FCS bytes in wire order
   ``Packet(frame, port, port_seq, multicast)``          a frame from destination address to FCS
   ``descriptor(packet)``                                the 4 descriptor bytes
   ``make_header(type, cls, queue, sequence, ...)``      8 header bytes with the check byte, the
                                                         arguments ending ``first_valid, first,
                                                         pad, fill``
   ``parse_header(header)``                              a dict of the same fields and ``hec_ok``
   ``QueuePacker(kind, queue, cls, sequence=0)``         a packer for one queue
   ``QueuePacker.add_packet(packet)``                    the full cells the packet completes
   ``QueuePacker.flush()``                               zero or one pad cell
   ``QueuePacker.residue``, ``.sequence``                residue bytes and next sequence
   ``pack_queue(kind, queue, cls, events)``              cells for packets and ``'flush'`` events
   ``make_control(opcode, card, epoch)``                 a 72-byte control cell
   ``entry_of(kind, queue, cls)``                        residue entry number
   ``bank_of(entry)``, ``row_of(entry)``                 bank and row of an entry
   ``residue_entry(residue)``                            the 512-bit entry as an integer
   ``residue_from_entry(value)``                         residue bytes of an entry
   ====================================================  ==========================================

``QueuePacker`` also takes ``residue=`` to start from a given residue, and
``discard_residue()`` empties it the way a double-bit error does.

.. table:: model.reassembly and model.stimulus

   ====================================================  ==========================================
   Name                                                  Returns
   ====================================================  ==========================================
   ``FarEnd(groups)``                                    a far end with the group bitmaps
   ``FarEnd.receive(cell)``                              nothing, takes one cell
   ``FarEnd.delivered(card)``, ``.withheld(card)``       packets in arrival order
   ``FarEnd.errors``                                     stream faults as text
   ``SentPacket(packet, kind, dest, cls)``               a packet as its port sent it
   ``check_delivery(sent, cells, groups)``               a ``Report``
   ``check_cells_bit_exact(cells)``                      differing cells as text
   ``write_case(path, case)``, ``read_case(path)``       a ``Case``
   ``expected_packets(case)``                            ``SentPacket`` list in sending order
   ====================================================  ==========================================

A ``Case`` has ``groups`` (group to bitmap, the form that ``FarEnd`` and
``check_delivery`` take), ``group_class``, ``addresses`` (address as an
integer to kind and destination), ``class_map`` and ``frames``. Each frame has
``port``, ``gap_ns``, ``data`` and ``error`` (``None`` for a good frame).
