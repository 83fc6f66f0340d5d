# Corduroy-ROB

Corduroy-ROB is the die-to-die activation multicast and reorder block of a training accelerator die, built in
ASAP7 for a 1.475 GHz core clock. In the transmit direction it takes microbatch tensor chunks from the compute
fabric on a 512-bit AXI4-Stream and sends each chunk to the links in its replica map. In the receive direction it
deskews the eight lanes of each of eight links, checks every 64-byte flit against its CRC-32, puts the flits back in
sequence order per link in 16 SRAMs, and delivers them on two 512-bit AXI4-Stream egress ports. The block is
hardened as two levels: the port partition `rob_port`, placed eight times along the PHY edge, and the top
`rob_top` with the SRAMs, the scheduler, the read crossbar and the AHB-Lite register block.

![Routed rob_port partition](doc/images/rob_port_final.png)

*The routed `rob_port` partition (178.0 x 70.47 um), from `make rob_port-finish`. The eight lane regions sit at
their pins on the south edge (left), the transmit queue and framer at the transmit pins (right). The placed top is
in `doc/images/rob_top_place.png` and its global-route congestion in `doc/images/rob_top_congestion.png`.*

**Status: not signed off.** The partition passes every sign-off check at its own level. The top is placed,
clock-tree built and routed to a GDS, but its layout is not closed. The partition's figures come from the full
sign-off at commit `5d7a42c` (run 007), the top's from commit `36d0bbb` (runs 005 and 006), the bench figures from
commit `4903ccc`; each row names its run.

## Targets and results

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Core clock setup and hold, partition, both modes | met at SS and FF | +29.6 ps setup (SS), +9.6 ps hold (FF) | sign-off, run 007 |
| Core clock setup and hold, top | met at SS and FF | -469.5 ps setup (SS), +5.3 ps hold (FF), on a route with markers | runs 006 |
| Ingress throughput | at least 1.0 flit per cycle | 1.000 | bench `test=workload` |
| Egress throughput | at least 2.0 flits per cycle | 2.000 | bench `test=workload` |
| Read latency, bank request register to egress register | at most 5 cycles | 5 for all 8 banks and both egresses | `make check-latency` |
| Core clock skew within the partition | at most 60 ps | 21 ps (SS) | sign-off clocks, run 003 |
| Core clock skew within the top | at most 60 ps | about 100 ps (637 to 736 ps at the registers) | run 006 |
| Core insertion from the top root | at most 646 ps | about 700 ps at the partitions' flops | run 006 |
| Core skew across the hierarchy | at most 120 ps | not measured (flat timing needs a closed top) | |
| Lane clock skew | at most 60 ps | 53 to 58 ps (sign-off, SS); 61.0 to 65.5 ps by `make check-clock_tree` | run 003, listed open |
| Lane clock insertion from the partition pin | at most 380 ps | 73 to 132 ps (SS) | sign-off clocks, run 003 |
| Gray pointer bits, each | at most 600 ps | 145 to 210 ps | `make check-gray_bus` on the routed partition |
| Gray bus arrival spread | at most 120 ps | 18 to 84 ps | `make check-gray_bus` on the routed partition |
| SLVT share | at most 32% of cells | 3.0% partition, 10.1% top at placement | `make check-vt_share` |
| Partition utilization | 68% | 66.4% | sign-off placement, run 007 |
| Top bank channels | at most 12 um | 11.88 um | `make check-floorplan-rob_top` |
| Static IR drop | partition 1.0%, top 2.0% | partition passes; top not run | sign-off ir, run 007 |
| DRC and LVS | clean | partition clean; top not run | sign-off, run 007 |
| Coverage | 90% of lines and branches | partition 99.4% and 99.2% | sign-off coverage, run 007 |
| Mutants | 85% of 30, 70% of 20 in control | partition passes; top 28 of 30 (93%) and 18 of 20 (90%) | sign-off mutants, commit `ad0faa9` |

## Closed and open

Closed:

- Specification, interface and integration notes in `doc/`, with the review table (R1 to R14, C1 to C6, and two
  cases found since).
- Murphi models of the link protocol and the scheduler pipeline (`make model`): no error, liveness proved, at the
  size `doc/protocol_model.rst` states.
- RTL of both levels at full size. The partition synthesizes to 38,666 cells at `EB_DEPTH` 16 against the plan's
  36,000. The top synthesizes to about 82,000 cells against the plan's 38,000, mostly the register block, the
  bitmap, the gather stages and the egress buffers.
- The testbench's twelve runs pass on the RTL and on the partition's netlists (gate-level runs, 24 of 24).
- The partition at its own level: every sign-off check passes (run 007), and its figures are recorded in
  `runs/signoff.csv`. Equivalence of both levels' netlists to the RTL (`make equiv`).

Open (each stands in `signoff/pending` where CI meets it):

- The top's layout. Global routing is 39,579 tracks over in the strips between partitions 3 to 5 and their banks
  and in the logic band above them; the router stopped with 164,532 markers and setup misses by 470 ps. The
  floorplan has to give those strips more horizontal tracks before the top can close (run 006). A trial
  placement with the die 35 um taller (strip 27.0 um, band 68.5 um) took the overflow at placement from 183,228
  to 17,999 tracks with timing unchanged (run 008); the committed outline is still the 215 um one, and the
  taller die has not been taken through the clock tree or routing. Top clock skew,
  insertion and the cross-hierarchy figures follow from that.
- The top's own logic at placement: worst setup -88.6 ps against the aim of -34 ps, after two RTL timing passes;
  what remains is mostly where boundary and scheduler registers are placed.
- Four mutants of the top's draw still survive (a write-queue entry condition, the register read stage, the bus
  side's link state after a fabric reset and one elastic-buffer write gate); the score passes, and they want
  better tests.
- Lane clock skew by the project's own check (61.0 to 65.5 ps against 60 ps on estimated parasitics), where
  sign-off reads 53 to 58 ps.
- The top's full sign-off run, flat timing across the hierarchy and the top's IR drop have not been run. No RTL
  freeze is declared yet.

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
and is listed in `signoff/pending` counts as open. `.ci/run` runs it on a clean checkout; on this machine that
took about 90 minutes, of which the top's early sign-off reading on its clock-tree database takes about 50.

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
