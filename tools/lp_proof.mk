# ------------------------------------------------------------------------------
# lp_proof.mk  Power layer proved equal to its base RTL
# ------------------------------------------------------------------------------
# The proof is a chain of RTL copies, each with one more part of the power
# layer: the macro clock gates, the sweep command register, the ways' words,
# the request words. Every link is equal at the outputs, at the pins of the
# register block and at every macro pin but the clock. eqcheck proves the
# first link against the base RTL (1.2 with the cache-enable fix). It ended
# with exit 2 ("no relation between the registers was found") on the whole
# layer and on the sweep and ways links alone, also in mode reset and with the
# untouched units boxed, so the links that change which edges load a register
# are proved from power-up by sby with abc pdr.
LP_PROOF_DIR     := $(BUILD)/lp_proof
LP_PROOF_COPIES  := $(LP_PROOF_DIR)/copies
LP_PROOF_JOB     := tools/lp_proof.yaml
LP_PROOF_GATES   := tools/lp_proof_gates.tcl
LP_PROOF_CELLS   := tests/cases/lp_power_cells.v
LP_PROOF_STEP    := tests/cases/lp_power_step.sby
LP_PROOF_MITER   := scripts/power_miter.py
LP_PROOF_CASE    := tests/cases/lp_e2_request_lookup_only.patch
LP_PROOF_THREADS := 3
LP_PROOF_LIBS    := asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
                    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib fakeram_256x64.lib

# Registers that may hold another value in the two copies of a link, while
# nothing reads them
LP_FREE_SWEEP    := u_sweep.command
LP_FREE_WAYS     := g_way*.u_way.stored_key_e2 g_way*.u_way.stored_security_e2 g_way*.u_way.data_e2 \
                    g_way*.u_way.combined_e3
LP_FREE_REQUESTS := u_arbiter.e2_request u_arbiter.e3_request u_trackers.match_e3 u_trackers.previous_key_equal \
                    u_select.push_data

.PHONY: lp-power-proof lp-power-proof-cases lp-power-proof-links

# ------------------------------------------------------------------------------
# Copies of the chain
# ------------------------------------------------------------------------------
# $(call lp_proof_edit,COPY,FILE,OLD,NEW) changes the one line of FILE that
# holds OLD.
define lp_proof_edit
	test "$$(grep -cF '$(3)' $(LP_PROOF_COPIES)/$(1)/rtl/$(2))" -eq 1
	sed -i 's/$(3)/$(4)/' $(LP_PROOF_COPIES)/$(1)/rtl/$(2)
endef

# The copies list their files in the order of the power layer's design file.
lp_proof_files = $(patsubst $(LP_SRC)/%,$(1)/%,$(LP_RTL))

$(LP_PROOF_COPIES)/done: $(LP_DESIGN) $(LP_PROOF_CASE)
	rm -rf $(LP_PROOF_COPIES)
	mkdir -p $(LP_PROOF_COPIES)
	cp -r $(LP_SRC) $(LP_PROOF_COPIES)/requests
	cp -r $(LP_SRC) $(LP_PROOF_COPIES)/ways
	$(call lp_proof_edit,ways,s2tlb_slot_arbiter.v,always @(posedge e2_request_clk) begin,always @(posedge clk) begin)
	$(call lp_proof_edit,ways,s2tlb_slot_arbiter.v,always @(posedge e3_request_clk) begin,always @(posedge clk) begin)
	cp -r $(LP_PROOF_COPIES)/ways $(LP_PROOF_COPIES)/sweep
	$(call lp_proof_edit,sweep,s2tlb_way.v,always @(posedge word_clk) begin,always @(posedge clk) begin)
	$(call lp_proof_edit,sweep,s2tlb_way.v,always @(posedge combined_clk) begin,always @(posedge clk) begin)
	cp -r $(LP_PROOF_COPIES)/sweep $(LP_PROOF_COPIES)/macros
	$(call lp_proof_edit,macros,s2tlb_sweep.v,wire command_enable = accept;,wire command_enable = ready_q;)
	cp -r $(LP_SRC) $(LP_PROOF_COPIES)/case
	patch -s -p1 -d $(LP_PROOF_COPIES)/case --no-backup-if-mismatch < $(LP_PROOF_CASE)
	touch $@

