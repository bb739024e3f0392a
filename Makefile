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
# The ECO rules build on the stage results of the others, so they come last.
include $(sort $(filter-out tools/eco.mk,$(wildcard tools/*.mk)))
include tools/eco.mk

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# A stage whose rules are not included yet has no rule for its result, so make
# stops there.
.DEFAULT_GOAL := all

.PHONY: all synth floorplan place cts route finish model bench eqcheck signoff ci clean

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

eqcheck: eqcheck-placed

# The project's own checks run after sign-off, also when it fails, so that one
# run shows every miss.
signoff: finish
	status=0; signoff run -j $(THREADS) $(SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) own-checks || status=1; \
	exit $$status

# Targets that sign-off does not measure, on the final layout
.PHONY: own-checks
own-checks: finish check-floorplan scan-shift reset-sim clock-report
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(FINAL_DEF)
	python3 scripts/chain_lengths.py $(SCAN_CHAINS)

ci:
	bash .ci/run

CLEAN_DIRS += $(STAMPS) $(BUILD)/signoff

clean:
	rm -rf $(CLEAN_DIRS)
