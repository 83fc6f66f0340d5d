Top with the shift-mode fixes and the partitions' test clock held in functional mode
=====================================================================================

Cause
-----

Three findings came after run 025's trials:

* The partition's sign-off at commit ``afdfae6`` failed its power and ir checks: "the workload test=workload
  runs test_clk at 0.678 ns, and the mode func signs it off at 4 ns". Since commit ``856988f`` each partition's
  ``test_clk`` pin took the core mux output, so the bench drove the core clock on it in functional mode.
* Run 023's sign-off reading of shift mode missed ``scan_out[15]`` setup by 506 ps. Partition 7 launches its chain
  on a falling edge (2 ns into the 4 ns period), and its ``scan_out`` reached the west end over 1.1 ns of repeated
  wire (about 50 buffers).
* The same reading missed hold on ``u_regs/access_addr[6]`` by 112 ps from ``u_ahb/req_addr[6]``. These paths are
  false for hold in functional mode, where the clocks are asynchronous, but in shift mode both trees carry
  ``test_clk`` and the fabric tree ends about 100 ps before the core tree.

Changes
-------

* RTL (commit ``772ed5c``): a kit-cell mux beside each partition passes the core mux output to its ``test_clk``
  pin only in test mode. With it, the partition signs off again (run 027: power and ir pass).
* Floorplan: the scan pins of chains 2P and 2P+1 stand in a 16 um slot on the north edge near partition P.
* ECO stage: hold is repaired once more with the shift constraints read on top of the functional ones, where shift
  hold misses.

Results
-------

Flow stage reports, slow corner for setup and fast corner for hold, in ps:

==========================  ==========  ==========
Figure                      Run 023     Run 026
==========================  ==========  ==========
Top registers at the tree   597.9-665.7 662.4-719.3
stage (SS)
Clock tree stage setup      -3.0        -367.2
Route setup / hold (FF)     -56.6/-9.9  -284.5/-2.0
ECO stage setup / hold (FF) +1.4/-5.6   -289.5/+9.7
SLVT share after routing    n/a         21.7%
Shift hold before the ECO   n/a         -118.6
stage
==========================  ==========  ==========

The worst path at every stage from the clock tree on is ``fab_rst_n`` into ``u_fab_rst_sync/stage1``, bounded to
2 ns, which arrives at 2,297.7 ps through about 160 buffers of 14 ps each. Those buffers stand within 70 um of the
synchronizer (x = 1,297 to 1,364 um, y = 179 to 249 um), 100 um from the pin, so the chain is not a long wire. Its
names come from design repair's wire-length buffering; how the chain formed was not traced. The worst core-clock
path after the ECO stage is the east reset into the register block's access words (-166.4 ps), whose 43 capture
flops take an enable since commit ``f9940b5``. Run 024, with that enable but without this run's changes, had no
such miss, and its tree was 100 to 150 ps deeper than run 023's. We could not tell in this round which change
moved these two paths.

The project's checks on this run's route stage: floorplan (with the new scan pin item), threshold mix, read
latency, scan shift through all chains, the self-test, Gray buses, scan links, four-state simulation,
equivalence of the top and the partition's ECO flow all pass.

The routing rules stage did not converge on this layout: the open router's checker read 737, 260, 1,825 and 618
markers after its four rounds, against 456 to 123 on run 020. The finish stage had not ended when this record was
written, so the run has no final figures.

Not run: sign-off on this layout. The grid stage's cut of the supply pins (commit ``eab5855``) came after this run
and was checked on its grid stage alone.
