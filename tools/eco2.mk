# the power recovery ECO's cone tracing, which uses the router's own commands
ECO2_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ECO2_CONES = $(ECO2_TOOLS_DIR)/eco2_cones.tcl
