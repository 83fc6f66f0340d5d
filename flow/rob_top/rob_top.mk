TOP_SCRIPTS := flow/outline.tcl flow/rob_top/settings.tcl flow/common/router_violations.tcl $(LAYOUT_HOOKS)
TOP_VIEWS := $(PORT_VIEWS)/rob_port.lef $(PORT_VIEWS)/rob_port_slow.lib
TOP_ENV := TOP_BUILD=$(TOP_BUILD) PORT_VIEWS=$(PORT_VIEWS)
TOP_LEFS := $(PORT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PORT_VIEWS)/rob_port.lef

.PHONY: rob_top-floorplan rob_top-pdn rob_top-place

# FLOORPLAN
$(eval $(call content_stamp,$(TOP_BUILD)/floorplan.md5,$(TOP_BUILD)/synth.v $(TOP_VIEWS) $(TOP_SCRIPTS) \
    flow/rob_top/floorplan.tcl))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.md5
	$(TOP_ENV) $(call layout,flow/rob_top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)
rob_top-floorplan: $(TOP_BUILD)/floorplan.odb

# POWER GRID
$(eval $(call content_stamp,$(TOP_BUILD)/pdn.md5,$(TOP_BUILD)/floorplan.odb $(TOP_SCRIPTS) flow/rob_top/pdn.tcl))
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.md5
	$(TOP_ENV) $(call layout,flow/rob_top/pdn.tcl,$(TOP_BUILD)/pdn.log)
rob_top-pdn: $(TOP_BUILD)/pdn.odb

