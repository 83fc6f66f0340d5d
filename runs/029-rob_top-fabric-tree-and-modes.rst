Top with the fabric tree delayed and the ECO stage's modes kept apart
=====================================================================

Cause
-----

Run 028 came within 9.3 ps of setup at its route stage, but its ECO stage failed functional setup by 356.5 ps.
Shift-mode hold repair had met a fabric tree that ended 171 ps before the core tree under ``test_clk`` and
buffered the access words by about 600 ps at the slow corner (run 028's record).

Changes
-------

* Commit ``75eccd1``, tree stage: buffers between the fabric clock mux and its tree until the fabric registers'
  mean arrival is within half a buffer of the core registers'. On this run, 7 buffers took the fabric mean
  from 478.7 to 654.6 ps, against 649.5 ps for the core registers (slow corner, estimated wires).
* Same commit, ECO stage: a partition's transmit hold is taken as the worse of the two modes, since shift mode
  holds its outputs to the mean with no allowance (20 ps in functional mode). Setup is repaired again after the
  shift-mode hold repair where it then misses.
* Commit ``1934a39``, ECO stage: after reading the shift constraints, the test clock and the case analysis of
  ``scan_en`` and the lane clocks are taken off before the functional ones are read again. The first final of
  this run read -226.6 ps (TNS -44,776 ps) on ``scan_en`` into the scan enables of the egress store. The ECO stage's own report
  had shown -1.7 ps, since ``read_sdc`` adds to what stands, so ``scan_en`` kept shift's constant 1 and its tree
  was not timed. The threshold recovery then took that tree's SLVT buffers back to RVT (route stage arrival
  856 ps at ``load_slew237574``, 1,097 ps after the ECO stage). We checked the fix in one session on the routed
  database: functional, shift, then functional again gave the worst setup and hold of a functional read on
  extracted wires (-4.0 and -2.6 ps), with the ``scan_en`` path timed again (+3.7 ps).

The ECO, routing rules and finish stages were run again from the same route stage.

Results
-------

Flow stage reports, slow corner for setup and fast corner for hold, in ps:

===============================  ==========  ==========
Figure                           Run 028     Run 029
===============================  ==========  ==========
Clock tree stage setup / hold    -32.6/+10.0 -4.9/+9.5
After global-route repair        -90.4       -33.4
setup / hold                     /-11.1      /-23.2
Route stage setup / hold         -9.3/-2.2   -3.8/-2.6
Shift hold before the ECO stage  -217.3      -71.7
ECO stage setup / hold           -356.5/+8.3 -1.7/+10.1
Routing rules markers by round   not run     506, 139, 94, 80; 79 left
Final setup / hold               not run     -1.6/+10.1
===============================  ==========  ==========

The one failing end after the ECO stage is partition 3's ``wr_data[6]`` into ``u_bank3/u_sram_a`` (-1.6 ps). The
ECO stage delayed partitions 0 to 3 by three clock buffers each for transmit hold (-13.1 to -22.4 ps at the fast
corner in shift mode), which that path pays for.

The project's checks on the final layout:

* ``make check-vt_share``: 29.8% SLVT of 176,329 cells, pass.
* ``make check-floorplan-rob_top`` and ``make check-latency``: pass.
* ``make check-cell_count-rob_top``: 176,329 cells without taps and fill (82,513 synthesized, 59,550 design
  repair, 8,352 setup repair, 22,045 hold, 2,145 tree, 1,705 scan and other), 26,928 taps, 6.6 million fillers.
* ``make check-clock_tree-rob_top``, slow corner: top register skew 74.7 ps (limit 60), partitions 19.7 ps each,
  91,986 registers over both levels within 101.7 ps (limit 120), insertion 696.5 ps (limit 646). The latest
  registers are those of partitions 0 to 3, 676.8 to 696.5 ps, behind the transmit hold buffers. Lane trees
  30.9 to 34.1 ps of skew. The check first failed 14 items on the ECO stage's clock delay buffers, which it took
  for partitions (fixed in the check).
* ``make check-stage_slack-rob_top``: fails on the -1.6 ps.

Sign-off reading of this layout, ``signoff run signoff/rob_top.toml --only slack,electrical,parasitics,crossings
-j 1`` (78 minutes, 20.6 GB at most, with the route stages of run 030 beside it). Worst slack in ns by item:

.. code-block:: text

   setup/func/SS        fail -0.011396  u_port0/sts_lane_up[0] to status_lane_up[0]; 10 of 106295 ends miss
   setup/func/TT        pass  0.07777   egr0_tready to u_egress0/g_head_data[11].u_gate/u_icg/ENA
   setup/func/FF        pass  0.12065
   hold/func/SS         pass  0.012779  p0_tx_ready to u_port0/tx_ready
   hold/func/FF         pass  0.001366  p0_tx_ready to u_port0/tx_ready
   output_hold/func/FF  pass  0.055781  u_port5/tx_data[164] to p5_tx_data[164]
   setup/shift/SS       pass  0.88299
   output_setup/shift/SS pass 0.20943   u_port4/scan_out[11] to scan_out[9]
   hold/shift/FF        pass  0.010012  u_replicator/txf_data[688] to u_scheduler/u_bitmap/row[1789]/SI
   output_hold/shift/FF pass  0.036609  u_port5/tx_data[164] to p5_tx_data[164]
   slew, capacitance    pass in both modes at every corner (worst slew 0.2736 ns against 0.32)
   port_buffers         fail 4688 PHY ports meet a partition pin with no buffer between
   parasitics           fail 4752 of 190543 loaded nets at each corner, the PHY nets

Shift mode is clean at every corner for the first time, and so is functional hold. The one miss is setup at the
slow corner on partition 0's status outputs, whose clock pin the ECO stage had delayed by three buffers for
transmit hold. The two slew faults of run 019 are gone. Crossings passed all ten of its items, and its pending
row is removed.
