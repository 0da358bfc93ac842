# The testbench's runs in four states from X, on the RTL of the top and of
# its metal revision (see the verification document, Four-state runs).
# Include after tools/sim.mk, checks/gatesim.mk and eco/error_clear/eco.mk.

FOUR_STATE_OUT := $(BUILD)/four_state
FOUR_STATE_JOBS ?= 4
FOUR_STATE_MODELS := $(foreach model,$(GATESIM_MODELS),--library $(model)) --define FUNCTIONAL
FOUR_STATE_RUN = FOUR_STATE_SIM='$(FOUR_STATE_SIM)' tests/four_state/run.sh --jobs $(FOUR_STATE_JOBS) \
  $(FOUR_STATE_MODELS)

# The fault that the runs must show: the FIFO's write index without its
# reset, which the two-state bench from zeros cannot see
FOUR_STATE_BAD := $(FOUR_STATE_OUT)/bad
FOUR_STATE_BAD_RUNS := --run test=workload --run test=reset_core

.PHONY: bench-four-state test-bench-four-state

bench-four-state: eco-clear-sources
	@status=0; \
	$(FOUR_STATE_RUN) --design design.json --out $(FOUR_STATE_OUT)/mvc_top || status=1; \
	$(FOUR_STATE_RUN) --design designs/mvc_top_metal_eco.json --out $(FOUR_STATE_OUT)/mvc_top_metal_eco || status=1; \
	exit $$status

# $(call four_state_must_fail,NAME,MESSAGE,COMMAND): COMMAND must fail and say MESSAGE
define four_state_must_fail
	@if $(3) > $(FOUR_STATE_BAD)/$(1).log 2>&1; then \
	  cat $(FOUR_STATE_BAD)/$(1).log; echo "four-state: $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(2)" $(FOUR_STATE_BAD)/$(1).log || \
	  { tail -5 $(FOUR_STATE_BAD)/$(1).log; echo "four-state: $(1) failed without '$(2)'"; exit 1; }
	@echo "four-state: $(1) fails as it must: $$(grep -m1 "$(2)" $(FOUR_STATE_BAD)/$(1).log)"
endef

# The runs must fail on that fault with a wrong output line, and when the
# simulator is missing, a run times out or a run name is unknown
test-bench-four-state:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(FOUR_STATE_BAD) < tests/cases/four_state/lost_write_index_reset.patch
	python3 tests/four_state/move_design.py design.json $(FOUR_STATE_BAD) $(FOUR_STATE_BAD)/design.json
	$(call four_state_must_fail,lost_write_index_reset,BENCH FAIL at .*output underrun,$(FOUR_STATE_RUN) \
	  --design $(FOUR_STATE_BAD)/design.json --out $(FOUR_STATE_BAD)/lost_write_index_reset $(FOUR_STATE_BAD_RUNS))
	$(call four_state_must_fail,no_simulator,not on PATH,PATH=/usr/bin:/bin $(FOUR_STATE_RUN) \
	  --design design.json --out $(FOUR_STATE_BAD)/no_simulator --run test=workload)
	$(call four_state_must_fail,time_out,timed out,FOUR_STATE_SIM='$(FOUR_STATE_SIM) --timeout 1' \
	  tests/four_state/run.sh $(FOUR_STATE_MODELS) --design design.json --out $(FOUR_STATE_BAD)/time_out --run test=workload)
	$(call four_state_must_fail,unknown_run,no run named,$(FOUR_STATE_RUN) \
	  --design design.json --out $(FOUR_STATE_BAD)/unknown_run --run test=absent)
