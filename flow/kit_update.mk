# Updated kit and its check, derived from $(INSTALLED_PLATFORM). Included by
# flow/flow.mk, whose stages read the updated kit as $(PLATFORM).

PYTHON ?= /usr/bin/python3
KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_PLATFORM := $(KIT_UPDATE)/platform
KIT_UPDATE_OK := $(KIT_UPDATE)/check.ok
KIT_UPDATE_BAD := $(BUILD)/kit_update_bad
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_UPDATE_FILES := $(foreach corner,$(KIT_CORNERS),lib/sg13g2_stdcell_$(corner).lib) \
  lef/sg13g2_tech.lef rcx_patterns.rules setRC.tcl
KIT_CHECK = $(PYTHON) checks/kit_update.py --kit $(INSTALLED_PLATFORM)

.PHONY: kit-update check-kit-update test-check-kit-update

# The platform folder links every other file of the kit, so the listing of
# the kit counts too.
$(KIT_UPDATE)/kit.hash: flow/lib/kit_update.py $(addprefix $(INSTALLED_PLATFORM)/,$(KIT_UPDATE_FILES)) FORCE
	$(call hash,$(filter-out FORCE,$^),$(notdir $(wildcard $(INSTALLED_PLATFORM)/* $(INSTALLED_PLATFORM)/*/*)))

$(KIT_UPDATE)/banned_cells.txt: $(KIT_UPDATE)/kit.hash
	$(call stage,$(KIT_UPDATE)/kit_update.log,$(PYTHON) flow/lib/kit_update.py --kit $(INSTALLED_PLATFORM) \
	  --out $(KIT_UPDATE))
	@cat $(KIT_UPDATE)/kit_update.log

# The mark of a passed check holds the kit's hash. Every stage hashes the
# mark, so a change of the kit reruns the flow from synthesis.
$(KIT_UPDATE_OK): $(KIT_UPDATE)/banned_cells.txt checks/kit_update.py
	@rm -f $@
	$(call stage,$(KIT_UPDATE)/check.log,$(KIT_CHECK) --updated $(KIT_UPDATE_PLATFORM) --banned $<)
	@grep -v '^lib/' $(KIT_UPDATE)/check.log
	@cp $(KIT_UPDATE)/kit.hash $@

kit-update: $(KIT_UPDATE)/banned_cells.txt
check-kit-update: $(KIT_UPDATE_OK)

# Wrong kits made from the good one: each must fail, and for its own reason
test-check-kit-update: $(KIT_UPDATE)/banned_cells.txt tests/cases/kit_update/make_bad.py checks/kit_update.py
	@rm -rf $(KIT_UPDATE_BAD)
	for case in kept_cell top_metal nominal_corner missing_view; do \
	  $(PYTHON) tests/cases/kit_update/make_bad.py --kit $(INSTALLED_PLATFORM) --good $(KIT_UPDATE) \
	    --case $$case --out $(KIT_UPDATE_BAD)/$$case || exit 1; \
	  ! $(KIT_CHECK) --updated $(KIT_UPDATE_BAD)/$$case/platform \
	    --banned $(KIT_UPDATE_BAD)/$$case/banned_cells.txt > $(KIT_UPDATE_BAD)/$$case.log || exit 1; \
	done
	grep 'still holds banned cell' $(KIT_UPDATE_BAD)/kept_cell.log
	grep 'TopMetal1 ratios 1.1000 to 1.1000, expected 1.0600' $(KIT_UPDATE_BAD)/top_metal.log
	grep 'rcx_patterns_max.rules: Metal1 ratios 1.1000 to 1.1000, expected 1.2320' $(KIT_UPDATE_BAD)/nominal_corner.log
	grep 'cannot read .*setRC.tcl' $(KIT_UPDATE_BAD)/missing_view.log
	@echo "kit check: rejects a kept banned cell, a top metal scaled by 10%, a slow corner with nominal rules and a missing view"
