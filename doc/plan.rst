Corduroy-ROB plan
=================

Corduroy-ROB is the die-to-die activation multicast and reorder block of the training accelerator. A die carries
two of them, one on each die-to-die edge, and each serves eight links to peer dies that run data-parallel
replicas. In the transmit direction the block takes microbatch tensor chunks from the compute fabric on one
512-bit AXI4-Stream and sends each chunk to the links named in its replica map. In the receive direction it
deskews the eight lanes of each link, checks the flits, puts them back in sequence order per link, and delivers
them on two 512-bit AXI4-Stream egress ports.

The block is built in ASAP7 at a 1.475 GHz core clock, in two levels:

* ``rob_port``, the port partition, hardened once and placed eight times (``u_port0`` to ``u_port7``), 38,271
  cells each at the first synthesis
* ``rob_top``, with the 16 SRAM macros, the shared logic and the eight partitions, about 82,000 cells of its own
  at the first synthesis

We had estimated 36,000 cells for the partition and 38,000 for the top's own logic. The partition's estimate is
corrected to its measured count, 37,386 cells at ``EB_DEPTH`` 16 after the clock-gated PHY word register (sign-off
of run 018). ``EB_DEPTH`` stays at 16, because the outline was frozen for 68% utilization at that count, and a
depth of 8 would leave the partition near 61% and cut the tolerated lane skew from 12 words to under 4. The top came out at more
than twice its estimate. The register block alone takes about 16,000 cells, and the resident bitmap, the gather
buses and the egress buffers make up most of the rest. That is about 388,000 cells placed in all. What the ports
and registers do is specified in the interface document, and the chip-level view is in the integration notes.

Function
--------

Link format and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flit is 64 bytes, sent as two 256-bit words over eight 32-bit lanes, each lane with a 4-bit marker code. The
flit carries a per-link sequence number, a stream, the sending replica, a last-flit bit, 56 bytes of payload and a
CRC-32. The bit layout, the marker codes and the CRC are given in the interface document, section Link format.

The peer at the other end of every link is the same block, so both directions use the same flow control. The
reorder storage holds 256 flits per link, in slot ``sequence mod 256``, so a receiver can accept sequences from
its next expected one up to 255 beyond it. This span is the window. Every alignment marker carries the sender's
next expected sequence, and a framer sends a new flit only while its sequence is within the window its peer
last reported. A receiver therefore never sees a flit it cannot store unless the peer misbehaves, and such a flit
is dropped and counted.

The window costs no throughput while the receiver keeps up. Markers are at most ``ALIGN_INTERVAL + 1`` words
apart, which is at most 256 words or 128 flits with the largest setting. A sender is thus at most about
130 flits ahead of the window it last heard, well short of 256. The window fills only when the egress side of
the receiver is held off, which is its purpose.

Flits lost on the link (a CRC error, a lane reset) leave a gap. The receiver reports a gap that lasts longer than
``GAP_TIME``, and software then either resends the flit or skips its sequence. A resend keeps its original
sequence, which is why flits can arrive out of order and why the reorder storage exists. The interface document
gives the exact rules for the resend slot, stale resends and skips.

Rates
~~~~~

The lanes run at 700 MHz ±300 ppm, so at most 700.21 MHz. Against the 1,475 MHz core clock a link carries at most
700.21 / 1,475 = 0.475 words per core cycle in each direction. A flit is two words, so a link carries one flit
every 4.21 core cycles, and eight links bring at most 8 × 0.2375 = 1.90 flits per cycle into the reorder storage.
The same figure bounds what the eight transmit queues can drain.

The egress side delivers two flits per cycle, one on each egress, while ports mapped to each egress have their
next sequence resident. One port delivers at most one flit per cycle, because its SRAM pair is single ported.
This lets the egress drain a backlog faster than the links fill it.

The ingress accepts one beat per cycle while every port in the beat's map has a transmit credit. Since a port
drains one flit per 4.21 cycles or more, one beat per cycle is sustained only while maps average no more than 1.9
ports per beat and no port appears in more than one beat in 4.21. A broadcast to all eight ports runs at
one beat per 4.21 cycles. The throughput workload therefore interleaves chunks on rotating one-port and two-port
maps (1.5 ports per beat on average) with the PHY model raising ``tx_ready`` at the lane word rate.

Port partition
--------------

The partition contains eight lane receivers (``u_lane0`` to ``u_lane7``), the deskew unit (``u_deskew``), the
flit checker (``u_check``), the write queue (``u_wrq``), the transmit queue (``u_txq``) and the framer
(``u_framer``). Every core-side output leaves a flop and every core-side input enters a flop, so the paths across
the partition boundary are short and budgeted as in section Port budgets.

Lane receive
~~~~~~~~~~~~

Each lane receiver (``rob_lane_rx``) has a clock mux at its root (``u_clk_mux``), a reset synchronizer
(``u_rst_sync``), an input capture register on the lane clock, and an elastic buffer (``u_buffer``) of
``EB_DEPTH`` entries of 36 bits, each entry behind its own clock gate. The lane writes every word it receives. The
write pointer crosses to the core domain as a Gray code through a two-flop synchronizer. The core reads the
storage words through a mux selected by its read pointer and qualified by the synchronized write pointer. The
read pointer stays in the core domain, since nothing on the lane side uses it. The Gray pointer is
``log2(EB_DEPTH) + 1`` bits wide (5 bits at depth 16) and needs a power of two, so depths 4, 8 and 16 are
supported and any other depth stops elaboration. ``EB_DEPTH`` is a parameter of ``rob_port`` only, and the
hardened partition is built at 16.

