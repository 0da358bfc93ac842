# The ECO layout of one level against its frozen layout: the list of changed
# instances, the share of standard cells kept in place, macros, outline, pins
# and banned cells. Include after flow/flow.mk.

ECO_CHANGES_OUT := $(BUILD)/eco_changes
ECO_CHANGES := python3 checks/eco_changes.py
ECO_CASES := tests/cases/eco_changes

# $(call eco_changes,FROZEN DEF,ECO DEF,BANNED LIST,OUT) writes OUT/changes.csv,
# OUT/summary.txt and OUT/changes.rst, and fails when a target is missed. The
# tables are written for a missed target too, but not when the check stopped.
define eco_changes
	@mkdir -p $(strip $(4))
	status=0; $(ECO_CHANGES) --frozen $(strip $(1)) --eco $(strip $(2)) --banned $(strip $(3)) \
	  --out $(strip $(4)) || status=$$?; \
	if [ $$status -le 1 ]; then \
	  python3 checks/eco_changes_table.py $(strip $(4))/changes.csv $(strip $(4))/changes.rst || exit 1; fi; \
	exit $$status
endef

# One level, named on the command line:
#   make check-eco-changes FROZEN_DEF=... ECO_DEF=... [BANNED=...] [OUT=...]
# The DEFs are not prerequisites, so that the check never starts the flow.
FROZEN_DEF =
ECO_DEF =
BANNED = $(BUILD)/kit_update/banned_cells.txt
OUT = $(ECO_CHANGES_OUT)/check

.PHONY: check-eco-changes test-check-eco-changes

check-eco-changes:
	@test -n "$(FROZEN_DEF)" -a -n "$(ECO_DEF)" || { echo "eco_changes: give FROZEN_DEF and ECO_DEF"; exit 1; }
	$(call eco_changes,$(FROZEN_DEF),$(ECO_DEF),$(BANNED),$(OUT))

# Good and bad layouts made from a small partition DEF; the cases can also
# be made from a real layout with ECO_TEST_BASE=build/mvc_column/final.def
ECO_TEST_BASE = $(ECO_CASES)/column.def

test-check-eco-changes:
	python3 $(ECO_CASES)/run_cases.py --base $(ECO_TEST_BASE) --banned $(ECO_CASES)/banned_cells.txt \
	  --out $(ECO_CHANGES_OUT)/test
	@mkdir -p $(ECO_CHANGES_OUT)/test/table
	@printf 'instance,change,cell_before,cell_after\nu_one,renamed,sg13g2_buf_1,sg13g2_buf_1\n' > $(ECO_CHANGES_OUT)/test/table/unknown.csv
	@if python3 checks/eco_changes_table.py $(ECO_CHANGES_OUT)/test/table/unknown.csv \
	  $(ECO_CHANGES_OUT)/test/table/unknown.rst > $(ECO_CHANGES_OUT)/test/table/unknown.log 2>&1; then \
	  echo "eco_changes: the table took an unknown change"; exit 1; fi
	@grep "unknown change" $(ECO_CHANGES_OUT)/test/table/unknown.log
	python3 checks/eco_changes_table.py $(ECO_CHANGES_OUT)/test/edits/check/changes.csv \
	  $(ECO_CHANGES_OUT)/test/table/edits.rst
