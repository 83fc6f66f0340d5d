PORT_BUILD := build/rob_port
PORT_SDC := constraints/rob_port.func.sdc
PORT_RTL := $(PACKAGES) $(addprefix rtl/,rob_sync.sv rob_rst_sync.sv rob_clk_mux.sv rob_clk_gate.sv \
    rob_crc32.sv rob_elastic_buffer.sv rob_lane_rx.sv rob_deskew.sv rob_flit_check.sv rob_write_queue.sv \
    rob_tx_queue.sv rob_framer.sv rob_port.sv)
PORT_SCRIPTS := flow/outline.tcl flow/rob_port/settings.tcl flow/common/router_violations.tcl
PORT_ENV := PORT_BUILD=$(PORT_BUILD)
PORT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: rob_port-synth rob_port-floorplan rob_port-pdn rob_port-place rob_port-scan rob_port-cts rob_port-route \
    rob_port-eco rob_port-finish rob_port-views

# SYNTHESIS
$(eval $(call content_stamp,$(PORT_BUILD)/synth.md5,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl))
$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.md5
	$(call synthesize,rob_port,$(PORT_SDC),,$(PORT_RTL),$(PORT_BUILD))
rob_port-synth: $(PORT_BUILD)/synth.v

# FLOORPLAN
$(eval $(call content_stamp,$(PORT_BUILD)/floorplan.md5,$(PORT_BUILD)/synth.v $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/floorplan.tcl))
$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.md5
	$(PORT_ENV) $(call layout,flow/rob_port/floorplan.tcl,$(PORT_BUILD)/floorplan.log)
rob_port-floorplan: $(PORT_BUILD)/floorplan.odb

# POWER GRID
$(eval $(call content_stamp,$(PORT_BUILD)/pdn.md5,$(PORT_BUILD)/floorplan.odb $(PORT_SCRIPTS) flow/rob_port/pdn.tcl))
$(PORT_BUILD)/pdn.odb: $(PORT_BUILD)/pdn.md5
	$(PORT_ENV) $(call layout,flow/rob_port/pdn.tcl,$(PORT_BUILD)/pdn.log)
rob_port-pdn: $(PORT_BUILD)/pdn.odb

# PLACEMENT
$(eval $(call content_stamp,$(PORT_BUILD)/place.md5,$(PORT_BUILD)/pdn.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/groups.tcl flow/rob_port/place.tcl))
$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.md5
	$(PORT_ENV) $(call layout,flow/rob_port/place.tcl,$(PORT_BUILD)/place.log)
$(PORT_BUILD)/reports/place.png $(PORT_BUILD)/reports/place_small.png &: $(PORT_BUILD)/place.odb flow/image.tcl \
    flow/image_palette.py
	$(call draw_layout,$(PORT_LEFS),$(PORT_BUILD)/place.def,$(PORT_BUILD)/reports/place.png)
rob_port-place: $(PORT_BUILD)/place.odb $(PORT_BUILD)/reports/place.png

# SCAN CHAINS
$(eval $(call content_stamp,$(PORT_BUILD)/scan.md5,$(PORT_BUILD)/place.odb $(PORT_SCRIPTS) flow/rob_port/scan.tcl))
$(PORT_BUILD)/scan.odb: $(PORT_BUILD)/scan.md5
	$(PORT_ENV) $(call layout,flow/rob_port/scan.tcl,$(PORT_BUILD)/scan.log)
rob_port-scan: $(PORT_BUILD)/scan.odb

# CLOCK TREES
$(eval $(call content_stamp,$(PORT_BUILD)/cts.md5,$(PORT_BUILD)/scan.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/groups.tcl flow/rob_port/reports.tcl flow/rob_port/cts.tcl))
$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/cts.md5
	$(PORT_ENV) $(call layout,flow/rob_port/cts.tcl,$(PORT_BUILD)/cts.log)
rob_port-cts: $(PORT_BUILD)/cts.odb

# ROUTING
$(eval $(call content_stamp,$(PORT_BUILD)/route.md5,$(PORT_BUILD)/cts.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/groups.tcl flow/rob_port/reports.tcl flow/rob_port/route.tcl))
$(PORT_BUILD)/route.odb: $(PORT_BUILD)/route.md5
	$(PORT_ENV) $(call layout,flow/rob_port/route.tcl,$(PORT_BUILD)/route.log)
