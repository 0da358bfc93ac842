# Dartmouthine-MVC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
-include model/model.mk

SIGNOFF_JOBS ?= 5
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test unit bench-column bench-top early-column early-top signoff signoff-column signoff-top

# The checks that run on every landing (see README). The top's early check
# reads the top's netlist, which needs only the placed partition's views.
test: unit bench-column bench-top ci-place test-check-floorplan early-column
	$(MAKE) early-top ABSTRACT_FROM=place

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
