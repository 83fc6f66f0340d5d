Protocol models
===============

The reorder and write command protocol was checked in two Murphi models before the scheduler RTL was written. The
message model (``model/rob_link.m``) follows one link from the peer's framer to the egress, with a lossy wire,
window reports, resends, skips and a link restart. The pipeline model (``model/rob_sched.m``) steps the scheduler
cycle by cycle, with its tables, the command stages to the banks, the read path and the egress credits. Both are
run by ``make model`` with rumur 2025.02.02 (Debian package ``rumur``). The verifiers use two threads. Their output
goes to ``build/model/``.

Size
----

Both models use the smallest size at which requests collide. Sequence numbers are taken modulo 16 with a window of
four, and a flit of sequence s lives in slot s mod 4. Sixteen is the smallest modulus that leaves room for a
sequence ahead of the window as well as behind it. Every sequence of a port is stored relative to the port's order
pointer, so one state stands for all sixteen rotations. The arithmetic still wraps, and wrapped states are reached.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Ports
     - one full link, one port that only competes for the egress
     - one full port, one port that only competes for the egress
   * - Window, sequence modulus
     - 4, 16
     - 4, 16
   * - Wire
     - one flit in flight, one window report in flight
     - not modelled (flits arrive at the write queue)
   * - Write queue
     - 2 entries
     - 4 entries, shift register, popped by ``wr_pop_q``
   * - Announcement stages
     - none (announce is one message)
     - 2
   * - Command path
     - 2 commands in flight, in order
     - stages at edges 1 and 2, request register at 3, SRAM at 4
   * - Read path
     - read lands with the command
     - SRAM at edge 4, gather at 5 and 6, merge at 7, egress at 8
   * - Egress credits
     - 2
     - 2 (standing for the ten entries)
   * - Link restarts
     - one
     - next-expected write and enable changes in any cycle

Properties
----------

Both models check the same four properties. A message or bank access that the receiving state does not expect
ends the run with an error.

- Ownership: a slot holds at most one flit that is owed a read, and a write never lands on such a slot.
- Data: the flit read for sequence s is flit s. Flits carry a ghost generation that changes at a link restart, so
  a flit of the old link is told apart from the new flit with the same sequence.
- Order: the sequences delivered by a port are consecutive, apart from accepted skips and a next-expected write.
- Progress: from every reachable state the link (or the pipeline) can drain. In the message model this means that
  every flit sent has been delivered or skipped. The message model also fails on a state with no enabled rule.

The pipeline model adds these checks:

- A bank never sees a read and a write in one cycle.
- A write is deferred at most once.
- The write queue (depth 4) never overflows while flits arrive at most once every four cycles.
- At edge 4 the write queue pops exactly when a command is at the bank, and the head is the flit of that command.
- The egress buffer never overflows, and credits are conserved.

Rules of the specification
--------------------------

The models had to settle the points below. Each is a rule of the specification.

- A head announcement is deferred when its port is granted a read in that cycle, whatever its outcome would be.
  The arbiter then does not depend on the window and resident checks of the same cycle. The deferred
  announcement issues in the next cycle and is checked against the tables as they stand in that cycle.
- A skip is refused as "being written" only when a write (not a drop) of the same sequence issues for that port in
  the same cycle. The design refuses it for a write of any sequence of that port in that cycle, which adds
  refusals that software retries but accepts no skip that the model refuses.
- A grant clears the resident bit in its cycle. A write of sequence s + 4 into the same slot can issue in the next
  cycle, and it reaches the bank one edge after the read.
- A next-expected write clears the row. Writes still in the command stages land in the bank, but their flits are
  never read, so they are not owned. Reads granted before the write keep their flits.
- A disabled port drops every waiting announcement, one a cycle, and the drops pop the write queue at the normal
  timing.
- After a link restart the receiving port is enabled only once the write queue has drained and no flit sent before
  the peer's disable can still arrive. The peer's framer is enabled only once no window report sent before the
  receiving port's next-expected write can still arrive. The write queue drains within about ten core cycles of
  the disable, and the lane buffers and checker add well under a microsecond to the link latency. The
  integration notes give both waits in the restart procedure.
