Corduroy-ROB integration notes
==============================

Corduroy-ROB is placed on each die-to-die edge of the die, between the PHY row to the south and the compute tiles
to the north. The eight port partitions form the south edge of the block, each directly over its PHY, so the
PHY pins of port ``P`` are on the die edge under ``u_portP``. The outline and the pin sides are given in the plan,
section Floorplan, and are fixed at RTL freeze.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - pins
     - place
   * - ``pP_rx_*``, ``pP_tx_*``
     - South edge, under partition ``P``, P = 0 at the west end.
   * - ``core_clk``, ``core_rst_n``, ``ing_*``, ``egr0_*``, ``egr1_*``
     - North edge, middle.
   * - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - North edge, east end.
   * - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - North edge, west end.

The block uses every metal layer, M1 to M7 for signals and M8 and M9 for its power meshes, so chip signals do not
cross it. The meshes are fed from bump pads every 50 um on each rail, and the chip's bumps over the block must land
on that pitch.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - source
     - notes
   * - ``core_clk``
     - Core PLL, over the top spine.
     - 1.475 GHz. Also clocks the transmit side of every link.
   * - ``pP_rx_clk[L]``
     - PHY, recovered per lane, 64 in all.
     - 700 MHz ±300 ppm. The receive words of lane ``L`` are sampled on it.
   * - ``fab_clk``
     - SoC fabric.
     - 500 MHz. Clocks the AHB-Lite port and ``ahb_irq``.
   * - ``test_clk``
     - Test controller.
     - 250 MHz, scan shift only.

All clocks are asynchronous to each other, and the block generates or divides none. The transmit interface is in
the core domain. The PHY takes ``pP_tx_data`` and ``pP_tx_marker`` on ``core_clk`` in each cycle in which it raises
``pP_tx_ready``, which it does at its lane word rate. The port timing budgets are in the plan, section Port
budgets.

Reset sequencing
----------------

The three resets are independent and can be asserted and released in any order. Their effects, and what each port
does meanwhile, are given in the interface document, section Resets.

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

The last step matters because of a known weakness. A port takes its peer window from the markers of a peer that
is still disabled, so the window can show valid at one end before the other end accepts flits. A flit sent then
is dropped at the disabled end and shows later as a gap. Software therefore keeps the sources off until both ends
show the window valid.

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

Resend
~~~~~~

A flit that the peer reports missing is normally resent as an ingress beat with ``ing_tuser[0]`` set and a map
naming exactly one port. It keeps its sequence and goes to the port's resend slot, ahead of queued flits.

When a port is held by the window, its transmit queue returns no credits, and the next normal beat to that port
stops at the head of the ingress slice, with the resend beat behind it. In that case resend through the register
block:

#. Write the flit into ``RESEND_DATA[0]`` to ``RESEND_DATA[15]``.
#. Write ``RESEND_CTRL`` with go set and the port number.
#. Wait for busy to drop before writing ``RESEND_DATA`` again.

A resend behind the peer's window is discarded and counted as a stale resend, so software can resend without first
checking that the flit is still missing.

Software resends or skips only while the link is quiet, with no flit of that port on the wire, in the write queue
or in the command path. A flit still in flight could otherwise be taken for a later sequence.

Gaps and skips
~~~~~~~~~~~~~~

A gap bit in ``INT_STATUS[23:16]`` means the port has waited more than ``GAP_TIME`` cycles for its next expected
flit while later flits are stored. ``RX_NEXT_SEQ[p]`` reads the missing sequence. Software then either has the far
end resend that flit or, when it will never arrive, skips it:

#. Write ``SKIP`` with the port and that sequence.
#. Poll ``SKIP`` until busy drops.
#. If refused, the flit arrived in the meantime or the sequence has moved on. Read ``RX_NEXT_SEQ[p]`` again before
   deciding.

A skip moves past one sequence. The chunk that contained the skipped flit is incomplete at the consumer.

Settings
~~~~~~~~

* Change ``EGRESS_MAP`` only while the ports that move are disabled or idle. Flits already granted leave by the
  old egress while new grants use the new one, so the order of a port's flits across the two egresses would be
  lost.
* ``RX_NEXT_SEQ`` and ``TX_NEXT_SEQ`` can be written only while the port is disabled, and otherwise get ERROR.
* A completion bit cannot be cleared while its counter is still at or above its threshold. Load ``COMPLETION[r]``
  or raise ``THRESHOLD[r]`` first, then write 1 to the bit.

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - pin
     - ``func``
     - ``shift``
     - notes
   * - ``test_mode``
     - 0
     - 1
     - Selects ``test_clk`` at every clock root.
   * - ``scan_en``
     - 0
     - 1
     -
   * - ``test_clk``
     - unused
     - 250 MHz
     -
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - unused
     - chains
     - Chains ``2P`` and ``2P+1`` pass partition ``P``, chains 16 to 23 the top's own flops.

Only these two modes are constrained. Every functional flop is a scan flop with a synchronous reset, so shift does
not depend on the reset inputs. The flops of the reset synchronizers are not in the chains. Lockup latches sit
wherever a chain crosses a clock domain or a level boundary.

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
timing through the SRAMs is an estimate until a characterized macro replaces them. Until sign-off passes, the views
come from the best routed database, and the README gives the status.