The core reset reaches the lane side as a level through a two-flop synchronizer, and the lane side holds its write
pointer while either reset is asserted. The lane side's held level goes back to the core side the same way, and
the core side holds its read pointer while either its own reset or that level is asserted. Either reset thus
resets both pointers, and a core reset alone cannot release the read pointer while the synchronized write pointer
still shows the old stream. The buffer restarts only when both sides are out of reset.

Overflow is detected in the core domain and takes the port out of alignment like a framing error.

The tolerated skew follows from the synchronizer latency:

* A word written on the latest lane is readable in the core domain only after its write pointer has passed two
  core flops, up to three core cycles (2.0 ns) or about 1.4 lane words, and it is popped at the next edge. Every
  buffer thus holds about two words at zero skew.
* The overflow check sees the write pointer just as late, so an overflow can run up to two words before it is
  seen. Those two words are held back as well.

The tolerated lane skew is therefore ``EB_DEPTH`` minus 4 words: 12 words (17.1 ns) at depth 16, 4 words
(5.7 ns) at depth 8, and none at depth 4. The planned depth is 16.

Deskew
~~~~~~

After a lane reset, a core reset, an overflow or a framing error the port is out of alignment and hunts. Each
lane reads its buffer until an alignment marker is at its head and stops there. When all eight hold one, they are
popped together, their lane and ``8'hA5`` fields are checked in the next cycle, and the port shows aligned one core
cycle after the pop. A lane gives up its marker and hunts again after ``2 × EB_DEPTH − 4`` core cycles (28 at
depth 16, about 13.3 lane words, just over the tolerated skew of 12 words), or as soon as its buffer shows
``EB_DEPTH − 1`` words to the core side, whichever comes first. The count covers a marker lost on another lane,
which would otherwise leave the lanes holding theirs until they overflow, so that the port aligns one marker
interval apart and fails every CRC. The buffer level covers a lane that reaches its marker with words already
behind it, as after a give-up while another lane of the port was in reset. Either way the lane lets the marker go
before its buffer fills and overwrites it, and no overflow is counted.

Once aligned, one 256-bit word with its 32 marker bits is popped in each core cycle in which all eight buffers
hold a word. The receive path never stalls.

Flit checker
~~~~~~~~~~~~

The checker joins a start word and the data word after it into a flit, checks the CRC with a pipelined XOR tree,
and decodes the sequence, stream and replica fields. A flit with a bad CRC is dropped and counted. Marker codes are
checked on every word, and framing errors are counted and take the port out of alignment. Good flits go to the
write queue while the port is enabled. The peer window is decoded here from the markers.

Write queue
~~~~~~~~~~~

The write queue is a shift register of four entries of 512 bits plus the sequence number. Each entry is
announced once, in order, on ``wr_valid`` and ``wr_seq``. The head drives ``wr_data`` straight to the port's SRAM
pair, and the top pops the head when it has written or dropped it.

An entry stays in the queue from its announcement until the pop. With a boundary flop at each side, three
register stages from the port to the scheduler and two back, that is about nine cycles, including one cycle of
write deferral (section Scheduler). At one flit
per 4.21 cycles no more than two entries are occupied, and the crossing's jitter can bring one flit a cycle or
two early. Four entries cover a residence of up to 4 × 4.21 = 16.8 cycles, about twice the estimate. The queue
cannot overflow, and an assertion checks this.

Transmit queue and framer
~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit queue holds four flits from the replicator and returns a credit on every pop. Beside it, a one-flit
resend slot with its own credit takes resends. The framer tags each new flit with the port's next transmit
sequence, keeps the sequence of a resend, computes the CRC, and sends the two words when ``tx_ready`` allows. It
holds a new flit outside the peer's window, sends a resend ahead of queued flits, and sends idle words when it has
nothing else. Every ``ALIGN_INTERVAL`` words it sends an alignment marker carrying ``rx_next_seq``, the
scheduler's next expected sequence for this port.

``tx_ready`` drives only the enables of eight clock gates, one for each 32-bit lane of the PHY word register, and
the skid register's state is kept as a toggle behind the first gate and its copy on the free clock. With a mux
select on every bit, the pin had a buffer tree of about 260 loads behind it, and the partition's slow timing view
asked 166.8 ps of setup and 61.8 ps of hold (run 010), more than the PHY's input window left at the top (run 013).
Behind the gates the view asks 51.1 ps and 16.2 ps (runs 014 and 018).

The queue depth covers the credit loop. A credit leaves the replicator with the beat, which passes two spine
stages and the partition's input register to the queue. The entry is stored, gets its body CRC and is sent as two
words, and the credit pulse comes back through the partition's output flop and two stages. A credit spent in
cycle 0 is usable again in cycle 10 when the flit is sent at once. Four credits cover 4 × 4.21 = 16.8 cycles at
the drain rate, so the queue keeps the link busy. The exact credit timing at the partition boundary is in the
interface document, section Ports of rob_port.

Top
---

Replicator and spine
~~~~~~~~~~~~~~~~~~~~

A two-entry register slice takes the ingress beat at the middle of the north edge, so ``ing_tready`` comes from a
flop and does not depend on ``ing_tdest`` in the same cycle. The beat at the head of the slice leaves when every
port in its map has a credit, and goes out on a 512-bit spine east and west, two register stages each way, to the
ports' ``txf_*`` inputs. The replicator (``u_replicator``) holds four queue credits and one resend credit per
port.

