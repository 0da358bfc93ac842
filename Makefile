# Dartmouthine-MVC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include tools/sim.mk
include checks/gatesim.mk checks/power.mk checks/hierarchy.mk
include checks/eco.mk
include checks/raster.mk
-include model/model.mk

SIGNOFF_JOBS ?= 5
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test unit bench-column bench-top early-column early-top signoff signoff-column signoff-top

# The checks that run on every landing (see README). The top's early check
# reads the top's netlist, which needs only the placed partition's views.
test: unit bench-column bench-top ci-place test-check-floorplan early-column
	$(MAKE) early-top check-top-floorplan test-check-channel ABSTRACT_FROM=place

unit:
	tests/unit/run.sh

# Lock, design description, bench and mutants of each level
bench-column:
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/column_bench

bench-top:
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/top_bench

# Constraints and taps before routing: the placed partition, the top's netlist
early-column: $(COLUMN)/place.odb
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS) --early $(COLUMN)/place.def \
	  --out $(SIGNOFF_OUT)/column_early

early-top: $(TOP)/synth.v $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS) --early $(TOP)/synth.v \
	  --out $(SIGNOFF_OUT)/top_early

# Both levels of the frozen and the ECO design to GDS, their four whole
# sign-off runs, then the project's own checks on both designs, which read
# the runs' layouts, parasitics and currents, with their bad inputs.
# Every part runs even when one before it fails, and the target fails if
# any part did.
signoff:
	@status=0; \
	$(MAKE) gds-top eco-top synth-eco || status=1; \
	$(MAKE) -j 2 signoff-frozen signoff-eco || status=1; \
	$(MAKE) -k own-checks own-checks-eco test-own-checks || status=1; \
	exit $$status

# The frozen and the ECO design each sign off the partition first, because
# the top's levels check reads the partition's run. Both are built before.
.PHONY: signoff-frozen signoff-eco signoff-column-eco signoff-top-eco
signoff-frozen:
	@status=0; $(MAKE) signoff-column || status=1; $(MAKE) signoff-top || status=1; exit $$status

signoff-eco:
	@status=0; $(MAKE) signoff-column-eco || status=1; $(MAKE) signoff-top-eco || status=1; exit $$status

signoff-column: $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS)

signoff-column-eco: $(COLUMN_ECO)/final.gds $(COLUMN_ECO_VIEWS) $(COLUMN_ECO)/synth.v
	signoff run signoff/mvc_column_eco.toml -j $(SIGNOFF_JOBS)

signoff-top-eco: $(TOP_ECO)/final.gds $(TOP_ECO)/synth.v $(COLUMN_ECO)/final.gds $(COLUMN_ECO_VIEWS)
	signoff run signoff/mvc_top_eco.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/final.gds $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS)

# The project's own checks of both layouts, each with its bad inputs
.PHONY: own-checks own-checks-eco test-own-checks
own-checks: check-gatesim check-flat-timing check-utilization check-current-density-column \
  check-current-density-top

# The same checks on the ECO layouts and their sign-off runs, and the ECO's
# own targets: banned cells, cells kept in place, macros, pins and outline
ECO_SIGNOFF_COLUMN := $(SIGNOFF_OUT)/mvc_column_eco
ECO_SIGNOFF_TOP := $(SIGNOFF_OUT)/mvc_top_eco
own-checks-eco: $(KIT_UPDATE_OK)
	@status=0; \
	$(MAKE) -k own-checks GATESIM_OUT=$(BUILD)/checks/gatesim_eco FLAT=$(BUILD)/checks/flat_eco \
	  EM_OUT=$(BUILD)/checks/em_eco COLUMN_NETLIST=$(COLUMN_ECO)/final.v TOP_NETLIST=$(TOP_ECO)/final.v \
	  COLUMN_IR=$(ECO_SIGNOFF_COLUMN)/ir TOP_IR=$(ECO_SIGNOFF_TOP)/ir \
	  COLUMN_SIGNOFF=$(ECO_SIGNOFF_COLUMN) TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) \
	  COLUMN_LAYOUT_DEF=$(COLUMN_ECO)/final.def TOP_LAYOUT_DEF=$(TOP_ECO)/final.def || status=1; \
	$(MAKE) check-eco-changes-column check-eco-changes-top check-register-cones || status=1; \
	exit $$status

