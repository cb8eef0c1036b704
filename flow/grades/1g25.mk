# The 1.25 GHz grade: a level's own settings, then what the grade changes
include $(dir $(lastword $(MAKEFILE_LIST)))../$(GRADE_LEVEL)/config.mk

# clocks and budgets at an 800 ps core period
export SDC_FILE = $(PROJECT_DIR)/sdc/$(DESIGN_NAME)_1g25.sdc

# Each partition keeps its 1.19 GHz die and core exactly, rather than an
# outline derived again from the grade's own cell area.
ifeq ($(GRADE_LEVEL),field_search)
export DIE_AREA = 0 0 111.888 99.36
export CORE_AREA = 2.16 2.16 109.728 97.2
endif
ifeq ($(GRADE_LEVEL),xp_cache)
export DIE_AREA = 0 0 101.952 220.32
export CORE_AREA = 2.16 2.16 99.792 218.16
endif
ifneq ($(GRADE_LEVEL),acl_classifier)
export PRE_FLOORPLAN_TCL =
export CORE_UTILIZATION =
endif

# Vt plan: LVT is the base and gives the flops, clock buffers, ties and
# fill; synthesis maps into LVT alone, and timing repair may change a cell
# to its SLVT twin of the same footprint where a path needs it. The share
# of SLVT cells is counted by the own targets check (at most 25%). RVT is
# loaded for the spare clusters and for power recovery after routing, and
# barred until then: with RVT free, timing-driven global placement turned
# 16,000 of the top's 22,000 cells into RVT and left 0.4 ps of slack.
export ASAP7_USE_VT = LVT SLVT RVT
override export DONT_USE_CELLS += *_ASAP7_75t_R
export SYNTH_DONT_USE_CELLS += *_ASAP7_75t_SL *_ASAP7_75t_R

# the top places the grade's partitions
ifeq ($(GRADE_LEVEL),acl_classifier)
export ADDITIONAL_GDS = $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/final/$(level).gds)
endif

# placement: the spare clusters of release 1.3, placed after global
# placement and the level's scan stitching, for a reach of two loads at 80 ps
include $(FLOW_DIR)/spare_eco/config.mk
export SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_SPREAD_UM
export SPARE_REACH_TABLE = $(PROJECT_DIR)/build/checks/spare_reach.json
export SPARE_REACH_BUDGET_PS = 80
export SPARE_REACH_FANOUT = 2
export SPARE_CLOCK_PORT = clk
export LEVEL_POST_GLOBAL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/grades/spares.tcl

# The top's repair aims 25 ps past zero at the tree and at global route: on
# the trial top, detailed routing took 21 ps from the AXI request paths into
# the core's rule write registers, which global route had left at +13 ps.
ifeq ($(GRADE_LEVEL),acl_classifier)
export SETUP_SLACK_MARGIN = 25
endif