Software can also send a resend through the register block. ``RESEND_DATA`` holds the flit, and a write of
``RESEND_CTRL`` asks the replicator to send it to one port's resend slot. This request takes the spine ahead of
the slice head when the port has its resend credit. The path exists because a port whose queue is held by the
window returns no queue credits. A normal beat to that port then waits at the slice head for ever, and an ingress
resend beat behind it is blocked along with every other port.

Reorder storage
~~~~~~~~~~~~~~~

Each port has a bank (``u_bank0`` to ``u_bank7``) of two ``fakeram7_256x256`` macros, ``u_sram_a`` for flit
bits 255:0 and ``u_sram_b`` for bits 511:256, each behind the ``rob_sram`` wrapper. Slot ``s`` is address ``s`` in
both. Each bank has a request register (address, chip enable, write enable) beside the macros, written only by the
scheduler's command pipeline. Write data comes straight from the port's write queue.

Scheduler
~~~~~~~~~

The scheduler (``u_scheduler``) sits at the middle and owns every bank cycle. It keeps each port's next expected
sequence and an 8 × 256 resident bitmap, set through eight write ports and cleared through two read ports.

Announcements from all ports pass the same three register stages to the scheduler. The last stage sits at the
scheduler, because the window check and the resident lookup behind it fill the cycle. The write or drop command
for an announcement issues when it is at the head for its port. At issue the scheduler checks the window and the
resident bit as they stand in that cycle, including bits set by earlier write commands and cleared by earlier
reads. This is what catches a duplicate announced while its original is still in flight. The command writes the
slot and sets its bit, or drops the flit as a duplicate or as out of window. Every command pops the write queue.

Each egress has a round-robin arbiter over the ports that ``EGRESS_MAP`` gives it. A port is eligible when it is
enabled, its next expected slot is resident, the egress has a credit, and it has no write that was already
deferred once. A grant reads the slot, clears its bit, advances next expected and spends a credit.

A bank takes a read or a write in a cycle, never both. A port's write command takes its bank in the issue cycle,
unless the arbiter picks the same port for a read in that cycle. The read then goes and the command issues in the
next cycle, and it is not deferred again. A drop command is deferred the same way, so the arbiter does not depend
on the outcome of the checks in the same cycle. Every write thus waits at most one cycle, and the write queue
depth above already counts that cycle. Giving writes the priority instead would cost throughput when flits arrive
in phase on all ports of one egress. Once every 4.21 cycles no port would then be eligible, and the egress would
fall to about 0.76 flits per cycle.

Command timing
~~~~~~~~~~~~~~

Every bank sees the same number of registers between the scheduler and its request register, and between its
SRAM and the egress register, whatever its distance from the middle. Inner columns get pad registers. Counting
from a grant or a write issue in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - 1, 2
     - Command stages. ``wr_pop`` is raised from stage 2.
   * - 3
     - Bank request register.
   * - 4
     - SRAM access. A write takes ``wr_data`` here, on the edge the partition shifts its write queue.
   * - 5, 6
     - Gather stages.
   * - 7
     - Merge at the middle.
   * - 8
     - Egress register, which writes the egress buffer.
   * - 9
     - The egress registers the pop as its credit return.
   * - 10
     - The egress credit is usable again (for a flit that leaves at once).

From the bank request register to the egress register is five cycles, which meets the latency target. A
slot can be read no earlier than the cycle after its write issues, so its read reaches the SRAM one edge after the
write.

Read crossbar
~~~~~~~~~~~~~

Each half of the strip (west ports 0 to 3, east ports 4 to 7) has a 512-bit AND-OR gather bus per egress
(``u_gather``). The banks of columns 0 and 1 (6 and 7 in the east) are ORed into gather register 1 at column 1
(6). The banks of columns 2 and 3 (4 and 5) go into a pad gather register at column 3 (4), and gather register 2
at column 3 (4) ORs the two. The merge register at the middle ORs the west and east buses of each egress. Every
bank's data thus passes exactly two gather registers, with the port number and a valid bit beside it. Without the
pad registers, port 0 granted in one cycle and port 2 in the next would meet in the same gather register and one
flit would be lost.

Egress buffers
~~~~~~~~~~~~~~

Each egress (``u_egress0``, ``u_egress1``) has a buffer of ten entries of 512 bits plus ``tid`` and ``tlast``,
written from the egress register. The scheduler grants only against a credit of the egress. From the table above
a credit spent in cycle 0 is usable again in cycle 10, so ten credits are in flight when the egress grants every
cycle, and ten entries hold them all. The credit return leaves a register at the egress rather than the handshake,
because ``egrN_tready`` arrives late in the cycle from the north edge and the scheduler is 300 um away. With eight
entries, an egress would grant only 8 times in 10 cycles, 1.6 flits per cycle for the two.

Completion counters
~~~~~~~~~~~~~~~~~~~

Each of the 16 replicas has a 32-bit counter. Every flit that leaves an egress adds one to the counter of its
replica field, and two flits of one replica in the same cycle add two. A threshold per replica sets a sticky
status bit, which can raise the interrupt.

Register block
~~~~~~~~~~~~~~

