# Gate-level checks: scan shift through every chain, and four states after reset

GATESIM_OUT := $(BUILD)/checks/gatesim
COLUMN_NETLIST ?= $(COLUMN)/final.v
TOP_NETLIST ?= $(TOP_LAYOUT).v

# Kit models, read where they lie. FUNCTIONAL gives the SRAM its model
# without timing checks.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATESIM_ARGS = $(foreach model,$(GATESIM_MODELS),--cells $(model)) --define FUNCTIONAL

# Spare flops stay off the chains until a revision uses them (see the
# specification's spare cells)
SCAN_UNSCANNED := --unscanned 'spare_*'
SCAN_CHECK = GATE_SIM='$(GATE_SIM)' checks/scan_shift/run.sh $(GATESIM_ARGS) $(SCAN_UNSCANNED)
XSTATE_CHECK = GATE_SIM='$(GATE_SIM)' checks/xstate/run.sh $(GATESIM_ARGS)

.PHONY: check-scan-column check-scan-top check-xstate-column check-xstate-top \
  check-gatesim test-check-scan test-check-xstate

check-scan-column: $(COLUMN)/final.def
	$(SCAN_CHECK) --out $(GATESIM_OUT)/scan_column --chains 1 --netlist $(COLUMN_NETLIST)

check-scan-top: $(TOP_LAYOUT).def $(COLUMN)/final.def
	$(SCAN_CHECK) --out $(GATESIM_OUT)/scan_top --chains 7 --netlist $(TOP_NETLIST) \
	  --block $(COLUMN_NETLIST)

check-xstate-column: $(COLUMN)/final.def
	$(XSTATE_CHECK) --out $(GATESIM_OUT)/xstate_column --netlist $(COLUMN_NETLIST)

check-xstate-top: $(TOP_LAYOUT).def $(COLUMN)/final.def
	$(XSTATE_CHECK) --out $(GATESIM_OUT)/xstate_top --netlist $(TOP_NETLIST) \
	  --block $(COLUMN_NETLIST)

check-gatesim: check-scan-column check-scan-top check-xstate-column check-xstate-top

# $(call gatesim_must_fail,NAME,MESSAGE,COMMAND): COMMAND must fail and say MESSAGE
define gatesim_must_fail
	@if $(3) > $(GATESIM_OUT)/test/$(1).log 2>&1; then \
	  echo "gatesim: $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(2)" $(GATESIM_OUT)/test/$(1).log || \
	  { tail -5 $(GATESIM_OUT)/test/$(1).log; echo "gatesim: $(1) failed without '$(2)'"; exit 1; }
	@echo "gatesim: $(1) fails as it must: $$(grep -m1 "$(2)" $(GATESIM_OUT)/test/$(1).log)"
endef

# The scan check must reject a broken link, a flop that does not shift, a
# wrong chain count, a missing netlist, a missing simulator and a time-out
test-check-scan: $(COLUMN)/final.def
	@mkdir -p $(GATESIM_OUT)/test
	python3 checks/scan_shift/break_chain.py $(COLUMN_NETLIST) swap $(GATESIM_OUT)/test/swapped.v
	python3 checks/scan_shift/break_chain.py $(COLUMN_NETLIST) enable $(GATESIM_OUT)/test/no_enable.v
	$(call gatesim_must_fail,scan_swapped,on no chain,$(SCAN_CHECK) --out $(GATESIM_OUT)/test/swapped \
	  --chains 1 --netlist $(GATESIM_OUT)/test/swapped.v)
	$(call gatesim_must_fail,scan_no_enable,SCAN FAIL: mvc_column chain 0,$(SCAN_CHECK) --out $(GATESIM_OUT)/test/no_enable \
	  --chains 1 --netlist $(GATESIM_OUT)/test/no_enable.v)
	$(call gatesim_must_fail,scan_count,expected 2 chains,$(SCAN_CHECK) --out $(GATESIM_OUT)/test/count \
	  --chains 2 --netlist $(COLUMN_NETLIST))
	$(call gatesim_must_fail,scan_missing,missing file,$(SCAN_CHECK) --out $(GATESIM_OUT)/test/missing \
	  --chains 1 --netlist $(GATESIM_OUT)/test/absent.v)
	$(call gatesim_must_fail,scan_no_simulator,not on PATH,PATH=/usr/bin:/bin $(SCAN_CHECK) \
	  --out $(GATESIM_OUT)/test/no_simulator --chains 1 --netlist $(COLUMN_NETLIST))
	$(call gatesim_must_fail,scan_time_out,timed out,GATE_SIM='$(GATE_SIM) --timeout 0.1' \
	  checks/scan_shift/run.sh $(GATESIM_ARGS) $(SCAN_UNSCANNED) --out $(GATESIM_OUT)/test/time_out --chains 1 \
	  --netlist $(COLUMN_NETLIST))

# The four-state check must reject a flop without its reset, and an unknown
# SRAM enable, which the SRAM's model alone would hide
XSTATE_NO_RESET := 'u_packer0.count[0]' RESET_B "1'b1"
XSTATE_SRAM_X := u_lcache.u_sram_high.u_macro A_MEN "1'bx"

test-check-xstate: $(COLUMN)/final.def
	@mkdir -p $(GATESIM_OUT)/test
	python3 checks/xstate/tie_pin.py $(COLUMN_NETLIST) $(XSTATE_NO_RESET) $(GATESIM_OUT)/test/no_reset.v
	python3 checks/xstate/tie_pin.py $(COLUMN_NETLIST) $(XSTATE_SRAM_X) $(GATESIM_OUT)/test/sram_x.v
	$(call gatesim_must_fail,xstate_no_reset,X or Z on,$(XSTATE_CHECK) --out $(GATESIM_OUT)/test/no_reset \
	  --netlist $(GATESIM_OUT)/test/no_reset.v)
	$(call gatesim_must_fail,xstate_sram_x,enables or address,$(XSTATE_CHECK) --out $(GATESIM_OUT)/test/sram_x \
	  --netlist $(GATESIM_OUT)/test/sram_x.v)
