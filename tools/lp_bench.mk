# ------------------------------------------------------------------------------
# lp_bench.mk  Bench, seeds and assertion cases of the power layer
# ------------------------------------------------------------------------------
# The runs below take at most LP_THREADS cores each, so that they repeat
# exactly beside the layout runs of the low-power layout.
LP_THREADS     ?= 4
LP_VERIFY_DIR  := $(BUILD)/lp_verify
LP_SEEDS_DIR   := $(BUILD)/lp_seeds
LP_SECOND_DRAW := 2

.PHONY: lp-signoff-bench lp-seeds lp-assertion-cases

# ------------------------------------------------------------------------------
# Sign-off bench, coverage and both mutant draws
# ------------------------------------------------------------------------------
# The second draw takes another seed, so that 50 mutants of the power layer
# are judged in all.
LP_BENCH_CHECKS := lock,design,bench,coverage,mutants

lp-signoff-bench: $(LP_DESIGN)
	status=0; \
	signoff run $(LP_SIGNOFF) -j $(LP_THREADS) -D build=$(BUILD) --only $(LP_BENCH_CHECKS) \
	    --out $(BUILD)/signoff-lp-bench || status=1; \
	signoff run $(LP_SIGNOFF) -j $(LP_THREADS) -D build=$(BUILD) --only $(LP_BENCH_CHECKS) \
	    --seed $(LP_SECOND_DRAW) --out $(BUILD)/signoff-lp-bench-seed$(LP_SECOND_DRAW) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Seed regression
# ------------------------------------------------------------------------------
# Seeds 1 to 200 of every run on the power layer. No miss is listed, as for the
# 1.2 RTL, whose function the layer keeps.
LP_SEEDS_MISSES :=

lp-seeds: $(LP_DESIGN)
	DESIGN_JSON=$(LP_DESIGN) MACRO_MODEL=$(MACRO_MODEL) tools/bench_seeds.sh -j $(LP_THREADS) \
	    -m "$(LP_SEEDS_MISSES)" $(LP_SEEDS_DIR) $(SEEDS_REGRESSION) $(SEEDS_RUNS)

CLEAN_DIRS += $(LP_SEEDS_DIR)

# ------------------------------------------------------------------------------
# Assertion cases
# ------------------------------------------------------------------------------
# Each case is CASE:RUNS:FIRES, with the assertions that must fire (sram in
# the SRAM wrapper, word and combined in the way, request_e2 and request_e3 in
# the slot arbiter, command in the sweep), and the others must stay silent.
# The unchanged layer must pass its runs with none. Each case is a gate enable
# that leaves out a term or comes one edge off, or a chip enable that leaves
# out the sweep read, which only the way's word check sees.
LP_ASSERTION_CASES := none:workload+invalidate:- \
                      lp_macro_clock_no_write:workload:sram \
                      lp_macro_clock_no_sweep:invalidate:sram \
                      lp_chip_enable_no_sweep:invalidate:word \
                      lp_read_e1_no_sweep:invalidate:word \
                      lp_word_gate_late:workload:word \
                      lp_combined_gate_early:workload:combined \
                      lp_e2_request_gate_late:workload:request_e2 \
                      lp_e3_request_gate_late:workload:request_e3 \
                      lp_command_gate_late:invalidate:command
LP_CASE_PATCHES    := $(patsubst %,tests/cases/%.patch,$(filter-out none,$(foreach spec,$(LP_ASSERTION_CASES),$(firstword $(subst :, ,$(spec))))))

lp-assertion-cases: $(LP_DESIGN) $(LP_CASE_PATCHES)
	MACRO_MODEL=$(MACRO_MODEL) tools/lp_assertion_cases.sh $(LP_VERIFY_DIR)/cases $(LP_DESIGN) $(LP_THREADS) \
	    $(LP_ASSERTION_CASES)
	@echo "lp-assertion-cases: every case fired its own assertions and no other"

CLEAN_DIRS += $(LP_VERIFY_DIR)

# ------------------------------------------------------------------------------
# Tests for the survivors of the second draw
# ------------------------------------------------------------------------------
# The locked bench cannot change, so each survivor that changes an output has
# its test as a bench patch for the next lock (tests/cases/lp_bench_*.patch),
# with a run of its own. The test must pass on the power layer and fail with
# the survivor forced from a second top (tests/cases/lp_survivor_*.sv).
LP_SURVIVOR_DIR   := $(LP_VERIFY_DIR)/survivors
LP_CELL_MODEL      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LP_BENCH_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(LP_DESIGN)"))["clocks"][0]["period_ns"])')

