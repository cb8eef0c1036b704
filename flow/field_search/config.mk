export DESIGN_NAME = field_search
export MACRO_NAMES = fakeram7_64x256 fakeram7_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

# floorplan: the core holds a level-1 SRAM under a level-2 bank, 46.8 um
# each, which the 2.16 um macro grid stacks 0.72 um apart (94.32 um);
# 95.04 um leaves room for rounding. The width follows from 54%
# utilization.
export CORE_UTILIZATION = 54
export CORE_HEIGHT = 95.04
export CORE_MARGIN = 2.16

# SRAM stacks on the west and east edges, facing one logic spine
export MACRO_L1_PATTERN = *u_level1*
export MACRO_L2_PATTERN = *u_level2_bank*
export MACRO_CLASS_PATTERN = *u_class*
export MACRO_FACING_PATTERN = *u_level2_bank*

# Every port is on the band-facing edge, keys to the west and classes to
# the east. The north row of the top uses the block as it is and the south
# row mirrors it, so all four copies share one GDS, LEF and Liberty.
export PIN_EDGE = S
export PIN_SIDES = $(PIN_EDGE):key_valid $(PIN_EDGE):key_bank $(PIN_EDGE):key_data* \
	$(PIN_EDGE):clk $(PIN_EDGE):rst_n $(PIN_EDGE):scan_en $(PIN_EDGE):test_mode \
	$(PIN_EDGE):scan_in* $(PIN_EDGE):scan_out* $(PIN_EDGE):cfg_valid $(PIN_EDGE):cfg_addr* \
	$(PIN_EDGE):cfg_data* $(PIN_EDGE):class_data*

# scan
export SCAN_CHAINS = 2

# clock tree: the SRAMs stay on the register tree. The tree is only about
# 125 ps deep, so an early branch led them by 10 to 32 ps, no more than the
# tree builder gives them, and it took 12.7 ps of setup from the level-1
# address paths and added 83 hold buffers.
export SRAM_CLOCK_LEAD = 0
