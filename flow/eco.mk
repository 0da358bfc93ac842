# Kit-update ECO of both levels, each on a copy of its frozen database.
# Included at the end of flow/flow.mk, after the updated kit's targets.

COLUMN_ECO := $(BUILD)/mvc_column_eco
TOP_ECO := $(BUILD)/mvc_top_eco
COLUMN_ECO_ROUNDS := 2
TOP_ECO_ROUNDS := 5
KIT_LIB_DIR := $(KIT_UPDATE_PLATFORM)/lib
KIT_LEFS_ECO := $(KIT_UPDATE_PLATFORM)/lef/sg13g2_tech.lef $(filter-out %tech.lef,$(KIT_LEFS))
ECO_SLOW_LIBS := $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib
COLUMN_ECO_VIEWS := $(COLUMN_ECO)/mvc_column.lef $(COLUMN_ECO)/mvc_column_slow.lib \
  $(COLUMN_ECO)/mvc_column_typ.lib $(COLUMN_ECO)/mvc_column_fast.lib
ECO_ENV = FLOW_KIT=$(KIT_UPDATE_PLATFORM) ECO_BANNED=$(KIT_UPDATE)/banned_cells.txt

.PHONY: eco-column eco-top synth-eco

# Synthesis of the frozen RTL on the updated kit, which the ECO layouts are
# proved equal to at sign-off, since the frozen netlists hold banned cells
$(COLUMN_ECO)/synth.hash: $(RTL) $(COLUMN_SDC) tools/synth.tcl $(KIT_UPDATE_OK) $(KIT_UPDATE_VIEWS) FORCE
	$(call hash,$(filter-out FORCE,$^) $(ECO_SLOW_LIBS),$(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(COLUMN_ECO)/synth.v: $(COLUMN_ECO)/synth.hash
	$(call stage,$(COLUMN_ECO)/synth.log,$(SYNTH_ENV) SYNTH_TOP=mvc_column SYNTH_OUT=$(COLUMN_ECO) \
	  SYNTH_SDC=$(COLUMN_SDC) SYNTH_LIBS='$(ECO_SLOW_LIBS)' \
	  SYNTH_LEFS='$(filter-out %tech.lef,$(KIT_LEFS))' SYNTH_BLACKBOXES= SYNTH_KEEP= $(SYNTH))

$(TOP_ECO)/synth.hash: $(RTL) $(TOP_SDC) tools/synth.tcl $(KIT_UPDATE_OK) $(KIT_UPDATE_VIEWS) $(COLUMN_ECO)/mvc_column_slow.lib \
  $(COLUMN_ECO)/mvc_column.lef FORCE
	$(call hash,$(filter-out FORCE,$^) $(ECO_SLOW_LIBS),$(SYNTH_DONT_USE) $(TOP_UNITS) $(TOOL_VERSIONS))

$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.hash
	$(call stage,$(TOP_ECO)/synth.log,$(SYNTH_ENV) SYNTH_TOP=mvc_top SYNTH_OUT=$(TOP_ECO) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS='$(ECO_SLOW_LIBS) $(COLUMN_ECO)/mvc_column_slow.lib' \
	  SYNTH_LEFS='$(filter-out %tech.lef,$(KIT_LEFS)) $(COLUMN_ECO)/mvc_column.lef' \
	  SYNTH_BLACKBOXES=mvc_column SYNTH_KEEP='$(TOP_UNITS)' $(SYNTH))

synth-eco: $(COLUMN_ECO)/synth.v $(TOP_ECO)/synth.v

# ECO stages of one level:
# $(call eco_stages,ECO BUILD,BLOCK,FROZEN DEF,SDC,EXTRA INPUTS,EXTRA GDS,EXTRA ENV,ROUNDS)
# The plan times the frozen layout on the updated parasitics; each round
# edits, repairs and routes again; final fills and extracts.
define eco_stages
$(1)/plan.hash: $(3) $(basename $(3)).odb $(4) $(KIT_UPDATE_OK) $(KIT_UPDATE_VIEWS) flow/lib/common.tcl flow/lib/eco.tcl flow/lib/regions.tcl \
  flow/lib/spef_corner.py flow/$(2)/setup.tcl flow/$(2)/clock.tcl flow/$(2)/eco.tcl $(5) FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

$(1)/plan.tcl: $(1)/plan.hash
	$$(call stage,$(1)/plan.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=plan $$(ECO_ENV) $(7) \
	  $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/round1.odb: $(1)/plan.tcl
	$$(call stage,$(1)/round1.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=round ECO_ROUND=1 \
	  $$(ECO_ENV) $(7) $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/round2.odb: $(1)/round1.odb
	$$(call stage,$(1)/round2.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=round ECO_ROUND=2 \
	  $$(ECO_ENV) $(7) $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/round3.odb: $(1)/round2.odb
	$$(call stage,$(1)/round3.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=round ECO_ROUND=3 \
	  $$(ECO_ENV) $(7) $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/round4.odb: $(1)/round3.odb
	$$(call stage,$(1)/round4.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=round ECO_ROUND=4 \
	  $$(ECO_ENV) $(7) $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/round5.odb: $(1)/round4.odb
	$$(call stage,$(1)/round5.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=round ECO_ROUND=5 \
	  $$(ECO_ENV) $(7) $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/final.def: $(1)/round$(8).odb
	$$(call stage,$(1)/final.log,FLOW_BUILD=$(1) FLOW_SDC=$(4) ECO_FROZEN=$(3) ECO_STAGE=final \
	  ECO_ROUND=$(8) $$(ECO_ENV) $(7) $$(LAYOUT) flow/$(2)/eco.tcl)

$(1)/final.v $(1)/final_slow.spef $(1)/final_fast.spef: $(1)/final.def ;

$(1)/final.gds: $(1)/final.def flow/lib/gds.py $(6)
	$$(call stage,$(1)/gds.log,GDS_LEFS='$$(KIT_LEFS_ECO) $(5)' GDS_CELLS='$$(KIT_GDS) $(6)' \
	  GDS_MAP=$$(PLATFORM)/sg13g2.map GDS_DEF=$(1)/final.def GDS_OUT=$$@ $$(GDS_MERGE) flow/lib/gds.py)
endef

$(eval $(call eco_stages,$(COLUMN_ECO),mvc_column,$(COLUMN)/final.def,$(COLUMN_SDC),,,,$(COLUMN_ECO_ROUNDS)))
$(eval $(call eco_stages,$(TOP_ECO),mvc_top,$(TOP_LAYOUT).def,$(TOP_SDC),$(COLUMN_ECO_VIEWS),$(COLUMN_ECO)/final.gds,ECO_PARTITION=$(COLUMN_ECO),$(TOP_ECO_ROUNDS)))

# The ECO partition's abstract on the updated kit, one view a session
$(COLUMN_ECO)/mvc_column.lef: $(COLUMN_ECO)/final.def
	$(call stage,$(COLUMN_ECO)/abstract_lef.log,FLOW_BUILD=$(COLUMN_ECO) FLOW_SDC=$(COLUMN_SDC) \
	  ECO_FROZEN=$(COLUMN)/final.def ECO_STAGE=abstract FLOW_VIEW=lef TIMING_VIEWS=1 $(ECO_ENV) \
	  $(LAYOUT) flow/mvc_column/eco.tcl)

$(COLUMN_ECO)/mvc_column_%.lib: $(COLUMN_ECO)/final.def
	$(call stage,$(COLUMN_ECO)/abstract_$*.log,FLOW_BUILD=$(COLUMN_ECO) FLOW_SDC=$(COLUMN_SDC) \
	  ECO_FROZEN=$(COLUMN)/final.def ECO_STAGE=abstract FLOW_VIEW=$* TIMING_VIEWS=1 $(ECO_ENV) \
	  $(LAYOUT) flow/mvc_column/eco.tcl)

eco-column: $(COLUMN_ECO)/final.gds $(COLUMN_ECO_VIEWS)
eco-top: $(TOP_ECO)/final.gds
