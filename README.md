# Corduroy-ROB

Corduroy-ROB is the die-to-die activation multicast and reorder block of a training accelerator die, built in
ASAP7 for a 1.475 GHz core clock. In the transmit direction it takes microbatch tensor chunks from the compute
fabric on a 512-bit AXI4-Stream and sends each chunk to the links in its replica map. In the receive direction it
deskews the eight lanes of each of eight links, checks every 64-byte flit against its CRC-32, puts the flits back in
sequence order per link in 16 SRAMs, and delivers them on two 512-bit AXI4-Stream egress ports. The block is
hardened as two levels: the port partition `rob_port`, placed eight times along the PHY edge, and the top
`rob_top` with the SRAMs, the scheduler, the read crossbar and the AHB-Lite register block.

![Routed rob_top](doc/images/rob_top_final.png)

*The routed `rob_top` (1,500 x 250 um) of run 036, drawn by `make rob_top-finish` and scaled to 1,600 pixels by
`make images`: the eight partitions on the PHY strip at the south edge, the 16 SRAMs above them in pairs around
their bank channels, the logic band on top with the scheduler in the middle and the register block at the east
end. The routed partition (run 031) is in `doc/images/rob_port_final.png`, and run 036's top placement and
global-route congestion in `doc/images/rob_top_place.png` and `doc/images/rob_top_congestion.png`. The full-size
pictures stay in `build/*/reports/`.*

**Status: not signed off.** The partition is signed off: run 031, at commit `0381caf`, gives SIGNOFF PASS on all 27
checks, with its figures in `runs/signoff.csv`. The top is not signed off. Its delivered layout is run 036, on the
partition of run 031: placement and clock trees at commit `7ba305d`, the route stage to finish at commit
`3fead3b`. On run 036, sign-off's slack, electrical, parasitics and crossings checks pass in both modes at every
corner (functional setup 0.0 ps at SS on a scan lockup latch that borrows and +2.0 ps on the nearest register,
hold +7.2 ps at FF, worst slew 0.3121 ns, every port buffered). The top is still open: no whole sign-off run has
been made, sign-off has not read its clocks, ir, drc and lvs, and the project's clock check fails on the top's
core insertion, by 5.2 ps (section Closed and open).

