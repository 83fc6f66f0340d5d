# Corduroy-ROB

Corduroy-ROB is the die-to-die activation multicast and reorder block of a training accelerator die, built in
ASAP7 for a 1.475 GHz core clock. In the transmit direction it takes microbatch tensor chunks from the compute
fabric on a 512-bit AXI4-Stream and sends each chunk to the links in its replica map. In the receive direction it
deskews the eight lanes of each of eight links, checks every 64-byte flit against its CRC-32, puts the flits back in
sequence order per link in 16 SRAMs, and delivers them on two 512-bit AXI4-Stream egress ports. The block is
hardened as two levels: the port partition `rob_port`, placed eight times along the PHY edge, and the top
`rob_top` with the SRAMs, the scheduler, the read crossbar and the AHB-Lite register block.

![Routed rob_top](doc/images/rob_top_final.png)

*The routed `rob_top` (1,500 x 250 um), from `make rob_top-finish`: the eight partitions on the south edge, the
16 SRAMs above them in pairs around their bank channels, the logic band on top with the scheduler in the middle and
the register block at the east end. The routed partition is in `doc/images/rob_port_final.png`, the top's
placement in `doc/images/rob_top_place.png` and its global-route congestion in
`doc/images/rob_top_congestion.png`.*

**Status: not signed off.** The partition passes every sign-off check at its own level (run 010). The top is
routed with no router violations and streamed to a GDS. The whole sign-off command was run on it (run 011) and
judged the RTL, bench, gate-level runs, equivalence, coverage, mutants, power grid and power, and wrote its timing
reports, but the machine's out-of-memory killer stopped it twice before its layout checks (IR drop, DRC, LVS,
routing). The top's clock tree and a few boundary paths are open. The RTL is frozen (below). The layout figures come
from the flow at commit `63e0712` (runs 009 to 011), the bench, coverage and mutant figures from sign-off runs at
commit `40ea4cf`; each row names its run.

