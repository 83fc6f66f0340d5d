Runs
====

WNS, TNS and hold WNS are at the slow corner for setup and the fast corner for hold, in ps. Rows up to
the clock tree stage are on placement estimates, later ones on global routes or extracted wires, and
sign-off rows are sign-off's own worst over modes and corners. Area is the utilization of the core.

=====  ========  ==============  =======  =========  =======  ========  =======  =====  ==========================================
Run    Level     Stage reached   WNS      TNS        Hold     Overflow  DRC      Area   Note
=====  ========  ==============  =======  =========  =======  ========  =======  =====  ==========================================
001    rob_port  clock tree      +20.0    0          +10.0    n/a       n/a      65.2%  lane trees built by hand, hold buffers
                                                                                        4,572 to 2,527
002    rob_port  detailed route  +29.4    0          +10.3    0         0        65.6%  lane read mux in lane groups, global
                                                                                        route no longer detours at the lanes
003    rob_port  sign-off        +29.6    0          +9.6     0         0        66.4%  closed in four readings, after port
                 (layout)                                                               buffers, scan_out budget and net names
004    rob_port  full sign-off   +29.6    0          +9.6     0         0        66.4%  drc, lvs and equiv pass, latch allow and
                                                                                        scan_out budget left to the configuration
005    rob_top   clock tree      -259.5   -62,580    +0.8     n/a       n/a      14.8%  trees without timing, 30 um clusters, scan
                                                                                        order by leaf: hold buffers 12,556 to
                                                                                        3,274
006    rob_top   detailed route  -469.5   -207,934   +5.3     39,579    164,532  15.0%  crowded strips at banks 3 and 5 and north
                 (stopped)                                                              band, routed past the setup gate to read
007    rob_port  full sign-off   +29.6    0          +9.6     0         0        66.4%  26 checks pass, record written afterwards;
                                                                                        structure, crossings, rtl, gatesim now
                                                                                        pass
008    rob_top   placement       -174.0   -45,149    n/a      17,999    n/a      10.9%  die 250 um, strip 27.0 um, band 68.5 um:
                                                                                        overflow 183,228 to 17,999, trial only
009    rob_top   detailed route  -238.5   -3,803     -8.4     120       0        11.2%  die 250 um; V6 vias and PHY pin shapes
                                                                                        fixed (13,978 markers to 0); partition
                                                                                        view's output copies fixed
010    rob_port  full sign-off   +29.9    0          +10.5    0         0        66.0%  layout rebuilt with the output copies on
                                                                                        the port buffers' inputs: SIGNOFF PASS
011    rob_top   full sign-off   -222.0   n/a        -13.2    n/a       n/a      11.2%  stopped by the out-of-memory killer before
                 (stopped)                                                              the layout checks; RTL, bench, gate-level
                                                                                        runs, equivalence, grid and power pass
012    rob_top   detailed route  -153.4   -10,262    -11.4    271       0        11.1%  third announcement stage, second column
                                                                                        stage, registered credit return: placement
                                                                                        -9.3 ps; far ends and wide gates open
013    rob_top   final           -56.4    -568.5     +10.0    74        0        11.1%  16 clock gates a slot and egress head,
                                                                                        repair on every end: placement -2.5 ps;
                                                                                        routed top open on tx_ready only
014    rob_port  full sign-off   +36.8    0          +9.4     0         0        65.4%  trial: clock-gated PHY word register;
       rob_top   final           -59.2    -6,928     -19.3    n/a       0        11.2%  tx_ready window 67 ps against 228 at the
                                                                                        pin, the top's tree moves; not merged
015    rob_port  full sign-off   +29.9    0          +10.5    0         0        66.0%  run 010's layout rebuilt at commit
                                                                                        12d825d: SIGNOFF PASS, 27 checks
016    rob_top   final           -80.8    -5,245     -18.0    114       0        n/a    trial: core trunk to eight column taps,
                                                                                        skew 44.8 ps at the tree stage; routed
                                                                                        east half 55 ps late; not merged
017    rob_top   final           -105.9   -34,078    -19.3    320       228      n/a    trial A: trunk over the SRAM row, rule
                                                                                        kept (M6 least width, M7 0.16 um); routed
                                                                                        registers 610.4-710.9 ps, root groups
                                                                                        late; not merged
018    rob_port  full sign-off   +36.8    0          +9.4     0         0        65.4%  gated PHY word register merged: SIGNOFF
                                                                                        PASS, 27 checks; tx_ready 51.1 / 16.2 ps
