# ------------------------------------------------------------------------------
# lp.mk  The low-power layout: sources, gatesyn, laypnr and checks
# ------------------------------------------------------------------------------
# The low-power layout is the release 1.2 RTL with the power layer of
# eco/power/ applied to a copy, synthesized and laid out anew at the 1.125 GHz
# period with the flow scripts of the other databases. The 1.2 sources come
# from tools/bound_eco.mk, which the Makefile includes first.
LP_DIR            := $(BUILD)/lp
LP_SRC            := $(LP_DIR)/src
LP_SOURCE_PATCHES := eco/power/rtl.patch
LP_NEW_FILES      := rtl/s2tlb_clock_gate_strong.v
LP_DESIGN         := $(LP_DIR)/design.json
LP_SIGNOFF        := signoff/s2tlb_lp.toml

.PHONY: lp lp-sources lp-bench lp-synth lp-floorplan lp-place lp-cts lp-route lp-finish

lp: lp-finish

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The power layer adds the four-drive clock gate wrapper, which the design file
# lists beside the one-drive wrapper.
$(eval $(call content_stamp,lp-sources,$(LP_SOURCE_PATCHES) $(BOUND_DESIGN),))

$(LP_DESIGN): $(STAMPS)/lp-sources.hash $(BOUND_DESIGN)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_DIR)
	cp -r $(BOUND_SRC) $(LP_SRC)
	for file in $(LP_SOURCE_PATCHES); do \
	    patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $$file; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    old, new, added, out = sys.argv[2] + "/", sys.argv[3] + "/", sys.argv[4:-1], sys.argv[-1]; \
	    files = [new + f[len(old):] for f in d["files"]]; \
	    gate = files.index(new + "rtl/s2tlb_clock_gate.v"); \
	    d["files"] = files[:gate + 1] + [new + f for f in added] + files[gate + 1:]; \
	    d["bench"]["files"] = [new + f[len(old):] for f in d["bench"]["files"]]; \
	    d["model"] = new + d["model"][len(old):]; \
	    json.dump(d, open(out, "w"), indent=2)' \
	    $(BOUND_DESIGN) $(BOUND_SRC) $(LP_SRC) $(LP_NEW_FILES) $@.new
	mv $@.new $@

lp-sources: $(LP_DESIGN)

LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))' 2>/dev/null)

lp-bench: $(LP_DESIGN)
	DESIGN_JSON=$(LP_DESIGN) tools/bench.sh $(LP_DIR)/bench $(THREADS) $(LP_RTL) $(MACRO_MODEL)