The register block is an AHB-Lite slave on ``fab_clk`` at the east end. The bus side (``u_ahb``) is in the fabric
domain, and the registers themselves (``u_regs``) are core flops. Each access crosses by a four-phase handshake
through two-flop synchronizers both ways. A fabric reset therefore leaves the settings alone, and an access while
the core domain is in reset ends with an ERROR response instead of waiting for an acknowledge that cannot come.
The interrupt is a core-domain level that reaches ``ahb_irq`` through a separate synchronizer, so it does not wait
for bus traffic.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 12 12 18

   * - clock
     - SDC name
     - source port
     - period
     - setup uncertainty
     - levels
   * - core
     - ``core_clk``
     - ``core_clk``
     - 0.678 ns
     - 20 ps
     - both
   * - lane receive
     - ``p<P>_rx_clk<L>`` (top), ``rx_clk<L>`` (partition)
     - ``pP_rx_clk[L]``, ``rx_clk[L]``
     - 1.428 ns
     - 40 ps
     - 64 at top, 8 per partition
   * - fabric
     - ``fab_clk``
     - ``fab_clk``
     - 2.0 ns
     - 60 ps
     - top
   * - test
     - ``test_clk``
     - ``test_clk``
     - 4.0 ns
     - 120 ps
     - both, shift mode only

The lane period is that of 700 MHz plus 300 ppm. Hold uncertainty is 8 ps on every clock. All pairs of different
clocks are asynchronous.

Resets
~~~~~~

``core_rst_n`` is synchronized once at the middle (``u_core_rst_sync``) and sent on a registered reset tree of
equal depth (``u_reset_tree``) to every top bank and to each partition's ``core_rst``. Each partition registers
``core_rst`` once more at its boundary. The top's own core flops take their reset from a branch with one extra
stage, so every core flop of both levels leaves reset on the same core edge.

Each lane reset is synchronized into its lane domain, and separately into the core domain, where it takes the port
out of alignment and resets the read side of that lane's buffer. How the buffer combines the two resets is given
in section Lane receive. ``fab_rst_n`` is synchronized in the fabric domain (``u_fab_rst_sync``) and resets
only the bus side of the register block.

Every functional flop has a synchronous, active-high reset, so every one can be a scan flop. ASAP7 has no scan flop
with an asynchronous reset. Only the flops of the reset synchronizers are asynchronous, and they stay out of the
scan chains.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 by case analysis, a clock
mux at every clock root selects ``test_clk``, and the shift constraints create ``test_clk`` alone. There is a mux
at the top's core and fabric roots and at every lane root inside the partitions. The partition's core clock pin has
none, because the top's mux already feeds it. Clock muxes and clock gates are kit cells behind the wrappers
``rob_clk_mux`` and ``rob_clk_gate``.

Each partition has 12 scan chains and the top 24. Sixteen top chains run through the partitions, two per
partition, and eight hold the top's own flops. Chains are built per clock domain, with a lockup latch
(``DLLx1``) wherever a chain crosses a domain or a level boundary.

Crossings and Gray buses
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - crossing
     - treatment
   * - lane write pointer to core
     - Gray code through ``rob_sync``. The storage words are a qualified crossing behind it.
   * - lane reset to core
     - ``rob_rst_sync`` in the core domain.
   * - core reset to lane, lane held level back to core
     - Levels through ``rob_sync``.
   * - register access, fabric to core and back
     - Request and acknowledge levels through ``rob_sync``. Address, write flag and write data are held stable
       under the request and loaded on an enable from the synchronized request. Read data and error are held
       under the acknowledge.
   * - interrupt, core to fabric
     - Level through ``rob_sync``.

Each bit of a Gray write pointer gets a 600 ps ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The storage words and the two reset levels of each buffer get the same bound. A word and
its pointer are written on the same lane edge, and the core uses the word only two core edges after the first
synchronizer flop sees the pointer, so the word has settled a cycle before it is read. A project script checks
that the arrival spread across the bits of each bus stays within its limit.

The register block loads the request fields in the first cycle in which the synchronized request is high, at
least two core edges after the bridge set them, and takes the access in the next cycle. That enable costs one
core cycle on every access, and the fields are never sampled while the bridge changes them. The paths from the
fabric domain into the core-side registers are bounded to one core period (678 ps). The acknowledge, read data and
error flag into the fabric domain are bounded to one fabric period (2 ns). Both drop the hold check. No multicycle
path is planned.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 24 24 20

   * - ports
     - input delay
     - output delay
     - clock
   * - lane data and markers
     - max 570 ps, min 100 ps, against the lane clock at its pin
     -
     - lane
   * - transmit data, markers, valid
     -
     - max 305 ps, min 20 ps
     - core
   * - ``tx_ready``
     - max 305 ps, min 20 ps
     -
     - core
   * - ingress and egress
     - max 340 ps, min 25 ps
     - max 340 ps, min 25 ps
     - core
   * - AHB-Lite
     - max 1.0 ns, min 100 ps
     - max 1.0 ns, min 100 ps
     - fabric

The ``tx_ready`` budget is our assumption, the PHY's mirror of the transmit outputs. Every port is driven by
``BUFx4_ASAP7_75t_L`` and loaded with 4 fF. Apart from the lane inputs, budgets count from the mean clock arrival at
the port registers.

The core-clock paths leave 678 − 20 − 340 = 318 ps inside the block for ingress and egress and 353 ps for the
transmit outputs, so the registers at these ports sit next to their pins. The partition's north-edge ports are
flop to flop with the top, over at most the SRAM height and the logic band. We split that cycle evenly after
uncertainty, 329 ps on each side, in the partition's constraints. Hold across the boundary is checked in the flat
timing of the top with the trees of both levels.

Physical design
---------------

Floorplan
~~~~~~~~~

