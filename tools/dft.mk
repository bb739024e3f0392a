# ------------------------------------------------------------------------------
# dft.mk  Scan shift and reset simulations in Poppy
# ------------------------------------------------------------------------------
DFT_DIR       := $(BUILD)/dft
KIT_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_CELLS := $(DFT_DIR)/cells/asap7sc7p5t.v
SCAN_BENCH    := tests/scan_shift_tb.sv
RESET_BENCH   := tests/reset_known_tb.sv
RESET_CASE    := tests/cases/tracker_state_no_reset.patch

POPPY_SIM   := poppy sim --timescale 1ns/1ps --threads $(THREADS)
RTL_SIM     := $(POPPY_SIM) -v $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODEL)
NETLIST_SIM := $(POPPY_SIM) -nospecify -v $(NETLIST_CELLS) $(MACRO_MODEL)

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit models only the RVT cells. LVT and SLVT cells have the same function,
# so a run-time library repeats every model under their names.
KIT_CELL_MODELS := $(addprefix $(KIT_CELL_DIR)/, \
                       asap7sc7p5t_AO_RVT_TT_201020.v \
                       asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                       asap7sc7p5t_OA_RVT_TT_201020.v \
                       asap7sc7p5t_SEQ_RVT_TT_220101.v \
                       asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                       empty.v)

$(NETLIST_CELLS): $(KIT_CELL_MODELS)
	mkdir -p $(@D)
	for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $^; done > $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# $(call scan_shift,NETLIST,RUN_DIR[,CHAINS]) flushes every chain of NETLIST in
# shift mode and leaves the exit code in RUN_DIR/status. The chain table comes
# from placement, since later stages keep the chains, unless CHAINS names
# another (the ECO's).
define scan_shift
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/scan_shift_args.py --chains $(if $(3),$(3),$(SCAN_CHAINS)) --netlist $(1) --output $(2)/chains.args
	status=0; TIMEFORMAT="scan shift on $(1): %1R s"; \
	time { $(NETLIST_SIM) --top scan_shift_tb $(1) $(SCAN_BENCH) -f $(2)/chains.args \
	    > $(2)/sim.log 2>&1 || status=$$?; }; \
	echo $$status > $(2)/status
	grep -E '^(chain|SCAN)' $(2)/sim.log || true
endef

define scan_passed
	test "$$(cat $(1)/status)" -eq 0
	grep -qx 'SCAN PASS' $(1)/sim.log
	! grep -q 'SCAN FAIL' $(1)/sim.log
endef

.PHONY: scan-shift scan-shift-placed scan-shift-final scan-shift-cases

scan-shift: scan-shift-final

scan-shift-placed: place $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(PLACED_NETLIST),$(DFT_DIR)/scan_placed)
	$(call scan_passed,$(DFT_DIR)/scan_placed)

scan-shift-final: finish $(NETLIST_CELLS) scan-shift-cases
	$(call scan_shift,$(FINAL_NETLIST),$(DFT_DIR)/scan_final)
	$(call scan_passed,$(DFT_DIR)/scan_final)

# The swapped chain must fail with exit code 1, by showing data before its
# length has passed, while the other seven chains pass.
scan-shift-cases: place $(NETLIST_CELLS)
	rm -rf $(DFT_DIR)/scan_case
	mkdir -p $(DFT_DIR)/scan_case
	python3 tests/cases/scan_chain_swap.py $(SCAN_CHAINS) $(PLACED_NETLIST) $(DFT_DIR)/scan_case/swapped.v
	$(call scan_shift,$(DFT_DIR)/scan_case/swapped.v,$(DFT_DIR)/scan_case/run)
	test "$$(cat $(DFT_DIR)/scan_case/run/status)" -eq 1
	grep -q '^SCAN FAIL chain 2: scan_out is [01] after edge [0-9]*, before the first bit can arrive' \
	    $(DFT_DIR)/scan_case/run/sim.log
	test "$$(grep -c '^chain [0-7] .* 0 errors$$' $(DFT_DIR)/scan_case/run/sim.log)" -eq 7
	@echo "scan-shift-cases: the swapped chain fails as expected"

# ------------------------------------------------------------------------------
# Known outputs after reset
# ------------------------------------------------------------------------------
# $(call reset_known,SIMULATOR,FILES,RUN_DIR) runs the reset bench on the design
# FILES and leaves the exit code in RUN_DIR/status.
define reset_known
	rm -rf $(3)
	mkdir -p $(3)
	status=0; TIMEFORMAT="reset simulation in $(3): %1R s"; \
	time { $(1) --top reset_known_tb $(2) $(RESET_BENCH) > $(3)/sim.log 2>&1 || status=$$?; }; \
	echo $$status > $(3)/status
	grep -E '^(core edges|RESET)' $(3)/sim.log || true
endef

define reset_passed
	test "$$(cat $(1)/status)" -eq 0
	grep -qx 'RESET PASS' $(1)/sim.log
	! grep -q 'RESET FAIL' $(1)/sim.log
endef

.PHONY: reset-sim reset-sim-rtl reset-sim-placed reset-sim-final reset-sim-cases

reset-sim: reset-sim-rtl reset-sim-final

reset-sim-rtl: reset-sim-cases
	$(call reset_known,$(RTL_SIM),$(RTL),$(DFT_DIR)/reset_rtl)
	$(call reset_passed,$(DFT_DIR)/reset_rtl)

reset-sim-placed: place $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(NETLIST_SIM),$(PLACED_NETLIST),$(DFT_DIR)/reset_placed)
	$(call reset_passed,$(DFT_DIR)/reset_placed)

reset-sim-final: finish $(NETLIST_CELLS) reset-sim-cases
	$(call reset_known,$(NETLIST_SIM),$(FINAL_NETLIST),$(DFT_DIR)/reset_final)
	$(call reset_passed,$(DFT_DIR)/reset_final)

# With the trackers' state left out of reset, mis_valid must turn unknown once
# the link is up, and the run must end with exit code 1.
reset-sim-cases:
	rm -rf $(DFT_DIR)/reset_case
	mkdir -p $(DFT_DIR)/reset_case/src
	cp -r rtl $(DFT_DIR)/reset_case/src/
	patch -s -d $(DFT_DIR)/reset_case/src -p1 < $(RESET_CASE)
	$(call reset_known,$(RTL_SIM),$(addprefix $(DFT_DIR)/reset_case/src/,$(RTL)),$(DFT_DIR)/reset_case/run)
	test "$$(cat $(DFT_DIR)/reset_case/run/status)" -eq 1
	grep -q '^RESET FAIL at .* mis_valid x' $(DFT_DIR)/reset_case/run/sim.log
	@echo "reset-sim-cases: the tracker state without reset fails as expected"

CLEAN_DIRS += $(DFT_DIR)
