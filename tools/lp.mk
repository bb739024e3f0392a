# ------------------------------------------------------------------------------
# lp.mk  The low-power layout: sources, gatesyn, laypnr and checks
# ------------------------------------------------------------------------------
# The low-power layout is the release 1.2 RTL with the power layer of
# eco/power/ applied to a copy, synthesized and laid out anew at the 1.125 GHz
# period with the flow scripts of the other databases. The 1.2 sources come
# from tools/bound_eco.mk, which the Makefile includes first.
LP_DIR            := $(BUILD)/lp
LP_SRC            := $(LP_DIR)/src
LP_SOURCE_PATCHES := eco/power/rtl.patch
LP_NEW_FILES      := rtl/s2tlb_clock_gate_strong.v
LP_DESIGN         := $(LP_DIR)/design.json
LP_SIGNOFF        := signoff/s2tlb_lp.toml

.PHONY: lp-sources lp-bench

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The power layer adds the four-drive clock gate wrapper, which the design file
# lists beside the one-drive wrapper.
$(eval $(call content_stamp,lp-sources,$(LP_SOURCE_PATCHES) $(BOUND_DESIGN),))

$(LP_DESIGN): $(STAMPS)/lp-sources.hash $(BOUND_DESIGN)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_DIR)
	cp -r $(BOUND_SRC) $(LP_SRC)
	for file in $(LP_SOURCE_PATCHES); do \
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
