HANDOFF := build/handoff
PORT_HANDOFF := $(HANDOFF)/rob_port
TOP_HANDOFF := $(HANDOFF)/rob_top
HANDOFF_REPORTS := $(HANDOFF)/reports
VIEW_CORNERS := slow typical fast

.PHONY: handoff handoff-rob_port handoff-rob_top handoff-check-rob_port handoff-check-rob_top rob_top-views \
    handoff-reports handoff-gray_bus handoff-clock handoff-latency handoff-excerpts

handoff: handoff-rob_port handoff-rob_top

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# EXTRACTION MODELS
# The rules file holds one model for each extraction corner, and each gets a SPEF of its own.
EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RC_MODELS := $(shell sed -n 's/^DensityModel  *\([0-9][0-9]*\).*/\1/p' $(EXTRACTION_RULES))
# With one model, that SPEF serves every timing corner. Several models need a corner map first.
view_spef = $(if $(filter 1,$(words $(RC_MODELS))),$(HANDOFF)/$(1)/$(1)_rc$(RC_MODELS).spef,$(error \
    $(EXTRACTION_RULES) gives the models '$(RC_MODELS)': name the one for each timing corner))

# $(call handoff_spef,LEVEL,BUILD_DIR)
define handoff_spef
$(eval $(call content_stamp,$(2)/handoff_spef.md5,$(2)/final.odb $(EXTRACTION_RULES) flow/common/handoff_spef.tcl))
$(foreach model,$(RC_MODELS),$(HANDOFF)/$(1)/$(1)_rc$(model).spef) &: $(2)/handoff_spef.md5
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) PORT_BUILD=$(PORT_BUILD) TOP_BUILD=$(TOP_BUILD) \
	    PORT_VIEWS=$(PORT_VIEWS) $$(call layout,flow/common/handoff_spef.tcl,$(2)/handoff_spef.log)
endef

# PARTITION
# The LEF and the timing views are the ones the top is built from.
$(eval $(call handoff_spef,rob_port,$(PORT_BUILD)))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/rob_port.gds,$(PORT_BUILD)/final.gds))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/rob_port.v,$(PORT_BUILD)/final.v))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/rob_port.lef,$(PORT_VIEWS)/rob_port.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,$(PORT_HANDOFF)/rob_port_$(corner).lib,\
    $(PORT_VIEWS)/rob_port_$(corner).lib)))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(PORT_HANDOFF)/rob_port.$(mode).sdc,\
    constraints/rob_port.$(mode).sdc)))
PORT_HANDOFF_VIEWS := $(addprefix $(PORT_HANDOFF)/,rob_port.gds rob_port.v rob_port.lef \
    $(foreach corner,$(VIEW_CORNERS),rob_port_$(corner).lib) rob_port.func.sdc rob_port.shift.sdc) \
    $(foreach model,$(RC_MODELS),$(PORT_HANDOFF)/rob_port_rc$(model).spef)
handoff-rob_port: $(PORT_HANDOFF_VIEWS) $(PORT_HANDOFF)/check.rpt

# TOP VIEWS
# One session a corner, as for the partition, on the hand-off SPEF. The LEF comes with the slow view.
TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_VIEW_SPEF = $(call view_spef,rob_top)
$(eval $(call handoff_spef,rob_top,$(TOP_BUILD)))
$(eval $(call content_stamp,$(TOP_BUILD)/views.md5,$(TOP_BUILD)/final.odb $(TOP_VIEW_SPEF) $(TOP_SDC) $(TOP_SCRIPTS) \
    $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS)/rob_port_$(corner).lib) flow/common/corner_libs.tcl \
    flow/rob_top/views.tcl))
$(TOP_VIEW_DIR)/rob_top_slow.lib $(TOP_VIEW_DIR)/rob_top.lef $(TOP_VIEW_DIR)/rob_top_views.sdc &: $(TOP_BUILD)/views.md5
	$(TOP_ENV) VIEW_CORNER=slow VIEW_SPEF=$(TOP_VIEW_SPEF) $(call layout,flow/rob_top/views.tcl,$(TOP_BUILD)/views_slow.log)
$(TOP_VIEW_DIR)/rob_top_typical.lib: $(TOP_BUILD)/views.md5
	$(TOP_ENV) VIEW_CORNER=typical VIEW_SPEF=$(TOP_VIEW_SPEF) \
	    $(call layout,flow/rob_top/views.tcl,$(TOP_BUILD)/views_typical.log)
