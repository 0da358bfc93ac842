# The metal revision's RTL and bench: copies of rtl/ and tb/ with the
# patches of eco/error_clear applied. Include after flow/flow.mk.

ECO_CLEAR := $(BUILD)/eco/error_clear

.PHONY: eco-clear-sources bench-eco-clear

# Made afresh every time, so that the copies follow rtl/, tb/ and the patches
eco-clear-sources:
	rm -rf $(ECO_CLEAR)
	mkdir -p $(ECO_CLEAR)
	cp -r rtl tb $(ECO_CLEAR)/
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_CLEAR) < eco/error_clear/rtl.patch
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_CLEAR) < eco/error_clear/tb.patch

# Lock, design and bench of the revision on its patched RTL
bench-eco-clear: eco-clear-sources $(KIT_UPDATE_OK)
	signoff run signoff/mvc_top_metal_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/top_metal_eco_bench
