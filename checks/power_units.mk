# Flops, enable loads, clock gating and power per unit of both levels'
# sign-off runs. Include after flow/flow.mk; SIGNOFF_OUT is read when a
# recipe runs.

POWER_UNITS_OUT = $(BUILD)/power_units
POWER_UNITS = python3 checks/power_units.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_UNITS_RUNS = $(SIGNOFF_OUT)/mvc_top $(SIGNOFF_OUT)/mvc_column
POWER_UNITS_TEST = $(POWER_UNITS_OUT)/test
POWER_UNITS_BASE = $(SIGNOFF_OUT)/mvc_column

# Registers that the RTL keeps together, ranked as one candidate each
POWER_UNITS_GROUPS = \
  --group 'read tracker=^u_axi\.entry_' \
  --group 'slot table=^u_sched\.(state|issued|returned|line_row|line_of_input|blank)\[' \
  --group 'triple buffers=^u_sched\.(buffer_write|buffer_latest|buffer_read|show)\[' \
  --group 'input burst and frame counters=^u_sched\.(done_count|first_pending|burst_issue|line_issue)\[' \
  --group 'window table=^u_regs\.g_window\[' \
  --group 'output FIFO entries=^u_ofifo\.g_entry\[' \
  --group 'packer queue entries=^u_packer\d\.g_entry\['

.PHONY: check-power-units test-check-power-units

check-power-units:
	$(POWER_UNITS) --candidates 15 $(POWER_UNITS_GROUPS) --out $(POWER_UNITS_OUT)/units.rst $(POWER_UNITS_RUNS)

# $(call power_units_case,NAME) links a copy of the partition's run, whose
# power table the recipe then replaces
define power_units_case
	rm -rf $(POWER_UNITS_TEST)/$(1)
	mkdir -p $(POWER_UNITS_TEST)/$(1)/layout $(POWER_UNITS_TEST)/$(1)/activity $(POWER_UNITS_TEST)/$(1)/power
	ln -s $(abspath $(POWER_UNITS_BASE))/report.json $(POWER_UNITS_TEST)/$(1)/report.json
	ln -s $(abspath $(POWER_UNITS_BASE))/layout/final.v $(POWER_UNITS_TEST)/$(1)/layout/final.v
	ln -s $(abspath $(POWER_UNITS_BASE))/activity/activity.tcl $(POWER_UNITS_TEST)/$(1)/activity/activity.tcl
endef

# $(call power_units_must_fail,NAME,MESSAGE)
define power_units_must_fail
	@if $(POWER_UNITS) $(POWER_UNITS_TEST)/$(1) > $(POWER_UNITS_TEST)/$(1).log 2>&1; then \
	  echo "power units: the $(1) case passed"; exit 1; fi
	grep '$(2)' $(POWER_UNITS_TEST)/$(1).log
endef

# Bad inputs made from the partition's run: a power table with a line cut
# short, one whose first SRAM draws twice its power, and a run without its
# activity. Each must fail for its own reason.
test-check-power-units:
	$(call power_units_case,unparsed)
	sed '3s/\t[^\t]*$$//' $(POWER_UNITS_BASE)/power/instances.tsv > $(POWER_UNITS_TEST)/unparsed/power/instances.tsv
	$(call power_units_must_fail,unparsed,cannot parse line 3)
	$(call power_units_case,scaled)
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g '$$2 ~ /^RM_/ && !done { for (i = 3; i <= 6; i++) $$i *= 2; done = 1 } 1' \
	  $(POWER_UNITS_BASE)/power/instances.tsv > $(POWER_UNITS_TEST)/scaled/power/instances.tsv
	$(call power_units_must_fail,scaled,SRAM macros: .* DIFFERS)
	$(call power_units_case,missing)
	ln -s $(abspath $(POWER_UNITS_BASE))/power/instances.tsv $(POWER_UNITS_TEST)/missing/power/instances.tsv
	rm $(POWER_UNITS_TEST)/missing/activity/activity.tcl
	$(call power_units_must_fail,missing,missing file .*activity.tcl)
