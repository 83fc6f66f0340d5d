Partition with a clock-gated PHY word register (trial, not merged)
==================================================================

Cause
-----

After run 013 the top's only failing ends were the PHY's ``tx_ready`` inputs into the partitions. The
partition's slow timing view asks 166.8 ps of setup and 61.8 ps of hold at that pin (first entries of its
tables, layout of run 010): ``tx_ready`` selects the load mux of each of the 260 bits of the PHY word
register, and the buffer tree behind the pin spreads its arrivals. With the input budget's 285 ps between
its maximum and minimum delay and 5% of derate on both clock paths, the window does not fit at the slow
corner.

Change
------

In the framer, ``tx_ready`` reaches only the enables of eight clock gates, one for each 32-bit lane of the
word register. The skid register's state is kept as a toggle behind the first gate and its copy on the
free clock, so that no register on the free clock reads ``tx_ready``. The partition's clock tree stage
gives each of the eight gates the lanes' gate cell and a leaf buffer of its own.

The change stands on a branch of its own (``trial-txready``) and was not merged, for the reason below.

Results
-------

Partition, at the slow corner for setup and the fast corner for hold unless noted, in ps:

* First layout, with the gates' nets left to the tree builder: it built no tree behind them, the gated
  flops saw a 428 ps clock edge, and the tree delayed every other register to match (insertion 264 to
  288 ps, against 158 to 170). Sign-off's electrical check failed on 170 clock pins (394 ps of slew against
  320) and its slack check on their pulse width. Hence the leaf buffers.
* Second layout, with the leaf buffers: tree insertion 177.6 to 192.3 ps by the tree builder; flow final stage
  setup +25.9, hold +12.3 (SS) and +10.1 (FF). The slow view asks 51.1 ps of setup and 16.2 ps of hold at
  ``tx_ready`` (first entries), a window of 67 ps against 228 before. The whole sign-off of the partition
  (setup +36.8 ps, hold +9.4 ps, 65.4% utilization) passed 25 checks; the record check failed, since its figures are no longer those of run 010, and the
  lock comparison had no copy to compare with where the branch was checked out.

Top on that partition, same flow as run 013:

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Clock tree  Global      Final
                                                    route
==========================  ==========  ==========  ==========  ==========
Setup WNS                   -108.0      -104.2      -108.0      -59.2
Setup TNS                   -998.6      -9,260      -13,395     -6,928
Hold WNS (SS / FF)          n/a         +12.3 /     -17.0 /     +1.1 /
                                        +4.0        -30.8       -19.3
==========================  ==========  ==========  ==========  ==========

``tx_ready`` meets at the top. The failing ends are now the ingress valid into the replicator's slot
gates (-59.2 ps), the announcement registers into the scheduler's resident bits (-48.8 ps) and hold on
the partitions' ``tx_data`` outputs at the fast corner (-19.3 ps), which meet in run 013. The partition's
new tree moved the top's: the top's registers are clocked at 658.3 to 730.3 ps (mean 699.8) against 630.4
to 704.7 ps (mean 658.2) in run 013, while the partitions' clock pins are reached at the same time (about
520 ps at the latest), so the port budgets, which count from the mean, moved against the clock gates and
the partitions. The placement figure comes from one buffered wire of the register block's resend data
that doubles back (ten buffers, 758 ps); later repair mends it.

Decision
--------

The partition change closes the ``tx_ready`` window, but on the top's present clock tree it exchanges one
failing interface for three. It waits for the top's own clock trunk, which the top needs for its skew and
insertion targets in any case.