The outline is long and narrow, 1,500 um by 250 um (6:1), between the PHY row to the south and the compute
tiles to the north. It is fixed at RTL freeze. The partition outline below comes from the first synthesis of the
partition, and the other sizes are still estimates.

* The eight partitions sit in a row along the south edge, each over its PHY, with 10 um channels between them.
  The width per partition is 1,500 / 8 − 10 ≈ 178 um. They stand on a PHY strip 2.16 um high, in which every PHY
  port of the top has its own buffer (see PHY strip below).
* Each partition must end at 68% utilization after scan, the clock tree, hold and timing repair. The scan swap
  (about 0.29 to 0.36 um² per flop), lane hold cells and repair growth add about 30%, so we size the outline at
  1.3 times the synthesized cell area over 0.68. The first synthesis gave 6,442 um² (38,271 cells), so the rows
  need 1.3 × 6,442 / 0.68 ≈ 12,316 um². The width stays at 3,296 sites (178.0 um), which gives 257 rows of
  0.27 um. With two free rows at each edge the outline is 261 rows, 178.0 × 70.47 um.
* Above each partition its two SRAMs (33.25 by 84 um) stand upright with their pin edges facing a shared bank
  channel of at most 12 um, which holds the bank request register and the first gather stage. The west macro is
  placed R180 and the east one MX, so that ``rd_out`` is at the north end of each pin edge, toward the logic band,
  and ``wd_in`` at the south end, toward the partition. A pair takes 2 × 33.25 + 12 = 78.5 um of the 188 um column,
  and the rest of the column beside it takes top logic.
* A logic band of at least 40 um above the SRAM row carries the ingress spine, the gather buses and their register
  stages. The scheduler, bitmap, egress buffers and counters sit over ports 3 and 4, and the register block at the
  east end.
* The height adds up as a 2.16 um PHY strip, 70.47 um of partition, a 24.84 um strip, 84 um of SRAM and a
  68.5 um logic band, 250 um in all. The strip between partitions and SRAMs was 27.0 um before the PHY strip was
  added under the partitions, and the SRAMs and the band kept their places. It carries the spine's second stage
  to the transmit pins of four partitions (512 wires) and the write data wires that turn from under the macros
  into the bank channel. We first planned 215 um with a strip of 17.28 um and a band of 43.25 um, but global
  routing overflowed by 183,228 tracks in the strips and the band; on the taller die the overflow at placement
  fell to 17,999 tracks (runs 006 and 008).
* Ingress and egress pins are at the middle of the north edge, AHB-Lite at the east end and the test pins at the
  west end.
* The lane logic of each lane is placed in a region at its pins on the partition's south edge, with the Gray
  synchronizers at the core side of the region. The flit checker and write queue are at the partition's north
  edge under the SRAMs, the transmit queue and framer at the south edge beside the transmit pins.
* Partitions route on M1 to M6 (supply too), the top on M1 to M7 for signals and M8 and M9 for power.

PHY strip
~~~~~~~~~

Every port of the top that switches must have a buffer at its pin, and the PHY ports must stay on the die edge
under their partition. We therefore raise the partitions and give each PHY port a buffer in a strip of rows under
its partition pin, with a short wire on each side:

* input: port, buffer, partition pin;
* output: partition pin, buffer, port.

Each PHY port lies on the die edge at the x of its partition pin, on the pin's layer (M3 or M5) and with its
width. The buffer is ``BUFx4_ASAP7_75t_L``, the driving cell of the top's constraints, for data, markers, resets,
``tx_ready`` and the lane clocks alike. A lane clock and its data thus pass equal buffers, and the receive hold at
the capture flops (about 70 ps) stays as it was.

A partition has 594 PHY pins. Their buffers take 594 × 0.378 = 224.5 um of row against the partition's 178 um,
and up to 75 pins lie within 5 um of each other. Each buffer goes to the free site nearest its pin, in pin order
and around the taps. With two rows the farthest buffer stands 7.1 um beside its pin, with three 4.9 um, and with
four 3.7 um (0.4 um on average), which we take. The strip is then eight rows, 2.16 um:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - rows
     - height
     - use
   * - 0, 1
     - 0.54 um
     - no rows, so that the grid's M5 straps and their vias stop short of the PHY pins on M5
   * - 2 to 5
     - 1.08 um
     - buffer rows over the whole die width, with taps, whose rails reach the grid in the channels
   * - 6, 7
     - 0.54 um
     - the partition's halo, left free for the wires up to its pins, with no supply strap in it

The buffer rows are kept from global placement by a soft blockage, so that only repair may put a cell there (a hold
buffer on ``tx_ready``, for example). The buffers and the data nets on both sides of them are fixed and kept from
repair in every stage, as the PHY nets were before. The tree builder's buffer on a lane clock is still taken out,
now on whichever side of the strip buffer it stands.

The grid's M5 straps under a partition end at the strip's top rail. The grid generator ran the VSS straps up to
0.13 um below the partition's M5 pins, and the first route broke the M5 spacing there beside 76 PHY wires.

Logic band
~~~~~~~~~~

The east-west wiring peaks beside the middle SRAM pairs at about 1,700 signals: 512 of the ingress spine,
2 × 512 of the gather buses, control, and what the bank channel spills onto M6 (an estimate). The tracks
available are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - layer and span
     - pitch
     - span
     - tracks
   * - M2 in the band
     - 7 per 0.27 um row
     - 68.5 um
     - 1,776
   * - M4 in the band
     - 48 nm
     - 68.5 um
     - 1,427
   * - M6 in the band
     - 64 nm
     - 68.5 um
     - 1,070
   * - M6 over the macros (M1 to M4 are blocked there)
     - 64 nm
     - 84 um
     - 1,312
   * - total
     -
     -
     - 5,585

