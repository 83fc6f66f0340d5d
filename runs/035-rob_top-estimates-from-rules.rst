Top with estimates from the extraction rules and a second tree balance on global routes
=======================================================================================

Cause
-----

Run 034 missed the top's core skew and insertion by more than run 030, whose figures the earlier release stated:
115.6 ps of skew at SS (run 030: 77.2), 74.1 ps at FF (53.4), and 691.7 ps of insertion (665.0). Both runs came
from the same flow scripts for placement and the clock tree and from the same top netlist: the top's synthesis
at commit ``17fae74`` gives a netlist identical to run 034's, apart from its header. The partition's views
differ, since the deskew mends moved 1,628 of its 1,759 pins by up to 47.6 um along its edges.

Placement did not lose. The top's placement at commit ``17fae74``, on the partition built there (run 030's
views), was made again at 8 threads: -188.3 ps of setup at SS (TNS -16,911 ps) and 212,533 standard cells with
taps, the count of run 030's strip record. Run 034's placement read -109.9 ps (TNS -12,517 ps) with 204,575
cells. The -32.9 ps of run 028 came before the PHY strip.

The tree lost after the tree stage. The clock arrivals at the top's 31,626 registers, timed at SS on each
stage's database of run 034:

===================================================  ==================  ========  ======
Database and wires                                   Earliest to latest  Spread    Mean
===================================================  ==================  ========  ======
Tree stage, placement estimate                       612.6 to 671.3      58.7      629.5
Route stage, extracted                               576.0 to 687.1      111.1     610.6
Rules stage and final layout, extracted              576.1 to 691.7      115.6     610.9
===================================================  ==================  ========  ======

The groups moved apart by branch: the egress 0 select registers from a mean of 616 ps to 581.5 ps, the egress 1
head registers from 657 to 665.5 ps. On three registers' clock paths the extracted delay of nearly every stage
was 2 to 5 ps shorter than the estimate, and two long nets (``clknet_6_0_0__17333_``, 213 um, and
``clknet_0_u_egress1__04857_``, 217 um) were 10.5 and 7.7 ps longer. A branch with more stages therefore came out
earlier, and one across those nets later. The wire delays of single clock nets differed little (0.3 ps mean and
0.5 ps standard deviation over 1,503 leaf nets, 0.0 and 1.2 ps over 510 others); the estimate missed the
buffers' delays through their loads.

The layout tool had never been given the extraction rules, so its estimates used the kit's correlation values for
each layer, and the tree stage its own value for clock wires. On run 034's detailed route, timed again with each
estimate and compared register by register with extraction:

==============================================  ================  ========================
Estimate                                        Mean difference   Standard deviation
==============================================  ================  ========================
Placement, as the tree stage made it            +18.8 ps          18.6 ps
Global routes, kit values                       +77.8 ps          18.5 ps
Placement, with the extraction rules            -5.5 ps           7.6 ps
Global routes, with the extraction rules        -0.1 ps           2.3 ps
==============================================  ================  ========================

The tree was balanced on the first, and repair on global routes worked on the second: hold at FF read -45.9 ps
(TNS -19,514 ps) on global routes in run 034 and took 6,069 hold buffers in the route stage, on clock arrivals
that routing then moved. Run 030 came from the same mechanism with other branches.

A tree balance on the routed layout was tried first, on run 034's detailed route before repair (the router's tree
repair, which routes and extracts again): the spread fell from 110.8 to 67.1 ps, but setup fell to -81.7 ps, on
paths through hold buffers that the balanced tree no longer needed, and the routed repair left -81.7 ps.

Changes
-------

Commit ``719cc45`` gives the layout hooks a procedure that names the extraction rules for the router's
estimates. Commit ``7ba305d``:

* Every top stage that times on estimates (placement, scan, clock tree, route, ECO, near misses, finish) names
  the kit's extraction rules after its own wire values (settings, section Wire estimates). The tree stage no
  longer sets its own clock wire values, which would replace the rules.
* The route stage balances the trees once more on global routes, before any repair (section Clock trees on
  global routes), with the tree stage's skew limit of 40 ps and without regard to the data paths.
* The top's stages depend on the layout hooks file.

Run 035 is the top from placement at commit ``7ba305d``, 8 threads, on run 031's partition (the top's
synthesis and floorplan were unchanged).

Results
-------

Flow stage reports, slow corner (SS) for setup and fast corner (FF) for hold, in ps:

=========================================  ===================  ===================
Figure                                     Run 034              Run 035
=========================================  ===================  ===================
Setup after placement (TNS)                -109.9 (-12,517)     -181.6 (-4,488)
Standard cells at placement, with taps     204,575              183,120
Setup / hold after the clock tree          -13.5 / +10.0        -124.1 / +5.0
Setup / hold on global routes              -458.6 / -45.9       -217.7 / +1.3
Setup / hold after global-route repair     -98.2 / -6.6         -84.2 / +9.9
Setup / hold after routing, extracted      +1.0 / +10.0         -3.6 / +10.0
Setup / hold after the ECO stage           +2.7 / +10.0         -4.8 / +7.7
Open checker markers, rules rounds         547, 184, 124, 108   431, 121, 91, 81
Final setup / hold                         +7.5 / +10.0         -3.6 / +7.7
=========================================  ===================  ===================

The route stage's balance kept one round (the tool's own skew figure of ``core_clk``, which counts the
partition pins with their views, went from 131.8 to 113.6 ps). The ECO stage met a shift hold miss of
-36.0 ps with 1,959 hold buffers and left functional setup at -4.8 ps on ``egr0_tdata`` outputs; the
near-miss stage took 151 hold buffers to SLVT and the worst end to ``u_port7/tx_ready`` at -3.6 ps, with
``u_port6/tx_ready`` at -1.4 ps. Shift hold read -0.3 ps on the final layout.

``make check-clock_tree-rob_top`` on the final layout, extracted, in ps:

=========================================  ===========  ===========  ===========
Figure                                     Limit        Run 034      Run 035
=========================================  ===========  ===========  ===========
Core skew within the top, SS               60           115.6        51.7
Core skew within the top, FF               60           74.1         40.9
Core skew across the hierarchy, SS         120          115.6        83.0
Insertion to the latest register, SS       646          691.7        651.7
Top registers, SS (mean)                                576.1-691.7  600.0-651.7 (622.0)
Partition core_clk pins, SS                             421.2-459.0  393.9-457.9
Partition registers, SS                                 585.2-648.5  568.7-647.5
=========================================  ===========  ===========  ===========

The top's own tree meets its skew limit at both corners for the first time; the latest register is
``u_replicator/slot_map[10]`` behind its stream gate's two delay buffers, the earliest
``u_egress1/g_store[1].data[194]``. Across the hierarchy the skew grew past run 030's 77.2 ps: the partition
pins stood 36 ps apart before the ECO stage (403.9 to 439.7 ps at SS on the route stage's extracted wires),
and the ECO stage then put a BUFx4 ahead of partitions 2 and 3 for transmit hold, 42.6 ps at SS. Partitions
6 and 7 were the earliest (registers 568.7 to 596.6 ps), and their ``tx_ready`` inputs, whose budget counts
from the top registers' mean arrival, missed setup.

``make check-cell_count-rob_top``: 172,768 cells (71,530 synthesized, 60,522 design repair, 23,359 setup
repair, 8,636 hold repair, 2,214 clock tree, 6,464 others with the 4,752 strip buffers), against 184,226 in
run 034 and 178,074 in run 030.

Not read on run 035: sign-off, flat timing, the other project checks. Its setup misses make it no candidate
for delivery; run 036 follows with the partition pins balanced.
