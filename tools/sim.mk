# ------------------------------------------------------------------------------
# sim.mk  Testbench runs in the Poppy simulator
# ------------------------------------------------------------------------------
BENCH_DIR   := $(BUILD)/bench
BENCH_STAMP := $(STAMPS)/bench-rtl.hash
BENCH_VERSION := $(shell poppy --version 2>/dev/null | head -1)

$(eval $(call content_stamp,bench-rtl,tools/bench.sh design.json $(RTL) $(MACRO_MODEL) $(BENCH_FILES),$(BENCH_VERSION)))

.PHONY: bench-rtl

# The pass marker is written only when every run passes.
bench-rtl: $(BENCH_DIR)/rtl/passed

$(BENCH_DIR)/rtl/passed: $(BENCH_STAMP)
	rm -f $@
	tools/bench.sh $(BENCH_DIR)/rtl $(THREADS) $(RTL) $(MACRO_MODEL)
	touch $@

CLEAN_DIRS += $(BENCH_DIR)
