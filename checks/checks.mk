# IMPLEMENTATION CHECKS
# Each check prints one line per item and ends with "CHECK <name> PASS" or "CHECK <name> FAIL".
CHECK_BUILD := build/checks
CHECK_PNR = $(PNR) -threads $(THREADS) -no_splash -exit
CHECK_PYTHON := python3

# INPUTS
# The latest layout of each level as DEF, the routed partition with its parasitics, and the netlists.
latest_def = $(firstword $(wildcard $(addprefix build/$(1)/,final.def eco.def route.def cts.def scan.def place.def)) \
    build/$(1)/floorplan.def)
PORT_CHECK_DEF ?= $(call latest_def,rob_port)
TOP_CHECK_DEF ?= $(call latest_def,rob_top)
PORT_FINAL_DEF ?= build/rob_port/final.def
PORT_SPEF ?= build/rob_port/final.spef
TOP_CHECK_NETLIST ?= $(firstword $(wildcard build/rob_top/final.v) build/rob_top/synth.v)
PORT_SCAN_NETLIST ?= $(firstword $(wildcard build/rob_port/final.v) $(CHECK_BUILD)/rob_port/stitched.v)
TOP_SCAN_NETLIST ?= $(firstword $(wildcard build/rob_top/final.v) $(CHECK_BUILD)/rob_top/stitched.v)

# Without a final netlist the top's chains are read from its newest stitched database, by time and not
# by stage, since a rerun leaves the later stages of the last run behind until it reaches them.
top_stitched_dbs = $(wildcard $(addprefix build/rob_top/,route.odb cts.odb scan.odb))
TOP_SCAN_DB ?= $(firstword $(if $(top_stitched_dbs),$(shell ls -t $(top_stitched_dbs))) build/rob_top/scan.odb)

# A flat top reads both final netlists. SPEF entries are FILE for the top and INSTANCE=FILE for each
# partition.
FLAT_NETLISTS ?= build/rob_top/final.v build/rob_port/final.v
FLAT_SPEF ?= build/rob_top/final.spef $(foreach port,0 1 2 3 4 5 6 7,u_port$(port)=build/rob_port/final.spef)

# Clocks are ideal on a layout without a tree.
clocks_of = $(if $(filter %/final.def %/route.def %/cts.def,$(1)),propagated,ideal)

.PHONY: check-floorplan check-floorplan-rob_port check-floorplan-rob_top check-vt_share check-gray_bus \
    check-gray_bus-flat check-clock_tree check-clock_tree-rob_port check-clock_tree-rob_top \
    check-flat_timing check-latency check-four_state check-scan_shift check-scan_shift-rob_top check-selftest

# FLOORPLAN AND SCAN TARGETS
check-floorplan: check-floorplan-rob_port check-floorplan-rob_top
check-floorplan-rob_port:
	CHECK_LEVEL=rob_port CHECK_DEF=$(PORT_CHECK_DEF) $(CHECK_PNR) checks/floorplan.tcl
check-floorplan-rob_top:
	CHECK_LEVEL=rob_top CHECK_DEF=$(TOP_CHECK_DEF) $(CHECK_PNR) checks/floorplan.tcl

# GRAY POINTER BUSES
check-gray_bus:
	CHECK_LEVEL=rob_port CHECK_DEF=$(PORT_CHECK_DEF) CHECK_CLOCKS=$(call clocks_of,$(PORT_CHECK_DEF)) \
	    $(CHECK_PNR) checks/gray_bus.tcl
check-gray_bus-flat:
	CHECK_LEVEL=rob_top CHECK_NETLIST='$(FLAT_NETLISTS)' CHECK_SPEF='$(FLAT_SPEF)' $(CHECK_PNR) checks/gray_bus.tcl

# CLOCK TREES
# On extracted wires at the slow and the fast corner, one session a corner. The partition is read from its
# routed DEF, and the top through the hierarchy, so that only registers count as sinks at both levels.
CLOCK_CORNERS := slow fast
# $(call each_corner,COMMAND) runs COMMAND with CHECK_CORNER set to each corner and fails as its worst run.
each_corner = status=0; for corner in $(CLOCK_CORNERS); do CHECK_CORNER=$$corner $(1) \
    || { code=$$?; [ $$code -gt $$status ] && status=$$code; }; done; exit $$status
check-clock_tree: check-clock_tree-rob_port check-clock_tree-rob_top
check-clock_tree-rob_port:
	$(call each_corner,CHECK_LEVEL=rob_port CHECK_DEF=$(PORT_FINAL_DEF) CHECK_SPEF=$(PORT_SPEF) \
	    $(CHECK_PNR) checks/clock_tree.tcl)
check-clock_tree-rob_top:
	$(call each_corner,CHECK_LEVEL=rob_top CHECK_NETLIST='$(FLAT_NETLISTS)' CHECK_SPEF='$(FLAT_SPEF)' \
	    $(CHECK_PNR) checks/clock_tree.tcl)

# FLAT TIMING
# Both modes at the slow and the fast corner over the top and its eight partitions in one netlist.
check-flat_timing:
	CHECK_LEVEL=rob_top CHECK_NETLIST='$(FLAT_NETLISTS)' CHECK_SPEF='$(FLAT_SPEF)' $(CHECK_PNR) checks/flat_timing.tcl

# READ LATENCY
check-latency:
	$(CHECK_PYTHON) checks/latency.py $(TOP_CHECK_NETLIST)

# PARTITION SCAN INPUTS
# Each partition scan_in reaches only scan inputs of flops enabled by scan_en, which is the proof behind
# the functional mode's exception on the partition chain links.
.PHONY: check-scan_links
check-scan_links:
	$(CHECK_PYTHON) checks/scan_links.py $(PORT_SCAN_NETLIST)

