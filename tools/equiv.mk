# EQUIVALENCE
EQUIV_BUILD := build/equiv
EQUIV_WALL ?= 900
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
LANES := 0 1 2 3 4 5 6 7

.PHONY: equiv equiv-rob_port equiv-rob_top equiv-selftest
.NOTPARALLEL: equiv

# NETLIST CHOICE
# The newest netlist of a level: the finished one, else one written from the newest layout database, else
# synthesis. Only synthesis is brought up to date first, and layout results are taken as they stand.
equiv_db = $(firstword $(wildcard $(addprefix build/$(1)/,final.odb route.odb cts.odb scan.odb place.odb)))
equiv_netlist = $(firstword $(wildcard build/$(1)/final.v) \
    $(if $(call equiv_db,$(1)),$(EQUIV_BUILD)/$(1)/layout.v) build/$(1)/synth.v)
equiv_hints = $(firstword $(wildcard $(dir $(1))stages) build/$(2)/stages)

# $(call equiv_write_netlist,DATABASE,NETLIST)
# The database holds its cell and macro masters, so no LEF is read. The router takes the commands on its
# standard input and exits at the end of it. This is a recipe line, not a rule, so that the check never
# starts a layout stage.
equiv_write_netlist = mkdir -p $(dir $(2)) && rm -f $(2) && \
    printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) | $(PNR) -threads $(THREADS) -no_splash > $(2).log 2>&1 && \
    test -s $(2) || { tail -20 $(2).log; exit 1; }
equiv_prepare = $(if $(filter %/layout.v,$(2)),$(call equiv_write_netlist,$(call equiv_db,$(1)),$(2)))

# $(call equiv_run,TOP,PREFIX,NETLIST,BUILD_DIR)
# PREFIX names the level's variables: PREFIX_RTL, PREFIX_EQUIV_BOXES, PREFIX_EQUIV_LIBS, PREFIX_EQUIV_CLOCKS.
equiv_run = EQUIV_TOP=$(1) EQUIV_NETLIST=$(3) EQUIV_RTL='$($(2)_RTL)' EQUIV_BLACKBOX='$($(2)_EQUIV_BOXES)' \
    EQUIV_LIBS='$($(2)_EQUIV_LIBS)' EQUIV_CLOCKS='$($(2)_EQUIV_CLOCKS)' \
    EQUIV_HINTS=$(call equiv_hints,$(3),$(1)) EQUIV_OUT=$(4) EQUIV_WALL=$(EQUIV_WALL) THREADS=$(THREADS) \
    bash tools/equiv.sh

# PARTITION
# Scan enable and test mode are held low, so the check covers functional mode only.
PORT_EQUIV_NETLIST ?= $(call equiv_netlist,rob_port)
PORT_EQUIV_LIBS = $(EQUIV_LIBS)
PORT_EQUIV_BOXES :=
PORT_EQUIV_CLOCKS := core_clk $(foreach lane,$(LANES),rx_clk[$(lane)]) test_clk
equiv-rob_port: $(filter %/synth.v,$(PORT_EQUIV_NETLIST))
	$(call equiv_prepare,rob_port,$(PORT_EQUIV_NETLIST))
	$(call equiv_run,rob_port,PORT,$(PORT_EQUIV_NETLIST),$(EQUIV_BUILD)/rob_port)

# TOP
# The partition is a black box on both sides and the memories are library macros, so both are compared
# at their pins.
TOP_EQUIV_NETLIST ?= $(call equiv_netlist,rob_top)
TOP_EQUIV_LIBS = $(EQUIV_LIBS) $(EQUIV_LIB_DIR)/fakeram7_256x256.lib
TOP_EQUIV_BOXES := rob_port
TOP_EQUIV_CLOCKS := core_clk fab_clk \
    $(foreach port,$(LANES),$(foreach lane,$(LANES),p$(port)_rx_clk[$(lane)])) test_clk
equiv-rob_top: $(filter %/synth.v,$(TOP_EQUIV_NETLIST))
	$(call equiv_prepare,rob_top,$(TOP_EQUIV_NETLIST))
	$(call equiv_run,rob_top,TOP,$(TOP_EQUIV_NETLIST),$(EQUIV_BUILD)/rob_top)

equiv: equiv-rob_port equiv-rob_top

# SELF-TEST
# The first AND2 of the partition netlist becomes an OR2, and the check has to find it (exit 1).
EQUIV_BAD := $(EQUIV_BUILD)/selftest/bad.v
equiv-selftest: $(filter %/synth.v,$(PORT_EQUIV_NETLIST))
	$(call equiv_prepare,rob_port,$(PORT_EQUIV_NETLIST))
	mkdir -p $(dir $(EQUIV_BAD))
	sed '0,/^ *AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(PORT_EQUIV_NETLIST) > $(EQUIV_BAD)
	! cmp -s $(PORT_EQUIV_NETLIST) $(EQUIV_BAD)
	@status=0; \
	$(call equiv_run,rob_port,PORT,$(EQUIV_BAD),$(EQUIV_BUILD)/selftest) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "EQUIV selftest PASS: the changed gate was found"; \
	else echo "EQUIV selftest FAIL: a changed gate gave exit $$status, not 1"; exit 1; fi