019    rob_top   final           -58.8    -2,281     +1.0     n/a       0        11.2%  top on run 018's views, port buffers:
                                                                                        tx_ready meets; slot gate enables and tree
                                                                                        open; 456 open-checker markers
020    rob_top   final           -57.2    -2,083     +1.0     n/a       0        11.2%  ECO and routing rules stages: markers 456
                                                                                        to 121 in four rounds
021    rob_top   sign-off        n/a      n/a        n/a      n/a       0        11.2%  routing group alone on run 020: rules,
                 (routing)                                                              opens and shorts pass; 77 min, 30.5 GB
022    rob_port  sign-off        +34.3    0          +9.7     0         0        65.7%  lane trees' gated branches in SLVT after
                 (4 groups)                                                             the core tree: lane skew 58.8-63.3 to
                                                                                        40.7-43.4 ps (SS); core tree unchanged
023    rob_top   final           +1.5     0          -5.7     n/a       300      n/a    test and fabric clock at the root, slot
                                                                                        gates off ing_tvalid, low-threshold stream
                                                                                        gates: insertion 632.7 ps, top skew 82.1
024    rob_top   ECO stage       -18.6    -1,010     +5.9     n/a       n/a      n/a    run 022's partition and the access-word
                                                                                        enable: tree 150 ps deeper; stopped
025    rob_top   ECO stage       -4.8     -43.1      +8.2     n/a       n/a      n/a    stream gate delays; SLVT share 33.2% at
                                                                                        route; threshold recovery; stopped
026    rob_top   ECO stage       -289.5   -10,590    +9.7     n/a       n/a      n/a    test_clk pins held low in func, scan pins
                                                                                        by partition, shift hold in the ECO stage:
                                                                                        fab_rst_n and east reset paths open;
                                                                                        rules stage 737-260-1,825-618 markers
027    rob_port  full sign-off   +34.3    0          +9.7     0         0        65.7%  run 022's layout at commit 9d32a6b:
                                                                                        SIGNOFF PASS, 27 checks, 56 min, 5.4 GB
028    rob_top   ECO stage       -356.5   -9,362     +8.3     n/a       n/a      n/a    fences taken down: placement -32.9, route
                                                                                        -9.3; shift hold repair broke the access
                                                                                        words; stopped in the rules stage
029    rob_top   sign-off        -11.4    -52.4      +1.4     n/a       0        n/a    fabric tree delayed to the core mean,
                 (partial)                                                              modes kept apart in the ECO stage: shift
                                                                                        mode and functional hold clean at sign-off
030    rob_top   sign-off        +2.3     0          +5.0     n/a       0        n/a    PHY strip with a buffer at every PHY port;
                                                                                        shift hold repaired without margin; top
                                                                                        skew 77.2 ps, insertion 665.0 ps
031    rob_port  full sign-off   +19.9    0          +10.2    0         0        66.3%  deskew give-up at EB_DEPTH - 1 words and
                                                                                        checked sts_aligned: SIGNOFF PASS, 27
                                                                                        checks, 58 min at commit 0381caf
032    rob_top   sign-off        -0.8     n/a        +9.9     309       0        n/a    on run 031: 8 ports lost their buffers in
                 (partial)                                                              tree repair; setup -0.78 ps at sign-off
                                                                                        where the flow read +2.7
033    rob_top   sign-off        -0.2     -0.2       +9.9     309       0        n/a    run 032 rebuilt, ECO stage buffers 8
                 (partial)                                                              ports: electrical passes; setup -0.22 ps
                                                                                        on ing_tdata[421] through 6 hold buffers
034    rob_top   sign-off        +4.1     0          +9.9     309       0        n/a    run 033 + near-miss stage: 61 hold
                 (partial)                                                              buffers to SLVT, flow +2.7 to +7.5 ps;
                                                                                        slack, electrical, parasitics pass
035    rob_top   finish          -3.6     -5.0       +7.7     337       0        n/a    estimates from the extraction rules, trees
                                                                                        balanced again on global routes: top skew
                                                                                        51.7 ps, hierarchy 83.0; tx_ready misses
036    rob_top   sign-off        0.0      0          +7.2     337       0        n/a    partition clock pins balanced: top skew
                 (partial)                                                              51.5 ps, hierarchy 60.1, insertion 651.2;
                                                                                        slack, electrical, parasitics and
                                                                                        crossings pass; 171,491 cells
=====  ========  ==============  =======  =========  =======  ========  =======  =====  ==========================================
