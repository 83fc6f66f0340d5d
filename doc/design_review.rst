Corduroy-ROB design review
==========================

Before design work began, the plan was reviewed against the requirements by reviewers who had no part in it. They
worked concrete cases through it step by step, recomputed its budgets, and reported only faults they could show
with a failing case (R1 to R14). A second review of the revised plan added six cases (C1 to C6). After the first layouts, the closure plan was
reviewed the same way (K1 to K5). Cases run against the interface after the layouts found three faults of the
receive path (D1 to D3). The plan was fixed
for every finding, and the table keeps the result. The last column gives each covering test's result at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The transmit lanes also run at 700 MHz, so ``tx_ready`` is high in at most 47.5% of cycles and a port
       drains one flit per 4.21 cycles. With maps alternating between the even and the odd ports the ingress
       settles at 0.475 beats per cycle, not one.
     - serious
     - Rates restated. One beat per cycle needs maps of at most 1.9 ports per beat on average. Maps are taken per
       beat, and the workload uses rotating one-port and two-port maps with ``tx_ready`` at the lane word rate.
     - ``test=workload`` (ingress figure 1.000), ``test=broadcast`` (one beat per 4.27 cycles): pass
   * - R2
     - ``ing_tready`` depended on ``ing_tdest`` in the same cycle. The 340 ps input and 340 ps output budgets
       together exceed the cycle less uncertainty before any logic.
     - serious
     - Two-entry register slice at the ingress, with ``ing_tready`` from a flop and the credit check on the
       registered beat.
     - ``test=broadcast``: pass. Sign-off port budgets at the top: not yet run on a routed top
   * - R3
     - With a gather register every two columns, port 0 granted in one cycle and port 2 in the next reach the same
       gather register together. One flit is lost while two resident bits, credits and completions are spent.
     - serious
     - Every bank passes the same number of command and gather registers, with pad registers in the inner
       columns.
     - ``test=order``: pass. Latency check on the top netlist: 5 stages for every bank: pass
   * - R4
     - The link had no flow control. With egress 0 held off for 2 µs while port 2 receives at full rate, the 256
       slots fill by cycle 1,078, the next flit falls outside the window and is dropped, and the port waits for it
       for ever after the drain.
     - serious
     - Window flow control through the alignment markers. Gap status and skip cover a flit that will not arrive,
       and a resend keeps its sequence.
     - ``test=window``: pass. Protocol model: no error
   * - R5
     - Eight egress entries against a nine-cycle credit loop give 8 grants in 9 cycles, 1.78 flits per cycle for
       both egresses.
     - serious
     - Ten entries per egress, the loop plus one.
     - ``test=workload`` (egress figure 2.000), ``test=window``: pass
   * - R6
     - A core reset alone in mid-traffic resets the read pointer while the lane keeps writing. The core sees more
       words than the buffer holds, reads stale ones, and every flit fails its CRC. A lane reset alone is the
       mirror case.
     - serious
     - Either reset resets both pointers, and the buffer restarts when both sides are out of reset.
     - ``test=core_reset``, ``test=side_resets``: pass
   * - R7
     - The pointer round trip is about 4.3 lane words, so at depth 4 the buffer fills with no skew at all, and the
       tolerance claimed at depth 16 was two words too high.
     - serious
     - The lane writes every word. Overflow is detected in the core domain and treated as a framing error. The
       tolerated skew is ``EB_DEPTH`` minus 4 words.
     - elastic-buffer unit test at depths 4 and 16, ``test=skew``: pass
   * - R8
     - One lane misses its marker during the hunt. The other seven hold theirs, overflow, and later pop together
       with the missing lane's next marker. Every code is legal, so the port stays aligned and fails every CRC.
     - serious
     - A lane that holds its marker longer than the tolerated skew gives it up and hunts again. Codes that differ
       between lanes are a framing error.
     - ``test=marker_loss``: pass
   * - R9
     - Next expected was rewritten while slots were resident, and an old flit left under a new sequence. A fabric
       reset alone pushed default settings to ports in use. A duplicate announced two cycles after its original
       passed a resident check made before the original was written.
     - serious
     - Window and resident checks are made when the command issues, counting earlier writes. A rewrite of next
       expected clears the port's row. The control registers are core flops.
     - ``test=registers``, ``test=side_resets``, ``test=reorder``: pass. Protocol model: no error
   * - R10
     - A partition sized at 68% of its synthesized area ends at 81 to 93% after the scan swap, lane hold cells and
       repair growth.
     - serious
     - The outline is set from the placed area, about 1.3 times the synthesized area (derived in the plan,
       section Floorplan). Lane insertion is aimed low to avoid hold cells.
     - floorplan check on the routed partition: pass (66.4% at sign-off)
   * - R11
     - A 20 um logic band gives about 1,690 tracks against 1,536 bus bits, control, and the bank channel's spill.
     - serious
     - Band widened to about 40 um. Macros mirrored so that ``rd_out`` faces the band and ``wd_in`` the
       partition.
     - first global route of the top with its congestion map: run, the band still overflows in spots (see the run records)
   * - R12
     - Completion status reached the fabric only with a bus access, so an interrupt raised while the bus was idle
       stayed low.
     - minor
     - The interrupt is a core level synchronized into the fabric domain.
     - ``test=registers``: pass
   * - R13
     - One source point per bump pad overstated the top's IR drop beyond its 2.0% share.
     - minor
     - Each pad is given as several source points on the straps under it.
     - sign-off ``ir`` at the top: not yet run
   * - R14
     - With the registers in the core domain, an access during core reset gets no acknowledge, and
       ``ahb_hreadyout`` stays low for ever.
     - serious
     - Such an access ends with an ERROR response.
     - ``test=core_reset``: pass
   * - C1
     - A port's queue holds flits outside the window while the peer waits for one missing flit. Its resend waits
       behind them, or behind a normal beat at the head of the ingress slice, so the window never moves.
     - serious
     - A one-flit resend slot per port with its own credit, sent ahead of queued flits. A resend path from the
       register block that takes the spine ahead of the slice.
     - ``test=resend``: pass
   * - C2
     - A skip for a gap races the late arrival of the missing flit. Without a check, the skip can pass a flit
       already written, or the flit lands after the skip and leaves after later flits.
     - serious
     - The skip carries its sequence and is accepted only if it equals next expected, the slot is not resident
       and not being written. A flit arriving after an accepted skip is out of window.
     - ``test=registers``: pass
   * - C3
     - A resend for a sequence the peer has already passed is behind the window and waits in the slot for ever,
       blocking every later resend on that port.
     - serious
     - A stale resend is discarded and counted, and its credit returned.
     - ``test=resend``: pass
   * - C4
     - ``tid`` carried only the port, so two chunks open at once on one link, interleaved beat by beat, could not
       be told apart at the egress, and ``tlast`` closed the wrong one.
     - serious
     - ``tid`` is ``{stream, port}``, and chunks open at once on one port must use different streams.
     - ``test=registers``: pass
   * - C5
     - After a core reset at one end, that end reports window 0 while the far end goes on from sequence ``n``. The
       far end holds every new flit and the link stops.
     - serious
     - Every port comes out of core reset disabled with sequences 0. The integration notes give a restart
       procedure for both ends, and the framer waits for a fresh marker.
     - ``test=registers``, ``test=core_reset`` (link restart at both ends): pass
   * - C6
     - With writes ahead of reads, flits arriving in phase on all ports of one egress leave no port eligible once
       every 4.21 cycles, and the egress falls to about 0.76 flits per cycle.
     - serious
     - Write deferral. The read goes first, and the write waits at most one cycle.
     - ``test=order`` (in-phase writes): pass. Protocol model: no error
   * - P1
     - Found by the protocol model after the restart procedure was written: a flit or an announcement from before
       a restart, or a window report sent before the far end's next-expected write, arrives after both ends are
       enabled again and is taken as new.
     - serious
     - The restart procedure waits for the link and the write queue to drain before enabling the receiving port,
       and for a fresh window report before enabling the framer. Software resends only flits sent since the last
       ``TX_NEXT_SEQ`` load.
     - Protocol model counterexamples 1 to 3, ``test=core_reset``: pass
   * - P2
     - Found while writing the specification: a port takes its peer window from the markers of a peer that is
       still disabled, so a flit sent to it is dropped and later shows as a gap.
     - minor
     - No change to the design. The integration notes keep sources off until both ends show the window valid.
     - None in the bench. Listed as an open weakness.
   * - K1
     - The budget of about 250 ps from the root to a trunk tap cannot be met. Taps 187.5 um apart need 656 um of
       trunk, seven stages of 94 um, and at the 42 to 64 ps a stage measured in run 016 that is 294 to 448 ps. A
       partition register then lands at up to 663 ps, 696 ps with the late derate, against 646 ps.
     - serious
     - The trunk is budgeted by stage delay on routed wires. With eight stages to a partition pin and the
       partition's own 151 ps, 1.05 x (8 x stage + 151) <= 646 asks at most about 58 ps a stage. The trunk runs
       just north of the SRAM row, so that a tap is one stage from its partition pin.
     - Open. Run 017's trunk, read on extracted wires: 38 to 44 ps for the root and tap stages, 67 to 83 ps for
       the 187.5 um and 93.75 um runs at SS, latest top register 710.9 ps. Not merged. Without a trunk, run 023's
       tree reached its latest register at 632.7 ps (SS, extracted, ``make check-clock_tree-rob_top``), within
       646 ps, but runs 024 and 026 built trees about 100 to 150 ps deeper from netlists that differ in a few
       cells, so the figure is not held by the flow
   * - K2
     - Sign-off's clocks check holds every register on a port path within 5% of the period or 30 ps of the
       clock's mean arrival. The stream registers in the middle of the top and the partitions' PHY registers are
       both on port paths, so a plan that lets them differ by up to 120 ps puts one group outside the band.
     - serious
     - The partition pin arrival is set so that the partitions' PHY registers land within that band of the top's
       stream registers.
     - Open. Run 017 set the partition pins 179 to 202 ps (SS) ahead of the top's register mean for a view
       insertion of 150 to 177 ps; sign-off's clocks check was not read on it
   * - K3
     - A register at the ``tx_ready`` pin was feared to worsen hold at the top.
     - none (the case was wrong)
     - None needed. The SDC times the port from the registers' mean arrival, and run 014 measured the pin's window
       at 51.1 ps of setup and 16.2 ps of hold. Hold at the fast corner is checked at both levels, with a sized
       delay ahead of the gates if the top's tree leaves it short.
     - Partition sign-off slack at SS and FF (run 018): pass. Top: sign-off slack of run 019, no ``tx_ready`` end
       among the misses; flow final stage of run 020, hold +1.0 ps at FF. The partitions' transmit outputs, which the top keeps
       free of cells, missed hold by up to 5.7 ps at FF in run 023; the ECO stage now delays the clock pin of such
       a partition (run 024: -6.9 to +5.9 ps)
   * - K4
     - Cutting ``EB_DEPTH`` to 8 would leave the frozen partition outline near 61% utilization and the tolerated
       lane skew under 4 words.
     - serious
     - ``EB_DEPTH`` stays at 16, and the partition's planned size is corrected to the measured count.
     - Partition utilization in the run table (run 018)
   * - K5
     - Registers at the two ends of the top share only the root. With clock paths of 334 to 508 ps each, the 5%
       derate alone is 33 to 51 ps between them.
     - minor
     - Skew is stated as the arrival spread, and the derate is charged in setup and hold with common-path
       credit. The middle block is fed from one branch, so that its paths to both halves share the most tree.
     - Open. Flat timing at SS and FF and the clock report were read on run 013's top (80.8 ps across the
       hierarchy at SS), not on a trunk layout. Run 023: 97.4 ps across the hierarchy (SS) and 82.1 ps among
       the top's registers, against 120 and 60 ps. In run 024's flow reports the derate on about 770 ps of
       insertion took about 75 ps from every port budget
   * - D1
     - One lane of a port is held in reset while the other seven receive markers every 16 to 24 words. The
       others give up a marker, read on and reach the next one with words already behind it. Holding it for the
       full limit fills the buffer, and the port counts 3 to 6 overflows although every lane runs normally.
     - serious
     - A holding lane also gives up its marker when its buffer shows ``EB_DEPTH - 1`` words to the core side
       (commit ``6a9cb39``). The tolerated skew of ``EB_DEPTH - 4`` words is unchanged.
     - ``rob_port_deskew_tb`` at depths 16, 8 and 4 (``make test-deskew``), ``test=side_resets``: pass; both fail
       on the RTL before the fix
   * - D2
     - A marker with a wrong lane or ``8'hA5`` field ends the hunt. ``sts_aligned`` rises on the joint pop and
       falls a cycle later when the field check fails, so software can read a port aligned that is not.
     - minor
     - ``sts_aligned`` is a status flop set one cycle after the pop, once the fields have passed the check
       (commit ``6a9cb39``).
     - ``rob_port_deskew_tb``, 16 cases over both fields and every lane: pass; fails on the RTL before the fix
   * - D3
     - ``rob_port`` at ``EB_DEPTH`` 12 elaborates and then loses words, because the buffer addresses its entries
       with the pointer's low bits.
     - serious
     - Depths other than 4, 8 and 16 stop elaboration (commit ``6a9cb39``). The requirement's range of 4 to 16 is
       not met, and the README lists the narrower range as a miss.
     - ``make test-buffer-depths``: pass
