Lane clock trees with SLVT gated branches
=========================================

Cause
-----

Run 018's partition passed sign-off, but the project's own lane clock check on the extracted wires read 58.8 to
63.3 ps of lane skew at the slow corner, over the 60 ps limit on lanes 0, 3, 4 and 7. Every lane fails the same
way. The earliest registers are the capture flops and the Gray write pointer behind the register driver, and the
latest are buffer entries behind their clock gates. Lane 4 at the slow corner, arrival in ps::

    u_lane4/u_clk_mux/u_mux/Y                           AO22x2_ASAP7_75t_SL     29.6
    lane4_register_clock/Y                              BUFx6f_ASAP7_75t_L      81.2
    u_lane4/u_buffer/write_gray[1]$_DFF_P_/CLK          SDFHx1_ASAP7_75t_R      82.1

    lane4_gate_clock/Y                                  BUFx16f_ASAP7_75t_L     68.9
    u_lane4/u_buffer/g_entry[11].u_gate/u_icg/GCLK      ICGx4_ASAP7_75t_L      105.6
    lane4_entry13_clock/Y                               BUFx12f_ASAP7_75t_L    141.7
    u_lane4/u_buffer/g_entry[11].held[15]$_DFF_P_/CLK   SDFHx1_ASAP7_75t_R     145.4

The entries sit three LVT stages behind the lane mux (gate driver, gate and leaf, 33 to 38 ps each) and the free
registers one. Run 001 set the two branches about 55 ps apart, which left only the entries' own spread of about
10 ps between that offset and the limit.

We looked at two other causes and ruled them out:

* The 16 gates of a lane stand by the mux at the lane's south end, 10 to 20 um from their entries' leaves. Moved
  onto their leaves, on placement estimates, the skew grew by 1 to 4 ps, because the gate driver's net then spans
  most of the lane's height.
* The early branch cannot be delayed instead. Hold from the receive pins into the capture flops had 15.7 ps at the
  slow corner (lane 0), against the flow's 10 ps hold margin, so every ps on the register driver would come back
  as hold buffers on the receive bits.

Fix
---

The gate driver, the 16 gates and the 16 leaves of each lane are swapped to the same cells in SLVT, as the lane
mux already was. The register driver stays LVT. On lane 4 the three stages take 32, 27 and 27 ps, and the entries
come about 20 ps earlier at the slow corner::

    lane4_gate_clock/Y                                  BUFx16f_ASAP7_75t_SL    62.6
    u_lane4/u_buffer/g_entry[7].u_gate/u_icg/GCLK       ICGx4_ASAP7_75t_SL      91.8
    lane4_entry2_clock/Y                                BUFx12f_ASAP7_75t_SL   121.1
    u_lane4/u_buffer/g_entry[7].held[15]$_DFF_P_/CLK    SDFHx1_ASAP7_75t_R     125.3

The swap is made once the core tree is built. Made as the lane trees were built, it changed the tree for core_clk
(346 buffers and 21.5 ps of skew against 309 and 14.7 ps at the tree stage, 27.1 ps at SS on extracted wires).
Made between the scan repair and the tree, the tree builder had not finished after 30 minutes and was stopped.
Made after the tree, it leaves the tree stage's report as in run 018 (309 buffers, 177.6 to 192.3 ps, 14.7 ps
of skew).

Results
-------

Lane skew by ``make check-clock_tree-rob_port`` on the extracted SPEF, in ps. The run 018 figures are from its
layout rebuilt at commit ``944a490``, which gave the pending row's figures again.

====  ==========  ==========  ==========  ==========
Lane  SS, 018     SS, 022     FF, 018     FF, 022
====  ==========  ==========  ==========  ==========
0     61.6        42.2        39.4        32.6
1     59.9        40.7        38.1        31.2
2     59.7        41.2        37.5        31.3
3     61.6        43.3        39.3        34.1
4     63.3        43.4        40.6        33.4
5     59.1        41.6        38.4        32.2
6     58.8        41.2        38.0        32.4
7     60.4        40.7        38.2        30.9
====  ==========  ==========  ==========  ==========

=========================================  ==================  ==================
Figure                                     Run 018             Run 022
=========================================  ==================  ==================
Core skew, SS / FF                         18.6 / 12.6 ps      19.7 / 13.3 ps
Core insertion, SS                         179.7 to 198.3 ps   179.2 to 198.9 ps
Lane insertion, latest register, SS        145.4 ps            126.3 ps
Flow final setup (SS)                      +25.9 ps            +25.0 ps
Flow final hold, SS / FF                   +12.3 / +10.1 ps    +15.3 / +10.1 ps
Sign-off setup, worst                      +36.8 ps            +34.3 ps
Sign-off hold, worst                       +9.4 ps             +9.7 ps
SLVT share of cells                        6.2%                6.4%
=========================================  ==================  ==================

The core tree itself is unchanged, and its 1.1 ps of extra skew at SS comes from the repairs and routes after it.
Hold from the capture flops into the entries at FF went from 15.6 and 15.0 ps to 17.0 and 18.6 ps on lanes 0
and 4, since the entries now come earlier. Sign-off's worst setup path is now a core path
(``u_deskew/data_q[3]`` into ``u_check/u_crc/partial[142]``), and its worst hold path is in
``txf_data_q``. Neither is on a lane clock.

The flow at 8 threads took 2 min 48 s from synthesis to the extracted SPEF and wrote a DEF identical to the one
at 4 threads. Sign-off was read in four groups, ``signoff run signoff/rob_port.toml --only
slack,clocks,electrical,routing -j 2``::

    PASS  routing      6 of 6 items passed, 478 s
    PASS  electrical   13 of 13 items passed, 579 s
    PASS  slack        36 of 36 items passed, 580 s
    PASS  clocks       34 of 34 items passed, 1803 s
    SIGNOFF PARTIAL rob_port (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, ...

The reading took 30 minutes and 5.4 GB at most.

Not checked
-----------

The other sign-off groups (drc, lvs, equivalence, gate-level runs, power and the rest) were not run on this
layout, so it carries no whole sign-off and no record. The partition's timing views were not written again and
the top was not rebuilt on them. The lanes' earliest registers are clocked as before (79.6 to 84.6 ps at SS, against
80.9 to 84.8 ps), so the receive pins' budgets in the views should not move, but that was not read.

The 264 clock cells now in SLVT add leakage, which sign-off's power group reads. It was not run, and the SLVT share
of cells rose from 6.2% to 6.4% (``make check-vt_share``).

Whole sign-off (run 027)
------------------------

The same layout was signed off whole at commit ``9d32a6b``, alone on the machine but for a layout run beside it,
with ``signoff run signoff/rob_port.toml -j 2 --record``: SIGNOFF PASS, 27 checks, in 56 minutes and 5.4 GB at
most. Setup +34.3 ps and hold +9.7 ps, IR drop 0.50%, power 26.7 mW, DRC and LVS clean, gatesim 24 of 24,
mutants 100.0% and 90.0%. The figures are in ``runs/signoff.csv``. An earlier whole run at commit ``afdfae6``
failed power and ir, which run 026's record explains.
