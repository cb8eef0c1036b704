export DESIGN_NAME = xp_cache
export MACRO_NAMES = fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

# floorplan: the cache spans the height of the top's west part, two field
# rows of 99.36 um and a band of 30 um (228.72 um), so its core is
# 224.64 um high within 2.16 um margins, on the 2.16 um macro grid; the
# width follows from 52% utilization
export CORE_UTILIZATION = 52
export CORE_HEIGHT = 224.64
export CORE_MARGIN = 2.16

# way SRAMs in facing columns around the logic spine
export MACRO_WAY_PATTERN = *u_way*
export MACRO_FACING_PATTERN = *u_way*

# Lookups arrive from the band and misses, fills and table status go to the
# east column, all on the west edge; results and resolutions leave east
# into the top's east strip.
export PIN_SIDES = W:lookup_* W:clk W:rst_n W:scan_en W:test_mode W:scan_in* W:scan_out* \
	W:miss_* W:fill_* W:cfg_* E:result_*

# scan
export SCAN_CHAINS = 4
