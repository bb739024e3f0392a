# ------------------------------------------------------------------------------
# bound_eco.mk  Bounded tracker wait ECO of release 1.2 on the 1.1 database
# ------------------------------------------------------------------------------
# The fourth layer: the 1.1 sources with the patches of eco/bound/ applied to a
# copy. The three earlier layers stay as they are and keep building their
# databases.
BOUND_DIR            := $(BUILD)/bound_eco
BOUND_SRC            := $(BOUND_DIR)/src
BOUND_SOURCE_PATCHES := eco/bound/rtl.patch $(wildcard eco/bound/bench.patch)
BOUND_RTL            := $(addprefix $(BOUND_SRC)/,$(RTL))
BOUND_BENCH_FILES    := $(addprefix $(BOUND_SRC)/,$(BENCH_FILES))
BOUND_DESIGN         := $(BOUND_DIR)/design.json
BOUND_SIGNOFF        := signoff/s2tlb_bound_eco.toml

.PHONY: bound-eco-sources bound-eco-bench bound-eco-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,bound-eco-sources,$(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_SOURCE_PATCHES) design.json $(RTL) $(BENCH_FILES) $(MACRO_MODEL) $(wildcard tests/*.sv),))

$(BOUND_DESIGN): $(STAMPS)/bound-eco-sources.hash
	rm -rf $(BOUND_SRC)
	mkdir -p $(BOUND_SRC)
	cp -r rtl tb model tests $(BOUND_SRC)/
	for file in $(ECO_SOURCE_PATCHES) $(FILL_SOURCE_PATCHES) $(BOUND_SOURCE_PATCHES); do \
	    patch -s -p1 -d $(BOUND_SRC) --no-backup-if-mismatch < $$file; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    prefix = sys.argv[1] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; \
	    d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    d["model"] = prefix + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(BOUND_SRC) $@

bound-eco-sources: $(BOUND_DESIGN)

$(BOUND_RTL) $(BOUND_BENCH_FILES): $(BOUND_DESIGN)

bound-eco-bench: $(BOUND_DESIGN)
	DESIGN_JSON=$(BOUND_DESIGN) tools/bench.sh $(BOUND_DIR)/bench $(THREADS) $(BOUND_RTL) $(MACRO_MODEL)

CLEAN_DIRS += $(BOUND_DIR)

# ------------------------------------------------------------------------------
# Synthesis of the 1.2 RTL
# ------------------------------------------------------------------------------
BOUND_SYNTH_DIR     := $(BOUND_DIR)/synth
BOUND_SYNTH_NETLIST := $(BOUND_SYNTH_DIR)/s2tlb.v

$(eval $(call content_stamp,bound-eco-synth,$(SYNTH_SCRIPT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(BOUND_DESIGN),WAYS=$(WAYS) $(SYNTH_VERSION)))

$(STAMPS)/bound-eco-synth.hash: | $(BOUND_DESIGN)

$(BOUND_SYNTH_NETLIST): $(STAMPS)/bound-eco-synth.hash $(BOUND_DESIGN)
	rm -rf $(BOUND_SYNTH_DIR).new
	mkdir -p $(BOUND_SYNTH_DIR).new
	gatesyn $(SYNTH_SCRIPT) $(BOUND_SYNTH_DIR).new $(WAYS) $(THREADS) $(SDC_FUNC) $(BOUND_RTL) \
	    > $(BOUND_SYNTH_DIR).new/synth.log 2>&1 || { tail -20 $(BOUND_SYNTH_DIR).new/synth.log; exit 1; }
	! grep -E 'Warning: \[SDC-[0-9]+\]' $(BOUND_SYNTH_DIR).new/synth.log
	grep -E '\[FLOW-04[0-2]\]' $(BOUND_SYNTH_DIR).new/synth.log
	python3 tools/synth_summary.py $(BOUND_SYNTH_DIR).new/cells.rpt $(BOUND_SYNTH_DIR).new/s2tlb.v \
	    > $(BOUND_SYNTH_DIR).new/summary.txt
	rm -rf $(BOUND_SYNTH_DIR)
	mv $(BOUND_SYNTH_DIR).new $(BOUND_SYNTH_DIR)

bound-eco-synth: $(BOUND_SYNTH_NETLIST)