rob_port-route: $(PORT_BUILD)/route.odb

# TIMING ECO
# The routed wires are extracted in a session of their own, and the ECO session only reads them, so that
# a layout with nothing to repair is written back exactly as it was routed.
$(eval $(call content_stamp,$(PORT_BUILD)/eco.md5,$(PORT_BUILD)/route.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/common/spef.tcl flow/common/eco.tcl flow/common/reports.tcl flow/rob_port/groups.tcl flow/rob_port/eco.tcl))
$(PORT_BUILD)/eco.odb $(PORT_BUILD)/eco.def &: $(PORT_BUILD)/eco.md5
	$(PORT_ENV) SPEF_LEVEL=rob_port SPEF_STAGE=route $(call layout,flow/common/spef.tcl,$(PORT_BUILD)/route_spef.log)
	$(PORT_ENV) $(call layout,flow/rob_port/eco.tcl,$(PORT_BUILD)/eco.log)
rob_port-eco: $(PORT_BUILD)/eco.odb

# FINISH
# The GDS takes the kit's cell layouts in by KLayout, with the kit's own layer map.
PYTHON_EXE ?= python3
PORT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call content_stamp,$(PORT_BUILD)/finish.md5,$(PORT_BUILD)/eco.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/reports.tcl flow/rob_port/finish.tcl))
$(PORT_BUILD)/final.odb $(PORT_BUILD)/final.def $(PORT_BUILD)/final.v &: $(PORT_BUILD)/finish.md5
	$(PORT_ENV) $(call layout,flow/rob_port/finish.tcl,$(PORT_BUILD)/finish.log)
$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def flow/rob_port/gds.py
	$(PYTHON_EXE) flow/rob_port/gds.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --def $< --top rob_port --lef $(PORT_LEFS) --gds $(PORT_GDS) --out $@ > $(PORT_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(PORT_BUILD)/gds.log; exit 1; }
$(PORT_BUILD)/reports/final.png $(PORT_BUILD)/reports/final_small.png &: $(PORT_BUILD)/final.def flow/image.tcl \
    flow/image_palette.py
	$(call draw_layout,$(PORT_LEFS),$<,$(PORT_BUILD)/reports/final.png)
$(PORT_BUILD)/final.spef: $(PORT_BUILD)/final.odb flow/common/spef.tcl
	$(PORT_ENV) SPEF_LEVEL=rob_port $(call layout,flow/common/spef.tcl,$(PORT_BUILD)/spef.log)
rob_port-finish: $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.gds $(PORT_BUILD)/final.spef $(PORT_BUILD)/reports/final.png

# FUNCTIONAL ECO
# A change after the freeze is a patch, eco/NAME.patch (RTL or bench), applied to a copy of the sources in
# build/eco/NAME/src and synthesized there. The new netlist, given the frozen layout's scan flops and
# chains, goes into the frozen routed partition, which then passes the ECO and finish stages in
# build/eco/NAME/rob_port. A name without a patch is an empty ECO and gives the frozen layout back.
ECO ?= none
ECO_BUILD := build/eco/$(ECO)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCH := $(wildcard eco/$(ECO).patch)
PORT_ECO_BUILD := $(ECO_BUILD)/rob_port
PORT_ECO_ENV := PORT_BUILD=$(PORT_ECO_BUILD) ECO_FROZEN=$(PORT_BUILD)

$(eval $(call content_stamp,$(PORT_ECO_BUILD)/change.md5,$(ECO_PATCH) $(PORT_RTL) $(PORT_BUILD)/route.odb \
    $(PORT_SDC) $(PORT_SCRIPTS) tools/synth.tcl flow/eco_design.py flow/common/scan.tcl flow/common/eco.tcl \
    flow/rob_port/groups.tcl flow/rob_port/eco_scan.tcl flow/rob_port/eco_target.tcl flow/rob_port/eco_netlist.tcl))