CLEAN_DIRS += $(LP_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The constraints' default grade gives the 1.125 GHz period and budgets.
LP_SYNTH_DIR     := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/s2tlb.v

$(eval $(call content_stamp,lp-synth,$(SYNTH_SCRIPT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(RTL) $(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_SOURCE_PATCHES) $(LP_SOURCE_PATCHES),WAYS=$(WAYS) $(SYNTH_VERSION)))

$(LP_SYNTH_NETLIST): $(STAMPS)/lp-synth.hash | $(LP_DESIGN)
	rm -rf $(LP_SYNTH_DIR).new
	mkdir -p $(LP_SYNTH_DIR).new
	gatesyn $(SYNTH_SCRIPT) $(LP_SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(LP_RTL) \
	    > $(LP_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(LP_SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(LP_SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(LP_SYNTH_DIR).new/cells.rpt $(LP_SYNTH_DIR).new/s2tlb.v \
	    > $(LP_SYNTH_DIR).new/summary.txt
	rm -rf $(LP_SYNTH_DIR)
	mv $(LP_SYNTH_DIR).new $(LP_SYNTH_DIR)

lp-synth: $(LP_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call lp_stage,NAME,INPUT_DB) runs flow/NAME.tcl with the settings of
# flow/lp.tcl into $(LP_PNR_DIR)/NAME, as grade_stage does for the grade. The
# constraints keep their default grade, the 1.125 GHz one.
LP_PNR_DIR := $(LP_DIR)/pnr
LP_ENV     := LAYOUT_SETTINGS=lp

define lp_stage
	rm -rf $(LP_PNR_DIR)/$(1).new
	mkdir -p $(LP_PNR_DIR)/$(1).new
	$(PNR_ENV) $(LP_ENV) DESIGN_NETLIST=$(LP_SYNTH_NETLIST) PNR_STAGE=$(1) STAGE_IN=$(2) \
	    STAGE_OUT=$(LP_PNR_DIR)/$(1).new PIN_DEF=$(PLACED_DEF) \
	    $(LAYPNR) $(PNR_FLAGS) -exit tools/pnr_stage.tcl > $(LP_PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(LP_PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(LP_PNR_DIR)/$(1)
	mv $(LP_PNR_DIR)/$(1).new $(LP_PNR_DIR)/$(1)
endef

LP_STAGE_FILES := tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/lp.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl
LP_STAMP_TEXT  := WAYS=$(WAYS) $(LP_ENV) $(PNR_VERSION)

LP_FLOORPLAN_DEF    := $(LP_PNR_DIR)/floorplan.def
LP_PLACED_DEF       := $(LP_PNR_DIR)/placed.def
LP_PLACED_NETLIST   := $(LP_PNR_DIR)/placed.v
LP_CTS_DEF          := $(LP_PNR_DIR)/cts.def
LP_ROUTED_DEF       := $(LP_PNR_DIR)/routed.def
LP_FINAL_ODB        := $(LP_PNR_DIR)/finish/s2tlb.odb
LP_FINAL_DEF        := $(LP_PNR_DIR)/final.def
LP_FINAL_NETLIST    := $(LP_PNR_DIR)/final.v
LP_FINAL_GDS        := $(LP_PNR_DIR)/final.gds
LP_CHAINS           := $(LP_PNR_DIR)/place/scan_chains.tsv

# Floorplan
# The pins are copied from the signed-off placed design, as for the grade.
$(eval $(call content_stamp,lp-floorplan,$(LP_STAGE_FILES) flow/floorplan.tcl flow/scan.tcl $(LP_SYNTH_NETLIST) $(PLACED_DEF),$(LP_STAMP_TEXT)))

$(STAMPS)/lp-floorplan.hash: | $(LP_SYNTH_NETLIST) $(PLACED_DEF)

$(LP_PNR_DIR)/floorplan/s2tlb.odb: $(STAMPS)/lp-floorplan.hash $(PNR_RAM_FF)
	$(call lp_stage,floorplan,)

$(LP_FLOORPLAN_DEF): $(LP_PNR_DIR)/floorplan/s2tlb.odb
	cp $(LP_PNR_DIR)/floorplan/s2tlb.def $@

# Placement
$(eval $(call content_stamp,lp-place,$(LP_STAGE_FILES) flow/place.tcl flow/scan.tcl flow/spare_islands.tcl flow/macro_gates.tcl $(LP_PNR_DIR)/floorplan/s2tlb.odb,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-place.hash: | $(LP_PNR_DIR)/floorplan/s2tlb.odb

$(LP_PNR_DIR)/place/s2tlb.odb: $(STAMPS)/lp-place.hash $(PNR_RAM_FF)
	$(call lp_stage,place,$(LP_PNR_DIR)/floorplan/s2tlb.odb)

$(LP_PLACED_DEF): $(LP_PNR_DIR)/place/s2tlb.odb
	cp $(LP_PNR_DIR)/place/s2tlb.def $@

$(LP_PLACED_NETLIST): $(LP_PNR_DIR)/place/s2tlb.odb
	cp $(LP_PNR_DIR)/place/s2tlb.v $@

# Clock tree
$(eval $(call content_stamp,lp-clock,$(LP_STAGE_FILES) flow/clock.tcl $(LP_PNR_DIR)/place/s2tlb.odb,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-clock.hash: | $(LP_PNR_DIR)/place/s2tlb.odb

$(LP_PNR_DIR)/clock/s2tlb.odb: $(STAMPS)/lp-clock.hash $(PNR_RAM_FF)
	$(call lp_stage,clock,$(LP_PNR_DIR)/place/s2tlb.odb)

$(LP_CTS_DEF): $(LP_PNR_DIR)/clock/s2tlb.odb
	cp $(LP_PNR_DIR)/clock/s2tlb.def $@

# Global route
$(eval $(call content_stamp,lp-groute,$(LP_STAGE_FILES) flow/groute.tcl $(LP_PNR_DIR)/clock/s2tlb.odb,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-groute.hash: | $(LP_PNR_DIR)/clock/s2tlb.odb

$(LP_PNR_DIR)/groute/s2tlb.odb: $(STAMPS)/lp-groute.hash $(PNR_RAM_FF)
	$(call lp_stage,groute,$(LP_PNR_DIR)/clock/s2tlb.odb)

# Detailed route
$(eval $(call content_stamp,lp-route,$(LP_STAGE_FILES) flow/route.tcl $(LP_PNR_DIR)/groute/s2tlb.odb,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-route.hash: | $(LP_PNR_DIR)/groute/s2tlb.odb

$(LP_PNR_DIR)/route/s2tlb.odb: $(STAMPS)/lp-route.hash $(PNR_RAM_FF)
	$(call lp_stage,route,$(LP_PNR_DIR)/groute/s2tlb.odb)

$(LP_ROUTED_DEF): $(LP_PNR_DIR)/route/s2tlb.odb
	cp $(LP_PNR_DIR)/route/s2tlb.def $@

# Fill and final views
$(eval $(call content_stamp,lp-finish,$(LP_STAGE_FILES) flow/finish.tcl $(LP_PNR_DIR)/route/s2tlb.odb,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-finish.hash: | $(LP_PNR_DIR)/route/s2tlb.odb

$(LP_FINAL_ODB): $(STAMPS)/lp-finish.hash $(PNR_RAM_FF)
	$(call lp_stage,finish,$(LP_PNR_DIR)/route/s2tlb.odb)

$(LP_FINAL_DEF): $(LP_FINAL_ODB)
	cp $(LP_PNR_DIR)/finish/s2tlb.def $@

$(LP_FINAL_NETLIST): $(LP_FINAL_ODB)
	cp $(LP_PNR_DIR)/finish/s2tlb.v $@

$(LP_FINAL_GDS): $(LP_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(LP_FINAL_DEF) -rd gds_file=$(@:.gds=.new.gds) \
	    -rd platform_dir=$(PLATFORM_DIR) > $(LP_PNR_DIR)/gds.log 2>&1 || { tail -20 $(LP_PNR_DIR)/gds.log; exit 1; }
	tail -1 $(LP_PNR_DIR)/gds.log
	mv $(@:.gds=.new.gds) $@

lp-floorplan: $(LP_FLOORPLAN_DEF)
lp-place: $(LP_PLACED_DEF) $(LP_PLACED_NETLIST)
lp-cts: $(LP_CTS_DEF)
lp-route: $(LP_ROUTED_DEF)
lp-finish: $(LP_FINAL_DEF) $(LP_FINAL_NETLIST) $(LP_FINAL_GDS)

doc/layout_lp.png: $(LP_FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LP_FINAL_DEF) PICTURE_LAYOUT=$@ PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LP_PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LP_PNR_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# Every gate of the power layer is timed at SS on the placed design, where
# each gate's clock pin leads its macro or registers by the gate's own delay.
.PHONY: lp-gate-timing lp-gate-timing-cases

LP_GATE_TIMING := PLATFORM_DIR=$(PLATFORM_DIR) RAM_LIBERTY_FF=$(PNR_RAM_FF) $(LP_ENV) \
                  PNR_CORNERS=ss PNR_SCRIPT=scripts/gate_timing.tcl $(LAYPNR) -threads $(THREADS) -exit tools/pnr_stage.tcl

lp-gate-timing: $(LP_PNR_DIR)/place/s2tlb.odb $(PNR_RAM_FF) lp-gate-timing-cases
	DESIGN_SDC=$(SDC_FUNC) GATE_DB=$(LP_PNR_DIR)/place/s2tlb.odb GATE_REPORT=$(LP_PNR_DIR)/gate_timing.rpt \
	    $(LP_GATE_TIMING) \
	    > $(LP_PNR_DIR)/gate_timing.log 2>&1 || { cat $(LP_PNR_DIR)/gate_timing.rpt; exit 1; }
	cat $(LP_PNR_DIR)/gate_timing.rpt

# With 400 ps more setup uncertainty (425 in all) every macro gate must miss, with exit
# code 1.
lp-gate-timing-cases: $(LP_PNR_DIR)/place/s2tlb.odb $(PNR_RAM_FF)
	mkdir -p $(LP_PNR_DIR)/cases
	status=0; DESIGN_SDC=tests/cases/gate_timing_uncertainty.sdc GATE_DB=$(LP_PNR_DIR)/place/s2tlb.odb \
	    GATE_REPORT=$(LP_PNR_DIR)/cases/gate_timing.rpt $(LP_GATE_TIMING) \
	    > $(LP_PNR_DIR)/cases/gate_timing.log 2>&1 || status=$$?; test $$status -eq 1
	test "$$(grep -c '^FAIL g_way.*u_macro_gate.u_icg: enable misses by' $(LP_PNR_DIR)/cases/gate_timing.rpt)" -eq 20
	@echo "lp-gate-timing-cases: the gate enables fail under the added uncertainty as expected"

# ------------------------------------------------------------------------------
# Floorplan, pins and clocks
# ------------------------------------------------------------------------------
.PHONY: lp-check-floorplan lp-check-floorplan-cases lp-pin-order-placed lp-clock-report

lp-check-floorplan: $(LP_FLOORPLAN_DEF) $(LP_PLACED_DEF) check-floorplan-cases lp-check-floorplan-cases
	$(LAYOUT_CHECK) --floorplan $(LP_FLOORPLAN_DEF) --placed $(LP_PLACED_DEF) \
	    --chains $(LP_CHAINS) --off-chain spare_
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(LP_PLACED_DEF)

# Two neighbouring flops swapped in the chain table must fail the stitching of
# chain 0 alone, with exit code 1.
lp-check-floorplan-cases: $(LP_PLACED_DEF)
	mkdir -p $(LP_PNR_DIR)/cases
	python3 tests/cases/chain_order_swapped.py $(LP_CHAINS) $(LP_PNR_DIR)/cases/chains_swapped.tsv
	status=0; $(LAYOUT_CHECK) --placed $(LP_PLACED_DEF) --chains $(LP_PNR_DIR)/cases/chains_swapped.tsv \
	    --off-chain spare_ > $(LP_PNR_DIR)/cases/chains_swapped.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL chain_stitching: chain 0: .* SI is not driven by' $(LP_PNR_DIR)/cases/chains_swapped.out
	test "$$(grep -c '^FAIL' $(LP_PNR_DIR)/cases/chains_swapped.out)" -eq 1
	@echo "lp-check-floorplan-cases: the swapped chain order fails the stitching as expected"

# The placed pins and their order must equal those of the 1.2 database, whose
# place at the SoC top the layout takes.
lp-pin-order-placed: $(LP_PLACED_DEF) scripts/pin_order.py scripts/layout_data.py
	python3 scripts/pin_order.py $(LP_PLACED_DEF) -o $(LP_PNR_DIR)/placed_pin_order.rst
	diff views/1.2/s2tlb_pin_order.rst $(LP_PNR_DIR)/placed_pin_order.rst
	@echo "lp-pin-order-placed: the placed pins, their order and the outline equal those of the 1.2 database"

# Macro clock pins lie behind their gates, and must meet the register leaves
# within the skew limit all the same.
lp-clock-report: $(LP_FINAL_DEF) $(PNR_RAM_FF) clock-report-cases
	for corner in ss ff; do \
	    $(LP_ENV) PNR_CORNERS=$$corner CLOCK_DEF=$(LP_FINAL_DEF) CLOCK_REPORT=$(LP_PNR_DIR)/clock_$$corner.rpt \
	        $(CLOCK_REPORT) > $(LP_PNR_DIR)/clock_$$corner.log 2>&1 \
	        || { cat $(LP_PNR_DIR)/clock_$$corner.rpt; exit 1; }; \
	    cat $(LP_PNR_DIR)/clock_$$corner.rpt; \
	done

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------
.PHONY: lp-early

# Constraints and taps on the placed design, in CI
lp-early: $(LP_PLACED_DEF) $(LP_DESIGN)
	signoff run $(LP_SIGNOFF) -j $(THREADS) --early $(LP_PLACED_DEF) --out $(BUILD)/signoff-ci-lp-early
