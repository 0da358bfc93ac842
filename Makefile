# Dartmouthine-MVC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include tools/sim.mk
include checks/gatesim.mk checks/power.mk checks/hierarchy.mk
include checks/raster.mk
include checks/power_units.mk
include eco/error_clear/eco.mk
include flow/metal_eco.mk
include tests/four_state/four_state.mk
-include model/model.mk

SIGNOFF_JOBS ?= 5
RELEASE_JOBS ?= 5
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test unit test-port-bench bench-column bench-top early-column early-top signoff signoff-column signoff-top

# The checks that run on every landing (see README). The early checks of
# the top and of its metal revision read their synthesized netlists, which
# need only the placed partition's views.
test: unit test-port-bench bench-column bench-top bench-eco-clear bench-four-state test-bench-four-state \
  ci-place test-check-floorplan early-column
	$(MAKE) early-top early-metal-eco check-top-floorplan test-check-channel ABSTRACT_FROM=place

unit:
	tests/unit/run.sh

# The partition's port bench on its deliberate faults, each of which must
# fail it with the message of the check meant for it
test-port-bench:
	tests/cases/port_bench/run.sh

# Lock, design description, bench and mutants of each level. The
# configurations name the updated kit's Liberty, so the kit comes first.
bench-column: $(KIT_UPDATE_OK)
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/column_bench

bench-top: $(KIT_UPDATE_OK)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/top_bench

# Constraints and taps before routing: the placed partition, the top's netlist
early-column: $(COLUMN)/place.odb
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS) --early $(COLUMN)/place.def \
	  --out $(SIGNOFF_OUT)/column_early

early-top: $(TOP)/synth.v $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS) --early $(TOP)/synth.v \
	  --out $(SIGNOFF_OUT)/top_early

# Both levels to GDS, their sign-off runs, then the project's own checks,
# which read the runs' layouts, parasitics and currents, with their bad
# inputs. The partition signs off first, because the top's levels check
# reads the partition's run. Every part runs even when one before it fails,
# and the target fails if any part did.
signoff:
	@status=0; \
	$(MAKE) gds-top || status=1; \
	$(MAKE) signoff-column || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) metal-eco || status=1; \
	$(MAKE) signoff-metal-eco || status=1; \
	$(MAKE) -k own-checks test-own-checks || status=1; \
	exit $$status

signoff-column: $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/final.gds $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS)

# The release bars on the layouts that make signoff built. They overwrite
# the sign-off runs' folders, and the levels checks of the top and of its
# metal revision read the partition's release run, so the partition goes
# first.
.PHONY: release release-column release-top
release:
	@status=0; \
	$(MAKE) release-column || status=1; \
	$(MAKE) release-top || status=1; \
	$(MAKE) release-metal-eco || status=1; \
	exit $$status

release-column: $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_column.toml -j $(RELEASE_JOBS) --release

release-top: $(TOP)/final.gds $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(RELEASE_JOBS) --release

# The project's own checks of both layouts, each with its bad inputs
.PHONY: own-checks test-own-checks
own-checks: check-gatesim check-flat-timing check-utilization check-current-density-column \
  check-current-density-top check-scan-metal-eco layer-diff eco-changes spare-cost

test-own-checks: test-check-scan test-check-xstate test-check-flat-timing test-check-utilization \
  test-check-current-density test-check-kit-update test-layer-diff test-eco-changes test-spare-cost

# Hand-off views of both levels: GDS, netlist, SPEF of each corner,
# constraints by mode, the scan chains and the partition's abstract
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(BUILD)/checks/handoff_sta/sdc
SCAN_CHAINS := $(BUILD)/checks/scan_chains
SCAN_CHAINS_FILES := scan_chains.csv scan_chains.txt scan_chains.rst

# $(call handoff_spef,LEVEL,CORNER) takes the parasitics that sign-off
# extracted for the corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(SIGNOFF_OUT)/$(1)/parasitics/$(filter $(2)_%,$(KIT_CORNERS)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_level,LEVEL,GDS,NETLIST,DEF,VIEWS FOLDER,SDC INPUTS[,DESIGN])
# DESIGN names the constraints and flow set-up, when they are another
# level's (the metal revision takes the top's).
# The SDC of each mode is written from the DEF that sign-off signed, with
# the port budgets resolved on sign-off's parasitics of all three corners.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(1),$(corner))))

