# ------------------------------------------------------------------------------
# Makefile  Build, check and sign-off of the s2tlb block
# ------------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# WAYS defaults to the top module's parameter value, so the RTL is the one place
# that sets it. make WAYS=N builds another size.
ifeq ($(origin WAYS),undefined)
WAYS := $(shell sed -n 's/^ *parameter *WAYS *= *\([0-9][0-9]*\).*/\1/p' rtl/s2tlb.v | head -1)
endif
THREADS ?= 8

BUILD  := build
STAMPS := $(BUILD)/stamps

SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF   := signoff/s2tlb.toml

# ------------------------------------------------------------------------------
# Sources, taken from design.json so that make and sign-off read one list
# ------------------------------------------------------------------------------
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL         := $(call design_field,d["files"])
MACRO_MODEL := rtl/model/fakeram_256x64.v
BENCH_FILES := $(call design_field,d["bench"]["files"])

ifeq ($(strip $(RTL)),)
$(error design.json gives no RTL files)
endif
ifeq ($(strip $(WAYS)),)
$(error rtl/s2tlb.v gives no WAYS parameter)
endif

# ------------------------------------------------------------------------------
# Stage results, shared by the rules in tools/
# ------------------------------------------------------------------------------
SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/s2tlb.v
SYNTH_STAGES   := $(SYNTH_DIR)/stages
SYNTH_STAMP    := $(STAMPS)/synth.hash