# $(call lp_survivor_bench,PATCH,RUN,TOPS,LOG,PLUSARGS) runs test=RUN of the
# bench with tests/cases/PATCH.patch and the extra tops TOPS into LOG.
define lp_survivor_bench
	poppy sim $(MACRO_MODEL) $(LP_RTL) $(LP_SRC)/model/s2tlb_ref.sv $(LP_SURVIVOR_DIR)/$(1)/tb/s2tlb_tb.sv \
	    $(addprefix tests/cases/,$(addsuffix .sv,$(3))) -v $(LP_CELL_MODEL) --top s2tlb_tb $(addprefix --top ,$(3)) \
	    --timescale 1ns/1ps --seed 1 --threads $(LP_THREADS) --cache $(LP_SURVIVOR_DIR)/$(1)/cache \
	    +test=$(2) +seed=1 +period_ns=$(LP_BENCH_PERIOD) $(5) > $(LP_SURVIVOR_DIR)/$(1)/$(4) 2>&1
endef

# $(call lp_survivor_pass,PATCH,RUN) patches a copy of the bench and requires
# test=RUN to pass on the power layer.
define lp_survivor_pass
	rm -rf $(LP_SURVIVOR_DIR)/$(1)
	mkdir -p $(LP_SURVIVOR_DIR)/$(1)
	cp -r $(LP_SRC)/tb $(LP_SURVIVOR_DIR)/$(1)/
	patch -s -p1 -d $(LP_SURVIVOR_DIR)/$(1) --no-backup-if-mismatch < tests/cases/$(1).patch
	$(call lp_survivor_bench,$(1),$(2),,$(2).log) \
	    || { grep -m 3 -E '^BENCH|ERROR' $(LP_SURVIVOR_DIR)/$(1)/$(2).log; \
	         echo "lp-survivor-tests: test=$(2) fails on the power layer"; exit 1; }
	test "$$(grep '^BENCH' $(LP_SURVIVOR_DIR)/$(1)/$(2).log | tail -1)" = "BENCH PASS"
endef

# $(call lp_survivor_fail,PATCH,RUN,SURVIVOR,MESSAGE,PLUSARGS) requires test=RUN
# to fail with SURVIVOR forced, on a BENCH FAIL line that matches MESSAGE.
define lp_survivor_fail
	$(call lp_survivor_bench,$(1),$(2),$(3),$(3)$(subst =,_,$(5)).log,$(5)) || true
	grep -m 1 '^BENCH FAIL' $(LP_SURVIVOR_DIR)/$(1)/$(3)$(subst =,_,$(5)).log || true
	grep -q -E '^BENCH FAIL .*$(4)' $(LP_SURVIVOR_DIR)/$(1)/$(3)$(subst =,_,$(5)).log \
	    || { echo "lp-survivor-tests: test=$(2) does not catch $(3) $(5)"; exit 1; }
endef

define newline


endef

# Survivor 8 stands in one way above way 0, so the test must catch it in each.
.PHONY: lp-survivor-tests

lp-survivor-tests: $(LP_DESIGN)
	$(call lp_survivor_pass,lp_bench_ecc_every_way,ecc_every_way)
	$(call lp_survivor_fail,lp_bench_ecc_every_way,ecc_every_way,lp_survivor_7,data word in way 9)
	$(foreach way,1 2 3 4 5 6 7 8 9,$(call lp_survivor_fail,lp_bench_ecc_every_way,ecc_every_way,lp_survivor_8,data word in way $(way): ERRLOG,+survivor_way=$(way))$(newline))
	$(call lp_survivor_pass,lp_bench_requeue_every_slot,requeue_every_slot)
	$(call lp_survivor_fail,lp_bench_requeue_every_slot,requeue_every_slot,lp_survivor_24,slot 9: command accepted)
	$(call lp_survivor_pass,lp_bench_multi_in_every_group,multi_in_every_group)
	$(call lp_survivor_fail,lp_bench_multi_in_every_group,multi_in_every_group,lp_survivor_107,set 143 after a multi-hit)
	@echo "lp-survivor-tests: every test passes on the power layer and catches its survivor"

CLEAN_DIRS += $(LP_SURVIVOR_DIR)

