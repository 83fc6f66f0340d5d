Top scan chains and clock trees
===============================

Cause
-----

The first clock tree of the top was built with 15 um sink clusters and for timing. It came out 24 levels
deep, and the tree builder spent skew on purpose, so that the east half of the die was clocked about
60 ps after the west half::

    [INFO CTS-0901]  Latency 532.2 - 772.3 ps, skew 240.1 ps, largest slew at a register 129.0 ps
    [INFO CTS-0911] The tree is balanced: 75 ps are kept back ... which takes up the limit of 30 ps.

Three more things cost hold buffers or latency:

- The scan chains were stitched by place before the tree. One hop in four then crossed between clock
  leaves, and hold repair put 12,556 buffers on the scan inputs.
- The SRAM pairs hung on a copy of their bank's leaf buffer. Two 25 fF clock pins made that copy slow,
  and the SRAMs were clocked 43 ps after the registers, which the 50 ps hold of their inputs felt.
- The tree builder gave each of the 64 lane clocks a buffer, 70 um north of the pin in the nearest
  rows, which would have made the capture flops' clock 64 to 74 ps late against the PHY data.

Fix
---

- Sink clusters of 30 um and 30 sinks, BUFx16f and BUFx24 in the buffer list.
- The tree is built with ``-no_timing`` and evened out once more after the SRAMs join it.
- After the tree, each of the top's chains is taken leaf by leaf in the order in which it first met
  the leaves (270 to 544 leaves a chain), and the old scan buffers are removed.
- The SRAM pairs hang on a BUFx16f beside the leaf buffer of their bank's request register.
- The lane clock buffers are taken out again after the tree.
- The seven core chains each take a band of rows across the die and come back along it, and their
  lockup latches stand at the scan_out pins, so that no chain end is 1,400 um from its pin.

Results
-------

Placement estimates at the slow corner. The last column is the flow's own run on the current RTL.

==============================  ============  ============  ============  ============
Figure                          First tree    30 um         Leaf order,   Flow run
                                              clusters,     BUFx16f
                                              no_timing     for SRAMs
==============================  ============  ============  ============  ============
Tree levels                     24            16            16            16
Register arrival, ps            717 to 812    625 to 699    631 to 698    669 to 738
SRAM arrival mean, ps           806           689           663           701
Registers' mean, ps             739           646           647           686
Hold buffers after the tree     599           12,556        4,472         3,267
Setup WNS after repair, ps      -410          -249          -256          -260
Hold WNS after repair, ps       -31           +6            +3            +6
==============================  ============  ============  ============  ============

The first tree's setup miss was the scan path from the far end of a chain to a lockup latch at the
west pins. The later misses are the partitions' own transmit outputs (``pP_tx_marker``), about 250 ps,
whose clock-to-output in the partition's timing view is longer than the 305 ps output budget allows.

The finish stage traces the eight chains from pin to pin (31,015 flops in the routed layout, each met
once). The trace was seen to fail on a copy of the layout with one chain cut at its 100th flop.

Not checked
-----------

Register arrivals spread over 70 ps after the tree and over 100 ps (637 to 736 ps) on the extracted
wires of the routed layout, against the 60 ps that the top may spend. The insertion from the core_clk
pin is 640 to 740 ps at the registers and about 700 ps at the partitions' flops, over the 646 ps limit.
In the first tree the way from the mux to the east end was a string of twelve buffers with one load
each (375 ps), and a trunk of our own would be needed to do better. The fabric tree's mean came out
between 750 and 820 ps, since the tree builder waits for the core tree where the two meet, which the
crossings' bounds allow. The chains were not shifted in simulation.
