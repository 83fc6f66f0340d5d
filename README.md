# Corduroy-ROB

Corduroy-ROB is the die-to-die activation multicast and reorder block of a training accelerator die, built in
ASAP7 for a 1.475 GHz core clock. In the transmit direction it takes microbatch tensor chunks from the compute
fabric on a 512-bit AXI4-Stream and sends each chunk to the links in its replica map. In the receive direction it
deskews the eight lanes of each of eight links, checks every 64-byte flit against its CRC-32, puts the flits back in
sequence order per link in 16 SRAMs, and delivers them on two 512-bit AXI4-Stream egress ports. The block is
hardened as two levels: the port partition `rob_port`, placed eight times along the PHY edge, and the top
`rob_top` with the SRAMs, the scheduler, the read crossbar and the AHB-Lite register block.

![Routed rob_top](doc/images/rob_top_final.png)

*The routed `rob_top` (1,500 x 250 um) of run 030, drawn by `make rob_top-finish` and scaled to 1,600 pixels by
`make images`: the eight partitions on the PHY strip at the south edge, the 16 SRAMs above them in pairs around
their bank channels, the logic band on top with the scheduler in the middle and the register block at the east
end. The routed partition (run 022) is in `doc/images/rob_port_final.png`, and run 030's top placement and
global-route congestion in `doc/images/rob_top_place.png` and `doc/images/rob_top_congestion.png`. The
full-size pictures stay in `build/*/reports/`.*

**Status: not signed off.** The partition passes every sign-off check at its own level: run 027 is run 022's
layout signed off at commit `9d32a6b` (SIGNOFF PASS, 27 checks, written to `runs/signoff.csv`). The top is not
signed off. Its latest layout, run 030 at commit `a9ad5fb`, has a buffer and a short wire at every PHY port,
and sign-off's slack, parasitics and port buffer items pass on it in both modes at every corner (functional
setup +2.3 ps at SS, hold +5.0 ps at FF). Sign-off's crossings check passed on run 029, the same flow without the
strip. Open at the top: two slew misses, the core tree's skew (77.2 ps at SS) and insertion (665.0 ps), flat
shift timing, the whole sign-off run, the layout decks, IR, power and clocks readings, and the cell count. Each row below names the run of its figure.

