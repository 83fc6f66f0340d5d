Top with stages at the ends of its long links
=============================================

Cause
-----

At placement in run 009 the top's own logic missed by 126.4 ps (placement WNS -150.3 ps with the
partitions' chain links, TNS -3,989 ps). The worst paths were long buffered wires that ended right
at logic, read from the placement of run 009 with estimated parasitics:

* ``announce_seq[1]`` to the scheduler's window and resident lookups: about 320 ps of wire (seven
  buffers over 300 um) ahead of 400 ps of logic, -126.4 ps.
* ``egr0_tready`` from the north edge to the scheduler's credit flags, 340 ps of input delay and
  eight buffers, -90.5 ps.
* ``port_enable[0]`` to ``u_port0/cfg_enable``: the register stood at x = 545 um, and the wire to the
  partition pin at x = 30 um took 490 ps against a partition input that has 56 ps of setup and its
  own clock insertion, -88.9 ps.
* ``u_port0/sts_tx_seq`` to ``status_tx_seq``: the partition output leaves 296 ps into the cycle, and
  ten buffers followed, -60.5 ps.
* The partitions' core chain links, -150.3 ps, a half-cycle path from a lockup latch that carries
  nothing in functional mode.

Changes
-------

* RTL (commit ``8e57829``): a third announcement stage at the scheduler, a second column stage for
  the partition settings, a fourth status stage, and an egress credit return from a register. The
  pipeline model passes at 847,288 states, and the bench passes 81 of 81 runs with 2 egress and 1
  ingress flits per cycle.
* SDC (commits ``b4a59ae`` and ``e2e38e7``): the core chain links take the bound of the other links,
  with ``checks/scan_links.py`` as the proof that they carry nothing in functional mode.
* Clock tree stage (commit ``1496b92``): the eight ``tx_ready`` nets are left to hold repair.

Results
-------

Slow corner for setup, fast corner for hold, in ps, from the flow's own reports.

==========================  ==========  ==========  ==========
Figure                      Run 009     Run 012     Run 012
                            placement   placement   detailed route
==========================  ==========  ==========  ==========
Setup WNS                   -150.3      -9.3        -153.4
Setup TNS                   -3,989      -56.7       -10,262
Hold WNS (SS / FF)          n/a         n/a         -8.6 / -11.4
Overflow, tracks            30,416      26,036      271 (global)
Router markers              n/a         n/a         0
Standard cells              204,121     206,596     n/a
==========================  ==========  ==========  ==========

At placement the top's own logic is within the aim of -34 ps: the worst ends are the scheduler's
resident bits at -9.3 ps, on logic alone.

After routing, 451 ends fail. Read on the routed database with extracted parasitics, the largest
groups are the replicator's spine registers (86 ends, worst -87.9 ps), the gather merge register
(73 ends, -77.1 ps), the replicator's head register (36 ends, -153.4 ps), the egress 0 data outputs
(153 ends, -17.2 ps), the replicator's slot gate enables (-87.0 ps) and the egress head gate enables
(-59.7 ps). The spine and gather paths are long wires driven by BUFx2 and BUFx3 cells with slews of
100 to 200 ps. The routed repair held them aside: with the chain links gone, they were the ends far
behind the others, and the repair closes only the ends within reach when that option is set. The
clock gates drive the 521 flops of a slot, or the 512 of an egress head, so they are clocked about
190 ps ahead of those flops and their enables lose that time.

Hold after routing fails only on ``tx_ready``. Read alone, ``p7_tx_ready`` misses setup by 29.1 ps
at the slow corner while its hold has 17.2 ps: the partition pin asks 163.5 ps of setup and 66.4 ps
of hold, the input delays span 285 ps, and both clock paths carry 5% of derate with no pessimism
removed for the port's reference pin. The window does not fit at the slow corner, so no delay on
the net can close both checks.

What followed
-------------

The slot and egress head gates get one gate per 32-bit slice, and the clock tree and routing stages
have setup repair work on every failing end, at 20% of area for 1% of period (run 013).
