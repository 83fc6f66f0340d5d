Top PHY strip
=============

The strip was built and tried on a branch from commit ``1d8272b`` at 4 threads (three layouts), then merged
with runs 028 and 029's fixes and run at 8 threads on the main line (commit ``e9cce47`` and the two ECO
stage changes of commit ``a9ad5fb``), which is the layout named run 030 in the README.

Cause
-----

The PHY ports of the top were drawn on the partition pins, with no wire and no top cell between them. Sign-off's
electrical check therefore listed 4,688 PHY ports without a buffer, and its parasitics check 4,752 loaded nets
without parasitics (run 019). Every port of the top that switches must have a buffer at its pin.

Changes
-------

* Floorplan: the partitions stand on a PHY strip of 2.16 um (8 rows), and the strip below the SRAMs is 24.84 um.
  The SRAMs and the band keep their places. The rows start two rows above the south edge, and four rows hold one
  ``BUFx4_ASAP7_75t_L`` per PHY port, fixed, at most 3.7 um beside its pin. Each PHY port lies on the die edge at
  its partition pin's x, on the pin's layer and with its width. The plan (section PHY strip) derives the sizes.
* Grid: the M6 and M8 offsets are taken back by the core's new 0.54 um margin, so those straps keep their places.
  Under the partitions the M5 straps end at the strip's top rail and the VSS M6 strap loses its vias to M5 (see
  Results).
* Clock tree, route and ECO stages: the PHY data nets on both sides of their strip buffers are kept from repair,
  and the tree builder's lane clock buffers are removed on either side of the strip buffer (64 in every run).
  Each stage writes ``STAGE_phy.rpt`` with the worst PHY slack by interface and corner.
* Floorplan check: items ``phy_rows``, ``phy_halo``, ``phy_ports``, ``phy_buffers`` and ``phy_buffer_places``.

Results
-------

The reference is the main line's run of commit ``1d8272b`` at 8 threads. The strip layouts ran at 4 threads,
and the layout tool repeats a layout only at the same thread count, so the repair figures of the two differ by
more than the strip. Three strip runs from the same netlist placed 211,021, 206,156 and 212,533 cells, which
shows the spread of repair alone.

The first two routes ended with 87 and 105 router violations, 76 of them at the same places: M5 spacing between
PHY wires and the M5 landing of the VSS M6 strap's vias, 0.13 um below the partitions' M5 pins. Cutting the M5
straps back to the strip's top rail did not help, since the vias stayed. With the vias removed, the third route
ended with none. The figures below are the third run's.