## Targets and results

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Placed setup of each level, slow corner, with scan, gates, 5% OCV and uncertainty | no worse than -34 ps | partition met; top -32.9 ps (TNS -102.7 ps) once the fences come down after placement (run 028); -108.0 ps in run 019 | flow placement stage, runs 018 and 028 |
| Core clock setup and hold, partition, both modes | met at SS and FF | met: setup +34.3 ps, hold +9.7 ps | sign-off slack, run 027 |
| Core clock setup and hold, top, after routing | met at SS and FF | met in both modes at every corner: functional setup +2.3 ps (SS), hold +5.0 ps (FF); shift setup +75.3 ps at `scan_out`, hold +5.0 ps | sign-off slack, run 030 |
| Router violations, top | none | router's final check: 0 on runs 029 and 030 (the open checker reads 79 and 89 markers after the rules stage); sign-off routing: 0 violations, 0 opens, 0 shorts on run 020 | final check, runs 029 and 030; sign-off routing, run 021 |
| Ingress throughput | at least 1.0 flit per cycle | 1.000 | bench `test=workload`, sign-off bench, run 018 |
| Egress throughput | at least 2.0 flits per cycle | 2.000 | bench `test=workload`, sign-off bench, run 018 |
| Read latency, bank request register to egress register | at most 5 cycles | 5 for all 8 banks and both egresses | hand-off latency report on the top of run 019 |
| Core clock skew within the partition | at most 60 ps | 19.7 ps (SS), 13.3 ps (FF) on extracted wires; sign-off clocks pass | `make check-clock_tree-rob_port`, run 022 |
| Core clock skew within the top | at most 60 ps | 77.2 ps (SS), 53.4 ps (FF) on extracted wires; 74.7 ps (SS) in run 029, 82.1 ps in run 023 | `make check-clock_tree-rob_top`, run 030 |
| Core clock skew across the hierarchy | at most 120 ps | 77.2 ps (SS), 91,986 registers | `make check-clock_tree-rob_top`, run 030 |
| Core insertion from the top root | at most 646 ps | 665.0 ps to the latest register (SS, extracted), the replicator's slot flops behind their stream gate delays; partitions' registers 587.9 to 637.4 ps; 632.7 ps in run 023 | `make check-clock_tree-rob_top`, run 030 |
| Lane clock skew | at most 60 ps | 40.7 to 43.4 ps (SS), 30.9 to 34.1 ps (FF) on extracted wires; sign-off clocks pass | `make check-clock_tree-rob_port`, run 022 |
| Lane clock insertion from the partition pin | at most 380 ps | 126.3 ps at most (SS) | `make check-clock_tree-rob_port`, run 022 |
| Gray pointer bits, each | at most 600 ps | 123.7 to 208.4 ps (SS), 56.1 to 92.9 ps (FF) | hand-off Gray report, run 019 |
| Gray bus arrival spread | at most 120 ps | 28.5 to 80.7 ps (SS) | hand-off Gray report, run 019 |
| SLVT share | at most 32% of cells | partition 6.4% (run 022); top 26.5% of 178,074 cells (run 030 final) | `make check-vt_share`, run 030 |
| Partition utilization | 68% | 65.7% | sign-off placement, run 027 |
| Top bank channels | at most 12 um | 11.88 um | `make check-floorplan-rob_top`, run 013 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.50%; top not read | sign-off ir, run 027 |
| DRC and LVS | clean | partition clean; top not read | sign-off, run 027 |
| Coverage | 90% of lines and branches | partition 100% and 100% (run 027); top 98.9% and 98.3% | sign-off coverage, run 027 and commit `40ea4cf` |
| Mutants | 85% of 30, 70% of 20 in control | 100.0% and 100.0% at both levels with the survivor benches (partition 95 and 99, top 28 and 101 are caught); by the design's own bench alone, partition 100.0% and 90.0%, top 93.3% and 95.0% | sign-off mutants at commit `4d70f4d` |
| Scan chains shift | every chain of both levels | 24 top chains through 8 partitions, 131,951 flops | `make check-scan_shift-rob_top`, run 013 |
| Cells at the top | about 110,000 placed, without taps and fill | 178,074 (79,880 synthesized, 40,410 design repair, 42,320 setup repair, 7,045 hold, 2,444 tree, 4,752 PHY strip buffers, 1,223 scan and other); 6.6 million fillers | `make check-cell_count-rob_top`, run 030 |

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

| Level | Outline | Derivation |
|---|---|---|
| `rob_port` | 178.0 x 70.47 um (12,542.5 um2) | 1.3 times the synthesized cell area over 0.68, on the 3,296-site width under each PHY; it ends at 65.4% after scan, trees and repair (run 018) |
| `rob_top` | 1,500 x 250 um (0.375 mm2) | eight partitions with 10 um channels in a row, a 27.0 um strip, the 84 um SRAMs and a 68.5 um band; 215 um did not route (runs 006, 008 and 009) |

The die is the top's outline, 1,500 x 250 um.

## Closed and open

Closed:

- Specification, interface and integration notes in `doc/`, with the review table (R1 to R14, C1 to C6, two
  cases found since, and K1 to K5 of the closure plan).
- Murphi models of the link protocol and the scheduler pipeline (`make model`): no error, liveness proved, at the
  size `doc/protocol_model.rst` states; the pipeline model at 847,288 states with three announcement stages.
- RTL of both levels at full size. The partition synthesizes to 37,386 cells at `EB_DEPTH` 16 against the plan's
  36,000 (run 018); the plan's estimate is corrected to that count, and `EB_DEPTH` stays at 16 for the frozen
  outline. The top synthesizes to about 83,800 cells against the plan's 38,000, mostly the register block, the
  bitmap, the gather stages and the egress buffers.
- The testbench's twelve runs pass on the RTL (17.9 to 18.4 s of simulator time in all).
- The `registers` run with seeds 9 and 11. The bench judged a flit's window when its word 1 arrived, after it had
  marked port 5 disabled, where the block may still send word 1 of a flit begun before. It now judges the window as
  it stood when word 0 left, and both seeds run in an extra bench of both sign-off configurations.
