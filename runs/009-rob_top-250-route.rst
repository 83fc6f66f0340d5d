Top on the 250 um die through detailed routing
==============================================

Cause
-----

Run 008 showed that the 215 um die cannot route: the strips between the partitions and their banks
and the north band lacked horizontal tracks. This run takes the taller die (strip 27.0 um, band
68.5 um) through scan, the clock trees, routing and the GDS, at commit ``63e0712``. Three faults came
up on the way, each fixed in the flow before the next attempt.

Attempts
--------

1. The first detailed route finished its own passes with 4 violations, and the final check then
   counted 13,978: 11,200 V6 cut spacing markers over the SRAMs and 2,776 M3 shorts at the PHY pins::

       Violations left: 11200 Cut Spacing on V6, 2776 Short on M3, 1 Cut Spacing on V3, 1 Short on M2.

   The SRAM grid added its own M6 to M7 via arrays 40 nm beside the core grid's, and each PHY port
   pin, centred by the pin placer, was 38 nm tall over a 37 nm partition pin, 1 nm into the
   partition's obstruction. The SRAM grid no longer connects M6 to M7, and each PHY port now takes the
   partition pin's box exactly. The second route ended with 0 markers.
2. Setup at the second route was -240.3 ps (TNS -96,154 ps), most of it on the partitions' outputs.
   The partition's timing view had a second, late clock-to-output arc on tx_marker[4] to [31], about
   300 ps above the partition's own timing. Synthesis drove those copies of the marker code from the
   nets of tx_marker[0] to [3], behind the port buffers, and the view writer timed them at the
   largest load of the feeding pin (650 ps against 348 ps at 4 fF). The copies now hang on the port
   buffers' inputs. Every arc of the slow view then agrees with the partition's own timing within
   1 ps at the top's load (slew 0 and 40 ps, 3,464 output arcs, 2,108 setup and hold arcs).
3. The third placement's setup repair put buffers between the stages of the register block's request
   synchronizer, and the scan stage stopped there. The placement now holds those links from repair.

Results
-------

Slow corner for setup, fast corner for hold unless noted, in ps, from the flow's own reports
(estimated parasitics up to global route, extracted after detailed routing).

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Clock tree  Global      Detailed
                                                    route       route
==========================  ==========  ==========  ==========  ==========
Setup WNS                   -150.3      -237.8      -240.7      -238.5
Setup TNS                   -3,989      -4,339      -5,777      -3,803
Hold WNS (SS / FF)          n/a         -34.4 /     -27.8 /     -18.0 /
                                        -18.6       -16.8       -8.4
Overflow, tracks            30,416      n/a         120         n/a
Router markers              n/a         n/a         n/a         0
Standard cells              204,121     n/a         n/a         n/a
Utilization of the rows     11.2%       n/a         n/a         n/a
==========================  ==========  ==========  ==========  ==========

The core tree reaches the top's registers at 506 to 715 ps (skew 209 ps), against 60 ps of skew and
646 ps of insertion allowed. The partitions' clock pins are reached at about 500 ps, and their own
tree adds 123 to 168 ps.

The worst setup ends after routing are the partitions' core chain links (``u_portP/scan_out[10]``
to ``u_portP/scan_in[11]``). A chain leaves the partition through its lockup latch on the falling
edge, so in functional mode the link is timed as a half-cycle path on core_clk. It carries nothing
in that mode, since scan_en is low, but the functional SDC does not yet exempt the links between the
core chains as it does those out of the lanes. The worst hold ends are the PHY's transmit-ready
inputs into the partitions (``p1_tx_ready``, -8.4 ps at FF), whose nets the top leaves untouched;
the partitions' clock pins are reached 20 ps before the top's reference register.

At placement the top's own logic misses by up to -126.4 ps, on the announcement link into the
scheduler (``announce_seq`` to ``u_scheduler/head_window``) and the egress ready inputs
(``egr0_tready`` to ``u_scheduler/credit_ready``), both long buffered wires.

Trial: replicated east reset
----------------------------

In the 215 um die and the first placement of this run, the worst own path was the east reset branch
into the register block (-174.0 ps), driven through a chain of about twenty repeaters. A trial
branch gave the branch's last stage ten copies (one per port group of the register block, one
shared, one for the top's east registers), at equal depth. Its bench passed (81 of 81 checks,
1.000 and 2.000 flits per cycle) and at placement every copy met, the worst at +92.4 ps. The later
placements of this run, with the single flop, met the same paths too (+122.3 ps in the second, and
none below -20 ps in the third), so the miss was one placement's repair rather than the netlist. The change was not taken into the RTL. Between the
placements the partition boundary paths moved by 60 to 100 ps with nothing changed near them.

Not run
-------

Repair on extracted wires was not run. The clock tree was not reworked, so the skew and insertion
figures above stand open.
