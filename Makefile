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

# Whole sign-off of each level, the partition first, because the top's
# levels check reads the partition's run. Then the project's own checks,
# which read both runs' layouts, parasitics and currents.
# Every part runs even when one before it fails, and the target fails if
# any part did.
signoff:
	@status=0; \
	$(MAKE) signoff-column || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-checks test-own-checks || status=1; \
	exit $$status

signoff-column: $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/final.gds $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS)

# The project's own checks of both layouts, each with its bad inputs
.PHONY: own-checks test-own-checks
own-checks: check-gatesim check-flat-timing check-utilization check-current-density-column \
  check-current-density-top

test-own-checks: test-check-scan test-check-xstate test-check-flat-timing test-check-utilization \
  test-check-current-density

# Hand-off views of both levels: GDS, netlist, parasitics and constraints,
# and the partition's abstract
HANDOFF := $(BUILD)/handoff
COLUMN_HANDOFF := $(addprefix $(HANDOFF)/mvc_column/,mvc_column.gds mvc_column.v mvc_column.spef \
  mvc_column.lef mvc_column_slow.lib mvc_column_typ.lib mvc_column_fast.lib func.sdc shift.sdc environment.tcl)
TOP_HANDOFF := $(addprefix $(HANDOFF)/mvc_top/,mvc_top.gds mvc_top.v mvc_top.spef func.sdc shift.sdc environment.tcl crossings.tcl)

.PHONY: handoff
handoff: $(COLUMN_HANDOFF) $(TOP_HANDOFF)
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

$(filter %.sdc %.tcl,$(COLUMN_HANDOFF)): $(HANDOFF)/mvc_column/%: constraints/mvc_column/%
	@mkdir -p $(@D)
	cp $< $@

$(filter %.sdc %.tcl,$(TOP_HANDOFF)): $(HANDOFF)/mvc_top/%: constraints/mvc_top/%
	@mkdir -p $(@D)
	cp $< $@

$(filter %.lef %.lib,$(COLUMN_HANDOFF)): $(HANDOFF)/mvc_column/%: $(COLUMN)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mvc_column/mvc_column.%: $(COLUMN)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mvc_top/mvc_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mvc_top/mvc_top.%: $(TOP_LAYOUT).%
	@mkdir -p $(@D)
	cp $< $@

$(COLUMN)/final.v $(COLUMN)/final.spef: $(COLUMN)/final.def ;
