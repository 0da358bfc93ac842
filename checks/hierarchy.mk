# Checks across the hierarchy: flat timing with the core clock of both
# levels, and utilization. flow/flow.mk must be included first.

FLAT := $(BUILD)/checks/flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
PARTITION_INSTANCES := u_column0 u_column1 u_column2 u_column3
# Netlists and parasitics come from the sign-off runs of both levels, which
# extract each corner with its own capacitance
COLUMN_SIGNOFF ?= $(BUILD)/signoff/mvc_column
TOP_SIGNOFF ?= $(BUILD)/signoff/mvc_top
SPEF_slow := slow_1p08V_125C
SPEF_fast := fast_1p32V_m40C
FLAT_INPUTS := $(COLUMN_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v checks/flat_timing.tcl \
  checks/clock_levels.tcl flow/lib/common.tcl $(wildcard constraints/mvc_top/*)

# The specification's 52% starting utilization of the partition, as rounded
COLUMN_START_UTILIZATION := 0.515 0.525

.PHONY: check-flat-timing check-utilization test-check-flat-timing test-check-utilization

# $(call flat_env,OUT,MODE,CORNER,INSTANCES WITH PARASITICS[,SDC])
flat_env = FLAT_OUT=$(strip $(1)) FLAT_MODE=$(strip $(2)) FLAT_CORNER=$(strip $(3)) \
  FLAT_SDC=$(or $(strip $(5)),constraints/mvc_top/$(strip $(2)).sdc) \
  FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_COLUMN_NETLIST=$(COLUMN_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(SPEF_$(strip $(3))).spef \
  FLAT_COLUMN_SPEFS='$(foreach instance,$(4),$(instance) $(COLUMN_SIGNOFF)/parasitics/$(SPEF_$(strip $(3))).spef)'

# $(call flat_run,LOG,ENVIRONMENT) runs one session and keeps its log
define flat_run
	@mkdir -p $(dir $(1))
	@rm -f $(basename $(1)).txt
	@echo "check: $(basename $(1))"
	@$(2) $(LAYOUT) checks/flat_timing.tcl > $(1) 2>&1 || \
	  { tail -20 $(1); echo "check: $(1) did not finish"; exit 1; }
endef

# $(call expect_failure,REPORT,REASON) passes only on a FAIL verdict that names REASON
define expect_failure
	@if grep -q "^verdict FAIL.*$(2)" $(1); then \
	  grep "^verdict" $(1); echo "check: the bad input fails on $(2), as it must"; \
	else \
	  grep "^verdict" $(1) || echo "check: $(1) has no verdict"; echo "check: the bad input did not fail on $(2)"; exit 1; \
	fi
endef

# Flat timing, one session for each mode and corner
$(FLAT_SESSIONS:%=$(FLAT)/%.txt): $(FLAT)/%.txt: $(FLAT_INPUTS)
	$(call flat_run,$(FLAT)/$*.log,$(call flat_env,$(FLAT),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),\
	  $(PARTITION_INSTANCES)))
	@test -f $@ || { echo "check: $@ was not written"; exit 1; }

check-flat-timing: $(FLAT_SESSIONS:%=$(FLAT)/%.txt)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  report=$(FLAT)/$$session.txt; \
	  grep -v "^flat " $$report | sed "s/^/$$session: /"; \
	  grep -q "^verdict PASS" $$report || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "check: flat timing FAIL"; exit 1; fi; \
	echo "check: flat timing PASS"

# The top's netlist alone, one partition instance without parasitics, the
# core clock cut to 7 ns, and one instance's clock tree 25% slower than its own
test-check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/test/no_partition
	@rm -f $(FLAT)/test/no_partition/func_slow.txt
	@if $(call flat_env,$(FLAT)/test/no_partition,func,slow,$(PARTITION_INSTANCES)) FLAT_COLUMN_NETLIST=/dev/null \
	  $(LAYOUT) checks/flat_timing.tcl > $(FLAT)/test/no_partition/func_slow.log 2>&1 || \
	  test -f $(FLAT)/test/no_partition/func_slow.txt; \
	  then echo "check: the session went on without the partition's netlist"; exit 1; \
	  else echo "check: the session stops without the partition's netlist, as it must"; fi
	$(call flat_run,$(FLAT)/test/no_spef/func_slow.log,$(call flat_env,$(FLAT)/test/no_spef,func,slow,\
	  $(filter-out u_column2,$(PARTITION_INSTANCES))))
	$(call expect_failure,$(FLAT)/test/no_spef/func_slow.txt,annotation)
	@grep "^annotation" $(FLAT)/test/no_spef/func_slow.txt | grep -q "u_column2" || \
	  { echo "check: the unannotated drivers are not traced to u_column2"; exit 1; }
	@mkdir -p $(FLAT)/test/short_period
	@sed 's/-period 8.695 /-period 7.000 /' constraints/mvc_top/func.sdc > $(FLAT)/test/short_period/func.sdc
	@cp constraints/mvc_top/environment.tcl constraints/mvc_top/crossings.tcl $(FLAT)/test/short_period/
	@grep -q -- "-period 7.000 " $(FLAT)/test/short_period/func.sdc
	$(call flat_run,$(FLAT)/test/short_period/func_slow.log,$(call flat_env,$(FLAT)/test/short_period,func,slow,\
	  $(PARTITION_INSTANCES),$(FLAT)/test/short_period/func.sdc))
	$(call expect_failure,$(FLAT)/test/short_period/func_slow.txt,setup)
	@mkdir -p $(FLAT)/test/slow_tree
	@{ echo "source constraints/mvc_top/func.sdc"; \
	   echo "set_timing_derate -early -cell_delay 1.25 [get_cells u_column1/clkbuf_*]"; \
	   echo "set_timing_derate -late -cell_delay 1.25 [get_cells u_column1/clkbuf_*]"; } > $(FLAT)/test/slow_tree/func.sdc
	$(call flat_run,$(FLAT)/test/slow_tree/func_slow.log,$(call flat_env,$(FLAT)/test/slow_tree,func,slow,\
	  $(PARTITION_INSTANCES),$(FLAT)/test/slow_tree/func.sdc))
	$(call expect_failure,$(FLAT)/test/slow_tree/func_slow.txt,clock level u_column1)

# Utilization of each routed level, and the partition's at synthesis
# against its floorplan
# $(call utilization,LEVEL,REPORT,SOURCE VARIABLES)
define utilization
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@echo "check: utilization $(2)"
	@FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/func.sdc FLOW_SETUP=flow/$(1)/setup.tcl \
	  UTIL_REPORT=$(2) $(3) $(LAYOUT) checks/utilization.tcl > $(basename $(2)).log 2>&1 || \
	  { tail -20 $(basename $(2)).log; echo "check: $(2) did not finish"; exit 1; }
endef

COLUMN_LAYOUT_DEF ?= $(COLUMN)/final.def
TOP_LAYOUT_DEF ?= $(TOP_LAYOUT).def

$(FLAT)/utilization_mvc_column.txt: $(COLUMN_LAYOUT_DEF) checks/utilization.tcl flow/mvc_column/setup.tcl
	$(call utilization,mvc_column,$@,UTIL_DEF=$(COLUMN_LAYOUT_DEF))

$(FLAT)/utilization_mvc_top.txt: $(TOP_LAYOUT_DEF) $(COLUMN_VIEWS) checks/utilization.tcl flow/mvc_top/setup.tcl
	$(call utilization,mvc_top,$@,UTIL_DEF=$(TOP_LAYOUT_DEF))

$(FLAT)/utilization_mvc_column_start.txt: $(COLUMN)/synth.v checks/utilization.tcl flow/mvc_column/setup.tcl
	$(call utilization,mvc_column,$@,UTIL_NETLIST=$(COLUMN)/synth.v UTIL_RANGE='$(COLUMN_START_UTILIZATION)')

UTILIZATION_REPORTS := $(FLAT)/utilization_mvc_column_start.txt $(FLAT)/utilization_mvc_column.txt \
  $(FLAT)/utilization_mvc_top.txt

check-utilization: $(UTILIZATION_REPORTS)
	@failed=0; \
	for report in $(UTILIZATION_REPORTS); do \
	  cat $$report; \
	  grep -q "^verdict PASS" $$report || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "check: utilization FAIL"; exit 1; fi; \
	echo "check: utilization PASS"

# The partition's layout with the upper half of its rows taken away
test-check-utilization: $(COLUMN)/final.def checks/utilization.tcl flow/mvc_column/setup.tcl
	@mkdir -p $(FLAT)/test
	@awk '/^DIEAREA/ { half = $$8 / 2 } !($$1 == "ROW" && $$5 >= half)' $(COLUMN)/final.def \
	  > $(FLAT)/test/shrunk_core.def
	$(call utilization,mvc_column,$(FLAT)/test/utilization_shrunk_core.txt,UTIL_DEF=$(FLAT)/test/shrunk_core.def)
	$(call expect_failure,$(FLAT)/test/utilization_shrunk_core.txt,utilization)
