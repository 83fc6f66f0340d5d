Corduroy-ROB integration notes
==============================

Corduroy-ROB is placed on each die-to-die edge of the die, between the PHY row to the south and the compute tiles
to the north. The chip sees one hard block, ``rob_top``, of 1,500 by 250 um. Its eight port partitions
``u_port0`` to ``u_port7`` (master ``rob_port``, 178.0 by 70.47 um) stand in a row 2.16 um above its south edge,
each directly over its PHY, and the PHY pins of port ``P`` are on the die edge under ``u_portP``. The outline, the
pin sides and the power grid are fixed since the RTL freeze. The timing figures below are read from the layouts of
the runs they name. The top's will change with its next layouts, since its clock tree is still open (see Open
items).

Pins
----

Every signal pin of ``rob_top`` is on the north or the south edge. The table gives the places in the routed
layout of run 036, in um from the block's south-west corner. Run 036 keeps run 032's floorplan and pins.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - pins
     - edge
     - layer
     - place
   * - ``pP_rx_clk[L]``, ``pP_rx_rst_n[L]``, ``pP_rx_data``, ``pP_rx_marker``
     - south
     - M3, M5
     - Under ``u_portP``, 1 to 105 um from the partition's west edge, lane 0 first.
   * - ``pP_tx_data``, ``pP_tx_marker``
     - south
     - M3, M5
     - Under ``u_portP``, 106 to 177 um from the partition's west edge.
   * - ``pP_tx_valid``, ``pP_tx_ready``
     - south
     - M3
     - Among the transmit pins, 131 um from the partition's west edge.
   * - ``test_clk``, ``core_clk``, ``core_rst_n``, ``fab_clk``
     - north
     - M5
     - x = 749.0, 750.0, 751.0 and 752.0. Both clock muxes stand here, and ``test_clk`` enters both.
   * - ``egr0_*``, ``ing_*``, ``egr1_*``
     - north
     - M5
     - x = 632.8 to 867.8, ``egr0`` west (632.8 to 690.0), ``ing`` in the middle (690.1 to 807.2), ``egr1`` east
       (810.1 to 867.8).
   * - ``fab_rst_n``, ``ahb_*``
     - north
     - M5
     - x = 1,375.0 to 1,494.6.
   * - ``test_mode``, ``scan_en``
     - north
     - M5
     - x = 57.4 and 57.5.
   * - ``scan_in[23:16]``, ``scan_out[23:16]``
     - north
     - M5
     - x = 5.0 to 5.7 and 104.3 to 104.9.
   * - ``scan_in[2P+1:2P]``, ``scan_out[2P+1:2P]``
     - north
     - M5
     - Near partition ``P``, at x = 110.0, 200.1, 390.1, 545.7, 952.0, 972.0, 1,140.0 and 1,325.0 to 1,326.7 um
       for P = 0 to 7.

Partition ``P`` stands at y = 2.16 um, and at x = 3.024, 190.944, 378.864, 567.216, 755.136, 943.056, 1,130.976
and 1,318.896 um for P = 0 to 7. Each PHY pin lies on the die edge at the x of the partition pin that it serves,
on the same layer and with the same width, and the PHY wiring must meet it there (see PHY strip). The block
routes signals on M1 to M7 over its whole outline and carries its power meshes on M8 and M9, so chip signals must
not cross it.

The scan chains ``2P`` and ``2P+1`` pass partition ``P``, and chains 16 to 23 hold the top's own flops. Only two
modes are constrained: ``func``, with ``test_mode`` and ``scan_en`` at 0, and ``shift``, with both at 1, in which
a clock mux at every clock root selects ``test_clk``. Each partition's ``test_clk`` pin is fed from the
core mux output, so the partitions shift on the core tree.

Supplies and IR drop
--------------------

* ``rob_top`` has one supply pair, ``VDD`` and ``VSS``, on M8 and M9 meshes of 1.6 um straps, one strap of each rail
  every 10 um. It is fed from bump pads 16 um wide, 50 um apart on each rail. ``VDD`` bumps stand at
  x = 12.5 + 50 k um, ``VSS`` bumps 25 um east of them, and both in rows at y = 32.5 + 50 k um, so the chip's bumps
  over the block must land on that grid.
* ``rob_port`` has ``VDD`` and ``VSS`` pins on its M6 straps, and the top joins them from M7. They are used only
  inside ``rob_top``.

The drops of the two levels add. We share the 3% per rail as 1.0% inside a partition and 2.0% at the top, that is
6.3 mV and 12.6 mV at 0.63 V, with the SRAMs at 8 mW each.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - level
     - limit
     - static drop
   * - ``rob_port``
     - 1.0%
     - 0.53% on ``VDD`` and 0.51% on ``VSS``, sign-off of run 031, with ideal supplies at the partition's M6 pins.
   * - ``rob_top``
     - 2.0%
     - Not read. Sign-off's drop analysis of the top needs over 28 GB, and run 033's reading was stopped in it to
       keep a timing reading alive.

