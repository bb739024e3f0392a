# ------------------------------------------------------------------------------
# lp.mk  The low-power layout: sources, gatesyn, laypnr and checks
# ------------------------------------------------------------------------------
# The low-power layout is the release 1.2 RTL with the cache-enable fix of
# eco/cache_enable/ and the power layer of eco/power/ applied to a copy,
# synthesized and laid out anew at the 1.125 GHz period with the flow scripts
# of the other databases. The 1.2 sources come from tools/bound_eco.mk, which
# the Makefile includes first. The base copy, 1.2 with the fix alone, is the
# reference of the power layer's proof and lockstep run.
LP_DIR            := $(BUILD)/lp
LP_SRC            := $(LP_DIR)/src
LP_BASE_SRC       := $(LP_DIR)/base_src
LP_FIX_PATCHES    := eco/cache_enable/rtl.patch
LP_POWER_PATCHES  := eco/power/rtl.patch
LP_SOURCE_PATCHES := $(LP_FIX_PATCHES) $(LP_POWER_PATCHES)
LP_BASE_RTL       := $(addprefix $(LP_BASE_SRC)/,$(RTL))
LP_NEW_FILES      := rtl/s2tlb_clock_gate_strong.v
LP_DESIGN         := $(LP_DIR)/design.json
LP_SIGNOFF        := signoff/s2tlb_lp.toml

.PHONY: lp lp-sources lp-bench lp-synth lp-floorplan lp-place lp-cts lp-route lp-hold-recovery \
        lp-size-recovery lp-finish

lp: lp-finish

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The power layer adds the four-drive clock gate wrapper, which the design file
# lists beside the one-drive wrapper.
$(eval $(call content_stamp,lp-sources,$(LP_SOURCE_PATCHES) $(BOUND_DESIGN),))

$(LP_DESIGN): $(STAMPS)/lp-sources.hash $(BOUND_DESIGN)
	rm -rf $(LP_SRC) $(LP_BASE_SRC)
	mkdir -p $(LP_DIR)
	cp -r $(BOUND_SRC) $(LP_BASE_SRC)
	for file in $(LP_FIX_PATCHES); do \
	    patch -s -p1 -d $(LP_BASE_SRC) --no-backup-if-mismatch < $$file; \
	done
	cp -r $(LP_BASE_SRC) $(LP_SRC)
	for file in $(LP_POWER_PATCHES); do \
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

# ------------------------------------------------------------------------------
# Recovery on the routed design
# ------------------------------------------------------------------------------
# Each recovery stage is chosen on a sign-off slack run of the design before
# it, whose sessions scripts/recovery_timing.tcl reads in both modes at SS and
# FF. The run's verdict is not judged here, only its sessions, since the run
# after the last stage judges the layout.
LP_RECOVERY_DIR   := $(LP_DIR)/recovery
LP_LATE_FILES     := $(subst tools/pnr_stage.tcl,tools/pnr_late_stage.tcl,$(LP_STAGE_FILES))
LP_HOLD_DEF       := $(LP_PNR_DIR)/hold_recovered.def
LP_SIZED_DEF      := $(LP_PNR_DIR)/sized.def
SIGNOFF_THREADS   ?= $(THREADS)
RECOVERY_SESSIONS := func_SS func_FF shift_SS shift_FF

