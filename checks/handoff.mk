# Plain STA of the hand-off: every level, mode and corner in a session of
# its own, with nothing but the hand-off views and the kit

HANDOFF_STA := $(BUILD)/checks/handoff_sta
HANDOFF_STA_RUN = sta -no_init -no_splash -threads 4 -exit checks/handoff_sta.tcl
HANDOFF_SRAM_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C

# Liberty of a session: $(call handoff_sta_libs,LEVEL,CORNER)
handoff_sta_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(filter $(2)_%,$(KIT_CORNERS)).lib \
  $(PLATFORM)/lib/$(SRAM)_$(patsubst $(2):%,%,$(filter $(2):%,$(HANDOFF_SRAM_CORNERS))).lib \
  $(if $(filter mvc_top mvc_top_metal_eco,$(1)),$(HANDOFF)/mvc_column/mvc_column_$(2).lib)
handoff_sta_report = $(SIGNOFF_OUT)/$(1)/report.json

# One session: $(call handoff_sta,LEVEL,MODE,CORNER,SDC,OUTPUT FOLDER)
handoff_sta = HANDOFF_DESIGN=$(1) HANDOFF_TOP=$(patsubst %_metal_eco,%,$(1)) HANDOFF_MODE=$(2) \
  HANDOFF_CORNER=$(filter $(3)_%,$(KIT_CORNERS)) HANDOFF_LIBS='$(strip $(call handoff_sta_libs,$(1),$(3)))' \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
  HANDOFF_SDC=$(4) HANDOFF_REPORT=$(call handoff_sta_report,$(1)) HANDOFF_OUT=$(5) \
  $(HANDOFF_STA_RUN) > $(5).log 2>&1

# $(call handoff_sta_case,LEVEL,MODE,CORNER)
define handoff_sta_case
$(HANDOFF_STA)/$(1)/$(2)_$(3).ok: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(HANDOFF)/$(1)/$(2).sdc $(filter $(HANDOFF)/%,$(call handoff_sta_libs,$(1),$(3))) \
  $(call handoff_sta_report,$(1)) checks/handoff_sta.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(call handoff_sta,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(2).sdc,$(HANDOFF_STA)/$(1)/$(2)_$(3)); \
	  status=$$$$?; grep "^handoff sta:" $(HANDOFF_STA)/$(1)/$(2)_$(3).log; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^handoff sta: .* passes$$$$" $(HANDOFF_STA)/$(1)/$(2)_$(3).log; then \
	    tail -5 $(HANDOFF_STA)/$(1)/$(2)_$(3).log; exit 1; fi
	@touch $$@
endef

HANDOFF_STA_CASES :=
$(foreach level,mvc_column mvc_top mvc_top_metal_eco,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sta_case,$(level),$(mode),$(corner)))\
  $(eval HANDOFF_STA_CASES += $(HANDOFF_STA)/$(level)/$(mode)_$(corner)))))

.PHONY: check-handoff-sta test-check-handoff-sta

# Every session, and the slack of each beside sign-off's
check-handoff-sta: $(addsuffix .ok,$(HANDOFF_STA_CASES))
	@{ printf "level\tmode\tcorner\tcheck\tsignoff_ns\tplain_ns\tdifference_ns\n"; \
	  cat $(addsuffix /slack.tsv,$(HANDOFF_STA_CASES)); } > $(HANDOFF_STA)/slack.tsv
	@column -t $(HANDOFF_STA)/slack.tsv
	@echo "handoff sta: all $(words $(HANDOFF_STA_CASES)) sessions pass"

# $(call handoff_sta_must_fail,NAME,SDC,MESSAGE): the partition's slow
# functional session must fail on SDC and say MESSAGE
define handoff_sta_must_fail
	@if $(call handoff_sta,mvc_column,func,slow,$(2),$(HANDOFF_STA)/bad/$(1)); then \
	  echo "handoff sta: the SDC with $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(3)" $(HANDOFF_STA)/bad/$(1).log || \
	  { tail -5 $(HANDOFF_STA)/bad/$(1).log; echo "handoff sta: the SDC with $(1) failed without '$(3)'"; exit 1; }
	@echo "handoff sta: the SDC with $(1) fails as it must: $$(grep -m1 "$(3)" $(HANDOFF_STA)/bad/$(1).log)"
endef

# The check must reject the constraints that source the sign-off helper,
# a core clock of 8 ns in place of 8.695 ns, and a stream input without its
# input delay
HANDOFF_STA_GOOD := $(HANDOFF)/mvc_column/func.sdc
test-check-handoff-sta: $(HANDOFF_STA_GOOD) $(HANDOFF)/mvc_column/mvc_column.v \
  $(HANDOFF)/mvc_column/mvc_column_slow.spef checks/handoff_sta.tcl
	@mkdir -p $(HANDOFF_STA)/bad
	sed 's/^\(create_clock -name clk_core -period\) 8.695000 /\1 8.000000 /' $(HANDOFF_STA_GOOD) \
	  > $(HANDOFF_STA)/bad/period.sdc
	grep -q "^create_clock -name clk_core -period 8.000000 " $(HANDOFF_STA)/bad/period.sdc
	grep -v "^set_input_delay .*\[get_ports {vin0_tvalid}\]$$" $(HANDOFF_STA_GOOD) > $(HANDOFF_STA)/bad/input_delay.sdc
	test $$(( $$(wc -l < $(HANDOFF_STA_GOOD)) - $$(wc -l < $(HANDOFF_STA)/bad/input_delay.sdc) )) -eq 2
	$(call handoff_sta_must_fail,source,constraints/mvc_column/func.sdc,line 2 runs source: source /opt/signoff/sdc.tcl)
	@grep "the SDC runs source /opt/signoff/sdc.tcl" $(HANDOFF_STA)/bad/source.log
	$(call handoff_sta_must_fail,period,$(HANDOFF_STA)/bad/period.sdc,worst setup slack .* differs from sign-off's)
	$(call handoff_sta_must_fail,input_delay,$(HANDOFF_STA)/bad/input_delay.sdc,missing set_input_delay: vin0_tvalid)