$(PORT_ECO_BUILD)/route.odb: $(PORT_ECO_BUILD)/change.md5
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb sim designs $(ECO_SOURCES)
	$(if $(ECO_PATCH),patch -p1 -d $(ECO_SOURCES) < $(ECO_PATCH))
	$(PYTHON_EXE) flow/eco_design.py designs/rob_port.json $(ECO_SOURCES) $(ECO_SOURCES)/designs/rob_port.json
	$(call synthesize,rob_port,$(PORT_SDC),,$(addprefix $(ECO_SOURCES)/,$(PORT_RTL)),$(PORT_ECO_BUILD))
	$(PORT_ECO_ENV) $(call layout,flow/rob_port/eco_scan.tcl,$(PORT_ECO_BUILD)/eco_scan.log)
	$(PORT_ECO_ENV) $(call layout,flow/rob_port/eco_target.tcl,$(PORT_ECO_BUILD)/eco_target.log)
	$(PORT_ECO_ENV) $(call layout,flow/rob_port/eco_netlist.tcl,$(PORT_ECO_BUILD)/eco_netlist.log)
$(PORT_ECO_BUILD)/eco.odb: $(PORT_ECO_BUILD)/route.odb flow/common/spef.tcl flow/rob_port/eco.tcl
	$(PORT_ECO_ENV) SPEF_LEVEL=rob_port SPEF_STAGE=route $(call layout,flow/common/spef.tcl,$(PORT_ECO_BUILD)/route_spef.log)
	$(PORT_ECO_ENV) $(call layout,flow/rob_port/eco.tcl,$(PORT_ECO_BUILD)/eco.log)
$(PORT_ECO_BUILD)/final.odb $(PORT_ECO_BUILD)/final.def &: $(PORT_ECO_BUILD)/eco.odb flow/rob_port/finish.tcl
	$(PORT_ECO_ENV) $(call layout,flow/rob_port/finish.tcl,$(PORT_ECO_BUILD)/finish.log)
$(PORT_ECO_BUILD)/final.gds: $(PORT_ECO_BUILD)/final.def flow/rob_port/gds.py
	$(PYTHON_EXE) flow/rob_port/gds.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --def $< --top rob_port --lef $(PORT_LEFS) --gds $(PORT_GDS) --out $@ > $(PORT_ECO_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(PORT_ECO_BUILD)/gds.log; exit 1; }

.PHONY: eco-rob_port signoff-eco-rob_port
eco-rob_port: $(PORT_ECO_BUILD)/final.gds
	md5sum $(PORT_BUILD)/final.def $(PORT_ECO_BUILD)/final.def

# Sign-off of the ECO's layout against the frozen one, with the partition's limits.
signoff-eco-rob_port: eco-rob_port
	$(SIGNOFF) run signoff/rob_port.eco.toml -D eco=$(ECO) -j $(SIGNOFF_JOBS) --out build/signoff/rob_port-eco-$(ECO)

# VIEWS FOR THE TOP
# One session a corner, since a session with both corners loaded writes the slow clock-to-output into
# the fast view.
PORT_VIEWS := $(PORT_BUILD)/views
$(eval $(call content_stamp,$(PORT_BUILD)/views.md5,$(PORT_BUILD)/final.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/views.tcl))
$(PORT_VIEWS)/rob_port_slow.lib $(PORT_VIEWS)/rob_port.lef &: $(PORT_BUILD)/views.md5
	$(PORT_ENV) VIEW_CORNER=slow $(call layout,flow/rob_port/views.tcl,$(PORT_BUILD)/views_slow.log)
$(PORT_VIEWS)/rob_port_fast.lib: $(PORT_BUILD)/views.md5
	$(PORT_ENV) VIEW_CORNER=fast $(call layout,flow/rob_port/views.tcl,$(PORT_BUILD)/views_fast.log)
$(PORT_VIEWS)/rob_port_typical.lib: $(PORT_BUILD)/views.md5
	$(PORT_ENV) VIEW_CORNER=typical $(call layout,flow/rob_port/views.tcl,$(PORT_BUILD)/views_typical.log)
rob_port-views: $(PORT_VIEWS)/rob_port.lef $(foreach corner,slow fast typical,$(PORT_VIEWS)/rob_port_$(corner).lib)
