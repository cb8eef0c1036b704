# The platform estimates clock wires at 51 ohm/um, while the tree routes
# from M4 up and M5 has 19 ohm/um, so the tree's estimate takes M5's figures.
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/common/sram_clock.tcl
detach_sram_clocks
