export DESIGN_NAME = acl_classifier
export MACRO_NAMES = fakeram_256x128 fakeram7_256x32

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

# The partitions are hardened blocks, taken from their own views, and the
# sensor is a black box. Synthesis reads the top's RTL alone and keeps the
# partition instances as cells of their Liberty views.
export PARTITIONS = field_search xp_cache
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build
partition_view = $(PARTITION_VIEWS)/$(1)/views/$(1)$(2)
export PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(call partition_view,$(level),.lef))
export SENSOR_NAME = droop_temp_sensor
export SENSOR_VIEW = $(PROJECT_DIR)/views/$(SENSOR_NAME)
export ADDITIONAL_LEFS += $(PARTITION_LEFS) $(SENSOR_VIEW).lef
export SLOW_LIB_FILES += $(foreach level,$(PARTITIONS),$(call partition_view,$(level),_ss.lib)) $(SENSOR_VIEW)_ss.lib
export FAST_LIB_FILES += $(foreach level,$(PARTITIONS),$(call partition_view,$(level),_ff.lib)) $(SENSOR_VIEW)_ff.lib
PARTITION_RTL = %/field_search.sv %/field_search_root.sv %/field_search_branch.sv %/field_search_command.sv \
	%/xp_cache.sv %/xp_cache_valid.sv %/xp_cache_pending.sv %/sram_64x256.sv %/sram_128x64.sv %/sram_256x64.sv
export VERILOG_FILES := $(filter-out $(PARTITION_RTL),$(VERILOG_FILES))

# Hold repair may use the delay cells (HB*xp67), which the common list bars
# with every other xp cell; one of them stands for two or three buffers on
# the many scan links that need a few ps. Synthesis still leaves them out.
override export DONT_USE_CELLS := $(filter-out *xp*_ASAP7*,$(DONT_USE_CELLS)) \
	A*xp*_ASAP7* O*xp*_ASAP7* I*xp*_ASAP7* HA*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDFH* HB*

# The top routes signals up to M7. M8 and M9 carry VDD and VSS from the
# bumps, and the partitions take their supply from M7 straps over their own
# M6 pins.
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9

# Outline: west to east, two field columns 2.16 um apart, the east column,
# a 4.32 um channel, the cache and the east strip; south to north, the
# 10.8 um channel under the cache and the cache, with the header band
# between the field rows taking what the cache leaves. Both edges of the
# core lie on the 0.432 x 2.16 um macro grid.
export DIE_AREA = 0 0 412.128 235.44
export CORE_AREA = 2.16 2.16 409.968 233.28
export PRE_FLOORPLAN_TCL =

# macros
export FIELD_ROWS = u_field_src_addr:u_field_dst_addr u_field_src_port:u_field_dst_port
export FIELD_GAP = 2.16
export CACHE_INSTANCE = u_xp_cache
export CACHE_CHANNEL = 10.8
export EAST_COLUMN_WIDTH = 50.112
export EAST_COLUMN_CHANNEL = 4.32
export RULE_RAM_PATTERN = *u_engine.u_rule_*
export SENSOR_INSTANCE = u_sensor
export SENSOR_HALO = 4.0
export SENSOR_BLOCKED_LAYERS = M1 M2 M3 M4

# West: the test ports and the header stream, bit 0 lowest, on the band
# between the field rows. North: the alarm and AXI over the east column.
# East: results and resolutions on the east strip, level with the cache's
# result pins. South: the core reset at the foot of the east column.
export PIN_SIDES = W:scan_in* W:scan_out* W:clk W:scan_en W:test_mode W:hdr_* \
	N:alarm* N:s_axi_* E:res_* E:mres_* S:rst_n
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/acl_classifier/pins.tcl

# grid, sensor halo and the east strip's output registers
export PDN_TCL = $(FLOW_DIR)/acl_classifier/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/acl_classifier/post_pdn.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/acl_classifier/sensor_halo.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/acl_classifier/east_strip.tcl

# placement: the top's logic is thin beside its wiring, so it is kept close
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(FLOW_DIR)/acl_classifier/place_repair.tcl

# scan: chain 0 holds the core and sensor domain, chain 1 the AXI domain
export SCAN_CHAINS = 2
export SCAN_CHAIN_CLOCKS = clk s_axi_aclk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/acl_classifier/post_global_place.tcl

# Clock tree: the rule SRAMs hang on the early branch, and each partition's
# clock pin on the tap that its view's insertion delay, read at the slew
# that the tree aims at on its leaves, sets. The tree takes plain buffers
# only, now that the delay cells are free. The AXI clock is delayed at its
# port until its registers' mean arrival is within the tolerance (ps) of
# the core registers'.
export PRE_CTS_TCL = $(FLOW_DIR)/acl_classifier/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/acl_classifier/post_cts.tcl
export CLOCK_LEAF_SLEW = 33
export CTS_BUF_LIST = $(foreach size,2 3 4 5 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))
export AXI_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export AXI_CLOCK_TOLERANCE = 10

# layout: the partitions' own GDS; the fakerams have no layout in the PDK,
# and the sensor's comes from the analog team at chip level
export ADDITIONAL_GDS = $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/final/$(level).gds)
export GDS_ALLOW_EMPTY = fakeram.*|$(SENSOR_NAME)
