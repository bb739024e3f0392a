# ------------------------------------------------------------------------------
# pnr.mk  Layout stages run in laypnr
# ------------------------------------------------------------------------------
LAYPNR         := laypnr
PNR_VERSION    := $(shell laypnr --version 2>/dev/null | head -1)
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
PNR_VIEWS      := $(PNR_DIR)/views
PNR_RAM_FF     := $(PNR_VIEWS)/fakeram_256x64_ff.lib
SCAN_CHAINS    := $(PNR_DIR)/place/scan_chains.tsv

# --no-guess stops a stage at an SDC line that matches nothing and at any other
# dropped or defaulted input. STA-1122 is let pass: the kit's fast RVT library
# lacks some XOR and XNOR arcs, which the timer then skips.
PNR_FLAGS := -threads $(THREADS) --no-guess --allow STA-1122

PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) \
           DESIGN_NETLIST=$(SYNTH_NETLIST) \
           DESIGN_SDC=$(SDC_FUNC) \
           RAM_LIBERTY_FF=$(PNR_RAM_FF)

# $(call pnr_stage,NAME,INPUT_DB) runs flow/NAME.tcl into $(PNR_DIR)/NAME, which
# is replaced only when the stage ends well. tools/pnr_stage.tcl names the
# checks that end the stage.
define pnr_stage
	rm -rf $(PNR_DIR)/$(1).new
	mkdir -p $(PNR_DIR)/$(1).new
	$(PNR_ENV) PNR_STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(PNR_DIR)/$(1).new \
	    $(LAYPNR) $(PNR_FLAGS) -exit tools/pnr_stage.tcl > $(PNR_DIR)/$(1).new/$(1).log 2>&1 \
	    || { tail -30 $(PNR_DIR)/$(1).new/$(1).log; exit 1; }
	rm -rf $(PNR_DIR)/$(1)
	mv $(PNR_DIR)/$(1).new $(PNR_DIR)/$(1)
endef

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------
# The SRAM has one view. The fast corner reads a copy under another library
# name, since a library name may be read only once.
$(PNR_RAM_FF): $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
	mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)fakeram_256x64\(\s*)\)/\1fakeram_256x64_ff\2/' $< > $@

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,pnr-floorplan,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(SYNTH_NETLIST),WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/pnr-floorplan.hash: | $(SYNTH_NETLIST)

$(PNR_DIR)/floorplan/s2tlb.odb: $(STAMPS)/pnr-floorplan.hash $(PNR_RAM_FF)
	$(call pnr_stage,floorplan,)

$(FLOORPLAN_DEF): $(PNR_DIR)/floorplan/s2tlb.odb
	cp $(PNR_DIR)/floorplan/s2tlb.def $@

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,pnr-place,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/place.tcl flow/scan.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(PNR_DIR)/floorplan/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/pnr-place.hash: | $(PNR_DIR)/floorplan/s2tlb.odb

$(PNR_DIR)/place/s2tlb.odb: $(STAMPS)/pnr-place.hash $(PNR_RAM_FF)
	$(call pnr_stage,place,$(PNR_DIR)/floorplan/s2tlb.odb)

$(PLACED_DEF): $(PNR_DIR)/place/s2tlb.odb
	cp $(PNR_DIR)/place/s2tlb.def $@

$(PLACED_NETLIST): $(PNR_DIR)/place/s2tlb.odb
	cp $(PNR_DIR)/place/s2tlb.v $@

place: $(PLACED_NETLIST)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,pnr-clock,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/clock.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(PNR_DIR)/place/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/pnr-clock.hash: | $(PNR_DIR)/place/s2tlb.odb

$(PNR_DIR)/clock/s2tlb.odb: $(STAMPS)/pnr-clock.hash $(PNR_RAM_FF)
	$(call pnr_stage,clock,$(PNR_DIR)/place/s2tlb.odb)

$(CTS_DEF): $(PNR_DIR)/clock/s2tlb.odb
	cp $(PNR_DIR)/clock/s2tlb.def $@

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,pnr-groute,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/groute.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(PNR_DIR)/clock/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/pnr-groute.hash: | $(PNR_DIR)/clock/s2tlb.odb

$(PNR_DIR)/groute/s2tlb.odb: $(STAMPS)/pnr-groute.hash $(PNR_RAM_FF)
	$(call pnr_stage,groute,$(PNR_DIR)/clock/s2tlb.odb)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,pnr-route,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/route.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(PNR_DIR)/groute/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/pnr-route.hash: | $(PNR_DIR)/groute/s2tlb.odb

$(PNR_DIR)/route/s2tlb.odb: $(STAMPS)/pnr-route.hash $(PNR_RAM_FF)
	$(call pnr_stage,route,$(PNR_DIR)/groute/s2tlb.odb)

