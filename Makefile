# Dartmouthine-MVC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include tools/sim.mk
include checks/gatesim.mk checks/power.mk checks/hierarchy.mk
include checks/eco.mk
include checks/raster.mk
include checks/power_units.mk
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

# Both levels of the frozen and the ECO design to GDS, their four whole
# sign-off runs, then the project's own checks on both designs, which read
# the runs' layouts, parasitics and currents, with their bad inputs.
# Every part runs even when one before it fails, and the target fails if
# any part did.
signoff:
	@status=0; \
	$(MAKE) gds-top eco-top synth-eco || status=1; \
	$(MAKE) -j 2 signoff-frozen signoff-eco || status=1; \
	$(MAKE) -k own-checks own-checks-eco test-own-checks || status=1; \
	exit $$status

# The frozen and the ECO design each sign off the partition first, because
# the top's levels check reads the partition's run. Both are built before.
.PHONY: signoff-frozen signoff-eco signoff-column-eco signoff-top-eco
signoff-frozen:
	@status=0; $(MAKE) signoff-column || status=1; $(MAKE) signoff-top || status=1; exit $$status

signoff-eco:
	@status=0; $(MAKE) signoff-column-eco || status=1; $(MAKE) signoff-top-eco || status=1; exit $$status

signoff-column: $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_column.toml -j $(SIGNOFF_JOBS)

signoff-column-eco: $(COLUMN_ECO)/final.gds $(COLUMN_ECO_VIEWS) $(COLUMN_ECO)/synth.v
	signoff run signoff/mvc_column_eco.toml -j $(SIGNOFF_JOBS)

signoff-top-eco: $(TOP_ECO)/final.gds $(TOP_ECO)/synth.v $(COLUMN_ECO)/final.gds $(COLUMN_ECO_VIEWS)
	signoff run signoff/mvc_top_eco.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/final.gds $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS)

# The project's own checks of both layouts, each with its bad inputs
.PHONY: own-checks own-checks-eco test-own-checks
own-checks: check-gatesim check-flat-timing check-utilization check-current-density-column \
  check-current-density-top

# The same checks on the ECO layouts and their sign-off runs, and the ECO's
# own targets: banned cells, cells kept in place, macros, pins and outline
ECO_SIGNOFF_COLUMN := $(SIGNOFF_OUT)/mvc_column_eco
ECO_SIGNOFF_TOP := $(SIGNOFF_OUT)/mvc_top_eco
own-checks-eco: $(KIT_UPDATE_OK)
	@status=0; \
	$(MAKE) -k own-checks GATESIM_OUT=$(BUILD)/checks/gatesim_eco FLAT=$(BUILD)/checks/flat_eco \
	  EM_OUT=$(BUILD)/checks/em_eco COLUMN_NETLIST=$(COLUMN_ECO)/final.v TOP_NETLIST=$(TOP_ECO)/final.v \
	  COLUMN_IR=$(ECO_SIGNOFF_COLUMN)/ir TOP_IR=$(ECO_SIGNOFF_TOP)/ir \
	  COLUMN_SIGNOFF=$(ECO_SIGNOFF_COLUMN) TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) \
	  COLUMN_LAYOUT_DEF=$(COLUMN_ECO)/final.def TOP_LAYOUT_DEF=$(TOP_ECO)/final.def || status=1; \
	$(MAKE) check-eco-changes-column check-eco-changes-top check-register-cones || status=1; \
	exit $$status

test-own-checks: test-check-scan test-check-xstate test-check-flat-timing test-check-utilization \
  test-check-current-density test-check-kit-update test-check-eco-changes test-check-register-cones

# Hand-off views of the frozen and the ECO databases of both levels: GDS,
# netlist, SPEF of each corner, constraints by mode, the scan chains, the
# partition's abstract on its kit, and each level's list of changed instances
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(BUILD)/checks/handoff_sta/sdc
SCAN_CHAINS := $(BUILD)/checks/scan_chains
SCAN_CHAINS_FILES := scan_chains.csv scan_chains.txt scan_chains.rst

# $(call handoff_spef,VARIANT,LEVEL,SIGN-OFF RUN,CORNER) takes the parasitics
# that sign-off extracted for the corner
define handoff_spef
$(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef: $(SIGNOFF_OUT)/$(3)/parasitics/$(filter $(4)_%,$(KIT_CORNERS)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_level,VARIANT,LEVEL,GDS,NETLIST,DEF,VIEWS FOLDER,SIGN-OFF RUN,SDC INPUTS,SDC ENVIRONMENT)
# The SDC of each mode is written from the DEF that sign-off signed, with
# the port budgets resolved on sign-off's parasitics of all three corners.
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(1),$(2),$(strip $(7)),$(corner))))