$(TOP_VIEW_DIR)/rob_top_fast.lib: $(TOP_BUILD)/views.md5
	$(TOP_ENV) VIEW_CORNER=fast VIEW_SPEF=$(TOP_VIEW_SPEF) $(call layout,flow/rob_top/views.tcl,$(TOP_BUILD)/views_fast.log)
rob_top-views: $(TOP_VIEW_DIR)/rob_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/rob_top_$(corner).lib)

# TOP
# The flow's GDS already holds the partitions' layouts and the SRAMs' abstracts.
$(eval $(call handoff_copy,$(TOP_HANDOFF)/rob_top.gds,$(TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/rob_top.v,$(TOP_BUILD)/final.v))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/rob_top.lef,$(TOP_VIEW_DIR)/rob_top.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,$(TOP_HANDOFF)/rob_top_$(corner).lib,\
    $(TOP_VIEW_DIR)/rob_top_$(corner).lib)))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(TOP_HANDOFF)/rob_top.$(mode).sdc,\
    constraints/rob_top.$(mode).sdc)))
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF)/,rob_top.gds rob_top.v rob_top.lef \
    $(foreach corner,$(VIEW_CORNERS),rob_top_$(corner).lib) rob_top.func.sdc rob_top.shift.sdc) \
    $(foreach model,$(RC_MODELS),$(TOP_HANDOFF)/rob_top_rc$(model).spef)
handoff-rob_top: $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF)/check.rpt

# VIEW CHECKS
# The model's arcs are chosen from the slow view and timed on the level itself, one corner a session, on
# the hand-off SPEF and the constraints the views were written with. Ports under an exception of their own
# are left out. A failing check leaves its report as check.rpt.failed.
HANDOFF_SKIP := 'scan_*' 'test_*' '*rst*'
HANDOFF_CHECK_SCRIPTS := checks/handoff_views.py checks/handoff_timing.tcl flow/common/corner_libs.tcl

# $(call handoff_check,LEVEL,BUILD_DIR,VIEW_SDC)
define handoff_check
$(eval $(call content_stamp,$(2)/handoff_check.md5,$($(3)) $(HANDOFF_CHECK_SCRIPTS) $(2)/final.def \
    $(filter-out %/check.rpt,$(4))))
$(HANDOFF)/$(1)/check.rpt: $(2)/handoff_check.md5
	@mkdir -p $(2)/handoff_check
	$(CHECK_PYTHON) checks/handoff_views.py select --lib $(HANDOFF)/$(1)/$(1)_slow.lib --sdc $($(3)) \
	    --skip $(HANDOFF_SKIP) --per-clock 3 --out $(2)/handoff_check/arcs.tsv
	for corner in $(VIEW_CORNERS); do \
	    CHECK_LEVEL=$(1) CHECK_CORNER=$$$$corner CHECK_ARCS=$(2)/handoff_check/arcs.tsv \
	    CHECK_SPEF=$(call view_spef,$(1)) CHECK_SDC=$($(3)) CHECK_OUT=$(2)/handoff_check/$$$$corner.tsv \
	    PORT_BUILD=$(PORT_BUILD) TOP_BUILD=$(TOP_BUILD) PORT_VIEWS=$(PORT_VIEWS) \
	    $(CHECK_PNR) checks/handoff_timing.tcl > $(2)/handoff_check/$$$$corner.log 2>&1 \
	    || { tail -3 $(2)/handoff_check/$$$$corner.log; exit 1; }; \
	done
	$(CHECK_PYTHON) checks/handoff_views.py compare \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib,$(2)/handoff_check/$(corner).tsv) \
	    --sdc $($(3)) --lef $(HANDOFF)/$(1)/$(1).lef --def $(2)/final.def \
	    --sdc-view $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc \
	    --views $(filter-out %/check.rpt,$(4)) --arcs-report $(2)/handoff_check/arcs.rpt \
	    --title "$(1) hand-off views, layout $(2)/final.def, commit $$$$(git rev-parse --short HEAD)" \
	    --report $$@.new > /dev/null || { mv $$@.new $$@.failed; grep -E 'FAIL' $$@.failed | head -20; exit 1; }
	mv $$@.new $$@
	@tail -1 $$@
