# ------------------------------------------------------------------------------
# eqcheck.mk  Equivalence of a netlist against the RTL with eqcheck
# ------------------------------------------------------------------------------
EQ_DIR     := $(BUILD)/eqcheck
EQ_JOB     := tools/eqcheck.yaml
EQ_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Liberty files, by the names that the job file gives them
EQ_LIBS := $(foreach vt,LVT RVT SLVT, \
               asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
               asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
               asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
               asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib) \
           fakeram_256x64.lib

# $(call eqcheck_run,NAME,NETLIST) proves NETLIST against the RTL in
# build/eqcheck/NAME. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. The scan outputs
# leave a copy of the netlist and the reference, and scan_en is held at 0.
define eqcheck_run
$(eval $(call content_stamp,eqcheck-$(1),$(EQ_JOB) tools/drop_ports.py $(RTL) $(SYNTH_NETLIST) $(2),WAYS=$(WAYS) $(EQ_VERSION)))

$(STAMPS)/eqcheck-$(1).hash: | $(2) $(SYNTH_NETLIST)

.PHONY: eqcheck-$(1)
eqcheck-$(1): $(EQ_DIR)/$(1)/passed

$(EQ_DIR)/$(1)/passed: $(STAMPS)/eqcheck-$(1).hash
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$$$lib.gz; else cat $(EQ_KIT_LIB)/$$$$lib; fi \
	        > $(EQ_DIR)/$(1)/in/lib/$$$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) $(foreach lib,$(EQ_LIBS),--lib $(EQ_DIR)/$(1)/in/lib/$(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/$(1)/in/ref.findings -o $(EQ_DIR)/$(1)/in/ref.v $(RTL) \
	    > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(2) $(EQ_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/$(1)/in/stages
	cp $(EQ_JOB) $(EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(EQ_DIR)/$(1)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep 'Verdict:' $(EQ_DIR)/$(1)/run.log
	touch $$@
endef

$(eval $(call eqcheck_run,synth,$(SYNTH_NETLIST)))
$(eval $(call eqcheck_run,placed,$(PLACED_NETLIST)))

CLEAN_DIRS += $(EQ_DIR)

# make equivalence proves the placed netlist
.PHONY: equivalence
equivalence: eqcheck-placed