# ------------------------------------------------------------------------------
# Macro clock gates: eqcheck against the base RTL
# ------------------------------------------------------------------------------
# The candidate is the copy with the macro clock gates alone, as generic gates.
# The macros' clock pins are tied to clk in both designs, which leaves them out
# of the comparison and nothing else.
LP_PROOF_EQ := $(LP_PROOF_DIR)/macros

$(LP_PROOF_EQ)/passed: $(LP_PROOF_COPIES)/done $(LP_DESIGN) $(LP_PROOF_JOB) $(LP_PROOF_GATES) tools/drop_ports.py
	rm -rf $(LP_PROOF_EQ)
	mkdir -p $(LP_PROOF_EQ)/in/lib
	for lib in $(LP_PROOF_LIBS); do \
	    if [ -f $(EQ_KIT_LIB)/$$lib.gz ]; then zcat $(EQ_KIT_LIB)/$$lib.gz; else cat $(EQ_KIT_LIB)/$$lib; fi \
	        > $(LP_PROOF_EQ)/in/lib/$$lib; \
	done
	gatesyn ref --top s2tlb -G WAYS=$(WAYS) --lib $(LP_PROOF_EQ)/in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(LP_PROOF_EQ)/in/lib/fakeram_256x64.lib --remove-port scan_out -o $(LP_PROOF_EQ)/in/ref.v $(LP_BASE_RTL) \
	    > $(LP_PROOF_EQ)/ref.log 2>&1 || { tail -20 $(LP_PROOF_EQ)/ref.log; exit 1; }
	gatesyn $(LP_PROOF_GATES) $(LP_PROOF_EQ)/copy.gates.v $(LP_PROOF_EQ)/in/lib $(WAYS) $(LP_PROOF_THREADS) \
	    $(call lp_proof_files,$(LP_PROOF_COPIES)/macros) \
	    > $(LP_PROOF_EQ)/gates.log 2>&1 || { tail -20 $(LP_PROOF_EQ)/gates.log; exit 1; }
	python3 tools/drop_ports.py s2tlb scan_out $(LP_PROOF_EQ)/copy.gates.v $(LP_PROOF_EQ)/in/net.v
	rm $(LP_PROOF_EQ)/copy.gates.v
	python3 -c 'import re, sys; \
	    pattern = re.compile(r"(fakeram_256x64\s[^(]*\(\s*)\.clk\([^)]*\)"); \
	    counts = [pattern.subn(r"\1.clk(clk)", open(name).read()) for name in sys.argv[2:]]; \
	    [open(name, "w").write(text) for name, (text, count) in zip(sys.argv[2:], counts)]; \
	    sys.exit(0 if all(count == int(sys.argv[1]) for text, count in counts) else "macro clock pins not found")' \
	    $$((2 * $(WAYS))) $(LP_PROOF_EQ)/in/ref.v $(LP_PROOF_EQ)/in/net.v
	cp $(LP_PROOF_JOB) $(LP_PROOF_EQ)/job.yaml
	cd $$(realpath $(LP_PROOF_EQ)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { grep -v 'at work' run.log | tail -8; exit 1; }
	grep 'Verdict:' $(LP_PROOF_EQ)/run.log
	touch $@

# ------------------------------------------------------------------------------
# Register gates: sby from power-up
# ------------------------------------------------------------------------------
# $(call lp_proof_miter,NAME,GOLD_COPY,GATE_COPY,FREE) reads both copies into
# $(LP_PROOF_DIR)/NAME and joins them. The register block is a box, so that
# ring_clk drives no register of the miter.
define lp_proof_miter
	rm -rf $(LP_PROOF_DIR)/$(1)
	mkdir -p $(LP_PROOF_DIR)/$(1)
	$(call lp_proof_read,$(1),gold,$(2))
	$(call lp_proof_read,$(1),gate,$(3))
	python3 $(LP_PROOF_MITER) $(LP_PROOF_DIR)/$(1)/gold.json $(LP_PROOF_DIR)/$(1)/gate.json s2tlb \
	    $(LP_PROOF_DIR)/$(1)/miter.json --const scan_en=0 --drop fakeram_256x64.clk \
	    $(foreach pattern,$(4),--free '$(pattern)') | tee $(LP_PROOF_DIR)/$(1)/miter.txt
	rm $(LP_PROOF_DIR)/$(1)/gold.json $(LP_PROOF_DIR)/$(1)/gate.json
	cp $(LP_PROOF_STEP) $(LP_PROOF_DIR)/$(1)/step.sby
	cd $(LP_PROOF_DIR)/$(1) && sby -f step.sby > sby.log 2>&1 || true
	grep -E 'summary: (engine|  failed)|DONE' $(LP_PROOF_DIR)/$(1)/sby.log
endef

# $(call lp_proof_read,NAME,SIDE,COPY)
define lp_proof_read
	yosys -q -l $(LP_PROOF_DIR)/$(1)/read_$(2).log -p "read_verilog -sv $(LP_PROOF_CELLS); \
	    read_slang --ignore-assertions --blackboxed-module s2tlb_regs --top s2tlb $(call lp_proof_files,$(3)); \
	    hierarchy -top s2tlb; proc; flatten; memory_map; opt_clean; write_json $(LP_PROOF_DIR)/$(1)/$(2).json"
endef

# $(call lp_proof_link,NAME,GOLD_COPY,GATE_COPY,FREE)
define lp_proof_link
$(LP_PROOF_DIR)/$(1)/passed: $(LP_PROOF_COPIES)/done $(LP_PROOF_CELLS) $(LP_PROOF_STEP) $(LP_PROOF_MITER)
	$$(call lp_proof_miter,$(1),$(2),$(3),$(4))
	grep -q 'DONE (PASS, rc=0)' $(LP_PROOF_DIR)/$(1)/sby.log
	touch $$@
endef

$(eval $(call lp_proof_link,sweep,$(LP_PROOF_COPIES)/macros,$(LP_PROOF_COPIES)/sweep,$(LP_FREE_SWEEP)))
$(eval $(call lp_proof_link,ways,$(LP_PROOF_COPIES)/sweep,$(LP_PROOF_COPIES)/ways,$(LP_FREE_WAYS)))
$(eval $(call lp_proof_link,requests,$(LP_PROOF_COPIES)/ways,$(LP_PROOF_COPIES)/requests,$(LP_FREE_REQUESTS)))

LP_PROOF_LINKS := $(LP_PROOF_EQ)/passed $(addprefix $(LP_PROOF_DIR)/,$(addsuffix /passed,sweep ways requests))

# The links run side by side, one thread each after eqcheck's three.
lp-power-proof-links: $(LP_PROOF_LINKS)

lp-power-proof: $(LP_DESIGN)
	$(MAKE) --no-print-directory $(LP_PROOF_COPIES)/done $(LP_PROOF_EQ)/passed
	$(MAKE) --no-print-directory -j $(LP_PROOF_THREADS) lp-power-proof-links
	@echo "lp-power-proof: the power layer equals its base RTL at every output and macro pin but the macro clocks"

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------
# The case loads e2_request on lookups alone, so a retry or replay uses the
# request of an earlier lookup. Only the last link differs from the unchanged
# layer, since the copies before it load the request words on every edge. The
# proof must fail there with a trace from power-up.
lp-power-proof-cases: $(LP_DESIGN)
	$(MAKE) --no-print-directory $(LP_PROOF_COPIES)/done
	$(call lp_proof_miter,case,$(LP_PROOF_COPIES)/ways,$(LP_PROOF_COPIES)/case,$(LP_FREE_REQUESTS))
	grep -q 'DONE (FAIL, rc=2)' $(LP_PROOF_DIR)/case/sby.log
	grep -q 'summary: counterexample trace' $(LP_PROOF_DIR)/case/sby.log
	@echo "lp-power-proof-cases: the request word loaded on lookups alone fails the proof as expected"

CLEAN_DIRS += $(LP_PROOF_DIR)