endef
PORT_VIEW_SDC := $(PORT_VIEWS)/rob_port_views.sdc
TOP_VIEW_SDC := $(TOP_VIEW_DIR)/rob_top_views.sdc
$(eval $(call handoff_check,rob_port,$(PORT_BUILD),PORT_VIEW_SDC,$(PORT_HANDOFF_VIEWS)))
$(eval $(call handoff_check,rob_top,$(TOP_BUILD),TOP_VIEW_SDC,$(TOP_HANDOFF_VIEWS)))
handoff-check-rob_port: $(PORT_HANDOFF)/check.rpt
handoff-check-rob_top: $(TOP_HANDOFF)/check.rpt

# HAND-OFF REPORTS
# Each calls the project's own checks on the flow's final layouts, on extracted wires, and keeps their
# lines. A check's FAIL is recorded, and one that cannot run stops the report.
HANDOFF_REPORT := flow/handoff_report.sh
handoff-reports: handoff-gray_bus handoff-clock handoff-latency

# Every Gray pointer bus and reset level of the 64 lanes, in the flat top at both corners.
handoff-gray_bus:
	$(HANDOFF_REPORT) --start $(HANDOFF_REPORTS)/gray_bus.rpt "Gray pointer buses and reset levels, flat top" \
	    $(FLAT_NETLISTS) $(TOP_BUILD)/final.spef $(PORT_BUILD)/final.spef
	printf '%s\n' "Each lane's write pointer crosses into core_clk as a Gray bus. No pointer crosses from core_clk" \
	    "into a lane clock: the read pointer stays on the core side, where the buffer also finds overflow, so" \
	    "the lane side never needs it. One reset level crosses each way: lane_held into core_clk, and the" \
	    "buffer's core reset into the lane clock. The check fails on any other multi-bit synchronizer." "" \
	    >> $(HANDOFF_REPORTS)/gray_bus.rpt
	for corner in slow fast; do \
	    $(HANDOFF_REPORT) $(HANDOFF_REPORTS)/gray_bus.rpt gray_bus "flat top, $$corner corner" env CHECK_CORNER=$$corner \
	        CHECK_REPORT=$(HANDOFF_REPORTS)/gray_bus_$$corner.rpt $(MAKE) --no-print-directory check-gray_bus-flat \
	        || exit 1; \
	done

# Core and lane clocks of the partition on its own SPEF, and of the top through the hierarchy, which also gives the
# skew across both levels, one corner a section.
handoff-clock:
	$(HANDOFF_REPORT) --start $(HANDOFF_REPORTS)/clock.rpt "Core and lane clocks by level and across the hierarchy" \
	    $(PORT_FINAL_DEF) $(FLAT_NETLISTS) $(TOP_BUILD)/final.spef $(PORT_BUILD)/final.spef
	for corner in slow fast; do \
	    $(HANDOFF_REPORT) $(HANDOFF_REPORTS)/clock.rpt clock_tree "rob_port, $$corner corner, $(PORT_BUILD)/final.spef" \
	        $(MAKE) --no-print-directory check-clock_tree-rob_port CLOCK_CORNERS=$$corner || exit 1; \
	    $(HANDOFF_REPORT) $(HANDOFF_REPORTS)/clock.rpt clock_tree \
	        "rob_top through the hierarchy, $$corner corner, $(TOP_BUILD)/final.spef" \
	        $(MAKE) --no-print-directory check-clock_tree-rob_top CLOCK_CORNERS=$$corner || exit 1; \
	done

# Bank request register to egress register, for every bank and both egresses, in the top's netlist.
handoff-latency:
	$(HANDOFF_REPORT) --start $(HANDOFF_REPORTS)/latency.rpt "Read latency, bank request to egress register" \
	    $(TOP_CHECK_NETLIST)
	$(HANDOFF_REPORT) $(HANDOFF_REPORTS)/latency.rpt latency "rob_top netlist" \
	    $(MAKE) --no-print-directory check-latency

# EXCERPTS
# Short excerpts of the reports for doc/reports. HANDOFF_LAYOUTS names the runs the layouts come from.
HANDOFF_LAYOUTS ?= $(error name the runs of the layouts, e.g. HANDOFF_LAYOUTS='rob_top run 013')
handoff-excerpts:
	@mkdir -p doc/reports
	for kind in gray_bus clock latency; do \
	    $(CHECK_PYTHON) flow/handoff_excerpt.py $$kind $(HANDOFF_REPORTS)/$$kind.rpt --layouts "$(HANDOFF_LAYOUTS)" \
	        --out doc/reports/$$kind.txt || exit 1; \
	done
