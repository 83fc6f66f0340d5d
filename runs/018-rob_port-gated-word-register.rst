Partition rebuilt with the clock-gated PHY word register
========================================================

Cause
-----

Run 013's routed top failed setup only on the PHY's ``tx_ready`` inputs into the partitions (-56.4 ps). The
partition's view asked 166.8 ps of setup and 61.8 ps of hold at that pin, behind a buffer tree over 260 mux
selects. Run 014 tried the fix on a branch and held it back until the top's tree was rebuilt. The closure plan
takes it now, with run 013's miss as its reason.

Change
------

Commit ``f7d05ea`` brings run 014's design onto the main line. ``tx_ready`` drives only the enables of eight
clock gates, one for each 32-bit lane of the word register. The skid state is a toggle behind the first gate
and its copy on the free clock. The partition's clock tree stage gives each gate a leaf buffer of its own.

Results
-------

The partition flow at 8 threads gave run 014's second layout again, figure for figure. Sign-off, whole,
``signoff run signoff/rob_port.toml -j 6 --record``::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  clocks       34 of 34 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1620 s
    SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run took 27 minutes and 5.6 GB at most. The record was written by this run (``runs/signoff.csv``).

======================================  ==============  ==============
Figure                                  Run 015         Run 018
======================================  ==============  ==============
Setup, sign-off worst (SS)              +29.9 ps        +36.8 ps
Hold, sign-off worst (FF)               +10.5 ps        +9.4 ps
``tx_ready`` setup / hold, slow view    166.8 / 61.8    51.1 / 16.2
Synthesized cells                       38,666          37,386
Utilization                             66.0%           65.4%
Mutants, all / control                  100.0 / 90.0    96.7 / 90.0
IR drop                                 0.64%           0.44%
======================================  ==============  ==============

The mutant figures are from sign-off's default draw, which differs from CI's. The top on these views is run
019.
