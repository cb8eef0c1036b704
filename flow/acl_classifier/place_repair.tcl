# The top's long nets (the core reset to the east strip, the header to the
# fields and the slot buffer) cross the die in one cycle, so setup is
# repaired on ideal clocks before detailed placement, and again after the
# tree.
estimate_parasitics -placement
repair_timing_helper -setup