$(ROUTED_DEF): $(PNR_DIR)/route/s2tlb.odb
	cp $(PNR_DIR)/route/s2tlb.def $@

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,pnr-finish,tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/setup.tcl flow/grade_1125.tcl flow/finish.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(PNR_DIR)/route/s2tlb.odb,WAYS=$(WAYS) $(PNR_VERSION)))

$(STAMPS)/pnr-finish.hash: | $(PNR_DIR)/route/s2tlb.odb

$(PNR_DIR)/finish/s2tlb.odb: $(STAMPS)/pnr-finish.hash $(PNR_RAM_FF)
	$(call pnr_stage,finish,$(PNR_DIR)/route/s2tlb.odb)

$(FINAL_DEF): $(PNR_DIR)/finish/s2tlb.odb
	cp $(PNR_DIR)/finish/s2tlb.def $@

FINAL_NETLIST := $(PNR_DIR)/final.v

$(FINAL_NETLIST): $(PNR_DIR)/finish/s2tlb.odb
	cp $(PNR_DIR)/finish/s2tlb.v $@

finish: $(FINAL_NETLIST)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout merges the cell layouts into the final DEF. The script holds its own
# LEF paths, because the platform's technology file counts them from the DEF.
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$(@:.gds=.new.gds) \
	    -rd platform_dir=$(PLATFORM_DIR) > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	tail -1 $(PNR_DIR)/gds.log
	mv $(@:.gds=.new.gds) $@

# ------------------------------------------------------------------------------
# Clock latency and skew
# ------------------------------------------------------------------------------
# Registers and SRAM clock pins must lie within CLOCK_MAX_SKEW of each other at
# each corner, which keeps every port register inside the port skew window of
# the mean arrival (30 ps either side).
.PHONY: clock-report clock-report-cases

CLOCK_MAX_SKEW := 60
CLOCK_REPORT   := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_SDC=$(SDC_FUNC) RAM_LIBERTY_FF=$(PNR_RAM_FF) \
                  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) PNR_SCRIPT=scripts/clock_skew.tcl \
                  $(LAYPNR) -threads $(THREADS) -exit tools/pnr_stage.tcl

clock-report: $(FINAL_DEF) $(PNR_RAM_FF) clock-report-cases
	for corner in ss ff; do \
	    PNR_CORNERS=$$corner CLOCK_DEF=$(FINAL_DEF) CLOCK_REPORT=$(PNR_DIR)/clock_$$corner.rpt $(CLOCK_REPORT) \
	        > $(PNR_DIR)/clock_$$corner.log 2>&1 || { cat $(PNR_DIR)/clock_$$corner.rpt; exit 1; }; \
	    cat $(PNR_DIR)/clock_$$corner.rpt; \
	done

# The placed design has no tree yet, so the report must fail on it.
clock-report-cases: $(PLACED_DEF) $(PNR_RAM_FF)
	mkdir -p $(PNR_DIR)/cases
	status=0; PNR_CORNERS=ss CLOCK_DEF=$(PLACED_DEF) CLOCK_REPORT=$(PNR_DIR)/cases/clock_placed.rpt $(CLOCK_REPORT) \
	    > $(PNR_DIR)/cases/clock_placed.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL clk: [0-9]* sinks on the port net, no tree' $(PNR_DIR)/cases/clock_placed.rpt
	@echo "clock-report-cases: the placed design fails for want of a tree, as expected"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# OpenROAD cannot read the layout database, so the pictures come from the DEF.
.PHONY: layout-pictures

layout-pictures: doc/layout_placed.png doc/layout.png

doc/layout_placed.png: $(PLACED_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) \
	PICTURE_LAYOUT=$@ PICTURE_CONGESTION=$(PNR_DIR)/congestion_placed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

doc/layout.png: $(FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_LAYOUT=$@ PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture_final.log; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and scan checks
# ------------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-cases

LAYOUT_CHECK := python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --flow flow

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF) check-floorplan-cases
	$(LAYOUT_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) --chains $(SCAN_CHAINS)
	python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef $(PLACED_DEF)

# The case must fail the check for its own reason, with exit code 1.
check-floorplan-cases:
	mkdir -p $(PNR_DIR)/cases
	python3 tests/cases/chain_over_limit.py > $(PNR_DIR)/cases/chain_over_limit.tsv
	status=0; $(LAYOUT_CHECK) --chains $(PNR_DIR)/cases/chain_over_limit.tsv \
	    > $(PNR_DIR)/cases/chain_over_limit.out || status=$$?; test $$status -eq 1
	grep -q '^FAIL chain_length: chain 0 holds 2001 flops' $(PNR_DIR)/cases/chain_over_limit.out
	@echo "check-floorplan-cases: the over-long chain fails as expected"

CLEAN_DIRS += $(PNR_DIR)