test-own-checks: test-check-scan test-check-xstate test-check-flat-timing test-check-utilization \
  test-check-current-density test-check-kit-update test-check-eco-changes test-check-register-cones

# Hand-off views of the frozen and the ECO databases of both levels: GDS,
# netlist, SPEF of each corner, constraints by mode, the partition's abstract
# on its kit, and each level's list of changed instances
HANDOFF := $(BUILD)/handoff
CORNER_FACTORS := slow:1.12 typ:1.0 fast:0.88
HANDOFF_CORNERS := slow typ fast

# $(call handoff_level,VARIANT,LEVEL,GDS,NETLIST,NOMINAL SPEF,VIEWS FOLDER)
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(5) flow/lib/spef_corner.py
	@mkdir -p $$(@D)
	python3 flow/lib/spef_corner.py $$< $$(patsubst $$*:%,%,$$(filter $$*:%,$$(CORNER_FACTORS))) $$@

$(HANDOFF)/$(1)/$(2)/%.sdc: constraints/$(2)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/%.tcl: constraints/$(2)/%.tcl
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_$(2)_HANDOFF := $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef) $(notdir $(wildcard constraints/$(2)/*)))
ifneq ($(6),)
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(6)/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(6)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_$(2)_HANDOFF += $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib))
endif
endef

$(eval $(call handoff_level,frozen,mvc_column,$(COLUMN)/final.gds,$(COLUMN)/final.v,$(COLUMN)/final.spef,$(COLUMN)))
$(eval $(call handoff_level,frozen,mvc_top,$(TOP)/final.gds,$(TOP_LAYOUT).v,$(TOP_LAYOUT).spef,))
$(eval $(call handoff_level,eco,mvc_column,$(COLUMN_ECO)/final.gds,$(COLUMN_ECO)/final.v,$(COLUMN_ECO)/final.spef,$(COLUMN_ECO)))
$(eval $(call handoff_level,eco,mvc_top,$(TOP_ECO)/final.gds,$(TOP_ECO)/final.v,$(TOP_ECO)/final.spef,))

# Changed instances of each level, from the frozen and the ECO DEF
$(HANDOFF)/eco/%/changes.csv: $(BUILD)/eco_changes/%/changes.csv
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/eco_changes/mvc_column/changes.csv: $(COLUMN)/final.def $(COLUMN_ECO)/final.def checks/eco_changes.py \
  checks/eco_changes_table.py $(KIT_UPDATE)/banned_cells.txt
	$(call eco_changes,$(COLUMN)/final.def,$(COLUMN_ECO)/final.def,$(KIT_UPDATE)/banned_cells.txt,$(@D))

$(BUILD)/eco_changes/mvc_top/changes.csv: $(TOP_LAYOUT).def $(TOP_ECO)/final.def checks/eco_changes.py \
  checks/eco_changes_table.py $(KIT_UPDATE)/banned_cells.txt
	$(call eco_changes,$(TOP_LAYOUT).def,$(TOP_ECO)/final.def,$(KIT_UPDATE)/banned_cells.txt,$(@D))

# Registers that sign-off's rtl check reports as differing in the ECO top,
# and those that it leaves undecided, proved equal by their next-state logic
# to the frozen top, which that check proves equal to the RTL with no point
# left open: the ECO layout's netlist (the one that the rtl
# check compares) against the frozen layout's, and the ECO synthesis
# against the frozen synthesis
REGISTER_CONES = python3 checks/register_cones.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_RTL_POINTS ?= $(ECO_SIGNOFF_TOP)/rtl/points.txt
.PHONY: check-register-cones test-check-register-cones
check-register-cones: $(TOP)/synth.v $(TOP_ECO)/synth.v
	@test -f $(ECO_RTL_POINTS) || { echo "register cones: $(ECO_RTL_POINTS) is missing"; exit 1; }
	@if grep -q "^differs registers " $(ECO_RTL_POINTS); then \
	  echo "register cones: ECO layout against the frozen layout"; \
	  $(REGISTER_CONES) --frozen $(SIGNOFF_OUT)/mvc_top/layout/final.v --eco $(TOP_ECO)/final.v --points $(ECO_RTL_POINTS) \
	    || status=1; \
	  echo "register cones: ECO synthesis against the frozen synthesis"; \
	  $(REGISTER_CONES) --frozen $(TOP)/synth.v --eco $(TOP_ECO)/synth.v --points $(ECO_RTL_POINTS) || status=1; \
	  exit $${status:-0}; \
	else echo "register cones: sign-off's rtl check lists no register that differs, so none is proved here"; fi

test-check-register-cones: $(TOP_ECO)/final.v $(TOP)/synth.v $(TOP_ECO)/synth.v
	@mkdir -p $(BUILD)/checks/register_cones
	python3 tests/cases/register_cones/make_bad.py $(TOP_ECO)/final.v 'u_sched.blank[0]' $(BUILD)/checks/register_cones/bad.v
	@if $(REGISTER_CONES) --frozen $(SIGNOFF_OUT)/mvc_top/layout/final.v --eco $(BUILD)/checks/register_cones/bad.v \
	  'u_sched.blank[0]' > $(BUILD)/checks/register_cones/bad.log 2>&1; then \
	  echo "register cones: the bad netlist passed"; exit 1; fi
	@grep "FAIL u_sched.blank\[0\]: .*next state differs" $(BUILD)/checks/register_cones/bad.log
	python3 tests/cases/register_cones/make_bad.py $(TOP_ECO)/synth.v 'u_sched.blank[0]' \
	  $(BUILD)/checks/register_cones/bad_reset.v RESET_B
	@if $(REGISTER_CONES) --frozen $(TOP)/synth.v --eco $(BUILD)/checks/register_cones/bad_reset.v \
	  'u_sched.blank[0]' > $(BUILD)/checks/register_cones/bad_reset.log 2>&1; then \
	  echo "register cones: the bad reset passed"; exit 1; fi
	@grep "FAIL u_sched.blank\[0\]: .*RESET_B differs" $(BUILD)/checks/register_cones/bad_reset.log
	@$(REGISTER_CONES) --frozen $(SIGNOFF_OUT)/mvc_top/layout/final.v --eco $(TOP_ECO)/final.v 'u_sched.blank[0]'
	@$(REGISTER_CONES) --frozen $(TOP)/synth.v --eco $(TOP_ECO)/synth.v 'u_sched.blank[0]'
	@echo "register cones: a buffer for an inverter and a swapped reset multiplexer fail, and the ECO netlists pass"

# Copies of the lists for the documents, with their tables
.PHONY: eco-lists
eco-lists: doc/eco/mvc_column_changes.csv doc/eco/mvc_top_changes.csv doc/eco/changes.rst

doc/eco/%_changes.csv: $(BUILD)/eco_changes/%/changes.csv
	@mkdir -p $(@D)
	cp $< $@

doc/eco/changes.rst: $(BUILD)/eco_changes/mvc_column/changes.csv $(BUILD)/eco_changes/mvc_top/changes.csv
	@mkdir -p $(@D)
	{ echo "Changed instances of the ECO"; echo "============================"; echo; \
	  echo ".. Written by make eco-lists from the lists that checks/eco_changes.py made."; echo; \
	  for level in mvc_column mvc_top; do \
	    echo "$$level"; echo "$$level" | sed 's/./-/g'; echo; \
	    cat $(BUILD)/eco_changes/$$level/changes.rst; echo; done; } > $@

.PHONY: handoff check-eco-changes-column check-eco-changes-top
check-eco-changes-column: $(BUILD)/eco_changes/mvc_column/changes.csv
check-eco-changes-top: $(BUILD)/eco_changes/mvc_top/changes.csv

handoff: $(frozen_mvc_column_HANDOFF) $(frozen_mvc_top_HANDOFF) $(eco_mvc_column_HANDOFF) $(eco_mvc_top_HANDOFF) \
  $(HANDOFF)/eco/mvc_column/changes.csv $(HANDOFF)/eco/mvc_top/changes.csv
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

$(COLUMN)/final.v $(COLUMN)/final.spef: $(COLUMN)/final.def ;
