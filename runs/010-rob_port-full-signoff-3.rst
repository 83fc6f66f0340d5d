Partition sign-off after the output copy fix
============================================

Cause
-----

The clock tree stage now hangs the copies of a partition output (tx_marker[4] to [31], copies of
tx_marker[0] to [3]) on the port buffer's input instead of the port's own net (run 009), which changes
the partition's layout from the clock tree stage on. The earlier sign-off pass (run 007) no longer
applied, so the whole sign-off was run again on the new layout, flow at commit ``213f840``, with
``-j 6``.

Results
-------

``SIGNOFF PASS rob_port: 27 passed`` in about 18 minutes.

==========================  ==============  ==============
Figure                      Run 007         Run 010
==========================  ==============  ==============
Setup slack (worst mode)    +29.6 ps        +29.9 ps
Hold slack (worst mode)     +9.6 ps         +10.5 ps
Utilization                 66.4%           66.0%
Static IR drop              passes          0.64%
Lines and branches covered  99.4%, 99.2%    99.4%, 99.2%
Mutants, all and control    passes          93.3%, 85.0%
==========================  ==============  ==============

The slow timing view written from this layout agrees with the partition's own timing within 1 ps on
every arc at the top's load (run 009).

Not run
-------

The run was made without ``--record``, so ``runs/signoff.csv`` still holds the figures of run 007.
