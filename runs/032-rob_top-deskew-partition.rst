Top on the partition with the deskew mends
==========================================

Cause
-----

The partition's RTL changed (commit ``6a9cb39``, run 031), so the top was laid out again on run 031's views. The
deskew sits inside the partition, which the top's synthesis takes as a black box. The flow changes since run 030
are those of commit ``343718b``: the route and finish stages count the router's markers after their last routing
step, and the top's clock tree and finish stages read the scan script among their inputs.

The run was made from synthesis at 8 threads at commit ``343718b``, with ``ROUTE_SETUP_GATE=1000`` so that the
route stage went on past its setup gate to a layout that sign-off could read.

Results
-------

Flow stage reports, slow corner (SS) for setup and fast corner (FF) for hold, in ps:

=========================================  ===============  ===============
Figure                                     Run 030          Run 032
=========================================  ===============  ===============
Setup after placement (SS)                 n/a              -109.9 (TNS -12,517)
Setup / hold after the clock tree          n/a              -13.5 / +10.0
Setup / hold after repair on global routes n/a              -98.2 / -6.6
Global route overflow, route stage         375              309
Setup / hold after routing, extracted      n/a              +1.0 / +10.0
Setup / hold after the ECO stage           n/a              +2.8 / +10.0
Open checker markers, rules rounds         n/a              525, 162, 109, 93
Router markers after finish                0                0
Final setup / hold                         +2.3 / +5.0      +2.7 / +10.0
=========================================  ===============  ===============

Run 030's stage figures were not kept in its record and are left as n/a. The ECO stage added three clock delay
buffers for transmit hold.

The project's checks on the final layout: stage slack, floorplan, latency, scan links, scan shift (24 chains,
131,967 flops), equivalence, selftest and the four-state check on the RTL pass. The cell count, 183,919 against
about 110,000, does not: 77,566 synthesized, 53,285 from design repair, 34,201 from setup repair, 10,950 from
hold repair, 1,901 clock tree buffers and 5,973 others, of which 4,752 are the PHY strip buffers; 26,860 taps
and 6.53 million fillers besides. The SLVT share is 22.8%.

Clock tree check on extracted wires (``make check-clock_tree-rob_top``), SS / FF:

=========================================  =====================  =====================
Figure                                     SS                     FF
=========================================  =====================  =====================
Core skew within the top (limit 60)        110.9                  73.4
Core skew across the hierarchy (120)       110.9                  n/a
Insertion to the latest register (646)     687.1                  n/a
Top registers, earliest to latest (mean)   576.2-687.1 (610.6)    366.1-439.5 (391.7)
Partition clock pins                       421.2-459.0            273.9-300.9
SRAM clock pins                            606.9-633.8            385.1-410.0
Fabric clock registers (mean)              589.8-602.1 (590.8)    365.1-378.3 (367.2)
Lane clock insertion at the top            147.4-152.3            91.3-94.7
=========================================  =====================  =====================

The latest top registers are the replicator's slot registers behind their stream gates. The fabric tree has six
delay buffers, which bring its mean (639.0 at the tree stage) near the core registers' (628.2).

Flat timing of both netlists (``make handoff-flat``): functional mode passes at both corners (+1.6 / +10.0);
shift mode fails flat on hold (-250.9 at SS, -81.3 at FF, on receive inputs) and on ``scan_out`` setup (-85.9),
where sign-off's reading by the partition views passes. Gray buses, flat: bits 123.7 to 211.0 at SS and 56.1 to
93.9 at FF, spread 19.6 to 80.1 at SS. The top's hand-off views pass every item of their check (474 arcs).

Sign-off
--------

``signoff run signoff/rob_top.toml --only slack,electrical,parasitics,crossings -j 1`` at commit ``343718b``
(86 minutes):

.. code-block:: text

   slack        FAIL  setup/func/SS -0.78 ps, ing_tdata[421] to u_replicator/g_slot_data[13].back[5], 3 endpoints
                      hold/func/FF +9.9 ps; shift mode passes
   electrical   FAIL  slew and capacitance pass (worst slew 0.3027 ns); port_buffers fails on 8 ports:
                      ahb_haddr[10], [11], [5], [8], ahb_hwdata[16], [1], [2], ing_tvalid
   parasitics   pass
   crossings    pass  10 of 10

The eight ports met logic with no buffer at their pins: the scan stage took a port whose loads were all buffers
as buffered, and the clock tree stage's setup repair then removed those buffers. The setup miss is on three
``ing_tdata`` paths, where the route stage read +1.0 ps and the ECO stage, whose margin was then 0, repaired
nothing. Both are mended in the ECO stage (commit ``3240736``) and run again in run 033.

Not done: the top's ir, clocks, drc, lvs and the early readings were not read on this layout.
