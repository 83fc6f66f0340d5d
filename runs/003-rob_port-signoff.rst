Partition sign-off readings
===========================

We ran the layout checks of sign-off (slack, electrical, clocks, placement, routing and grid) on each
routed layout. Routing, placement, grid and clocks passed from the first reading on. Three causes made
slack and electrical fail.

Cause and fix
-------------

Port buffers
    56 inputs met logic with no buffer between. Every signal port that meets anything but buffers now
    gets a BUFx2 at its pin in the clock tree stage (1,650 ports). The second reading still found 16
    bare ports (rx_rst_n and scan_in), because repair had taken those buffers out again on their
    max-delay paths. The port and scan_in buffers are now marked dont_touch.

Scan outputs in shift mode
    The lockup latch at each scan_out opens on the falling edge, so the last bit leaves 2000 ps into the
    cycle and could never meet an output budget of 2400 ps (-808 ps at SS). The shift SDC now gives
    scan_out 1200 ps, with the derivation beside it. The synchronizers' first stages also failed hold in
    shift (-21 ps at FF) on their D pins, which capture nothing while scan_en is high. Their hold check
    is dropped in the shift SDC, as it is in the functional one.

Hold at the north inputs
    34 north-edge input registers failed hold by up to 19 ps at SS, where the flow showed +10 ps. The
    sign-off log showed the cause::

        [WARNING STA-1652] .../parasitics/SS.spef line 247970, pin port_core_rst:16 not found.

    The flow had named each new buffer's output net after the buffer, and a SPEF name map cannot tell a
    net from an instance of the same name. 1,001 such nets went unannotated at sign-off, and the flow
    and sign-off timed different wires. The nets now carry an ``_out`` suffix. The flow also reads the
    SDC again on each new set of parasitics, so that the reference register of the port budgets sits at
    the mean arrival of the wires at hand.

Readings
--------

=====================  ==========  ==========  ==========  ==========
Item                   Reading 1   Reading 2   Reading 3   Reading 4
=====================  ==========  ==========  ==========  ==========
port_buffers           56 bare     16 bare     pass        pass
setup, func SS         +47 ps      pass        pass        +29.6 ps
hold, func FF          +8.7 ps     -10.6 ps    -13.4 ps    +9.6 ps
output setup, shift    -808 ps     pass        pass        +384 ps
hold, shift FF         -21 ps      pass        pass        +9.6 ps
clocks                 pass        not run     not run     pass
routing (markers)      0           0           0           0
=====================  ==========  ==========  ==========  ==========

Reading 4 passed all six checks. Its clock figures at the slow corner were a core insertion of 148
to 169 ps (skew 21 ps) and lane insertions of 73 to 132 ps (skew 53 to 58 ps). The worst clock-pin
slew at the typical corner was 54 ps, against the 60 ps limit, and the worst port register was 62 ps
from its clock's mean (test_clk, limit 200 ps).

Not checked
-----------

Only the layout checks were run. The drc, lvs, equiv, rtl, structure and crossings checks, the bench,
and power were not. The scan chains were traced in the layout (12 chains, 12,528 flops) but not shifted
in simulation.
