Lane clock trees built by hand
==============================

Cause
-----

The first clock tree run left every lane tree six to eight levels deep. Each entry's ICGx1 could not
drive its 36 flops, so the tree builder hung two buffers behind every gate and then padded the ungated
registers to match. Lane insertion came out at 255 to 294 ps at the slow corner, against the 100 ps we
aim for. The capture flops see the PHY's data with a 100 ps minimum against the clock at the pin, so
their hold failed by up to 202 ps and repair put seven hold buffers on every receive bit::

    [INFO CTS-0901]  Latency 255.4 - 293.8 ps, skew 38.5 ps, largest slew at a register 37.2 ps
    [INFO RSZ-0032] Inserted 4572 hold buffers.

Fix
---

The lane trees are now built in the clock tree stage before the core tree, and the tree builder is
given only the core_clk net. Each lane mux (taken to SLVT) drives a BUFx6f for the ungated registers,
capture flops included, and a BUFx16f for the 16 clock gates. The gates are ICGx4, and each drives its
entry through one BUFx12f, because an ICGx4 alone left 96 ps of slew at the typical corner. The small
register buffer keeps the capture flops early for the PHY's hold but within about 55 ps of the entries.
The lane chains are stitched branch by branch (ungated registers first, then one entry after another),
so that a chain changes clock branch only 16 times per lane.

The core tree is limited to 15 um sink clusters, which took the worst typical clock-pin slew from
62 ps to 35 ps on the placement estimates.

=================================  ===============  ===============
Figure                             Tree builder     Hand-built
=================================  ===============  ===============
Lane insertion, slow               206 to 294 ps    73 to 132 ps
Lane skew, slow                    151 to 177 ps    53 to 58 ps
Hold buffers after the tree        4,572            1,727
Receive bits with hold buffers     288 (7 each)     123
=================================  ===============  ===============

The tree builder's lane skew counts its clock gates, which it reached 150 to 177 ps before the last
register (CTS-0927). The hand-built insertion and skew are sign-off's, on the routed layout. The hold
buffer counts are from the clock tree stage.

Not checked
-----------

Most of the remaining hold buffers are at the north-edge inputs, whose -min 0 budget is below the
latency of registers later than the mean. A top flop's clock to output would cover them, but the
budget was left as the constraints give it.
