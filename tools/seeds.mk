# ------------------------------------------------------------------------------
# seeds.mk  Bench runs over many seeds in Poppy
# ------------------------------------------------------------------------------
# Every bench run draws on its seed, for the walker's latencies, tags, data and
# key pools at least, so every run takes part. The regressions run seeds 1 to
# 200 of each, the CI set seeds 1 to 60 of each on the 1.1 RTL. A listed miss
# is RUN:SEED:CLASS, and a target fails on any other failure, on a listed miss
# that passes and on one whose class has changed.
SEEDS_DIR        := $(BUILD)/seeds
SEEDS_RUNS       := all
SEEDS_REGRESSION := 1-200
SEEDS_CI         := 1-60
SEEDS_JOBS       ?= $(THREADS)
SEEDS_TOOL        = MACRO_MODEL=$(MACRO_MODEL) tools/bench_seeds.sh -j $(SEEDS_JOBS)

.PHONY: seeds-frozen seeds-eco seeds-fill-eco seeds-ci

# ------------------------------------------------------------------------------
# Listed misses
# ------------------------------------------------------------------------------
# Class E7 is the stray fill at the edge of its tracker's miss (design review).
# The unclassed misses are a request that waits for a tracker without bound
# (misses) and two faults of the reference model: an owner fault that the
# model's hash can turn into no fault (faults), and a full set that the 1.0
# model miscounts beside a walk that may serve two states (random seed 72).
# Run r14 gives each one's diagnosis.
SEEDS_OWNER_MISSES  := faults:116:- faults:180:-
SEEDS_STATE_MISSES  := random:72:-

SEEDS_FROZEN_MISSES := random:26:E7 random:32:E7 random:141:E7 random:172:E7 $(SEEDS_OWNER_MISSES) \
                       misses:44:- misses:116:- misses:194:-
SEEDS_ECO_MISSES    := random:51:E7 $(SEEDS_OWNER_MISSES) $(SEEDS_STATE_MISSES) \
                       misses:80:- misses:128:- misses:175:- misses:178:- misses:180:-
SEEDS_FILL_MISSES   := \
                       misses:80:- misses:128:- misses:175:- misses:178:- misses:180:-
SEEDS_CI_MISSES     :=

# ------------------------------------------------------------------------------
# Regressions
# ------------------------------------------------------------------------------
seeds-frozen:
	$(SEEDS_TOOL) -m "$(SEEDS_FROZEN_MISSES)" $(SEEDS_DIR)/frozen $(SEEDS_REGRESSION) $(SEEDS_RUNS)

seeds-eco: eco-sources
	DESIGN_JSON=$(ECO_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_ECO_MISSES)" \
	    $(SEEDS_DIR)/eco $(SEEDS_REGRESSION) $(SEEDS_RUNS)

# The regression of record
seeds-fill-eco: fill-eco-sources
	DESIGN_JSON=$(FILL_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_FILL_MISSES)" \
	    $(SEEDS_DIR)/fill_eco $(SEEDS_REGRESSION) $(SEEDS_RUNS)

# ------------------------------------------------------------------------------
# CI set
# ------------------------------------------------------------------------------
seeds-ci: fill-eco-sources
	DESIGN_JSON=$(FILL_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_CI_MISSES)" \
	    $(SEEDS_DIR)/ci $(SEEDS_CI) $(SEEDS_RUNS)

CLEAN_DIRS += $(SEEDS_DIR)
