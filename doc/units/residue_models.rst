Residue store models
--------------------

Two Murphi models in ``model/murphi`` check the residue store and its two
packers before the RTL is written. Both place every entry in one bank, so
every read and write of the two packers meets on one read port, one write
port and one write buffer. Entries 1029 and 1032 are unicast and entries 6
and 9 are multicast.

The models hold no class. A unicast entry of class 2 (1,152 to 1,215) lies
in the same three banks and follows the same rules as one of class 0, so
entries 1029 and 1032 stand for any two unicast entries of one bank, and
the third class changes neither model. Run again for the three-class image
(``runs/three-classes``), they gave the state counts of release 1.0 (54,916,
1,035,321 and 1,119,665 states).

``residue_protocol.m`` treats the packers and the bank as agents that
exchange messages: requests from the arbiter and the scanner, reads and
their data, writes and their completions. Reads are served unicast first,
and only while no write of their entry is pending on the reading packer's
side. The bank applies writes with the write buffer rules. Every message
that arrives where its receiver does not expect it is an error.

``packer_pipeline.m`` steps both packers one clock cycle at a time through
stages R, L1, L2 (the block RAM read latency of 2), D, S, E and W, with the
in-flight compare, the bank arbitration, the refusal of a read whose entry
is buffered, and the two-entry write buffer. A block RAM read of a row that
is written in the same cycle returns undefined data, which fails the check
if it reaches S.

Running the models
^^^^^^^^^^^^^^^^^^

You run them with ``make -C model/murphi``. The verifiers are built in
``build/murphi`` and run on one core each with a limit of 300 s. A run that
times out fails. The pipeline model runs in two configurations.

.. table:: Model configurations

   ==============  ==================  ===================  =================
   Run             Unicast entries     Multicast entries    Requests per run
   ==============  ==================  ===================  =================
   protocol        1029                6, 9                 3 and 3
   unicast_pair    1029, 1032          6                    3 and 3
   multicast_pair  1029                6, 9                 2 and 4
   ==============  ==================  ===================  =================

Each run is a bounded sequence of requests that starts from reset. When
every request has been written back, the model returns to the reset state.
Every request can arrive in any cycle in which its packer takes one, so
flush requests arrive as often as packets.

``make -C model/murphi mutant`` runs the plan as written in both models and
eight planted bugs, and passes only if each of the ten runs yields a
counterexample.
``make -C model/murphi cases`` runs them again, with two witness runs, and
rewrites ``tests/cases/residue_counterexamples.txt``.

Checks
^^^^^^

.. table:: Properties checked

   ==========  ==============================================================
   Property    Check
   ==========  ==============================================================
   ownership   every block RAM write and every buffer entry comes from the
               packer that owns the entry
   data        every request starts S (or merges) from the newest residue of
               its entry, and the block RAM holds the newest residue of
               every entry when the store is idle
   order       cells of an entry carry contiguous sequence numbers
   ports       at most one read and one write reach the bank in a cycle
   deadlock    no reachable state in which requests are pending and nothing
               can move, and (protocol model) the idle state can be reached
               from every state
   ==========  ==============================================================

Residue content is abstract. The pipeline model keeps, for every copy of a
residue, the number of merges it is behind the true residue. The protocol
model keeps a version number beside a ghost copy of the true residue. A
sequence number travels with its residue, so a stale copy fails the data and
order checks together.

Rules the models add
^^^^^^^^^^^^^^^^^^^^

The following rules are not stated by the packer stages or the store
description. The RTL must follow them, because the models check the design
only with them.

#. The in-flight compare at R covers stages L1, L2, D, S, E and W. A request
   in W counts as not written back in the cycle of its write, and so does a
   multicast request held in W.
#. A request that matches takes the residue of the youngest match. If that
   match is in E, its residue is final and is taken at once. If it is in W,
   the request stays in R until W has left and then reads, because the store
   has taken the write but the queue-state table gets it only as W leaves.
   Otherwise it is forwarded when the match leaves S.
#. A request that matches nothing reads the block RAM in the cycle it leaves
   R, and it leaves R only if the write buffer holds no write of its entry at
   the start of that cycle, including an entry that drains in that cycle.
   Otherwise it stays in R. A read never takes a copy from the buffer or from
   a write applied in the same cycle.
