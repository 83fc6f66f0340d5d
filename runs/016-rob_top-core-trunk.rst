Top with a core clock trunk to eight column taps (trial, not merged)
====================================================================

Cause
-----

In run 013 the top's core tree was built by the tree builder as one tree from the mux. Its registers
were clocked at 630.4 to 704.7 ps (74.3 ps of skew) at the clock tree stage, against 60 ps of skew and
646 ps of insertion in the specification. Run 014 showed that the port budgets, the clock gates and the
partitions' pins move with that tree. The plan's trunk was tried on branch ``trial-trunk``, starting
from the scan stage of commit ``7247ee0``, with the partition of run 010.

Trunk
-----

* A root buffer beside the mux drives a trunk 5 um above the SRAMs. The trunk splits twice each way,
  with a BUFx16f every 94 um, to one tap per column. The taps of two neighbouring columns stand at
  their last branch, 564 um of trunk from the root, and the trunk's nets get a rule of twice the width
  and spacing.
* Registers, latches and the partitions' ``core_clk`` pins go to the tap of their column. The 84 clock
  gates hang on four feeds beside the taps of columns 3 and 4, the 18 egress store gates (515 flops
  each) apart from the 66 others.
* The tree builder builds only below the taps, the feeds and the gates (``-clk_nets``).
* Each tap and gate tree has its own depth, so buffers go ahead of the early taps, feeds, gates and
  partition pins until the mean arrival of their registers is within half a buffer of the latest
  (BUFx16f, about 22 ps). A partition pin counts with 140 ps of insertion, from the 130 to 151 ps of
  the partition's slow view.
* Tree buffers whose loads all lie in the register block's fence join it at the middle of their loads.

Trials
------

Each trial reran the clock tree stage alone. Slow corner, estimated wires, after repair.

=================================================  ============  ======  ======  ===========
Trial                                              Registers     Skew    Setup   Hold
                                                   (ps)          (ps)    (ps)    (SS / FF)
=================================================  ============  ======  ======  ===========
Run 013                                            630.4-704.7   74.3    -51.1   +1.3 / +1.0
Gates on the root buffer, taps padded each round   688.2-829.9   141.7   -81.9   +10.1 / +0.3
One root buffer, a pad per gate, 60-sink clusters  685.6-760.6   75.0    -67.1   +13.2 / +4.7
Taps at their last branch, the aim fixed           613.7-716.0   102.3   -79.5   +15.9 / +1.4
Balance after the trunk's wire rule                626.3-683.0   56.7    -69.0   +14.2 / +9.7
Gate feeds on the trunk, among their gates         646.6-704.3   57.7    -61.0   -73.5 / -40.1
Gate feeds beside their taps                       627.9-685.8   57.9    -56.4   -11.0 / -5.0
Partition pins padded by whole buffers             626.9-685.8   58.9    -46.5   +8.6 / +6.9
Fenced leaves in the middle of their loads         630.5-675.3   44.8    -60.9   +8.2 / +7.0
=================================================  ============  ======  ======  ===========

The first trunk reached its last stage ahead of a tap 378 ps after the clock pin, at about 38 ps a
stage, and the trees below the taps added six or seven levels of 40 to 48 ps. The causes read from the
reports between the trials:

* Balancing up to the latest group each round raised the aim round by round (732 to 756 ps), so the
  aim is now fixed at the first round.
* The balance ran before the trunk's wire rule was set. The estimates take the rule's width, so after
  the balance the taps were clocked 45 ps earlier and the gates, on a short feed, stayed.
* With the gates fed from the root buffer through 15 to 20 balance buffers, gated registers were
  clocked early at the fast corner (hold -46 ps from the egress store into the gather stage before
  repair), and hold repair added 9,156 buffers. Fed from the trunk beside the middle taps, the gates
  need few buffers, and repair added 6,600.
* A gate feed placed among its gates put the wire to them on the trunk net of two taps, which then
  came 24 to 26 ps late and raised the aim. The feeds now stand beside the taps.
* One buffer at a partition pin moved it by up to 40 ps, and partition 4, padded past the aim, missed
  hold on ``p4_tx_ready`` by 5.0 ps at the fast corner.
* A leaf taken into the register block's fence stayed at the fence's south edge, 66 um below its 18
  error counters, which saw a 180 ps edge and were clocked at 685.8 ps, 23 ps after any other register.

Results
-------

Last trial against run 013. Slow corner for setup, fast corner for hold unless
noted, in ps, estimated wires up to global route and extracted after detailed routing. The clock tree
and routing stages were each run twice on the same inputs at 8 threads and gave the same figures.

==========================================  ==============  ==========================
Figure                                      Run 013         Trunk
==========================================  ==============  ==========================
Registers at the clock tree stage           630.4-704.7     630.5-675.3 (mean 649.3)
                                            (mean 658.2)