After the router's 25% layer adjustment that leaves about 4,190 tracks, and after the M6 straps and the M2 used
by local cell wiring about 3,700. The demand is about 46% of that. The first plan had a 40 um band (3,807
tracks), which the first global route of the top showed to be too tight once the strips below the macros
spilled into it (run 006).

Clock trees
~~~~~~~~~~~

The core root is at the middle of the north edge, behind the top's clock mux. The top builds a balanced trunk on
M7 and M6 with a non-default rule, splitting twice each way to eight taps, one per column. Each tap feeds the
partition's clock pin, at the middle of its north edge, and the column's top registers and SRAMs. We budget about
300 ps from the root to a partition pin and at most 300 ps inside the partition, 600 ps in all, which leaves 46 ps
of the insertion limit.

All eight partitions are the same hardened block, so their insertion is the same. The top tree treats each
partition clock pin as a sink carrying that insertion, and balances the top leaves to the partition leaves. Each
level then meets its own skew limit, and the skew across the hierarchy is at most the sum of the two.

As built, the top's core tree has no trunk (run 017's was not merged). The tree stage builds it from the mux
without regard to the data paths, on wire estimates that the layout tool takes from the kit's extraction rules.
The route stage balances it again on global routes, before any repair, and then brings the eight partition pins
together with delay buffers, since the tree builder counts a partition by its view's insertion and leaves its pin
anywhere within the skew limit. Run 036 gives 51.5 ps of skew among the top's registers and 60.1 ps across the
hierarchy at SS.

Each lane tree is local to its lane region, with the clock mux at its root. The lane inputs are timed against the clock at the pin, so the hold slack
of a capture flop is its 100 ps minimum input delay minus its clock insertion, less the 8 ps uncertainty and its
hold time. We aim at about 100 ps of lane insertion, with the 36 capture flops of each lane nearest the root, so
that few hold buffers are needed. The setup side has 1,428 − 40 − 570 = 818 ps plus the insertion, which is ample.

Power
~~~~~

Each partition has a grid up to M6, with supply pins on M6. The top runs M1 rails, straps on M2 and M6 where
they are free, and M8 and M9 meshes fed from bump pads every 50 um on each rail. Each pad is given to sign-off as
several source points on the straps under it, because a single point per pad concentrates the current and
overstates the top's drop.

The drops of the two levels add, so the 3% per rail is shared out as 1.0% inside a partition and 2.0% at the top.
At 0.63 V that is 6.3 mV and 12.6 mV. The SRAMs count 8 mW each at full activity, 128 mW for the 16. The logic
power comes from the activity of the workload run.

Verification
------------

The specification comes first. The top-level testbench is self-checking, contains a reference model written from
the interface document, and is written by someone other than the RTL's author. It tests the partitions where they
stand in the top, on the RTL and on the netlists.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``test=workload``
     - Sustained traffic on rotating one-port and two-port maps with ``tx_ready`` at the lane word rate. Prints
       ``FIGURE ingress_flits_per_cycle`` and ``FIGURE egress_flits_per_cycle`` (over a drain with every port
       backlogged), and gives the activity for power.
   * - ``test=broadcast``
     - Broadcast beats at one per 4.21 cycles, and back-to-back beats to a port without credit.
   * - ``test=order``
     - Grants of all ports of both egresses back to back in every order, checked flit by flit, and in-phase
       writes on all ports of one egress.
   * - ``test=window``
     - Egress backpressure until the window fills on every port, then the drain, with no flit lost or reordered.
   * - ``test=skew``
     - Lane skew at the tolerated limit.
   * - ``test=marker_loss``
     - One lane's marker lost during the hunt. Alignment must come at the next marker.
   * - ``test=errors``
     - CRC errors, framing errors and overflow, with their counters, and a marker with a wrong tag during the
       hunt, whose window the port must not take.
   * - ``test=reorder``
     - Resends out of order, duplicates including back-to-back ones, and out-of-window flits.
   * - ``test=core_reset``
     - Core reset alone in mid-traffic, with an AHB access during it and in the first cycle after it.
   * - ``test=side_resets``
     - A lane reset alone and a fabric reset alone in mid-traffic, each with an access right after, and a lane
       reset on each even port just after a flit's data word enters the lane buffer, which must lose that flit.
       Last, one lane of port 1 held in reset for 300 cycles with a marker every 16 words, after which the
       port's CRC, framing and overflow counters must read 0.
   * - ``test=registers``
     - Register block, ``ahb_irq`` with the bus idle, next-expected rewrite with resident slots, skip accepted and
       refused, link restart, and interleaved streams on one port.
   * - ``test=resend``
     - A register-block resend past a held flit, and a stale resend discarded.

In every run the bus master holds each register access to the wait states of the interface's bus behaviour
table.

Sign-off takes twelve runs from the design's bench, so three more stand as an extra bench in both sign-off
configurations, where the coverage and mutant checks run them:

* ``test=registers`` with seeds 9 and 11, whose port 5 is disabled between the two words of a flit
* ``test=workload`` at a 1.0 ns core period, where a flit arrives every 2.86 cycles and each write queue is popped
  with three entries and a push, or with four

The wait-state table holds at the nominal core period only, so the bus master checks it only there.

