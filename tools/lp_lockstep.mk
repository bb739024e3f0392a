# ------------------------------------------------------------------------------
# lp_lockstep.mk  Power layer against its base RTL in Poppy
# ------------------------------------------------------------------------------
LP_LOCKSTEP_DIR   := $(BUILD)/lp_lockstep
LP_LOCKSTEP_JOBS  := 3
LP_LOCKSTEP_SEEDS := 1-60
LP_LOCKSTEP_TOP   := tb/s2tlb_lockstep.sv
LP_LOCKSTEP_RUN   := tools/lp_lockstep.sh -j $(LP_LOCKSTEP_JOBS)

.PHONY: lp-lockstep lp-lockstep-cases

# ------------------------------------------------------------------------------
# Prefixed copies
# ------------------------------------------------------------------------------
# $(call lockstep_copy,FILES,PREFIX,FOLDER) copies FILES into FOLDER with the
# name of every module that they declare, and every use of it, given PREFIX.
# The macro model and the kit cells keep their names, so that each design has
# macros of its own from one model.
define lockstep_copy
	rm -rf $(3)
	mkdir -p $(3)
	names=$$(sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' $(1) | paste -sd '|'); \
	test -n "$$names"; \
	for file in $(1); do \
	    sed -E "s/\b($$names)\b/$(2)\1/g" $$file > $(3)/$(2)$$(basename $$file); \
	done
	! sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' $(3)/*.v | grep -v '^$(2)'
endef

# $(call lockstep_sources,FOLDER,POWER_LAYER_FILES) writes both copies into
# FOLDER and FOLDER/files.f, the list of every source of a run.
define lockstep_sources
	$(call lockstep_copy,$(2),lp_,$(1)/lp)
	$(call lockstep_copy,$(LP_BASE_RTL),base_,$(1)/base)
	printf '%s\n' $(MACRO_MODEL) $(1)/lp/*.v $(1)/base/*.v $(LP_LOCKSTEP_TOP) $(BOUND_BENCH_FILES) > $(1)/files.f
endef

# ------------------------------------------------------------------------------
# Lockstep runs
# ------------------------------------------------------------------------------
# Every run of the locked 1.2 bench over seeds 1 to 60 (about 8 minutes at
# three jobs). The bench drives the lockstep top in place of the block.
lp-lockstep: $(LP_DESIGN) $(BOUND_DESIGN) $(LP_LOCKSTEP_TOP) lp-lockstep-cases
	$(call lockstep_sources,$(LP_LOCKSTEP_DIR)/main,$(LP_RTL))
	$(LP_LOCKSTEP_RUN) $(LP_LOCKSTEP_DIR)/main/runs $(BOUND_DESIGN) $(LP_LOCKSTEP_DIR)/main/files.f \
	    $(LP_LOCKSTEP_SEEDS) all

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------
# The power layer with the ECC corrected event counted on every pass, not only
# on reads. It differs from its base only where a write or idle pass meets a
# held or unknown word, and the workload run must stop on ring_out_data when
# the bench reads the counter.
LP_LOCKSTEP_CASE     := lp_corrected_unqualified
LP_LOCKSTEP_CASE_DIR := $(LP_LOCKSTEP_DIR)/cases/$(LP_LOCKSTEP_CASE)

lp-lockstep-cases: $(LP_DESIGN) $(BOUND_DESIGN) $(LP_LOCKSTEP_TOP) tests/cases/$(LP_LOCKSTEP_CASE).patch
	rm -rf $(LP_LOCKSTEP_CASE_DIR)
	mkdir -p $(LP_LOCKSTEP_CASE_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_LOCKSTEP_CASE_DIR)/src/
	patch -s -p1 -d $(LP_LOCKSTEP_CASE_DIR)/src --no-backup-if-mismatch < tests/cases/$(LP_LOCKSTEP_CASE).patch
	$(call lockstep_sources,$(LP_LOCKSTEP_CASE_DIR),$(patsubst $(LP_SRC)/%,$(LP_LOCKSTEP_CASE_DIR)/src/%,$(LP_RTL)))
	status=0; $(LP_LOCKSTEP_RUN) $(LP_LOCKSTEP_CASE_DIR)/runs $(BOUND_DESIGN) $(LP_LOCKSTEP_CASE_DIR)/files.f 1 workload \
	    > $(LP_LOCKSTEP_CASE_DIR)/runs.out || status=$$?; cat $(LP_LOCKSTEP_CASE_DIR)/runs.out; test $$status -eq 1
	grep -q '^difference  workload seed 1: LOCKSTEP DIFF clk edge [0-9]* at .*: ring_out_data power layer' \
	    $(LP_LOCKSTEP_CASE_DIR)/runs.out
	@echo "lp-lockstep-cases: the unqualified corrected event differs from its base as expected"

CLEAN_DIRS += $(LP_LOCKSTEP_DIR)

# ------------------------------------------------------------------------------
# Test of survivor 11 of the second draw
# ------------------------------------------------------------------------------
# Survivor 11 holds the E2 search term of the sweep's drain at 1, so inv_done
# comes 3 edges late when a fill write of set 254 or 255 takes the slot after
# the sweep's last read. No rule of the specification bounds inv_done there,
# but the low-power layout must behave at its ports as its base RTL, cycle for
# cycle. The run sweep_end_fills (tests/cases/lp_bench_sweep_end_fills.patch)
# reaches that slot order, and tools/lp_sweep_end_test.sh runs it in the
# lockstep top at WAYS 10 and 7: as released, with the survivor forced, and
# with its failing case.
LP_SWEEP_END_DIR   := $(LP_LOCKSTEP_DIR)/sweep_end
LP_SWEEP_END_WAYS  := 10 7
LP_SWEEP_END_FILES := tests/cases/lp_bench_sweep_end_fills.patch tests/cases/lp_sweep_end_reach.sv \
                      tests/cases/lp_survivor_11.sv tools/lp_sweep_end_test.sh

.PHONY: lp-survivor-11-test

lp-survivor-11-test: $(LP_DESIGN) $(BOUND_DESIGN) $(LP_LOCKSTEP_TOP) $(LP_SWEEP_END_FILES)
	$(call lockstep_sources,$(LP_SWEEP_END_DIR),$(LP_RTL))
	rm -rf $(LP_SWEEP_END_DIR)/bench
	mkdir -p $(LP_SWEEP_END_DIR)/bench
	cp -r $(LP_SRC)/tb $(LP_SWEEP_END_DIR)/bench/
	patch -s -p1 -d $(LP_SWEEP_END_DIR)/bench --no-backup-if-mismatch < tests/cases/lp_bench_sweep_end_fills.patch
	status=0; for ways in $(LP_SWEEP_END_WAYS); do \
	    bench=$(LP_SWEEP_END_DIR)/bench/s2tlb_tb_$$ways.sv; \
	    sed "s/^    s2tlb dut (/    s2tlb #(.WAYS($$ways)) dut (/" $(LP_SWEEP_END_DIR)/bench/tb/s2tlb_tb.sv > $$bench; \
	    grep -q "^    s2tlb #(.WAYS($$ways)) dut (" $$bench || exit 1; \
	    grep -v '/tb/s2tlb_tb\.sv$$' $(LP_SWEEP_END_DIR)/files.f > $(LP_SWEEP_END_DIR)/files_$$ways.f; \
	    echo $$bench >> $(LP_SWEEP_END_DIR)/files_$$ways.f; \
	    test $$(wc -l < $(LP_SWEEP_END_DIR)/files_$$ways.f) -eq $$(wc -l < $(LP_SWEEP_END_DIR)/files.f) || exit 1; \
	    echo "WAYS=$$ways"; \
	    tools/lp_sweep_end_test.sh $(LP_SWEEP_END_DIR)/ways_$$ways $(LP_SWEEP_END_DIR)/files_$$ways.f \
	        $(LP_BENCH_PERIOD) $(LP_THREADS) || status=1; \
	done; exit $$status
	@echo "lp-survivor-11-test: the run reaches the slot order and catches survivor 11 at every size"