## Targets and results

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Elastic-buffer depth | accepted from 4 to 16 | **not met**: 4, 8 and 16 only, because the buffer's pointers need a power of two; any other depth stops elaboration (`make test-buffer-depths`) | commit `6a9cb39` |
| Placed setup of each level, slow corner, with scan, gates, 5% OCV and uncertainty | no worse than -34 ps | partition met; **not met** at the top: -181.6 ps (TNS -4,488 ps) in runs 035 and 036; run 030's placement, made again at its commit, reads -188.3 ps, and run 028's -32.9 ps came before the PHY strip | flow placement stage, runs 031, 035 and 036 |
| Core clock setup and hold, partition, both modes | met at SS and FF | met: setup +19.9 ps, hold +10.2 ps | sign-off slack, run 031 |
| Core clock setup and hold, top, after routing | met at SS and FF | met in both modes at every corner: functional setup 0.0 ps (SS, a scan lockup latch that borrows; +2.0 ps into `u_replicator/txf_data[709]`), hold +7.2 ps (FF); shift setup +106.5 ps, hold +7.2 ps | sign-off slack, run 036 |
| Router violations, partition | none | 0 after the route stage's repair and at finish | `make check-stage_slack-rob_port`, run 031; sign-off routing, run 031 |
| Router violations, top | none | router's own check: 0 after the route stage's repair and at finish (the open checker reads 47 markers after the rules stage's last round); sign-off routing: 0 violations, 0 opens, 0 shorts on run 020 | `make check-stage_slack-rob_top`, run 036; sign-off routing, run 021 |
| Ingress throughput | at least 1.0 flit per cycle | 1.000 | bench `test=workload`, sign-off bench, run 031 |
| Egress throughput | at least 2.0 flits per cycle | 2.000 | bench `test=workload`, sign-off bench, run 031 |
| Read latency, bank request register to egress register | at most 5 cycles | 5 for all 8 banks and both egresses | `make handoff-latency`, run 036 |
| Core clock skew within the partition | at most 60 ps | 25.8 ps (SS), 21.1 ps (FF) on extracted wires; sign-off clocks pass | `make check-clock_tree-rob_port`, run 031 |
| Core clock skew within the top | at most 60 ps | 51.5 ps (SS), 42.0 ps (FF) on extracted wires | `make check-clock_tree-rob_top`, run 036 |
| Core clock skew across the hierarchy | at most 120 ps | 60.1 ps (SS), 46.3 ps (FF), 91,994 registers | `make check-clock_tree-rob_top`, run 036 |
| Core insertion from the top root | at most 646 ps | **not met**: 651.2 ps to the latest register (SS, extracted), the replicator's slot registers behind their stream gate delays; partitions' registers up to 647.3 ps | `make check-clock_tree-rob_top`, run 036 |
| Lane clock skew | at most 60 ps | 40.6 to 44.1 ps (SS), 31.7 to 34.0 ps (FF) on extracted wires; sign-off clocks pass | `make check-clock_tree-rob_port`, run 031 |
| Lane clock insertion from the partition pin | at most 380 ps | 126.4 ps at most (SS) | `make check-clock_tree-rob_port`, run 031 |
| Gray pointer bits, each | at most 600 ps | 123.7 to 211.0 ps (SS), 56.1 to 93.9 ps (FF), flat top | `make handoff-gray_bus`, run 036 |
| Gray bus arrival spread | at most 120 ps | 19.6 to 80.1 ps (SS), flat top | `make handoff-gray_bus`, run 036 |
| SLVT share | at most 32% of cells | partition 5.8%; top 28.5% of 171,491 cells | `make check-vt_share`, runs 031 and 036 |
| Partition utilization | 68% | 66.3% | sign-off placement, run 031 |
| Top bank channels | at most 12 um | 11.88 um | `make check-floorplan-rob_top`, run 036 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.53%; top not read (see the sign-off table) | sign-off ir, runs 031 and 033 |
| DRC and LVS | clean | partition clean; top not read | sign-off drc and lvs, run 031 |
| Coverage | 90% of lines and branches | partition 100% and 100% (run 031); top 99.0% and 98.5% (the design's own bench alone: 98.9% and 98.3%) | sign-off coverage, run 031 and commit `d1d6fd9` |
| Mutants | 85% of 30, 70% of 20 in control | partition 100.0% and 100.0% (the design's own bench alone: 100.0% and 90.0%), run 031; top 100.0% and 100.0% with the survivor benches (the design's own bench alone: 93.3% and 95.0%) | sign-off mutants, run 031 and commit `4d70f4d` |
| Scan chains shift | every chain of both levels | 24 top chains through 8 partitions, 131,967 flops | `make check-scan_shift-rob_top`, run 036 |
| Cells at the top | about 110,000 placed, without taps and fill | **not met**: 171,491 (71,530 synthesized, 60,483 design repair, 23,360 setup repair, 7,396 hold, 2,214 tree, 4,752 PHY strip buffers, 1,756 scan, ties, clock delays and other); 26,860 taps and 6.56 million fillers besides | `make check-cell_count-rob_top`, run 036 |

## RTL freeze

The RTL was frozen at commit `1f23022`. Since then an RTL change needs a reason from a report, a review finding or
a failing test, and its commit names the run that gives it. These have landed:

- Commit `8e57829`: a third announcement stage, a second column stage for the partition settings, a fourth status
  stage and a registered egress credit return, from the top's placement report of run 009 (-126.4 ps on its own
  logic, on wires with no stage where they end). The scheduler's pipeline model was rerun with both changes.
- Commit `cc04fbe`: one clock gate per 32-bit slice of each ingress slot and egress head, in place of one gate for
  the whole slot, from the routed reports of run 012 (gate enables -87 and -60 ps).
- Commit `f7d05ea`: the PHY word register clock-gated from `tx_ready` (eight gates, one for each 32-bit lane),
  from run 013's routed top, where `tx_ready` into the partitions missed setup by 56.4 ps. It was tried in run
  014 and rebuilt and signed off in run 018.
- Commit `856988f`: each partition's `test_clk` pin fed from the core mux output, from run 019's shift-mode sign-off
  reading (test clock over 1.3 and 2.4 ns of repaired signal wire). Commit `772ed5c` puts a mux beside each
  partition that holds the pin low in functional mode, from the partition's power and ir checks, which read the
  core clock on that pin against the 4 ns that sign-off gives `test_clk`.
- Commit `fee7ae1`: each replicator slot gate opens whenever its slot could take a flit, so that `ing_tvalid`
  reaches no gate enable, from run 020 (-57.2 ps on those enables).
- Commit `f9940b5`: the register block loads the access words on an enable from the request synchronizer, one
  core cycle later, from sign-off's crossings reading of run 020.
- Commit `6a9cb39`: in the deskew's hunt a holding lane also gives its marker up when its buffer shows
  `EB_DEPTH - 1` words, `sts_aligned` rises only once the markers' fields have passed their check, and an
  unsupported `EB_DEPTH` stops elaboration, from review findings D1 to D3, each with a test that fails on the RTL
  before it (run 031).

| Level | Outline | Derivation |
|---|---|---|
| `rob_port` | 178.0 x 70.47 um (12,542.5 um2) | 1.3 times the synthesized cell area over 0.68, on the 3,296-site width under each PHY; it ends at 66.3% after scan, trees and repair (run 031) |
| `rob_top` | 1,500 x 250 um (0.375 mm2) | eight partitions with 10 um channels in a row, a 27.0 um strip, the 84 um SRAMs and a 68.5 um band; 215 um did not route (runs 006, 008 and 009) |

The die is the top's outline, 1,500 x 250 um.

## Closed and open

Closed:

- Specification, interface and integration notes in `doc/`, with the review table (R1 to R14, C1 to C6, P1 and
  P2, K1 to K5 of the closure plan, and D1 to D3 found in the receive path after the layouts).
- Murphi models of the link protocol and the scheduler pipeline (`make model`): no error, liveness proved, at the
  size `doc/protocol_model.rst` states; the pipeline model at 847,288 states with three announcement stages.
- RTL of both levels at full size. The partition synthesizes to 38,183 cells at `EB_DEPTH` 16 (run 031), and the
  top to 84,769 (run 032), mostly the register block, the bitmap, the gather stages and the
  egress buffers.
- The design's bench: twelve runs pass on the RTL in sign-off (19.8 s of simulator time in all). Three more runs
  and the benches of the plan's section Testbench runs stand as extra benches of sign-off.
- The receive deskew (findings D1 and D2): a lane reset no longer makes the port's other lanes overflow in the
  hunt, and `sts_aligned` never shows a port aligned on markers whose fields fail. `make test-deskew` runs the
  partition bench at depths 16, 8 and 4 and on two copies of the RTL with each fault written back, where it
  must fail; `test=side_resets` checks the top's counters after a 300-cycle lane reset.
- The partition: SIGNOFF PASS, 27 checks (run 031), and its hand-off views (`make handoff-rob_port`, every item
  passes).
- Both levels through scan, clock trees, detailed routing, the timing ECO stage, routing rules and near misses
  (top) and GDS (runs 031 and 036).
- The top's core clock skew: 51.5 ps at SS and 42.0 ps at FF among its registers (limit 60), 60.1 ps across the
  hierarchy (limit 120), on run 036. The layout tool's estimates now foretell extraction from the kit's
  extraction rules, the route stage balances the trees again on global routes before any repair, and it brings
  the eight partition clock pins together (runs 035 and 036).
- Every switching port of the top but the PHY's has a buffer at its pin: the ECO stage adds one where repair had
  removed it (eight ports on run 032). Each PHY port has a buffer in a 2.16 um strip under its partition and a
  short wire to the die edge.
- Sign-off's crossings check at the top passes on runs 032, 033 and 036 (all ten items).
- Hand-off views of the top (`make handoff-rob_top`): every item passes on run 036: 1,104 arcs at each corner within
  3 ps of the layout's own timing (largest 0.88 ps), outline, size, pins, and a reason for each of the 17 functional
  and 9 shift exceptions.
- Hand-off reports (`make handoff-reports`, excerpts in `doc/reports/`): Gray buses and read latency pass on the
  flat top of run 036; the clock report gives the figures of the integration notes.
- The CI gate on router violations reads the count of the last check in the flow's latest stage (after the
  route stage's repair, and after fill at finish), and requires the finish stage's printed count to agree with
  its markers. Self-test cases show it failing on a short left after the first route and on a missing count.
- The project's checks on the routed layouts: floorplan, threshold mix, read latency, scan links, Gray buses,
  scan shift through all chains, equivalence of the final netlists, and the self-test. The four-state check runs
  on the RTL (every top output known after reset). `make check-cell_count-rob_top` tables the top's cells by the
  repair step and stage that added them.

Open (each stands in `signoff/pending` where CI or a sign-off reading meets it):

- The elastic-buffer depth: the requirement accepts 4 to 16, the design 4, 8 and 16 (finding D3).
- Core insertion at the top: 651.2 ps at SS to its latest register (limit 646) on run 036, the replicator's slot
  registers behind the two delay buffers of their stream gate; the core tree has no trunk. The plan's trunk (run
  017, not merged) took 67 to 83 ps a stage against 58.