The elastic buffer has a separate unit testbench at depths 4 and 16, at the skew limit and one word beyond it. It is
not a sign-off run.

The deskew has a partition bench of its own, ``rob_port_deskew_tb``, which checks ``sts_overflow`` and
``sts_aligned`` in every core cycle. It resets each lane in turn for 30 cycles at 12 offsets after a marker
(a marker every 128 words), and for 300 cycles at marker intervals of 16 to 32, and no overflow may be
counted. It ends the hunt on markers with a wrong lane or ``8'hA5`` field on each lane, where ``sts_aligned`` must
stay low, and aligns lanes skewed by ``EB_DEPTH - 4`` words. ``make test-deskew`` runs it at depths 16, 8 and 4,
and on two copies of the RTL with a fault of the hunt written in, where it must fail. At depth 16 it is also an
extra bench of the partition's sign-off. ``make test-buffer-depths`` elaborates the partition at depths 4, 8 and
16, and requires depths 12 and 3 to stop elaboration.

``make test-bus-timing`` checks the bus behaviour table's wait states on the whole top, and ``make
test-lane-release`` the first word that a lane writes after its reset, over the phases of the two clocks.

Seven short benches fix behaviour that the interface leaves open, each aimed at a surviving mutant (see
Surviving mutants). Three drive one unit alone. The other four drive the whole top or the partition, because the
mutant draws change only the flattened level, and a unit that a bench instantiates by itself is built from the
unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - bench
     - drives
     - what it fixes
   * - ``rob_regs_tb``
     - ``rob_regs``
     - A read returns the register as it stands after the access edge, three core edges after the first edge
       that samples the request, and the response holds while ``ack`` is high.
   * - ``rob_top_read_tb``
     - ``rob_top``
     - The same read timing, seen through ``LANE_UP_0`` with lane 0 of port 0 reset between 3.5 and 10.5 core
       cycles before the access edge. The lane's bit falls on the eighth core edge after its reset asserts.
   * - ``rob_framer_tb``
     - ``rob_framer``
     - The resend slot is judged in its second cycle. A stale slot is freed then, and a slot in the window
       starts its flit then.
   * - ``rob_port_resend_tb``
     - ``rob_port``
     - For a resend sampled on edge 0, a stale one gives ``txf_resend_credit`` and ``sts_resend_stale`` after
       edge 4, and one in the window has word 0 on ``tx_data`` from edge 4 and its credit after edge 5.
   * - ``rob_eb_word_tb``
     - ``rob_elastic_buffer``
     - ``rd_word`` shows the entry at the read pointer in every cycle, also while ``rd_valid`` is low, against a
       model of the storage, with lane and core resets meeting full and empty buffers.
   * - ``rob_port_lane_reset_tb``
     - ``rob_port``
     - Lane 7 stops for 15 lane cycles, and the lanes' reset lands just before the lane edge where lanes 0 to 6
       would write over their oldest word. The words popped before the core side holds the lanes give no
       framing error. The stream puts words 16 apart on different codes. The stop starts at each of the 16
       write entries, at three lane-cycle offsets, with two reset delays (96 cases). In most cases the port
       also reports the overflow, which shows that the cases still reach full buffers.
   * - ``rob_top_lane_reset_tb``
     - ``rob_top``
     - The same case on port 4, judged by its framing and overflow counters.

``make test-benches`` runs each bench on the RTL, where it must pass, and on a copy of the RTL with its survivor
written in, where it must fail. The four level benches are extra benches of sign-off at their own level, and
``rob_eb_word_tb`` at both levels, where it adds coverage only.

The lane reset benches depend on the timing of the buffer and the deskew. If the RTL moves the edge on which
the buffers fill, the reset can land after the overwrite, where a framing error is correct, or miss the full
buffers, which the overflow check reports. In either case the stop length and the reset delays must be found
again.

Other checks
~~~~~~~~~~~~

Sign-off covers the testbench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings,
timing in both modes at the slow and fast corners, electrical rules, the layout and the power grid at each level.
Project scripts cover the rest:

* Gray bus delay and spread
* core and lane skew and insertion across the hierarchy
* flat timing of the top with all nine netlists
* the five-cycle read latency
* the SLVT share
* floorplan and scan rules (utilization, keep-outs, pin sides, macro orientation, chains, routing layers)
* a scan shift simulation through every chain
* a short four-state simulation in which no control output is unknown after reset

Protocol model
~~~~~~~~~~~~~~

The link protocol and the scheduler pipeline were model-checked before the scheduler RTL was written, at a
window of 4 with sequences modulo 16, as the protocol model document describes. The link model reached
1,960,714 states and the pipeline model 847,288 (with three announcement stages and the registered egress
credit return), with no error and liveness proved in both. The rules the models
settled are part of the interface document.

Assertions
~~~~~~~~~~

