Top with the ECO and routing rules stages
=========================================

Cause
-----

Run 019 showed that the routing faults that sign-off reports are in the detailed route itself: the open
router's checker finds the same 456 markers before extraction and after the repair on extracted wires, and
the layout tool's own check, which passes them, reads some rules less strictly. Routing the marked nets again
left 185 of them.

Change
------

Two stages now stand between routing and finish:

* the timing ECO stage (``flow/rob_top/eco.tcl``), which repairs setup and hold misses on the extracted routed
  database and leaves it unchanged when it can do nothing;
* the routing rules stage (``flow/rob_top/rules.tcl``, driven from ``flow/rob_top/rob_top.mk``), up to four
  rounds of the open checker on the DEF and a new route of every net that its markers name.

Results
-------

The ECO stage changed nothing: the only setup misses are the ingress valid into the replicator's slot clock
gates, which sizing and buffers at the top cannot mend (``reports/eco.rpt``: 0 cells added, resized or moved).

==========  ============  ===============
Round       Markers       Nets routed again
==========  ============  ===============
1           456           234
2           185           81
3           142           55
4           123           50
after       121           n/a
==========  ============  ===============

Each round took about 9 minutes at 8 threads, 8 of them in the check (10.4 GB). The 121 left are end-of-line
keep-out 64, spacing 28, minimum width 17, end-of-line spacing 11 and corner spacing 1, mostly on M3, and
cluster at a few places (14 at the bank channel near x = 320 um, 10 on one scheduler net at 970.8, 105.9 um).
The same nets come back round after round, so more rounds of the same kind would not clear them. The layout
tool's check reports 0 on every round.

The final stage after the rules stage: setup -57.2 ps (TNS -2,083 ps), hold +12.3 ps (SS) and +1.0 ps (FF).
The stages from the ECO stage to GDS took 51 minutes, most of it in the checks of the rules stage.

Sign-off's routing check on this layout is run 021.