- Cells at the top: 171,491 in run 036, against a budget of about 110,000. Design and setup repair add about
  84,000, mostly slew buffers at placement and rebuffering at the tree stage.
- Top placement: -181.6 ps at SS in runs 035 and 036 against the -34 ps aim; the route stage meets setup. Run
  030's placement, made again at its commit on its own partition views, reads -188.3 ps, so the placement has read
  about this since the PHY strip; run 028's -32.9 ps came before it. The cause inside the placement stage was not
  traced.
- One whole sign-off run of the top has not been made. Its groups take up to 30.5 GB (routing, run 021) and 86
  minutes (slack, electrical, parasitics and crossings, run 032) one at a time; the clocks group has never ended on
  the top. On the top, sign-off has not read clocks, ir, drc, lvs, power, levels and gatesim (table below); the ir
  reading of run 033 was stopped in its drop analysis at over 28 GB, to keep a timing reading alive beside it.
- Flat timing (`make check-flat_timing`, run 036): functional mode passes at both corners (no failing endpoint
  at SS, +7.2 ps of hold at FF), but shift mode fails flat where sign-off's reading by the partition views passes:
  setup -77.0 ps at SS on one endpoint, and hold -276.2 ps at SS and -111.1 ps at FF on the receive inputs into
  the lane capture flops (2,304 and 2,544 endpoints). The views are written in functional mode and lack these
  shift arcs; not traced further.