The RTL carries assertions on its queues, credits and command issue (for example that no write queue overflows
and that no write is deferred twice). Each is armed only once its unit has seen the reset, so nothing is checked
before the first reset.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant draw follows the text of each expression, so the framer's clock-gated word register (commit
``f7d05ea``) moved the partition's draw. We reran both draws on the bench of commit ``d416d0d``, again at
``aa43f9f`` after the tests below were added, at ``944a490`` while the survivors were studied, and at ``f9940b5``,
whose enable on the register block's access words changed the text of ``rob_regs`` and the bus master's wait
states. All three later draws gave the same survivors, and none of the drawn mutants lies in the new load logic.
At ``6eb3c94`` the RTL is that of ``f9940b5``, so the draws are the same, and the extra benches of Testbench runs
catch the four survivors.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - draw
     - ``d416d0d``
     - ``aa43f9f``
     - ``944a490``
     - ``f9940b5``
     - ``6eb3c94``
   * - partition
     - 96.7% of 30, 90.0% of 20 in control
     - 100.0% of 30, 90.0% of 20 in control
     - 100.0% of 30, 90.0% of 20 in control
     - 100.0% of 30, 90.0% of 20 in control
     - 100.0% of 30, 100.0% of 20 in control
   * - top
     - 93.3% of 30, 95.0% of 20 in control
     - 96.7% of 30, 95.0% of 20 in control
     - 96.7% of 30, 95.0% of 20 in control
     - 96.7% of 30, 95.0% of 20 in control
     - 100.0% of 30, 100.0% of 20 in control

A release counts the design's own bench alone, which catches 93.3% of the top's 30 from ``aa43f9f`` on, since
the write-queue survivor falls only to an extra bench. At ``6eb3c94`` the design's own bench alone still catches
100.0% and 90.0% of the partition's draws and 93.3% and 95.0% of the top's. Each survivor of the first runs is
listed below with what catches it and the command that shows it. ``make test-benches`` runs each bench on the
RTL and on a copy of the RTL with its survivor written in. The formal runs of ``make test-survivors`` still
record why the last two rows went uncaught by the design's bench.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - mutant
     - draw
     - status
   * - ``rob_write_queue``: the load condition of entry 2 inverted (survivor 20)
     - top
     - Caught by ``test=workload`` at 1.0 ns in the extra bench (``make test-mutants-rob_top``). At the nominal
       period the queues never hold more than three entries, so the design's own runs do not reach it.
   * - ``rob_framer``: one bit of the PHY word register resets to 1 (survivor 31)
     - partition
     - Caught in every run by the bench's check that each port offers an idle word during core reset
       (``make test-mutants-rob_port``).
   * - ``rob_regs``: ``access`` fires again in the second and third read cycles (survivor 28)
     - top
     - Caught by ``rob_top_read_tb`` (``make test-mutants-rob_top``). The response is loaded twice more after
       ``ack`` rises, so a read returns the register as it stands two core cycles later. A ``LANE_UP_0`` read
       then shows lane 0 down where its reset fell 5.5 or 6.5 core cycles before the access edge. ``rob_regs_tb``
       also catches it on the register block alone, where the response moves while ``ack`` is high
       (``make test-bench-regs test-bench-top_read``).
   * - ``rob_elastic_buffer``: ``!lane_hold`` stuck at 1 in ``entry_write`` (survivors 101 and 95)
     - top (``u_port4.u_lane4``) and partition (``u_lane6``)
     - Caught by ``rob_top_lane_reset_tb`` and ``rob_port_lane_reset_tb`` (``make test-mutants-rob_top
       test-mutants-rob_port``). Each survivor sticks the write enable of one entry of one lane (entry 9 in
       ``u_lane6``), which is then written on the first edge of a lane hold. At the level's pins this shows only
       when a lane reset meets a buffer that holds ``EB_DEPTH`` words, as the formal runs found
       (``make test-survivor-buffer``). The lane reset benches make that case at every entry, and the mutant
       word gives a framing error. ``rob_eb_word_tb`` catches the mutant with every entry stuck on the buffer
       alone, where ``rd_word`` changes while ``rd_valid`` is low (``make test-bench-eb_word
       test-bench-port_lane_reset test-bench-top_lane_reset``).
   * - ``rob_framer``: the value after ``if (rst)`` stuck at 1, so ``slot_settled`` is 1 in every cycle
       (survivor 99)
     - partition
     - Caught by ``rob_port_resend_tb`` (``make test-mutants-rob_port``). The framer takes the resend slot in the
       first cycle of ``slot_valid`` instead of the second, so a stale resend gives ``txf_resend_credit`` and
       ``sts_resend_stale`` after edge 3 instead of 4, and one in the window has word 0 on ``tx_data`` from
       edge 3. ``rob_framer_tb`` also catches it on the framer alone (``make test-bench-framer
       test-bench-port_resend``).

Targets
-------

Timing targets hold at the slow corner (SS, 0.63 V, 100 °C) with 5% OCV, and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - checked by
   * - setup and hold, ``func`` and ``shift``
     - no violation
     - sign-off timing
   * - core clock skew
     - 60 ps within a level, 120 ps across the hierarchy
     - sign-off, skew script
   * - core clock insertion from the top root
     - 646 ps
     - skew script
   * - lane clock skew, per lane
     - 60 ps
     - skew script
   * - lane clock insertion from the partition pin
     - 380 ps
     - skew script
   * - Gray write pointer bus, each bit
     - 600 ps
     - sign-off timing, Gray bus script
   * - Gray write pointer bus, arrival spread across its bits
     - 120 ps
     - Gray bus script
   * - bank request register to egress register, no contention
     - 5 core cycles
     - latency script
   * - SLVT cells
     - 32% of cells (LVT unrestricted)
     - SLVT script
   * - partition utilization
     - 68%
     - floorplan check
   * - top channels
     - 12 um wide
     - floorplan check
   * - static IR drop per rail, SRAMs at 8 mW
     - 3%
     - sign-off power grid
   * - egress throughput
     - 2.0 flits per cycle
     - ``test=workload``
   * - ingress throughput
     - 1.0 flits per cycle
     - ``test=workload``
