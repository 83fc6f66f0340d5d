Top on run 022's partition, with the access words on an enable
================================================================

Cause
-----

Run 023 left three things out: the partition with run 022's lane trees, the register block's access words loaded
on an enable from the request synchronizer (commit ``f9940b5``, from sign-off's crossings reading of run 020),
and a mend for the transmit outputs that missed hold at the fast corner.

Changes
-------

* The partition of run 022 (views of the slow, typical and fast corner, each written in a session of its own).
* RTL of commit ``f9940b5``: ``access_addr``, ``access_write`` and ``access_wdata`` load once, when the
  synchronized request is seen, and the access follows a cycle later. The bench passes 81 of 81 at the top and 24
  of 24 at the partition.
* ECO stage: a partition whose transmit outputs miss hold at the fast corner by more than 5 ps of margin gets one
  to three BUFx4 at its ``core_clk`` pin, about 9 ps each at that corner.

Results
-------

The clock tree came out far deeper than in run 023, from a netlist that differs only in the register block's 43
access flops: top registers at 744.6 to 803.6 ps at the tree stage (slow corner), against 597.9 to 665.7 ps. The
tree builder trades insertion for skew here (59.0 against 67.8 ps at that stage), and the 5% derate on 770 ps of
insertion takes about 75 ps from every port budget.

==========================  ==========  ==========
Figure                      Run 023     Run 024
==========================  ==========  ==========
Clock tree stage setup      -3.0        -51.2
Route setup / hold (FF)     -56.6/-9.9  -17.9/-6.9
ECO stage setup / hold (FF) +1.4/-5.6   -18.6/+5.9
==========================  ==========  ==========

The transmit hold mend worked: fast-corner hold went from -6.9 to +5.9 ps. Setup after the ECO stage missed on
the egress ready inputs into the head gates (``egr1_tready`` into ``u_egress1/g_head_data[12]``, -18.6 ps) and on
the ingress inputs into the slot flops (-11.3 ps), while the paths out of the same flops had 26 to 71 ps in hand
(egress 1 heads 26.1 ps, egress 0 heads 71.2 ps, slots 64.8 ps). The run was stopped in its routing rules stage,
so it has no final layout and no sign-off reading, and the next run gives every stream gate one clock delay buffer
and a second where its flops are early.