- Gate-level runs: the partition's final netlist passes sign-off's gatesim, 24 of 24 (run 031); the top's final
  netlist was not run.

## Sign-off readings of the top

One whole sign-off of the top has not been run. The groups below were read one process at a time
(`signoff run signoff/rob_top.toml --only ...`) on the layout the row names.

| Check | Verdict | Reading |
|---|---|---|
| lock, design, bench, coverage, mutants | pass | CI steps `test-function-rob_top` and `test-mutants-rob_top` |
| slack | pass | run 036: all 42 items, functional setup 0.0 ps at SS (a lockup latch that borrows; +2.0 ps on the nearest register), hold +7.2 ps at FF, shift mode passes at every corner; 70 minutes for slack, electrical, parasitics and crossings at `-j 1` |
| electrical | pass | run 036: slew (worst 0.3121 ns against 0.32), capacitance and port buffers pass in both modes at every corner |
| parasitics | pass | runs 033, 034 and 036 |
| crossings | pass | run 036: all ten items (9 minutes); also runs 032 and 033 |
| sdc, constrained, exceptions | pass (early) | CI's early reading of the top's route stage (`test-early-rob_top`) passes them; an early reading of run 034's final layout passed lock and placement, and its timing audit was still running after an hour when it was stopped; not read on run 036 |
| corners, placement, grid, size, structure, macros | pass | run 020 (corners also run 013); not read on run 036 |
| routing, antenna | pass (routing) | run 020 read alone as run 021: 0 violations, opens or shorts, 77 minutes and 30.5 GB; antenna has no rules in the kit; not read on run 036 |
| clocks | not read | has not ended on the top in any reading; the project's clock check stands in (table above) |
| ir | not read | run 033's reading was stopped in its VDD drop analysis, at over 28 GB with the sign-off process, to keep the timing reading beside it alive; the partition reads 0.53% (run 031) |
| drc, lvs | not read | the partition's pass (run 031); at a top drc is most of a whole run |
| power, levels, gatesim | not read | |