# FLOW STAGES
# Negative slack and router markers of each level's latest stage, as its summary reports them.
.PHONY: check-stage_slack-rob_port check-stage_slack-rob_top
check-stage_slack-rob_port:
	$(CHECK_PYTHON) checks/stage_slack.py rob_port
check-stage_slack-rob_top:
	$(CHECK_PYTHON) checks/stage_slack.py rob_top

# CELL ACCOUNTING
# Cells of the routed top by the step that added them, the stage that first holds them and their net
# group, from the synthesized netlist and the DEF of every stage.
.PHONY: check-cell_count-rob_top
check-cell_count-rob_top:
	$(CHECK_PYTHON) checks/cell_count.py $(TOP_BUILD) --lef $(TOP_LEFS) --report $(TOP_BUILD)/reports/cell_count.rpt

# THRESHOLD MIX
check-vt_share:
	$(CHECK_PYTHON) checks/vt_share.py $(PORT_CHECK_DEF)
	$(CHECK_PYTHON) checks/vt_share.py $(TOP_CHECK_DEF)

# SIMULATIONS
# The tool layer's simulate function gives the simulator's command for a top module and a file list.
FOUR_STATE_DIR := $(CHECK_BUILD)/four_state
SCAN_SHIFT_DIR := $(CHECK_BUILD)/scan_shift
SCAN_SHIFT_TOP_DIR := $(CHECK_BUILD)/scan_shift-rob_top
check-four_state:
	CHECK_SIMULATE='$(call simulate,rob_x_tb,$(FOUR_STATE_DIR)/files.f)' bash checks/four_state.sh $(FOUR_STATE_DIR)

$(CHECK_BUILD)/rob_port/stitched.v: $(PORT_CHECK_DEF)
	@mkdir -p $(@D)
	CHECK_LEVEL=rob_port CHECK_DEF=$< CHECK_NETLIST_OUT=$@ $(CHECK_PNR) checks/write_netlist.tcl > $@.log
check-scan_shift: $(PORT_SCAN_NETLIST)
	CHECK_SIMULATE='$(call simulate,rob_scan_tb,$(SCAN_SHIFT_DIR)/files.f)' \
	    bash checks/scan_shift.sh $(PORT_SCAN_NETLIST) $(SCAN_SHIFT_DIR)

# The top's DEF names the partition and SRAM masters, whose views the netlist writer does not read, so
# the top's netlist is written from its database.
$(CHECK_BUILD)/rob_top/stitched.v: $(TOP_SCAN_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(CHECK_PNR) $(@D)/write_netlist.tcl > $@.log \
	    || { echo "CHECK scan_shift FAIL cannot run: no netlist from $< (log $@.log)"; rm -f $@; exit 2; }
check-scan_shift-rob_top: $(TOP_SCAN_NETLIST) $(PORT_SCAN_NETLIST)
	CHECK_SIMULATE='$(call simulate,rob_top_scan_tb,$(SCAN_SHIFT_TOP_DIR)/files.f)' \
	    bash checks/scan_shift.sh $(TOP_SCAN_NETLIST) $(SCAN_SHIFT_TOP_DIR) $(PORT_SCAN_NETLIST)

# SELF-TEST
# Every check runs on a bad input and must fail on the item that the input breaks.
SELFTEST_DIR := $(CHECK_BUILD)/selftest
# The top's scan case cuts a chain in a copy of the top's netlist, so it needs both levels' netlists.
check-selftest: $(TOP_SCAN_NETLIST) $(PORT_SCAN_NETLIST)
	CHECK_PNR='$(CHECK_PNR)' CHECK_PYTHON='$(CHECK_PYTHON)' SELFTEST_DIR=$(SELFTEST_DIR) \
	FOUR_STATE_SIMULATE='$(call simulate,rob_x_tb,$(SELFTEST_DIR)/four_state/files.f)' \
	SCAN_SHIFT_SIMULATE='$(call simulate,rob_scan_tb,$(SELFTEST_DIR)/scan_shift/files.f)' \
	SCAN_SHIFT_TOP_SIMULATE='$(call simulate,rob_top_scan_tb,$(SELFTEST_DIR)/scan_shift_top/files.f)' \
	SCAN_SHIFT_TOP_NETLIST=$(TOP_SCAN_NETLIST) SCAN_SHIFT_PORT_NETLIST=$(PORT_SCAN_NETLIST) \
	    bash checks/selftest.sh

# ROUTING RULES
# The open router's checker on the routed DEF before fill, in strips, with the technology LEF's rules. The
# layout tool's own check reported none on run 019's top where this reading found the faults that sign-off
# reports. The bare reading is stricter than sign-off's, which passed the partition of run 018 where this
# one finds 148 markers, so it is a reading for the routing record and not a step of the tests.
ROUTE_RULES = CHECK_LEFS='$(2)' CHECK_DEF=$(1) CHECK_REPORT=$(3) openroad -no_splash -threads $(THREADS) -exit \
    flow/common/route_check.tcl > $(3).log 2>&1 || { grep -E '^(CHECK|route check)' $(3).log; \
    grep 'violation type' $(3) | sort | uniq -c; exit 1; }; grep '^CHECK' $(3).log
.PHONY: check-route_rules-rob_port check-route_rules-rob_top
check-route_rules-rob_port: $(PORT_BUILD)/eco.def
	$(call ROUTE_RULES,$<,,$(PORT_BUILD)/reports/route_rules.rpt)
check-route_rules-rob_top: $(TOP_BUILD)/eco.def
	$(call ROUTE_RULES,$<,$(TOP_MACRO_LEFS),$(TOP_BUILD)/reports/route_rules.rpt)