## Targets and results

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Core clock setup and hold, partition, both modes | met at SS and FF | +29.9 ps setup, +10.5 ps hold | sign-off, run 010 |
| Core clock setup and hold, top | met at SS and FF | -222.0 ps setup (func, SS), -24.5 ps hold (SS), -13.2 ps hold (FF) | sign-off timing reports, run 011 |
| Setup and hold of the flat design (nine netlists, extracted) | met | func: -115.8 ps setup (SS), -9.3 ps hold (SS), -4.9 ps hold (FF); shift: see open items | `make check-flat_timing`, run 011 |
| Ingress throughput | at least 1.0 flit per cycle | 1.000 | bench `test=workload`, run 011 |
| Egress throughput | at least 2.0 flits per cycle | 2.000 | bench `test=workload`, run 011 |
| Read latency, bank request register to egress register | at most 5 cycles | 5 for all 8 banks and both egresses | `make check-latency` on the routed top, run 011 |
| Core clock skew within the partition | at most 60 ps | passes | sign-off clocks, run 010 |
| Core clock skew within the top | at most 60 ps | 209 ps (506 to 715 ps at the registers) | clock tree stage, run 009 |
| Core insertion from the top root | at most 646 ps | 715 ps at the top's registers, about 670 ps at the partitions' | run 009 |
| Core skew across the hierarchy | at most 120 ps | not met (the top's own skew is 209 ps) | run 009 |
| Lane clock skew | at most 60 ps | passes in sign-off; 61.1 to 65.0 ps by `make check-clock_tree-rob_port` | run 010, listed open |
| Lane clock insertion from the partition pin | at most 380 ps | 146.4 to 149.7 ps | `make check-clock_tree-rob_port`, run 010 |
| Gray pointer bits, each | at most 600 ps | 145.3 to 215.5 ps | `make check-gray_bus` on the routed partition, run 010 |
| Gray bus arrival spread | at most 120 ps | 18.3 to 89.0 ps | `make check-gray_bus`, run 010 |
| SLVT share | at most 32% of cells | 4.5% partition, 27.1% top | `make check-vt_share` on the routed layouts, runs 009 and 010 |
| Partition utilization | 68% | 66.0% | sign-off placement, run 010 |
| Top bank channels | at most 12 um | 11.88 um | `make check-floorplan-rob_top`, run 009 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.64%; top not judged (sign-off ran out of memory) | sign-off ir, runs 010 and 011 |
| DRC and LVS | clean | partition clean; top not judged (sign-off ran out of memory), router check 0 violations | sign-off, runs 010 and 011 |
| Coverage | 90% of lines and branches | partition 99.4% and 99.2%; top 98.8% and 98.3% | sign-off coverage at commit `40ea4cf` |
| Mutants | 85% of 30, 70% of 20 in control | partition 100.0% and 90.0%; top 93.3% and 95.0% | sign-off mutants at commit `40ea4cf` |
| Scan chains shift | every chain of both levels | 24 top chains through 8 partitions, 131,239 flops | `make check-scan_shift-rob_top`, run 011 |

## RTL freeze

The RTL is frozen at commit `1f23022`. From here an RTL change needs a reason from a report, a review finding or a
failing test, and the run that gives it is named in its commit. The last change before the freeze (the partition
queues' assertions wait for eight cycles of reset, from the top's gate-level runs in run 011) touches only
simulation: synthesis gives the same netlists, so the layouts of commit `63e0712` stand for it.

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
  size `doc/protocol_model.rst` states.
- RTL of both levels at full size. The partition synthesizes to 38,666 cells at `EB_DEPTH` 16 against the plan's
  36,000. The top synthesizes to about 83,800 cells against the plan's 38,000, mostly the register block, the
  bitmap, the gather stages and the egress buffers.
- The testbench's twelve runs pass on the RTL. They passed on the partition's netlists (gate-level runs, 24 of 24)
  at commit `1f23022`, and the gate-level runs have not been repeated since the bench gained its wait-state, hunt
  and lane-cut checks.
- The partition at its own level: every sign-off check passes (run 010). Its slow timing view agrees with its
  own timing within 1 ps on every arc (run 009).
- Both levels through scan, clock trees, detailed routing and GDS. The top routes with no router violation on the
  250 um die (run 009), and its routed netlist is equivalent to the RTL.
- The project's checks on the routed design: floorplan, threshold mix, read latency, Gray buses, scan shift through
  all chains of both levels, flat timing across the hierarchy and clock trees (figures above).

Open (each stands in `signoff/pending` where CI meets it):

- The top's core clock tree: 209 ps of skew and 715 ps of insertion, against 60 and 646 ps. The tree is built as
  one balanced tree from the mux at the north edge over a 1,500 um die; it needs a trunk of its own (run 009).
- The top's setup after routing, -238.5 ps on the partitions' core chain links (`u_portP/scan_out[10]` to
  `scan_in[11]`): a half-cycle path from the chain-end lockup latch that carries nothing in functional mode. The
  functional SDC exempts the links out of the lanes but not those between the core chains.
- The top's hold, -18.0 ps (SS) and -8.4 ps (FF) on the PHY's `tx_ready` inputs into the partitions, whose clock
  pins are reached 20 ps before the top's reference register.
- The top's own logic at placement: -126.4 ps worst against the aim of -34 ps, on the announcement link into the
  scheduler and the egress ready inputs, both long buffered wires (run 009). A third announcement stage and a
  registered credit return would remove them; both are RTL changes that now need this report as their reason.
- Flat timing in shift mode fails by up to 1.5 ns of hold inside the partitions: the lane side gets `test_clk`
  through each partition's test clock pin at about 170 ps, the core side through the top's core mux and tree at
  about 1 ns. Most of those ends are data pins that the scan enable deselects, which the cell models do not
  condition; the test clock distribution at the top is not built yet.
- The flat timing check also fails on two of its own inputs: the functional SDC's chain-link exceptions end at
  partition pins, which are not endpoints in a flat netlist, and 17,271 drivers in the top's SPEF have no
  parasitics.
- The project's clock tree check at the top counts each partition's clock pins as registers of every clock, so its
  top-level lane and partition items are not meaningful yet; the top's figures above come from the tree stage.
- Five mutants survive: of the top's draw a write-queue entry condition, the register read stage and one
  elastic-buffer write gate, and of the partition's another elastic-buffer write gate and the framer's
  resend-slot flag. The plan (section Surviving mutants) gives for each why no test at the ports can see it
  within the specification. The bus side's link state after a fabric reset and the partition's three other
  survivors are now caught.
- Lane clock skew by the project's own check (61.1 to 65.0 ps against 60 ps on estimated parasitics), where
  sign-off passes on extracted wires.
- The top's layout checks in sign-off (IR drop, DRC, LVS, routing, placement, crossings, SDC audits): the sign-off
  process needs about 31 GB on the routed top, and its IR run another 17 GB, more than the machine's 47 GB. They
  stand in `signoff/pending` as `tool:` rows; the router's own check and the project's checks stand in.

## Building and testing

The required tools are the installed sign-off command `signoff`, which is the project's sign-off and is named in
`signoff/*.toml`, and the flow's tools named in `tools/README.rst`, with the ASAP7 kit of `$FLOW_HOME`. Everything
that names a tool lives in `tools/`.

```
make test            # the CI entry: bench, unit bench, flow, early sign-off, own checks, equivalence
make place           # both levels to placement
make rob_port-finish # the partition to GDS, then make rob_port-views for the top's views
make model           # the Murphi models of the link protocol and the scheduler (outside CI)
make signoff         # every level from a clean checkout to GDS, then the sign-off command and own checks
```

`make test` runs the steps in `tests/tests.mk` and ends with a line of passed and failed steps. A step that fails
and is listed in `signoff/pending` counts as open. `.ci/run` runs it on a clean checkout. CI now takes both levels
through detailed routing. On this machine, in a clean checkout run in pieces, the flow step took about 25
minutes and the top's early sign-off reading of its routed layout 58 minutes; the steps add up to about two
hours.
A whole `make signoff` of the top needs more memory than this machine's 47 GB (run 011).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the top-level testbench and reference model, the elastic-buffer unit bench, check inputs |
| `sim/` | simulation models of the SRAM and of the kit cells behind the wrappers |
| `model/` | Murphi models of the link protocol and the scheduler pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and finish scripts, by level |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the review table, the protocol model |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, equivalence runs, versions |
