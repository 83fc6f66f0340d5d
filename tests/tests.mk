# TESTS
# make test is the continuous-integration entry. Each step is a target of its own, so that one can be
# rerun alone; tests/run_steps.sh runs them in order and reads signoff/pending.
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8

TEST_STEPS := test-function-rob_port test-function-rob_top test-mutants-rob_port test-mutants-rob_top \
    test-elastic-buffer test-buffer-depths test-benches test-deskew test-bus-timing test-lane-release \
    test-flow test-eco-rob_port check-selftest test-early-rob_port test-early-rob_top check-stage_slack-rob_port check-stage_slack-rob_top \
    check-floorplan-rob_port check-floorplan-rob_top check-vt_share check-latency check-scan_links check-gray_bus \
    check-clock_tree-rob_port check-four_state check-scan_shift check-scan_shift-rob_top equiv-rob_port equiv-rob_top

.PHONY: test $(TEST_STEPS)
test:
	tests/run_steps.sh $(TEST_STEPS)

# BENCH AND SPECIFICATION
test-function-rob_port:
	$(SIGNOFF) run signoff/rob_port.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci.rob_port
test-function-rob_top:
	$(SIGNOFF) run signoff/rob_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci.rob_top

# MUTANTS
test-mutants-rob_port:
	$(SIGNOFF) run signoff/rob_port.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci.rob_port.mutants
test-mutants-rob_top:
	$(SIGNOFF) run signoff/rob_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci.rob_top.mutants

# UNIT BENCH
test-elastic-buffer:
	EB_BUILD=$(abspath build/test/eb) sh tests/eb/run.sh

# BUFFER DEPTHS
test-buffer-depths:
	DEPTHS_BUILD=$(abspath build/test/depths) DEPTHS_ELABORATE='$(call elaborate,rob_port,files.f,EB_DEPTH=$$depth)' \
	    sh tests/eb/depths.sh

# DESKEW BENCH
# The partition's deskew bench runs at every supported buffer depth, on the RTL and on copies with a fault of the
# hunt written in, where it must fail.
DESKEW_DEPTHS := 16 8 4
.PHONY: test-deskew $(addprefix test-deskew-,$(DESKEW_DEPTHS))
test-deskew: $(addprefix test-deskew-,$(DESKEW_DEPTHS))
$(addprefix test-deskew-,$(DESKEW_DEPTHS)): test-deskew-%:
	DESKEW_BUILD=$(abspath build/test/deskew/depth$*) \
	    DESKEW_SIMULATE='$(call simulate,rob_port_deskew_tb,files.f,EB_DEPTH=$*)' sh tests/deskew/run.sh

# BENCHES ON THE SURVIVORS
# Each bench runs on the RTL and on a copy of the RTL with its survivor written in, where it must fail.
BENCH_NAMES := regs top_read framer port_resend eb_word port_lane_reset top_lane_reset
.PHONY: test-benches $(addprefix test-bench-,$(BENCH_NAMES))
test-benches: $(addprefix test-bench-,$(BENCH_NAMES))
$(addprefix test-bench-,$(BENCH_NAMES)): test-bench-%:
	BENCH_BUILD=$(abspath build/test/benches) BENCH_SIMULATE='$(call simulate,rob_$*_tb,files.f)' \
	    sh tests/mutants/benches.sh $*

# INTERFACE FIGURES
# The register bus's wait states, and the first word a lane writes after its reset, against the figures of the
# interface at the nominal clock periods.
FIGURES_BUILD := $(abspath build/test/figures)
LANE_RX_RTL := rtl/rob_pkg.sv rtl/rob_sync.sv rtl/rob_rst_sync.sv rtl/rob_clk_gate.sv rtl/rob_clk_mux.sv \
    rtl/rob_elastic_buffer.sv rtl/rob_lane_rx.sv

# $(call figure_bench,TOP,SOURCES,FOLDER): passes when no line says BENCH FAIL and the last BENCH line is a pass.
figure_bench = mkdir -p $(3) && printf '$(CURDIR)/%s\n' $(2) > $(3)/files.f && \
    { (cd $(3) && $(call simulate,$(1),files.f)) > $(3)/run.log 2>&1 && ! grep -q 'BENCH FAIL' $(3)/run.log && \
      grep '^BENCH' $(3)/run.log | tail -n 1 | grep -q '^BENCH PASS'; } \
    || { tail -20 $(3)/run.log; echo "$(1) failed, see $(3)/run.log"; exit 1; }

