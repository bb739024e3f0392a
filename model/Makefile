# -----------------------------------------------------------------------------
# Makefile  Protocol model checks
# -----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL   := $(ROOT)/model
BUILD   ?= $(ROOT)/build/model

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off --colour off
MODEL_CFLAGS := -O2 -mcx16

# Each run holds THREADS threads, so runs go one at a time.
.NOTPARALLEL:
.PHONY: all variants clean
.SECONDARY:

# The models hold one page in two security states. The two-page runs are the
# models as they stood before the security state, for two pages of one state.
RUNS := messages pipeline pipeline_liveness \
        messages_two_pages pipeline_two_pages pipeline_liveness_two_pages

all: $(RUNS:%=$(BUILD)/%.pass)

# =============================================================================
# Models as checked
# =============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: $(MODEL)/s2tlb_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: $(MODEL)/s2tlb_pipeline.m | $(BUILD)
	cp $< $@

# Liveness of the pipeline ends in time only at two request slots.
$(BUILD)/pipeline_liveness.m: $(MODEL)/s2tlb_pipeline.m | $(BUILD)
	sed -e 's/^\(  CHECK_LIVENESS *: \)false;/\1true;/' -e 's/^\(  SLOTS *: \)3;/\12;/' $< > $@
	grep -q '^  CHECK_LIVENESS *: true;' $@
	grep -q '^  SLOTS *: 2;' $@

$(BUILD)/%_two_pages.m: $(BUILD)/%.m
	sed -e 's/^\(  ONE_PAGE *: \)true;/\1false;/' $< > $@
	grep -q '^  ONE_PAGE *: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: PASS, $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | tr -d '\t')"
	touch $@

# =============================================================================
# Variants with one rule switched off, each of which must give a counterexample
# =============================================================================

# name:model:CONSTANT=value[,CONSTANT=value]
# The rules of two pages are switched off at two pages, and those of the
# security state at one page in two states.
VARIANTS := \
  messages_no_retry_array:s2tlb_messages.m:RETRY_THROUGH_ARRAY=false,ONE_PAGE=false \
  messages_no_requeue_hold:s2tlb_messages.m:REQUEUE_HOLD=false,ONE_PAGE=false \
  messages_no_hold_op2:s2tlb_messages.m:REQUEUE_HOLD=false,ONLY_OP2=true,ONE_PAGE=false \
  messages_no_walker_cancel:s2tlb_messages.m:WALKER_CANCELS=false,ONE_PAGE=false \
  messages_literal_ownership:s2tlb_messages.m:LITERAL_OWNERSHIP=true,ONE_PAGE=false \
  messages_no_state_in_tag:s2tlb_messages.m:STATE_IN_TAG=false \
  messages_no_state_in_tracker:s2tlb_messages.m:STATE_IN_TRACKER=false \
  pipeline_no_retry_array:s2tlb_pipeline.m:RETRY_THROUGH_ARRAY=false,ONE_PAGE=false \
  pipeline_no_requeue_hold:s2tlb_pipeline.m:REQUEUE_HOLD=false,ONE_PAGE=false \
  pipeline_no_hold_op2:s2tlb_pipeline.m:REQUEUE_HOLD=false,ONLY_OP2=true,ONE_PAGE=false \
  pipeline_no_walker_cancel:s2tlb_pipeline.m:WALKER_CANCELS=false,ONE_PAGE=false \
  pipeline_no_forwarding:s2tlb_pipeline.m:FORWARD_ALLOCATION=false,ONE_PAGE=false \
  pipeline_early_release:s2tlb_pipeline.m:RELEASE_AFTER_WRITE=false,ONE_PAGE=false \
  pipeline_stale_write_kept:s2tlb_pipeline.m:CANCEL_STALE_WRITE=false,ONE_PAGE=false \
  pipeline_no_state_in_tag:s2tlb_pipeline.m:STATE_IN_TAG=false \
  pipeline_no_state_in_tracker:s2tlb_pipeline.m:STATE_IN_TRACKER=false

variants: | $(BUILD)
	@set -e; for entry in $(VARIANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; settings=$${rest#*:}; \
	  cp $(MODEL)/$$file $(BUILD)/$$name.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\(  $$constant *: \)[a-z]*;/\1$$value;/" $(BUILD)/$$name.m; \
	    grep -q "^  $$constant *: $$value;" $(BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(MODEL_CFLAGS) -o $(BUILD)/$$name.bin $(BUILD)/$$name.c -lpthread; \
	  if timeout $(LIMIT) $(BUILD)/$$name.bin > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: FAIL, no counterexample"; exit 1; \
	  fi; \
	  grep -q 'error(s) found' $(BUILD)/$$name.log || { echo "$$name: FAIL, did not finish"; exit 1; }; \
	  printf '%-28s counterexample: %s\n' $$name \
	    "$$(sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$$name.log | tr -d '\t')"; \
	done

clean:
	rm -rf $(BUILD)
