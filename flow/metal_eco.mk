# The top's metal revision: the error clear wired from the spare cells of
# the top's routed base, and the patched RTL synthesized as the base is for
# sign-off's equivalence check. Include after eco/error_clear/eco.mk.

METAL_ECO := $(BUILD)/mvc_top_metal_eco

.PHONY: synth-metal-eco metal-eco gds-metal-eco

# The patched copy is made afresh by eco-clear-sources, so the netlist is
# rebuilt every time it is asked for.
$(METAL_ECO)/synth.v: eco-clear-sources $(TOP)/synth.v tools/synth.tcl $(KIT_UPDATE_OK)
	@mkdir -p $(METAL_ECO)
	$(call stage,$(METAL_ECO)/synth.log,$(SYNTH_ENV) SYNTH_RTL="$$(ls $(ECO_CLEAR)/rtl/*.sv | sort)" \
	  SYNTH_TOP=mvc_top SYNTH_OUT=$(METAL_ECO) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS='$(SLOW_LIBS) $(COLUMN)/mvc_column_slow.lib' \
	  SYNTH_LEFS='$(filter-out %tech.lef,$(KIT_LEFS)) $(COLUMN)/mvc_column.lef' \
	  SYNTH_BLACKBOXES=mvc_column SYNTH_KEEP='$(TOP_UNITS)' $(SYNTH))

# The register decodes that the revision taps, found in the base's routed
# netlist by function: word 0 (ID) and 6 (STATUS) of apb_paddr[11:2], any
# word but 7 (INPUT_ERRORS), an access in its setup phase, and the core
# reset as the APB domain sees it
REGISTER_ADDRESS := apb_paddr[2],apb_paddr[3],apb_paddr[4],apb_paddr[5],apb_paddr[6],apb_paddr[7],apb_paddr[8],apb_paddr[9],apb_paddr[10],apb_paddr[11]

$(METAL_ECO)/base_nets.tcl: $(TOP_LAYOUT).def flow/lib/base_nets.py flow/metal_eco.mk $(KIT_UPDATE_OK)
	@mkdir -p $(METAL_ECO)
	python3 flow/lib/base_nets.py --netlist $(TOP_LAYOUT).v \
	  --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --prefix u_regs. _ \
	  --target id_word '$(REGISTER_ADDRESS)' 'word == 0' \
	  --target status_word '$(REGISTER_ADDRESS)' 'word == 6' \
	  --target errors_word_n '$(REGISTER_ADDRESS)' 'word != 7' \
	  --target read_access 'apb_psel,u_regs.apb_pready$$_DFF_PN0_/Q' 'v0 and not v1' \
	  --target core_reset 'test_mode,rst_core_n,u_reset_sync_core_apb.stage2$$_DFF_PN0_/Q' 'v1 if v0 else v2' \
	  --out $@.new > $(METAL_ECO)/base_nets.log 2>&1 || { cat $(METAL_ECO)/base_nets.log; exit 1; }
	mv $@.new $@

$(METAL_ECO)/eco.def: $(TOP_LAYOUT).def $(METAL_ECO)/base_nets.tcl $(TOP_SDC) $(KIT_UPDATE_OK) flow/lib/common.tcl \
  flow/lib/spef_corner.py flow/mvc_top/setup.tcl flow/mvc_top/clock.tcl flow/mvc_top/metal_eco.tcl
	@mkdir -p $(METAL_ECO)
	$(call stage,$(METAL_ECO)/eco.log,FLOW_BUILD=$(METAL_ECO) FLOW_BASE=$(TOP) FLOW_SDC=$(TOP_SDC) \
	  FLOW_BASE_NETS=$(METAL_ECO)/base_nets.tcl $(LAYOUT) flow/mvc_top/metal_eco.tcl)

$(METAL_ECO)/eco.v $(METAL_ECO)/eco.spef: $(METAL_ECO)/eco.def ;

