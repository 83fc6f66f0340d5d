Top global and detailed routing
===============================

Cause
-----

With a quarter of every layer held back, as at placement, global routing of the top ended 238,700
tracks over capacity after the clock tree. The crowding sits in three places, all of them horizontal
(M2, M4, M6):

- the 17 um strips between partition 3 and bank 3, and between partition 5 and bank 5, where the
  write data turn into the bank channel and the transmit flits of the spine run past toward the
  partitions of each half,
- the north band over banks 3 to 5, at the mouths of their channels,
- the bank 4 channel.

Held back by a tenth, the route still ended 39,700 tracks over::

    [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 151% near
    (803.7, 176.7) um. With 104100 tracks over 115% and 232 gcell edges short of free tracks (0.5 tracks
    a crowded gcell), most such dies close.

A placement at a target density of 0.40 in place of 0.55 took the overflow at placement only from
227,500 to 207,500 tracks, so the strips are short of tracks for the wires that must cross them,
whatever the cells do.

The first repair on global routes buffered every net that runs into or over a partition or an SRAM
against crosstalk (234,259 buffers, setup from -457 to -1,667 ps). Setup repair then went by the worst
end, the partitions' own transmit outputs, and left 4,900 other ends failing.

Fix
---

- Repair on global routes leaves crosstalk alone (``set_signoff_parts -noise_cures 0``), which took
  the buffers it adds from 234,259 to 1,585.
- Setup repair closes the ends within reach (``set_opt_config -close_reachable 1``).
- The routes hold back a tenth of each layer.

Timing on global routes stayed far from met, about -415 ps at register inputs, on long wires that
the global router leads around the crowded strips. The stage's own gate (30 ps) stops there. To have a
layout for a sign-off reading, detailed routing was started past it (``ROUTE_SETUP_GATE=500``).

Results
-------

Slow corner for setup, fast corner for hold, in ps. Global route rows are on global-route estimates,
the last on extracted wires.

============================  ==============  ==============  ==============
Figure                        Global route    Repair on       Detailed route
                                              global routes   (30 minutes)
============================  ==============  ==============  ==============
Overflow, tracks              39,579          not routed      n/a
                                              again
Setup WNS                     -445.6          -413.0          -469.5
Setup TNS                     -352,523        -338,490        -207,934
Hold WNS                      -59.8           -4.0            +5.3
Hold buffers added            n/a             12,857          n/a
Router violations             n/a             n/a             164,532
Cell utilization of rows      14.8%           15.0%           15.0%
============================  ==============  ==============  ==============

The detailed router was stopped by time (``ROUTE_TIME_LIMIT=1800``) after its third iteration, with
the count falling by about a third an iteration (554,245, 349,063, 262,170, 164,532). The violations
lie where the global route was crowded: 26,000 in the north band at x = 800 um, 36,000 in the strips
under banks 3 and 5, 21,000 beside those banks, and about 25,000 on the south edge of partitions 0
to 3, where the top's PHY transmit pins lie on the partition pins at the die edge::

    [WARNING DRT-9970] Metal lies too near the die's edge for a block that abuts in 6894 place(s)
    (first: net:p0_tx_marker[1] on V3 at (119.241, 0.012)).

The worst setup paths are top paths with long wires behind weak repair buffers, for example
``link_port_enable[11]`` to ``u_command_pipe/first_slot[7]`` (180 ps of logic and 550 ps of wire), and
the partitions' transmit outputs (about -230 ps on their own). Hold is met at both corners.

Not checked
-----------

The south-edge violations have a cause of their own. Hold repair on global routes put buffers on 958
transmit outputs of partitions 0 to 3 (``hold369955`` drives ``p0_tx_marker[1]``). Those buffers
can only stand in the rows north of the partitions, so each of those nets runs up over its partition
on M7 and back to the die edge. The clock and route stages now keep the PHY nets untouched. A clock
tree stage with that change leaves one transmit output 9 ps short of hold at the fast corner, which
the partition's clock-to-output or the balance of its clock pin has to cover. The route was not run
again with it.

The floorplan cannot route as it stands. The strips and the north band need more horizontal tracks
than M2, M4 and M6 give there, and the next step is in the floorplan (taller strips or a spine that
stays in the north band and drops to each partition between the banks), not in the router's settings.
The PHY transmit pins on the die edge need a look of their own. Repair on extracted wires was not run,
since it reroutes what it changes and pays only on a clean route.

A sign-off reading of the layout checks (slack, electrical, clocks, placement, routing, grid and macros)
was started on this layout. Placement passed (4 of 4 items, taps and legality). The other checks had
not ended when this record was written, the routing check alone taking over 25 minutes on the 164,532
markers.
