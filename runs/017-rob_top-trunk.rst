Top with its own core clock trunk over the SRAM row
====================================================

Cause
-----

Run 013 built the top's core tree as one tree from the mux, and its registers came at 630.4 to 704.7 ps
at the clock tree stage. Run 016 built a trunk of our own north of the SRAMs, which met 44.8 ps of
skew on estimates but came apart once routed: its nets carried a rule of twice the width and spacing,
and the routed DEF wrote every segment of them as taper. This run finds that cause, builds the trunk
again with a rule that the router keeps, and moves the partitions' test clock onto the trunk. It
starts from the partition rebuilt at commit ``f7d05ea`` (clock-gated PHY word register, view insertion
150 to 177 ps at the slow corner for an edge of 20 to 40 ps at the pin).

The wire rule
-------------

ASAP7's LEF gives M2 to M7 a table of the widths that a wire may have (``LEF58_WIDTHTABLE``, on M6
and M7 0.032, 0.16, 0.288, 0.416 and 0.544 um). A rule of twice the width asks 0.064 um on M6 and M7,
which no table holds, so the router keeps the least width, drops the rule's spacing as well and writes
the wire as taper. Run 016's route log says so (``DRT-9973``, "Wires of wide rules on M2 M3 M4 M5 M6 M7
keep the least width and are written as taper"). Small routed tests (BUFx16f driving 55 and 187.5 um nets
on M6) read the widths of the routed shapes back from the DEF:

==========================================  ==================  ==========================
Rule on M6 and M7                           Routed M6 width     Stage on extracted wires
==========================================  ==================  ==========================
twice the width and spacing (run 016)       0.032 um, taper     n/a
least width, twice the spacing              0.032 um            53.4 ps
0.16 um, spacing 0.072 um                   0.16 um             37.7 ps
==========================================  ==================  ==========================

A rule that names any layer below M6 makes the placement estimates leave its width out (68.5 ps for the
0.16 um stage against 37.7 extracted), so the trunk's rule names M6 and M7 only. After ``read_db``
the estimates leave the width out in any case, so only the clock tree stage, which builds the rule in
its own session, sees it.

The width that the router keeps is not the width that the global router finds room for. With 0.16 um
on M6 the global route moved 161 of a 197 um run onto M4 and M2 at the least width, where the trunk ran
just north of the SRAMs: M6 there carries 41,000 to 42,000 um of guides in each 2 um band across the
die, against 8,900 to 12,600 at the middle of the SRAM row. Over the SRAMs M6 is the only east-west layer,
and over the SRAM pair of column 5, between the two halves of the scheduler, each 2 um band carries
1,100 to 3,500 um of guides on its 78 um, against about 2,400 um of tracks, so the east half's runs
left it there too. The trunk now keeps the least width on its M6 runs at twice
the spacing, and 0.16 um on its M7 drops. In the routed DEF of the trunk's nets 2,935 um of M6 and
726 um of M7 keep the rule, and 3.2 um near pins are taper.

Trunk
-----

* The root buffer beside the core clock mux drops on M7 to the middle of the SRAM row. Each half runs
  187.5 um twice to its half point, 187.5 um to each quarter point and 93.75 um to a tap in each bank
  channel, 656.25 um from the centre to every tap, all in BUFx24 stages. The other trunk cells stand in
  the gaps between the SRAM pairs, and a cell that falls in a fence joins it.
* Each partition's ``core_clk`` and ``test_clk`` pins hang on its tap. The top's registers of a column
  hang on a buffer beside the tap, the register block's fence on a buffer of its own, and the middle
  block (scheduler, replicator, egresses) and its 84 clock gates on feeds at the root.
* The tree builder builds below the column buffers, the middle feed, the gate feeds and the gates. Tree
  buffers whose loads lie in a fence join it, until none is left.
* Groups are padded with BUFx16f until their mean arrival is within half a buffer of the latest group's,
  a partition with 164 ps of its own insertion.
* Every trunk net is held to M6 and M7 with a length bound of 1.2 times its pins' span.

Trials
------

Clock tree stage on estimates at the slow corner; global route before repair. Each row keeps the changes
above it unless it says otherwise.

