# The core reset runs in one cycle from the south pin to the west fields and
# to the east strip, about 330 um each way, within the 420 ps that its port
# budget leaves. It is held to M6 and M7, whose resistance is about 60% of
# M4's and M5's, and the buffers that repair adds keep the same layers.
set_net_routing -layers M6-M7 [get_nets rst_n]
