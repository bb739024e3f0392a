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
