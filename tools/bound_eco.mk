# ------------------------------------------------------------------------------
# bound_eco.mk  Bounded tracker wait ECO of release 1.2 on the 1.1 database
# ------------------------------------------------------------------------------
# The fourth layer: the 1.1 sources with the patches of eco/bound/ applied to a
# copy. The three earlier layers stay as they are and keep building their
# databases. The layout patch is found from the synthesis of the base patches
# (the bounded wait, the error log and the ID register), and the verdict
# head's fix (finding E20) is a written edit of the layout on top of it, so
# the base sources stand in a folder of their own. Sign-off's equivalence
# proof and bound-eco-equivalence take the whole 1.2 RTL.
# The Makefile sets CONE_DIR after the includes, and the cone rules' inputs
# need it while this file is read.
CONE_DIR ?= $(BUILD)/cone

BOUND_DIR            := $(BUILD)/bound_eco
BOUND_SRC            := $(BOUND_DIR)/src
BOUND_BASE_SRC       := $(BOUND_DIR)/base_src
BOUND_BASE_PATCHES   := eco/bound/rtl.patch $(wildcard eco/bound/bench.patch)
BOUND_FIX_PATCHES    := eco/bound/verdict_head.patch
BOUND_SOURCE_PATCHES := $(BOUND_BASE_PATCHES) $(BOUND_FIX_PATCHES)
BOUND_RTL            := $(addprefix $(BOUND_SRC)/,$(RTL))
BOUND_BASE_RTL       := $(addprefix $(BOUND_BASE_SRC)/,$(RTL))
BOUND_BENCH_FILES    := $(addprefix $(BOUND_SRC)/,$(BENCH_FILES))
BOUND_DESIGN         := $(BOUND_DIR)/design.json
BOUND_SIGNOFF        := signoff/s2tlb_bound_eco.toml

