# ------------------------------------------------------------------------------
# fill_eco.mk  Stray-fill ECO of release 1.1 on the 1.0 database
# ------------------------------------------------------------------------------
# The third layer: the frozen RTL with the security-state patches of eco/ and
# then the patches of eco/fill/, applied to a copy. The first two layers stay
# as they are and keep building the signed-off and 1.0 databases.
FILL_DIR            := $(BUILD)/fill_eco
FILL_SRC            := $(FILL_DIR)/src
FILL_SOURCE_PATCHES := eco/fill/rtl.patch $(wildcard eco/fill/bench.patch)
FILL_RTL            := $(addprefix $(FILL_SRC)/,$(RTL))
FILL_BENCH_FILES    := $(addprefix $(FILL_SRC)/,$(BENCH_FILES))
FILL_DESIGN         := $(FILL_DIR)/design.json
FILL_SIGNOFF        := signoff/s2tlb_fill_eco.toml

.PHONY: fill-eco-sources fill-eco-bench fill-eco-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,fill-eco-sources,$(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) design.json $(RTL) $(BENCH_FILES) $(MACRO_MODEL) $(wildcard tests/*.sv),))

$(FILL_DESIGN): $(STAMPS)/fill-eco-sources.hash
	rm -rf $(FILL_SRC)
	mkdir -p $(FILL_SRC)
	cp -r rtl tb model tests $(FILL_SRC)/
	for file in $(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES); do \
	    patch -s -p1 -d $(FILL_SRC) --no-backup-if-mismatch < $$file; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    prefix = sys.argv[1] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; \
	    d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    d["model"] = prefix + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(FILL_SRC) $@

fill-eco-sources: $(FILL_DESIGN)

$(FILL_RTL) $(FILL_BENCH_FILES): $(FILL_DESIGN)

fill-eco-bench: $(FILL_DESIGN)
	DESIGN_JSON=$(FILL_DESIGN) tools/bench.sh $(FILL_DIR)/bench $(THREADS) $(FILL_RTL) $(MACRO_MODEL)

CLEAN_DIRS += $(FILL_DIR)

# ------------------------------------------------------------------------------
# Synthesis of the 1.1 RTL
# ------------------------------------------------------------------------------
FILL_SYNTH_DIR     := $(FILL_DIR)/synth
FILL_SYNTH_NETLIST := $(FILL_SYNTH_DIR)/s2tlb.v

$(eval $(call content_stamp,fill-eco-synth,$(SYNTH_SCRIPT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(FILL_DESIGN),WAYS=$(WAYS) $(SYNTH_VERSION)))

$(STAMPS)/fill-eco-synth.hash: | $(FILL_DESIGN)

$(FILL_SYNTH_NETLIST): $(STAMPS)/fill-eco-synth.hash $(FILL_DESIGN)
	rm -rf $(FILL_SYNTH_DIR).new
	mkdir -p $(FILL_SYNTH_DIR).new
	gatesyn $(SYNTH_SCRIPT) $(FILL_SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(FILL_RTL) \
	    > $(FILL_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(FILL_SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(FILL_SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(FILL_SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(FILL_SYNTH_DIR).new/cells.rpt $(FILL_SYNTH_DIR).new/s2tlb.v \
	    > $(FILL_SYNTH_DIR).new/summary.txt
	rm -rf $(FILL_SYNTH_DIR)
	mv $(FILL_SYNTH_DIR).new $(FILL_SYNTH_DIR)

fill-eco-synth: $(FILL_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout patch
# ------------------------------------------------------------------------------
# The patch is found against the routed 1.0 netlist. The change needs a fill,
# its tracker walking and that tracker's miss at one edge, which too few of one
# block's uniform patterns hold, so 128 blocks are simulated.
FILL_PNR_DIR       := $(FILL_DIR)/pnr
FILL_PATCH         := eco/fill/s2tlb_fill.tcl
FILL_GROUPS        := eco/fill/groups.tsv
FILL_PATCH_BUILT   := $(FILL_DIR)/patch/s2tlb_fill.tcl
FILL_CHAINS        := $(FILL_PNR_DIR)/fill_place/scan_chains.tsv

FILL_FINAL_ODB     := $(FILL_PNR_DIR)/fill_finish/s2tlb.odb
FILL_FINAL_DEF     := $(FILL_PNR_DIR)/final.def
FILL_FINAL_NETLIST := $(FILL_PNR_DIR)/final.v
FILL_FINAL_GDS     := $(FILL_PNR_DIR)/final.gds
FILL_PATCHED_NETLIST := $(FILL_PNR_DIR)/patched.v

.PHONY: fill-eco fill-eco-patch fill-eco-patch-update fill-eco-place fill-eco-route fill-eco-finish

fill-eco: $(FILL_FINAL_DEF) $(FILL_FINAL_NETLIST) $(FILL_FINAL_GDS) $(FILL_PATCHED_NETLIST)

$(FILL_PATCH_BUILT): $(FILL_SYNTH_NETLIST) $(ECO_FINAL_NETLIST) $(FILL_GROUPS) scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --routed $(ECO_FINAL_NETLIST) --changed $(FILL_SYNTH_NETLIST) \
	    --liberty $(ECO_LIBERTY) --macro fakeram_256x64 --groups $(FILL_GROUPS) \
	    --hold scan_en=0 --hold scan_mode=0 --uniform-blocks 128 --title $(notdir $@) \
	    --description "Stray-fill patch of the 1.0 layout" --start 1.0 --target fill-eco-patch -o $@.new
	mv $@.new $@

fill-eco-patch: $(FILL_PATCH_BUILT)
	cmp -s $(FILL_PATCH_BUILT) $(FILL_PATCH) || { \
	    diff $(FILL_PATCH) $(FILL_PATCH_BUILT) | head -20; \
	    echo "fill-eco-patch: $(FILL_PATCH) differs from the patch found now; review it and run make fill-eco-patch-update"; \
	    exit 1; }
	@echo "fill-eco-patch: $(FILL_PATCH) is the patch found from the current netlists"

fill-eco-patch-update: $(FILL_PATCH_BUILT)
	cp $(FILL_PATCH_BUILT) $(FILL_PATCH)

# ------------------------------------------------------------------------------
# Layout stages on the 1.0 database
# ------------------------------------------------------------------------------
# $(call fill_stage,NAME,SCRIPT,INPUT_DB,ENV,FLAGS) runs flow/SCRIPT.tcl as
# stage NAME into $(FILL_PNR_DIR)/NAME. Place has its own script, which puts
# the new cells at the median of their nets (run r13), and so has route;
# finish takes the 1.0 script as it is.
define fill_stage
	rm -rf $(FILL_PNR_DIR)/$(1).new
	mkdir -p $(FILL_PNR_DIR)/$(1).new
	$(PNR_ENV) $(4) PNR_STAGE=$(1) PNR_STAGE_SCRIPT=flow/$(2).tcl STAGE_IN=$(3) STAGE_OUT=$(FILL_PNR_DIR)/$(1).new \
	    $(LAYPNR) $(PNR_FLAGS) $(5) -exit tools/fill_eco_stage.tcl > $(FILL_PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(FILL_PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(FILL_PNR_DIR)/$(1)
	mv $(FILL_PNR_DIR)/$(1).new $(FILL_PNR_DIR)/$(1)
endef

FILL_STAGE_FILES := tools/fill_eco_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl

$(eval $(call content_stamp,fill-eco-place,$(FILL_STAGE_FILES) flow/scan.tcl flow/eco_place.tcl flow/fill_eco_place.tcl flow/fill_eco_median.tcl $(FILL_PATCH) $(ECO_FINAL_ODB) $(ECO_CHAINS),WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/fill-eco-place.hash: | $(ECO_FINAL_ODB)

$(FILL_PNR_DIR)/fill_place/s2tlb.odb: $(STAMPS)/fill-eco-place.hash $(PNR_RAM_FF) | fill-eco-patch
	$(call fill_stage,fill_place,fill_eco_place,$(ECO_FINAL_ODB),ECO_PATCH=$(FILL_PATCH) ECO_CHAINS_IN=$(ECO_CHAINS),$(ECO_PLACE_FLAGS))

$(eval $(call content_stamp,fill-eco-route,$(FILL_STAGE_FILES) flow/fill_eco_route.tcl $(FILL_PNR_DIR)/fill_place/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/fill-eco-route.hash: | $(FILL_PNR_DIR)/fill_place/s2tlb.odb

$(FILL_PNR_DIR)/fill_route/s2tlb.odb: $(STAMPS)/fill-eco-route.hash $(PNR_RAM_FF)
	$(call fill_stage,fill_route,fill_eco_route,$(FILL_PNR_DIR)/fill_place/s2tlb.odb,ECO_FROZEN_CELLS=$(FILL_PNR_DIR)/fill_place/frozen_cells.txt)

$(eval $(call content_stamp,fill-eco-finish,$(FILL_STAGE_FILES) flow/eco_finish.tcl $(FILL_PNR_DIR)/fill_route/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/fill-eco-finish.hash: | $(FILL_PNR_DIR)/fill_route/s2tlb.odb

$(FILL_FINAL_ODB): $(STAMPS)/fill-eco-finish.hash $(PNR_RAM_FF)
	$(call fill_stage,fill_finish,eco_finish,$(FILL_PNR_DIR)/fill_route/s2tlb.odb,ECO_FILL=$(FILL_PNR_DIR)/fill_place/fill.tsv)

$(FILL_FINAL_DEF): $(FILL_FINAL_ODB)
	cp $(FILL_PNR_DIR)/fill_finish/s2tlb.def $@

# The netlist with the patch in place, before repair, which sign-off takes as
# the netlist before layout
$(FILL_PATCHED_NETLIST): $(FILL_PNR_DIR)/fill_place/s2tlb.odb
	cp $(FILL_PNR_DIR)/fill_place/patched.v $@

$(FILL_FINAL_NETLIST): $(FILL_FINAL_ODB)
	cp $(FILL_PNR_DIR)/fill_finish/s2tlb.v $@

$(FILL_FINAL_GDS): $(FILL_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FILL_FINAL_DEF) -rd gds_file=$(@:.gds=.new.gds) \
	    -rd platform_dir=$(PLATFORM_DIR) > $(FILL_PNR_DIR)/gds.log 2>&1 || { tail -20 $(FILL_PNR_DIR)/gds.log; exit 1; }
	tail -1 $(FILL_PNR_DIR)/gds.log
	mv $(@:.gds=.new.gds) $@

fill-eco-place: $(FILL_PNR_DIR)/fill_place/s2tlb.odb
fill-eco-route: $(FILL_PNR_DIR)/fill_route/s2tlb.odb
fill-eco-finish: $(FILL_FINAL_DEF) $(FILL_FINAL_NETLIST)

doc/layout_fill_eco.png: $(FILL_FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FILL_FINAL_DEF) PICTURE_LAYOUT=$@ PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FILL_PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FILL_PNR_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# eqcheck of the 1.1 netlist against the 1.1 RTL
# ------------------------------------------------------------------------------
# The job of eco-equivalence, with the 1.1 RTL as reference and the 1.1
# synthesis stages as hints.
FILL_EQ_DIR := $(EQ_DIR)/fill_eco

.PHONY: fill-eco-equivalence

fill-eco-equivalence: $(FILL_EQ_DIR)/passed

$(FILL_EQ_DIR)/passed: $(FILL_FINAL_NETLIST) $(FILL_SYNTH_NETLIST) $(FILL_DESIGN) $(EQ_JOB) tools/drop_ports.py
	rm -rf $(FILL_EQ_DIR)
	mkdir -p $(FILL_EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$lib.gz; else cat $(EQ_KIT_LIB)/$$lib; fi \
	        > $(FILL_EQ_DIR)/in/lib/$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) $(foreach lib,$(EQ_LIBS),--lib $(FILL_EQ_DIR)/in/lib/$(lib)) \
	    --remove-port scan_out --findings $(FILL_EQ_DIR)/in/ref.findings -o $(FILL_EQ_DIR)/in/ref.v $(FILL_RTL) \
	    > $(FILL_EQ_DIR)/ref.log 2>&1 || { tail -20 $(FILL_EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(FILL_FINAL_NETLIST) $(FILL_EQ_DIR)/in/net.v
	cp -r $(FILL_SYNTH_DIR)/stages $(FILL_EQ_DIR)/in/stages
	cp $(EQ_JOB) $(FILL_EQ_DIR)/job.yaml
	cd $$(realpath $(FILL_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep 'Verdict:' $(FILL_EQ_DIR)/run.log
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views of the 1.1 database
# ------------------------------------------------------------------------------
# The rules of tools/handoff.mk, for the database named fill_eco. views/1.1/
# holds its small views, which sign-off of 1.1 proves equal to the built ones.
$(eval $(call handoff_views,fill_eco,$(FILL_FINAL_ODB),$(FILL_FINAL_GDS),$(FILL_FINAL_NETLIST),$(FILL_FINAL_DEF)))

FILL_VIEW_DIR    := $(HANDOFF_DIR)/fill_eco
FILL_PIN_ORDER   := $(FILL_VIEW_DIR)/s2tlb_pin_order.rst
FILL_SMALL_VIEWS  = $(FILL_VIEW_DIR)/s2tlb.lef $(wildcard $(FILL_VIEW_DIR)/s2tlb_*.lib) \
                    $(wildcard $(FILL_VIEW_DIR)/s2tlb_*.sdc) $(FILL_PIN_ORDER)

$(FILL_PIN_ORDER): $(FILL_FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(FILL_FINAL_DEF) -o $@

.PHONY: handoff-fill-eco handoff-validate-fill-eco fill-eco-views fill-eco-views-update

handoff-fill-eco: handoff-fill_eco

handoff-validate-fill-eco: handoff-validate-fill_eco

fill-eco-views: handoff-fill_eco $(FILL_PIN_ORDER)

fill-eco-views-update: fill-eco-views
	mkdir -p views/1.1
	cp $(FILL_SMALL_VIEWS) views/1.1/

# ------------------------------------------------------------------------------
# Sign-off and own checks of the 1.1 database
# ------------------------------------------------------------------------------
.PHONY: fill-eco-signoff

# The [frozen] start is the 1.0 DEF, which the 1.1 stages themselves do not read.
fill-eco-signoff: fill-eco fill-eco-views $(ECO_FINAL_DEF)
	status=0; signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(FILL_SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) fill-eco-own-checks || status=1; \
	exit $$status

.PHONY: fill-eco-own-checks fill-eco-scan-shift fill-eco-reset-sim fill-eco-clock-report \
        fill-eco-frozen-share fill-eco-frozen-share-cases

fill-eco-own-checks: fill-eco fill-eco-scan-shift fill-eco-reset-sim fill-eco-clock-report \
                     fill-eco-frozen-share fill-eco-equivalence fill-eco-bench-cases
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(FILL_FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(FILL_FINAL_DEF)
	python3 scripts/chain_lengths.py $(FILL_CHAINS)

fill-eco-scan-shift: $(FILL_FINAL_NETLIST) $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(FILL_FINAL_NETLIST),$(DFT_DIR)/scan_fill_eco,$(FILL_CHAINS))
	$(call scan_passed,$(DFT_DIR)/scan_fill_eco)

fill-eco-reset-sim: $(FILL_DESIGN) $(FILL_FINAL_NETLIST) $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(FILL_RTL),$(DFT_DIR)/reset_fill_eco_rtl)
	$(call reset_passed,$(DFT_DIR)/reset_fill_eco_rtl)
	$(call reset_known,$(NETLIST_SIM),$(FILL_FINAL_NETLIST),$(DFT_DIR)/reset_fill_eco_final)
	$(call reset_passed,$(DFT_DIR)/reset_fill_eco_final)

fill-eco-clock-report: $(FILL_FINAL_DEF) $(PNR_RAM_FF) clock-report-cases
	for corner in ss ff; do \
	    PNR_CORNERS=$$corner CLOCK_DEF=$(FILL_FINAL_DEF) CLOCK_REPORT=$(FILL_PNR_DIR)/clock_$$corner.rpt $(CLOCK_REPORT) \
	        > $(FILL_PNR_DIR)/clock_$$corner.log 2>&1 || { cat $(FILL_PNR_DIR)/clock_$$corner.rpt; exit 1; }; \
	    cat $(FILL_PNR_DIR)/clock_$$corner.rpt; \
	done

# Against the 1.0 database at most 1% of the instances may be moved or
# removed, and against the signed-off one at least 97% must stay in place.
fill-eco-frozen-share: $(FINAL_DEF) $(ECO_FINAL_DEF) $(FILL_FINAL_DEF) frozen-share-cases fill-eco-frozen-share-cases
	$(FROZEN_SHARE) --max-lost 0.01 $(ECO_FINAL_DEF) $(FILL_FINAL_DEF)
	$(FROZEN_SHARE) $(FINAL_DEF) $(FILL_FINAL_DEF)

# Every 50th cell of the 1.0 DEF moved by one site must fail the 1% bound
# alone, while the kept share of 98% passes.
fill-eco-frozen-share-cases: $(ECO_FINAL_DEF)
	mkdir -p $(FILL_PNR_DIR)/cases
	python3 tests/cases/cells_shifted.py --every 50 $(ECO_FINAL_DEF) $(FILL_PNR_DIR)/cases/cells_shifted.def
	status=0; $(FROZEN_SHARE) --max-lost 0.01 $(ECO_FINAL_DEF) $(FILL_PNR_DIR)/cases/cells_shifted.def \
	    > $(FILL_PNR_DIR)/cases/cells_shifted.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL moved_or_removed: .* (2\.[0-9]*%, at most 1\.00%)' $(FILL_PNR_DIR)/cases/cells_shifted.out
	grep -q '^PASS kept_location: ' $(FILL_PNR_DIR)/cases/cells_shifted.out
	grep -q '^PASS macros: ' $(FILL_PNR_DIR)/cases/cells_shifted.out
	rm -f $(FILL_PNR_DIR)/cases/cells_shifted.def
	@echo "fill-eco-frozen-share-cases: the shifted cells fail the 1% bound as expected"

# ------------------------------------------------------------------------------
# Failing case of the release 1.1 bench
# ------------------------------------------------------------------------------
# The faults run must fail on the 1.1 RTL with the fill acceptance of release
# 1.0 put back (tests/cases/fill_same_edge_accepted.patch), at a stray fill
# that arrives at the edge at which its tracker sends its miss.
FILL_CASE_DIR   := $(FILL_DIR)/bench-case
FILL_CASE_PATCH := tests/cases/fill_same_edge_accepted.patch
FILL_CASE_FAIL  := ^BENCH FAIL .*fill phases, id [0-7] state [01]: verdict page [0-9a-f]* came from the stray fill at edge [0-9]*, the edge that sent the miss;

.PHONY: fill-eco-bench-cases

fill-eco-bench-cases: $(FILL_DESIGN)
	rm -rf $(FILL_CASE_DIR)
	mkdir -p $(FILL_CASE_DIR)
	cp -r $(FILL_SRC)/rtl $(FILL_CASE_DIR)/
	patch -s -p1 -d $(FILL_CASE_DIR) --no-backup-if-mismatch < $(FILL_CASE_PATCH)
	poppy sim $(addprefix $(FILL_CASE_DIR)/,$(RTL)) $(MACRO_MODEL) $(FILL_SRC)/model/s2tlb_ref.sv $(FILL_SRC)/tb/s2tlb_tb.sv \
	    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --top s2tlb_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS) --cache $(FILL_CASE_DIR)/cache \
	    +test=faults +seed=1 +period_ns=$(KIT_SRAM_PERIOD) > $(FILL_CASE_DIR)/faults.log 2>&1 || true
	grep '^BENCH' $(FILL_CASE_DIR)/faults.log | head -3 || true
	if grep -q '^BENCH PASS' $(FILL_CASE_DIR)/faults.log || ! grep -q '$(FILL_CASE_FAIL)' $(FILL_CASE_DIR)/faults.log; then \
	    echo "fill-eco-bench-cases: faults did not fail with the fill acceptance of release 1.0"; exit 1; \
	fi
	echo "fill-eco-bench-cases: faults fails at the stray fill on the miss edge, as expected"
