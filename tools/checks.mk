# the simulator of the project's own checks, in four states

SIM_EXE ?= poppy
SIM_THREADS ?= 4

# SIM_LIST is a file list, SIM_TOP the harness and SIM_LOG the log to write;
# files without a timescale take 1ns/1ps
.PHONY: four-state-sim
four-state-sim:
	@test -n "$(SIM_LIST)" -a -n "$(SIM_TOP)" -a -n "$(SIM_LOG)" || { echo "SIM_LIST, SIM_TOP and SIM_LOG are needed"; exit 2; }
	@$(SIM_EXE) sim -f $(SIM_LIST) --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) \
		--seed 1 $(SIM_ARGS) > $(SIM_LOG) 2>&1