$(METAL_ECO)/final.gds: $(METAL_ECO)/eco.def flow/lib/gds.py $(KIT_UPDATE_OK) $(COLUMN)/final.gds
	$(call stage,$(METAL_ECO)/gds.log,GDS_LEFS='$(KIT_LEFS) $(COLUMN_VIEWS)' \
	  GDS_CELLS='$(KIT_GDS) $(COLUMN)/final.gds' GDS_MAP=$(PLATFORM)/sg13g2.map \
	  GDS_DEF=$(METAL_ECO)/eco.def GDS_OUT=$@ $(GDS_MERGE) flow/lib/gds.py)

synth-metal-eco: $(METAL_ECO)/synth.v

# Constraints and taps of the revision on its synthesized netlist
.PHONY: early-metal-eco
early-metal-eco: $(METAL_ECO)/synth.v $(COLUMN_VIEWS)
	signoff run signoff/mvc_top_metal_eco.toml -j $(SIGNOFF_JOBS) --early $(METAL_ECO)/synth.v \
	  --out $(SIGNOFF_OUT)/top_metal_eco_early
metal-eco: $(METAL_ECO)/eco.def $(METAL_ECO)/synth.v $(METAL_ECO)/final.gds
gds-metal-eco: $(METAL_ECO)/final.gds

# Which mask layers the revision changes: its GDS against the base's, layer
# by layer, with every cell and placement of the base required unchanged
LAYER_DIFF = LAYERS_NAMES=$(PLATFORM)/sg13g2.lyp $(GDS_MERGE) flow/lib/layer_diff.py

$(METAL_ECO)/layers.txt: $(TOP)/final.gds $(METAL_ECO)/final.gds flow/lib/layer_diff.py
	LAYERS_BASE=$(TOP)/final.gds LAYERS_REVISION=$(METAL_ECO)/final.gds LAYERS_OUT=$@.new \
	  $(LAYER_DIFF) > $(METAL_ECO)/layers.log 2>&1 || { tail -25 $(METAL_ECO)/layers.log; exit 1; }
	@grep "^layer diff:" $(METAL_ECO)/layers.log
	mv $@.new $@

# Instances and nets that the revision changed, from the base's routed
# database and the revision's; a changed component fails
$(METAL_ECO)/changes/summary.txt: $(TOP_LAYOUT).def $(METAL_ECO)/eco.def flow/lib/eco_changes.py
	python3 flow/lib/eco_changes.py --base $(TOP_LAYOUT).def --revision $(METAL_ECO)/eco.def \
	  --out $(METAL_ECO)/changes

$(METAL_ECO)/changes/changed_instances.tsv $(METAL_ECO)/changes/changed_nets.tsv: \
  $(METAL_ECO)/changes/summary.txt ;

.PHONY: layer-diff eco-changes test-layer-diff test-eco-changes check-scan-metal-eco \
  signoff-metal-eco release-metal-eco

layer-diff: $(METAL_ECO)/layers.txt
eco-changes: $(METAL_ECO)/changes/summary.txt

# $(call metal_eco_must_fail,NAME,MESSAGE,COMMAND): COMMAND must fail and say MESSAGE
define metal_eco_must_fail
	@if $(3) > $(METAL_ECO)/test/$(1).log 2>&1; then \
	  echo "metal revision: $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(2)" $(METAL_ECO)/test/$(1).log || \
	  { tail -5 $(METAL_ECO)/test/$(1).log; echo "metal revision: $(1) failed without '$(2)'"; exit 1; }
	@echo "metal revision: $(1) fails as it must: $$(grep -m1 "$(2)" $(METAL_ECO)/test/$(1).log)"
endef