$(HANDOFF)/$(1)/%.sdc: PNR_THREADS = 4
$(HANDOFF)/$(1)/%.sdc: constraints/$(or $(7),$(1))/%.sdc $(wildcard constraints/$(or $(7),$(1))/*.tcl) $(4) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  flow/lib/handoff_sdc.tcl flow/lib/common.tcl flow/$(or $(7),$(1))/setup.tcl $(6)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $$@"
	@FLOW_BUILD=$(patsubst %/,%,$(dir $(4))) FLOW_SETUP=flow/$(or $(7),$(1))/setup.tcl FLOW_SDC=$$< \
	  HANDOFF_DEF=$(4) HANDOFF_SPEFS='$$(filter %.spef,$$^)' HANDOFF_OUT=$(HANDOFF_LOGS)/$(1)_$$*.sdc \
	  $$(LAYOUT) flow/lib/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$$*.log; echo "handoff: $$@ failed"; exit 1; }
	mv $(HANDOFF_LOGS)/$(1)_$$*.sdc $$@

$(1)_HANDOFF := $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(addsuffix .sdc,$(HANDOFF_MODES)))
ifneq ($(5),)
$(HANDOFF)/$(1)/$(1).lef: $(5)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(5)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_HANDOFF += $(addprefix $(HANDOFF)/$(1)/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))
endif

$(HANDOFF)/$(1)/scan_chains.%: $(SCAN_CHAINS)/$(1)/scan_chains.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_HANDOFF += $(addprefix $(HANDOFF)/$(1)/,$(SCAN_CHAINS_FILES))
endef

$(eval $(call handoff_level,mvc_column,$(COLUMN)/final.gds,$(COLUMN)/final.v,$(COLUMN)/final.def,$(COLUMN),\
  $(KIT_UPDATE_OK)))
$(eval $(call handoff_level,mvc_top,$(TOP)/final.gds,$(TOP_LAYOUT).v,$(TOP_LAYOUT).def,,\
  $(KIT_UPDATE_OK) $(COLUMN_VIEWS)))
$(eval $(call handoff_level,mvc_top_metal_eco,$(METAL_ECO)/final.gds,$(METAL_ECO)/eco.v,$(METAL_ECO)/eco.def,,\
  $(KIT_UPDATE_OK) $(COLUMN_VIEWS),mvc_top))

# The revision's list of changed instances and nets, and its mask layers
$(HANDOFF)/mvc_top_metal_eco/%.tsv: $(METAL_ECO)/changes/%.tsv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mvc_top_metal_eco/layers.txt: $(METAL_ECO)/layers.txt
	@mkdir -p $(@D)
	cp $< $@

mvc_top_metal_eco_HANDOFF += $(addprefix $(HANDOFF)/mvc_top_metal_eco/,changed_instances.tsv changed_nets.tsv layers.txt)

include checks/handoff.mk

# Scan chains of each level in shift order, read from the netlist that was
# written with its DEF. The top's chains take in the partition's flops.
SCAN_CHAINS_RUN = python3 flow/lib/scan_chains.py $(foreach model,$(GATESIM_MODELS),--cells $(model)) \
  $(SCAN_UNSCANNED)

# $(call scan_chains,LEVEL,DEF,NETLIST,SHIFT SDC,PARTITION NETLIST)
define scan_chains
$(addprefix $(SCAN_CHAINS)/$(1)/,$(SCAN_CHAINS_FILES)) &: $(2) $(3) $(4) $(5) flow/lib/scan_chains.py \
  checks/scan_shift/chains.py
	$(SCAN_CHAINS_RUN) --database $(2) --netlist $(3) --sdc $(4) $(addprefix --block ,$(5)) \
	  --out $(SCAN_CHAINS)/$(1)
endef

$(eval $(call scan_chains,mvc_column,$(COLUMN)/final.def,$(COLUMN)/final.v,$(COLUMN_SHIFT_SDC),))
$(eval $(call scan_chains,mvc_top,$(TOP_LAYOUT).def,$(TOP_LAYOUT).v,$(TOP_SHIFT_SDC),$(COLUMN)/final.v))
$(eval $(call scan_chains,mvc_top_metal_eco,$(METAL_ECO)/eco.def,$(METAL_ECO)/eco.v,$(TOP_SHIFT_SDC),$(COLUMN)/final.v))

.PHONY: scan-chains test-check-scan-chains
scan-chains: $(SCAN_CHAINS)/mvc_column/scan_chains.csv $(SCAN_CHAINS)/mvc_top/scan_chains.csv \
  $(SCAN_CHAINS)/mvc_top_metal_eco/scan_chains.csv

# $(call scan_chains_must_fail,NAME,MESSAGE,ARGUMENTS): the description must fail and say MESSAGE
define scan_chains_must_fail
	@if $(SCAN_CHAINS_RUN) --out $(SCAN_CHAINS)/test/$(1) $(3) > $(SCAN_CHAINS)/test/$(1).log 2>&1; then \
	  echo "scan chains: $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(2)" $(SCAN_CHAINS)/test/$(1).log || \
	  { tail -5 $(SCAN_CHAINS)/test/$(1).log; echo "scan chains: $(1) failed without '$(2)'"; exit 1; }
	@echo "scan chains: $(1) fails as it must: $$(grep -m1 "$(2)" $(SCAN_CHAINS)/test/$(1).log)"
endef

# The description must reject a chain that stops short, a loop, a flop off
# its chain, a chain across two clocks, a flop without scan enable and a
# missing netlist
SCAN_CHAINS_COLUMN_BAD = --database $(COLUMN)/final.def --sdc $(COLUMN_SHIFT_SDC) --netlist $(SCAN_CHAINS)/test
test-check-scan-chains: $(SCAN_CHAINS)/mvc_column/scan_chains.txt $(SCAN_CHAINS)/mvc_top/scan_chains.txt
	@mkdir -p $(SCAN_CHAINS)/test
	for mode in cut loop orphan; do \
	  python3 tests/cases/scan_chains/make_bad.py $(COLUMN)/final.v $(SCAN_CHAINS)/mvc_column/scan_chains.txt \
	    $$mode $(SCAN_CHAINS)/test/$$mode.v || exit 1; done
	python3 tests/cases/scan_chains/make_bad.py $(TOP_LAYOUT).v $(SCAN_CHAINS)/mvc_top/scan_chains.txt \
	  clock $(SCAN_CHAINS)/test/clock.v
	python3 checks/scan_shift/break_chain.py $(COLUMN)/final.v enable $(SCAN_CHAINS)/test/enable.v
	$(call scan_chains_must_fail,cut,does not reach a scan-out port,$(SCAN_CHAINS_COLUMN_BAD)/cut.v)
	$(call scan_chains_must_fail,loop,is met twice,$(SCAN_CHAINS_COLUMN_BAD)/loop.v)
	$(call scan_chains_must_fail,orphan,1 scan flop on no chain,$(SCAN_CHAINS_COLUMN_BAD)/orphan.v)
	$(call scan_chains_must_fail,clock,mixes clock domains,--database $(TOP_LAYOUT).def --sdc $(TOP_SHIFT_SDC) \
	  --netlist $(SCAN_CHAINS)/test/clock.v --block $(COLUMN)/final.v)
	$(call scan_chains_must_fail,enable,without scan_en as scan enable,$(SCAN_CHAINS_COLUMN_BAD)/enable.v)
	$(call scan_chains_must_fail,missing,missing file,$(SCAN_CHAINS_COLUMN_BAD)/absent.v)

test-own-checks: test-check-scan-chains

# signoff/pins_1.0 holds the pins, outline and macros of release 1.0, which
# flow/lib/pin_view.py wrote from 1.0's layouts. No target rewrites it.

.PHONY: handoff
handoff: $(mvc_column_HANDOFF) $(mvc_top_HANDOFF) $(mvc_top_metal_eco_HANDOFF) check-handoff-sta \
  test-check-handoff-sta
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

$(COLUMN)/final.v $(COLUMN)/final.spef: $(COLUMN)/final.def ;
