Top near-miss stage on run 033's routed layout
==============================================

Cause
-----

Sign-off's slack reading of run 033 failed functional setup at SS by 0.22 ps on one endpoint,
``ing_tdata[421]`` into ``u_replicator/g_slot_data[13].back[5]``, where the flow read +2.7 ps. The path runs
through six hold buffers and has 42.0 ps of hold at FF and 93.3 ps at SS. Its neighbours into the same slot
registers read +0.6 and +3.6 ps at sign-off.

A first try gave the ECO stage's setup repair the highest area price for a near miss (commit ``a571e41``). Its
two repairs ended at the same slack as in run 033, again noting that a further step cost more than it gained:
sizing and buffering in place, with no buffer removed, cannot shorten a path whose delay is mostly hold
buffers. The try was stopped in the ECO stage and taken back (commit ``2fd372b``).

Changes
-------

Commit ``d1d6fd9``: a stage between the routing rules and finish (``make rob_top-trim``,
``flow/rob_top/trim.tcl`` and ``flow/common/near_miss.tcl``). It extracts the rules stage's layout in a session
of its own, reads those wires at both corners, and for each end short of an 8 ps setup margin at SS takes the
hold buffers on its worst path to SLVT one at a time, slowest first. A swap stands only where every path
through the buffer keeps 10 ps of hold at both corners and the end gains. Shift hold is timed before and
after, and the swaps would be taken back as a whole if they made it miss. Both flavors share footprint and
pins, so no cell moves and no wire changes; finish then reads this stage's layout.

Run 034 is run 033's routed layout (ECO and rules stages unchanged, build kept) through the new stage, finish,
GDS and extraction at 8 threads, at commit ``d1d6fd9``.

Results
-------

Near-miss stage report (``build/rob_top/reports/trim.rpt``), flow timing on the rules stage's extracted wires,
in ps:

=========================================  ===============  ===============
Figure                                     Before           After
=========================================  ===============  ===============
Setup, slow corner                         +2.7             +7.5
Hold, slow corner                          +18.2            +18.2
Hold, fast corner                          +10.0            +10.0
Hold, shift mode                           +6.1             +6.1
Hold buffers taken to SLVT                 n/a              61
Ends left short of 8 ps                    n/a              1 (``scan_lockup22/D``, +7.5, no hold buffer)
=========================================  ===============  ===============

Finish reads the same figures on the final layout: setup +7.5 ps at SS, hold +18.2 ps at SS and +10.0 ps at FF,
no router marker, no wiring fault. The cell count is run 033's (184,226), and the SLVT share rises from 23.0% to
23.1%. Clock figures do not change, since no clock cell changed.

The project's checks on the final layout: stage slack, threshold mix, scan links, scan shift (24 chains),
equivalence of the final netlists, read latency and Gray buses (flat, hand-off reports) pass; the clock tree
check fails as on run 033 (skew 115.6 ps at SS and 74.1 ps at FF among the top's registers, insertion 691.7
ps). Flat timing over both netlists: functional mode passes (+3.6 ps setup at SS, +10.0 ps hold at FF), shift
mode fails flat as before (setup -79.3 ps at SS on one ``scan_out`` path, hold -245.6 ps at SS and -84.6 ps at
FF on the receive inputs). The top's hand-off views pass their check (1,104 arcs at each corner, largest
difference 0.83 ps).

Sign-off
--------

``signoff run signoff/rob_top.toml --only slack,electrical,parasitics -j 1`` at commit ``491a6cf`` (83
minutes alone; a first reading beside sign-off's ir reading of run 033 lost its typical functional corner to
the machine's memory limit, and ir was stopped):

.. code-block:: text

   slack        pass  42 of 42 items
                      setup/func/SS  +4.09 ps  ing_tdata[214] to u_replicator/g_slot_data[6].front[22]
                      hold/func/FF   +9.86 ps  u_egress1/g_head_data[9].slice[21] to .slice[17]/SI
                      setup/shift/SS +814.1 ps, hold/shift/FF +9.86 ps
   electrical   pass  every item: slew worst 0.3034 ns (at most 0.32), capacitance, port buffers;
                      the run failed only on the pending row of run 030's slew misses, since removed
   parasitics   pass  3 of 3

``ing_tdata[421]`` into ``g_slot_data[13].back[5]``, which missed by 0.22 ps in run 033, is no longer the worst
end. Crossings was not read again: it passed on run 033, and run 034 changes only the threshold flavor of 61
buffers.

Not read on this layout: clocks, ir, drc, lvs, power, gatesim and the whole run; they stand in the pending list
with their reasons.
