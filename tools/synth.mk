# ------------------------------------------------------------------------------
# synth.mk  Synthesis with gatesyn
# ------------------------------------------------------------------------------
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_INPUTS  := $(SYNTH_SCRIPT) $(RTL) $(SDC_FUNC) /opt/signoff/sdc.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),WAYS=$(WAYS) $(SYNTH_VERSION)))

# The run writes to a scratch folder that replaces build/synth only on success.
# An SDC line that synthesis could not apply (SDC-00x) fails the stage, since
# the netlist would then be built against other constraints than layout's.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR).new/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(SYNTH_DIR).new/cells.rpt $(SYNTH_DIR).new/s2tlb.v > $(SYNTH_DIR).new/summary.txt
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)

CLEAN_DIRS += $(SYNTH_DIR) $(SYNTH_DIR).new
