# the top level's steps that use the router's own commands

TOP_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# sourced by flow/acl_classifier/east_strip.tcl once the netlist is loaded
export TOP_NET_RULES = $(TOP_TOOLS_DIR)/top_nets.tcl
