Top with the partition clock pins balanced
==========================================

Cause
-----

Run 035 met the top's own skew limit at both corners, but across the hierarchy its skew was 83.0 ps at SS,
worse than run 030's 77.2 ps, and functional setup missed by 3.6 ps on ``u_port7/tx_ready`` and 1.4 ps on
``u_port6/tx_ready`` (run 035's record). After the route stage's balance on global routes, the eight partition
``core_clk`` pins stood 36 ps apart (403.9 to 439.7 ps at SS, extracted). The tree builder and the balance count
a partition by the insertion of its timing view and leave its pin anywhere within the skew limit, although the
eight partitions are copies of one layout and are clocked together only when their pins are. Partitions 6 and 7
were the earliest; the budget of ``pP_tx_ready`` counts from the top registers' mean arrival, so it had the least
time there. The ECO stage then delayed partitions 2 and 3 by a BUFx4 each for transmit hold (42.6 ps at SS).
Shift hold, which the ECO stage repaired to no margin, read -0.3 ps on run 035's final layout.

Changes
-------

* Commit ``2c596de``, route stage, section Partition clock pins: after the balance on global routes, each
  partition pin earlier than the latest by more than half a delay step gets a ``BUFx2_ASAP7_75t_L`` ahead of it,
  round by round, with the step measured on each round's global routes. ECO stage: shift hold is repaired to 3 ps.
* Commit ``3fead3b``: the first round takes the measured step of 34.1 ps. The first try of this run started from
  20 ps, buffered three pins that were 14 to 16 ps early, and left them 20 ps after the latest (pins 434.9 to
  463.5 ps on global routes); it was stopped in its route stage's detailed routing and made again.

Run 036 is run 035's placement and clock tree stage (commit ``7ba305d``), with the route stage and all later
stages at commit ``3fead3b``, 8 threads.

Results
-------

The balance buffered partitions 6 and 7, and the pins stood at 427.5 to 444.5 ps on global routes (409.5 to 443.6
before). Flow stage reports, SS for setup and FF for hold, in ps:

=========================================  ===================  ===================
Figure                                     Run 035              Run 036
=========================================  ===================  ===================
Setup / hold on global routes              -217.7 / +1.3        -207.8 / +2.5
Setup / hold after global-route repair     -84.2 / +9.9         -103.4 / +10.0
Global route overflow, route stage         337 tracks           337 tracks
Setup / hold after routing, extracted      -3.6 / +10.0         -0.0 / +10.0
Shift hold before the ECO stage            -36.0                -35.5
Transmit hold clock delays (ECO stage)     2 (ports 2, 3)       1 (port 2)
Setup / hold after the ECO stage           -4.8 / +7.7          -0.0 / +7.2
Open checker markers, rules rounds         431, 121, 91, 81     445, 102, 50, 47
Hold buffers to SLVT (near-miss stage)     151                  108
Final setup / hold                         -3.6 / +7.7          -0.0 / +7.2
Final shift hold                           -0.3                 +4.0
=========================================  ===================  ===================

The route stage's and the final ``-0.0`` are rounded: ``make check-stage_slack-rob_top`` and flat timing count
no failing endpoint. The ends left nearest are the lockup latches ``scan_lockup16`` and ``scan_lockup22`` at
0.0 ps, and the ECO stage's ``tx_ready`` inputs meet setup by 16.5 ps at SS (port 0).

``make check-clock_tree-rob_top`` on the final layout, extracted, in ps:

=========================================  ===========  ===========  ===========  ===========
Figure                                     Limit        Run 030      Run 034      Run 036
=========================================  ===========  ===========  ===========  ===========
Core skew within the top, SS               60           77.2         115.6        51.5
Core skew within the top, FF               60           53.4         74.1         42.0
Core skew across the hierarchy, SS         120          77.2         115.6        60.1
Insertion to the latest register, SS       646          665.0        691.7        651.2
Top registers, SS (mean)                                             576.1-691.7  599.7-651.2 (621.1)
Partition core_clk pins, SS                                          421.2-459.0  415.9-457.8
Partition registers, SS                                              585.2-648.5  591.1-647.3
Top registers, FF (mean)                                             366.1-440.2  382.1-424.0 (400.8)
=========================================  ===========  ===========  ===========  ===========

The latest top register is ``u_replicator/slot_map[10]``, behind its stream gate's two delay buffers; the
earliest ``u_egress1/g_store[1].data[194]``. The latest partition registers are those of partition 2, behind its
transmit hold delay. Insertion misses its limit by 5.2 ps at the slot registers.

``make check-cell_count-rob_top``: 171,491 cells (71,530 synthesized, 60,483 design repair, 23,360 setup repair,
7,396 hold repair, 2,214 clock tree, 6,465 others with the 4,752 strip buffers and the 2 partition clock delays),
against 184,226 in run 034 and 178,074 in run 030; 26,860 taps and 6.56 million fillers besides.

Other project checks on the final layout: stage slack, floorplan, threshold mix (28.5% SLVT of 171,491 cells),
scan links, read latency (5 cycles for every bank and egress), Gray buses (flat, every lane at both corners),
equivalence of the final netlist and the lane clocks pass. Flat timing over both netlists (``make
check-flat_timing``): functional mode passes at both corners (setup -0.0 ps at SS with no failing endpoint, hold
+7.2 ps at FF); shift mode fails flat as on run 034, where sign-off's reading by the partition views passes: setup
-77.0 ps at SS on one endpoint, hold -276.2 ps at SS (2,304 endpoints) and -111.1 ps at FF (2,544 endpoints).

``make handoff-rob_top`` on run 036: every item passes (1,104 arcs at each corner, largest difference 0.88 ps,
outline, size, pins, 17 functional and 9 shift exceptions with reasons). ``make check-scan_shift-rob_top``: 24
chains, 131,967 flops, pass.

Sign-off
--------

``signoff run signoff/rob_top.toml --only slack,electrical,parasitics,crossings -j 1`` at commit ``3fead3b``
with the layout of run 036 (70 minutes; the project's checks ran beside it):

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  electrical   13 of 13 items passed; worst slew 0.3121 ns at load_slew156546/A, SS (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
         setup/func   SS 0.0 ps (a scan lockup latch that borrows; nearest register +2.0 ps,
                      u_replicator/first_data[197] to u_replicator/txf_data[709]), TT +51.4, FF +110.3
         hold/func    SS +18.2, TT +13.0, FF +7.2 ps (u_egress0/g_head_data[0].slice[2] to .slice[3])
         setup/shift  SS +106.5, TT +350.0, FF +487.6 ps
         hold/shift   SS +21.3, TT +13.0, FF +7.2 ps

Run 036 is signed off as far as run 034 was, and further in crossings, which was read on this layout. Against
run 034, functional setup at SS fell from +4.1 to +2.0 ps on registers and hold at FF from +9.9 to +7.2 ps; the
slew limit keeps 7.9 ps of its 320 (run 034: 16.6).

Not read on this layout: clocks, ir, drc, lvs, power, gatesim and the whole run; they stand in the pending list
with their reasons. Every stage of the top acted on this layout (the ECO stage's transmit hold delay on partition
2 and its shift hold repair, 108 hold buffers to SLVT in the near-miss stage), so no script was taken out of the
build.
