# Plain STA of the hand-off: every variant, level, mode and corner in a
# session of its own, with nothing but the hand-off views and the kit

HANDOFF_STA := $(BUILD)/checks/handoff_sta
HANDOFF_STA_RUN = sta -no_init -no_splash -threads 4 -exit checks/handoff_sta.tcl
HANDOFF_SRAM_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C

# Liberty of a session: $(call handoff_sta_libs,VARIANT,LEVEL,CORNER)
handoff_sta_kit = $(if $(filter eco,$(1)),$(KIT_LIB_DIR),$(PLATFORM)/lib)
handoff_sta_libs = $(call handoff_sta_kit,$(1))/sg13g2_stdcell_$(filter $(3)_%,$(KIT_CORNERS)).lib \
  $(call handoff_sta_kit,$(1))/$(SRAM)_$(patsubst $(3):%,%,$(filter $(3):%,$(HANDOFF_SRAM_CORNERS))).lib \
  $(if $(filter mvc_top,$(2)),$(HANDOFF)/$(1)/mvc_column/mvc_column_$(3).lib)
handoff_sta_report = $(SIGNOFF_OUT)/$(2)$(if $(filter eco,$(1)),_eco)/report.json

# One session: $(call handoff_sta,VARIANT,LEVEL,MODE,CORNER,SDC,OUTPUT FOLDER)
handoff_sta = HANDOFF_VARIANT=$(1) HANDOFF_DESIGN=$(2) HANDOFF_MODE=$(3) \
  HANDOFF_CORNER=$(filter $(4)_%,$(KIT_CORNERS)) HANDOFF_LIBS='$(strip $(call handoff_sta_libs,$(1),$(2),$(4)))' \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef \
  HANDOFF_SDC=$(5) HANDOFF_REPORT=$(call handoff_sta_report,$(1),$(2)) HANDOFF_OUT=$(6) \
  $(HANDOFF_STA_RUN) > $(6).log 2>&1

# $(call handoff_sta_case,VARIANT,LEVEL,MODE,CORNER)
define handoff_sta_case
$(HANDOFF_STA)/$(1)/$(2)/$(3)_$(4).ok: $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef \
  $(HANDOFF)/$(1)/$(2)/$(3).sdc $(filter $(HANDOFF)/%,$(call handoff_sta_libs,$(1),$(2),$(4))) \
  $(call handoff_sta_report,$(1),$(2)) checks/handoff_sta.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(call handoff_sta,$(1),$(2),$(3),$(4),$(HANDOFF)/$(1)/$(2)/$(3).sdc,$(HANDOFF_STA)/$(1)/$(2)/$(3)_$(4)); \
	  status=$$$$?; grep "^handoff sta:" $(HANDOFF_STA)/$(1)/$(2)/$(3)_$(4).log; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^handoff sta: .* passes$$$$" $(HANDOFF_STA)/$(1)/$(2)/$(3)_$(4).log; then \
	    tail -5 $(HANDOFF_STA)/$(1)/$(2)/$(3)_$(4).log; exit 1; fi
	@touch $$@
endef

HANDOFF_STA_CASES :=
$(foreach variant,frozen eco,$(foreach level,mvc_column mvc_top,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sta_case,$(variant),$(level),$(mode),$(corner)))\
  $(eval HANDOFF_STA_CASES += $(HANDOFF_STA)/$(variant)/$(level)/$(mode)_$(corner))))))

.PHONY: check-handoff-sta test-check-handoff-sta

# Every session, and the slack of each beside sign-off's
check-handoff-sta: $(addsuffix .ok,$(HANDOFF_STA_CASES))
	@{ printf "variant\tlevel\tmode\tcorner\tcheck\tsignoff_ns\tplain_ns\tdifference_ns\n"; \
	  cat $(addsuffix /slack.tsv,$(HANDOFF_STA_CASES)); } > $(HANDOFF_STA)/slack.tsv
	@column -t $(HANDOFF_STA)/slack.tsv
	@echo "handoff sta: all $(words $(HANDOFF_STA_CASES)) sessions pass"

# $(call handoff_sta_must_fail,NAME,SDC,MESSAGE): the partition's slow
# functional session must fail on SDC and say MESSAGE
define handoff_sta_must_fail
	@if $(call handoff_sta,frozen,mvc_column,func,slow,$(2),$(HANDOFF_STA)/bad/$(1)); then \
	  echo "handoff sta: the SDC with $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(3)" $(HANDOFF_STA)/bad/$(1).log || \
	  { tail -5 $(HANDOFF_STA)/bad/$(1).log; echo "handoff sta: the SDC with $(1) failed without '$(3)'"; exit 1; }
	@echo "handoff sta: the SDC with $(1) fails as it must: $$(grep -m1 "$(3)" $(HANDOFF_STA)/bad/$(1).log)"
endef

# The check must reject the constraints that source the sign-off helper,
# a core clock of 8 ns in place of 8.695 ns, and a stream input without its
# input delay
HANDOFF_STA_GOOD := $(HANDOFF)/frozen/mvc_column/func.sdc
test-check-handoff-sta: $(HANDOFF_STA_GOOD) $(HANDOFF)/frozen/mvc_column/mvc_column.v \
  $(HANDOFF)/frozen/mvc_column/mvc_column_slow.spef checks/handoff_sta.tcl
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
