# Simulation commands: gate-level for checks/gatesim.mk, the testbench on
# the RTL for long runs outside CI
ifndef SIM_MK
SIM_MK := 1

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300

GATE_SIM = tools/simulate.sh --threads $(SIM_THREADS) --timeout $(SIM_TIMEOUT)

# The event mode, which ran the full-raster workload faster than the
# verilate mode (see tools/README.rst)
BENCH_SIM_THREADS ?= 3
BENCH_SIM_TIMEOUT ?= 10800

BENCH_SIM = tools/simulate.sh --threads $(BENCH_SIM_THREADS) --timeout $(BENCH_SIM_TIMEOUT)

# The testbench's short runs in four states from X, one thread each, for
# tests/four_state/run.sh. A run takes 5 to 20 s.
FOUR_STATE_SIM_THREADS ?= 1
FOUR_STATE_SIM_TIMEOUT ?= 300

FOUR_STATE_SIM = tools/simulate.sh --threads $(FOUR_STATE_SIM_THREADS) --timeout $(FOUR_STATE_SIM_TIMEOUT)

endif
