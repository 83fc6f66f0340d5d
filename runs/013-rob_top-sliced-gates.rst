Top with sliced clock gates and repair on every end
==================================================

Cause
-----

Run 012 closed the top's own logic at placement but ended at -153.4 ps after routing, with 451
failing ends. Two causes were read from its routed database: setup repair held the far ends aside,
and the two wide clock gates of the ingress slice and of each egress head were clocked about 190 ps
ahead of their 512 flops, which the enables from the north edge could not afford.

Changes
-------

* RTL (commit ``cc04fbe``): each ingress slot and each egress head has one clock gate per 32-bit
  slice, 16 in all, with the old gate kept for the id and last bits.
* Flow (commit ``d777482``): setup repair at the clock tree and routing stages works on every failing
  end and may pay 20% of area for 1% of period. The rows are 89% free.

Results
-------

Slow corner for setup, fast corner for hold unless noted, in ps, from the flow's own reports, at
commit ``d777482``.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placement   Clock tree  Global      Detailed    Final
                                                    route       route
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS                   -2.5        -51.1       -150.5      -57.3       -56.4
Setup TNS                   -2.5        -1,067      -20,989     -599.6      -568.5
Hold WNS (SS / FF)          n/a         +1.3 /      +5.2 /      +11.6 /     +11.7 /
                                        +1.0        -12.8       +10.0       +10.0
Overflow, tracks            21,255      n/a         74          n/a         n/a
Router markers              n/a         n/a         n/a         0           n/a
==========================  ==========  ==========  ==========  ==========  ==========

Placement has 187,213 standard cells at 11.1% of the rows (18.3% SLVT). After routing
``make check-vt_share`` counts 160,721 cells without taps and fill, 19.8% of them SLVT. The clock tree
stage added 4,739 hold buffers and the routing stage 2,005.

The worst ends at the final stage are the PHY's ``tx_ready`` inputs into the partitions, a window that
does not fit at the slow corner (run 012). Read alone on the routed database with extracted
parasitics at SS, 14 ends fail: ``tx_ready`` of partitions 0, 1, 2, 3, 5 and 7 (-30.5 to -6.3 ps), four
of the scheduler's resident bits (-3.6 ps), two gather registers (-6.5 ps), one bit of ``egr1_tdata``
(-6.1 ps) and one bit of the replicator's head register (-2.8 ps). Every gate enable meets.

The core tree reaches the top's registers at 441 to 665 ps by the tree builder's own figure, which
counts the clock gates, clocked up to 210 ps ahead of their registers; its skew at the registers
alone is 66.3 ps before routing.

The project's checks on this layout: latency 5 stages for every bank and egress, floorplan, threshold
mix, scan links, Gray buses, four-state simulation, scan shift through all 24 top chains (131,951
flops) and the self-test pass, and the routed netlist is proved equivalent to the RTL. The lane clock
skew check of the partition fails as before (61.1 to 65.0 ps).
