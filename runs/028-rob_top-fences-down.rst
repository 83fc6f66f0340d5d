Top with the fences taken down after placement
===============================================

Cause
-----

Run 026 missed setup by 289.5 ps on ``fab_rst_n`` into its synchronizer, through about 160 buffers. We traced the
chain on run 026's placement. The pin stands at (1,383, 250) um and the synchronizer at (1,353, 179) um, just
below the east fence (x 1,300 to 1,500 um, y 181.5 to 250 um) that holds the register block. The chain ran from
the pin to x = 1,299 um, down to y = 181 um, west, up again along x = 1,299 um and back east along y = 181 um.
Every buffer stood on the fence's west or south edge:

.. code-block:: text

   26 max_length245571 BUFx5_ASAP7_75t_R    1361.124 181.17
   36 max_length172314 BUFx2_ASAP7_75t_L    1311.606 181.17
   38 max_length172315 BUFx2_ASAP7_75t_R    1299.402 204.93
   40 max_length99612  BUFx2_ASAP7_75t_R    1298.916 243.54

The legalizer keeps a cell that belongs to no group out of a fence, so each buffer that repair put on a net into
the east end went to the fence's edge, and the next repair buffered the longer wire again. On run 026's tree
stage 1,075 cells outside the group stood on the east fence's edges.

Change
------

Commit ``1d8272b``: the placement stage destroys the groups and regions once the fenced cells are legal. Global
placement still keeps the register block and the bank request registers in their boxes, and later stages only
legalize.

Results
-------

Flow stage reports, slow corner for setup and fast corner for hold, in ps:

=================================  ==========  ==========
Figure                             Run 026     Run 028
=================================  ==========  ==========
Placement setup (TNS)              -54.3       -32.9
                                   (-871.9)    (-102.7)
``fab_rst_n`` arrival at placement 1,827.1     138.9
Clock tree stage setup / hold      -367.2/n/a  -32.6/+10.0
After global-route repair          -304.8      -90.4
setup / hold                       /-26.4      /-11.1
Route stage setup / hold           -284.5      -9.3/-2.2
                                   /-2.0
ECO stage setup / hold             -289.5      -356.5/+8.3
                                   /+9.7
=================================  ==========  ==========

The placement now meets the specification's -34 ps aim, and the route stage came within 9.3 ps of setup. The ECO
stage then broke it. Its shift-mode hold repair read a worst hold of -217.3 ps and put 2,397 buffers in, 15 of
them (about 600 ps at the slow corner) on each of the register block's access words behind the gate that
merges their load enable. Functional setup on the core path through that enable fell to -356.5 ps.

A fast-corner timing of the route stage in shift mode, grouped by start and end, gave the cause:

==============================  ========  ==========
From, to                        Ends      Worst hold
==============================  ========  ==========
``u_ahb`` to ``u_regs``         44        -139.7
``u_ahb`` to AHB outputs        35        -65.0
partitions 5 to 7 to ``tx_*``   575       -13.3
==============================  ========  ==========

The fabric tree's registers had a mean arrival of 478.7 ps at the slow corner, against 649.5 ps for the core
tree's. In shift mode both trees carry ``test_clk``, so the whole gap shows as hold. Fixing 140 ps of fast-corner
hold with buffers costs about 2.7 times that at the slow corner, which no functional path into the access words
can take. Run 029 balances the trees instead.

The run was stopped in its routing rules stage. Not run: finish, sign-off, the project's checks.