- The partition at its own level: every sign-off check passes (runs 010, 015, 018 and 027).
- The `tx_ready` window at the top: the clock-gated PHY word register, signed off in the partition (run 018),
  meets at the top (runs 019 and 020, and sign-off's slack reading of run 019).
- Both levels through scan, clock trees, detailed routing, the timing ECO stage and GDS (runs 018 and 020).
- Routing rules at the top: the faults that sign-off found came from the detailed route itself, not from
  extraction or repair (456 by the open router's checker before and after, run 019), and the router's own check
  passed them. The rules stage routes the marked nets again, and sign-off's routing check passes on the result
  (run 021). The bare checker still reads 121; it also reads 148 on the partition, which sign-off passes, so it is a
  reading (`make check-route_rules-rob_top`) and not a test step.
- Every switching top port but the PHY's has a buffer at its pin (run 019; sign-off's port buffer item lists only
  PHY ports since).
- Hand-off views of both levels (`make handoff`), each checked against its level: the partition's models match its
  own timing within 1.6 ps; the top's within 0.8 ps. Its check failed on M9 supply shapes 9 nm past the die's
  south edge (run 019); the grid stage now cuts straps and supply pins back to the die, and the top's views of
  run 030 pass every item (1,104 arcs within 3 ps at each corner, largest 0.88 ps; outline, size, pins and SDC
  reasons pass). The partition's views are those of run 022.
- Lane clock skew (run 022): the lane trees' gated branches go to SLVT after the core tree, 40.7 to 43.4 ps at SS
  on extracted wires against 58.8 to 63.3 ps, and `make check-clock_tree-rob_port` passes.
- The replicator's slot gates no longer take `ing_tvalid` (commit `fee7ae1`), and the stream gates are
  low-threshold ICGs with a clock delay where their flops are early (run 023).
- The functional ECO flow for the partition: an empty ECO rebuilds the frozen layout exactly (`eco/`).
- Top setup in the flow: the fences that kept repair buffers out of the east end are taken down after placement
  (run 028, the 160-buffer chain behind `fab_rst_n` is gone), and the ECO stage reads the functional constraints
  cleanly after the shift ones (run 029). Run 030 meets setup and hold in its final report.
- Shift mode at the top: the fabric tree is delayed to the core tree's mean arrival, so both trees meet under
  `test_clk` (run 029: 7 buffers, 478.7 to 654.6 ps against 649.5 ps). Sign-off's slack reading of run 029
  passes shift mode at every corner, `scan_out` included.
- Sign-off's crossings check at the top passes on run 029 (all ten items).
- The four surviving mutants: benches that drive the whole partition or top catch each of them in sign-off's
  draw (`make test-benches`, and the extra benches of both configurations); the plan's section Surviving mutants
  lists them.
- PHY ports of the top: each has a buffer in a 2.16 um strip under its partition and a short wire to the die
  edge (run 030). Sign-off's port buffer and parasitics items pass on run 030.
- Sign-off's slack at the top: both modes at every corner pass on run 030.
- The project's checks on the routed layouts: floorplan, threshold mix, read latency, scan links, Gray buses,
  four-state simulation, scan shift through all chains and the self-test. `make check-cell_count-rob_top` tables
  the top's cells by the repair step and stage that added them and by net group.

Open (each stands in `signoff/pending` where CI meets it):

- The top's core clock tree has no trunk. Skew among the top's registers is 77.2 ps at SS (53.4 ps at FF)
  against 60 ps, and the latest register is 665.0 ps from the root against 646 ps (run 030): the replicator's
  slot flops behind their stream gate delays, while the egress select flops come earliest. The plan's trunk
  (run 017, not merged) took 67 to 83 ps a stage against 58.
- Slew at the top: sign-off's electrical check on run 030 finds two pins over 0.32 ns at SS (`load_slew262136/A`
  0.359 ns, `rebuffer199826/A` 0.334 ns). The ECO stage repairs timing only.
- Cells at the top: 178,074 without taps and fill, against a budget of about 110,000 (run 030). Design and setup
  repair add about 83,000, mostly slew buffers at placement and rebuffering at the route stage. Hold cells fell to
  7,045, within the plan's 7,000 budget give or take. The rows hold about 13% cells, so the 6.6 million fillers
  stay unless the rows or the placement density change.
- One whole sign-off run of the top has not been made. Group readings took up to 20.6 GB and 78 minutes for
  slack, electrical, parasitics and crossings together (run 029), and 30.5 GB for routing (run 021); the clocks
  group has never ended on the top. At `-j 1` the groups would take longer than a session here.
- The routing rules stage converges (run 030: 499, 135, 110 and 93 markers, 89 left), and the router's own
  check reads 0; sign-off's routing check was last read on run 020 (pass).
