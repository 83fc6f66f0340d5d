PORT_BUILD := build/rob_port
PORT_SDC := constraints/rob_port.func.sdc
PORT_RTL := $(PACKAGES) $(addprefix rtl/,rob_sync.sv rob_rst_sync.sv rob_clk_mux.sv rob_clk_gate.sv \
    rob_crc32.sv rob_elastic_buffer.sv rob_lane_rx.sv rob_deskew.sv rob_flit_check.sv rob_write_queue.sv \
    rob_tx_queue.sv rob_framer.sv rob_port.sv)
PORT_SCRIPTS := flow/outline.tcl flow/rob_port/settings.tcl
PORT_ENV := PORT_BUILD=$(PORT_BUILD)
PORT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: rob_port-synth rob_port-floorplan rob_port-pdn rob_port-place rob_port-views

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
    flow/rob_port/place.tcl))
$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.md5
	$(PORT_ENV) $(call layout,flow/rob_port/place.tcl,$(PORT_BUILD)/place.log)
$(PORT_BUILD)/reports/place.png: $(PORT_BUILD)/place.odb flow/image.tcl
	IMAGE_LEFS='$(PORT_LEFS)' IMAGE_DEF=$(PORT_BUILD)/place.def IMAGE_PNG=$@ $(IMAGE) flow/image.tcl
rob_port-place: $(PORT_BUILD)/place.odb $(PORT_BUILD)/reports/place.png

# VIEWS FOR THE TOP
# One session a corner, since a session with both corners loaded writes the slow clock-to-output into
# the fast view.
PORT_VIEWS := $(PORT_BUILD)/views
$(eval $(call content_stamp,$(PORT_BUILD)/views.md5,$(PORT_BUILD)/place.odb $(PORT_SDC) $(PORT_SCRIPTS) \
    flow/rob_port/views.tcl))
$(PORT_VIEWS)/rob_port_slow.lib $(PORT_VIEWS)/rob_port.lef &: $(PORT_BUILD)/views.md5
	$(PORT_ENV) VIEW_CORNER=slow $(call layout,flow/rob_port/views.tcl,$(PORT_BUILD)/views_slow.log)
$(PORT_VIEWS)/rob_port_fast.lib: $(PORT_BUILD)/views.md5
	$(PORT_ENV) VIEW_CORNER=fast $(call layout,flow/rob_port/views.tcl,$(PORT_BUILD)/views_fast.log)
$(PORT_VIEWS)/rob_port_typical.lib: $(PORT_BUILD)/views.md5
	$(PORT_ENV) VIEW_CORNER=typical $(call layout,flow/rob_port/views.tcl,$(PORT_BUILD)/views_typical.log)
rob_port-views: $(PORT_VIEWS)/rob_port.lef $(foreach corner,slow fast typical,$(PORT_VIEWS)/rob_port_$(corner).lib)
