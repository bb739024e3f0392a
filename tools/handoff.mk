# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views for the SoC top, written by laypnr
# ------------------------------------------------------------------------------
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_DB      := $(PNR_DIR)/finish/s2tlb.odb
HANDOFF_SDC     := $(HANDOFF_WORK)/func_views.sdc
HANDOFF_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
                     s2tlb.gds s2tlb.def s2tlb.odb s2tlb.v s2tlb.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),s2tlb_$(corner).lib s2tlb_$(corner).spef) \
                     s2tlb_func.sdc s2tlb_shift.sdc)

# LPN-0006 is let pass: the model leaves out the exceptions between clk and
# ring_clk, which only makes a port path that crosses the clocks stricter.
HANDOFF_FLAGS = $(PNR_FLAGS) --allow LPN-0006

# $(call handoff_session,VIEW) runs flow/handoff.tcl for the abstract or for
# one corner in $(HANDOFF_WORK)/VIEW, and moves the views up only when the
# session ends well.
define handoff_session
	rm -rf $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_WORK)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_SDC) \
	HANDOFF_DIR=$(HANDOFF_WORK)/$(1)/views PNR_SCRIPT=flow/handoff.tcl \
	    $(LAYPNR) $(HANDOFF_FLAGS) -exit tools/pnr_stage.tcl > $(HANDOFF_WORK)/$(1)/$(1).log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/$(1).log; exit 1; }
	mv $(HANDOFF_WORK)/$(1)/views/* $(HANDOFF_DIR)/
endef

# ------------------------------------------------------------------------------
# Constraints for the models
# ------------------------------------------------------------------------------
# The models are written from a copy of the constraints without the ports'
# driving cell, because write_timing_model can count it into every arc, and
# the top has drivers of its own.
$(HANDOFF_SDC): $(SDC_FUNC)
	mkdir -p $(@D)
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@

# ------------------------------------------------------------------------------
# Abstract, parasitics and timing models
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,handoff,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/handoff.tcl /opt/signoff/sdc.tcl $(HANDOFF_DB),WAYS=$(WAYS) $(HANDOFF_VERSION)))

$(STAMPS)/handoff.hash: | $(HANDOFF_DB)

$(HANDOFF_DIR)/s2tlb.lef $(HANDOFF_DIR)/s2tlb.def $(HANDOFF_DIR)/s2tlb.odb &: $(STAMPS)/handoff.hash
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,abstract)

# One session for each corner. With several corners loaded, the fast model can
# take the slow clock-to-output and hide hold misses at the top.
$(HANDOFF_DIR)/s2tlb_%.lib $(HANDOFF_DIR)/s2tlb_%.spef: $(STAMPS)/handoff.hash $(HANDOFF_SDC)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,$*)

# ------------------------------------------------------------------------------
# Collected views
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/s2tlb.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/s2tlb.v: $(PNR_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/s2tlb_func.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/s2tlb_shift.sdc: $(SDC_SHIFT)
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
doc/pin_order.rst: $(FINAL_DEF) scripts/pin_order.py scripts/layout_data.py
	python3 scripts/pin_order.py $(FINAL_DEF) -o $@

# ------------------------------------------------------------------------------
# View checks
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-check handoff-check-cases

handoff: $(HANDOFF_VIEWS) doc/pin_order.rst handoff-check

VIEW_CHECK := python3 scripts/check_views.py --rtl rtl/s2tlb.v --def $(HANDOFF_DIR)/s2tlb.def

handoff-check: $(HANDOFF_VIEWS) handoff-check-cases
	$(VIEW_CHECK) --lef $(HANDOFF_DIR)/s2tlb.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/s2tlb_$(corner).lib)

# Each case must fail the check for its own reason, with exit code 1: a LEF
# and a model without vrd_ready, and the SS and FF models swapped.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-check-cases: $(HANDOFF_DIR)/s2tlb.lef $(HANDOFF_DIR)/s2tlb.def $(HANDOFF_DIR)/s2tlb_ss.lib $(HANDOFF_DIR)/s2tlb_ff.lib
	mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/port_removed.py $(HANDOFF_DIR)/s2tlb.lef $(HANDOFF_CASES)/port_removed.lef
	status=0; $(VIEW_CHECK) --lef $(HANDOFF_CASES)/port_removed.lef \
	    > $(HANDOFF_CASES)/lef_port_removed.out || status=$$?; test $$status -eq 1
	grep -q "^FAIL lef_ports: .*missing \['vrd_ready'\]" $(HANDOFF_CASES)/lef_port_removed.out
	python3 tests/cases/port_removed.py $(HANDOFF_DIR)/s2tlb_ss.lib $(HANDOFF_CASES)/port_removed.lib
	status=0; $(VIEW_CHECK) --liberty ss=$(HANDOFF_CASES)/port_removed.lib \
	    > $(HANDOFF_CASES)/liberty_port_removed.out || status=$$?; test $$status -eq 1
	grep -q "^FAIL liberty_ports/ss: .*missing \['vrd_ready'\]" $(HANDOFF_CASES)/liberty_port_removed.out
	status=0; $(VIEW_CHECK) --liberty ss=$(HANDOFF_DIR)/s2tlb_ff.lib --liberty ff=$(HANDOFF_DIR)/s2tlb_ss.lib \
	    > $(HANDOFF_CASES)/corners_swapped.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL liberty_corners/ff_ss: ' $(HANDOFF_CASES)/corners_swapped.out
	@echo "handoff-check-cases: the views without vrd_ready and the swapped corners fail as expected"

CLEAN_DIRS += $(HANDOFF_DIR)
