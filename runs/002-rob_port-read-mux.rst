Lane read muxes moved into the lane regions
===========================================

Cause
-----

The first global route had no real overflow (two gcell edges), but the router judged 24% of the die
beyond what detailed routing can fill, worst along the top edge of the lane regions::

    [INFO GRT-9011] Tightest area (38.8, 28.5) (41.0, 30.8) um: 142% of what detailed routing can fill;
    24.4% of the die is above 100%.

Setup at the slow corner fell from +24 ps on placement estimates to -193 ps on the global routes, and
repair only reached -98 ps. The worst path was a lane entry flop whose two loads sat 6 um away, yet
its net carried 38 fF (597 ps of slew), because the route detoured around the crowded edge.

Synthesis optimizes across module borders, and it had moved the first levels of each lane's 16 to 1
read mux into u_deskew. The floorplan placed u_deskew in a band above the lanes, so all 576 entry
outputs of every lane crossed the top of its region (4,608 wires over 105 um, about as many as the
vertical tracks there).

Fix
---

The floorplan now puts every u_deskew gate with two or more inputs from one lane, and none from
another, into that lane's group (160 gates a lane, 26 um2). The lane regions grow from 31 um to 34 um
high and the deskew band shrinks to 3 um, so the lane density stays at 0.64.

=================================  ==========  ==========
Figure at global route             Before      After
=================================  ==========  ==========
Overflow (gcell edges)             2           0
Share over the router's reach      24.4%       8.0%
Tightest area                      142%        120%
Setup WNS, slow, before repair     -192.8 ps   -10.0 ps
Setup WNS, slow, after repair      -98.4 ps    +21.8 ps
Hold WNS, fast, after repair       +10.0 ps    +10.1 ps
=================================  ==========  ==========

Detailed routing then closed with no violation in five iterations, about 1.5 minutes with 4 threads.

Not checked
-----------

The deskew band is now only 3 um high. Its remaining 1,278 cells placed legally, but it was not
looked at in the picture.
