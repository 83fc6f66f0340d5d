include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

# The layout picture is drawn by OpenROAD's own GUI code, headless.
IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# PICTURES
# Each layout picture is drawn at 0.1 um a pixel into build/. Its copy for doc/images is averaged down to
# 1,600 pixels wide and kept to a palette of 32 colours, or fewer where that stays over 350 kB.
DOC_IMAGE_WIDTH := 1600
# $(call draw_layout,LEFS,DEF,PNG) also writes PNG's _small twin.
draw_layout = IMAGE_LEFS='$(1)' IMAGE_DEF=$(2) IMAGE_PNG=$(3) IMAGE_DRAFT=$(3:.png=_draft.ppm) $(IMAGE) flow/image.tcl && \
    $(PYTHON_EXE) flow/image_palette.py $(3:.png=_draft.ppm) --width $(DOC_IMAGE_WIDTH) --source $(2) \
    --out $(3:.png=_small.png)

.PHONY: all synth floorplan pdn place views images model test clean FORCE
all: place

# CONTENT STAMPS
# A stamp holds the md5 sums of a stage's inputs and is rewritten only when one of them changes. Stages
# depend on their stamp, so they rerun when an input's content changes, not its date.
# $(call content_stamp,STAMP,INPUTS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

# RTL
# Packages first, since both levels are read as one compilation unit.
PACKAGES := rtl/rob_pkg.sv rtl/rob_crc_pkg.sv

include flow/rob_port/rob_port.mk

# TOP SYNTHESIS
# The partition is a black box here, and its source only declares its ports.
TOP_BUILD := build/rob_top
TOP_SDC := constraints/rob_top.func.sdc
TOP_RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
$(eval $(call content_stamp,$(TOP_BUILD)/synth.md5,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.md5
	$(call synthesize,rob_top,$(TOP_SDC),rob_port,$(TOP_RTL),$(TOP_BUILD))
.PHONY: rob_top-synth
rob_top-synth: $(TOP_BUILD)/synth.v

include flow/rob_top/rob_top.mk
include checks/checks.mk
include flow/handoff.mk
include tests/tests.mk

# BOTH LEVELS
synth: rob_port-synth rob_top-synth
floorplan: rob_port-floorplan rob_top-floorplan
pdn: rob_port-pdn rob_top-pdn
place: rob_port-place rob_top-place
views: rob_port-views

# DOCUMENTS' PICTURES
DOC_IMAGES := $(addprefix doc/images/,rob_port_final.png rob_port_place.png rob_top_final.png rob_top_place.png \
    rob_top_congestion.png)
doc/images/rob_port_%.png: $(PORT_BUILD)/reports/%_small.png
	cp $< $@
doc/images/rob_top_%.png: $(TOP_BUILD)/reports/%_small.png
	cp $< $@
images: $(DOC_IMAGES)

# MODELS
model:
	$(MAKE) -C model


clean:
	rm -rf build/rob_port build/rob_top