Register skew at the clock tree stage       74.3            44.8
Clock gates' lead on the register mean      up to 200       130.7 mean, 200.6 at most
Partition pins ahead of the register mean   about 139 (SS)  147.1 (SS), 89.9 (FF)
Partition flops, from the pins and the      not read        626 to 657
view's 130 to 151 ps (SS)
Clock tree stage setup WNS / TNS            -51.1 / -1,067  -60.9 / -1,750
Clock tree stage hold (SS / FF)             +1.3 / +1.0     +8.2 / +7.0
Hold buffers, clock tree stage              4,739           6,423
Hold buffers, routing stage                 2,005           8,150
Global route setup WNS / TNS                -150.5 /        -168.8 / -106,551
                                            -20,989
Global route hold (SS / FF)                 +5.2 / -12.8    -18.2 / -28.6
Detailed route setup WNS / TNS              -57.3 / -599.6  -80.8 / -5,230
Final setup WNS / TNS                       -56.4 / -568.5  -80.8 / -5,245
Final hold (SS / FF)                        +11.7 / +10.0   -12.6 / -18.0
Router markers                              0               0
==========================================  ==============  ==========================

The trunk meets the skew aim at the clock tree stage and lowers the latest arrival by 29 ps, but not
to the aim of 600 ps. On the routed layout the tree comes apart. Read alone on the routed database with
extracted wires:

========================================  ===================  ===================
Figure                                    Slow corner          Fast corner
========================================  ===================  ===================
Registers                                 735.5-848.1          486.1-582.1
                                          (mean 797.3)         (mean 535.3)
Clock gates                               578.0-763.2          395.8-520.2
Partition pins ahead of the register      166.8                106.6
mean
Taps 0 to 3 and the west gates            750.7-777.1 (means)
Taps 4 to 7 and the east gates            791.0-827.3 (means)
========================================  ===================  ===================

* The router kept the trunk on M6 and M7 (2,320 of its 2,380 um of wire), but at the default width:
  every routed segment of the 208 nets under the trunk's rule is written as tapered in the routed DEF.
  A 94 um stage took 103 to 114 um of wire and loads its driver with 20 to 29 fF against 17 fF
  estimated. A trunk stage took 42 to 64 ps against 37 to 42 ps estimated, and the root net 102 ps
  against 62.
* The east half of the trunk has more load on the same length (26 to 29 fF a stage against 20 to
  25 fF in the west): its first five stages took 338 ps against 280, so the east columns and gates
  are clocked about 55 ps after the west ones.
* The partitions are reached 20 ps earlier against the registers than at the clock tree stage. The
  partitions' ``tx_ready`` inputs miss setup by up to 80.8 ps, and the ``tx_data`` outputs of partitions
  1 to 3 miss hold at the fast corner by up to 18.0 ps (398 ends). Of the first 400 failing setup ends,
  198 are ``egr0_tdata`` outputs, 92 lie in the replicator, 52 in the egresses and 28 in the scheduler.

Trials: balance again on global routes
--------------------------------------

The routing stage measured the taps, gate feeds and partition pins once more on the global routes and
put 30 buffers ahead of the early ones. The groups then stood within 12 ps of each other on global
routes (registers 762.9 to 840.6 ps), but a buffer at a partition pin moved it by up to 78 ps on those
estimates, and partitions 0 and 7 ended 19 and 9 ps past the aim. After detailed routing setup was
-63.4 ps (TNS -26,726 ps) and hold -34.9 ps (SS) and -25.1 ps (FF). The worst ends on both sides are
``tx_ready``, whose window then failed at setup and at hold. The change was not kept.

A third trial routed the new buffers' nets on the global routes before each new reading. A buffer at a
partition pin still moved it by up to 79 ps, and the groups ended as before. After detailed routing
setup was -55.6 ps (TNS -9,367 ps, ``tx_ready`` and ``ing_tvalid``), and hold -19.5 ps (SS) and
-47.2 ps (FF), from partition 5 into the SRAM inputs of bank 5. Global repair had left hold at
-86.8 ps (FF, TNS -59,094 ps). This change was not kept either, and the record's other figures are
those of the trunk without it.

Decision
--------

The trunk is not merged. It balances the estimated tree, but routed it is slow and uneven, and setup
and hold at the partition pins and the egress outputs end worse than in run 013. The next trial would
give the trunk its rule's width and spacing in the routes, or room beside it, and balance it on
extracted wires. At about 40 ps a stage at the slow corner, 564 um of trunk and six or seven
levels below each tap come to 649 ps at the mean and 675 ps at the latest, over the 646 ps limit, so
the 600 ps aim would also need fewer levels below the taps.

Not checked
-----------

Sign-off, the GDS, the SPEF and the project's checks were not run on these layouts, nor a trunk over
the SRAMs or with routes of its own. Why the router tapered the trunk's nets was not found, and the
rule's effect on the estimates was seen only at the clock tree stage. The fabric tree was built from
its mux as before, now by name, and reaches its registers at 837.3 to 930.2 ps against 818.2 to
878.0 ps in run 013. It was not judged further.
