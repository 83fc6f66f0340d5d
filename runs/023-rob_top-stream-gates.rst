Top with stream gates off the ingress valid, and the test clock at the root
============================================================================

Cause
-----

Run 020 routed with setup 57.2 ps short at the slow corner, on ``ing_tvalid`` into the replicator's 32 slot
gates and on the egress ready inputs into the 34 egress head gates. We rebuilt run 020 at commit ``944a490``
first. It came out the same (clock tree stage -76.0 ps, route -58.8 ps, 456 markers before the rules stage and
123 after it), so the flow still repeats at 8 threads.

The enable path at the clock tree stage of that rebuild, slow corner, in ps::

    u_gather/half_data[158]/CLK (mean register arrival)             700.3
    ing_tvalid input external delay                                1040.3
    u_replicator/g_slot_gate[0].g_copy[0].u_gate/u_icg/ENA (ICGx1_R)  1168.0
    u_replicator/g_slot_gate[0].g_copy[0].u_gate/u_icg/CLK           1179.2
    library setup time                                               -66.1
    slack                                                             -74.9

Three things add up here. The RVT gate's enable setup is 57 to 66 ps. The gate is clocked about 85 ps before its
32 flops (its own delay and one leaf buffer), so its clock pin sits well before the mean arrival from which the
port budget counts, and the 5% derate widens that gap to about 200 ps. And ``ing_tvalid`` reached every slot
gate, 32 enables spread over 60 by 45 um. After routing the same path also carried three hold buffers on its
shared part, for ``slot_valid[0]``, whose own branch is short.

In shift mode, run 019's sign-off reading failed on ``scan_out`` and the AHB inputs because ``test_clk`` came in
at the west end and reached the core and fabric muxes over 1.3 and 2.4 ns of repaired signal wire.

Changes
-------

* RTL (commit ``fee7ae1``): each slot gate opens whenever its slot could take a flit, with ``ing_tready`` in
  place of the accept. A slot that stays invalid ignores what it took, and every reader of the slot data is
  qualified by ``slot_valid`` or ``head_go``. ``ing_tvalid`` then reaches only ``slot_valid``, the 16 copies of
  ``slot_shift`` and ``ing_tready``. The bench passes 81 of 81.
* RTL (commit ``856988f``): each partition's ``test_clk`` pin takes the core mux output.
* Floorplan: ``test_clk`` and ``fab_clk`` stand beside ``core_clk`` at the middle of the north edge, so both muxes
  sit at the root and the test clock enters them over a few um.
* Clock tree stage: the 66 stream gates become ``ICGx1_ASAP7_75t_SL`` (enable setup 33 to 40 ps), and gates whose
  flops the tree clocks before the register mean get one or two BUFx4 ahead of their clock pin
  (``reports/stream_gates.rpt``). A first trial that gave each gate a single BUFx16f leaf changed nothing,
  because the tree builder already hangs one leaf under each gate.
* Power grid: the M9 straps, which the grid generator starts 9 nm below the die, are cut back to the die.

Results
-------

Flow stage reports, slow corner for setup and fast corner for hold, in ps:

==========================  ==================  ==================
Figure                      Run 020 (rebuilt)   Run 023
==========================  ==================  ==================
Clock tree stage setup      -76.0               -3.0
Top registers at the tree   669.1-758.1         597.9-665.7
stage (SS)
Global route setup          -243.0              -225.3
Route setup / hold (FF)     -58.8 / +1.0        -56.6 / -9.9
Final setup / hold (FF)     -57.2 / +1.0        +1.5 / -5.7
Open-checker markers        123                 72
Router's own check (final)  0                   300
Standard cells, routed      177,091             175,436
==========================  ==================  ==================

The ECO stage took setup from -56.6 to +1.4 ps by sizing (543 cells) and added 875 hold buffers. The fast-corner
hold misses left are all on transmit outputs of partitions 1 to 3 (``p2_tx_data[189]`` -5.6 ps), which the top
keeps free of cells. Those partitions' paths out had 62 to 88 ps of setup in hand, which the next run spends on a
clock delay at their clock pins.

``make check-clock_tree-rob_top`` on the flat netlist with all nine SPEFs:

==============================  ===========  ===========  ======
Item                            SS           FF           Limit
==============================  ===========  ===========  ======
Top register skew               82.1         88.0         60
Partition core skew             18.6         12.6         60
Skew across the hierarchy       97.4         95.6         120
Insertion, top pin to register  632.7        432.6        646
==============================  ===========  ===========  ======

The check first counted every lane register of the partitions as a core_clk register, because ``all_registers``
returns registers that a clock reaches only through a mux input that case analysis blocks, which the partitions'
``test_clk`` pins now do. It now counts a register for a clock only where that clock arrives.

Sign-off
--------

The first ``--only slack,electrical`` reading stopped in extraction: sign-off's SPEF held the name of one delay net
built from an escaped gate name, and its reader refused the line. The flow now gives those cells and nets plain
names (commit ``c3cdf5e``); for this reading the one net was renamed in ``final.def``.

Not run on this layout: the whole sign-off, the partition views with run 022's lane trees (this run used run 018's
partition), and the crossings fix of commit ``f9940b5``.
