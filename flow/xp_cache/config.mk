export DESIGN_NAME = xp_cache
export MACRO_NAMES = fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

# floorplan: the die is 220.32 um high (core 216.00 um within 2.16 um
# margins, on the 2.16 um macro grid), which leaves the top a 10.8 um
# channel along the cache's south edge for the clock, reset and scan nets
# of the east strip. The width follows from 52% utilization.
export CORE_UTILIZATION = 52
export CORE_HEIGHT = 216.00
export CORE_MARGIN = 2.16

# placement: at the stock density of 0.60 the placer packs the tag and way
# logic into the west spine, which then overflows at global route; 0.50
# routed with no overflow from three placer seeds
export PLACE_DENSITY = 0.50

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
