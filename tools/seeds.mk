# ------------------------------------------------------------------------------
# seeds.mk  Bench runs over many seeds in Poppy
# ------------------------------------------------------------------------------
# Every bench run draws on its seed, for the walker's latencies, tags, data and
# key pools at least, so every run takes part. The regressions run seeds 1 to
# 200 of each, the CI set seeds 1 to 60 of each on the 1.2 RTL, with the
# misses seeds that waited without bound before release 1.2. A listed miss is
# RUN:SEED:CLASS, and a target fails on any other failure, on a listed miss
# that passes and on one whose class has changed.
SEEDS_DIR        := $(BUILD)/seeds
SEEDS_RUNS       := all
SEEDS_REGRESSION := 1-200
SEEDS_CI         := 1-60
SEEDS_CI_WAITS   := 44,80,116,128,175,178,180,194
SEEDS_JOBS       ?= $(THREADS)
SEEDS_TOOL        = MACRO_MODEL=$(MACRO_MODEL) tools/bench_seeds.sh -j $(SEEDS_JOBS)

.PHONY: seeds-frozen seeds-eco seeds-fill-eco seeds-bound-eco seeds-ci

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

# Release 1.2 bounds the tracker wait, so the misses seeds above pass the
# wait on it. Its misses run also resets the core while verdicts are pushed
# into an empty verdict queue; the head register, whose data bits have no
# reset, loaded such a verdict at the first edge in reset, so vrd_data changed
# while vrd_valid was low (design review, finding E20; seeds 2, 39, 44, 54 and
# 128 in run r18). The 1.2 RTL keeps the head from loading in a core reset, so
# no seed of the 1.2 RTL is listed. The earlier benches do not reset the core
# with verdicts in flight, so their lists hold no E20 seed.
SEEDS_BOUND_MISSES    :=
SEEDS_CI_MISSES       :=
SEEDS_CI_WAIT_MISSES  :=

# ------------------------------------------------------------------------------
# Regressions
# ------------------------------------------------------------------------------
seeds-frozen:
	$(SEEDS_TOOL) -m "$(SEEDS_FROZEN_MISSES)" $(SEEDS_DIR)/frozen $(SEEDS_REGRESSION) $(SEEDS_RUNS)

seeds-eco: eco-sources
	DESIGN_JSON=$(ECO_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_ECO_MISSES)" \
	    $(SEEDS_DIR)/eco $(SEEDS_REGRESSION) $(SEEDS_RUNS)

seeds-fill-eco: fill-eco-sources
	DESIGN_JSON=$(FILL_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_FILL_MISSES)" \
	    $(SEEDS_DIR)/fill_eco $(SEEDS_REGRESSION) $(SEEDS_RUNS)

# The regression of record
seeds-bound-eco: bound-eco-sources
	DESIGN_JSON=$(BOUND_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_BOUND_MISSES)" \
	    $(SEEDS_DIR)/bound_eco $(SEEDS_REGRESSION) $(SEEDS_RUNS)

# ------------------------------------------------------------------------------
# CI set
# ------------------------------------------------------------------------------
seeds-ci: bound-eco-sources
	DESIGN_JSON=$(BOUND_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_CI_MISSES)" \
	    $(SEEDS_DIR)/ci $(SEEDS_CI) $(SEEDS_RUNS)
	DESIGN_JSON=$(BOUND_DESIGN) $(SEEDS_TOOL) -m "$(SEEDS_CI_WAIT_MISSES)" \
	    $(SEEDS_DIR)/ci_waits $(SEEDS_CI_WAITS) misses

# The ecc run at the grade's period, where the locked bench's ERRLOG sweep
# waits longest for its clk phase (about 60,800 cycles against 34,400 at
# 0.8888 ns)
.PHONY: seeds-ci-grade

seeds-ci-grade: grade-sources
	DESIGN_JSON=$(GRADE_DESIGN) $(SEEDS_TOOL) $(SEEDS_DIR)/ci_grade $(SEEDS_CI) ecc

CLEAN_DIRS += $(SEEDS_DIR)