$(HANDOFF)/$(1)/$(2)/%.sdc: PNR_THREADS = 4
$(HANDOFF)/$(1)/$(2)/%.sdc: constraints/$(2)/%.sdc $(wildcard constraints/$(2)/*.tcl) $(5) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
  flow/lib/handoff_sdc.tcl flow/lib/common.tcl flow/$(2)/setup.tcl $(8)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $$@"
	@FLOW_BUILD=$(patsubst %/,%,$(dir $(5))) FLOW_SETUP=flow/$(2)/setup.tcl FLOW_SDC=$$< $(9) \
	  HANDOFF_DEF=$(5) HANDOFF_SPEFS='$$(filter %.spef,$$^)' HANDOFF_OUT=$(HANDOFF_LOGS)/$(1)_$(2)_$$*.sdc \
	  $$(LAYOUT) flow/lib/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_$$*.log; echo "handoff: $$@ failed"; exit 1; }
	mv $(HANDOFF_LOGS)/$(1)_$(2)_$$*.sdc $$@

$(1)_$(2)_HANDOFF := $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef) $(addsuffix .sdc,$(HANDOFF_MODES)))
ifneq ($(6),)
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(6)/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(6)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_$(2)_HANDOFF += $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib))
endif

$(HANDOFF)/$(1)/$(2)/scan_chains.%: $(SCAN_CHAINS)/$(1)/$(2)/scan_chains.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_$(2)_HANDOFF += $(addprefix $(HANDOFF)/$(1)/$(2)/,$(SCAN_CHAINS_FILES))
endef

$(eval $(call handoff_level,frozen,mvc_column,$(COLUMN)/final.gds,$(COLUMN)/final.v,$(COLUMN)/final.def,$(COLUMN),\
  mvc_column,,))
$(eval $(call handoff_level,frozen,mvc_top,$(TOP)/final.gds,$(TOP_LAYOUT).v,$(TOP_LAYOUT).def,,\
  mvc_top,$(COLUMN_VIEWS),))
$(eval $(call handoff_level,eco,mvc_column,$(COLUMN_ECO)/final.gds,$(COLUMN_ECO)/final.v,$(COLUMN_ECO)/final.def,$(COLUMN_ECO),\
  mvc_column_eco,$(KIT_UPDATE_VIEWS),$(ECO_ENV)))
$(eval $(call handoff_level,eco,mvc_top,$(TOP_ECO)/final.gds,$(TOP_ECO)/final.v,$(TOP_ECO)/final.def,,\
  mvc_top_eco,$(KIT_UPDATE_VIEWS) $(COLUMN_ECO_VIEWS),$(ECO_ENV) ECO_PARTITION=$(COLUMN_ECO)))

include checks/handoff.mk

# Scan chains of each database in shift order, read from the netlist that
# was written with its DEF. The top's chains take in the flops of the
# partition database of the same variant.
SCAN_CHAINS_RUN = python3 flow/lib/scan_chains.py $(foreach model,$(GATESIM_MODELS),--cells $(model))

# $(call scan_chains,VARIANT,LEVEL,DEF,NETLIST,SHIFT SDC,PARTITION NETLIST)
define scan_chains
$(addprefix $(SCAN_CHAINS)/$(1)/$(2)/,$(SCAN_CHAINS_FILES)) &: $(3) $(4) $(5) $(6) flow/lib/scan_chains.py \
  checks/scan_shift/chains.py
	$(SCAN_CHAINS_RUN) --variant $(1) --database $(3) --netlist $(4) --sdc $(5) $(addprefix --block ,$(6)) \
	  --out $(SCAN_CHAINS)/$(1)/$(2)
endef

$(eval $(call scan_chains,frozen,mvc_column,$(COLUMN)/final.def,$(COLUMN)/final.v,$(COLUMN_SHIFT_SDC),))
$(eval $(call scan_chains,frozen,mvc_top,$(TOP_LAYOUT).def,$(TOP_LAYOUT).v,$(TOP_SHIFT_SDC),$(COLUMN)/final.v))
$(eval $(call scan_chains,eco,mvc_column,$(COLUMN_ECO)/final.def,$(COLUMN_ECO)/final.v,$(COLUMN_SHIFT_SDC),))
$(eval $(call scan_chains,eco,mvc_top,$(TOP_ECO)/final.def,$(TOP_ECO)/final.v,$(TOP_SHIFT_SDC),$(COLUMN_ECO)/final.v))

.PHONY: scan-chains test-check-scan-chains
scan-chains: $(foreach variant,frozen eco,$(foreach level,mvc_column mvc_top,\
  $(SCAN_CHAINS)/$(variant)/$(level)/scan_chains.csv))

# $(call scan_chains_must_fail,NAME,MESSAGE,ARGUMENTS): the description must fail and say MESSAGE
define scan_chains_must_fail
	@if $(SCAN_CHAINS_RUN) --variant test --out $(SCAN_CHAINS)/test/$(1) $(3) > $(SCAN_CHAINS)/test/$(1).log 2>&1; then \
	  echo "scan chains: $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(2)" $(SCAN_CHAINS)/test/$(1).log || \
	  { tail -5 $(SCAN_CHAINS)/test/$(1).log; echo "scan chains: $(1) failed without '$(2)'"; exit 1; }
	@echo "scan chains: $(1) fails as it must: $$(grep -m1 "$(2)" $(SCAN_CHAINS)/test/$(1).log)"
endef

# The description must reject a chain that stops short, a loop, a flop off
# its chain, a chain across two clocks, a flop without scan enable and a
# missing netlist
SCAN_CHAINS_COLUMN_BAD = --database $(COLUMN)/final.def --sdc $(COLUMN_SHIFT_SDC) --netlist $(SCAN_CHAINS)/test
test-check-scan-chains: $(SCAN_CHAINS)/frozen/mvc_column/scan_chains.txt $(SCAN_CHAINS)/frozen/mvc_top/scan_chains.txt
	@mkdir -p $(SCAN_CHAINS)/test
	for mode in cut loop orphan; do \
	  python3 tests/cases/scan_chains/make_bad.py $(COLUMN)/final.v $(SCAN_CHAINS)/frozen/mvc_column/scan_chains.txt \
	    $$mode $(SCAN_CHAINS)/test/$$mode.v || exit 1; done
	python3 tests/cases/scan_chains/make_bad.py $(TOP_LAYOUT).v $(SCAN_CHAINS)/frozen/mvc_top/scan_chains.txt \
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

# Changed instances of each level, from the frozen and the ECO DEF
$(HANDOFF)/eco/%/changes.csv: $(BUILD)/eco_changes/%/changes.csv
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/eco_changes/mvc_column/changes.csv: $(COLUMN)/final.def $(COLUMN_ECO)/final.def checks/eco_changes.py \
  checks/eco_changes_table.py $(KIT_UPDATE)/banned_cells.txt
	$(call eco_changes,$(COLUMN)/final.def,$(COLUMN_ECO)/final.def,$(KIT_UPDATE)/banned_cells.txt,$(@D))

$(BUILD)/eco_changes/mvc_top/changes.csv: $(TOP_LAYOUT).def $(TOP_ECO)/final.def checks/eco_changes.py \
  checks/eco_changes_table.py $(KIT_UPDATE)/banned_cells.txt
	$(call eco_changes,$(TOP_LAYOUT).def,$(TOP_ECO)/final.def,$(KIT_UPDATE)/banned_cells.txt,$(@D))

# Registers that sign-off's rtl check reports as differing in the ECO top,
# and those that it leaves undecided, proved equal by their next-state logic
# to the frozen top, which that check proves equal to the RTL with no point
# left open: the ECO layout's netlist (the one that the rtl
# check compares) against the frozen layout's, and the ECO synthesis
# against the frozen synthesis
REGISTER_CONES = python3 checks/register_cones.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_RTL_POINTS ?= $(ECO_SIGNOFF_TOP)/rtl/points.txt
.PHONY: check-register-cones test-check-register-cones
check-register-cones: $(TOP)/synth.v $(TOP_ECO)/synth.v
	@test -f $(ECO_RTL_POINTS) || { echo "register cones: $(ECO_RTL_POINTS) is missing"; exit 1; }
	@if grep -q "^differs registers " $(ECO_RTL_POINTS); then \
	  echo "register cones: ECO layout against the frozen layout"; \
	  $(REGISTER_CONES) --frozen $(SIGNOFF_OUT)/mvc_top/layout/final.v --eco $(TOP_ECO)/final.v --points $(ECO_RTL_POINTS) \
	    || status=1; \
	  echo "register cones: ECO synthesis against the frozen synthesis"; \
	  $(REGISTER_CONES) --frozen $(TOP)/synth.v --eco $(TOP_ECO)/synth.v --points $(ECO_RTL_POINTS) || status=1; \
	  exit $${status:-0}; \
	else echo "register cones: sign-off's rtl check lists no register that differs, so none is proved here"; fi

test-check-register-cones: $(TOP_ECO)/final.v $(TOP)/synth.v $(TOP_ECO)/synth.v
	@mkdir -p $(BUILD)/checks/register_cones
	python3 tests/cases/register_cones/make_bad.py $(TOP_ECO)/final.v 'u_sched.blank[0]' $(BUILD)/checks/register_cones/bad.v
	@if $(REGISTER_CONES) --frozen $(SIGNOFF_OUT)/mvc_top/layout/final.v --eco $(BUILD)/checks/register_cones/bad.v \
	  'u_sched.blank[0]' > $(BUILD)/checks/register_cones/bad.log 2>&1; then \
	  echo "register cones: the bad netlist passed"; exit 1; fi
	@grep "FAIL u_sched.blank\[0\]: .*next state differs" $(BUILD)/checks/register_cones/bad.log
	python3 tests/cases/register_cones/make_bad.py $(TOP_ECO)/synth.v 'u_sched.blank[0]' \
	  $(BUILD)/checks/register_cones/bad_reset.v RESET_B
	@if $(REGISTER_CONES) --frozen $(TOP)/synth.v --eco $(BUILD)/checks/register_cones/bad_reset.v \
	  'u_sched.blank[0]' > $(BUILD)/checks/register_cones/bad_reset.log 2>&1; then \
	  echo "register cones: the bad reset passed"; exit 1; fi
	@grep "FAIL u_sched.blank\[0\]: .*RESET_B differs" $(BUILD)/checks/register_cones/bad_reset.log
	@$(REGISTER_CONES) --frozen $(SIGNOFF_OUT)/mvc_top/layout/final.v --eco $(TOP_ECO)/final.v 'u_sched.blank[0]'
	@$(REGISTER_CONES) --frozen $(TOP)/synth.v --eco $(TOP_ECO)/synth.v 'u_sched.blank[0]'
	@echo "register cones: a buffer for an inverter and a swapped reset multiplexer fail, and the ECO netlists pass"

# Copies of the lists for the documents, with their tables
.PHONY: eco-lists
eco-lists: doc/eco/mvc_column_changes.csv doc/eco/mvc_top_changes.csv doc/eco/changes.rst

# Pins, outline and macros of release 1.0, which a later revision must keep
# (sign-off's [frozen] table of its configurations reads them)
.PHONY: pin-views
pin-views: signoff/pins_1.0/mvc_column.def signoff/pins_1.0/mvc_top.def

signoff/pins_1.0/mvc_column.def: $(COLUMN_ECO)/final.def flow/lib/pin_view.py
	@mkdir -p $(@D)
	python3 flow/lib/pin_view.py $< $@ --name "mvc_column of release 1.0" --macro 'RM_IHPSG13_*'

signoff/pins_1.0/mvc_top.def: $(TOP_ECO)/final.def flow/lib/pin_view.py
	@mkdir -p $(@D)
	python3 flow/lib/pin_view.py $< $@ --name "mvc_top of release 1.0" --macro mvc_column

doc/eco/%_changes.csv: $(BUILD)/eco_changes/%/changes.csv
	@mkdir -p $(@D)
	cp $< $@

doc/eco/changes.rst: $(BUILD)/eco_changes/mvc_column/changes.csv $(BUILD)/eco_changes/mvc_top/changes.csv
	@mkdir -p $(@D)
	{ echo "Changed instances of the ECO"; echo "============================"; echo; \
	  echo ".. Written by make eco-lists from the lists that checks/eco_changes.py made."; echo; \
	  for level in mvc_column mvc_top; do \
	    echo "$$level"; echo "$$level" | sed 's/./-/g'; echo; \
	    cat $(BUILD)/eco_changes/$$level/changes.rst; echo; done; } > $@

.PHONY: handoff check-eco-changes-column check-eco-changes-top
check-eco-changes-column: $(BUILD)/eco_changes/mvc_column/changes.csv
check-eco-changes-top: $(BUILD)/eco_changes/mvc_top/changes.csv

handoff: $(frozen_mvc_column_HANDOFF) $(frozen_mvc_top_HANDOFF) $(eco_mvc_column_HANDOFF) $(eco_mvc_top_HANDOFF) \
  $(HANDOFF)/eco/mvc_column/changes.csv $(HANDOFF)/eco/mvc_top/changes.csv check-handoff-sta test-check-handoff-sta
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

$(COLUMN)/final.v $(COLUMN)/final.spef: $(COLUMN)/final.def ;