# PLACEMENT
$(eval $(call content_stamp,$(TOP_BUILD)/place.md5,$(TOP_BUILD)/pdn.odb $(TOP_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/rob_top/place.tcl))
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.md5
	$(TOP_ENV) $(call layout,flow/rob_top/place.tcl,$(TOP_BUILD)/place.log)
$(TOP_BUILD)/reports/place.png $(TOP_BUILD)/reports/place_small.png &: $(TOP_BUILD)/place.odb flow/image.tcl \
    flow/image_palette.py
	$(call draw_layout,$(TOP_LEFS),$(TOP_BUILD)/place.def,$(TOP_BUILD)/reports/place.png)
rob_top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/place.png

.PHONY: rob_top-scan rob_top-cts rob_top-route rob_top-eco rob_top-rules rob_top-trim rob_top-finish

# SCAN CHAINS
$(eval $(call content_stamp,$(TOP_BUILD)/scan.md5,$(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/common/scan.tcl flow/rob_top/scan.tcl))
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.md5
	$(TOP_ENV) $(call layout,flow/rob_top/scan.tcl,$(TOP_BUILD)/scan.log)
rob_top-scan: $(TOP_BUILD)/scan.odb

# CLOCK TREES
TOP_FAST_VIEW := $(PORT_VIEWS)/rob_port_fast.lib
$(eval $(call content_stamp,$(TOP_BUILD)/cts.md5,$(TOP_BUILD)/scan.odb $(TOP_FAST_VIEW) $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/common/reports.tcl flow/common/scan.tcl flow/rob_top/reports.tcl flow/rob_top/cts.tcl))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.md5
	$(TOP_ENV) $(call layout,flow/rob_top/cts.tcl,$(TOP_BUILD)/cts.log)
rob_top-cts: $(TOP_BUILD)/cts.odb

# ROUTING
$(eval $(call content_stamp,$(TOP_BUILD)/route.md5,$(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/common/reports.tcl flow/common/threshold.tcl flow/rob_top/reports.tcl flow/rob_top/route.tcl))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.md5
	$(TOP_ENV) $(call layout,flow/rob_top/route.tcl,$(TOP_BUILD)/route.log)
TOP_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(PORT_VIEWS)/rob_port.lef
$(TOP_BUILD)/reports/congestion.png $(TOP_BUILD)/reports/congestion_small.png &: $(TOP_BUILD)/route.odb \
    flow/congestion.py flow/image_palette.py
	$(PYTHON_EXE) flow/congestion.py --def $(TOP_BUILD)/route.def --lef $(TOP_MACRO_LEFS) \
	    --report $(TOP_BUILD)/reports/congestion.rpt --out $(TOP_BUILD)/reports/congestion.png \
	    --draft $(TOP_BUILD)/reports/congestion_draft.ppm
	$(PYTHON_EXE) flow/image_palette.py $(TOP_BUILD)/reports/congestion_draft.ppm --width $(DOC_IMAGE_WIDTH) \
	    --source $(TOP_BUILD)/route.def --out $(TOP_BUILD)/reports/congestion_small.png
rob_top-route: $(TOP_BUILD)/route.odb $(TOP_BUILD)/reports/congestion.png

# TIMING ECO
# As at the partition: the routed wires are extracted in a session of their own.
$(eval $(call content_stamp,$(TOP_BUILD)/eco.md5,$(TOP_BUILD)/route.odb $(TOP_SDC) constraints/rob_top.shift.sdc $(TOP_SCRIPTS) \
    flow/common/spef.tcl flow/common/eco.tcl flow/common/reports.tcl flow/common/threshold.tcl flow/rob_top/reports.tcl flow/rob_top/eco.tcl))
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def &: $(TOP_BUILD)/eco.md5
	$(TOP_ENV) SPEF_LEVEL=rob_top SPEF_STAGE=route $(call layout,flow/common/spef.tcl,$(TOP_BUILD)/route_spef.log)
	$(TOP_ENV) $(call layout,flow/rob_top/eco.tcl,$(TOP_BUILD)/eco.log)
rob_top-eco: $(TOP_BUILD)/eco.odb

# ROUTING RULES
# The layout tool's own check passes routes that the open router's checker and sign-off fault (run 019).
# Each round checks the routed DEF with the open checker and routes the nets of its markers again, up to
# four rounds. What is left stays listed in reports/rules.rpt, and finish goes on from the last round.
RULES_ROUNDS := 1 2 3 4
RULES_CHECK = CHECK_LEFS='$(TOP_MACRO_LEFS)' CHECK_DEF=$(TOP_BUILD)/rules.def CHECK_REPORT=$(1) \
    openroad -no_splash -threads $(THREADS) -exit flow/common/route_check.tcl > $(1).log 2>&1
$(eval $(call content_stamp,$(TOP_BUILD)/rules.md5,$(TOP_BUILD)/eco.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/common/reports.tcl flow/common/route_check.tcl flow/rob_top/rules.tcl))
$(TOP_BUILD)/rules.odb $(TOP_BUILD)/rules.def &: $(TOP_BUILD)/rules.md5
	cp $(TOP_BUILD)/eco.odb $(TOP_BUILD)/rules.odb
	cp $(TOP_BUILD)/eco.def $(TOP_BUILD)/rules.def
	for round in $(RULES_ROUNDS); do \
	    report=$(TOP_BUILD)/reports/rules_round$$round.rpt; \
	    if $(call RULES_CHECK,$$report); then break; fi; \
	    grep -q '^route check markers' $$report.log || { tail -5 $$report.log; exit 1; }; \
	    grep '^route check markers' $$report.log | sed "s/^/round $$round: /"; \
	    grep srcs $$report | grep -o 'net:[^ ]*' | sed 's/^net://' | sort -u > $$report.nets; \
	    $(TOP_ENV) RULES_NETS=$$report.nets $(call layout,flow/rob_top/rules.tcl,$(TOP_BUILD)/rules_round$$round.log); \
	done
	$(call RULES_CHECK,$(TOP_BUILD)/reports/rules.rpt) || true
	grep -q '^route check markers' $(TOP_BUILD)/reports/rules.rpt.log || { tail -5 $(TOP_BUILD)/reports/rules.rpt.log; exit 1; }
	grep '^route check markers' $(TOP_BUILD)/reports/rules.rpt.log
rob_top-rules: $(TOP_BUILD)/rules.odb

# NEAR MISSES
# Hold buffers on the paths that end short of the setup margin go to SLVT where hold allows, on the wires
# of the routing rules stage, extracted in a session of their own (flow/common/near_miss.tcl). No wire changes.
$(eval $(call content_stamp,$(TOP_BUILD)/trim.md5,$(TOP_BUILD)/rules.odb $(TOP_SDC) constraints/rob_top.shift.sdc \
    $(TOP_SCRIPTS) flow/common/spef.tcl flow/common/eco.tcl flow/common/near_miss.tcl flow/common/reports.tcl \
    flow/rob_top/trim.tcl))
$(TOP_BUILD)/trim.odb $(TOP_BUILD)/trim.def &: $(TOP_BUILD)/trim.md5
	$(TOP_ENV) SPEF_LEVEL=rob_top SPEF_STAGE=rules $(call layout,flow/common/spef.tcl,$(TOP_BUILD)/rules_spef.log)
	$(TOP_ENV) $(call layout,flow/rob_top/trim.tcl,$(TOP_BUILD)/trim.log)
	grep '^trim:' $(TOP_BUILD)/trim.log
rob_top-trim: $(TOP_BUILD)/trim.odb

# FINISH
# The GDS takes the kit's cell layouts and the partition's routed GDS. The SRAMs have no layout in the
# kit and keep their LEF view.
TOP_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call content_stamp,$(TOP_BUILD)/finish.md5,$(TOP_BUILD)/trim.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/common/reports.tcl flow/common/scan.tcl flow/rob_top/finish.tcl))
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/finish.md5
	$(TOP_ENV) $(call layout,flow/rob_top/finish.tcl,$(TOP_BUILD)/finish.log)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PORT_BUILD)/final.gds flow/rob_top/gds.py
	$(PYTHON_EXE) flow/rob_top/gds.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --def $< --top rob_top --lef $(TOP_LEFS) --gds $(TOP_GDS) --block rob_port=$(PORT_BUILD)/final.gds \
	    --abstract fakeram7_256x256 --out $@ > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
$(TOP_BUILD)/reports/final.png $(TOP_BUILD)/reports/final_small.png &: $(TOP_BUILD)/final.def flow/image.tcl \
    flow/image_palette.py
	$(call draw_layout,$(TOP_LEFS),$<,$(TOP_BUILD)/reports/final.png)
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb flow/common/spef.tcl
	$(TOP_ENV) SPEF_LEVEL=rob_top $(call layout,flow/common/spef.tcl,$(TOP_BUILD)/spef.log)
rob_top-finish: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.spef $(TOP_BUILD)/reports/final.png
