Top ECO stage with port buffers and setup repair below its margin
=================================================================

Cause
-----

Sign-off's reading of run 032 failed on eight ports that met logic with no buffer at their pins and on 0.78 ps of
functional setup at SS (see run 032). Both come from the ECO stage, which left the ports as the clock tree stage's
setup repair had left them, and repaired setup only below zero where its own reading was +1.0 ps.

Changes
-------

Commit ``3240736``, ECO stage of the top only:

* Every port that is neither a PHY port nor a clock and whose net meets logic other than a buffer or tie cell gets
  a ``BUFx4_ASAP7_75t_L`` at its pin, named ``port_<name>_eco``, free to be sized by the later repair.
* Setup repair runs whenever the worst slow-corner setup slack is below the stage's 5 ps margin, and removes no
  buffer (``-skip_buffer_removal``), so that the port buffers stay.

The run is run 032's flow and netlist, rebuilt from synthesis at 8 threads at commit ``89ef086`` (the flow of
commit ``3240736``) with ``ROUTE_SETUP_GATE=1000``. Up to the route stage every figure equals run 032's, since
the layout tool repeats a layout at a fixed thread count: 84,769 synthesized cells, -109.9 ps after placement (TNS
-12,517 ps), +1.0 ps setup and +10.0 ps hold after routing, and no router marker after the route stage's
repair. The top took 82 minutes from its floorplan to the final picture: 10 in the route stage, 3 in the ECO
stage, 45 in the rules stage's four rounds and 18 in the last check, finish, GDS and pictures.

Results
-------

Flow stage reports, slow corner (SS) for setup and fast corner (FF) for hold, in ps:

=========================================  ===============  ===============
Figure                                     Run 032          Run 033
=========================================  ===============  ===============
Setup / hold after routing, extracted      +1.0 / +10.0     +1.0 / +10.0
Setup / hold after the ECO stage           +2.8 / +10.0     +2.7 / +10.0
Port buffers added by the ECO stage        0                8
Cells added by the ECO stage               n/a              885
Open checker markers, rules rounds         525, 162, 109    547, 184, 124, 108
Router markers after finish                0                0
Final setup / hold                         +2.7 / +10.0     +2.7 / +10.0
Cells at the top, without taps and fill    183,919          184,226
SLVT share                                 22.8%            23.0%
=========================================  ===============  ===============

The ECO stage added the eight port buffers (``ing_tvalid``'s was sized to ``BUFx12f_ASAP7_75t_SL``, the others
stayed ``BUFx4_ASAP7_75t_L``), three clock delay buffers at partition clock pins for transmit hold, 299 setup
rebuffers and 575 hold buffers, resized 619 cells and routed 2,524 nets again. Its worst setup path is still
``ing_tdata[421]`` into the replicator's slot registers.

Cells at the top (``make check-cell_count-rob_top``): 184,226 against about 110,000, of which 77,566 synthesized,
53,285 from design repair, 34,500 from setup repair, 10,950 from hold repair, 1,901 clock tree buffers and
6,024 others (4,752 PHY strip buffers among them); 26,860 taps and 6.53 million fillers besides.

Clock tree check on extracted wires (``make check-clock_tree-rob_top``), in ps:

=========================================  =====================  =====================
Figure                                     SS                     FF
=========================================  =====================  =====================
Core skew within the top (limit 60)        115.6 (fail)           74.1 (fail)
Core skew across the hierarchy (120)       115.6 (pass)           n/a
Insertion to the latest register (646)     691.7 (fail)           n/a
Top registers, earliest to latest (mean)   576.1-691.7 (610.9)    366.1-440.2 (391.8)
Partition clock pins                       421.2-459.0            273.9-300.9
SRAM clock pins                            607.0-633.8            385.1-410.0
Fabric clock registers (mean)              590.0-602.2 (591.0)    365.2-378.4 (367.3)
=========================================  =====================  =====================

The earliest top registers are the gather stages', the latest the replicator's slot registers behind their
stream gates (``u_replicator/g_slot_data[4].front[30]``). Against run 032 the latest register came 4.6 ps later
at SS; the tree was not rebuilt, so the change comes from the ECO stage's new wires near the slot registers.

The project's other checks on the final layout pass: stage slack (router markers 0 at finish), floorplan, read
latency, scan links, scan shift (24 chains, 131,967 flops), Gray buses, equivalence of the final netlists, the
self-test, and the four-state check on the RTL.

Sign-off
--------

``signoff run signoff/rob_top.toml --only slack,electrical,parasitics,crossings -j 1`` at commit ``89ef086``
(74 minutes):

.. code-block:: text

   slack        FAIL  setup/func/SS -0.218 ps, ing_tdata[421] to u_replicator/g_slot_data[13].back[5],
                      1 of 106,295 endpoints; hold +9.9 ps (FF); 41 of 42 items pass
   electrical   pass  every item, port buffers too (the run failed only on the pending row, which no item
                      fails any more)
   parasitics   pass
   crossings    pass  10 of 10

The eight ports are buffered and every electrical item passes. Setup still misses by 0.22 ps on one endpoint.
Its path runs from the port through two hold buffers of the route stage ahead of the port buffer, the port
buffer and four hold buffers of the clock tree stage, 268.4 ps in all, into a slot register
that its stream gate delays clock 36 ps ahead of the reference register of the input budget. Hold on the same
path has +42.0 ps at FF. The ECO stage had ended both its setup repairs short of its margin, noting that a
further step cost more area than it was worth; the next run gives the stage the highest price for a near miss
(commit ``a571e41``, run 034).