===============================================  ============  ======  ==============  ==================
Trial                                            Registers     Skew    Setup after     Global route
                                                 (ps)          (ps)    repair (ps)     setup / hold (ps)
===============================================  ============  ======  ==============  ==================
Trunk north of the SRAMs, 0.16 um, fence         536.3-607.2   70.9    -103.3          not run
buffers outside the fence
Register block on a buffer of its own            522.2-560.2   38.0    -103.5          -581.0 / -424.0
Length bound on the trunk nets                   522.2-560.2   38.0    -103.5          -581.0 / -424.0
Trunk at the middle of the SRAM row              531.8-574.6   42.8    -111.3          -453.8 / -274.4
Trunk 9 um lower                                 534.1-574.8   40.7    -96.9           -615.6 / -456.5
Middle of the row, least width on M6 (A)         664.8-702.9   38.1    -122.8          -249.4 / -20.3
Runs of 93.75 um                                 685.7-728.2   42.5    -106.3          not run
Groups on the root 45 ps earlier (C)             625.1-702.9   77.8    -125.0          -340.4 / -7.2
===============================================  ============  ======  ==============  ==================

The trunk north of the SRAMs lost its M6 runs to M4 and M2, and the global route gave a 187.5 um stage
126 to 222 ps. Repair on those routes put in 35,980 hold buffers, and the run was stopped in detailed
routing. The length bound changed nothing. At the middle of the SRAM row two east runs still left M6
over the SRAM pair of column 5 (290 um for a 190 um run), and 9 um lower it was worse. With the least
width on M6, 29 of the 34 trunk nets stay on M6 and M7; the five that leave them are the partitions'
nets, whose ``test_clk`` branch runs up to 78 um along the strip. Runs of 93.75 um met the 58 ps stage
(46 to 59 ps on estimates) but raised the registers by 24 ps and left the partition pins where they
were at the fast corner, so they were not routed.

Results
-------

Slow corner for setup, fast corner for hold unless noted, in ps. Estimates up to global route,
extracted wires after detailed routing. Run A is the layout of commit ``5540989``, run C that of
``6309930`` (taken back in ``9017bdd``).

=====================================  ==============  ==============  ==============  ==============
Figure                                 Run 013         Run 016         A               C
=====================================  ==============  ==============  ==============  ==============
Registers, clock tree stage            630.4-704.7     630.5-675.3     664.8-702.8     625.3-702.8
Setup WNS / TNS, clock tree stage      -51.1 / -1,067  -60.9 / -1,750  -122.8/-3,804   -125.0/-6,808
Hold, clock tree stage (SS / FF)       +1.3 / +1.0     +8.2 / +7.0     +12.3 / +10.0   +12.3 / +4.2
Hold buffers, clock tree stage         4,739           6,423           12,646          13,250
Setup WNS / TNS, global route          -150.5 /        -168.8 /        -249.4 /        -340.4 /
                                       -20,989         -106,551        -282,076        -292,208
Hold, global route (SS / FF)           +5.2 / -12.8    -18.2 / -28.6   -20.3 / -40.4   -7.2 / -48.5
Hold buffers, routing stage            2,005           8,150           13,146          8,701
Setup WNS / TNS, after routing         -57.3 / -599.6  -80.8 / -5,230  -105.9 /        -172.9 /
                                                                       -34,078         -162,371
Hold after routing (SS / FF)           +11.6 / +10.0   -12.6 / -18.0   -23.5 / -19.3   -22.8 / -13.8
Router markers                         0               0               228             1,413
Registers on extracted wires (SS)      not read        735.5-848.1     610.4-710.9     609.7-724.8
Partition pins ahead of the            about 139       166.8 / 106.6   179-202 /       153-184 /
registers' mean (SS / FF)                                              92-110          75-99
=====================================  ==============  ==============  ==============  ==============

