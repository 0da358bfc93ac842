# Commands of the installed tools, for flow/flow.mk and the Makefile
ifndef TOOLS_MK
TOOLS_MK := 1

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900

# Synthesis reads its settings from SYNTH_* variables in the environment
SYNTH = gatesyn tools/synth.tcl

# The router runs the flow's OpenROAD scripts
LAYOUT = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Pictures come from OpenROAD, because the router draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# The GDS merge runs in KLayout's Python
GDS_MERGE = klayout -zz -r

# Equivalence of a netlist with the RTL: block, netlist, work folder
EQUIV = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equivalence.sh

SIMULATOR = poppy

TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
	@openroad -version
	@klayout -v

endif