- Flat timing on run 030 (`make check-flat_timing`): functional mode passes at both corners, but shift mode
  fails flat where sign-off's reading by the partition views passed: the receive inputs into the lane capture
  flops miss hold by up to 272.9 ps (SS) and 108.3 ps (FF), 3,623 ends, and partition 4's `scan_out` path misses
  setup by 98.8 ps. The views are written in functional mode and lack these shift arcs; not traced further.
- Gate-level runs: the partition's final netlist passes sign-off's gatesim, 24 of 24 (run 027); the top's final
  netlist was not run again.
- The top's sign-off checks that fail or were not reached, in the readings below.

## Sign-off readings of the top

One whole sign-off of the top has not been run, because its groups took up to 33 GB each and the whole run more
than this machine's 47 GB (run 011). The groups below were read one process at a time
(`signoff run signoff/rob_top.toml --only ...`).

| Check | Verdict | Reading |
|---|---|---|
| lock, design, bench, coverage, mutants | pass | CI steps `test-function-rob_top` and `test-mutants-rob_top` |
| corners | pass | run 020 (and run 013): slow corner at maximum RC and fast at minimum, as claimed |
| slack | pass | run 030: both modes at every corner (functional setup +2.3 ps at SS, hold +5.0 ps at FF; shift hold +5.0 ps) |
| parasitics | pass | run 030: every loaded net annotated at SS, TT and FF, the PHY nets through their strip wires |
| electrical | open | run 030: port buffers and capacitance pass; slew misses on two pins at SS (0.359 and 0.334 ns against 0.32), one at TT and FF |
| clocks | not read | not read on runs 019 or 020; the run 013 reading had not ended after three hours |
| routing, antenna | pass (routing) | run 020 read alone as run 021: 0 violations, opens or shorts, 77 minutes and 30.5 GB; antenna has no rules in the kit |
| ir, drc, lvs | not read | the partition's pass (run 018) |
| placement, grid, size, structure, macros | pass | run 020 |
| crossings | pass | run 029: all ten items, the access words now loaded on the request synchronizer's enable |
| power, levels | not read | |
| sdc, constrained, exceptions | pass (early) | CI's early reading of the routed DEF (`test-early-rob_top`) |

## Building and testing

The required tools are the installed sign-off command `signoff`, which is the project's sign-off and is named in
`signoff/*.toml`, and the flow's tools named in `tools/README.rst`, with the ASAP7 kit of `$FLOW_HOME`. Everything
that names a tool lives in `tools/`.

```
make test            # the CI entry: bench, unit bench, flow, early sign-off, own checks, equivalence
make place           # both levels to placement
make rob_top-finish  # the top to GDS, through the timing ECO and routing rules stages (rob_top-eco, rob_top-rules)
make rob_port-finish # the partition to GDS, through the timing ECO stage (rob_port-eco), then make rob_port-views
make eco-rob_port ECO=NAME   # a functional ECO, eco/NAME.patch, on the frozen routed partition (eco/README.rst)
make images          # doc/images from the flow's layout pictures, 1,600 pixels wide
make model           # the Murphi models of the link protocol and the scheduler (outside CI)
make handoff         # both levels' views for chip integration into build/handoff, each level checked
make handoff-reports # Gray buses, clock trees and read latency of the final layouts, into build/handoff/reports
make signoff         # every level from a clean checkout to GDS, then the sign-off command and own checks
```

`make test` runs the steps in `tests/tests.mk` and ends with a line of passed and failed steps. A step that fails
and is listed in `signoff/pending` counts as open. `.ci/run` runs it on a clean checkout, at 8 threads, the count of
the recorded runs, so that CI repeats their layouts exactly. The stop checks of commit `906a573` passed
`.ci/run` on a clean checkout in 127 minutes, over the 120 minutes that closure allows. Since then the top's flow
(placement, tree, ECO, rules and finish stages), the floorplan check and the survivor benches (`make
test-benches`, and extra benches in both mutant steps) have changed. On the layouts of runs 029 and 030 the stage
slack, threshold mix, floorplan, read latency and cell count checks were run one by one and pass; the survivor
benches and both levels' mutant and coverage steps pass on the RTL. The other CI steps were not rerun this round,
and `.ci/run` was not run on a clean checkout of the latest commit. A whole `make signoff` of the top needs more
memory and time than this machine gives one session (run 029's reading of four timing groups alone took 78
minutes).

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
