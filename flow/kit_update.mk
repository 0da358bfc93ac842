# Updated kit for the ECO. Included at the end of flow/flow.mk.
# An ECO target reads $(KIT_UPDATE_PLATFORM) in place of $(PLATFORM).

PYTHON ?= /usr/bin/python3
KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_PLATFORM := $(KIT_UPDATE)/platform
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_UPDATE_FILES := $(foreach corner,$(KIT_CORNERS),lib/sg13g2_stdcell_$(corner).lib) \
  lef/sg13g2_tech.lef rcx_patterns.rules setRC.tcl
KIT_UPDATE_VIEWS := $(addprefix $(KIT_UPDATE_PLATFORM)/,$(KIT_UPDATE_FILES))

.PHONY: kit-update

# The platform folder links every other file of the kit, so the listing of
# the kit counts too.
$(KIT_UPDATE)/kit.hash: flow/lib/kit_update.py $(addprefix $(PLATFORM)/,$(KIT_UPDATE_FILES)) FORCE
	$(call hash,$(filter-out FORCE,$^),$(notdir $(wildcard $(PLATFORM)/* $(PLATFORM)/*/*)))

$(KIT_UPDATE)/banned_cells.txt: $(KIT_UPDATE)/kit.hash
	$(call stage,$(KIT_UPDATE)/kit_update.log,$(PYTHON) flow/lib/kit_update.py --kit $(PLATFORM) --out $(KIT_UPDATE))
	@cat $(KIT_UPDATE)/kit_update.log

$(KIT_UPDATE_VIEWS): $(KIT_UPDATE)/banned_cells.txt ;

kit-update: $(KIT_UPDATE)/banned_cells.txt
