# ------------------------------------------------------------------------------
# grade.mk  The 1.2 GHz grade: gatesyn, laypnr and checks
# ------------------------------------------------------------------------------
# The grade is the release 1.2 RTL, synthesized and laid out anew at the
# grade's period with the flow scripts of the 1.125 GHz database. GRADE selects
# the settings file in flow/ and the values in the constraints. The 1.2 sources
# come from tools/bound_eco.mk, which the Makefile includes first.
GRADE             := 1200
GRADE_ENV         := GRADE=$(GRADE)
GRADE_DIR         := $(BUILD)/grade_$(GRADE)
GRADE_DESIGN      := $(GRADE_DIR)/design.json
GRADE_RTL         := $(BOUND_RTL)
GRADE_SIGNOFF     := signoff/s2tlb_$(GRADE).toml
GRADE_PERIOD_NS   := 0.8333

.PHONY: grade grade-sources grade-bench grade-synth grade-floorplan grade-place grade-cts grade-route grade-finish

grade: grade-finish

# ------------------------------------------------------------------------------
# Design file
# ------------------------------------------------------------------------------
# The 1.2 design file with the grade's clk period, which the bench and sign-off
# read.
$(GRADE_DESIGN): $(BOUND_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clock = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
	    clock["period_ns"] = float(sys.argv[2]); clock["target_ns"] = float(sys.argv[2]); \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(BOUND_DESIGN) $(GRADE_PERIOD_NS) $@.new
	mv $@.new $@

grade-sources: $(GRADE_DESIGN)

grade-bench: $(GRADE_DESIGN)
	DESIGN_JSON=$(GRADE_DESIGN) tools/bench.sh $(GRADE_DIR)/bench $(THREADS) $(GRADE_RTL) $(MACRO_MODEL)

CLEAN_DIRS += $(GRADE_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
GRADE_SYNTH_DIR     := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/s2tlb.v

$(eval $(call content_stamp,grade-synth,$(SYNTH_SCRIPT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(RTL) $(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_SOURCE_PATCHES),WAYS=$(WAYS) $(GRADE_ENV) $(SYNTH_VERSION)))

$(GRADE_SYNTH_NETLIST): $(STAMPS)/grade-synth.hash | $(BOUND_DESIGN)
	rm -rf $(GRADE_SYNTH_DIR).new
	mkdir -p $(GRADE_SYNTH_DIR).new
	$(GRADE_ENV) gatesyn $(SYNTH_SCRIPT) $(GRADE_SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(GRADE_RTL) \
	    > $(GRADE_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(GRADE_SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(GRADE_SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(GRADE_SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(GRADE_SYNTH_DIR).new/cells.rpt $(GRADE_SYNTH_DIR).new/s2tlb.v \
	    > $(GRADE_SYNTH_DIR).new/summary.txt
	rm -rf $(GRADE_SYNTH_DIR)
	mv $(GRADE_SYNTH_DIR).new $(GRADE_SYNTH_DIR)

grade-synth: $(GRADE_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call grade_stage,NAME,INPUT_DB[,ENV]) runs flow/NAME.tcl with the
# grade's settings into $(GRADE_PNR_DIR)/NAME, as pnr_stage does for the
# signed-off database.
GRADE_PNR_DIR := $(GRADE_DIR)/pnr

define grade_stage
	rm -rf $(GRADE_PNR_DIR)/$(1).new
	mkdir -p $(GRADE_PNR_DIR)/$(1).new
	$(PNR_ENV) $(GRADE_ENV) $(3) DESIGN_NETLIST=$(GRADE_SYNTH_NETLIST) PNR_STAGE=$(1) STAGE_IN=$(2) \
	    STAGE_OUT=$(GRADE_PNR_DIR)/$(1).new \
	    $(LAYPNR) $(PNR_FLAGS) -exit tools/pnr_stage.tcl > $(GRADE_PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(GRADE_PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(GRADE_PNR_DIR)/$(1)
	mv $(GRADE_PNR_DIR)/$(1).new $(GRADE_PNR_DIR)/$(1)
endef

GRADE_STAGE_FILES := tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_$(GRADE).tcl \
                     $(SDC_FUNC) /opt/signoff/sdc.tcl
GRADE_STAMP_TEXT  := WAYS=$(WAYS) $(GRADE_ENV) $(PNR_VERSION)

GRADE_FLOORPLAN_DEF := $(GRADE_PNR_DIR)/floorplan.def
GRADE_PLACED_DEF    := $(GRADE_PNR_DIR)/placed.def
GRADE_PLACED_NETLIST := $(GRADE_PNR_DIR)/placed.v
GRADE_CTS_DEF       := $(GRADE_PNR_DIR)/cts.def
GRADE_ROUTED_DEF    := $(GRADE_PNR_DIR)/routed.def
GRADE_FINAL_ODB     := $(GRADE_PNR_DIR)/finish/s2tlb.odb
GRADE_FINAL_DEF     := $(GRADE_PNR_DIR)/final.def
GRADE_FINAL_NETLIST := $(GRADE_PNR_DIR)/final.v
GRADE_FINAL_GDS     := $(GRADE_PNR_DIR)/final.gds
GRADE_CHAINS        := $(GRADE_PNR_DIR)/place/scan_chains.tsv

# Floorplan
# The pins are copied from the signed-off placed design, whose pins every ECO
# kept.
$(eval $(call content_stamp,grade-floorplan,$(GRADE_STAGE_FILES) flow/floorplan.tcl flow/scan.tcl $(GRADE_SYNTH_NETLIST) $(PLACED_DEF),$(GRADE_STAMP_TEXT)))

$(STAMPS)/grade-floorplan.hash: | $(GRADE_SYNTH_NETLIST) $(PLACED_DEF)

$(GRADE_PNR_DIR)/floorplan/s2tlb.odb: $(STAMPS)/grade-floorplan.hash $(PNR_RAM_FF)
	$(call grade_stage,floorplan,,PIN_DEF=$(PLACED_DEF))

$(GRADE_FLOORPLAN_DEF): $(GRADE_PNR_DIR)/floorplan/s2tlb.odb
	cp $(GRADE_PNR_DIR)/floorplan/s2tlb.def $@

# Placement
$(eval $(call content_stamp,grade-place,$(GRADE_STAGE_FILES) flow/place.tcl flow/scan.tcl flow/spare_islands.tcl $(GRADE_PNR_DIR)/floorplan/s2tlb.odb,$(GRADE_STAMP_TEXT)))

$(STAMPS)/grade-place.hash: | $(GRADE_PNR_DIR)/floorplan/s2tlb.odb

$(GRADE_PNR_DIR)/place/s2tlb.odb: $(STAMPS)/grade-place.hash $(PNR_RAM_FF)
	$(call grade_stage,place,$(GRADE_PNR_DIR)/floorplan/s2tlb.odb)

$(GRADE_PLACED_DEF): $(GRADE_PNR_DIR)/place/s2tlb.odb
	cp $(GRADE_PNR_DIR)/place/s2tlb.def $@

$(GRADE_PLACED_NETLIST): $(GRADE_PNR_DIR)/place/s2tlb.odb
	cp $(GRADE_PNR_DIR)/place/s2tlb.v $@

# Clock tree
$(eval $(call content_stamp,grade-clock,$(GRADE_STAGE_FILES) flow/clock.tcl $(GRADE_PNR_DIR)/place/s2tlb.odb,$(GRADE_STAMP_TEXT)))

$(STAMPS)/grade-clock.hash: | $(GRADE_PNR_DIR)/place/s2tlb.odb

$(GRADE_PNR_DIR)/clock/s2tlb.odb: $(STAMPS)/grade-clock.hash $(PNR_RAM_FF)
	$(call grade_stage,clock,$(GRADE_PNR_DIR)/place/s2tlb.odb)

$(GRADE_CTS_DEF): $(GRADE_PNR_DIR)/clock/s2tlb.odb
	cp $(GRADE_PNR_DIR)/clock/s2tlb.def $@

# Global route
$(eval $(call content_stamp,grade-groute,$(GRADE_STAGE_FILES) flow/groute.tcl $(GRADE_PNR_DIR)/clock/s2tlb.odb,$(GRADE_STAMP_TEXT)))

$(STAMPS)/grade-groute.hash: | $(GRADE_PNR_DIR)/clock/s2tlb.odb

$(GRADE_PNR_DIR)/groute/s2tlb.odb: $(STAMPS)/grade-groute.hash $(PNR_RAM_FF)
	$(call grade_stage,groute,$(GRADE_PNR_DIR)/clock/s2tlb.odb)

# Detailed route
$(eval $(call content_stamp,grade-route,$(GRADE_STAGE_FILES) flow/route.tcl $(GRADE_PNR_DIR)/groute/s2tlb.odb,$(GRADE_STAMP_TEXT)))

$(STAMPS)/grade-route.hash: | $(GRADE_PNR_DIR)/groute/s2tlb.odb

$(GRADE_PNR_DIR)/route/s2tlb.odb: $(STAMPS)/grade-route.hash $(PNR_RAM_FF)
	$(call grade_stage,route,$(GRADE_PNR_DIR)/groute/s2tlb.odb)

$(GRADE_ROUTED_DEF): $(GRADE_PNR_DIR)/route/s2tlb.odb
	cp $(GRADE_PNR_DIR)/route/s2tlb.def $@

# Fill and final views
$(eval $(call content_stamp,grade-finish,$(GRADE_STAGE_FILES) flow/finish.tcl $(GRADE_PNR_DIR)/route/s2tlb.odb,$(GRADE_STAMP_TEXT)))

$(STAMPS)/grade-finish.hash: | $(GRADE_PNR_DIR)/route/s2tlb.odb

$(GRADE_FINAL_ODB): $(STAMPS)/grade-finish.hash $(PNR_RAM_FF)
	$(call grade_stage,finish,$(GRADE_PNR_DIR)/route/s2tlb.odb)

$(GRADE_FINAL_DEF): $(GRADE_FINAL_ODB)
	cp $(GRADE_PNR_DIR)/finish/s2tlb.def $@

$(GRADE_FINAL_NETLIST): $(GRADE_FINAL_ODB)
	cp $(GRADE_PNR_DIR)/finish/s2tlb.v $@

$(GRADE_FINAL_GDS): $(GRADE_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(GRADE_FINAL_DEF) -rd gds_file=$(@:.gds=.new.gds) \
	    -rd platform_dir=$(PLATFORM_DIR) > $(GRADE_PNR_DIR)/gds.log 2>&1 || { tail -20 $(GRADE_PNR_DIR)/gds.log; exit 1; }
	tail -1 $(GRADE_PNR_DIR)/gds.log
	mv $(@:.gds=.new.gds) $@

grade-floorplan: $(GRADE_FLOORPLAN_DEF)
grade-place: $(GRADE_PLACED_DEF) $(GRADE_PLACED_NETLIST)
grade-cts: $(GRADE_CTS_DEF)
grade-route: $(GRADE_ROUTED_DEF)
grade-finish: $(GRADE_FINAL_DEF) $(GRADE_FINAL_NETLIST) $(GRADE_FINAL_GDS)

doc/layout_grade_1200.png: $(GRADE_FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(GRADE_FINAL_DEF) PICTURE_LAYOUT=$@ PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(GRADE_PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(GRADE_PNR_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The rules of tools/handoff.mk for the database named grade_1200, whose
# sessions read the constraints with the grade's settings. views/1.3/ holds
# its small views, which sign-off of the grade proves equal to the built ones.
HANDOFF_ENV_grade_$(GRADE) := $(GRADE_ENV)

$(eval $(call handoff_views,grade_$(GRADE),$(GRADE_FINAL_ODB),$(GRADE_FINAL_GDS),$(GRADE_FINAL_NETLIST),$(GRADE_FINAL_DEF)))

GRADE_VIEW_DIR    := $(HANDOFF_DIR)/grade_$(GRADE)
GRADE_PIN_ORDER   := $(GRADE_VIEW_DIR)/s2tlb_pin_order.rst
GRADE_SMALL_VIEWS  = $(GRADE_VIEW_DIR)/s2tlb.lef $(wildcard $(GRADE_VIEW_DIR)/s2tlb_*.lib) \
                     $(wildcard $(GRADE_VIEW_DIR)/s2tlb_*.sdc) $(GRADE_PIN_ORDER)

$(GRADE_PIN_ORDER): $(GRADE_FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(GRADE_FINAL_DEF) -o $@

.PHONY: grade-views grade-views-update grade-pin-order

grade-views: handoff-grade_$(GRADE) $(GRADE_PIN_ORDER)

grade-views-update: grade-views
	mkdir -p views/1.3
	cp $(GRADE_SMALL_VIEWS) views/1.3/

# The grade's pin order document must equal the committed one of the 1.2
# database line for line, since the grade takes the same place at the SoC top.
grade-pin-order: $(GRADE_PIN_ORDER)
	diff views/1.2/s2tlb_pin_order.rst $(GRADE_PIN_ORDER)
	@echo "grade-pin-order: the grade's pins, their order and the outline equal those of the 1.2 database"

# The same on the placed design, in CI
.PHONY: grade-pin-order-placed

grade-pin-order-placed: $(GRADE_PLACED_DEF) scripts/pin_order.py scripts/layout_data.py
	python3 scripts/pin_order.py $(GRADE_PLACED_DEF) -o $(GRADE_PNR_DIR)/placed_pin_order.rst
	diff views/1.2/s2tlb_pin_order.rst $(GRADE_PNR_DIR)/placed_pin_order.rst
	@echo "grade-pin-order-placed: the placed grade's pins, their order and the outline equal those of the 1.2 database"

# ------------------------------------------------------------------------------
# Spare island table
# ------------------------------------------------------------------------------
GRADE_SPARE_TABLE := $(GRADE_DIR)/spare_islands.rst

.PHONY: grade-spares grade-spares-update

$(GRADE_SPARE_TABLE): $(GRADE_PNR_DIR)/place/s2tlb.odb scripts/spare_table.py
	python3 scripts/spare_table.py $(GRADE_PNR_DIR)/place/spare_islands.tsv --database "1.2 GHz grade's" \
	    --target grade-spares -o $@

grade-spares: $(GRADE_SPARE_TABLE)
	cmp -s $(GRADE_SPARE_TABLE) doc/spare_islands_1200.rst || { \
	    diff doc/spare_islands_1200.rst $(GRADE_SPARE_TABLE) | head -20; \
	    echo "grade-spares: doc/spare_islands_1200.rst differs from the islands placed now; run make grade-spares-update"; \
	    exit 1; }
	@echo "grade-spares: doc/spare_islands_1200.rst lists the islands placed now"

grade-spares-update: $(GRADE_SPARE_TABLE)
	cp $(GRADE_SPARE_TABLE) doc/spare_islands_1200.rst

# ------------------------------------------------------------------------------
# Equivalence of the grade's netlists with the 1.2 RTL
# ------------------------------------------------------------------------------
# The job of make equivalence, with the 1.2 RTL as reference and the grade's
# own synthesis stages as hints.
GRADE_EQ_DIR := $(EQ_DIR)/grade_$(GRADE)

.PHONY: grade-equivalence grade-equivalence-placed

define grade_equivalence
$(GRADE_EQ_DIR)/$(1)/passed: $(2) $(GRADE_SYNTH_NETLIST) $(BOUND_DESIGN) $(EQ_JOB) tools/drop_ports.py
	rm -rf $(GRADE_EQ_DIR)/$(1)
	mkdir -p $(GRADE_EQ_DIR)/$(1)/in/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$$$lib.gz; else cat $(EQ_KIT_LIB)/$$$$lib; fi \
	        > $(GRADE_EQ_DIR)/$(1)/in/lib/$$$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) $(foreach lib,$(EQ_LIBS),--lib $(GRADE_EQ_DIR)/$(1)/in/lib/$(lib)) \
	    --remove-port scan_out --findings $(GRADE_EQ_DIR)/$(1)/in/ref.findings -o $(GRADE_EQ_DIR)/$(1)/in/ref.v \
	    $(GRADE_RTL) > $(GRADE_EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(GRADE_EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(2) $(GRADE_EQ_DIR)/$(1)/in/net.v
	cp -r $(GRADE_SYNTH_DIR)/stages $(GRADE_EQ_DIR)/$(1)/in/stages
	cp $(EQ_JOB) $(GRADE_EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(GRADE_EQ_DIR)/$(1)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep 'Verdict:' $(GRADE_EQ_DIR)/$(1)/run.log
	touch $$@
endef

$(eval $(call grade_equivalence,placed,$(GRADE_PLACED_NETLIST)))
$(eval $(call grade_equivalence,final,$(GRADE_FINAL_NETLIST)))

grade-equivalence-placed: $(GRADE_EQ_DIR)/placed/passed

grade-equivalence: $(GRADE_EQ_DIR)/final/passed

# ------------------------------------------------------------------------------
# Floorplan, scan and clock checks
# ------------------------------------------------------------------------------
.PHONY: grade-check-floorplan grade-scan-shift grade-reset-sim grade-clock-report

grade-check-floorplan: $(GRADE_FLOORPLAN_DEF) $(GRADE_PLACED_DEF) check-floorplan-cases grade-check-floorplan-cases
	$(LAYOUT_CHECK) --floorplan $(GRADE_FLOORPLAN_DEF) --placed $(GRADE_PLACED_DEF) \
	    --chains $(GRADE_CHAINS) --off-chain spare_
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(GRADE_PLACED_DEF)

# Two neighbouring flops swapped in the chain table must fail the stitching of
# chain 0 alone, with exit code 1.
.PHONY: grade-check-floorplan-cases

grade-check-floorplan-cases: $(GRADE_PLACED_DEF)
	mkdir -p $(GRADE_PNR_DIR)/cases
	python3 tests/cases/chain_order_swapped.py $(GRADE_CHAINS) $(GRADE_PNR_DIR)/cases/chains_swapped.tsv
	status=0; $(LAYOUT_CHECK) --placed $(GRADE_PLACED_DEF) --chains $(GRADE_PNR_DIR)/cases/chains_swapped.tsv \
	    --off-chain spare_ > $(GRADE_PNR_DIR)/cases/chains_swapped.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL chain_stitching: chain 0: .* SI is not driven by' $(GRADE_PNR_DIR)/cases/chains_swapped.out
	test "$$(grep -c '^FAIL' $(GRADE_PNR_DIR)/cases/chains_swapped.out)" -eq 1
	@echo "grade-check-floorplan-cases: the swapped chain order fails the stitching as expected"

grade-scan-shift-placed: $(GRADE_PLACED_NETLIST) $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(GRADE_PLACED_NETLIST),$(DFT_DIR)/scan_grade_placed,$(GRADE_CHAINS))
	$(call scan_passed,$(DFT_DIR)/scan_grade_placed)

grade-scan-shift: $(GRADE_FINAL_NETLIST) $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(GRADE_FINAL_NETLIST),$(DFT_DIR)/scan_grade,$(GRADE_CHAINS))
	$(call scan_passed,$(DFT_DIR)/scan_grade)

grade-reset-sim-placed: $(BOUND_DESIGN) $(GRADE_PLACED_NETLIST) $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(GRADE_RTL),$(DFT_DIR)/reset_grade_rtl)
	$(call reset_passed,$(DFT_DIR)/reset_grade_rtl)
	$(call reset_known,$(NETLIST_SIM),$(GRADE_PLACED_NETLIST),$(DFT_DIR)/reset_grade_placed)
	$(call reset_passed,$(DFT_DIR)/reset_grade_placed)

grade-reset-sim: $(BOUND_DESIGN) $(GRADE_FINAL_NETLIST) $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(GRADE_RTL),$(DFT_DIR)/reset_grade_rtl)
	$(call reset_passed,$(DFT_DIR)/reset_grade_rtl)
	$(call reset_known,$(NETLIST_SIM),$(GRADE_FINAL_NETLIST),$(DFT_DIR)/reset_grade_final)
	$(call reset_passed,$(DFT_DIR)/reset_grade_final)

grade-clock-report: $(GRADE_FINAL_DEF) $(PNR_RAM_FF) clock-report-cases
	for corner in ss ff; do \
	    $(GRADE_ENV) PNR_CORNERS=$$corner CLOCK_DEF=$(GRADE_FINAL_DEF) CLOCK_REPORT=$(GRADE_PNR_DIR)/clock_$$corner.rpt \
	        $(CLOCK_REPORT) > $(GRADE_PNR_DIR)/clock_$$corner.log 2>&1 \
	        || { cat $(GRADE_PNR_DIR)/clock_$$corner.rpt; exit 1; }; \
	    cat $(GRADE_PNR_DIR)/clock_$$corner.rpt; \
	done

.PHONY: grade-scan-shift-placed grade-reset-sim-placed

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------
.PHONY: grade-signoff grade-own-checks grade-early

# The [frozen] start is the 1.2 DEF, which the grade's stages do not read.
grade-signoff: grade grade-views $(BOUND_FINAL_DEF) $(GRADE_DESIGN)
	status=0; signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(GRADE_SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) grade-own-checks || status=1; \
	exit $$status

grade-own-checks: grade grade-check-floorplan grade-scan-shift grade-reset-sim grade-clock-report \
                  grade-pin-order grade-equivalence grade-spares
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(GRADE_FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(GRADE_FINAL_DEF)
	python3 scripts/chain_lengths.py $(GRADE_CHAINS)

# Constraints and taps on the placed design, in CI
grade-early: $(GRADE_PLACED_DEF) $(GRADE_DESIGN)
	signoff run $(GRADE_SIGNOFF) -j $(THREADS) --early $(GRADE_PLACED_DEF) --out $(BUILD)/signoff-early-grade

# ------------------------------------------------------------------------------
# Slack by path class at the grade's period
# ------------------------------------------------------------------------------
# grade-margin-map times the grade's layout, and grade-margin-map-1.2 the 1.2
# layout under the grade's constraints, which gave the plan its first targets.
# The sign-off slack check extracts the wires and writes the session that
# scripts/margin_map.tcl reads, as for make margin-map.
GRADE_MARGIN_DIR := $(GRADE_DIR)/margins

define grade_margin_map
$(GRADE_MARGIN_DIR)/$(1)/signoff/parasitics/SS.spef: $(3)
	mkdir -p $(GRADE_MARGIN_DIR)/$(1)
	signoff run $(2) -j $(THREADS) --only slack --out $(GRADE_MARGIN_DIR)/$(1)/signoff -D build=$(BUILD) \
	    > $(GRADE_MARGIN_DIR)/$(1)/signoff.log 2>&1 || true
	test -f $$@ || { tail -20 $(GRADE_MARGIN_DIR)/$(1)/signoff.log; exit 1; }

.PHONY: grade-margin-map$(4)

grade-margin-map$(4): $(GRADE_MARGIN_DIR)/$(1)/signoff/parasitics/SS.spef
	for corner in SS FF; do \
	    $(GRADE_ENV) DESIGN_SDC=$(SDC_FUNC) MARGIN_TIMING=$(GRADE_MARGIN_DIR)/$(1)/signoff MARGIN_CORNER=$$$$corner \
	        MARGIN_REPORT=$(GRADE_MARGIN_DIR)/$(1)/margins_$$$$corner.rpt \
	        openroad -no_splash -no_init -threads $(THREADS) -exit scripts/margin_map.tcl \
	        > $(GRADE_MARGIN_DIR)/$(1)/margins_$$$$corner.log 2>&1 \
	        || { tail -5 $(GRADE_MARGIN_DIR)/$(1)/margins_$$$$corner.log; \
	             cat $(GRADE_MARGIN_DIR)/$(1)/margins_$$$$corner.rpt; exit 1; }; \
	    cat $(GRADE_MARGIN_DIR)/$(1)/margins_$$$$corner.rpt; \
	done
endef

$(eval $(call grade_margin_map,grade,$(GRADE_SIGNOFF),$(GRADE_FINAL_DEF) $(GRADE_DESIGN),))
$(eval $(call grade_margin_map,bound_eco,$(BOUND_SIGNOFF),$(BOUND_FINAL_DEF) $(BOUND_DESIGN),-1.2))
