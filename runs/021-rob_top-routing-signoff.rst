Sign-off's routing check on the top with the rules stage
========================================================

Run 020's layout (flow at commit ``db7d48b``) was read by sign-off's routing group alone:
``signoff run signoff/rob_top.toml --only routing -j 2`` took 77 minutes and 30.5 GB at most, with nothing
else of size running beside it.

::

    pass rules 0 violations
    pass opens 0 of 191314 signal nets open
    pass shorts 0 shorts
    FAIL  routing      6 of 7 items passed, 4623 s

The one failing item was the pending list's routing row, which no longer had anything to hold. The row is
removed.

==================================  ===========================  ===========================
Figure                              Run 013                      Run 020
==================================  ===========================  ===========================
Sign-off routing rules              419 faults on the strips     0
                                    read (stopped at 84 min)
Open router's bare checker          not read                     121 (456 before the stage)
Router's own check                  0                            0
==================================  ===========================  ===========================

The faults that sign-off reported came from the detailed route itself (run 019), and routing the nets that
the open checker marks again, in four rounds, cleared all of those that sign-off counts. The 121 markers
that the bare checker still reads are of the kinds it also reads on the partition, where sign-off passes
(148 markers on run 018). Which of its markers sign-off leaves out was not looked into.
