First whole sign-off of the top
===============================

Cause
-----

The top reached a GDS with no router violation in run 009, so the whole sign-off command was run on it,
with the partition signed off as a hardened block (run 010), to see every class of miss. Flow at commit
``63e0712``, configuration at ``de5d45f`` (which allows the top's lockup latches and its two unread
inputs), RTL at ``1f23022``.

A first attempt with ``-j 4`` was stopped by the kernel's out-of-memory killer after 17 minutes, while a
CI run went on beside it: the sign-off process itself held 30.5 GB. Before that it had found that the
top's gate-level runs failed from a random start (0 of 24). The partition is simulated from its RTL
inside the top's netlist, and its core reset pulses for a few cycles while the top's reset tree fills,
which armed the write and transmit queue assertions ahead of the real reset. Those assertions now wait
for eight cycles of reset (commit ``1f23022``); synthesis gives the same netlists, and the gate-level
runs then passed 24 of 24. The second attempt ran with ``-j 3`` and no other large job beside it for the
memory-heavy checks.

Results
-------

The second attempt judged these before the out-of-memory killer stopped it again, after 80 minutes, while
the sign-off process held 31.7 GB and its IR run on VDD another 17 GB::

    PASS  size         2 of 2 items passed, 150 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  structure    7 of 7 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  rtl          6 of 6 items passed, 461 s
    PASS  coverage     3 of 3 items passed, 662 s
    PASS  bench        81 of 81 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 1012 s
    PASS  mutants      2 of 2 items passed, 2203 s
    PASS  grid         7 of 7 items passed, 3660 s
    PASS  power        68 of 68 items passed, 4222 s

Its timing reports for the functional mode at SS and FF were written before it stopped; the shift mode's
were not. IR drop, DRC, LVS, routing, placement, crossings and the SDC audits were not judged, and stand
in ``signoff/pending`` as ``tool:`` rows. Coverage is 98.8% of lines and 98.3% of branches, and the
mutant scores 93.3% and 90.0% (control), from runs of those checks alone at commit ``1f23022``.


Timing, in ps, as sign-off reports it (extracted wires, 5% OCV):

===========================  ==============  ==============
Mode and corner              Setup WNS       Hold WNS
===========================  ==============  ==============
func, SS                     -222.0          -24.5
func, FF                     +42.8           -13.2
===========================  ==============  ==============

The setup misses are the partitions' core chain links (``u_port4`` scan_out to scan_in, launched on the
falling edge from the chain-end lockup latch), as in the flow's own reports. The partition's timing view
carries no scan-enable condition, so holding ``scan_en`` low does not remove them; an exception with a
written reason in the functional SDC is the fix. The hold misses are the PHY's ``tx_ready`` inputs into
partitions 0, 1, 2 and 5, as in run 009.

Not run
-------

Flat timing across the hierarchy is the project's own check (``make check-flat_timing``), run on the
same layout: functional mode misses setup by 115.8 ps and hold by 9.3 ps (SS) and 4.9 ps (FF); shift mode
misses hold by up to 1.5 ns inside the partitions, on lane-to-core data pins that the scan enable
deselects, because the lane side gets the test clock through each partition's test clock pin at about
170 ps and the core side through the top's core tree at about 1 ns; the top has no test clock
distribution of its own yet.

A run of the timing checks alone (slack, clocks, electrical, ``-j 2``) was started on the same layout
afterwards, to judge the shift mode too. It had not ended when this record was written, so no figure of
it is used here. An early reading of the routed layout (``signoff run --early``) on a clean checkout passed
(placement, exceptions, sdc and constrained) in 58 minutes, most of it in the timing audit.
