# The top's metal revision: the error clear wired from the spare cells of
# the top's routed base, and the patched RTL synthesized as the base is for
# sign-off's equivalence check. Include after eco/error_clear/eco.mk.

METAL_ECO := $(BUILD)/mvc_top_metal_eco

.PHONY: synth-metal-eco metal-eco gds-metal-eco

# The patched copy is made afresh by eco-clear-sources, so the netlist is
# rebuilt every time it is asked for.
$(METAL_ECO)/synth.v: eco-clear-sources $(TOP)/synth.v tools/synth.tcl $(KIT_UPDATE_OK)
	$(call stage,$(METAL_ECO)/synth.log,$(SYNTH_ENV) SYNTH_RTL="$$(ls $(ECO_CLEAR)/rtl/*.sv | sort)" \
	  SYNTH_TOP=mvc_top SYNTH_OUT=$(METAL_ECO) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS='$(SLOW_LIBS) $(COLUMN)/mvc_column_slow.lib' \
	  SYNTH_LEFS='$(filter-out %tech.lef,$(KIT_LEFS)) $(COLUMN)/mvc_column.lef' \
	  SYNTH_BLACKBOXES=mvc_column SYNTH_KEEP='$(TOP_UNITS)' $(SYNTH))

$(METAL_ECO)/eco.def: $(TOP_LAYOUT).def $(TOP_SDC) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/spef_corner.py \
  flow/mvc_top/setup.tcl flow/mvc_top/clock.tcl flow/mvc_top/metal_eco.tcl
	$(call stage,$(METAL_ECO)/eco.log,FLOW_BUILD=$(METAL_ECO) FLOW_BASE=$(TOP) FLOW_SDC=$(TOP_SDC) \
	  $(LAYOUT) flow/mvc_top/metal_eco.tcl)

$(METAL_ECO)/eco.v $(METAL_ECO)/eco.spef: $(METAL_ECO)/eco.def ;

$(METAL_ECO)/final.gds: $(METAL_ECO)/eco.def flow/lib/gds.py $(KIT_UPDATE_OK) $(COLUMN)/final.gds
	$(call stage,$(METAL_ECO)/gds.log,GDS_LEFS='$(KIT_LEFS) $(COLUMN_VIEWS)' \
	  GDS_CELLS='$(KIT_GDS) $(COLUMN)/final.gds' GDS_MAP=$(PLATFORM)/sg13g2.map \
	  GDS_DEF=$(METAL_ECO)/eco.def GDS_OUT=$@ $(GDS_MERGE) flow/lib/gds.py)

synth-metal-eco: $(METAL_ECO)/synth.v
metal-eco: $(METAL_ECO)/eco.def $(METAL_ECO)/synth.v $(METAL_ECO)/final.gds
gds-metal-eco: $(METAL_ECO)/final.gds