Clocks
------

Insertion runs from the block's pin to the clock pins of the registers, on extracted wires of the routed layouts
of run 036 (top) and run 031 (partition), read by ``make handoff-clock`` (excerpt in ``doc/reports/clock.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 31 31

   * - clock
     - period
     - setup uncertainty
     - insertion, slow corner (SS)
     - insertion, fast corner (FF)
   * - ``core_clk``
     - 678 ps
     - 20 ps
     - Top registers 599.7 to 651.2 ps (mean 621.1), SRAMs 623.8 to 634.3 ps, partition pins 415.9 to 457.8 ps,
       partition registers 591.1 to 647.3 ps. Inside a partition 172.7 to 198.5 ps from its pin.
     - Top registers 382.1 to 424.0 ps (mean 400.8), SRAMs 399.4 to 415.6 ps, partition pins 276.7 to 300.9 ps,
       partition registers 377.8 to 417.5 ps. Inside a partition 99.3 to 120.5 ps.
   * - ``pP_rx_clk[L]``
     - 1.428 ns
     - 40 ps
     - 147.4 to 152.3 ps to a lane's latest register, through its strip buffer. Lane skew 40.6 to 44.1 ps.
     - 91.3 to 94.7 ps. Lane skew 31.7 to 34.0 ps.
   * - ``fab_clk``
     - 2.0 ns
     - 60 ps
     - 636.7 to 638.3 ps (mean 637.7).
     - 387.6 to 393.0 ps (mean 389.6).
   * - ``test_clk``
     - 4.0 ns
     - 120 ps
     - Shift mode only. ``test_clk`` enters the core and the fabric clock muxes at the roots and then runs on the
       core and fabric trees, and each partition's ``test_clk`` pin is fed from the core mux output. The fabric
       tree is delayed by nine buffers so that its registers' mean arrival (609.3 ps) meets the core registers'
       (602.9 ps), estimates of run 036's tree stage; the route stage's second balance then gives the figures
       above.
     -

Hold uncertainty is 8 ps on every clock, and all clocks are asynchronous to each other. The lane clock's period is
that of 700 MHz plus 300 ppm. The specification asks for at most 646 ps of core insertion and 60 ps of skew among
the top's registers, and 120 ps across the hierarchy. Run 036 meets both skews (51.5 ps at SS and 42.0 ps at FF
among the top's registers, 60.1 ps at SS across the hierarchy) but not the insertion at SS (651.2 ps, at the
replicator's slot registers behind their stream gate delays).

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - input max, min
     - output max, min
     - clock
     - counted from
   * - ``pP_rx_data[32L+31:32L]``, ``pP_rx_marker[4L+3:4L]``
     - 570, 100 ps
     -
     - ``pP_rx_clk[L]``
     - the clock at the pin
   * - ``pP_tx_data``, ``pP_tx_marker``, ``pP_tx_valid``
     -
     - 305, 20 ps
     - ``core_clk``
     - mean register arrival
   * - ``pP_tx_ready``
     - 305, 20 ps
     -
     - ``core_clk``
     - mean register arrival
   * - ``ing_*``, ``egr0_*``, ``egr1_*``
     - 340, 25 ps
     - 340, 25 ps
     - ``core_clk``
     - mean register arrival
   * - ``ahb_*``
     - 1.0 ns, 100 ps
     - 1.0 ns, 100 ps
     - ``fab_clk``
     - mean register arrival
   * - ``scan_in``, ``scan_out``
     - 1.0 ns, 100 ps
     - 1.0 ns, 0
     - ``test_clk``
     - mean register arrival

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF. Apart from the lane inputs, a
budget counts from the mean clock arrival at the block's port registers, so the chip must balance its own
registers at these interfaces to that arrival (for ``core_clk`` in run 036, 621.1 ps at SS and 400.8 ps at FF
over the top's own registers; 637.7 and 389.6 ps for ``fab_clk``).
The lane inputs are timed against the lane clock at the pin, so the PHY launches a lane's words and its clock
together.

PHY strip
---------

Each PHY port reaches its partition pin through a buffer of its own, ``BUFx4_ASAP7_75t_L``, in the 2.16 um strip
under the partition. An input passes port, buffer and partition pin, and an output partition pin, buffer and
port. The buffers stand in four rows, within 3.7 um of their pin's x, and are fixed. The data nets on both sides of
them are kept from repair.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - ports of each partition
     - buffers
     - repair
   * - ``pP_rx_data``, ``pP_rx_marker``, ``pP_tx_data``, ``pP_tx_marker``, ``pP_tx_valid``
     - 577
     - none
   * - ``pP_tx_ready``
     - 1
     - hold buffers may be added
   * - ``pP_rx_clk[L]``
     - 8
     - the tree builder's buffer is removed
   * - ``pP_rx_rst_n[L]``
     - 8
     - as any reset input

The eight lane clocks of one port recover one transmitter and share its frequency. The lane buffers absorb only
their phase and skew, and have no rate compensation.

A lane clock passes the same buffer as its lane's data, so clock and data are shifted alike and the lane
budgets above hold at the pins as before. On extracted wires a lane's data buffers are at most 15 ps slower than
its clock buffer at SS and 7 ps at FF, which adds to the receive hold. On a transmit output the buffer and its
wires take 31 to 34 ps at SS and about 16 ps at FF. The partition's lighter load gives back about 9 ps of that at
SS, and at FF it adds to the transmit hold margin, which was the tightest PHY figure without the strip.

PHY transmit handshake
----------------------

The PHY takes ``pP_tx_data`` and ``pP_tx_marker`` on ``core_clk`` in each cycle in which it raises
``pP_tx_ready``, which it does at its lane word rate. The design assumes that the PHY launches ``pP_tx_ready``
from a ``core_clk`` register balanced to the block's mean register arrival, so that the pin changes no earlier than
20 ps and settles no later than 305 ps after the clock edge there, as the budget above states. The same window
holds for every partition.

Inside the partition, ``tx_ready`` drives only the enables of eight clock gates, one for each 32-bit lane of the
PHY word register. At the partition pin the slow view of run 031 asks for 48.6 ps of setup and 6.9 ps of hold at
the sharpest input slew, and up to 109.3 ps of setup at the slowest. In the ECO stage of run 036, on extracted
wires, ``pP_tx_ready`` meets setup by 16.5 ps at SS (port 0) and hold by 58.2 ps at FF (port 2).

Reset sequencing
----------------

The three resets are independent and can be asserted and released in any order. What each does, and what the
ports do meanwhile, is given in the interface document, section Resets.

* Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles with the core, lane and fabric clocks running. The
  reset passes a synchronizer and a registered tree before it reaches every core flop, and it must last long
  enough for the synchronizers of the lane and fabric sides to sample it.
* Release each ``pP_rx_rst_n[L]`` when the PHY has locked that lane.

After a core reset every port is disabled and both of its sequences are 0. Register accesses get ERROR until the
fabric side sees the core out of reset, so software polls ``ID`` until it reads back. Bring-up is then:

#. Program ``EGRESS_MAP``, ``ALIGN_INTERVAL``, ``GAP_TIME``, the thresholds and ``INT_ENABLE``.
#. Wait for each port's bit in ``ALIGN_STATUS[7:0]``. Ports align while disabled.
#. Enable the ports at both ends of each link (``PORT_ENABLE``).
#. Wait for ``ALIGN_STATUS[15:8]`` at both ends before the sources send to the port.

The last step is needed because a port takes its peer window from the markers of a peer that is still disabled,
so the window can show valid at one end before the other end accepts flits. A flit sent then is dropped at the
disabled end and shows later as a gap.

Link restart after a core reset at one end
------------------------------------------

A core reset at one end of a link returns that end to sequence 0 with empty storage, while the far end keeps its
sequences, its stored flits and its peer window. Without a restart the far end holds every new flit (its sequence
is far outside the window 0 that the reset end reports) and the link stops. The restart is:

#. Stop the sources at both ends from sending to the port.
#. Disable the port at the far end. Its transmit queue and resend slot are flushed, with their credits returned,
   and its peer window becomes invalid. The reset end is already disabled.
#. Write ``TX_NEXT_SEQ[p]`` and ``RX_NEXT_SEQ[p]`` to 0 at both ends. The ``RX_NEXT_SEQ`` write also clears the
   port's resident slots.
#. Wait before enabling either end. An end's receiving side must not be enabled while a flit that the other end
   sent before its disable can still arrive, or before its own write queue has drained, because such a flit falls
   in the new window and would be delivered as a new one. An end's framer must not be enabled while an alignment
   marker that the other end sent before its ``RX_NEXT_SEQ`` write can still arrive, because the old window in it
   can stop the link. Both sides of a port share one enable bit, so each end waits for both. The write queue
   drains within about ten core cycles of the disable, so the wait is set by the link's one-way latency through
   the PHYs, the lane buffers and the checker.
#. Enable the port at both ends. The framers hold new flits until a fresh alignment marker has given them the
   window.
#. Wait for the peer window to be valid at both ends (``ALIGN_STATUS[15:8]``), for the reason given under Reset
   sequencing, then let the sources resume. Chunks that were in flight on the link when the reset came are
   incomplete and must be sent again as new flits.

After the restart, software resends only flits sent since the last ``TX_NEXT_SEQ`` load. A resend of an older
sequence can leave the far end expecting a sequence that the framer has not reached, and the framer then holds
every new flit. The other ports of the far end are not affected.

Software rules
--------------

* A flit that the peer reports missing is resent as an ingress beat with ``ing_tuser[0]`` set and a map naming
  exactly one port. It keeps its sequence and goes to the port's resend slot, ahead of queued flits. When the port
  is held by the window, the next normal beat to it stops at the head of the ingress slice with the resend behind
  it. Resend through the register block then: write the flit into ``RESEND_DATA[0]`` to ``RESEND_DATA[15]``, write
  ``RESEND_CTRL`` with go set and the port number, and wait for busy to drop before writing ``RESEND_DATA`` again.
  A resend behind the peer's window is discarded and counted as stale.
* A gap bit in ``INT_STATUS[23:16]`` means the port has waited more than ``GAP_TIME`` cycles for its next expected
  flit while later flits are stored, and ``RX_NEXT_SEQ[p]`` reads the missing sequence. Software then has the far
  end resend that flit or skips it: write ``SKIP`` with the port and the sequence, and poll ``SKIP`` until busy
  drops. A refused skip means the flit arrived or the sequence moved on, so read ``RX_NEXT_SEQ[p]`` again. The
  chunk with a skipped flit is incomplete at the consumer.
* Software resends or skips only while the link is quiet, with no flit of that port on the wire, in the write
  queue or in the command path, since a flit still in flight could be taken for a later sequence.
* ``EGRESS_MAP`` is changed only while the ports that move are disabled or idle, because flits already granted
  leave by the old egress and the order of a port's flits across the two egresses would be lost.
  ``RX_NEXT_SEQ`` and ``TX_NEXT_SEQ`` can be written only while the port is disabled. A completion bit cannot be
  cleared while its counter is at or above its threshold: load ``COMPLETION[r]`` or raise ``THRESHOLD[r]`` first.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from the flow's final databases into ``build/handoff/rob_port``
and ``build/handoff/rob_top`` and checks them, with the result in ``check.rpt`` beside them. The chip needs the
``rob_top`` views, and the ``rob_port`` views are the ones the top is built from.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - view
     - file
     - content
   * - GDS
     - ``LEVEL.gds``
     - Layout, merged with the kit's cells. The top's holds the partitions' layouts and the SRAMs' abstracts.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with pins, supply pins and every layer obstructed over the outline. Supplies are on M6 for
       ``rob_port``, and on the M8 and M9 meshes for ``rob_top``, each with the ends of the lower straps and rails.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at SS (0.63 V, 100 °C), TT and FF, one session a corner, with the clock pins' insertion.
   * - netlist
     - ``LEVEL.v``
     - Verilog netlist after routing, with the scan chains.
   * - SPEF
     - ``LEVEL_rc0.spef``
     - Extracted parasitics with coupling capacitances, one for each model of the extraction rules. The kit's rules
       hold one model, so this SPEF serves every timing corner.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints for ``func`` and ``shift``, each exception with its reason.

The timing models are written from the SDC without its port drivers, because the model would otherwise count the
clock port's driver into every arc. Their setup and hold checks include the level's 5% derates, while the clock to
output arcs and the clock insertion are nominal, so the reader applies its own derate to them, as the top does for
the partitions. The SDCs count port budgets from the mean clock arrival at the registers (``at_mean_arrival``),
which they take from the sign-off helper, so that helper must be present where they are read.

The check times the level itself on the hand-off SPEF at each corner and compares it with the model: for each clock
the three largest setup and clock to output arcs and three more spread over the pins, and the insertion of every
clock pin. Ports under an exception of their own (scan, test and resets) are left out. It fails on a difference over
3 ps, on a LEF pin whose shapes differ from the DEF's, on a shape outside the outline, and on an exception without a
reason.

``make handoff-reports`` writes the Gray pointer bus, clock tree and read latency reports of the final layouts into
``build/handoff/reports``, and ``make handoff-excerpts`` puts short excerpts of them into ``doc/reports``.

The SRAMs are the kit's ``fakeram7_256x256``, whose timing model is generated rather than characterized, so
timing through the SRAMs is an estimate until a characterized macro replaces them. Until sign-off of the top
passes, the views come from the latest routed layouts, and the README gives their status.

Open items
----------

The README (section Closed and open) lists what is still open. For integration these matter most: the top's core
clock insertion and skew (see Clocks), so that the chip's balance point at the block's ports is the mean arrival
given there, and the checks that sign-off has not yet read on the top (clocks, IR drop, DRC and LVS). Sign-off's
slack reading times shift mode through the partition views; read flat over both netlists, shift mode misses hold
on the receive inputs into the lane capture flops (see the README).
