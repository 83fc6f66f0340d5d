Top on the gated partition, with port buffers
=============================================

Cause
-----

Run 018 changed the partition's view at ``tx_ready`` (51.1 ps of setup and 16.2 ps of hold in place of 166.8
and 61.8). The top was taken through again on it, with two flow changes at commit ``772f1a0``:

* every switching top port but the PHY's gets a ``BUFx4`` at its pin after stitching (1,462 buffers), since
  sign-off's electrical check found 265 of the top's own ports wired straight into logic (run 013 reading);
* the route stage saves the detailed route ahead of extraction as ``droute.def``, so that the routing rules can
  be read on it alone.

The flow, synthesis to GDS, took 25 minutes at 8 threads.

Results
-------

Flow stage reports, slow corner for setup and fast corner for hold, in ps:

==========================  ==============  ==============
Figure                      Run 013         Run 019
==========================  ==============  ==============
Placement setup WNS / TNS   -2.5 / -2.5     -108.0 / -998.6
Clock tree stage setup      -51.1 / -1,067  -76.0 / -4,305
Top registers at the tree   630.4-704.7     668.6-776.1
stage (SS)                  (mean 658.2)    (mean 703.1)
Global route setup          -150.5          -243.0
Final setup WNS / TNS       -56.4 / -568.5  -58.8 / -2,281
Final hold (SS / FF)        +11.7 / +10.0   +12.3 / +1.0
Standard cells, routed      160,721         177,091
Router markers (own check)  0               0
==========================  ==============  ==============

The placement figure is run 014's, one buffered wire of the register block's resend data that doubles back,
which later repair mends.

Sign-off on this layout, ``--only slack,electrical,parasitics`` (62 minutes, 20.7 GB at most):

* ``tx_ready`` meets: no PHY input into a partition is among the failing ends.
* func SS setup -61.6 ps, ``ing_tvalid`` into the replicator's slot clock gates (86 of 106,295 ends); func FF
  hold -1.2 ps on one replicator register. Both follow the top's core tree, which now reaches its registers
  at 668.6 to 776.1 ps with the gates early, as in run 014.
* Shift mode fails as before (``scan_out`` output setup -519 ps, hold -107 ps on AHB inputs at SS), since the
  test clock distribution is not built.
* electrical: the port buffer item now lists 4,688 ports, all of them PHY ports on the partition pins; the
  top's own ports pass. Slew fails on two pins: ``load_slew237925/A`` (477 ps) and the fabric clock mux's
  select inverter (453 ps).
* parasitics: the 4,752 PHY nets, as before.

Cells
-----

``make check-cell_count-rob_top`` on this layout::

    cells of build/rob_top/final.def: 177091 standard cells, 26928 taps, 6588414 fillers, 16 fakeram7_256x256, 8 rob_port
    synthesis 83,078   design repair 51,921   setup repair 26,459   hold repair 12,227
    clock trees 1,909  scan stitching 24      tie cells 11         port buffers 1,462

By net group, the gather buses (28,480 inserted) and the ingress spine (23,839) take most of the repeaters,
then the settings and status links (14,257 with the port buffers). Design repair at placement adds its
repeaters about 40 um apart on every net longer than that (median buffer to load distance 39.6 um, 90% under
65.6 um, in run 013's placement). Read alone on run 013's placement, repair without any buffering was
tried:

================================================  ==========  ==============
Repair at placement, run 013's placement          Repeaters   Setup WNS
================================================  ==========  ==============
Design repair as in the flow                      70,438      -414 ps
Design repair, then setup repair                  96,921      -21.9 ps
Setup repair alone                                115,637     -239 ps
Design repair with a 200, 400 or 1,000 um limit   80,133      -560 ps
Design repair, buffers under x6 barred            66,123      -196 ps
Nets over 100 um given M6 and M7                  60,595      -264 ps
================================================  ==========  ==============

The repeaters follow timing, not only slew: setup repair alone asks more of them. The M6 and M7 trial cut the
placement's cells from 198,102 to 186,222 and its setup to -18.2 ps, but the placement's congestion route
then overflowed on 81,033 tracks against about 28,000. With the limit at 300 um it gave 204,333 cells and
-96.5 ps. Neither was kept. The fillers, 6.6 million instances in the 89% of the rows that hold no cell, are
the larger share of the final database (2.0 GB).

Routing rules
-------------

The open router's checker, run in 50 um strips on this layout (``make check-route_rules-rob_top``, 14
minutes and 10.4 GB at 4 threads), finds 456 markers on ``droute.def`` and the same 456 on ``route.def``:
end-of-line keep-out 253, spacing 69, minimum width 50, end-of-line spacing 45, corner spacing 39, mostly
on M3 and M5. The detailed route itself carries them, so neither extraction nor the repair after it is the
cause. In a box around one of sign-off's markers of run 013 (minimum width on M5 at 262.18, 116.96 um), the
open checker reports it and the layout tool's own checker reports none. The bare reading is stricter than
sign-off's: on run 018's partition, which sign-off's routing check passes, it finds 148 markers.

Routed again by the layout tool, the 234 nets of the markers left 185 markers, 73 of them on nets routed
again. Run 020 makes that a stage.
