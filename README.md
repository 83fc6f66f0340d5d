# Corduroy-ROB

Corduroy-ROB is the die-to-die activation multicast and reorder block of a training accelerator die, built in
ASAP7 for a 1.475 GHz core clock. In the transmit direction it takes microbatch tensor chunks from the compute
fabric on a 512-bit AXI4-Stream and sends each chunk to the links in its replica map. In the receive direction it
deskews the eight lanes of each of eight links, checks every 64-byte flit against its CRC-32, puts the flits back in
sequence order per link in 16 SRAMs, and delivers them on two 512-bit AXI4-Stream egress ports. The block is
hardened as two levels: the port partition `rob_port`, placed eight times along the PHY edge, and the top
`rob_top` with the SRAMs, the scheduler, the read crossbar and the AHB-Lite register block.

![Routed rob_top](doc/images/rob_top_final.png)

*The routed `rob_top` (1,500 x 250 um) of run 013, drawn by `make rob_top-finish` and scaled to 1,600 pixels by
`make images`: the eight partitions on the south edge, the 16 SRAMs above them in pairs around their bank
channels, the logic band on top with the scheduler in the middle and the register block at the east end. The
routed partition of commit `f7d05ea` is in `doc/images/rob_port_final.png`, the top's placement in
`doc/images/rob_top_place.png` and its global-route congestion in `doc/images/rob_top_congestion.png`. The
full-size pictures stay in `build/*/reports/`.*

**Status: not signed off.** The partition passes every sign-off check at its own level (run 010, read again at
commit `12d825d` as run 015). The top reaches placement within the period (-2.5 ps, run 013) and is routed with no
violation by the flow's own check, hold met at both corners, and setup open by 56.4 ps on the PHY's `tx_ready`
inputs alone, but sign-off's routing check finds wiring faults that the flow's check does not report. Its clock
tree is open against the specification's skew and insertion targets. The layout figures come from the flow at commit
`d777482` (runs 013 and 015, which repeat it exactly at 8 threads); each row names its run.

## Targets and results

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Placed setup of each level, slow corner, with scan, gates, 5% OCV and uncertainty | no worse than -34 ps | partition met; top -2.5 ps (TNS -2.5 ps) | flow placement stage, runs 010 and 013 |
| Core clock setup and hold, partition, both modes | met at SS and FF | met | sign-off slack, run 015 |
| Core clock setup and hold, top, after routing | met at SS and FF | -56.4 ps setup (SS, TNS -568.5 ps, only `tx_ready`); hold +11.7 ps (SS), +10.0 ps (FF) | flow final stage, run 013 |
| Router violations, top | none | 0 by the flow's own check; sign-off's routing check finds 419 faults on the part of the die it had read | flow detailed routing and sign-off routing, run 013 |
| Ingress throughput | at least 1.0 flit per cycle | 1.000 | bench `test=workload`, sign-off bench at commit `12d825d` |
| Egress throughput | at least 2.0 flits per cycle | 2.000 | bench `test=workload`, sign-off bench at commit `12d825d` |
| Read latency, bank request register to egress register | at most 5 cycles | 5 for all 8 banks and both egresses | `make check-latency` on the routed top, run 013 |
| Core clock skew within the partition | at most 60 ps | passes | sign-off clocks, run 015 |
| Core clock skew within the top | at most 60 ps | 74.3 ps (630.4 to 704.7 ps at the registers, estimated wires, SS); 75.2 ps (SS) and 67.2 ps (FF) on extracted wires | clock tree stage, run 013; `make check-clock_tree-rob_top` on run 013's top with the partition of commit `f7d05ea` |
| Core clock skew across the hierarchy | at most 120 ps | 80.8 ps (SS), 67.2 ps (FF) | `make check-clock_tree-rob_top`, the same layouts |
| Core insertion from the top root | at most 646 ps | 704.7 ps at the top's registers; 669.3 ps (SS) to the latest register of both levels on extracted wires | clock tree stage, run 013; `make check-clock_tree-rob_top`, the same layouts |
| Lane clock skew | at most 60 ps | passes in sign-off; 58.8 to 63.3 ps at SS (lanes 0, 3, 4 and 7 over) and 37.5 to 40.6 ps at FF by `make check-clock_tree-rob_port` on extracted wires | partition of commit `f7d05ea`, listed open |
| Lane clock insertion from the partition pin | at most 380 ps | 145.4 ps at most (SS) | `make check-clock_tree-rob_port`, partition of commit `f7d05ea` |
| Gray pointer bits, each | at most 600 ps | 145.3 to 215.5 ps | `make check-gray_bus` on the routed partition, run 010 |
| Gray bus arrival spread | at most 120 ps | 18.3 to 89.0 ps | `make check-gray_bus`, run 010 |
| SLVT share | at most 32% of cells | 4.5% partition, 19.8% top | `make check-vt_share` on the routed layouts, runs 010 and 013 |
| Partition utilization | 68% | 66.0% | sign-off placement, run 010 |
| Top bank channels | at most 12 um | 11.88 um | `make check-floorplan-rob_top`, run 013 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.64%; top: see open items | sign-off ir, run 010 |
| DRC and LVS | clean | partition clean; top: see open items | sign-off, run 010 |
| Coverage | 90% of lines and branches | partition 99.4% and 99.2%; top 98.9% and 98.3% | sign-off coverage at commit `40ea4cf` |
| Mutants | 85% of 30, 70% of 20 in control | partition 100.0% and 90.0%; top 96.7% and 95.0% | sign-off mutants at commit `aa43f9f` |
| Scan chains shift | every chain of both levels | 24 top chains through 8 partitions, 131,951 flops | `make check-scan_shift-rob_top`, run 013 |