.PHONY: bound-eco-sources bound-eco-bench bound-eco-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,bound-eco-sources,$(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_SOURCE_PATCHES) design.json $(RTL) $(BENCH_FILES) $(MACRO_MODEL) $(wildcard tests/*.sv),))

$(BOUND_DESIGN): $(STAMPS)/bound-eco-sources.hash
	rm -rf $(BOUND_SRC) $(BOUND_BASE_SRC)
	mkdir -p $(BOUND_SRC)
	cp -r rtl tb model tests $(BOUND_SRC)/
	for file in $(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_BASE_PATCHES); do \
	    patch -s -p1 -d $(BOUND_SRC) --no-backup-if-mismatch < $$file; \
	done
	cp -r $(BOUND_SRC) $(BOUND_BASE_SRC)
	for file in $(BOUND_FIX_PATCHES); do \
	    patch -s -p1 -d $(BOUND_SRC) --no-backup-if-mismatch < $$file; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    prefix = sys.argv[1] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; \
	    d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    d["model"] = prefix + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(BOUND_SRC) $@

bound-eco-sources: $(BOUND_DESIGN)

$(BOUND_RTL) $(BOUND_BASE_RTL) $(BOUND_BENCH_FILES): $(BOUND_DESIGN)

bound-eco-bench: $(BOUND_DESIGN)
	DESIGN_JSON=$(BOUND_DESIGN) tools/bench.sh $(BOUND_DIR)/bench $(THREADS) $(BOUND_RTL) $(MACRO_MODEL)

CLEAN_DIRS += $(BOUND_DIR)

# ------------------------------------------------------------------------------
# Synthesis of the base sources
# ------------------------------------------------------------------------------
# The netlist that the layout patch is found from; it is redone when the base
# patches change, not for the verdict head's fix.
BOUND_SYNTH_DIR     := $(BOUND_DIR)/synth
BOUND_SYNTH_NETLIST := $(BOUND_SYNTH_DIR)/s2tlb.v

$(eval $(call content_stamp,bound-eco-synth,$(SYNTH_SCRIPT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(RTL) $(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_BASE_PATCHES),WAYS=$(WAYS) $(SYNTH_VERSION)))

$(BOUND_SYNTH_NETLIST): $(STAMPS)/bound-eco-synth.hash | $(BOUND_DESIGN)
	rm -rf $(BOUND_SYNTH_DIR).new
	mkdir -p $(BOUND_SYNTH_DIR).new
	gatesyn $(SYNTH_SCRIPT) $(BOUND_SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(BOUND_BASE_RTL) \
	    > $(BOUND_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(BOUND_SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(BOUND_SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(BOUND_SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(BOUND_SYNTH_DIR).new/cells.rpt $(BOUND_SYNTH_DIR).new/s2tlb.v \
	    > $(BOUND_SYNTH_DIR).new/summary.txt
	rm -rf $(BOUND_SYNTH_DIR)
	mv $(BOUND_SYNTH_DIR).new $(BOUND_SYNTH_DIR)

bound-eco-synth: $(BOUND_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout patch
# ------------------------------------------------------------------------------
# The patch is found against the routed 1.1 netlist, with as many uniform
# patterns as for 1.1. ABC then proves every join and every endpoint that the
# patch leaves alone for all register and input values, and a join or endpoint
# that it does not prove is built from its registers, because in 1.1 a join
# that the patterns passed was wrong under a multi-hit (run r15). scan_mode
# stays free, as in sign-off's proofs.
BOUND_PNR_DIR       := $(BOUND_DIR)/pnr
BOUND_PATCH         := eco/bound/s2tlb_bound.tcl
BOUND_EDIT          := eco/bound/verdict_head.tcl
BOUND_GROUPS        := eco/bound/groups.tsv
BOUND_PATCH_BUILT   := $(BOUND_DIR)/patch/s2tlb_bound.tcl
BOUND_PATCH_FLAGS   := --liberty $(ECO_LIBERTY) --macro fakeram_256x64 --hold scan_en=0 --uniform-blocks 128

.PHONY: bound-eco-patch bound-eco-patch-update bound-eco-patch-cases

$(BOUND_PATCH_BUILT): $(BOUND_SYNTH_NETLIST) $(FILL_FINAL_NETLIST) $(BOUND_GROUPS) scripts/eco_patch.py
	rm -rf $(@D)/proof
	mkdir -p $(@D)/proof
	python3 scripts/eco_patch.py --routed $(FILL_FINAL_NETLIST) --changed $(BOUND_SYNTH_NETLIST) \
	    $(BOUND_PATCH_FLAGS) --groups $(BOUND_GROUPS) --prove $(@D)/proof --prove-endpoints '*' \
	    --title $(notdir $@) --description "Bounded-wait patch of the 1.1 layout" --start 1.1 \
	    --target bound-eco-patch -o $@.new
	mv $@.new $@

bound-eco-patch: $(BOUND_PATCH_BUILT) bound-eco-patch-cases
	cmp -s $(BOUND_PATCH_BUILT) $(BOUND_PATCH) || { \
	    diff $(BOUND_PATCH) $(BOUND_PATCH_BUILT) | head -20; \
	    echo "bound-eco-patch: $(BOUND_PATCH) differs from the patch found now; review it and run make bound-eco-patch-update"; \
	    exit 1; }
	@echo "bound-eco-patch: $(BOUND_PATCH) is the patch found from the current netlists"

bound-eco-patch-update: $(BOUND_PATCH_BUILT)
	cp $(BOUND_PATCH_BUILT) $(BOUND_PATCH)

# In the case netlists a new register needs a net that equals a routed one
# unless 24 registers are all set, and a kept register gains a term under the
# same condition. No pattern sets all 24, so only the proof may reject the
# join and the unchanged endpoint, and both must be built from registers.
BOUND_CASE_DIR := $(BOUND_DIR)/patch-case

bound-eco-patch-cases:
	rm -rf $(BOUND_CASE_DIR)
	mkdir -p $(BOUND_CASE_DIR)/proof
	python3 scripts/eco_patch.py --routed tests/cases/join_proof_routed.v --changed tests/cases/join_proof_changed.v \
	    $(BOUND_PATCH_FLAGS) --groups tests/cases/join_proof_groups.tsv -o $(BOUND_CASE_DIR)/unproved.tcl \
	    > $(BOUND_CASE_DIR)/unproved.out
	grep -q '^eco_connect {u_new.*} D {n_m}$$' $(BOUND_CASE_DIR)/unproved.tcl
	! grep -q 'u_kept' $(BOUND_CASE_DIR)/unproved.tcl
	python3 scripts/eco_patch.py --routed tests/cases/join_proof_routed.v --changed tests/cases/join_proof_changed.v \
	    $(BOUND_PATCH_FLAGS) --groups tests/cases/join_proof_groups.tsv --prove $(BOUND_CASE_DIR)/proof \
	    --prove-endpoints '*' -o $(BOUND_CASE_DIR)/proved.tcl > $(BOUND_CASE_DIR)/proved.out
	grep -q '^# 1 joins and 1 endpoints not shown equal are built from their registers' $(BOUND_CASE_DIR)/proved.tcl
	! grep -q '^eco_connect {u_new.*} D {n_m}$$' $(BOUND_CASE_DIR)/proved.tcl
	grep -q '^eco_move {u_kept} D {n_m}$$' $(BOUND_CASE_DIR)/proved.tcl
	@echo "bound-eco-patch-cases: the proof rejects the join and the endpoint that the patterns pass, as expected"

# ------------------------------------------------------------------------------
# Layout stages on the 1.1 database
# ------------------------------------------------------------------------------
# $(call bound_stage,NAME,SCRIPT,INPUT_DB,ENV,FLAGS) runs flow/SCRIPT.tcl as
# stage NAME into $(BOUND_PNR_DIR)/NAME. Place and route have scripts of their
# own, which hold repair to the patch; finish takes the 1.0 script as it is.
define bound_stage
	rm -rf $(BOUND_PNR_DIR)/$(1).new
	mkdir -p $(BOUND_PNR_DIR)/$(1).new
	$(PNR_ENV) $(4) PNR_STAGE=$(1) PNR_STAGE_SCRIPT=flow/$(2).tcl STAGE_IN=$(3) STAGE_OUT=$(BOUND_PNR_DIR)/$(1).new \
	    $(LAYPNR) $(PNR_FLAGS) $(5) -exit tools/bound_eco_stage.tcl > $(BOUND_PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(BOUND_PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(BOUND_PNR_DIR)/$(1)
	mv $(BOUND_PNR_DIR)/$(1).new $(BOUND_PNR_DIR)/$(1)
endef

BOUND_STAGE_FILES := tools/bound_eco_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl
BOUND_PLACE_DIR   := $(BOUND_PNR_DIR)/bound_place
BOUND_CHAINS      := $(BOUND_PLACE_DIR)/scan_chains.tsv

BOUND_FINAL_ODB      := $(BOUND_PNR_DIR)/bound_finish/s2tlb.odb
BOUND_FINAL_DEF      := $(BOUND_PNR_DIR)/final.def
BOUND_FINAL_NETLIST  := $(BOUND_PNR_DIR)/final.v
BOUND_FINAL_GDS      := $(BOUND_PNR_DIR)/final.gds
BOUND_PATCHED_NETLIST := $(BOUND_PNR_DIR)/patched.v

.PHONY: bound-eco bound-eco-place bound-eco-route bound-eco-finish

bound-eco: $(BOUND_FINAL_DEF) $(BOUND_FINAL_NETLIST) $(BOUND_FINAL_GDS) $(BOUND_PATCHED_NETLIST)

$(eval $(call content_stamp,bound-eco-place,$(BOUND_STAGE_FILES) flow/scan.tcl flow/bound_eco_place.tcl flow/spare_islands.tcl flow/fill_eco_median.tcl $(BOUND_PATCH) $(BOUND_EDIT) $(FILL_FINAL_ODB) $(FILL_CHAINS),WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/bound-eco-place.hash: | $(FILL_FINAL_ODB)

$(BOUND_PLACE_DIR)/s2tlb.odb: $(STAMPS)/bound-eco-place.hash $(PNR_RAM_FF) | bound-eco-patch
	$(call bound_stage,bound_place,bound_eco_place,$(FILL_FINAL_ODB),ECO_PATCH="$(BOUND_PATCH) $(BOUND_EDIT)" ECO_CHAINS_IN=$(FILL_CHAINS),$(ECO_PLACE_FLAGS))

$(eval $(call content_stamp,bound-eco-route,$(BOUND_STAGE_FILES) flow/bound_eco_route.tcl $(BOUND_PLACE_DIR)/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/bound-eco-route.hash: | $(BOUND_PLACE_DIR)/s2tlb.odb

$(BOUND_PNR_DIR)/bound_route/s2tlb.odb: $(STAMPS)/bound-eco-route.hash $(PNR_RAM_FF)
	$(call bound_stage,bound_route,bound_eco_route,$(BOUND_PLACE_DIR)/s2tlb.odb,\
	    ECO_FROZEN_CELLS=$(BOUND_PLACE_DIR)/frozen_cells.txt ECO_SPARE_CELLS=$(BOUND_PLACE_DIR)/spare_cells.txt \
	    ECO_PATCH_NETS=$(BOUND_PLACE_DIR)/patch_nets.txt)

$(eval $(call content_stamp,bound-eco-finish,$(BOUND_STAGE_FILES) flow/eco_finish.tcl $(BOUND_PNR_DIR)/bound_route/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/bound-eco-finish.hash: | $(BOUND_PNR_DIR)/bound_route/s2tlb.odb

$(BOUND_FINAL_ODB): $(STAMPS)/bound-eco-finish.hash $(PNR_RAM_FF)
	$(call bound_stage,bound_finish,eco_finish,$(BOUND_PNR_DIR)/bound_route/s2tlb.odb,ECO_FILL=$(BOUND_PLACE_DIR)/fill.tsv)

$(BOUND_FINAL_DEF): $(BOUND_FINAL_ODB)
	cp $(BOUND_PNR_DIR)/bound_finish/s2tlb.def $@

# The netlist with the patch and the spare islands in place, before repair,
# which sign-off takes as the netlist before layout
$(BOUND_PATCHED_NETLIST): $(BOUND_PLACE_DIR)/s2tlb.odb
	cp $(BOUND_PLACE_DIR)/patched.v $@

$(BOUND_FINAL_NETLIST): $(BOUND_FINAL_ODB)
	cp $(BOUND_PNR_DIR)/bound_finish/s2tlb.v $@

$(BOUND_FINAL_GDS): $(BOUND_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(BOUND_FINAL_DEF) -rd gds_file=$(@:.gds=.new.gds) \
	    -rd platform_dir=$(PLATFORM_DIR) > $(BOUND_PNR_DIR)/gds.log 2>&1 || { tail -20 $(BOUND_PNR_DIR)/gds.log; exit 1; }
	tail -1 $(BOUND_PNR_DIR)/gds.log
	mv $(@:.gds=.new.gds) $@

bound-eco-place: $(BOUND_PLACE_DIR)/s2tlb.odb
bound-eco-route: $(BOUND_PNR_DIR)/bound_route/s2tlb.odb
bound-eco-finish: $(BOUND_FINAL_DEF) $(BOUND_FINAL_NETLIST)

doc/layout_bound_eco.png: $(BOUND_FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BOUND_FINAL_DEF) PICTURE_LAYOUT=$@ PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BOUND_PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(BOUND_PNR_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# eqcheck of the 1.2 netlist against the 1.2 RTL
# ------------------------------------------------------------------------------
# The job of eco-equivalence, with the 1.2 RTL as reference. Most registers
# of the 1.2 layout come from the frozen synthesis through the two earlier
# patches, so the stages of that synthesis, of the 1.1 synthesis and of the 1.2
# base synthesis are all hints. With the 1.2 stages alone eqcheck found no
# relation between the registers (exit 2).
BOUND_EQ_DIR := $(EQ_DIR)/bound_eco

.PHONY: bound-eco-equivalence

bound-eco-equivalence: $(BOUND_EQ_DIR)/passed

$(BOUND_EQ_DIR)/passed: $(BOUND_FINAL_NETLIST) $(BOUND_SYNTH_NETLIST) $(FILL_SYNTH_NETLIST) $(SYNTH_NETLIST) \
                        $(BOUND_DESIGN) $(EQ_JOB) tools/drop_ports.py
	rm -rf $(BOUND_EQ_DIR)
	mkdir -p $(BOUND_EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$lib.gz; else cat $(EQ_KIT_LIB)/$$lib; fi \
	        > $(BOUND_EQ_DIR)/in/lib/$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) $(foreach lib,$(EQ_LIBS),--lib $(BOUND_EQ_DIR)/in/lib/$(lib)) \
	    --remove-port scan_out --findings $(BOUND_EQ_DIR)/in/ref.findings -o $(BOUND_EQ_DIR)/in/ref.v $(BOUND_RTL) \
	    > $(BOUND_EQ_DIR)/ref.log 2>&1 || { tail -20 $(BOUND_EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(BOUND_FINAL_NETLIST) $(BOUND_EQ_DIR)/in/net.v
	cp -r $(BOUND_SYNTH_DIR)/stages $(BOUND_EQ_DIR)/in/stages_bound
	cp -r $(FILL_SYNTH_DIR)/stages $(BOUND_EQ_DIR)/in/stages_fill
	cp -r $(SYNTH_STAGES) $(BOUND_EQ_DIR)/in/stages_frozen
	sed "s|^hints: .*|hints:       ['in/stages_bound', 'in/stages_fill', 'in/stages_frozen']|" \
	    $(EQ_JOB) > $(BOUND_EQ_DIR)/job.yaml
	grep -q "^hints: .*stages_frozen" $(BOUND_EQ_DIR)/job.yaml
	cd $$(realpath $(BOUND_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep 'Verdict:' $(BOUND_EQ_DIR)/run.log
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views of the 1.2 database
# ------------------------------------------------------------------------------
# The rules of tools/handoff.mk, for the database named bound_eco. views/1.2/
# holds its small views, which sign-off of 1.2 proves equal to the built ones.
$(eval $(call handoff_views,bound_eco,$(BOUND_FINAL_ODB),$(BOUND_FINAL_GDS),$(BOUND_FINAL_NETLIST),$(BOUND_FINAL_DEF)))

BOUND_VIEW_DIR    := $(HANDOFF_DIR)/bound_eco
BOUND_PIN_ORDER   := $(BOUND_VIEW_DIR)/s2tlb_pin_order.rst
BOUND_SMALL_VIEWS  = $(BOUND_VIEW_DIR)/s2tlb.lef $(wildcard $(BOUND_VIEW_DIR)/s2tlb_*.lib) \
                     $(wildcard $(BOUND_VIEW_DIR)/s2tlb_*.sdc) $(BOUND_PIN_ORDER)

$(BOUND_PIN_ORDER): $(BOUND_FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(BOUND_FINAL_DEF) -o $@

.PHONY: handoff-bound-eco handoff-validate-bound-eco bound-eco-views bound-eco-views-update

handoff-bound-eco: handoff-bound_eco

handoff-validate-bound-eco: handoff-validate-bound_eco

bound-eco-views: handoff-bound_eco $(BOUND_PIN_ORDER)

bound-eco-views-update: bound-eco-views
	mkdir -p views/1.2
	cp $(BOUND_SMALL_VIEWS) views/1.2/

# ------------------------------------------------------------------------------
# Spare island table
# ------------------------------------------------------------------------------
# The place stage lists each island's box and cells. doc/spare_islands.rst is
# the committed table, which make bound-eco-spares-update writes from it.
BOUND_SPARE_TABLE := $(BOUND_DIR)/spare_islands.rst

.PHONY: bound-eco-spares bound-eco-spares-update

$(BOUND_SPARE_TABLE): $(BOUND_PLACE_DIR)/s2tlb.odb scripts/spare_table.py
	python3 scripts/spare_table.py $(BOUND_PLACE_DIR)/spare_islands.tsv -o $@

bound-eco-spares: $(BOUND_SPARE_TABLE)
	cmp -s $(BOUND_SPARE_TABLE) doc/spare_islands.rst || { \
	    diff doc/spare_islands.rst $(BOUND_SPARE_TABLE) | head -20; \
	    echo "bound-eco-spares: doc/spare_islands.rst differs from the islands placed now; run make bound-eco-spares-update"; \
	    exit 1; }
	@echo "bound-eco-spares: doc/spare_islands.rst lists the islands placed now"

bound-eco-spares-update: $(BOUND_SPARE_TABLE)
	cp $(BOUND_SPARE_TABLE) doc/spare_islands.rst

# ------------------------------------------------------------------------------
# Sign-off and own checks of the 1.2 database
# ------------------------------------------------------------------------------
.PHONY: bound-eco-signoff

# The [frozen] start is the 1.1 DEF, which the 1.2 stages themselves do not read.
bound-eco-signoff: bound-eco bound-eco-views $(FILL_FINAL_DEF)
	status=0; signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(BOUND_SIGNOFF) || status=$$?; \
	$(MAKE) THREADS=$(THREADS) bound-eco-own-checks || status=1; \
	exit $$status

.PHONY: bound-eco-own-checks bound-eco-scan-shift bound-eco-reset-sim bound-eco-clock-report \
        bound-eco-frozen-share bound-eco-frozen-share-cases

bound-eco-own-checks: bound-eco bound-eco-scan-shift bound-eco-reset-sim bound-eco-clock-report \
                      bound-eco-frozen-share bound-eco-equivalence bound-eco-spares
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(BOUND_FINAL_DEF)
	python3 scripts/utilization.py --lef-dir $(PLATFORM_DIR)/lef $(BOUND_FINAL_DEF)
	python3 scripts/chain_lengths.py $(BOUND_CHAINS)

bound-eco-scan-shift: $(BOUND_FINAL_NETLIST) $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(BOUND_FINAL_NETLIST),$(DFT_DIR)/scan_bound_eco,$(BOUND_CHAINS))
	$(call scan_passed,$(DFT_DIR)/scan_bound_eco)

bound-eco-reset-sim: $(BOUND_DESIGN) $(BOUND_FINAL_NETLIST) $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(BOUND_RTL),$(DFT_DIR)/reset_bound_eco_rtl)
	$(call reset_passed,$(DFT_DIR)/reset_bound_eco_rtl)
	$(call reset_known,$(NETLIST_SIM),$(BOUND_FINAL_NETLIST),$(DFT_DIR)/reset_bound_eco_final)
	$(call reset_passed,$(DFT_DIR)/reset_bound_eco_final)

bound-eco-clock-report: $(BOUND_FINAL_DEF) $(PNR_RAM_FF) clock-report-cases
	for corner in ss ff; do \
	    PNR_CORNERS=$$corner CLOCK_DEF=$(BOUND_FINAL_DEF) CLOCK_REPORT=$(BOUND_PNR_DIR)/clock_$$corner.rpt $(CLOCK_REPORT) \
	        > $(BOUND_PNR_DIR)/clock_$$corner.log 2>&1 || { cat $(BOUND_PNR_DIR)/clock_$$corner.rpt; exit 1; }; \
	    cat $(BOUND_PNR_DIR)/clock_$$corner.rpt; \
	done

# Against the 1.1 database at most 1% of the instances may be moved or
# removed, and against the signed-off one at least 97% must stay in place.
bound-eco-frozen-share: $(FINAL_DEF) $(FILL_FINAL_DEF) $(BOUND_FINAL_DEF) frozen-share-cases bound-eco-frozen-share-cases
	$(FROZEN_SHARE) --max-lost 0.01 $(FILL_FINAL_DEF) $(BOUND_FINAL_DEF)
	$(FROZEN_SHARE) $(FINAL_DEF) $(BOUND_FINAL_DEF)

# Every 50th cell of the 1.1 DEF moved by one site must fail the 1% bound
# alone, while the kept share of 98% passes.
bound-eco-frozen-share-cases: $(FILL_FINAL_DEF)
	mkdir -p $(BOUND_PNR_DIR)/cases
	python3 tests/cases/cells_shifted.py --every 50 $(FILL_FINAL_DEF) $(BOUND_PNR_DIR)/cases/cells_shifted.def
	status=0; $(FROZEN_SHARE) --max-lost 0.01 $(FILL_FINAL_DEF) $(BOUND_PNR_DIR)/cases/cells_shifted.def \
	    > $(BOUND_PNR_DIR)/cases/cells_shifted.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL moved_or_removed: .* (2\.[0-9]*%, at most 1\.00%)' $(BOUND_PNR_DIR)/cases/cells_shifted.out
	grep -q '^PASS kept_location: ' $(BOUND_PNR_DIR)/cases/cells_shifted.out
	grep -q '^PASS macros: ' $(BOUND_PNR_DIR)/cases/cells_shifted.out
	rm -f $(BOUND_PNR_DIR)/cases/cells_shifted.def
	@echo "bound-eco-frozen-share-cases: the shifted cells fail the 1% bound as expected"

# ------------------------------------------------------------------------------
# Wire growth and slack of the patched cone
# ------------------------------------------------------------------------------
.PHONY: bound-eco-wire-growth bound-eco-cone-slack

bound-eco-wire-growth: $(FILL_FINAL_DEF) $(BOUND_FINAL_DEF) $(BOUND_FINAL_NETLIST)
	python3 scripts/wire_growth.py --lef-dir $(PLATFORM_DIR)/lef --netlist $(BOUND_FINAL_NETLIST) \
	    $(FILL_FINAL_DEF) $(BOUND_FINAL_DEF) > $(BOUND_PNR_DIR)/wire_growth.rpt
	cat $(BOUND_PNR_DIR)/wire_growth.rpt

# The starts of the cone that the patch changed: the slot and tracker state,
# the pass at E2 that the reservation lookup reads, the fill holder, and in
# 1.2 the new registers. The 1.1 database has only the first kind.
BOUND_CONE_OLD := {slot state} u_front.g_slot*.state* {slot tracker} u_front.g_slot*.tracker* \
                  {tracker state} u_trackers.g_tracker*.state* {pass E2 kind} u_arbiter.e2_kind* \
                  {pass E2 slot} u_arbiter.e2_slot* {stray holder} u_fill.stray_valid* \
                  {error valid} u_regs.u_core_regs.error_valid_q*
BOUND_CONE_NEW := $(BOUND_CONE_OLD) {E3 reserved} u_front.e3_reserved* {queue surplus} u_front.queue_surplus* \
                  {queue count} u_front.queue_count* {queue head} u_front.queue_head* {queue tail} u_front.queue_tail* \
                  {queue slots} u_front.queue_slot* {reserved count} u_front.reserved_count* \
                  {slot reserved} u_front.g_slot*.reserved* {lost input} u_regs.u_core_regs.stray_lost_q* \
                  {lost flag} u_regs.u_core_regs.lost_flag*

$(CONE_DIR)/bound_eco/parasitics/SS.spef: $(BOUND_FINAL_DEF)
	mkdir -p $(CONE_DIR)
	signoff run $(BOUND_SIGNOFF) -j $(THREADS) --only slack --out $(CONE_DIR)/bound_eco -D build=$(BUILD) \
	    > $(CONE_DIR)/bound_eco.log 2>&1 || true
	test -f $@ || { tail -20 $(CONE_DIR)/bound_eco.log; exit 1; }

bound-eco-cone-slack: $(CONE_DIR)/fill_eco/parasitics/SS.spef $(CONE_DIR)/bound_eco/parasitics/SS.spef cone-slack-cases
	for corner in SS FF; do \
	    CONE_TIMING=$(CONE_DIR)/fill_eco CONE_CORNER=$$corner CONE_REPORT=$(CONE_DIR)/bound_fill_eco_$$corner.rpt \
	        CONE_STARTS="$(BOUND_CONE_OLD)" $(CONE_SLACK) > $(CONE_DIR)/bound_fill_eco_$$corner.log 2>&1 \
	        || { cat $(CONE_DIR)/bound_fill_eco_$$corner.rpt; exit 1; }; \
	    echo "== 1.1"; cat $(CONE_DIR)/bound_fill_eco_$$corner.rpt; \
	    CONE_TIMING=$(CONE_DIR)/bound_eco CONE_CORNER=$$corner CONE_REPORT=$(CONE_DIR)/bound_eco_$$corner.rpt \
	        CONE_STARTS="$(BOUND_CONE_NEW)" $(CONE_SLACK) > $(CONE_DIR)/bound_eco_$$corner.log 2>&1 \
	        || { cat $(CONE_DIR)/bound_eco_$$corner.rpt; exit 1; }; \
	    echo "== 1.2"; cat $(CONE_DIR)/bound_eco_$$corner.rpt; \
	done

# ------------------------------------------------------------------------------
# Failing cases of the release 1.2 bench
# ------------------------------------------------------------------------------
# test=misses must fail the wait check on the 1.2 RTL with a queue that never
# gives a reservation (tests/cases/bound_queue_stuck.patch), and test=faults
# must fail the fill phases case with the lost flag tied off
# (tests/cases/bound_lost_flag_off.patch), and test=reset_core must fail the
# vrd_data hold in its sweep of a core reset around a push into the empty
# verdict queue, with the head loading in a core reset as before the fix of
# finding E20 (tests/cases/bound_head_unheld.patch). With
# the hold taken out, as in
# release 1.1, test=misses still passed, because the bound is far above the
# waits of that run (run r17).
BOUND_CASE_BENCH_DIR := $(BOUND_DIR)/bench-case

define bound_bench_case
	rm -rf $(BOUND_CASE_BENCH_DIR)/$(1)
	mkdir -p $(BOUND_CASE_BENCH_DIR)/$(1)
	cp -r $(BOUND_SRC)/rtl $(BOUND_CASE_BENCH_DIR)/$(1)/
	patch -s -p1 -d $(BOUND_CASE_BENCH_DIR)/$(1) --no-backup-if-mismatch < tests/cases/$(1).patch
	poppy sim $(addprefix $(BOUND_CASE_BENCH_DIR)/$(1)/,$(RTL)) $(MACRO_MODEL) $(BOUND_SRC)/model/s2tlb_ref.sv $(BOUND_SRC)/tb/s2tlb_tb.sv \
	    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --top s2tlb_tb --timescale 1ns/1ps --seed $(4) --threads $(THREADS) --cache $(BOUND_CASE_BENCH_DIR)/$(1)/cache \
	    +test=$(2) +seed=$(4) +period_ns=$(KIT_SRAM_PERIOD) > $(BOUND_CASE_BENCH_DIR)/$(1)/$(2).log 2>&1 || true
	grep '^BENCH' $(BOUND_CASE_BENCH_DIR)/$(1)/$(2).log | head -3 || true
	if grep -q '^BENCH PASS' $(BOUND_CASE_BENCH_DIR)/$(1)/$(2).log || ! grep -q '$(3)' $(BOUND_CASE_BENCH_DIR)/$(1)/$(2).log; then \
	    echo "bound-eco-bench-cases: $(2) did not fail as expected with tests/cases/$(1).patch"; exit 1; \
	fi
endef

.PHONY: bound-eco-bench-cases

bound-eco-bench-cases: $(BOUND_DESIGN)
	$(call bound_bench_case,bound_queue_stuck,misses,^BENCH FAIL .*tracker wait: tag,1)
	$(call bound_bench_case,bound_lost_flag_off,faults,^BENCH FAIL .*fill phases.*ERRLOG,1)
	$(call bound_bench_case,bound_head_unheld,reset_core,^BENCH FAIL .*vrd_data changed .* while vrd_valid is low,1)
	@echo "bound-eco-bench-cases: the stuck queue, the lost flag tied off and the unheld verdict head fail as expected"
