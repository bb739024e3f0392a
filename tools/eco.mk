# ------------------------------------------------------------------------------
# eco.mk  Security-state ECO: patched sources, gatesyn, patch and laypnr stages
# ------------------------------------------------------------------------------
# The frozen RTL and bench stay as they are and build the signed-off database.
# The change lives in eco/ as patches, which are applied to a copy here, and
# as a layout patch on the signed-off database.
ECO_DIR           := $(BUILD)/eco
ECO_SRC           := $(ECO_DIR)/src
ECO_SOURCE_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL           := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_FILES   := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_DESIGN        := $(ECO_DIR)/design.json
ECO_SIGNOFF       := signoff/s2tlb_eco.toml

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/s2tlb.v
ECO_PNR_DIR       := $(ECO_DIR)/pnr
ECO_PATCH         := eco/s2tlb_security.tcl
ECO_GROUPS        := eco/groups.tsv
ECO_WHOLE         := eco/whole.tsv
ECO_CHAINS        := $(ECO_PNR_DIR)/eco_place/scan_chains.tsv

ECO_FINAL_ODB     := $(ECO_PNR_DIR)/eco_finish/s2tlb.odb
ECO_FINAL_DEF     := $(ECO_PNR_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/final.v
ECO_FINAL_GDS     := $(ECO_PNR_DIR)/final.gds

.PHONY: eco eco-sources eco-synth eco-patch eco-patch-update eco-place eco-route eco-finish \
        eco-bench eco-signoff eco-own-checks

eco: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# rtl/, tb/, model/ and tests/ are copied and the source patches applied in
# that copy. design.json is rewritten to name the copies.
$(eval $(call content_stamp,eco-sources,$(ECO_SOURCE_PATCHES) design.json $(RTL) $(BENCH_FILES) $(MACRO_MODEL) $(wildcard tests/*.sv),))

$(ECO_DESIGN): $(STAMPS)/eco-sources.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	test -f eco/rtl.patch
	for file in $(ECO_SOURCE_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$file; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    prefix = sys.argv[1] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; \
	    d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    d["model"] = prefix + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

eco-sources: $(ECO_DESIGN)

$(ECO_RTL) $(ECO_BENCH_FILES): $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,eco-synth,$(SYNTH_SCRIPT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(ECO_DESIGN),WAYS=$(WAYS) $(SYNTH_VERSION)))

$(STAMPS)/eco-synth.hash: | $(ECO_DESIGN)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco-synth.hash $(ECO_DESIGN)
	rm -rf $(ECO_SYNTH_DIR).new
	mkdir -p $(ECO_SYNTH_DIR).new
	gatesyn $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(ECO_RTL) \
	    > $(ECO_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(ECO_SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(ECO_SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(ECO_SYNTH_DIR).new/cells.rpt $(ECO_SYNTH_DIR).new/s2tlb.v \
	    > $(ECO_SYNTH_DIR).new/summary.txt
	rm -rf $(ECO_SYNTH_DIR)
	mv $(ECO_SYNTH_DIR).new $(ECO_SYNTH_DIR)

eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout patch
# ------------------------------------------------------------------------------
# The patch is found again on every build and must equal the reviewed file in
# eco/, which make eco-patch-update replaces.
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

ECO_PATCH_BUILT := $(ECO_DIR)/patch/s2tlb_security.tcl

$(ECO_PATCH_BUILT): $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) $(ECO_GROUPS) $(ECO_WHOLE) scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --routed $(FINAL_NETLIST) --changed $(ECO_SYNTH_NETLIST) \
	    --liberty $(ECO_LIBERTY) --macro fakeram_256x64 --groups $(ECO_GROUPS) --whole $(ECO_WHOLE) \
	    --hold scan_en=0 --hold scan_mode=0 --title $(notdir $@) -o $@.new
	mv $@.new $@

eco-patch: $(ECO_PATCH_BUILT)
	cmp -s $(ECO_PATCH_BUILT) $(ECO_PATCH) || { \
	    diff $(ECO_PATCH) $(ECO_PATCH_BUILT) | head -20; \
	    echo "eco-patch: $(ECO_PATCH) differs from the patch found now; review it and run make eco-patch-update"; \
	    exit 1; }
	@echo "eco-patch: $(ECO_PATCH) is the patch found from the current netlists"

eco-patch-update: $(ECO_PATCH_BUILT)
	cp $(ECO_PATCH_BUILT) $(ECO_PATCH)

# ------------------------------------------------------------------------------
# Layout stages on the signed-off database
# ------------------------------------------------------------------------------
# $(call eco_stage,NAME,INPUT_DB,ENV,FLAGS) runs flow/NAME.tcl into
# $(ECO_PNR_DIR)/NAME.
define eco_stage
	rm -rf $(ECO_PNR_DIR)/$(1).new
	mkdir -p $(ECO_PNR_DIR)/$(1).new
	$(PNR_ENV) $(3) PNR_STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(ECO_PNR_DIR)/$(1).new \
	    $(LAYPNR) $(PNR_FLAGS) $(4) -exit tools/pnr_stage.tcl > $(ECO_PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(ECO_PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(ECO_PNR_DIR)/$(1)
	mv $(ECO_PNR_DIR)/$(1).new $(ECO_PNR_DIR)/$(1)
endef

# STA-9774 is let pass while the patch is placed: the frozen nets keep their
# wires and the patch's nets have global routes only, so the stage is timed on
# estimates. The route stage times extracted wires.
ECO_PLACE_FLAGS := --allow STA-9774

$(eval $(call content_stamp,eco-place,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/scan.tcl flow/eco_place.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(ECO_PATCH) $(PNR_DIR)/finish/s2tlb.odb $(SCAN_CHAINS),WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/eco-place.hash: | $(PNR_DIR)/finish/s2tlb.odb

$(ECO_PNR_DIR)/eco_place/s2tlb.odb: $(STAMPS)/eco-place.hash $(PNR_RAM_FF) | eco-patch
	$(call eco_stage,eco_place,$(PNR_DIR)/finish/s2tlb.odb,ECO_PATCH=$(ECO_PATCH) ECO_CHAINS_IN=$(SCAN_CHAINS),$(ECO_PLACE_FLAGS))

$(eval $(call content_stamp,eco-route,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/eco_route.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(ECO_PNR_DIR)/eco_place/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/eco-route.hash: | $(ECO_PNR_DIR)/eco_place/s2tlb.odb

$(ECO_PNR_DIR)/eco_route/s2tlb.odb: $(STAMPS)/eco-route.hash $(PNR_RAM_FF)
	$(call eco_stage,eco_route,$(ECO_PNR_DIR)/eco_place/s2tlb.odb,ECO_FROZEN_CELLS=$(ECO_PNR_DIR)/eco_place/frozen_cells.txt)

$(eval $(call content_stamp,eco-finish,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/eco_finish.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(ECO_PNR_DIR)/eco_route/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/eco-finish.hash: | $(ECO_PNR_DIR)/eco_route/s2tlb.odb

$(ECO_FINAL_ODB): $(STAMPS)/eco-finish.hash $(PNR_RAM_FF)
	$(call eco_stage,eco_finish,$(ECO_PNR_DIR)/eco_route/s2tlb.odb,ECO_FILL=$(ECO_PNR_DIR)/eco_place/fill.tsv)

$(ECO_FINAL_DEF): $(ECO_FINAL_ODB)
	cp $(ECO_PNR_DIR)/eco_finish/s2tlb.def $@

$(ECO_FINAL_NETLIST): $(ECO_FINAL_ODB)
	cp $(ECO_PNR_DIR)/eco_finish/s2tlb.v $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$(@:.gds=.new.gds) \
	    -rd platform_dir=$(PLATFORM_DIR) > $(ECO_PNR_DIR)/gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_PNR_DIR)/gds.log
	mv $(@:.gds=.new.gds) $@

eco-place: $(ECO_PNR_DIR)/eco_place/s2tlb.odb
eco-route: $(ECO_PNR_DIR)/eco_route/s2tlb.odb
eco-finish: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST)

# ------------------------------------------------------------------------------
# Bench, sign-off and own checks of the changed design
# ------------------------------------------------------------------------------
eco-bench: $(ECO_DESIGN)
	DESIGN_JSON=$(ECO_DESIGN) tools/bench.sh $(ECO_DIR)/bench $(THREADS) $(ECO_RTL) $(MACRO_MODEL)

eco-signoff: eco eco-views
	status=0; signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(ECO_SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) eco-own-checks || status=1; \
	exit $$status

eco-scan-shift: $(ECO_FINAL_NETLIST) $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(ECO_FINAL_NETLIST),$(DFT_DIR)/scan_eco,$(ECO_CHAINS))
	$(call scan_passed,$(DFT_DIR)/scan_eco)

eco-reset-sim: $(ECO_DESIGN) $(ECO_FINAL_NETLIST) $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(ECO_RTL),$(DFT_DIR)/reset_eco_rtl)
	$(call reset_passed,$(DFT_DIR)/reset_eco_rtl)
	$(call reset_known,$(NETLIST_SIM),$(ECO_FINAL_NETLIST),$(DFT_DIR)/reset_eco_final)
	$(call reset_passed,$(DFT_DIR)/reset_eco_final)

eco-clock-report: $(ECO_FINAL_DEF) $(PNR_RAM_FF) clock-report-cases
	for corner in ss ff; do \
	    PNR_CORNERS=$$corner CLOCK_DEF=$(ECO_FINAL_DEF) CLOCK_REPORT=$(ECO_PNR_DIR)/clock_$$corner.rpt $(CLOCK_REPORT) \
	        > $(ECO_PNR_DIR)/clock_$$corner.log 2>&1 || { cat $(ECO_PNR_DIR)/clock_$$corner.rpt; exit 1; }; \
	    cat $(ECO_PNR_DIR)/clock_$$corner.rpt; \
	done

.PHONY: eco-scan-shift eco-reset-sim eco-clock-report

eco-own-checks: eco eco-scan-shift eco-reset-sim eco-clock-report eco-frozen-share eco-equivalence eco-bench-cases
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(ECO_FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(ECO_FINAL_DEF)
	python3 scripts/chain_lengths.py $(ECO_CHAINS)

CLEAN_DIRS += $(ECO_DIR)

# ------------------------------------------------------------------------------
# eqcheck of the ECO netlist against the revised RTL
# ------------------------------------------------------------------------------
# The same job as the placed-netlist proof, with the revised RTL as reference
# and the revised synthesis stages as hints. The patch joins frozen logic to
# new cones, so this proof is the one that the random match in the patch
# generator rests on.
ECO_EQ_DIR := $(EQ_DIR)/eco

.PHONY: eco-equivalence

eco-equivalence: $(ECO_EQ_DIR)/passed

$(ECO_EQ_DIR)/passed: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(EQ_JOB) tools/drop_ports.py
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$lib.gz; else cat $(EQ_KIT_LIB)/$$lib; fi \
	        > $(ECO_EQ_DIR)/in/lib/$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) $(foreach lib,$(EQ_LIBS),--lib $(ECO_EQ_DIR)/in/lib/$(lib)) \
	    --remove-port scan_out --findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL) \
	    > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(ECO_FINAL_NETLIST) $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	cp $(EQ_JOB) $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep 'Verdict:' $(ECO_EQ_DIR)/run.log
	touch $@

# ------------------------------------------------------------------------------
# Failing case of the revision's bench
# ------------------------------------------------------------------------------
# The misses run must fail on the revised RTL with each way's state compare
# taken out (tests/cases/eco_state_compare_off.patch), at the first lookup of
# a page in a second state.
ECO_CASE_DIR   := $(ECO_DIR)/bench-case
ECO_CASE_PATCH := tests/cases/eco_state_compare_off.patch
ECO_CASE_FAIL  := ^BENCH FAIL .*lookup beside entries of other states: lookup sent 0 walks, expected 1

.PHONY: eco-bench-cases

eco-bench-cases: $(ECO_DESIGN)
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_CASE_DIR)/
	patch -s -p1 -d $(ECO_CASE_DIR) --no-backup-if-mismatch < $(ECO_CASE_PATCH)
	poppy sim $(addprefix $(ECO_CASE_DIR)/,$(RTL)) $(MACRO_MODEL) $(ECO_SRC)/model/s2tlb_ref.sv $(ECO_SRC)/tb/s2tlb_tb.sv \
	    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --top s2tlb_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS) --cache $(ECO_CASE_DIR)/cache \
	    +test=misses +seed=1 +period_ns=$(KIT_SRAM_PERIOD) > $(ECO_CASE_DIR)/misses.log 2>&1 || true
	grep '^BENCH' $(ECO_CASE_DIR)/misses.log | head -3 || true
	if grep -q '^BENCH PASS' $(ECO_CASE_DIR)/misses.log || ! grep -q '$(ECO_CASE_FAIL)' $(ECO_CASE_DIR)/misses.log; then \
	    echo "eco-bench-cases: misses did not fail without the state compare"; exit 1; \
	fi
	echo "eco-bench-cases: misses fails without the state compare, as expected"
