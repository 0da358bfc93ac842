# Gate-level simulation command, for checks/gatesim.mk
ifndef SIM_MK
SIM_MK := 1

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300

GATE_SIM = tools/simulate.sh --threads $(SIM_THREADS) --timeout $(SIM_TIMEOUT)

endif