PHY ports, worst slack in ps. Clock tree stage on placement wires, global route after its repair, and the
routed and extracted layout before the ECO stage. The reference's figures come from its stage databases timed
again by the same procedure, which on the strip layout agreed with the flow's own reports within 1.5 ps at the
clock tree stage and 0.1 ps on extracted wires, but differed by 15 to 20 ps on transmit outputs at global route
(the reference's global route column is therefore a rough one).

=========================  ===========  =========  ===========  =========  ===========  =========
Figure                     Tree, ref.   Tree       Groute, ref  Groute     Routed, ref  Routed
=========================  ===========  =========  ===========  =========  ===========  =========
tx outputs setup (SS)      +89.3        +46.9      +90.6        +56.7      +104.4       +49.2
tx outputs hold (FF)       +13.9        +30.9      -12.3        -0.7       -2.2         +19.0
tx_ready setup (SS)        +32.4        +18.0      -6.7         -20.6      +18.4        +9.1
tx_ready hold (FF)         +42.5        +55.4      +41.4        +46.5      +39.2        +55.0
rx data setup (SS)         +776.1       +772.4     +776.1       +772.1     +776.3       +772.1
rx data hold (SS)          +15.4        +16.9      +15.4        +17.0      +15.4        +17.1
rx data hold (FF)          +50.6        +49.6      +50.7        +49.6      +50.6        +49.6
=========================  ===========  =========  ===========  =========  ===========  =========

On extracted wires the strip buffer and its two wires take 31.4 to 33.6 ps on a transmit output at SS and 15.8
to 16.5 ps at FF. On the clock tree stage's worst transmit path (``p5_tx_data[220]``) the partition's own output
came 8.9 ps earlier for the lighter load, and the rest of the change in setup slack came from the tree (the
partition clock pin 10.8 ps later, the registers' mean arrival 18 ps earlier). Transmit hold, the tightest PHY
figure of the reference, gains the buffer's delay. On the receive side each lane's data buffers are 0.4 ps faster
to 15.1 ps slower than its clock buffer at SS, and 0.2 ps faster to 6.7 ps slower at FF, so receive hold stays
within 1.7 ps of the reference. The tree builder's lane clock buffers (64) were removed in every run.

=========================================  ==============  ===============
Figure                                     Reference       Strip
=========================================  ==============  ===============
Cells placed, without macros               184,195         212,533
PHY strip buffers / taps in strip rows     0 / 0           4,752 / 188
Placement global route overflow (tracks)   20,436          13,352
Global route overflow, route stage         342             375
  of which between partitions and SRAMs    157             218
  of which in the PHY strip                n/a             0
Setup after repair on global routes (SS)   -90.4           -91.0
Hold after repair on global routes (FF)    -11.1           -0.7
Router violations after routing            0               0
Route stage setup (SS) / hold (FF)         not read        -0.0 / +10.0
=========================================  ==============  ===============

The overflow between the partitions and the SRAMs stood at 217, 227 and 218 tracks in the three strip runs
against 157, all at the bank 5 channel mouth (x = 950 to 1,100 um) as before, plus about 12 tracks at bank 3.
The strip there is 2.16 um lower, and the router's check read no violation in it after detailed routing.

``make check-floorplan-rob_top`` passes on the third route and fails on the main line's floorplan (partitions,
``phy_rows``, ``phy_buffers``) and on the second route's DEF (``phy_halo``, 133 vias).

Not done or open:

* The layout was finished with ``RULES_ROUNDS=`` (no rerouting rounds): the open router's checker reads 558
  markers on it. The ECO stage's shift hold repair (2,325 buffers, shift hold -213.5 ps before it) took
  functional setup from -0.0 to -362.3 ps. Neither comes from the strip.
* The ECO stage's own PHY report found no path from the receive data ports, while the final layout, timed again,
  gives the figures above. The cause was not traced.
* Sign-off's electrical and parasitics groups were not read on the strip layout, since other sign-off runs held
  the machine once it was finished. Whether they pass is the open question of this record.
* No control run of the main line at 4 threads was made, so how much of the other 23,600 placed cells and of
  the tree's moves comes from the strip is not known.

Main line
---------

The merged flow ran from the floorplan at 8 threads. Its first ECO stage met the shift-mode hold misses
(-51.7 ps, 50 ends) with 2,043 buffers at the functional 10 ps margin, and the egress outputs then missed
setup by 14.1 ps. Shift hold is now repaired with no margin beyond the mode's 8 ps of uncertainty (28 ends,
1,204 buffers). The finish stage then stopped in its scan chain trace: chain 17 broke after 1,030 flops at a
``CKINVDCx16`` that setup repair had put in as a data inverter, and which the trace did not follow. The trace
now follows those cells, and all 31,727 scan flops were traced.

Flow stage reports, slow corner for setup and fast corner for hold, in ps:

=================================  ===========  ===========
Figure                             Run 029      Run 030
=================================  ===========  ===========
Clock tree stage setup / hold      -4.9/+9.5    -3.1/+10.0
After global-route repair          -33.4/-23.2  -178.3/+7.8
Route stage setup / hold           -3.8/-2.6    +0.6/+10.1
Shift hold before the ECO stage    -71.7        -51.7
Transmit hold clock delays         12 buffers   1 buffer
ECO stage setup / hold             -1.7/+10.1   +1.5/+5.0
Routing rules markers by round     506, 139,    499, 135,
                                   94, 80; 79   110, 93; 89
Final setup / hold                 -1.6/+10.1   +1.5/+5.0
Final transmit outputs setup (SS)  n/a          +45.0 (route)
/ hold (FF)                                     /+23.6 (route)
=================================  ===========  ===========

The project's checks on the final layout:

* ``make check-stage_slack-rob_top``: pass, the first time for the top.
* ``make check-vt_share``: 26.5% SLVT of 178,074 cells. ``make check-floorplan-rob_top`` (with the strip
  items) and ``make check-latency``: pass.
* ``make check-cell_count-rob_top``: 178,074 cells without taps and fill: 79,880 synthesized, 40,410 design
  repair, 42,320 setup repair, 7,045 hold, 2,444 tree, 4,752 strip buffers and 1,223 scan and other.
