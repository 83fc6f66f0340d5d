Top stream gate delays and the SLVT share
==========================================

Cause
-----

Run 024 missed setup after its ECO stage on the egress ready inputs into the head gates (-18.6 ps) and on the
ingress inputs into the slot flops (-11.3 ps), with 26 to 71 ps in hand on the paths out of the same flops.

Changes and results
-------------------

Three layouts were started from run 024's placement and clock tree. None was finished, since each showed the next
fault at its ECO stage, and the last was stopped for run 026.

* Every stream gate got one clock delay buffer, and a second where its flops were early (81 buffers). Clock
  tree stage setup went from -51.2 to -31.6 ps and the ECO stage from -18.6 to -4.8 ps (``ing_tdata[150]`` into
  ``u_replicator/g_slot_data[4].front[22]``). Fast-corner hold after the ECO stage was +8.2 ps. But
  ``make check-vt_share`` failed: the SLVT share was 28.1% after the clock tree, 33.2% after routing and
  32.5% after the ECO stage, against the specification's 32%. CI reads the route stage's layout, so it would
  fail there too.
* The ECO stage then aimed setup 5 ps past zero and called ``repair_timing -recover_power 100`` where the share
  was over 30%. The recovery changed no cell, setup came out at -6.0 ps, and hold repair to its 10 ps margin
  added 3,482 buffers.
* A recovery of our own (``flow/common/threshold.tcl``) takes SLVT cells back to RVT, most slack first, as long
  as their paths keep 25 ps, down to a share of 30%. On the ECO stage's layout of the first trial, swapping
  4,080 cells took the share from 32.5% to 30.0%. Setup fell to -17.5 ps, since a swap also slows the cell's
  driver and its neighbours' paths, and one more setup repair (90 cells, 7 of them back to SLVT) brought it to
  -3.6 ps, better than before the recovery. The route and ECO stages now end with it. On the route stage it
  swapped 5,157 cells (33.2% to about 30%), with the worst setup unchanged at -50.6 ps.

Not run: a finished layout, sign-off and the project's checks on any of these layouts.
