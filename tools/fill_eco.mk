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

.PHONY: fill-eco-sources fill-eco-bench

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