## Building and testing

The required tools are the installed sign-off command `signoff`, which is the project's sign-off and is named in
`signoff/*.toml`, and the flow's tools named in `tools/README.rst`, with the ASAP7 kit of `$FLOW_HOME`. Everything
that names a tool lives in `tools/`.

```
make test            # the CI entry: bench, unit benches, flow, early sign-off, own checks, equivalence
make place           # both levels to placement
make rob_top-finish  # the top to GDS, through the ECO, rules and near-miss stages (rob_top-eco, -rules, -trim)
make rob_port-finish # the partition to GDS, through the timing ECO stage (rob_port-eco), then make rob_port-views
make eco-rob_port ECO=NAME   # a functional ECO, eco/NAME.patch, on the frozen routed partition (eco/README.rst)
make test-deskew     # the partition's deskew bench at depths 16, 8 and 4, and on copies with each fault
make test-buffer-depths      # elaboration at the supported and at unsupported buffer depths
make images          # doc/images from the flow's layout pictures, 1,600 pixels wide
make model           # the Murphi models of the link protocol and the scheduler (outside CI)
make handoff         # both levels' views for chip integration into build/handoff, each level checked
make handoff-reports # Gray buses, clock trees and read latency of the final layouts, into build/handoff/reports
make signoff         # every level from a clean checkout to GDS, then the sign-off command and own checks
```

`make test` runs the steps in `tests/tests.mk` and ends with a line of passed and failed steps. A step that fails
and is listed in `signoff/pending` counts as open. `.ci/run` runs it on a clean checkout, at 8 threads, the count of
the recorded runs, so that CI repeats their layouts exactly. `.ci/run` on a clean clone of commit `70a6c26`, with
an empty HOME, passed all 29 steps in 89 minutes, 53 of them in the top's early sign-off reading. The near-miss
stage after the top's routing rules is outside CI, which routes the top only to its route stage. A whole
`make signoff` of the top needs more memory and time than this machine gives one session.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the top-level testbench and reference model, the elastic-buffer unit bench, check inputs |
| `sim/` | simulation models of the SRAM and of the kit cells behind the wrappers |
| `model/` | Murphi models of the link protocol and the scheduler pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, ECO and finish scripts, by level |
| `checks/` | the project's own checks of what sign-off does not measure |
| `eco/` | functional ECOs after the freeze, as patches, and how they are built |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the review table, the protocol model |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, equivalence runs, versions |
