# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 8
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# SYNTHESIS
# $(call synthesize,TOP,SDC,BLACK_BOXES,SOURCES,BUILD_DIR)
# The SDC sources the sign-off helpers, so synthesis may read from /opt/signoff.
synthesize = mkdir -p $(5) && \
    SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_BLACKBOX='$(3)' SYNTH_RTL='$(4)' SYNTH_OUT=$(5) \
    THREADS=$(THREADS) TMPDIR=/tmp $(SYNTH) tools/synth.tcl > $(5)/synth.log 2>&1 \
    || { tail -20 $(5)/synth.log; exit 1; }

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
    || { tail -20 $(2); exit 1; }

# SIMULATION
# $(call simulate,TOP,FILE_LIST[,NAME=VALUE ...]): four-state run of a bench, kit cells from their Verilog models,
# with the top's parameters set as listed.
simulate = $(SIM) sim -nospecify -f $(2) --top $(1) --seed 1 $(foreach parameter,$(3),-G $(parameter))
# $(call elaborate,TOP,FILE_LIST[,NAME=VALUE ...]): elaboration alone, which fails on a missing module.
elaborate = $(SIM) elab -f $(2) --top $(1) $(foreach parameter,$(3),-G $(parameter))
include tools/equiv.mk