# The layer comparison must reject a revision with one cell moved by a
# site, and a missing GDS
test-layer-diff: $(TOP)/final.gds $(METAL_ECO)/final.gds flow/lib/layer_diff.py
	@mkdir -p $(METAL_ECO)/test
	MOVE_IN=$(METAL_ECO)/final.gds MOVE_OUT=$(METAL_ECO)/test/moved.gds \
	  $(GDS_MERGE) tests/cases/layer_diff/move_cell.py
	$(call metal_eco_must_fail,moved_cell,cell placements differ,LAYERS_BASE=$(TOP)/final.gds \
	  LAYERS_REVISION=$(METAL_ECO)/test/moved.gds LAYERS_OUT=$(METAL_ECO)/test/moved.txt $(LAYER_DIFF))
	$(call metal_eco_must_fail,missing_gds,missing file,LAYERS_BASE=$(TOP)/final.gds \
	  LAYERS_REVISION=$(METAL_ECO)/test/absent.gds LAYERS_OUT=$(METAL_ECO)/test/absent.txt $(LAYER_DIFF))

# The change list must reject a revision DEF with one component moved
test-eco-changes: $(TOP_LAYOUT).def $(METAL_ECO)/eco.def flow/lib/eco_changes.py
	@mkdir -p $(METAL_ECO)/test
	python3 tests/cases/layer_diff/move_component.py $(METAL_ECO)/eco.def $(METAL_ECO)/test/moved.def
	$(call metal_eco_must_fail,moved_component,changes that are not metal-only,python3 flow/lib/eco_changes.py \
	  --base $(TOP_LAYOUT).def --revision $(METAL_ECO)/test/moved.def --out $(METAL_ECO)/test/moved_changes)

# Scan shift through the revision's chains, which are the base's
check-scan-metal-eco: $(METAL_ECO)/eco.def $(COLUMN)/final.def
	$(SCAN_CHECK) --out $(GATESIM_OUT)/scan_metal_eco --chains 7 --netlist $(METAL_ECO)/eco.v \
	  --block $(COLUMN_NETLIST)

# The revision's sign-off and release bars. Its levels and macro checks
# read the partition's run, so the partition's run comes first.
signoff-metal-eco: metal-eco $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top_metal_eco.toml -j $(SIGNOFF_JOBS)

release-metal-eco: metal-eco $(COLUMN)/final.gds $(COLUMN_VIEWS)
	signoff run signoff/mvc_top_metal_eco.toml -j $(RELEASE_JOBS) --release

# What the spares cost at each level: mix, area, placed utilization with
# and without them, leakage at the typical and slow corners. The group
# counts are those of the specification's rule (Spare cells).
SPARES := $(BUILD)/checks/spares
SPARE_COST = python3 flow/lib/spare_cost.py --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/$(SRAM).lef --lef $(COLUMN)/mvc_column.lef \
  --lib typ=$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lib slow=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --group-size 16

.PHONY: spare-cost test-spare-cost
spare-cost: $(SPARES)/mvc_column.txt $(SPARES)/mvc_top.txt

$(SPARES)/mvc_column.txt: $(COLUMN)/final.def flow/lib/spare_cost.py $(KIT_UPDATE_OK)
	@mkdir -p $(SPARES)
	$(SPARE_COST) --def $< --expect-groups 21 -o $@

$(SPARES)/mvc_top.txt: $(TOP_LAYOUT).def $(COLUMN)/mvc_column.lef flow/lib/spare_cost.py $(KIT_UPDATE_OK)
	@mkdir -p $(SPARES)
	$(SPARE_COST) --def $< --expect-groups 52 -o $@

# Bad input: one group more than the top holds
test-spare-cost: $(TOP_LAYOUT).def $(COLUMN)/mvc_column.lef flow/lib/spare_cost.py
	@mkdir -p $(SPARES)/test
	! $(SPARE_COST) --def $< --expect-groups 53 -o $(SPARES)/test/wrong.txt > $(SPARES)/test/wrong.log 2>&1
	grep -q 'expected 53 groups' $(SPARES)/test/wrong.log
	@echo "check: spare-cost fails on a wrong group count, as it must"