- Software resends only flits sent since the last ``TX_NEXT_SEQ`` load.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``rob_link.m``
     - 1,960,714
     - 11,553,137
     - 51 s
     - no error, liveness proved
   * - ``rob_sched.m``
     - 390,637
     - 3,976,020
     - 45 s
     - no error, liveness proved

With the rules above, no counterexample was found against the design. The cases below came up while the models
were built. Each becomes a testbench run.

Cases
-----

**Old flit after a link restart.** The peer sends flit 0 and it is still on the wire. Both ends are disabled,
``RX_NEXT_SEQ`` and ``TX_NEXT_SEQ`` are written with 0, and the receiving port is enabled. The old flit 0 passes
the checker, falls in the new window, is written and is read as the new flit 0 (wrong flit delivered). The rule
above on enabling the receiving port covers it. The ``registers`` run restarts a link with a flit in flight at the
disable.

**Old announcement after a link restart.** Flit 0 enters the write queue and is not yet issued. Both ends are
disabled and written with 0, and the receiving port is enabled before the scheduler has dropped the waiting
announcement. The scheduler issues it as a write in the new window, and the old flit is delivered as the new flit
0. The same rule covers it. The ``registers`` run re-enables the port as early as the register path allows after a
disable with the write queue full.

**Deadlock after a link restart.** The link is restarted with both sequences written to 4. A window report sent
before the restart (window 0) reaches the re-enabled framer, and software resends sequences that were not sent
since the load. Later losses and skips leave next expected one past the framer's transmit sequence. The framer
holds every new flit, and no rule is enabled. With the rule on enabling the framer and the rule on resends in
place, the case no longer occurs. The ``resend`` run
resends only sequences sent since the load, and the ``registers`` run checks that the framer sends nothing until a
fresh alignment marker has arrived.

**Announcement outliving a wrap (model only).** With arbitrary delays, flit 0 waited in the write queue while
software skipped sixteen sequences, and it was then written as the new flit 0. In the design an announcement issues
within a few cycles, the gap timeout (``GAP_TIME``, reset 1024 cycles) is far longer, and the window is 256 of
65,536 sequences. The message model therefore lets software resend or skip only when the link is quiet (the framer
has filled its window, and the wire, write queue and command path are empty).

We also ran three broken variants once, in ``build/model/``, and each was caught. With the deferral limit removed
from the arbiter's eligibility, the pipeline model reported "write deferred twice" after 13 cycles (130,578
states). With the resident check removed at issue, a duplicate of flit 1 arriving four cycles after the original
gave "resident slot overwritten" (100,569 states). With software resend and skip removed, the message model
reported the liveness property violated after three lost flits (505,346 states). The first two become the
``order`` run (in-phase writes with a read of the same port) and the ``reorder`` run (back-to-back duplicates).

What the models leave out
-------------------------

- Two full ports ran past five minutes in both models (the message model had passed 12 million states with a wire
  of two flits and a write queue of four). The second port is therefore reduced to its reads. It is granted by the
  arbiter whenever it is said to have its next flit resident, and its flits take egress credits and buffer entries.
  The ports share nothing else, so the first port stands for both.
- The message model has one flit on the wire and a two-entry write queue. The pipeline model covers the full queue
  depth and the announcement timing.
- In the pipeline model, flits arrive as offsets of -1, 0, 1, 2 and 4 from next expected. This gives flits behind
  the window, in the window, duplicates, and flits ahead of the window that alias a resident slot. The
  next-expected write loads next expected plus four, so every slot aliases an old sequence.
- A resend held ahead of the window is never reached, because software resends only flits already sent. A held
  resend occupies the resend slot until the window reaches it, and only a port disable frees it earlier.
- The transmit queue, the replicator and its credits, lane deskew, CRC and framing errors are not modelled. A
  corrupted flit is a lost flit. Gather timing is fixed, so the gather stages are a delay line.
- The order check is made where the flit leaves the bank (message model) or at the grant (pipeline model). The
  read path after that point is a fixed delay line, so the order does not change after it.
