Top floorplan with taller strips and band
=========================================

Cause
-----

Run 006 left the top with its global-route overflow in the strips between the partitions and their banks
and in the north band. Reading the floorplan against the SRAM's pin order shows two bundles that both turn
in the strip. Each partition's write data pins lie under its two macros (x = 52 to 126 um within the
partition), while the macros' ``wd_in`` pins lie on the channel edge, so 256 wires a side run east or west
in the strip to the channel mouth. The spine's second stage of each half is one 512-bit net to four
partitions, whose transmit flit pins lie at x = 126 to 177 um, and the router leads it along the same
strips. The strip is 17.28 um tall.

Trial
-----

The die was made 35 um taller (215 to 250 um), the strip between partitions and macros 27.0 um (100 rows)
in place of 17.28, and the band above the macros 68.5 um in place of 43.25. Nothing else changed: the
same netlist, density, layer adjustment (0.25) and placement script, at commit ``479db53`` with those two
settings. The reference is CI's build of ``479db53`` on the same machine. Both figures are from the
placement stage's global route.

=================================  ===============  ===============
Figure                             Die 215 um       Die 250 um
=================================  ===============  ===============
Overflow, tracks                   183,228          17,999
M6 overflow, tracks                91,809           8,451
Share of the die over 100%         9.3%             1.7%
Tightest gcell                     151% at          133% at
                                   (639.5, 68.4)    (992.9, 98.0)
Wire length, um                    6,611,235        6,200,621
Setup WNS at placement (SS), ps    -171.8           -174.0
Utilization of the rows            15.7%            10.9%
Standard cells after placement     193,689          184,672
=================================  ===============  ===============

The tightest spot of the 215 um die sits on partition 3's north edge, in the strip. With the taller die
it moves to the south-west corner of bank 5's west macro, where the write data enter the channel.
Timing at placement is unchanged. The worst path in both is the east reset branch
(``u_reset_tree/east_rst``) into the register block's error counters.

Not run
-------

The clock tree, routing and sign-off were not run on the taller die, and the outline was not changed in
the committed flow. Keeping the spine in the north band and dropping it to each partition in the 110 um
gap east of its bank, over the transmit flit pins, was not tried; it should let the strip go back toward
its old height.
