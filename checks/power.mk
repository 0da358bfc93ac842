# Supply-grid current density against the kit's DC limits, from the sign-off
# IR run's segment currents. Include after flow/flow.mk.

BUILD ?= build
COLUMN_IR ?= $(BUILD)/signoff/mvc_column/ir
TOP_IR ?= $(BUILD)/signoff/mvc_top/ir

# The layout beside the IR run is the one that the currents were solved on
COLUMN_DEF ?= $(COLUMN_IR)/../layout/final.def
TOP_DEF ?= $(TOP_IR)/../layout/final.def

EM_OUT := $(BUILD)/checks/em
CELL_LEFS := $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS)))
CURRENT_DENSITY = python3 checks/current_density.py --tech-lef $(filter %tech.lef,$(KIT_LEFS))

.PHONY: check-current-density-column check-current-density-top test-check-current-density

check-current-density-column:
	$(CURRENT_DENSITY) $(CELL_LEFS) --def $(COLUMN_DEF) --report $(EM_OUT)/column.rpt \
	  $(COLUMN_IR)/VDD.current.csv $(COLUMN_IR)/VSS.current.csv

check-current-density-top:
	$(CURRENT_DENSITY) $(CELL_LEFS) --lef $(COLUMN)/mvc_column.lef --def $(TOP_DEF) \
	  --report $(EM_OUT)/top.rpt $(TOP_IR)/VDD.current.csv $(TOP_IR)/VSS.current.csv

# Bad inputs made from the partition's currents: each must fail, and for its
# own reason. The segment with the largest current is scaled by 1000.
test-check-current-density: $(COLUMN_IR)/VDD.current.csv
	@mkdir -p $(EM_OUT)/test/scaled $(EM_OUT)/test/unparsed
	awk -F, -v OFS=, 'NR == FNR { size = $$7 < 0 ? -$$7 : $$7; if (FNR > 1 && size > top) { top = size; line = FNR }; next } \
	  FNR == line { $$7 = $$7 * 1000 } 1' $< $< > $(EM_OUT)/test/scaled/VDD.current.csv
	sed '3i Metal1,10.0000,15.1200,Metal1,10.5000' $< > $(EM_OUT)/test/unparsed/VDD.current.csv
	! $(CURRENT_DENSITY) $(CELL_LEFS) --def $(COLUMN_DEF) $(EM_OUT)/test/scaled/VDD.current.csv \
	  > $(EM_OUT)/test/scaled.log
	grep 'over its limit' $(EM_OUT)/test/scaled.log
	! $(CURRENT_DENSITY) $(CELL_LEFS) --def $(COLUMN_DEF) $(EM_OUT)/test/unparsed/VDD.current.csv \
	  > $(EM_OUT)/test/unparsed.log
	grep 'cannot parse line 3' $(EM_OUT)/test/unparsed.log
	! $(CURRENT_DENSITY) $(CELL_LEFS) --def $(COLUMN_DEF) $(EM_OUT)/test/missing/VDD.current.csv \
	  > $(EM_OUT)/test/missing.log
	grep 'missing file' $(EM_OUT)/test/missing.log