#. Read data is held in the request's own pipeline register from the cycle
   it returns. The bank's read output is shared with the other packer and
   holds only until the next read of the bank, so it must not be sampled
   later.
#. A multicast write that the buffer cannot take holds E and W, and S, D, L2,
   L1 and R hold behind them. A packet holds S for three beats (a 64-byte
   frame with its descriptor), and a flush for one.
#. A multicast read that meets a unicast read retries in every following
   cycle until the read path is free. The models hold one bank, so their
   bank read port stands for the read path that the two packers share. A
   read refused by rule 3 waits in R in the same way. A request that matches
   in flight issues no read and is not held.
#. The queue-state entry (sequence, fill copy, age) is read, compared and
   forwarded with the residue, and is written as W leaves.
#. Every multicast write enters the write buffer as it leaves E, in order.
   The buffer writes its oldest entry to the block RAM in every cycle in
   which the unicast packer does not write the bank. A multicast write stays
   in E while the buffer is full after the drain of that cycle.

Findings
^^^^^^^^

The plan as written fails. When the write buffer holds a multicast write and
the unicast packer stops writing the bank, the buffer drains and the next
multicast write goes straight to the block RAM in the same cycle. Two writes
then reach one write port. If the RTL let the direct write win instead, an
older buffered copy of the same entry would overwrite it later and lose the
residue. Both models show the fault (cases ``protocol_plan`` and
``pipeline_plan``). Rule 8 is the fix. With it, both models pass.

Three of the planted bugs mark hazards that the RTL can easily reintroduce.
An in-flight compare that leaves out L1 and L2 reads an entry behind a
request of the same entry that is still waiting for its own read data
(``pipeline_compare_skips_latency``). A compare that looks only at L1
reads an entry whose last request is in L2 (``pipeline_compare_nearest``). A
compare that leaves out W reads a unicast entry in the cycle its write
reaches the block RAM and gets undefined data
(``pipeline_compare_skips_write``).

Rule 3 replaces a search of the write buffer and of the writes applied in
the same cycle, from which an earlier store forwarded the newest copy over a
2,304-bit path. With the refusal a read never meets a write of its row, and
after the in-flight compare the block RAM is its only source. A multicast
read served while its entry is buffered merges a stale residue
(``protocol_skip_buffer``) or reads undefined data
(``pipeline_skip_buffer``). A first version of each model forwarded residue
only from S, and a request that matched an entry already in E or W waited
forever. Rule 2 came from that.

The packer keeps no residue in W. Without the hold of rule 2 a request
whose youngest match is in W reads the entry in the cycle of its write and
gets undefined data (``pipeline_read_beside_write``). In the RTL the same
read would also take the queue state before W writes it.

Every counterexample and two witness traces (both packers writing the bank
in one cycle, and a full write buffer) are kept as directed cases for the
residue store testbench.

Directed cases
^^^^^^^^^^^^^^

``tests/cases/residue_counterexamples.txt`` is generated from the model
traces. Each case starts with ``case NAME`` and ends with ``end``. Each line
between is ``CYCLE UNICAST MULTICAST``, counted in cycles from the end of the
reset sweep. A request is ``-`` for none, ``ENTRY:BYTES`` for a packet with a
frame of that many bytes, or ``ENTRY:flush``. The testbench presents each
request to its packer in that cycle and holds it until the packer takes it.
Cases from the protocol model keep the order of the requests but not their
timing. Every case must end with no lost, repeated or reordered cell.

Limits of the models
^^^^^^^^^^^^^^^^^^^^

The models are cut down to finish within 300 s each. They leave out the
following:

- Runs longer than three requests per packer (four multicast requests in
  ``multicast_pair``), which exceeded 300 s in both pipeline configurations.
- More than three entries, other banks, and rows of different entries that
  collide only by address.
- Residue bytes, fill counts, padding, cell cutting and packets longer than
  three beats. Every packet emits exactly one cell.
- SECDED errors, the corrected write-back and the error injection.
- The age table, ``FLUSH_AGE``, ``FLUSH_LEVEL`` and ``FLUSH_GAP``, the reset
  sweep and group table writes.
- Starvation. The models check that the store can always drain, not that a
  multicast read, a refused read or a buffered write gets its port within a
  bound.