## RTL freeze

The RTL was frozen at commit `1f23022`. Since then an RTL change needs a reason from a report, a review finding or
a failing test, and its commit names the run that gives it. Two have landed:

- Commit `8e57829`: a third announcement stage, a second column stage for the partition settings, a fourth status
  stage and a registered egress credit return, from the top's placement report of run 009 (-126.4 ps on its own
  logic, on wires with no stage where they end). The scheduler's pipeline model was rerun with both changes.
- Commit `cc04fbe`: one clock gate per 32-bit slice of each ingress slot and egress head, in place of one gate for
  the whole slot, from the routed reports of run 012 (gate enables -87 and -60 ps).

A third change, a clock-gated PHY word register in the partition, closes the `tx_ready` window at the top but moves
the top's tree against three other interfaces; it is recorded in run 014 and not merged. It waits for a top tree
that holds its port budgets.

| Level | Outline | Derivation |
|---|---|---|
| `rob_port` | 178.0 x 70.47 um (12,542.5 um2) | 1.3 times the synthesized cell area over 0.68, on the 3,296-site width under each PHY; it ends at 66.0% after scan, trees and repair (run 010) |
| `rob_top` | 1,500 x 250 um (0.375 mm2) | eight partitions with 10 um channels in a row, a 27.0 um strip, the 84 um SRAMs and a 68.5 um band; 215 um did not route (runs 006, 008 and 009) |

The die is the top's outline, 1,500 x 250 um.

## Closed and open

Closed:

- Specification, interface and integration notes in `doc/`, with the review table (R1 to R14, C1 to C6, and two
  cases found since).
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
- The partition at its own level: every sign-off check passes (runs 010 and 015).
- Placement of both levels within the period at the slow corner (runs 010 and 013).
- Both levels through scan, clock trees, detailed routing and GDS. The top routes with no violation by the flow's
  own check and meets hold at both corners (run 013), and its routed netlist is equivalent to the RTL.
- The project's checks on the routed top of run 013: floorplan, threshold mix, read latency, scan links, Gray
  buses, four-state simulation, scan shift through all chains and the self-test. `make check-cell_count-rob_top`
  tables its cells by the repair step and stage that added them and by net group.

Open (each stands in `signoff/pending` where CI meets it):

- The top's setup after routing, -56.4 ps on the PHY's `tx_ready` inputs into the partitions (run 013). The
  partition pin asks 166.8 ps of setup and 61.8 ps of hold at the slow corner, behind a buffer tree over the 260 load
  mux selects of the PHY word register; with the input budget's 285 ps window and 5% derate on both clock paths it
  does not fit. The clock-gated word register of run 014 brings the pin to 51.1 and 16.2 ps.
- The top's core clock tree: 74.3 ps of skew and 704.7 ps of insertion at its registers, against 60 and 646 ps
  (run 013). On extracted wires through the hierarchy, with the partition of commit `f7d05ea`, the top's
  registers see 75.2 ps of skew at SS and 67.2 ps at FF, and the latest register of both levels 669.3 ps at SS. It is one tree from the mux at the north edge over a 1,500 um die, and moves with every change of the
  partition's view (run 014). The plan's trunk to eight column taps (run 016, not merged) met 44.8 ps of skew at
  the tree stage, but routed its east half came 55 ps late (registers at 735.5 to 848.1 ps) and the top ended
  at -80.8 ps of setup and -18.0 ps of hold; its wires were not routed at the width of their rule.
