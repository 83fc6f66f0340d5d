PORT_BUILD := build/rob_port
PORT_SDC := constraints/rob_port.func.sdc
PORT_RTL := $(PACKAGES) $(addprefix rtl/,rob_sync.sv rob_rst_sync.sv rob_clk_mux.sv rob_clk_gate.sv \
    rob_crc32.sv rob_elastic_buffer.sv rob_lane_rx.sv rob_deskew.sv rob_flit_check.sv rob_write_queue.sv \
    rob_tx_queue.sv rob_framer.sv rob_port.sv)
PORT_SCRIPTS := flow/outline.tcl flow/rob_port/settings.tcl
PORT_ENV := PORT_BUILD=$(PORT_BUILD)
PORT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: rob_port-synth rob_port-floorplan rob_port-pdn rob_port-place rob_port-scan rob_port-cts rob_port-route \
    rob_port-finish rob_port-views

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

# FINISH
# The GDS takes the kit's cell layouts in by KLayout, with the kit's own layer map.
PYTHON_EXE ?= python3
PORT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call content_stamp,$(PORT_BUILD)/finish.md5,$(PORT_BUILD)/route.odb $(PORT_SDC) $(PORT_SCRIPTS) \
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
