# settings shared by every level

export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7

# synthesis starts in LVT; SLVT stays under 25% of cells
export ASAP7_USE_VT ?= LVT

# setup at SS, hold also at FF
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, and falling-edge, set-reset and latch cells
# have none either. Synthesis also leaves the scan flops alone, which the
# flow swaps in and may resize.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDFH*

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's/\/\/.*//' -e 's/#.*//' $(PROJECT_DIR)/rtl/files.f 2>/dev/null))
export SDC_FILE = $(PROJECT_DIR)/sdc/$(DESIGN_NAME).sdc

# partitions route on M1 to M6 and take their supply on M6 straps
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER = M6
export PIN_LAYER_EW = M4
export PIN_LAYER_NS = M5
export IO_PLACER_H = $(PIN_LAYER_EW)
export IO_PLACER_V = $(PIN_LAYER_NS)

# floorplan and grid
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# scan: SCAN_CHAINS per level, a buffer at each scan port
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/post_place.tcl

# clock tree: SRAMs on an early branch, then the constraints again and repair
export PRE_CTS_TCL = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export SRAM_CLOCK_INVERTER = INVx11_ASAP7_75t_$(PRIMARY_VT_TAG)
export FLOW_SDC = $(SDC_FILE)

# Hold repair from the tree on keeps 10 ps, the few ps by which hold inside
# a block reads worse in flat timing at the top than in the block alone,
# and some for the router.
export HOLD_SLACK_MARGIN = 10

# routing: repairs at global route, then detailed route and filler cells
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_grt.tcl

# final report: each corner reads the extracted parasitics; the drop is
# judged at sign-off with the block's supply pins as its sources
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
