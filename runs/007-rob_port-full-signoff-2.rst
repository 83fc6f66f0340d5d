Second full sign-off of the routed partition
============================================

After run 004 the configuration gained the lockup-latch and unread-input entries, the crossing schemes
and the moved registers, the shift budget of scan_out followed the SDC, and the top's RTL assertions
were held off by the core reset pin, which the partition's gate-level runs go through. The layout is the
one of run 004. The whole sign-off ran once more at commit 5d7a42c (20 minutes, 6 jobs)::

    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  rtl          6 of 6 items passed, 820 s
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  clocks       34 of 34 items passed, 1191 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rob_port (not signed off): 26 passed; failed: record

==================  =============  =============
Check               Run 004        This run
==================  =============  =============
structure           fail           pass
crossings           fail (13,400)  pass
sdc                 fail           pass
rtl                 fail (2,304)   pass, 474 of 38,546 points on random cycles
gatesim             fail           pass (24 of 24)
mutants             not judged     pass
record              error          error (no row yet)
==================  =============  =============

The figures were then written to ``runs/signoff.csv`` by a run with ``--record``. That run read a
testbench that was being changed at the time and is not counted here.

Not checked
-----------

The partition is signed off only at its own level. It has not been timed flat inside the top, whose
layout is not closed (runs 005 and 006).