# $(call lp_late_stage,NAME,INPUT_DB,ENV) runs flow/NAME.tcl as lp_stage does,
# through the entry of the stages that edit a routed design.
define lp_late_stage
	rm -rf $(LP_PNR_DIR)/$(1).new
	mkdir -p $(LP_PNR_DIR)/$(1).new
	$(PNR_ENV) $(LP_ENV) $(3) DESIGN_NETLIST=$(LP_SYNTH_NETLIST) PNR_STAGE=$(1) STAGE_IN=$(2) \
	    STAGE_OUT=$(LP_PNR_DIR)/$(1).new \
	    $(LAYPNR) $(PNR_FLAGS) -exit tools/pnr_late_stage.tcl > $(LP_PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(LP_PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(LP_PNR_DIR)/$(1)
	mv $(LP_PNR_DIR)/$(1).new $(LP_PNR_DIR)/$(1)
endef

# $(call lp_timing,NAME,LAYOUT) runs sign-off's slack check on
# $(LP_PNR_DIR)/LAYOUT.def into $(LP_RECOVERY_DIR)/NAME/signoff and times every
# hold buffer and cell in its four sessions.
define lp_timing
$(LP_RECOVERY_DIR)/$(1)/cells_func_SS.tsv: $(LP_PNR_DIR)/$(2).def $(LP_DESIGN) scripts/recovery_timing.tcl
	rm -rf $(LP_RECOVERY_DIR)/$(1)
	mkdir -p $(LP_RECOVERY_DIR)/$(1)
	signoff run $(LP_SIGNOFF) -j $(SIGNOFF_THREADS) --only slack -D layout=$(2) \
	    --out $(LP_RECOVERY_DIR)/$(1)/signoff > $(LP_RECOVERY_DIR)/$(1)/signoff.log 2>&1 || true
	test -f $(LP_RECOVERY_DIR)/$(1)/signoff/parasitics/SS.spef || { tail -20 $(LP_RECOVERY_DIR)/$(1)/signoff.log; exit 1; }
	for session in $(RECOVERY_SESSIONS); do \
	    RECOVERY_TIMING=$(LP_RECOVERY_DIR)/$(1)/signoff RECOVERY_MODE=$$$${session%_*} \
	    RECOVERY_CORNER=$$$${session#*_} RECOVERY_TABLE=$(LP_RECOVERY_DIR)/$(1)/hold_$$$$session.tsv \
	    RECOVERY_CELLS=$(LP_RECOVERY_DIR)/$(1)/cells_$$$$session.new \
	        openroad -no_splash -no_init -threads 2 -exit scripts/recovery_timing.tcl \
	        > $(LP_RECOVERY_DIR)/$(1)/timing_$$$$session.log 2>&1 & \
	done; \
	status=0; for job in $$$$(jobs -p); do wait $$$$job || status=1; done; \
	if [ $$$$status -ne 0 ]; then tail -3 $(LP_RECOVERY_DIR)/$(1)/timing_*.log; exit 1; fi
	for session in $(RECOVERY_SESSIONS); do \
	    mv $(LP_RECOVERY_DIR)/$(1)/cells_$$$$session.new $(LP_RECOVERY_DIR)/$(1)/cells_$$$$session.tsv; \
	done
	grep figures $(LP_RECOVERY_DIR)/$(1)/signoff.log
endef

$(eval $(call lp_timing,routed,routed))
$(eval $(call lp_timing,hold_recovered,hold_recovered))
$(eval $(call lp_timing,sized,sized))

# Hold recovery
# The hold buffers that sign-off's routed timing shows unneeded go, and their
# nets are routed again.
LP_ROUTED_TABLES := $(LP_RECOVERY_DIR)/routed

$(eval $(call content_stamp,lp-hold-recovery,$(LP_LATE_FILES) flow/hold_recovery.tcl scripts/hold_removal.py scripts/power_breakdown.py scripts/layout_data.py $(LP_PNR_DIR)/route/s2tlb.odb $(foreach session,$(RECOVERY_SESSIONS),$(LP_ROUTED_TABLES)/hold_$(session).tsv),$(LP_STAMP_TEXT)))

$(STAMPS)/lp-hold-recovery.hash: | $(LP_PNR_DIR)/route/s2tlb.odb $(LP_ROUTED_TABLES)/cells_func_SS.tsv

$(LP_PNR_DIR)/hold_recovery/s2tlb.odb: $(STAMPS)/lp-hold-recovery.hash $(PNR_RAM_FF)
	$(call lp_late_stage,hold_recovery,$(LP_PNR_DIR)/route/s2tlb.odb,RECOVERY_TABLES=$(LP_ROUTED_TABLES) RECOVERY_DEF=$(LP_ROUTED_TABLES)/signoff/layout/final.def)

$(LP_HOLD_DEF): $(LP_PNR_DIR)/hold_recovery/s2tlb.odb
	cp $(LP_PNR_DIR)/hold_recovery/s2tlb.def $@

# Size recovery
# Cells with slack in sign-off's timing after hold recovery take smaller sizes
# and slower thresholds.
LP_HOLD_TABLES := $(LP_RECOVERY_DIR)/hold_recovered

$(eval $(call content_stamp,lp-size-recovery,$(LP_LATE_FILES) flow/size_recovery.tcl $(LP_PNR_DIR)/hold_recovery/s2tlb.odb $(LP_HOLD_TABLES)/cells_func_SS.tsv,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-size-recovery.hash: | $(LP_PNR_DIR)/hold_recovery/s2tlb.odb $(LP_HOLD_TABLES)/cells_func_SS.tsv

$(LP_PNR_DIR)/size_recovery/s2tlb.odb: $(STAMPS)/lp-size-recovery.hash $(PNR_RAM_FF)
	$(call lp_late_stage,size_recovery,$(LP_PNR_DIR)/hold_recovery/s2tlb.odb,RECOVERY_CELLS=$(LP_HOLD_TABLES)/cells_func_SS.tsv)

$(LP_SIZED_DEF): $(LP_PNR_DIR)/size_recovery/s2tlb.odb
	cp $(LP_PNR_DIR)/size_recovery/s2tlb.def $@

lp-hold-recovery: $(LP_HOLD_DEF) lp-hold-removal-cases
lp-size-recovery: $(LP_SIZED_DEF)

# A table without one of the routed design's hold buffers must stop the choice
# with exit code 2, since it was not timed on this layout.
.PHONY: lp-hold-removal-cases

lp-hold-removal-cases: $(LP_ROUTED_TABLES)/cells_func_SS.tsv
	mkdir -p $(LP_RECOVERY_DIR)/cases
	python3 tests/cases/hold_row_dropped.py $(LP_ROUTED_TABLES)/hold_func_FF.tsv $(LP_RECOVERY_DIR)/cases/hold_func_FF.tsv
	status=0; python3 scripts/hold_removal.py --def $(LP_ROUTED_TABLES)/signoff/layout/final.def \
	    --lef-dir $(PLATFORM_DIR)/lef \
	    $(foreach session,func_SS shift_SS shift_FF,--timing $(session)=$(LP_ROUTED_TABLES)/hold_$(session).tsv) \
	    --timing func_FF=$(LP_RECOVERY_DIR)/cases/hold_func_FF.tsv -o $(LP_RECOVERY_DIR)/cases/removal.tsv \
	    > $(LP_RECOVERY_DIR)/cases/removal.out || status=$$?; test $$status -eq 2
	grep -q '^ERROR table func_FF has [0-9]* buffers against [0-9]* in the DEF' $(LP_RECOVERY_DIR)/cases/removal.out
	@echo "lp-hold-removal-cases: the table without one buffer stops the choice as expected"

# Fill and final views
$(eval $(call content_stamp,lp-finish,$(LP_STAGE_FILES) flow/finish.tcl $(LP_PNR_DIR)/size_recovery/s2tlb.odb,$(LP_STAMP_TEXT)))

$(STAMPS)/lp-finish.hash: | $(LP_PNR_DIR)/size_recovery/s2tlb.odb

$(LP_FINAL_ODB): $(STAMPS)/lp-finish.hash $(PNR_RAM_FF)
	$(call lp_stage,finish,$(LP_PNR_DIR)/size_recovery/s2tlb.odb)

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

# ------------------------------------------------------------------------------
# Figures of the recovery stages
# ------------------------------------------------------------------------------
# Cells, hold buffers, area and sign-off's slack in both modes at SS and FF,
# before and after each recovery stage
.PHONY: lp-recovery-figures

LP_RECOVERY_STAGES := routed hold_recovered sized

lp-recovery-figures: $(foreach stage,$(LP_RECOVERY_STAGES),$(LP_RECOVERY_DIR)/$(stage)/cells_func_SS.tsv)
	for stage in $(LP_RECOVERY_STAGES); do \
	    echo "== $$stage"; \
	    echo "hold buffers $$(grep -cE '^\s*- hold[0-9]+ ' $(LP_PNR_DIR)/$$stage.def)"; \
	    python3 scripts/slvt_share.py $(LP_PNR_DIR)/$$stage.def | grep '^PASS\|^FAIL'; \
	    python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(LP_PNR_DIR)/$$stage.def | grep FIGURE; \
	    python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	        print(" ".join("%s %s %s %+.1f ps" % (kind, mode, corner, 1000 * f["%s_slack_%s_%s_ns" % (kind, mode, corner)]) \
	            for kind in ("setup", "hold") for mode in ("func", "shift") for corner in ("SS", "FF")))' \
	        $(LP_RECOVERY_DIR)/$$stage/signoff/report.json; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The rules of tools/handoff.mk for the database named lp, whose sessions read
# the constraints at the 1.125 GHz grade. views/1.4/ holds its small views,
# which sign-off of the low-power layout proves equal to the built ones.
$(eval $(call handoff_views,lp,$(LP_FINAL_ODB),$(LP_FINAL_GDS),$(LP_FINAL_NETLIST),$(LP_FINAL_DEF)))

LP_VIEW_DIR    := $(HANDOFF_DIR)/lp
LP_PIN_ORDER   := $(LP_VIEW_DIR)/s2tlb_pin_order.rst
LP_SMALL_VIEWS  = $(LP_VIEW_DIR)/s2tlb.lef $(wildcard $(LP_VIEW_DIR)/s2tlb_*.lib) \
                  $(wildcard $(LP_VIEW_DIR)/s2tlb_*.sdc) $(LP_PIN_ORDER)

$(LP_PIN_ORDER): $(LP_FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(LP_FINAL_DEF) -o $@

.PHONY: lp-views lp-views-update lp-validate lp-pin-order

lp-views: handoff-lp $(LP_PIN_ORDER)

lp-views-update: lp-views
	mkdir -p views/1.4
	cp $(LP_SMALL_VIEWS) views/1.4/

# Each corner's model is written in a session of its own and timed against
# the flat layout, as for the grade.
lp-validate: handoff-validate-lp

# The final pins and their order must equal those of the 1.2 database line for
# line, since the layout takes its place at the SoC top.
lp-pin-order: $(LP_PIN_ORDER)
	diff views/1.2/s2tlb_pin_order.rst $(LP_PIN_ORDER)
	@echo "lp-pin-order: the final pins, their order and the outline equal those of the 1.2 database"

# ------------------------------------------------------------------------------
# Spare island table
# ------------------------------------------------------------------------------
LP_SPARE_TABLE := $(LP_DIR)/spare_islands.rst

.PHONY: lp-spares lp-spares-update

$(LP_SPARE_TABLE): $(LP_PNR_DIR)/place/s2tlb.odb scripts/spare_table.py
	python3 scripts/spare_table.py $(LP_PNR_DIR)/place/spare_islands.tsv --database "low-power layout's" \
	    --target lp-spares -o $@

lp-spares: $(LP_SPARE_TABLE)
	cmp -s $(LP_SPARE_TABLE) doc/spare_islands_lp.rst || { \
	    diff doc/spare_islands_lp.rst $(LP_SPARE_TABLE) | head -20; \
	    echo "lp-spares: doc/spare_islands_lp.rst differs from the islands placed now; run make lp-spares-update"; \
	    exit 1; }
	@echo "lp-spares: doc/spare_islands_lp.rst lists the islands placed now"

lp-spares-update: $(LP_SPARE_TABLE)
	cp $(LP_SPARE_TABLE) doc/spare_islands_lp.rst

# ------------------------------------------------------------------------------
# Equivalence of the layout netlist with the low-power RTL
# ------------------------------------------------------------------------------
# The job of make equivalence, with the RTL of the power layer as reference
# and the layout's own synthesis stages as hints.
LP_CHECK_DIR := $(LP_DIR)/checks
LP_EQ_DIR    := $(LP_CHECK_DIR)/eqcheck

.PHONY: lp-equivalence lp-equivalence-placed

# $(call lp_equivalence,NAME,NETLIST) proves NETLIST into $(LP_EQ_DIR)/NAME
define lp_equivalence
$(LP_EQ_DIR)/$(1)/passed: $(2) $(LP_SYNTH_NETLIST) $(LP_DESIGN) $(EQ_JOB) tools/drop_ports.py
	rm -rf $(LP_EQ_DIR)/$(1)
	mkdir -p $(LP_EQ_DIR)/$(1)/in/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$$$lib.gz; else cat $(EQ_KIT_LIB)/$$$$lib; fi \
	        > $(LP_EQ_DIR)/$(1)/in/lib/$$$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) $(foreach lib,$(EQ_LIBS),--lib $(LP_EQ_DIR)/$(1)/in/lib/$(lib)) \
	    --remove-port scan_out --findings $(LP_EQ_DIR)/$(1)/in/ref.findings -o $(LP_EQ_DIR)/$(1)/in/ref.v \
	    $$(LP_RTL) > $(LP_EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(LP_EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(2) $(LP_EQ_DIR)/$(1)/in/net.v
	cp -r $(LP_SYNTH_DIR)/stages $(LP_EQ_DIR)/$(1)/in/stages
	cp $(EQ_JOB) $(LP_EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(LP_EQ_DIR)/$(1)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep 'Verdict:' $(LP_EQ_DIR)/$(1)/run.log
	touch $$@
endef

$(eval $(call lp_equivalence,placed,$(LP_PLACED_NETLIST)))
$(eval $(call lp_equivalence,final,$(LP_FINAL_NETLIST)))

lp-equivalence-placed: $(LP_EQ_DIR)/placed/passed

lp-equivalence: $(LP_EQ_DIR)/final/passed

# ------------------------------------------------------------------------------
# Scan shift and reset simulation
# ------------------------------------------------------------------------------
.PHONY: lp-scan-shift lp-reset-sim

lp-scan-shift: $(LP_FINAL_NETLIST) $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(LP_FINAL_NETLIST),$(LP_CHECK_DIR)/scan,$(LP_CHAINS))
	$(call scan_passed,$(LP_CHECK_DIR)/scan)

lp-reset-sim: $(LP_DESIGN) $(LP_FINAL_NETLIST) $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(LP_RTL),$(LP_CHECK_DIR)/reset_rtl)
	$(call reset_passed,$(LP_CHECK_DIR)/reset_rtl)
	$(call reset_known,$(NETLIST_SIM),$(LP_FINAL_NETLIST),$(LP_CHECK_DIR)/reset_final)
	$(call reset_passed,$(LP_CHECK_DIR)/reset_final)

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------
.PHONY: lp-signoff lp-own-checks

# The [frozen] start is the 1.2 DEF, which the layout's stages do not read.
lp-signoff: lp lp-views $(BOUND_FINAL_DEF) $(LP_DESIGN)
	status=0; signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(LP_SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) lp-own-checks || status=1; \
	exit $$status

lp-own-checks: lp lp-check-floorplan lp-scan-shift lp-reset-sim lp-clock-report lp-pin-order \
               lp-equivalence lp-spares
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(LP_FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(LP_FINAL_DEF)
	python3 scripts/chain_lengths.py $(LP_CHAINS)
