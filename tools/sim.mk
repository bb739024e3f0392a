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

# ------------------------------------------------------------------------------
# Kit SRAM model
# ------------------------------------------------------------------------------
# The kit's fakeram_256x64 ORs each write into the old word. The ecc run with
# that model in place of the project's must fail at the refill of one way, so
# this target passes only on that failure. Registers and memory start at 0,
# because from X the first hit is already unknown and the merge never shows.
KIT_SRAM_MODEL  ?= $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
KIT_SRAM_DIR    := $(BENCH_DIR)/kit-sram
KIT_SRAM_PERIOD := $(call design_field,[str(d["clocks"][0]["period_ns"])])
KIT_SRAM_FAIL   := ^BENCH FAIL .*hit after the refill: lookup sent 1 walks

.PHONY: bench-kit-sram

bench-kit-sram:
	test -f $(KIT_SRAM_MODEL)
	rm -f $(KIT_SRAM_DIR)/ecc.log
	mkdir -p $(KIT_SRAM_DIR)
	poppy sim $(KIT_SRAM_MODEL) $(RTL) $(BENCH_FILES) \
	    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --top s2tlb_tb --timescale 1ns/1ps --x-initial 0 --seed 1 --threads $(THREADS) \
	    --cache $(KIT_SRAM_DIR)/cache +test=ecc +seed=1 +period_ns=$(KIT_SRAM_PERIOD) \
	    > $(KIT_SRAM_DIR)/ecc.log 2>&1 || true
	grep '^BENCH' $(KIT_SRAM_DIR)/ecc.log | head -6 || true
	if grep -q '^BENCH PASS' $(KIT_SRAM_DIR)/ecc.log || ! grep -q '$(KIT_SRAM_FAIL)' $(KIT_SRAM_DIR)/ecc.log; then \
	    echo "bench-kit-sram: ecc did not fail at the refill with $(KIT_SRAM_MODEL)"; exit 1; \
	fi
	echo "bench-kit-sram: ecc fails at the refill with the kit's model, as expected"
