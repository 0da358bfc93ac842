# Flow targets: synthesis, floorplan, placement, abstract, checks and pictures.
# A stage reruns when the content of its inputs changes: each stage depends
# on a hash file that is rewritten only when the hash of its inputs moves.

include tools/tools.mk

BUILD ?= build

# Kits: make kit-update derives the updated kit from the installed one, and
# every stage from synthesis on reads the updated kit. Each stage's hash
# takes in the kit's check, so the kit is built and checked first. The
# layout scripts find the kit by FLOW_PLATFORM.
INSTALLED_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/kit_update.mk
PLATFORM := $(KIT_UPDATE_PLATFORM)
export FLOW_PLATFORM := $(PLATFORM)

SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
RTL := $(sort $(wildcard rtl/*.sv))
KIT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(SRAM).gds

KIT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/$(SRAM).lef
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib

# Cells that synthesis must not use: clock gates and scan flops come by
# instance and by the scan step, and the rest are fillers, delays, latches,
# three-state drivers and the kit's own exclusions.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
  sg13g2_fill* sg13g2_decap*

COLUMN := $(BUILD)/mvc_column
TOP := $(BUILD)/mvc_top
COLUMN_SDC := constraints/mvc_column/func.sdc
TOP_SDC := constraints/mvc_top/func.sdc
COLUMN_SHIFT_SDC := constraints/mvc_column/shift.sdc
TOP_SHIFT_SDC := constraints/mvc_top/shift.sdc
TOP_UNITS := mvc_sched mvc_axi mvc_comp mvc_ofifo mvc_timing mvc_regs
BAND_UNITS := u_regs u_comp u_sched u_axi u_ofifo u_timing
COLUMN_VIEWS := $(COLUMN)/mvc_column.lef $(COLUMN)/mvc_column_slow.lib \
  $(COLUMN)/mvc_column_typ.lib $(COLUMN)/mvc_column_fast.lib

# $(call hash,FILES,WORDS) rewrites $@ only when the hash moves. The new hash
# goes to a file of this shell's own, since two makes side by side (make
# signoff) may both renew the same hash.
hash = @mkdir -p $(@D); new=$@.new.$$$$; { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } \
  | sha256sum > $$new; if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# $(call stage,LOG,COMMAND) runs a stage, keeps its log and its time
define stage
	@echo "flow: $(1)"
	@start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -40 $(1); echo "flow: $(1) failed"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef

.PHONY: FORCE synth-column floorplan-column place-column abstract-column \
  synth-top floorplan-top place-top groute-column groute-top equivalence-column check-column check-top \
  cts-column cts-top route-column route-top final-column final-top closure-top gds-column gds-top \
  test-check-floorplan check-top-floorplan test-check-channel ci-place images flow-clean
FORCE:

# Synthesis
SYNTH_ENV = SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM) \
  TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_RTL='$(RTL)'

$(COLUMN)/synth.hash: $(RTL) $(COLUMN_SDC) tools/synth.tcl $(KIT_UPDATE_OK) FORCE
	$(call hash,$(filter-out FORCE,$^) $(SLOW_LIBS) $(KIT_LEFS),$(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(COLUMN)/synth.v: $(COLUMN)/synth.hash
	$(call stage,$(COLUMN)/synth.log,$(SYNTH_ENV) SYNTH_TOP=mvc_column SYNTH_OUT=$(COLUMN) \
	  SYNTH_SDC=$(COLUMN_SDC) SYNTH_LIBS='$(SLOW_LIBS)' \
	  SYNTH_LEFS='$(filter-out %tech.lef,$(KIT_LEFS))' SYNTH_BLACKBOXES= SYNTH_KEEP= $(SYNTH))

$(TOP)/synth.hash: $(RTL) $(TOP_SDC) tools/synth.tcl $(KIT_UPDATE_OK) \
  $(COLUMN)/mvc_column_slow.lib $(COLUMN)/mvc_column.lef FORCE
	$(call hash,$(filter-out FORCE,$^) $(SLOW_LIBS) $(KIT_LEFS),$(SYNTH_DONT_USE) $(TOP_UNITS) $(TOOL_VERSIONS))

$(TOP)/synth.v: $(TOP)/synth.hash
	$(call stage,$(TOP)/synth.log,$(SYNTH_ENV) SYNTH_TOP=mvc_top SYNTH_OUT=$(TOP) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS='$(SLOW_LIBS) $(COLUMN)/mvc_column_slow.lib' \
	  SYNTH_LEFS='$(filter-out %tech.lef,$(KIT_LEFS)) $(COLUMN)/mvc_column.lef' \
	  SYNTH_BLACKBOXES=mvc_column SYNTH_KEEP='$(TOP_UNITS)' $(SYNTH))

synth-column: $(COLUMN)/synth.v
synth-top: $(TOP)/synth.v

# Layout stages of one level:
# $(call layout_stages,BUILD,BLOCK,SDC,EXTRA INPUTS,EXTRA GDS,SHIFT SDC,LAST STAGE)
# The GDS is streamed from the last stage, final unless named.
define layout_stages
$(1)/floorplan.hash: $(1)/synth.v $(3) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/tracks.tcl flow/lib/scan.tcl \
  flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl flow/$(2)/pdn.tcl signoff/pins_1.0/$(2).def $(4) FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

$(1)/floorplan.odb: $(1)/floorplan.hash
	$$(call stage,$(1)/floorplan.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) $$(LAYOUT) flow/$(2)/floorplan.tcl)

$(1)/place.hash: $(1)/floorplan.odb $(3) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl \
  flow/lib/buffer_tree.tcl flow/lib/spares.tcl flow/$(2)/setup.tcl flow/$(2)/place.tcl FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

$(1)/place.odb: $(1)/place.hash
	$$(call stage,$(1)/place.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) $$(LAYOUT) flow/$(2)/place.tcl)

$(1)/cts.hash: $(1)/place.odb $(3) $(6) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/cts.tcl flow/lib/sram_clock.tcl flow/lib/far_clock.tcl flow/lib/regions.tcl \
  flow/lib/shift_hold.tcl flow/$(2)/setup.tcl flow/$(2)/clock.tcl flow/$(2)/cts.tcl FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

$(1)/cts.odb: $(1)/cts.hash
	$$(call stage,$(1)/cts.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) $$(LAYOUT) flow/$(2)/cts.tcl)
	$$(call stage,$(1)/cts_shift.log,FLOW_BUILD=$(1) FLOW_SDC=$(6) FLOW_SETUP=flow/$(2)/setup.tcl \
	  $$(LAYOUT) flow/lib/shift_hold.tcl)

$(1)/route.hash: $(1)/cts.odb $(3) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/route.tcl flow/lib/antenna.tcl flow/lib/spef_corner.py \
  flow/$(2)/setup.tcl flow/$(2)/clock.tcl flow/$(2)/route.tcl FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

$(1)/route.odb: $(1)/route.hash
	$$(call stage,$(1)/route.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) $$(LAYOUT) flow/$(2)/route.tcl)

$(1)/final.hash: $(1)/route.odb $(3) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/final.tcl \
  flow/$(2)/setup.tcl flow/$(2)/final.tcl FORCE
	$$(call hash,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

$(1)/final.def: $(1)/final.hash
	$$(call stage,$(1)/final.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) $$(LAYOUT) flow/$(2)/final.tcl)

$(1)/final.gds: $(1)/$(or $(7),final).def flow/lib/gds.py $(KIT_UPDATE_OK) $(5)
	$$(call stage,$(1)/gds.log,GDS_LEFS='$$(KIT_LEFS) $(4)' GDS_CELLS='$$(KIT_GDS) $(5)' \
	  GDS_MAP=$$(PLATFORM)/sg13g2.map GDS_DEF=$(1)/$(or $(7),final).def GDS_OUT=$$@ $$(GDS_MERGE) flow/lib/gds.py)

$(1)/groute.ok: $(1)/place.odb flow/lib/groute.tcl
	$$(call stage,$(1)/groute.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) FLOW_SETUP=flow/$(2)/setup.tcl \
	  $$(LAYOUT) flow/lib/groute.tcl)
	@touch $$@

$(1)/check.ok: $(1)/place.odb flow/check_floorplan.tcl flow/$(2)/setup.tcl
	$$(call stage,$(1)/check.log,FLOW_BUILD=$(1) FLOW_SDC=$(3) FLOW_STAGE=place \
	  FLOW_SETUP=flow/$(2)/setup.tcl $$(LAYOUT) flow/check_floorplan.tcl)
	@touch $$@
endef

$(eval $(call layout_stages,$(COLUMN),mvc_column,$(COLUMN_SDC),,,$(COLUMN_SHIFT_SDC)))
$(eval $(call layout_stages,$(TOP),mvc_top,$(TOP_SDC),$(COLUMN_VIEWS),$(COLUMN)/final.gds,$(TOP_SHIFT_SDC),closure))

# Timing closure of the top on the routed database, with the parasitics and
# the order of reading that sign-off uses. Its layout is the top's result.
TOP_LAYOUT := $(TOP)/closure

$(TOP)/closure.hash: $(TOP)/final.def $(TOP_SDC) $(KIT_UPDATE_OK) flow/lib/common.tcl flow/lib/spef_corner.py \
  flow/mvc_top/setup.tcl flow/mvc_top/clock.tcl flow/mvc_top/closure.tcl FORCE
	$(call hash,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(TOP)/closure.def: $(TOP)/closure.hash
	$(call stage,$(TOP)/closure.log,FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) $(LAYOUT) flow/mvc_top/closure.tcl)

$(TOP)/closure.v $(TOP)/closure.spef: $(TOP)/closure.def ;

floorplan-column: $(COLUMN)/floorplan.odb
place-column: $(COLUMN)/place.odb
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-column: $(COLUMN)/cts.odb
cts-top: $(TOP)/cts.odb
route-column: $(COLUMN)/route.odb
route-top: $(TOP)/route.odb
final-column: $(COLUMN)/final.def
final-top: $(TOP)/final.def
closure-top: $(TOP)/closure.def
gds-column: $(COLUMN)/final.gds
gds-top: $(TOP)/final.gds
groute-column: $(COLUMN)/groute.ok
groute-top: $(TOP)/groute.ok
check-column: $(COLUMN)/check.ok
check-top: $(TOP)/check.ok

# Abstract of the partition for the top: LEF, and a timing view per corner,
# each written in a session of its own from the constraints without their
# drivers. The top is built on the routed partition. ABSTRACT_FROM=place
# gives the top's synthesis views of the placed partition instead, which
# is quicker and serves the checks before layout.
ABSTRACT_FROM ?= final
ABSTRACT_DB := $(if $(filter place,$(ABSTRACT_FROM)),$(COLUMN)/place.odb,$(COLUMN)/final.def)

$(COLUMN)/abstract.hash: $(ABSTRACT_DB) $(COLUMN_SDC) $(KIT_UPDATE_OK) flow/mvc_column/abstract.tcl FORCE
	$(call hash,$(filter-out FORCE,$^) $(COLUMN)/$(ABSTRACT_FROM).odb,$(ABSTRACT_FROM) $(TOOL_VERSIONS))

$(COLUMN)/mvc_column.lef: $(COLUMN)/abstract.hash
	$(call stage,$(COLUMN)/abstract_lef.log,FLOW_BUILD=$(COLUMN) FLOW_SDC=$(COLUMN_SDC) \
	  FLOW_VIEW=lef FLOW_ABSTRACT_FROM=$(ABSTRACT_FROM) TIMING_VIEWS=1 $(LAYOUT) flow/mvc_column/abstract.tcl)

$(COLUMN)/mvc_column_%.lib: $(COLUMN)/abstract.hash
	$(call stage,$(COLUMN)/abstract_$*.log,FLOW_BUILD=$(COLUMN) FLOW_SDC=$(COLUMN_SDC) \
	  FLOW_VIEW=$* FLOW_ABSTRACT_FROM=$(ABSTRACT_FROM) TIMING_VIEWS=1 $(LAYOUT) flow/mvc_column/abstract.tcl)

abstract-column: $(COLUMN_VIEWS)

# Equivalence of the placed partition with the RTL
$(COLUMN)/equivalence.ok: $(COLUMN)/place.odb tools/equivalence.sh
	$(call stage,$(COLUMN)/equivalence.log,EQUIV_RTL='$(RTL)' EQUIV_LIBS='$(SLOW_LIBS)' \
	  EQUIV_CLOCKS=clk_core EQUIV_HINTS=$(COLUMN)/stages EQUIV_CONSTANTS=scan_en=0 \
	  EQUIV_REMOVE=scan_out $(EQUIV) mvc_column $(COLUMN)/place.v $(COLUMN)/equivalence)
	@touch $@

equivalence-column: $(COLUMN)/equivalence.ok

# The floorplan check must reject a rotated SRAM
test-check-floorplan: $(COLUMN)/place.odb
	$(call stage,$(COLUMN)/test_check.log,FLOW_BUILD=$(COLUMN) FLOW_SDC=$(COLUMN_SDC) \
	  $(LAYOUT) tests/cases/rotated_sram/make_bad.tcl)
	@if FLOW_BUILD=$(COLUMN) FLOW_SDC=$(COLUMN_SDC) FLOW_STAGE=rotated_sram FLOW_SETUP=flow/mvc_column/setup.tcl \
	  $(LAYOUT) flow/check_floorplan.tcl > $(COLUMN)/test_check_bad.log 2>&1; \
	  then echo "flow: the check passed a rotated SRAM"; exit 1; \
	  else grep "CHECK FAIL" $(COLUMN)/test_check_bad.log; echo "flow: the check rejects a rotated SRAM"; fi

# The top's floorplan check, which holds its channels to the plan's width,
# and must reject a channel one site too wide
$(TOP)/check_floorplan.ok: $(TOP)/floorplan.odb flow/check_floorplan.tcl flow/mvc_top/setup.tcl
	$(call stage,$(TOP)/check_floorplan.log,FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_STAGE=floorplan \
	  FLOW_SETUP=flow/mvc_top/setup.tcl $(LAYOUT) flow/check_floorplan.tcl)
	@touch $@

check-top-floorplan: $(TOP)/check_floorplan.ok

test-check-channel: $(TOP)/floorplan.odb
	$(call stage,$(TOP)/test_channel.log,FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) \
	  $(LAYOUT) tests/cases/wide_channel/make_bad.tcl)
	@if FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_STAGE=floorplan_wide_channel FLOW_SETUP=flow/mvc_top/setup.tcl \
	  $(LAYOUT) flow/check_floorplan.tcl > $(TOP)/test_channel_bad.log 2>&1; \
	  then echo "flow: the check passed a channel of 30.24 um"; exit 1; \
	  elif grep "CHECK FAIL channels" $(TOP)/test_channel_bad.log; then echo "flow: the check rejects a wide channel"; \
	  else tail -5 $(TOP)/test_channel_bad.log; echo "flow: the check failed for another reason"; exit 1; fi

# Partition through global placement, its floorplan check and equivalence
ci-place: $(COLUMN)/place.odb $(COLUMN)/check.ok $(COLUMN)/equivalence.ok

# Pictures of both placed levels
doc/img/mvc_column_place.png: $(COLUMN)/place.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	$(call stage,$(COLUMN)/image.log,IMAGE_LEFS='$(KIT_LEFS)' IMAGE_DEF=$(COLUMN)/place.def \
	  IMAGE_PNG=$@ IMAGE_WIDTH=500 IMAGE_HIDE='Metal1 Metal2 Metal3 Metal4' $(PICTURE) flow/lib/image.tcl)

doc/img/mvc_top_place.png: $(TOP)/place.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	$(call stage,$(TOP)/image.log,IMAGE_LEFS='$(KIT_LEFS) $(COLUMN)/mvc_column.lef' \
	  IMAGE_DEF=$(TOP)/place.def IMAGE_PNG=$@ IMAGE_WIDTH=1400 \
	  IMAGE_HIDE='Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1' $(PICTURE) flow/lib/image.tcl)

# Pictures of both routed levels
doc/img/mvc_column.png: $(COLUMN)/final.def flow/lib/image.tcl
	@mkdir -p $(@D)
	$(call stage,$(COLUMN)/image_final.log,IMAGE_LEFS='$(KIT_LEFS)' IMAGE_DEF=$(COLUMN)/final.def \
	  IMAGE_PNG=$@ IMAGE_WIDTH=360 IMAGE_HIDE='Metal1 TopMetal1' $(PICTURE) flow/lib/image.tcl)

doc/img/mvc_top.png: $(TOP_LAYOUT).def flow/lib/image.tcl
	@mkdir -p $(@D)
	$(call stage,$(TOP)/image_final.log,IMAGE_LEFS='$(KIT_LEFS) $(COLUMN)/mvc_column.lef' \
	  IMAGE_DEF=$(TOP_LAYOUT).def IMAGE_PNG=$@ IMAGE_WIDTH=1000 \
	  IMAGE_HIDE='Metal1 TopMetal1 TopMetal2' $(PICTURE) flow/lib/image.tcl)

# The top's floorplan as placed: cells coloured by unit, routing hidden
doc/img/mvc_top_units.png: $(TOP_LAYOUT).def flow/lib/unit_map.py
	@mkdir -p $(@D)
	python3 flow/lib/unit_map.py $(TOP_LAYOUT).def $@ 1000 $(BAND_UNITS) -- \
	  $(filter-out %tech.lef,$(KIT_LEFS)) $(COLUMN)/mvc_column.lef

images: doc/img/mvc_column_place.png doc/img/mvc_top_place.png doc/img/mvc_column.png doc/img/mvc_top.png \
  doc/img/mvc_top_units.png

flow-clean:
	rm -rf $(COLUMN) $(TOP)
