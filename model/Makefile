ROOT := $(abspath $(CURDIR)/..)
OUT := $(ROOT)/build/model
MODELS := rob_link rob_sched

RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --colour off
TIME_LIMIT := 300

.PHONY: all model clean
.SECONDARY:

all: model

model: $(MODELS:%=$(OUT)/%.log)

$(OUT):
	mkdir -p $@

$(OUT)/%.c: %.m | $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error or passes the time limit leaves no log behind,
# so the next make runs it again.
$(OUT)/%.log: $(OUT)/%.bin
	timeout $(TIME_LIMIT) $< > $@.partial 2>&1 || { tail -30 $@.partial; exit 1; }
	mv $@.partial $@
	grep -E 'No error found|states,' $@

clean:
	rm -f $(MODELS:%=$(OUT)/%.c) $(MODELS:%=$(OUT)/%.bin) $(MODELS:%=$(OUT)/%.log) $(MODELS:%=$(OUT)/%.log.partial)
