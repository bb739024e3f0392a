# ------------------------------------------------------------------------------
# lp_cache_enable.mk  Cache enable fill test in Poppy
# ------------------------------------------------------------------------------
CACHE_ENABLE_DIR        := $(BUILD)/cache_enable
CACHE_ENABLE_BENCH      := tests/cache_enable_fill_tb.sv
CACHE_ENABLE_WAYS       := 10 7
CACHE_ENABLE_THREADS    ?= 4
CACHE_ENABLE_BEFORE_RTL ?= $(BOUND_RTL)

CACHE_ENABLE_SIM = poppy sim --timescale 1ns/1ps --threads $(CACHE_ENABLE_THREADS) \
                   -v $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODEL)

.PHONY: cache-enable-test cache-enable-test-cases

# $(call cache_enable_runs,FILES,RUN_DIR) runs the bench on the design FILES at
# every size into RUN_DIR, with each exit code in RUN_DIR/ways_N.status.
define cache_enable_runs
	rm -rf $(2)
	mkdir -p $(2)
	for ways in $(CACHE_ENABLE_WAYS); do \
	    status=0; TIMEFORMAT="cache enable test at WAYS=$$ways: %1R s"; \
	    time { $(CACHE_ENABLE_SIM) $(1) $(CACHE_ENABLE_BENCH) --top cache_enable_fill_tb -G WAYS=$$ways \
	        > $(2)/ways_$$ways.log 2>&1 || status=$$?; }; \
	    echo $$status > $(2)/ways_$$ways.status; \
	    grep -E '^(CACHE_ENABLE|[a-z]+ step 6)' $(2)/ways_$$ways.log || true; \
	done
endef

cache-enable-test: $(LP_DESIGN) $(CACHE_ENABLE_BENCH)
	$(call cache_enable_runs,$(LP_RTL),$(CACHE_ENABLE_DIR)/after)
	for ways in $(CACHE_ENABLE_WAYS); do \
	    test "$$(cat $(CACHE_ENABLE_DIR)/after/ways_$$ways.status)" -eq 0 && \
	    test "$$(tail -n 1 $(CACHE_ENABLE_DIR)/after/ways_$$ways.log)" = "CACHE_ENABLE PASS" || \
	    { echo "cache-enable-test: WAYS=$$ways does not pass"; exit 1; }; \
	done
	@echo "cache-enable-test: K is held once and hit at every size"

# The sources before the fix write the fill beside the entry, so the step 6
# lookup must find a multi-hit and walk again at both sizes.
cache-enable-test-cases: $(BOUND_DESIGN) $(CACHE_ENABLE_BENCH)
	$(call cache_enable_runs,$(CACHE_ENABLE_BEFORE_RTL),$(CACHE_ENABLE_DIR)/before)
	for ways in $(CACHE_ENABLE_WAYS); do \
	    log=$(CACHE_ENABLE_DIR)/before/ways_$$ways.log; \
	    test "$$(cat $(CACHE_ENABLE_DIR)/before/ways_$$ways.status)" -eq 1 && \
	    grep -q '^CACHE_ENABLE FAIL .* step 6: the lookup of K walked again' $$log && \
	    grep -q '^CACHE_ENABLE FAIL .* step 6: ERRLOG holds .*kind 4 (multi-hit)' $$log && \
	    ! grep -q '^CACHE_ENABLE PASS' $$log || \
	    { echo "cache-enable-test-cases: WAYS=$$ways does not fail on the multi-hit"; exit 1; }; \
	done
	@echo "cache-enable-test-cases: the sources before the fix fail on the multi-hit as expected"

CLEAN_DIRS += $(CACHE_ENABLE_DIR)