BUS_TIMING_SOURCES := $(wildcard sim/cells/*.sv) sim/fakeram7_256x256.sv $(TOP_RTL) tests/regs/rob_top_bus_tb.sv
LANE_RELEASE_SOURCES := $(wildcard sim/cells/*.sv) $(LANE_RX_RTL) tests/eb/rob_lane_release_tb.sv

.PHONY: test-bus-timing test-lane-release
test-bus-timing:
	$(call figure_bench,rob_top_bus_tb,$(BUS_TIMING_SOURCES),$(FIGURES_BUILD)/bus)
test-lane-release:
	$(call figure_bench,rob_lane_release_tb,$(LANE_RELEASE_SOURCES),$(FIGURES_BUILD)/lane)

# SURVIVING MUTANTS
# Formal runs on the units of the survivors that no bench catches, each on a copy of the RTL with the mutant
# written in. They record why the survivors stand and are not part of make test, since the buffer's proof
# takes up to half an hour.
.PHONY: test-survivors test-survivor-framer test-survivor-buffer
test-survivors: test-survivor-framer test-survivor-buffer
test-survivor-framer:
	SURVIVOR_BUILD=$(abspath build/test/survivors) sh tests/mutants/run.sh framer
test-survivor-buffer:
	SURVIVOR_BUILD=$(abspath build/test/survivors) sh tests/mutants/run.sh buffer

# FLOW AT FULL SIZE
# Both levels through detailed routing, and the partition's views. The top is routed past its setup gate
# so that router violations are seen while its setup is still open; check-stage_slack judges the slack.
test-flow: rob_port-finish rob_port-views
	$(MAKE) rob_top-route ROUTE_SETUP_GATE=1000

# ECO STAGE
# The routed partition, with the logic of its worst setup paths on slower cells and its worst hold paths
# on faster ones, goes through the ECO stage in a folder of its own, which must mend hold and route clean.
ECO_TEST := build/test/eco/rob_port
test-eco-rob_port: rob_port-route
	rm -rf $(ECO_TEST) && mkdir -p $(ECO_TEST)
	PORT_BUILD=$(ECO_TEST) ECO_TEST_ROUTE=$(PORT_BUILD) ECO_TEST_BUILD=$(ECO_TEST) \
	    $(call layout,tests/eco/slow_paths.tcl,$(ECO_TEST)/slow_paths.log)
	PORT_BUILD=$(ECO_TEST) SPEF_LEVEL=rob_port SPEF_STAGE=route $(call layout,flow/common/spef.tcl,$(ECO_TEST)/route_spef.log)
	PORT_BUILD=$(ECO_TEST) $(call layout,flow/rob_port/eco.tcl,$(ECO_TEST)/eco.log)
	$(CHECK_PYTHON) checks/eco_repair.py $(ECO_TEST)/reports/eco.rpt

# CONSTRAINTS ON THE LAYOUT
test-early-rob_port: rob_port-finish
	$(SIGNOFF) run signoff/rob_port.toml --early $(call latest_def,rob_port) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/ci.rob_port.early
test-early-rob_top: rob_top-route
	$(SIGNOFF) run signoff/rob_top.toml --early $(call latest_def,rob_top) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/ci.rob_top.early

# FULL SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, partition first, and the
# project's own checks on the final layouts. One level at a time, since each run takes much memory.
.PHONY: signoff signoff-rob_port signoff-rob_top signoff-checks
signoff: signoff-rob_port signoff-rob_top signoff-checks
signoff-rob_port: rob_port-finish rob_port-views
	$(SIGNOFF) run signoff/rob_port.toml -j $(SIGNOFF_JOBS)
signoff-rob_top: signoff-rob_port rob_top-finish
	$(SIGNOFF) run signoff/rob_top.toml -j $(SIGNOFF_JOBS)
signoff-checks: signoff-rob_top
	tests/run_steps.sh check-floorplan-rob_port check-floorplan-rob_top check-gray_bus check-gray_bus-flat \
	    check-clock_tree-rob_port check-clock_tree-rob_top check-flat_timing check-latency \
	    check-vt_share check-four_state check-scan_shift check-scan_shift-rob_top equiv-rob_port equiv-rob_top \
	    check-cell_count-rob_top