Stage delays of run A on extracted wires (late arrival at the cell's output less that of its driver):

====================================  ==============  ==============
Stage                                 Slow corner     Fast corner
====================================  ==============  ==============
Root buffer, 110 um drop on M7        38.0            21.0
First run, 187.5 um                   44.3 / 44.5     29.4 / 29.4
Second run, 187.5 um                  67.3 / 71.6     50.3 / 53.7
Half to quarter point, 187.5 um       74.6 / 81.9     57.2 / 63.0
Quarter point to the tap, 93.75 um    74.2-78.0 /     57.0-60.3 /
                                      76.4-82.7       58.8-63.9
Tap, 69 um drop and its loads         40.3-42.0 /     28.3-29.6 /
                                      41.5-43.7       29.1-30.8
Taps (west / east)                    378.5-383.0 /   263.5-267.2 /
                                      393.7-402.4     275.5-282.3
====================================  ==============  ==============

The long stages take 67 to 83 ps, over the 58 ps a stage that the insertion budget allows, and the east
half comes 11 to 24 ps after the west, its long stages taking 4 to 8 ps more each, which was not
traced to the wires. The taps come
36 to 58 ps earlier on extracted wires than on the estimates that the clock tree stage balanced them
with, while the groups padded at the root keep their time. So in run A the middle block and the gates
came 45 ps after the columns (means 687.1 to 691.3 against 617.5 to 663.9), which set both the skew
(100.5 ps) and the insertion (710.9 ps). Its worst setup ends are the first egress's outputs from the
egress head registers (-105.9 ps), and its worst hold ends are the ``tx_data`` outputs of partitions 2
and 3 at the fast corner (-19.3 ps). Run C aims the groups on the root 45 ps earlier.

Run C put the gates in line on extracted wires (means 639.8 and 641.2 ps against columns 618.9 to
673.8), but the middle block's tree spread to 645.6-724.8 ps, its latest registers the scheduler's
bitmap rows. The global route read -340.4 ps of setup from the same excess of the trunk on its
estimates, setup after routing fell to -172.9 ps, and the router left 1,413 markers, most of them in
the strip and SRAM gaps at x 1,010 to 1,041 um beside the scheduler. Run C is taken back (commit
``9017bdd``), so the branch's scripts are those of run A.

Test clock
----------

Each partition's ``test_clk`` pin now takes the core mux output (commit ``d823dcc``). The mux passes
``test_clk`` whenever ``test_mode`` is set, and the lane muxes ignore the pin otherwise, so the RTL's
behaviour does not change. The partitions' two clock pins hang on one net from their tap: in shift
mode on run A's extracted wires partition 0's pins are clocked at 1,729.2 and 1,734.7 ps, and the
eight ``core_clk`` pins at 1,726.5 to 1,750.0 ps, where the ``test_clk`` pins came over a net of their
own before. The scan shift check
passes on run A's netlist as on the clock tree stage's: 24 chains, 131,959 scan flops.

The shift SDC still describes the design: it defines ``test_clk`` at its port, and the partitions'
pins are reached through the core mux, which it already selects. Nothing in it was changed.

The test clock still reaches both muxes over a signal net that repair buffers for length. Read in shift
mode on run A's extracted wires, it reaches the core mux at 1,299 ps and the fabric mux at 2,429 ps, and
the fabric registers come up to 1,230 ps after the core registers' mean. Hold on the AHB inputs into
the bridge fails by 1,238 ps at the slow corner. The distribution from the test clock port to both
muxes, balanced for the fabric tree's depth, is not built yet.

Not checked
-----------

Sign-off was not run. The hold buffers (12,646 at the clock tree stage and 13,146 at routing in run A)
were not traced to their ends. The 228 router markers of run A lie at the die's south edge on the
``tx_ready`` nets and eight other nets there, and repair on extracted wires did not run because of them;
their cause was not found. The fabric tree (run A: 714.4 to 811.8 ps on extracted wires) was not
judged. In every trial ``ing_tvalid`` into the replicator's slot gates misses setup at the clock tree
stage (-97 to -125 ps after repair): in run A the gate of slot 0 is clocked at 410.9 ps, about 270 ps
ahead of the registers' mean, and why the slot gates need that lead was not traced. The partitions' own skew and the skew across the hierarchy were read from the view's clock tree
paths, not from flat timing.