# ------------------------------------------------------------------------------
# Proof of survivor 95 of the second draw
# ------------------------------------------------------------------------------
# The mutant lets way 9 search at a sweep pass as well. The proof holds the
# way as released and the way with the mutant side by side behind the slot
# arbiter and a select each, with the other ways' outputs free, and shows by
# induction that the select's outputs, and every way output that the select
# reads, are the same in every state reached after a reset.
LP_SURVIVOR_95       := tests/cases/lp_survivor_95
LP_SURVIVOR_95_FILES := $(LP_SURVIVOR_95).patch $(LP_SURVIVOR_95).sby $(LP_SURVIVOR_95).sv $(LP_SURVIVOR_95)_step.v

# $(call lp_survivor_95_run,NAME,PATCH_FILTER,TASK) copies the power layer's
# RTL into $(LP_SURVIVOR_DIR)/NAME, writes the way with the survivor's patch,
# passed through PATCH_FILTER, as module s2tlb_way_mutant beside it, and runs
# TASK of the proof there. The status of the run is left in NAME/status. The
# RTL's own assertions are taken out of the copies, because the formal reader
# refuses their sampled clocks, and several need the rest of s2tlb.
define lp_survivor_95_run
	rm -rf $(LP_SURVIVOR_DIR)/$(1)
	mkdir -p $(LP_SURVIVOR_DIR)/$(1)/mutant
	cp -r $(LP_SRC)/rtl $(LP_SURVIVOR_DIR)/$(1)/
	cp -r $(LP_SRC)/rtl $(LP_SURVIVOR_DIR)/$(1)/mutant/
	$(2) < $(LP_SURVIVOR_95).patch | patch -s -p1 -d $(LP_SURVIVOR_DIR)/$(1)/mutant --no-backup-if-mismatch
	sed 's/^module s2tlb_way (/module s2tlb_way_mutant (/' $(LP_SURVIVOR_DIR)/$(1)/mutant/rtl/s2tlb_way.v \
	    > $(LP_SURVIVOR_DIR)/$(1)/rtl/s2tlb_way_mutant.v
	for file in $(LP_SURVIVOR_DIR)/$(1)/rtl/*.v; do \
	    awk '/assert property/ { skip = 1 } skip { if (/;[ ]*$$/) skip = 0; next } { print }' $$file > $$file.new; \
	    mv $$file.new $$file; \
	done
	cp $(LP_SURVIVOR_95_FILES) $(LP_SURVIVOR_DIR)/$(1)/
	status=0; (cd $(LP_SURVIVOR_DIR)/$(1) && sby -f lp_survivor_95.sby $(3) > $(3).log 2>&1) || status=$$?; \
	    echo $$status > $(LP_SURVIVOR_DIR)/$(1)/status
	grep -E 'failed assertion|DONE' $(LP_SURVIVOR_DIR)/$(1)/$(3).log | tail -3
endef

.PHONY: lp-survivor-95-proof lp-survivor-95-proof-cases

lp-survivor-95-proof: $(LP_SURVIVOR_DIR)/lp_survivor_95/passed lp-survivor-95-proof-cases

$(LP_SURVIVOR_DIR)/lp_survivor_95/passed: $(LP_DESIGN) $(LP_SURVIVOR_95_FILES)
	$(call lp_survivor_95_run,lp_survivor_95,cat,prove)
	test "$$(cat $(LP_SURVIVOR_DIR)/lp_survivor_95/status)" -eq 0
	grep -q 'DONE (PASS, rc=0)' $(LP_SURVIVOR_DIR)/lp_survivor_95/prove.log
	touch $@

# The same term held at 0 stops every search of way 9, so a lookup's hit must
# differ within the 12 steps (6 clk cycles) of the bounded run.
lp-survivor-95-proof-cases: $(LP_DESIGN) $(LP_SURVIVOR_95_FILES)
	$(call lp_survivor_95_run,lp_survivor_95_stuck_at_0,sed "s/^+\(.*\)1'b1;/+\11'b0;/",bmc)
	grep -q "search      = read_e2 & 1'b0;" $(LP_SURVIVOR_DIR)/lp_survivor_95_stuck_at_0/rtl/s2tlb_way_mutant.v
	test "$$(cat $(LP_SURVIVOR_DIR)/lp_survivor_95_stuck_at_0/status)" -eq 2
	grep -q -E 'failed assertion .*(way_hit|select)' $(LP_SURVIVOR_DIR)/lp_survivor_95_stuck_at_0/bmc.log
	@echo "lp-survivor-95-proof-cases: the term held at 0 fails the way's hit as expected"
