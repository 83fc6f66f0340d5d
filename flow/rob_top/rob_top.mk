TOP_SCRIPTS := flow/outline.tcl flow/rob_top/settings.tcl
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
$(TOP_BUILD)/reports/place.png: $(TOP_BUILD)/place.odb flow/image.tcl
	IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_PNG=$@ $(IMAGE) flow/image.tcl
rob_top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/place.png