* ``make check-clock_tree-rob_top``: top register skew 77.2 ps at the slow corner and 53.4 ps at the fast one
  (limit 60), partitions 19.6 to 19.7 ps, 77.2 ps over both levels (limit 120), insertion 665.0 ps (limit 646),
  lane trees 40.7 to 43.4 ps. The latest registers are the replicator's slot flops behind their stream gate
  delays, the earliest the egress select flops.

``make check-flat_timing`` on run 030 (all nine netlists and SPEFs, 155 s, 8.3 GB): functional mode passes at
both corners (setup +0.2 ps at SS, hold +5.0 ps at FF), every loaded driver has parasitics and no top port
lies on a partition pin any more. Shift mode fails flat:

.. code-block:: text

   shift_slow_setup  FAIL  wns -98.8 ps, 2 failing endpoints   u_port4/scan_lockup5/Q -> scan_out[8]
   shift_slow_hold   FAIL  wns -272.9 ps, 2304 failing endpoints  p0_rx_data[190] -> u_port0/u_lane5/capture[30]/D
   shift_fast_hold   FAIL  wns -108.3 ps, 3623 failing endpoints  p0_rx_data[190] -> u_port0/u_lane5/capture[30]/D
                           out of partition -17.4 ps            u_port3/u_framer/tx_data[164] -> p3_tx_data[164]

Sign-off's shift reading of run 029, which times the partitions by their views, met all of these. The views
are written in functional mode, and shift mode holds the lane clock pins low, so the arcs from the receive
inputs into the lane capture flops are not in the top's shift timing at all; flat timing times them against
the test clock's tree inside the partition. The scan_out path reads 300 ps apart between the two. Neither cause
was traced further in this run.

``make handoff-rob_top`` on run 030 (5 min 40 s, 4.4 GB): the top's LEF, Liberty at three corners, netlist,
GDS, SPEF and both SDC files, checked against the level (``build/handoff/rob_top/check.rpt``):

.. code-block:: text

   arcs_slow       PASS  1104 arcs of rob_top_slow.lib, 0 off by more than 3 ps
   arcs_typical    PASS  1104 arcs of rob_top_typical.lib, 0 off by more than 3 ps
   arcs_fast       PASS  1104 arcs of rob_top_fast.lib, 0 off by more than 3 ps
   outline         PASS  every pin and obstruction shape inside the outline
   size            PASS  1500.000 x 250.000 um in LEF and DEF
   pins_missing    PASS  0
   pins_shape      PASS  0
   sdc_reasons     PASS  rob_top.func.sdc: 17 exceptions, 0 without a reason
   sdc_reasons     PASS  rob_top.shift.sdc: 9 exceptions, 0 without a reason

The largest model difference is 0.88 ps (typical, ``p0_tx_data[164]`` clock to output). The outline item, which
failed on run 019's M9 supply shapes, passes with the grid stage's cut of straps and supply pins.

Sign-off reading of run 030, ``signoff run signoff/rob_top.toml --only slack,electrical,parasitics -j 1``
(82 minutes). Worst slack in ns by item:

.. code-block:: text

   setup/func/SS         pass 0.002345  ing_tdata[24] to u_replicator/g_slot_data[0].front[24]/D
   setup/func/TT         pass 0.062916
   setup/func/FF         pass 0.10331
   hold/func/SS          pass 0.017085  p3_rx_data[190] to u_port3/rx_data[190]
   hold/func/FF          pass 0.005004  u_egress0/g_head_data[14].slice[25] to g_head_data[13].slice[0]/SI
   output_hold/func/FF   pass 0.071418  u_port6/tx_data[164] to p6_tx_data[164]
   setup/shift/SS        pass 0.80794
   output_setup/shift/SS pass 0.075252  u_port4/scan_out[11] to scan_out[9]
   hold/shift/FF         pass 0.005004
   output_hold/shift/FF  pass 0.048712
   parasitics            pass at SS, TT and FF
   port_buffers          pass
   slew/func/SS          fail 2 pins over; load_slew262136/A 0.3587 ns, rebuffer199826/A 0.3342 ns (at most 0.32)

Slack passes in both modes at every corner, the first time for the top, and the PHY strip closes the port buffer
and parasitics items. Their pending rows are removed. Two slew misses are new: the ECO stage repairs timing
only, and no slew repair follows it.