- Flat timing across the hierarchy (`make check-flat_timing`, run 013's top with the partition of commit
  `f7d05ea`): in func mode setup misses by 30.3 ps at SS (TNS -550.7 ps, 44 ends, `ing_tvalid` into the
  replicator's slot clock gates) and hold by 0.2 ps at FF (one write-data input of bank 3's SRAM). Shift mode fails
  at both corners (setup -763.9 ps at SS behind the partitions' scan outputs, hold -1,453.5 ps), since the test
  clock distribution at the top is not built.
- Lane clock skew by the project's own check on extracted wires: 58.8 to 63.3 ps at SS against 60 ps, four lanes
  of eight over, where sign-off passes.
- Four mutants survive (sign-off mutants at commit `aa43f9f`): of the top's draw the register read stage and one
  elastic-buffer write gate, and of the partition's another elastic-buffer write gate and the reset value of the
  framer's resend-slot flag. None is proved equivalent. The plan (section Surviving mutants) gives each one's
  state, and which tests now catch the top's write-queue survivor and the partition's new word-register survivor.
- The gate-level runs have not been repeated since the bench gained those checks and the idle-word check during
  core reset (they passed 24 of 24 at commit `1f23022`).
- Sign-off's routing check finds end-of-line, spacing and minimum-width faults on the top's signal wires that the
  flow's own check after routing reports as none; the cause is not known yet.
- The top's own ports have no buffer at the pin, and in shift mode the test clock reaches the core tree over a
  repaired signal net of about 1.1 ns.
- The top's sign-off checks that fail or were not reached, in the readings below.

## Sign-off readings of the top

The whole sign-off of the top needs more memory than this machine's 47 GB (run 011), so it was read on the run 013
layout in groups of checks, one process at a time (`signoff run signoff/rob_top.toml --only ...`), at commit
`12d825d`. The function checks come from CI's steps on a clean checkout of the same commit.

| Check | Verdict | Reading |
|---|---|---|
| lock, design, bench, coverage, mutants | pass | CI steps `test-function-rob_top` and `test-mutants-rob_top` |
| corners | pass | slow corner at maximum RC and fast at minimum, as claimed |
| slack | open | func SS setup -55.5 ps on `tx_ready` (48 ends); functional hold met at every corner; shift mode fails (the test clock reaches the core tree over a repaired signal net of about 1.1 ns) |
| parasitics | open (`tool:`) | the 4,752 PHY nets, whose top pins lie on the partition pins with no wire, get no parasitics from extraction; every other net is annotated |
| electrical | fail | slew, capacitance and fanout pass; 5,017 ports have no buffer at the pin, 4,752 of them PHY ports on the partition pins (the partition's own port buffers are behind them) |
| clocks | not ended | the reading had not ended after more than three hours; by the tree stage's own figures the top's skew (74.3 ps) and insertion (704.7 ps) miss |
| routing, antenna | fail (partial) | on the strips read before the out-of-memory killer stopped it (84 minutes in, at 33 GB, with a bench run beside it), 419 faults on signal wires (end-of-line keep-out, spacing and minimum width, mostly M3 and M5) that the flow's own check after routing did not report; antenna has no rules in the kit |
| ir | not read | not started within this session |
| drc, lvs | not read | not started within this session |
| crossings, placement, macros, grid, power, levels | not read | placement and macros passed on the run 009 layout; crossings then failed on 207 crossings that have had entries since |
| sdc, constrained, exceptions | pass (early) | on the routed DEF in CI's early reading (`test-early-rob_top`); the final layout not yet read |

## Building and testing

The required tools are the installed sign-off command `signoff`, which is the project's sign-off and is named in
`signoff/*.toml`, and the flow's tools named in `tools/README.rst`, with the ASAP7 kit of `$FLOW_HOME`. Everything
that names a tool lives in `tools/`.

```
make test            # the CI entry: bench, unit bench, flow, early sign-off, own checks, equivalence
make place           # both levels to placement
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
the recorded runs, so that CI repeats their layouts exactly. On this machine a clean checkout of commit `12d825d`
passed `.ci/run` with an empty HOME in 94 minutes: 21 steps passed and the two pending steps stayed open. The flow
step (both levels through detailed routing) took 17 minutes and the top's early sign-off reading 56 minutes.
A whole `make signoff` of the top needs more memory than this machine's 47 GB (run 011).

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
