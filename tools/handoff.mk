# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views for the SoC top, written by laypnr
# ------------------------------------------------------------------------------
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# The ECO database, named by tools/eco.mk
ECO_FINAL_ODB     ?= $(BUILD)/eco/pnr/eco_finish/s2tlb.odb
ECO_FINAL_GDS     ?= $(BUILD)/eco/pnr/final.gds
ECO_FINAL_NETLIST ?= $(BUILD)/eco/pnr/final.v
ECO_FINAL_DEF     ?= $(BUILD)/eco/pnr/final.def

# LPN-0006 is let pass: the model leaves out the exceptions between clk and
# ring_clk, which only makes a port path that crosses the clocks stricter.
HANDOFF_FLAGS = $(PNR_FLAGS) --allow LPN-0006

# $(call handoff_session,DATABASE,VIEW,ODB) runs flow/handoff.tcl for the
# abstract, one corner or one mode of ODB in the work folder of DATABASE, and
# moves the views up only when the session ends well. HANDOFF_ENV_DATABASE
# gives a database's own settings, such as its speed grade.
# The LEF and Liberty views lose laypnr's first comment line, which names the
# tool and its build, so that committed copies compare equal across builds.
define handoff_session
	rm -rf $(HANDOFF_DIR)/$(1)/work/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/work/$(2)
	$(HANDOFF_ENV_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_VIEW=$(2) HANDOFF_DB=$(3) HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/work/$(2)/views \
	PNR_SCRIPT=flow/handoff.tcl \
	    $(LAYPNR) $(HANDOFF_FLAGS) -exit tools/pnr_stage.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)/$(2).log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/$(1)/work/$(2)/$(2).log; exit 1; }
	for view in $(HANDOFF_DIR)/$(1)/work/$(2)/views/*.lef $(HANDOFF_DIR)/$(1)/work/$(2)/views/*.lib; do \
	    if [ -f $$view ]; then sed -i '1{/generated-by: laypnr/d}' $$view; fi; \
	done
	mv $(HANDOFF_DIR)/$(1)/work/$(2)/views/* $(HANDOFF_DIR)/$(1)/
endef

# ------------------------------------------------------------------------------
# Constraints for the models
# ------------------------------------------------------------------------------
# The models are written from a copy of the constraints without the ports'
# driving cell, because write_timing_model can count it into every arc, and
# the top has drivers of its own.
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model_func.sdc

$(HANDOFF_MODEL_SDC): $(SDC_FUNC)
	mkdir -p $(@D)
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@

# $(call handoff_mode_rule,DATABASE,ODB,MODE,CORNER) is the rule for the
# stand-alone constraints of MODE at CORNER.
define handoff_mode_rule
$(HANDOFF_DIR)/$(1)/s2tlb_$(3)_$(4).sdc: constraints/$(3).sdc scripts/handoff_sdc.tcl $(HANDOFF_DIR)/$(1)/s2tlb_$(4).spef
	$$(call handoff_session,$(1),$(3)_$(4),$(2))

endef

# ------------------------------------------------------------------------------
# Views of one database
# ------------------------------------------------------------------------------
# $(call handoff_views,DATABASE,ODB,GDS,NETLIST,DEF) writes the views of ODB
# into $(HANDOFF_DIR)/DATABASE and defines handoff-DATABASE, which builds and
# checks them, and handoff-validate-DATABASE, which times the model against
# the flat layout.
define handoff_views
$(eval $(call content_stamp,handoff-$(1),tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/handoff.tcl /opt/signoff/sdc.tcl $(2),WAYS=$(WAYS) $(HANDOFF_VERSION)))

$(STAMPS)/handoff-$(1).hash: | $(2)

HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/, \
                          s2tlb.gds s2tlb.def s2tlb.odb s2tlb.v s2tlb.lef \
                          $(foreach corner,$(HANDOFF_CORNERS),s2tlb_$(corner).lib s2tlb_$(corner).spef) \
                          $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),s2tlb_$(mode)_$(corner).sdc)))

# Abstract, parasitics and timing models
$(HANDOFF_DIR)/$(1)/s2tlb.lef $(HANDOFF_DIR)/$(1)/s2tlb.def $(HANDOFF_DIR)/$(1)/s2tlb.odb &: $(STAMPS)/handoff-$(1).hash
	$$(call handoff_session,$(1),abstract,$(2))

# One session for each corner. With several corners loaded, the fast model can
# take the slow clock-to-output and hide hold misses at the top.
$(HANDOFF_DIR)/$(1)/s2tlb_%.lib $(HANDOFF_DIR)/$(1)/s2tlb_%.spef: $(STAMPS)/handoff-$(1).hash $(HANDOFF_MODEL_SDC)
	$$(call handoff_session,$(1),$$*,$(2))

# Stand-alone constraints of each mode and corner, on that corner's parasitics
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_mode_rule,$(1),$(2),$(mode),$(corner))))

# Collected views
$(HANDOFF_DIR)/$(1)/s2tlb.gds: $(3)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/s2tlb.v: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

# View checks
.PHONY: handoff-$(1) handoff-check-$(1) handoff-check-cases-$(1)

handoff-$(1): $$(HANDOFF_VIEWS_$(1)) doc/pin_order.rst handoff-check-$(1)

handoff-check-$(1): $$(HANDOFF_VIEWS_$(1)) handoff-check-cases-$(1)
	python3 scripts/check_views.py --rtl rtl/s2tlb.v --def $(HANDOFF_DIR)/$(1)/s2tlb.def \
	    --pins-from $(FINAL_DEF) --lef $(HANDOFF_DIR)/$(1)/s2tlb.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/$(1)/s2tlb_$(corner).lib) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	        --sdc $(mode)_$(corner)=$(HANDOFF_DIR)/$(1)/s2tlb_$(mode)_$(corner).sdc))

# Each case must fail the check for its own reason, with exit code 1: a LEF
# and a model without vrd_ready, the SS and FF models swapped, a pin moved
# from its place in the signed-off DEF, and constraints that source a script.
handoff-check-cases-$(1): $$(HANDOFF_VIEWS_$(1))
	$$(call handoff_cases,$(HANDOFF_DIR)/$(1))

# Model against the flat layout, at SS and at FF
.PHONY: handoff-validate-$(1) handoff-validate-cases-$(1)

$(HANDOFF_DIR)/$(1)/validate/flat_%.tsv: $(HANDOFF_DIR)/$(1)/s2tlb.v $(HANDOFF_DIR)/$(1)/s2tlb_%.spef \
                                         $(HANDOFF_DIR)/$(1)/s2tlb_func_%.sdc scripts/model_timing.tcl
	$$(call model_timing,$(HANDOFF_DIR)/$(1),$$(@D),flat,$$*,)

$(HANDOFF_DIR)/$(1)/validate/model_%.tsv: $(HANDOFF_DIR)/$(1)/s2tlb_%.lib tests/s2tlb_model_top.v \
                                          $(HANDOFF_DIR)/$(1)/s2tlb_func_%.sdc scripts/model_timing.tcl
	$$(call model_timing,$(HANDOFF_DIR)/$(1),$$(@D),model,$$*,$$<)

HANDOFF_TABLES_$(1) := $(foreach kind,flat model,$(foreach corner,ss ff,$(HANDOFF_DIR)/$(1)/validate/$(kind)_$(corner).tsv))

handoff-validate-$(1): $$(HANDOFF_TABLES_$(1)) scripts/compare_model_timing.py handoff-validate-cases-$(1)
	python3 scripts/compare_model_timing.py --database $(1) --tables $(HANDOFF_DIR)/$(1)/validate \
	    -o $(HANDOFF_DIR)/$(1)/validate/report.rst

# The SS model without vrd_ready must fail the comparison at that port.
handoff-validate-cases-$(1): $(HANDOFF_DIR)/$(1)/validate/flat_ss.tsv $(HANDOFF_DIR)/$(1)/s2tlb_ss.lib
	mkdir -p $(HANDOFF_DIR)/$(1)/cases/validate
	python3 tests/cases/port_removed.py $(HANDOFF_DIR)/$(1)/s2tlb_ss.lib $(HANDOFF_DIR)/$(1)/cases/s2tlb_ss.lib
	$$(call model_timing,$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR)/$(1)/cases/validate,model,ss,$(HANDOFF_DIR)/$(1)/cases/s2tlb_ss.lib)
	cp $(HANDOFF_DIR)/$(1)/validate/flat_ss.tsv $(HANDOFF_DIR)/$(1)/cases/validate/
	status=0; python3 scripts/compare_model_timing.py --database $(1) --corners ss \
	    --tables $(HANDOFF_DIR)/$(1)/cases/validate -o $(HANDOFF_DIR)/$(1)/cases/validate/report.rst \
	    > $(HANDOFF_DIR)/$(1)/cases/validate.out || status=$$$$?; test $$$$status -eq 1
	grep -q "^FAIL ports/ss: .*vrd_ready" $(HANDOFF_DIR)/$(1)/cases/validate.out
	@echo "handoff-validate-cases-$(1): the model without vrd_ready fails the comparison as expected"

CLEAN_DIRS += $(HANDOFF_DIR)/$(1)
endef

# ------------------------------------------------------------------------------
# Check cases
# ------------------------------------------------------------------------------
VIEW_CHECK := python3 scripts/check_views.py --rtl rtl/s2tlb.v

# $(call handoff_cases,VIEWS) runs the failing cases on the views in VIEWS.
define handoff_cases
	mkdir -p $(1)/cases
	python3 tests/cases/port_removed.py $(1)/s2tlb.lef $(1)/cases/port_removed.lef
	status=0; $(VIEW_CHECK) --def $(1)/s2tlb.def --lef $(1)/cases/port_removed.lef \
	    > $(1)/cases/lef_port_removed.out || status=$$?; test $$status -eq 1
	grep -q "^FAIL lef_ports: .*missing \['vrd_ready'\]" $(1)/cases/lef_port_removed.out
	python3 tests/cases/port_removed.py $(1)/s2tlb_ss.lib $(1)/cases/port_removed.lib
	status=0; $(VIEW_CHECK) --def $(1)/s2tlb.def --liberty ss=$(1)/cases/port_removed.lib \
	    > $(1)/cases/liberty_port_removed.out || status=$$?; test $$status -eq 1
	grep -q "^FAIL liberty_ports/ss: .*missing \['vrd_ready'\]" $(1)/cases/liberty_port_removed.out
	status=0; $(VIEW_CHECK) --def $(1)/s2tlb.def --liberty ss=$(1)/s2tlb_ff.lib --liberty ff=$(1)/s2tlb_ss.lib \
	    > $(1)/cases/corners_swapped.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL liberty_corners/ff_ss: ' $(1)/cases/corners_swapped.out
	python3 tests/cases/pin_moved.py $(1)/s2tlb.def $(1)/cases/pin_moved.def
	status=0; $(VIEW_CHECK) --def $(1)/cases/pin_moved.def --pins-from $(1)/s2tlb.def \
	    > $(1)/cases/pin_moved.out || status=$$?; test $$status -eq 1
	grep -q "^FAIL pins_unchanged: 1 of .*vrd_ready" $(1)/cases/pin_moved.out
	python3 tests/cases/sdc_sourced.py $(1)/s2tlb_func_ss.sdc $(1)/cases/sdc_sourced.sdc
	status=0; $(VIEW_CHECK) --def $(1)/s2tlb.def --sdc func_ss=$(1)/cases/sdc_sourced.sdc \
	    > $(1)/cases/sdc_sourced.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL sdc_standalone/func_ss: .*source' $(1)/cases/sdc_sourced.out
	grep -q '^FAIL sdc_ports/func_ss: .*vrd_ready' $(1)/cases/sdc_sourced.out
	@echo "handoff cases: a missing vrd_ready, swapped corners, a moved pin and sourced constraints fail as expected"
endef

# ------------------------------------------------------------------------------
# Model timing
# ------------------------------------------------------------------------------
# $(call model_timing,VIEWS,OUT,flat or model,CORNER,MODEL) times the ports of
# the final netlist with its SPEF, or of a top that holds the block's model,
# under the hand-off constraints of func mode at CORNER, and writes
# OUT/KIND_CORNER.tsv.
define model_timing
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_KIND=$(3) TIMING_CORNER=$(4) TIMING_SDC=$(1)/s2tlb_func_$(4).sdc \
	TIMING_NETLIST=$(1)/s2tlb.v TIMING_SPEF=$(1)/s2tlb_$(4).spef TIMING_MODEL=$(5) \
	TIMING_TOP=tests/s2tlb_model_top.v TIMING_TABLE=$(2)/$(3)_$(4).tsv \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/model_timing.tcl > $(2)/$(3)_$(4).log 2>&1 \
	    || { tail -20 $(2)/$(3)_$(4).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
$(eval $(call handoff_views,signed,$(PNR_DIR)/finish/s2tlb.odb,$(FINAL_GDS),$(PNR_DIR)/final.v,$(FINAL_DEF)))
$(eval $(call handoff_views,eco,$(ECO_FINAL_ODB),$(ECO_FINAL_GDS),$(ECO_FINAL_NETLIST),$(ECO_FINAL_DEF)))

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
# The ECO keeps every pin, which handoff-check-eco holds it to.
doc/pin_order.rst: $(FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	python3 scripts/pin_order.py $(FINAL_DEF) -o $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-check handoff-validate

handoff: handoff-signed handoff-eco

handoff-check: handoff-check-signed handoff-check-eco

handoff-validate: handoff-validate-signed handoff-validate-eco

CLEAN_DIRS += $(HANDOFF_DIR)