PNR_DIR        := $(BUILD)/pnr
FLOORPLAN_DEF  := $(PNR_DIR)/floorplan.def
PLACED_DEF     := $(PNR_DIR)/placed.def
PLACED_NETLIST := $(PNR_DIR)/placed.v
CTS_DEF        := $(PNR_DIR)/cts.def
ROUTED_DEF     := $(PNR_DIR)/routed.def
FINAL_DEF      := $(PNR_DIR)/final.def
FINAL_GDS      := $(PNR_DIR)/final.gds

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(call content_stamp,NAME,FILES,TEXT) defines $(STAMPS)/NAME.hash, which lists
# the sha256 of FILES and then TEXT. The file is rewritten only when that list
# changes, so a rule that depends on it reruns on content alone. A missing input
# fails the stamp.
define content_stamp
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Tool rules
# ------------------------------------------------------------------------------
# The ECO rules build on the stage results of the others, so they come last,
# and each ECO builds on the one before. The 1.2 GHz grade and the low-power
# layout take the 1.2 sources, and the rules of the low-power layout's own
# checks (lp_*.mk) follow its sources.
LAYER_RULES := tools/eco.mk tools/fill_eco.mk tools/bound_eco.mk tools/grade.mk tools/lp.mk
include $(sort $(filter-out $(LAYER_RULES) tools/lp_%.mk,$(wildcard tools/*.mk)))
include $(LAYER_RULES)
include $(sort $(wildcard tools/lp_*.mk))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# A stage whose rules are not included yet has no rule for its result, so make
# stops there.
.DEFAULT_GOAL := all

.PHONY: all synth floorplan place cts route finish model bench equivalence signoff ci clean

all: finish

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF)

cts: $(CTS_DEF)

route: $(ROUTED_DEF)

finish: $(FINAL_DEF) $(FINAL_GDS)

model:
	$(MAKE) -C model

bench: bench-rtl


# The project's own checks run after sign-off, also when it fails, so that one
# run shows every miss. make signoff judges the signed-off database, the
# three ECO databases, the 1.2 GHz grade and the low-power layout, and
# signoff-frozen, eco-signoff, fill-eco-signoff, bound-eco-signoff,
# grade-signoff and lp-signoff one each.
# SIGNOFF_FLAGS passes --record or --release to the command.
SIGNOFF_FLAGS ?=

.PHONY: signoff-frozen

signoff-frozen: finish
	status=0; signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) own-checks || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" signoff-frozen || status=1; \
	$(MAKE) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" eco-signoff || status=1; \
	$(MAKE) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" fill-eco-signoff || status=1; \
	$(MAKE) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bound-eco-signoff || status=1; \
	$(MAKE) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" grade-signoff || status=1; \
	$(MAKE) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" lp-signoff || status=1; \
	exit $$status

# Targets that sign-off does not measure, on the final layout
.PHONY: own-checks
own-checks: finish check-floorplan scan-shift reset-sim clock-report
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(FINAL_DEF)
	python3 scripts/chain_lengths.py $(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# ECO room and frozen instances
# ------------------------------------------------------------------------------
.PHONY: free-area free-area-cases frozen-share frozen-share-cases eco-frozen-share

LAYOUT_CASES := $(PNR_DIR)/cases
FREE_AREA    := python3 scripts/free_area.py --lef-dir $(PLATFORM_DIR)/lef
FROZEN_SHARE := python3 scripts/frozen_share.py --lef-dir $(PLATFORM_DIR)/lef --min-kept 0.97

# The start is the signed-off layout. FROZEN_ECO has no default, so that the
# check never passes by comparing a DEF with itself.
FROZEN_START ?= $(FINAL_DEF)
FROZEN_ECO   ?=

free-area: $(FINAL_DEF) free-area-cases
	$(FREE_AREA) $(FINAL_DEF)

# A DEF without the rows of the way 3 channel cannot be judged, and the check
# must say so with exit code 1.
free-area-cases: $(FINAL_DEF)
	mkdir -p $(LAYOUT_CASES)
	python3 tests/cases/channel_rows_removed.py $(FINAL_DEF) $(LAYOUT_CASES)/channel_rows_removed.def
	status=0; $(FREE_AREA) $(LAYOUT_CASES)/channel_rows_removed.def \
	    > $(LAYOUT_CASES)/channel_rows_removed.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL regions: way 3 channel has no rows$$' $(LAYOUT_CASES)/channel_rows_removed.out
	rm -f $(LAYOUT_CASES)/channel_rows_removed.def
	@echo "free-area-cases: the channel without rows fails as expected"

frozen-share: $(FROZEN_START) $(FROZEN_ECO) frozen-share-cases
	@test -n "$(FROZEN_ECO)" || { echo "frozen-share: set FROZEN_ECO to the DEF after the ECO"; exit 1; }
	$(FROZEN_SHARE) $(FROZEN_START) $(FROZEN_ECO)

# One moved macro must fail the macro check alone, and 4% of the cells moved by
# one site must fail the kept share alone.
frozen-share-cases: $(FINAL_DEF)
	mkdir -p $(LAYOUT_CASES)
	python3 tests/cases/macro_moved.py $(FINAL_DEF) $(LAYOUT_CASES)/macro_moved.def
	status=0; $(FROZEN_SHARE) $(FINAL_DEF) $(LAYOUT_CASES)/macro_moved.def \
	    > $(LAYOUT_CASES)/macro_moved.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL macros: g_way\[7\]\.u_way\.u_data\.u_macro fakeram_256x64 at ' $(LAYOUT_CASES)/macro_moved.out
	grep -q '^PASS kept_location: ' $(LAYOUT_CASES)/macro_moved.out
	python3 tests/cases/cells_shifted.py $(FINAL_DEF) $(LAYOUT_CASES)/cells_shifted.def
	status=0; $(FROZEN_SHARE) $(FINAL_DEF) $(LAYOUT_CASES)/cells_shifted.def \
	    > $(LAYOUT_CASES)/cells_shifted.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL kept_location: .* (96\.[0-9]*%, at least 97\.00%)' $(LAYOUT_CASES)/cells_shifted.out
	grep -q '^PASS macros: ' $(LAYOUT_CASES)/cells_shifted.out
	rm -f $(LAYOUT_CASES)/macro_moved.def $(LAYOUT_CASES)/cells_shifted.def
	@echo "frozen-share-cases: the moved macro and the shifted cells fail as expected"

eco-frozen-share: $(FINAL_DEF) $(ECO_FINAL_DEF) frozen-share-cases
	$(FROZEN_SHARE) $(FINAL_DEF) $(ECO_FINAL_DEF)

# ------------------------------------------------------------------------------
# Slack by path class on the final layout
# ------------------------------------------------------------------------------
MARGIN_DIR    := $(BUILD)/margins
MARGIN_TIMING := $(MARGIN_DIR)/signoff
MARGIN_SPEF   := $(MARGIN_TIMING)/parasitics/SS.spef

# The map runs in the timer that sign-off runs. The router's own session sets
# the port budgets through the other branch of the procedures that sign-off
# gives the SDC, and its slack on vrd_valid was 32 ps off the sign-off figure.
MARGIN_MAP := DESIGN_SDC=$(SDC_FUNC) MARGIN_TIMING=$(MARGIN_TIMING) \
              openroad -no_splash -no_init -threads $(THREADS) -exit scripts/margin_map.tcl

.PHONY: margin-map margin-map-cases

# The sign-off slack check extracts the wires and writes the timing sessions
# that the map reads. The map is wanted most when a slack fails, so the
# check's verdict is not judged here, only its output.
$(MARGIN_SPEF): $(FINAL_DEF)
	mkdir -p $(MARGIN_DIR)
	signoff run $(SIGNOFF) -j $(THREADS) --only slack --out $(MARGIN_TIMING) -D build=$(BUILD) \
	    > $(MARGIN_DIR)/signoff.log 2>&1 || true
	test -f $@ || { tail -20 $(MARGIN_DIR)/signoff.log; exit 1; }

margin-map: $(MARGIN_SPEF) margin-map-cases
	for corner in SS FF; do \
	    MARGIN_CORNER=$$corner MARGIN_REPORT=$(MARGIN_DIR)/margins_$$corner.rpt $(MARGIN_MAP) \
	        > $(MARGIN_DIR)/margins_$$corner.log 2>&1 || { tail -5 $(MARGIN_DIR)/margins_$$corner.log; \
	        cat $(MARGIN_DIR)/margins_$$corner.rpt; exit 1; }; \
	    cat $(MARGIN_DIR)/margins_$$corner.rpt; \
	done

# A SPEF without the nets of the fill tag buffer must fail the map for that
# reason, with exit code 1.
margin-map-cases: $(MARGIN_SPEF)
	mkdir -p $(MARGIN_DIR)/cases
	python3 tests/cases/spef_nets_dropped.py $(MARGIN_SPEF) $(MARGIN_DIR)/cases/nets_dropped.spef
	status=0; MARGIN_CORNER=SS MARGIN_SPEF=$(MARGIN_DIR)/cases/nets_dropped.spef \
	    MARGIN_REPORT=$(MARGIN_DIR)/cases/nets_dropped.rpt $(MARGIN_MAP) \
	    > $(MARGIN_DIR)/cases/nets_dropped.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL parasitics: [0-9]* loaded nets without extracted wires' $(MARGIN_DIR)/cases/nets_dropped.rpt
	rm -f $(MARGIN_DIR)/cases/nets_dropped.spef
	@echo "margin-map-cases: the SPEF without the fill tag buffer nets fails as expected"


CLEAN_DIRS += $(MARGIN_DIR)

# ------------------------------------------------------------------------------
# Slack of the fill acceptance cone in both ECO databases
# ------------------------------------------------------------------------------
# The sign-off slack check of each ECO configuration writes the timing session
# that scripts/cone_slack.tcl reads, one corner a session.
CONE_DIR    := $(BUILD)/cone
CONE_SLACK   = DESIGN_SDC=$(SDC_FUNC) openroad -no_splash -no_init -threads $(THREADS) -exit scripts/cone_slack.tcl

.PHONY: cone-slack cone-slack-cases

$(CONE_DIR)/eco/parasitics/SS.spef: $(ECO_FINAL_DEF)
	mkdir -p $(CONE_DIR)
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --only slack --out $(CONE_DIR)/eco -D build=$(BUILD) \
	    > $(CONE_DIR)/eco.log 2>&1 || true
	test -f $@ || { tail -20 $(CONE_DIR)/eco.log; exit 1; }

$(CONE_DIR)/fill_eco/parasitics/SS.spef: $(FILL_FINAL_DEF)
	mkdir -p $(CONE_DIR)
	signoff run $(FILL_SIGNOFF) -j $(THREADS) --only slack --out $(CONE_DIR)/fill_eco -D build=$(BUILD) \
	    > $(CONE_DIR)/fill_eco.log 2>&1 || true
	test -f $@ || { tail -20 $(CONE_DIR)/fill_eco.log; exit 1; }

cone-slack: $(CONE_DIR)/eco/parasitics/SS.spef $(CONE_DIR)/fill_eco/parasitics/SS.spef cone-slack-cases
	for database in eco fill_eco; do for corner in SS FF; do \
	    CONE_TIMING=$(CONE_DIR)/$$database CONE_CORNER=$$corner CONE_REPORT=$(CONE_DIR)/$${database}_$$corner.rpt \
	        $(CONE_SLACK) > $(CONE_DIR)/$${database}_$$corner.log 2>&1 \
	        || { cat $(CONE_DIR)/$${database}_$$corner.rpt; exit 1; }; \
	    echo "== $$database"; cat $(CONE_DIR)/$${database}_$$corner.rpt; \
	done; done

# A start that matches no register must fail the report with exit code 1.
cone-slack-cases: $(CONE_DIR)/fill_eco/parasitics/SS.spef
	status=0; CONE_TIMING=$(CONE_DIR)/fill_eco CONE_CORNER=SS CONE_REPORT=$(CONE_DIR)/case.rpt \
	    CONE_STARTS="{fill valid} u_fill.no_such_register*" $(CONE_SLACK) > $(CONE_DIR)/case.log 2>&1 || status=$$?; \
	    test $$status -eq 1
	grep -q '^FAIL starts: no register output matches u_fill.no_such_register' $(CONE_DIR)/case.rpt
	@echo "cone-slack-cases: the start without a register fails as expected"

CLEAN_DIRS += $(CONE_DIR)

# ------------------------------------------------------------------------------
# Picture of the ECO layout
# ------------------------------------------------------------------------------
doc/layout_eco.png: $(ECO_FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_LAYOUT=$@ PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(ECO_PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_PNR_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Committed views of the ECO database
# ------------------------------------------------------------------------------
# views/ holds the small hand-off views of the ECO database, the one handed
# off. Sign-off of the ECO proves them equal to the ones that make handoff-eco
# writes, and make views-update copies them in.
ECO_VIEW_DIR   := $(HANDOFF_DIR)/eco
ECO_PIN_ORDER  := $(ECO_VIEW_DIR)/s2tlb_pin_order.rst
ECO_SMALL_VIEWS = $(ECO_VIEW_DIR)/s2tlb.lef $(wildcard $(ECO_VIEW_DIR)/s2tlb_*.lib) \
                  $(wildcard $(ECO_VIEW_DIR)/s2tlb_*.sdc) $(ECO_PIN_ORDER)

$(ECO_PIN_ORDER): $(ECO_FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(ECO_FINAL_DEF) -o $@

.PHONY: eco-views views-update

eco-views: handoff-eco $(ECO_PIN_ORDER)

views-update: eco-views
	mkdir -p views
	cp $(ECO_SMALL_VIEWS) views/

# ------------------------------------------------------------------------------
# Proofs of surviving mutants
# ------------------------------------------------------------------------------
MUTANT_DIR     := $(BUILD)/mutant_proof
SURVIVOR_109   := tests/cases/survivor_109
SURVIVOR_FILES := $(SURVIVOR_109).patch $(SURVIVOR_109).sby $(SURVIVOR_109).sv

.PHONY: survivor-109-proof survivor-109-proof-cases

# $(call survivor_run,NAME,PATCH_FILTER,TASK) copies the 1.2 RTL into
# $(MUTANT_DIR)/NAME, applies the survivor's patch through PATCH_FILTER and
# runs TASK of the proof there. The status of the run is left in NAME/status.
define survivor_run
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	cp -r $(BOUND_SRC)/rtl $(MUTANT_DIR)/$(1)/
	$(2) < $(SURVIVOR_109).patch | patch -s -p1 -d $(MUTANT_DIR)/$(1) --no-backup-if-mismatch
	cp $(SURVIVOR_109).sby $(SURVIVOR_109).sv $(MUTANT_DIR)/$(1)/
	status=0; (cd $(MUTANT_DIR)/$(1) && sby -f survivor_109.sby $(3) > $(3).log 2>&1) || status=$$?; \
	    echo $$status > $(MUTANT_DIR)/$(1)/status
	grep -E 'failed assertion|DONE' $(MUTANT_DIR)/$(1)/$(3).log | tail -3
endef

# The mutant holds the wait state term of a slot's release at 1. The proof
# shows by induction that every slot's release equals the 1.2 term in every
# state reached after a reset, so the mutant and the 1.2 RTL move alike.
survivor-109-proof: $(MUTANT_DIR)/survivor_109/passed survivor-109-proof-cases

$(MUTANT_DIR)/survivor_109/passed: $(BOUND_DESIGN) $(SURVIVOR_FILES)
	$(call survivor_run,survivor_109,cat,prove)
	test "$$(cat $(MUTANT_DIR)/survivor_109/status)" -eq 0
	grep -q 'DONE (PASS, rc=0)' $(MUTANT_DIR)/survivor_109/prove.log
	touch $@

# The same term held at 0 leaves a released slot unreserved, so the release
# term must fail within the 12 cycles of the bounded run. A miss joins the
# queue and is released in about 7.
survivor-109-proof-cases: $(BOUND_DESIGN) $(SURVIVOR_FILES)
	$(call survivor_run,survivor_109_stuck_at_0,sed "s/^+\(.*\)1'b1 &&/+\11'b0 \&\&/",bmc)
	grep -q "1'b0 && queue_released" $(MUTANT_DIR)/survivor_109_stuck_at_0/rtl/s2tlb_front.v
	test "$$(cat $(MUTANT_DIR)/survivor_109_stuck_at_0/status)" -eq 2
	grep -q 'failed assertion .*g_release\[[0-9]*\]\.release_term' $(MUTANT_DIR)/survivor_109_stuck_at_0/bmc.log
	@echo "survivor-109-proof-cases: the term held at 0 fails the release term as expected"

CLEAN_DIRS += $(MUTANT_DIR)

# ------------------------------------------------------------------------------
# Power, hold buffers and clock gates of a sign-off run
# ------------------------------------------------------------------------------
# power-breakdown-NAME reads the whole sign-off run of NAME in build/signoff
# (make bound-eco-signoff or grade-signoff first) and the stage DEFs of its
# database, times every hold buffer in both modes at SS and FF with the run's
# own libraries, parasitics and constraints, and prints the breakdown tables.
BREAKDOWN_DIR := $(BUILD)/breakdown

define power_breakdown
.PHONY: power-breakdown-$(1)

power-breakdown-$(1):
	mkdir -p $(BREAKDOWN_DIR)/$(1)
	for session in func:SS func:FF shift:SS shift:FF; do \
	    mode=$$$${session%:*}; corner=$$$${session#*:}; \
	    RECOVERY_TIMING=build/signoff/$(1) RECOVERY_MODE=$$$$mode RECOVERY_CORNER=$$$$corner \
	    RECOVERY_TABLE=$(BREAKDOWN_DIR)/$(1)/hold_$$$${mode}_$$$$corner.tsv \
	    RECOVERY_CELLS=$(BREAKDOWN_DIR)/$(1)/cells_$$$${mode}_$$$$corner.tsv \
	        openroad -no_splash -no_init -threads 2 -exit scripts/recovery_timing.tcl \
	        > $(BREAKDOWN_DIR)/$(1)/timing_$$$${mode}_$$$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$$$(jobs -p); do wait $$$$job || status=1; done; \
	if [ $$$$status -ne 0 ]; then tail -3 $(BREAKDOWN_DIR)/$(1)/timing_*.log; exit 1; fi
	python3 scripts/power_breakdown.py --run build/signoff/$(1) --lef-dir $(PLATFORM_DIR)/lef \
	    $$(foreach session,func_SS func_FF shift_SS shift_FF,--timing $$(session)=$(BREAKDOWN_DIR)/$(1)/hold_$$(session).tsv) \
	    --cells $(BREAKDOWN_DIR)/$(1)/cells_func_SS.tsv \
	    $$(foreach stage,$(2),--stage $$(stage)) \
	    | tee $(BREAKDOWN_DIR)/$(1)/breakdown.txt
endef

BOUND_REPAIR_STAGES := clock=$(PNR_DIR)/clock/s2tlb.def groute=$(PNR_DIR)/groute/s2tlb.def \
                       route=$(PNR_DIR)/route/s2tlb.def eco_place=$(ECO_DIR)/pnr/eco_place/s2tlb.def \
                       eco_route=$(ECO_DIR)/pnr/eco_route/s2tlb.def fill_place=$(FILL_DIR)/pnr/fill_place/s2tlb.def \
                       fill_route=$(FILL_DIR)/pnr/fill_route/s2tlb.def bound_place=$(BOUND_DIR)/pnr/bound_place/s2tlb.def \
                       bound_route=$(BOUND_DIR)/pnr/bound_route/s2tlb.def
GRADE_REPAIR_STAGES := clock=$(GRADE_PNR_DIR)/clock/s2tlb.def groute=$(GRADE_PNR_DIR)/groute/s2tlb.def \
                       route=$(GRADE_PNR_DIR)/route/s2tlb.def

LP_REPAIR_STAGES    := clock=$(LP_PNR_DIR)/clock/s2tlb.def groute=$(LP_PNR_DIR)/groute/s2tlb.def \
                       route=$(LP_PNR_DIR)/route/s2tlb.def hold_recovery=$(LP_PNR_DIR)/hold_recovery/s2tlb.def \
                       size_recovery=$(LP_PNR_DIR)/size_recovery/s2tlb.def

$(eval $(call power_breakdown,s2tlb_bound_eco,$(BOUND_REPAIR_STAGES)))
$(eval $(call power_breakdown,s2tlb_1200,$(GRADE_REPAIR_STAGES)))
$(eval $(call power_breakdown,s2tlb_lp,$(LP_REPAIR_STAGES)))

CLEAN_DIRS += $(BREAKDOWN_DIR)

# ------------------------------------------------------------------------------
# Power of the all-hit window
# ------------------------------------------------------------------------------
# The power check of signoff/window/NAME_window.toml measures the workload
# run over its all-hit window alone, on the 1.2 and the low-power databases.
# The two runs have no goal, and the target fails when a run gives no power.
WINDOW_DIR := $(BUILD)/window

.PHONY: window-power

window-power: $(BOUND_FINAL_DEF) $(LP_FINAL_DEF) $(BOUND_DESIGN) $(LP_DESIGN)
	mkdir -p $(WINDOW_DIR)
	for name in s2tlb_bound_eco s2tlb_lp; do \
	    signoff run -j $(THREADS) signoff/window/$${name}_window.toml --only power \
	        --out $(WINDOW_DIR)/$$name > $(WINDOW_DIR)/$$name.log 2>&1 || true; \
	    python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	        print("%s window %.1f ns: %.2f mW, macros %.2f mW, %.1f nJ" % (sys.argv[2], f["workload_ns"], \
	        f["power_mw"], f["macro_power_mw"], f["workload_energy_nj"]))' \
	        $(WINDOW_DIR)/$$name/report.json $$name || { tail -5 $(WINDOW_DIR)/$$name.log; exit 1; }; \
	done

CLEAN_DIRS += $(WINDOW_DIR)

# ------------------------------------------------------------------------------
# Low-power RTL with its clocks driven from C++
# ------------------------------------------------------------------------------
# A SoC team builds the block in Verilator with clk as a top-level input, so the
# gated clocks settle in the same evaluation as clk. The harness runs a miss,
# a fill, a hit, an op 0 command and a second miss with every assertion on,
# at WAYS 10 and 7, and must end in HARNESS PASS with exit status 0.
HARNESS_DIR    := $(BUILD)/harness
HARNESS_SOURCE := tests/s2tlb_clock_harness.cpp
HARNESS_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
HARNESS_CASE   := tests/cases/lp_sram_check_gated_clock.patch

.PHONY: clock-harness clock-harness-cases

# $(call clock_harness,DIR,RTL,WAYS) builds the harness on RTL at WAYS into
# DIR/WAYS and runs it there, with its exit status in DIR/WAYS/status.
define clock_harness
	rm -rf $(1)/$(3)
	mkdir -p $(1)/$(3)
	verilator --cc --exe --build --assert --timescale 1ns/1ps --top-module s2tlb -GWAYS=$(3) \
	    --threads 1 --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --Mdir $(1)/$(3) -o harness $(MACRO_MODEL) $(2) -v $(HARNESS_CELLS) $(HARNESS_SOURCE) \
	    > $(1)/$(3)/build.log 2>&1 || { tail -20 $(1)/$(3)/build.log; exit 1; }
	status=0; timeout 300 $(1)/$(3)/harness > $(1)/$(3)/harness.log 2>&1 || status=$$?; \
	    echo $$status > $(1)/$(3)/status
	tail -1 $(1)/$(3)/harness.log
endef

clock-harness: $(LP_DESIGN) $(HARNESS_SOURCE) $(MACRO_MODEL)
	$(call clock_harness,$(HARNESS_DIR),$(LP_RTL),10)
	$(call clock_harness,$(HARNESS_DIR),$(LP_RTL),7)
	for ways in 10 7; do \
	    test "$$(cat $(HARNESS_DIR)/$$ways/status)" -eq 0 && \
	    test "$$(tail -1 $(HARNESS_DIR)/$$ways/harness.log)" = "HARNESS PASS" || \
	    { echo "clock-harness: WAYS=$$ways does not pass"; exit 1; }; \
	done

# The SRAM wrapper's check in its former form, which samples the gated macro
# clock at the falling edge of clk, must stop the harness on an assertion at
# both sizes. A build failure, a crash or a time-out fails the target.
clock-harness-cases: $(LP_DESIGN) $(HARNESS_SOURCE) $(HARNESS_CASE) $(MACRO_MODEL)
	rm -rf $(HARNESS_DIR)/case
	mkdir -p $(HARNESS_DIR)/case/src
	cp -r $(LP_SRC)/rtl $(HARNESS_DIR)/case/src/
	patch -s -p1 -d $(HARNESS_DIR)/case/src --no-backup-if-mismatch < $(HARNESS_CASE)
	$(call clock_harness,$(HARNESS_DIR)/case,$(patsubst $(LP_SRC)/%,$(HARNESS_DIR)/case/src/%,$(LP_RTL)),10)
	$(call clock_harness,$(HARNESS_DIR)/case,$(patsubst $(LP_SRC)/%,$(HARNESS_DIR)/case/src/%,$(LP_RTL)),7)
	for ways in 10 7; do \
	    test "$$(cat $(HARNESS_DIR)/case/$$ways/status)" -eq 1 && \
	    tail -1 $(HARNESS_DIR)/case/$$ways/harness.log | grep -q '^HARNESS FAIL: assertion failed at cycle ' && \
	    grep -q 's2tlb_sram: chip enable high at an edge that the clock gate held' \
	        $(HARNESS_DIR)/case/$$ways/harness.log || \
	    { echo "clock-harness-cases: WAYS=$$ways does not fail on the SRAM wrapper's check"; exit 1; }; \
	done
	@echo "clock-harness-cases: the former SRAM check fails the harness as expected"

CLEAN_DIRS += $(HARNESS_DIR)

ci:
	bash .ci/run

CLEAN_DIRS += $(STAMPS) $(BUILD)/signoff

clean:
	rm -rf $(CLEAN_DIRS)
